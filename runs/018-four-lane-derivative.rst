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
