Four-lane derivative: outline and closure
=========================================

Release 1.3 lays out release 1.1's patched RTL with ``LANES`` = 4 in an
outline of its own (PDA design plan, Release 1.3). Every layout below is a
whole run from synthesis on 8 threads, judged at the first global route and,
where it got that far, on the final layout.

Synthesis
---------

``make lanes4-synth`` read the copy in build/pda_lanes4/src, whose default is
``LANES = 4``, with make's lane count of 4 on the command line:

.. code-block:: text

   synth: pda_top with LANES=4, log in build/pda_lanes4/synth/synth.log
   [FLOW-040] 35825 cells, 6668 of them registers, area 2712494.0 ...
   u_accum.u_lane*                      4    10910     140638.2     888
   u_accum.u_demod_sum                  1     3223      52971.3     599

That is 604,260 um2 of standard cells, against the plan's 35,811 cells and
604,946 um2 from release 1.0's RTL (the patch adds the slave's error
responses). ``make lanes4-guard-fails`` runs the guard with the lane count
left at 2 and must stop:

.. code-block:: text

   lanes: make's lane count 2 differs from the default 4 of build/pda_lanes4/src/rtl/pda_top.sv
   lanes4-guard-fails: fails as it must

First layout
------------

The first outline came from the plan's estimates, 787,000 um2 of cells and
234,700 um2 in the channel: 2,370.72 x 1,515.78 um with a channel of
262.38 um. With release 1.0's settings the layout placed and built its
trees (setup +1.05 ns after repair), but the first global route overflowed
by 11 tracks at the north-east corner of ``u_ref0``, and seven thinning
rounds left 12:

.. code-block:: text

   [INFO GRT-9011] Tightest area (633.6, 1281.6) (662.4, 1310.4) um: 107% of what detailed routing can fill
   route: global route, overflow 11
   route: global route after repair, round 7, overflow 12
   Error: route.tcl, 118 route: global routing overflows before detailed routing

``make route-usage`` put the overflow in the corridor beside ``u_ref0``,
whose vertical layers were nearly full (release 1.0's figures beside them):

.. list-table::
   :header-rows: 1

   * - Corridor beside ``u_ref0``
     - Release 1.0
     - First layout
   * - Width
     - 100.48 um
     - 125.44 um
   * - Metal2 used
     - 1,088 of 1,488 (73.1%)
     - 1,987 of 2,057 (96.6%)
   * - Metal4 used
     - 1,887 of 2,768 (68.2%)
     - 3,547 of 3,808 (93.1%)

The corridor was wider, but carried nearly twice the wire. Global placement
had put the lanes' 288 matrix shadows in the corridor itself (mean position
x = 605 to 653 um, y = 1,233 to 1,340 um, where ``u_ref0`` spans 1,181.54
to 1,300.32 um), halfway between the matrix registers in the register
file's band and the four lane columns in the channel. The wires into the
shadows and out of them then both ran down the corridor, 243 nets across
``u_ref0``'s height against 84 in release 1.0, where the shadows stayed in
the register file's band.

Placement changes, judged at the first global route
----------------------------------------------------

Each row changes the first layout's settings and was routed globally once
after the clock tree (``make route-usage``).

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Change
     - First global route overflow
     - Outcome
   * - None (first layout)
     - 11
     - corridor Metal2 at 96.6%
   * - ``axi_clk`` balancing chain of ``sg13g2_buf_8``
     - 31
     - placement moved by the tree; corridor unchanged
   * - Shadows held in a region at the register file's band's corner
     - 107
     - worse: the wires leave the region's lower edge together
   * - Minimum and divider held in a region above the PE array
     - 338
     - worse; setup +0.09 ns after repair
   * - Both regions
     - 2,110
     - routing stage failed in legalization (DPL-0036)
   * - Whole tracker in a region of its band
     - 20,462
     - far worse: hold -0.47 ns; repair buffers cannot join a region, so
       every buffer on a tracker net stood outside the band
   * - Corridor guide over the whole corridor, at 40%
     - 33
     - corridor Metal2 99%
   * - Every density guide at 25%, over the whole corridor
     - 0
     - but setup +0.44 ns after repair, from the thinned lane edges
   * - Corridor guide alone at 25%, over the whole corridor
     - 4
     - Metal2 96%, Metal4 83%; setup +1.07 ns
   * - The same with the channel's west mouth kept clear for 48 um
     - 2
     - still 211 PE and 21 minimum cells in the channel, placed just east
       of the keep-out
   * - The same with tracker cells moved back into the strip after global
       placement
     - 1
     - Metal2 86%, Metal4 74%; no minimum cell in the channel

The last row's three settings were kept (flow/settings_lanes4.tcl): the
corridor's guide at 25% over its whole width, the keep-out at the channel's
west mouth, and the move of every tracker cell that global placement left
east of the strip back to its edge. Release 1.0's routing adjustments were
kept everywhere.

First full pass and the outline
-------------------------------

With those settings the estimated outline routed: the first global route
overflowed by 5 and thinning reached 0 in seven rounds, and the final layout
had no routing or antenna violation. The project's own checks all passed,
the tree pins' slew within 150 ps (worst 0.148 ns at the slow corner).

.. code-block:: text

   check utilization            PASS  52.5% (780096 um2 of cells over 1485256 um2), target 53% within 2 points
   check density_channel        PASS  56.5% (206618 um2 of cells over 365853 um2), at most 65%
   check density_west           PASS  55.8% (521644 um2 of cells over 934697 um2), at most 65%
   check density_east           PASS  53.2% (50624 um2 of cells over 95070 um2), at most 65%

These two measured areas fix the outline by the plan's table: a channel of
232.14 um (201.70 um of cells at 65% and two 15.12 um halos, rounded up to
rows) and a core of 2,410.08 x 1,485.54 um, 1.622:1. The die is 2,425.44 x
1,500.66 um, 3,639,761 um2, under the limit of 3,680,000 um2. The outline is
frozen at these figures.

On the frozen outline the first global route had no overflow, and the
channel came out at 60.3%. The minimum and the divider no longer reach the
channel, but ``improve_placement`` after legalization carried one inverter of
the divider 124 um into it, so tracker cells are moved back again after that
step. The derivative's first sign-off then failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst axi_clock_delay9755/X 9 (at most 8)

The tree builder had left nine loads on the ``axi_clk`` port, and the
balancing chain inserts each buffer ahead of all of them, so its last buffer
drove nine. The clock tree stage now splits the port's loads between two
buffers first where there are more than eight, which releases 1.0 to 1.2,
with five, never do.

The released final DEFs are unchanged by every shared script's change:

.. code-block:: text

   released: build/pda/final/pda_top.def sha256 1080b502... as released
   released: build/pda_eco1/final/pda_top.def sha256 238c7af0... as released
   released: build/pda_100/final/pda_top.def sha256 a95cddd0... as released
   RELEASED PASS: every released final DEF is byte-equal

The routed trees then put ``axi_clk`` 0.159 ns later than ``clk`` at the
slow corner, where the chain had been built on an estimate of -0.064 ns, and
the project's clock check holds the two means within 0.15 ns. The chain now
stops when ``axi_clk``'s estimate is 0.1 ns early (9 buffers), and the
routed trees end -0.041 ns apart at the slow corner and -0.046 ns at the
fast. The same run passed the sign-off's electrical, clock, slack, corner,
routing and antenna checks (setup +1.035 ns, hold +0.134 ns) and the
project's own checks.

Placed and routed layout
------------------------

.. code-block:: text

   check utilization            PASS  50.1% (737036 um2 of cells over 1472036 um2), target 53% within 5 points on the placed layout
   check density_channel        PASS  58.1% (184932 um2 of cells over 318194 um2), at most 65%
   check density_west           PASS  51.5% (499969 um2 of cells over 971235 um2), at most 65%
   check density_east           PASS  55.2% (51457 um2 of cells over 93173 um2), at most 65%
   check strip_cells            PASS  no cell matching ^u_tracker\. in the channel
   route: global route, overflow 0
   route: global route after repair, round 1, overflow 0

The floorplan script now counts all four lanes by name. On the frozen
outline it prints, against release 1.0's 142,725 um2 for two lanes:

.. code-block:: text

   floorplan: register file 89303 um2 in 223.02 um, pixel input 136444 um2 in 257.04 um
   floorplan: channel 218649 um2 of cells, 69% of its area

These are estimates with 15% for repair. The routed channel holds 192,093
um2, 60.4%.

``make lanes4-floorplan-fails`` moves one cell of the minimum into the
channel and must fail, and ``make report-clocks-tree-fails`` reads release
1.0's layout with the derivative's constraints and must fail on the
balancing chain:

.. code-block:: text

   check strip_cells            FAIL  1 cells matching ^u_tracker\. in the channel, such as u_tracker.u_min._2515_
   clocks: func   slow     9049     12      0    0.101  FAIL    u_accum.u_cap2.cap_q[32]$_DFF_P_/CLK        0.299  clkbuf_1_0__f_axi_clk/A
   report-clocks-tree-fails: fails as it must

Lane faults at four lanes
-------------------------

``python3 scripts/lane_faults.py --lanes 4`` maps lane ``k`` to bank ``k``
(8.5 s). At two lanes its figures are those of run 017.

.. code-block:: text

   lanes: 4, lane 0 reads bank 0, lane 1 bank 1, lane 2 bank 2, lane 3 bank 3
   workload: escapes 546 of 6660 (8.20%) of the faults that some sums can show
   workload: columns 20 to 30: escapes 618 of 2464 (25.08%) of all, 330 of 2176 (15.17%) of those some sums can show, 2 of 1848 (0.11%) of those N = 2 can show

At two lanes each lane's array sees the sums of two banks, and the list's
case 40 drives every carry column that sums of two frames reach. At four
lanes each array sees one bank, and two such faults escape (lane 0's high
half, row 3, column 22, sum stuck at 1, and lane 3's high half, row 2, column
21, carry stuck at 0). The testbench and its cases are locked for this
release, so this stays listed. With bench-full's map, 224 of the 6,660
escape.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
c118852 beside the locked limits rebuilt the four layouts and signed them
off side by side on four cores each in 66 minutes:

.. code-block:: text

   SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pda_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pda_100: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pda_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed      (release 1.0, release 1.1 and the derivative)
   own-checks: 8 passed, 0 failed      (the grade)
   RELEASED PASS: every released final DEF is byte-equal

The derivative's final DEF has sha256 88e51bfc... The sign-off's
figures of the derivative:

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-lane derivative
     - Release 1.1
   * - Setup slack, slow corner; hold slack, fast corner
     - +1.035 ns; +0.134 ns
     - +1.254 ns; +0.126 ns
   * - Port skew; clock slew at register pins, typical corner
     - 0.110 ns; 91.7 ps
     - 0.072 ns; 67.6 ps
   * - Cells at synthesis; standard-cell area, utilization
     - 35,819; 783,745 um2, 53.2%
     - 30,927; 714,482 um2, 53.6%
   * - Demodulation of the list's map
     - 16,390 cycles (at most 16,400)
     - 32,772 cycles
   * - Tracker latency
     - 10 cycles
     - 10 cycles
   * - Power on the workload, typical corner; static IR drop
     - 23.27 mW; VDD 0.501%, VSS 0.272%
     - 24.51 mW; VDD 0.281%, VSS 0.334%
   * - Mutants of the default draw, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 895 of 903, 357 of 359
     - 922 of 922, 366 of 366

The mutants' survivors are three of the four that the trial on a four-lane
copy found: the row-sum valid's and the tracker window's registers without
reset, and the pixel input's idle flag (the default draw at two lanes has the
same three). The lines that the list does not reach at four lanes are in the
Stokes sum's output stage: no run sends a word from its spare entry
(demod_sum.sv lines 160 to 163, and the branch of line 171). The testbench
is locked for this release, so this stays listed. The list's runs
took 74 s in all, over the 40 s that keeps gate simulation and mutants short.

The least setup margins of the derivative by the flow's own extraction
(``make lanes4-worst-paths``), at the slow corner in the functional mode:

.. code-block:: text

   worst: func  slow setup   0.880  ... u_accum.gen_upper.u_lane_2.prod_q[0]$_DFF_P_ -> u_accum.u_demod_sum.part_q[42]$_DFFE_PP_
   worst: func  slow setup   1.077  ... u_tracker.u_min.min_col_q[0]$_DFFE_PP0P_ -> u_tracker.u_subpix.remainder_q[45]$_DFFE_PP0P_
   worst: func  fast hold    0.136  ... u_tracker.u_window.line_q[1312]$_DFF_PP0_ -> u_tracker.u_window.line_q[1332]$_DFF_PP0_

The Stokes sum now adds four products instead of two, and its first stage
is the derivative's least margin. The sign-off reads the same layout at
+1.035 ns with its own extraction.

``make signoff SIGNOFF_FLAGS=--release`` then passed from a clean checkout
of commit 1dc0d8c, which adds only documents and the record of those
figures, in 62 minutes with the same four final DEFs and the own checks
passing (7, 7, 8 and 7):

.. code-block:: text

   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   RELEASED PASS: every released final DEF is byte-equal

``.ci/run`` with an empty HOME in a clean clone of commit a8652bf passed its
20 steps in 14.2 minutes, the derivative's lock, design and bench checks,
flow through placement, placed equivalence proof, early sign-off and two
negative tests among them.

Not done
--------

- Held-out mutant draws were not made for the derivative; only the default
  draw ran.
- The kit's extra DRC rules and density rules were not run on the
  derivative, as on the other configurations.
