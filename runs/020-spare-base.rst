Spare-cell base: first layout, global route and closure
=======================================================

Release 1.4 lays out release 1.1's patched RTL afresh in release 1.0's
outline and pins, with spare clusters and the derivative's layout lessons
(PDA design plan, Release 1.4). Every layout below is a whole run from
synthesis through the routing stage on 8 threads, judged at the first global
route; the last one went on to the final layout and sign-off.

First layout
------------

The first layout took the derivative's settings unchanged into release 1.0's
outline: the 48 um keep-out at the channel's west mouth, every tracker cell
that global placement leaves in the channel moved back to the west strip's
edge, global placement at 0.70, the minimum's band at 60%, and the PE array
across the whole tracker band. The spare script placed 42 clusters (9,328
um2). Placement met timing (+1.08 ns after detailed placement), but global
placement had left 739 tracker cells in the channel: 410 adders of the last
PE columns, 209 cells of the subpixel divider (up to 420 um in) and 109 of
the minimum. Moved back to the strip's edge, they crowded the corner where
the strip meets the channel's top beside ``u_bank0``, and the first global
route overflowed there on the vertical layers:

.. code-block:: text

   placement: 739 cells moved back inside the west strip
   [INFO GRT-9011] Tightest area (561.6, 820.8) (590.4, 849.6) um: 118% of what detailed routing can fill
   route: global route, overflow 12
   route: global route after repair, round 7, overflow 52
   Error: route.tcl, 118 route: global routing overflows before detailed routing

The congestion report named the nets through those gcells: the PE adders of
columns 20 to 24, the divider's shift register and remainder, and the AXI
slave's and the top's nets that come down the strip's east edge into the
channel. Release 1.0 lets the minimum and the last PE columns spill into the
channel's mouth, and its own first route overflows by 1 at the minimum's
centre, so its outline has little room to give.

Changes judged at global route
------------------------------

Each row changes the settings of the row named in its first column. The
tracker cell count is those that global placement left in the channel;
"rounds" are the overflow after each thinning round of the routing stage,
which stops at seven.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 30 14

   * - Change
     - Tracker cells moved back
     - First route
     - Later rounds
     - Result
   * - First layout (above)
     - 739
     - 12
     - 9, 23, 20, 26, ... 52
     - fails
   * - Minimum's band at 70%
     - 711
     - 14
     - 9, 39, 48, 30, 33, 58, 38
     - fails
   * - Minimum's band at 80%
     - 897
     - 3
     - 5, 37, 22, 24, 39, 65, 50
     - fails
   * - PE slices filled to 80% (narrower columns)
     - 725
     - 5
     - 3, 22, 16, 32, 29, 81, 103
     - fails
   * - Placement density 0.76, minimum's band at 80%, bands sized at 0.76 too
     - 552
     - 0
     - 0
     - routed, but the reference macros moved with the bands, so the
       TopMetal1 supply pins of the LEF differed from release 1.0's
       (``check-footprint`` failed on VDD), and 2 PE adders stood in the
       channel
   * - The same with the bands at release 1.0's 0.70 and the keep-out at
       96 um
     - 401
     - 8
     - 5, 4, 2, 4, 3, 1, 2
     - fails
   * - Keep-out at 48 um, clusters kept off the density guides of 50% or
       less (the PE array's edge bands, the corridors, the lanes' edges)
     - 697
     - 4
     - 5, 35, 36, 22, 24, 55, 72
     - fails
   * - Release 1.0's placement settings with the spares (no keep-out, no
       tracker rule, 0.70, 60%), the base's clock settings
     - none moved
     - 3
     - 4, 3, 8, 9, 4, 5, 1
     - fails
   * - The same without spares
     - none moved
     - 2
     - 3, 2, 9, 3, 0
     - routed in the fifth round
   * - Only the minimum and divider held in the strip
     - 65
     - 3
     - 5, 6, 2, 4, 1, 7, 4
     - fails
   * - Placement density 0.78
     - 669
     - 1
     - 3, 16, 22, 11, 8, 8, 9
     - fails
   * - Clusters kept 106 um off the strip's east edge
     - 697
     - 5
     - 7, 40, 22, 27, 31, 60, 44
     - fails
   * - Global routing given 200 rounds against overflow
     - 697
     - 4
     - 5, 35, 36, 22, 24, 55, 72
     - fails, the same as without
   * - Placement seed 2
     - 562
     - 4
     - 1, 2, 6, 5, 4, 3, 0
     - routed in the seventh round
   * - PE array 36 um short of the strip's east edge
     - 584
     - 7
     - 13, 0
     - routed
   * - The same, minimum's band at 70%
     - 604
     - 19
     - 20, 154, 425, 1,449, 5,078
     - stopped

Two findings decided the settings. Release 1.1's netlist laid out afresh with
release 1.0's own placement settings and the base's clocks reached zero only
in the fifth round without spares (2 at the first route), and not in seven
with them (3 at the first route): release 1.0's first route of 1 was a
narrow result, and the fixed clusters take part of the little room left.
And every failing layout overflowed at the PE array's north-east corner, where the
array reached the strip's edge: the wires between the strip's north half
and the channel come down that edge, and the gcells there needed 116 to
119% of their vertical tracks. Ending the array 36 um short of the edge
brought the worst gcell to 108% and let the second thinning round reach
zero. The tracker's cells then stay in the strip, and the few that the
clock tree stage's or the routing stage's legalization leaves in the channel
go to the nearest free site in the strip; one cell moved so in the final
run.

The placement seed, the router's rounds and the thinning density were each
tried once to see how far the result moves with them, and were not kept.
The second seed also reached zero, in the seventh round, which shows how
narrow the corner still is.
The experiments before the last two rows ran with earlier states of the
spare script, so their cluster counts differ (38 to 42).

Closure
-------

With the settings of flow/settings_spares.tcl (build/pda_spares), commit
33625b3:

.. code-block:: text

   placement: 584 cells moved back inside the west strip
   spares: 5 clusters over the AXI slave's 719 registers
   spares: 48 flops in 38 clusters, on the reset nets net5114 and net5354
   spares: 423 gates in 38 clusters
   placement: 70 cells moved back inside the west strip
   route: global route, overflow 7
   placement: 1 cells returned from the channel to free sites in the west strip
   route: global route after repair, round 1, overflow 5
   route: global route after repair, round 2, overflow 0
   route: 0 antenna violations after detailed routing
   final: 0 routing rule violations, 0 antenna violations
   timing: final, slow corner: setup 1.104 ns (total 0.00), hold 0.387 ns (total 0.00)
   timing: final, fast corner: setup 3.185 ns (total 0.00), hold 0.114 ns (total 0.00)
   final: cell area 727466 um2, utilization 54.6% of the core less the macros

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - Final layout
   * - First global route overflow
     - 12
     - 7
   * - Overflow at the end of global routing
     - 52 after seven rounds
     - 0 after two rounds
   * - Tracker cells in the channel
     - 739 moved back
     - 0 (floorplan check)
   * - Clusters, spare area
     - 42, 9,328 um2
     - 38, 8,508 um2
   * - Densities: channel, west strip, east strip
     - not routed
     - 53.0%, 60.7%, 54.0%
   * - Utilization with spares, without them
     - not routed
     - 54.6%, 54.0% (718,958 um2)

Worst paths by class on the final layout (``make spares-worst-paths``, the
flow's own extraction):

.. code-block:: text

   worst: func  slow setup   1.104  logic       u_tracker.u_subpix.remainder_q[0] -> u_tracker.u_subpix.remainder_q[23]
   worst: func  slow setup   1.140  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[18]
   worst: func  fast hold    0.115  logic       u_accum.u_bank_rmw.addr_q[0] -> u_accum.u_bank2.u_macro
   worst: func  fast hold    0.131  launch only u_accum.u_bin_accum.segment_row_q[1] -> u_tracker.u_window.line_q[177]
   worst: shift slow setup   9.651  logic       rst_n -> spare_32_flop

The spare report on the final layout (``make check-spares`` in the base's
own checks):

.. code-block:: text

   spares: kind                    total   west channel   east
   spares: a21oi_1                    38     24      8      6
   spares: buf_4                      38     24      8      6
   spares: dlygate4sd3_1              43     29      8      6
   spares: inv_1                      76     48     16     12
   spares: mux2_1                     38     24      8      6
   spares: nand2_1                    76     48     16     12
   spares: nor2_1                     76     48     16     12
   spares: sdfrbpq_1 axi_clk          10     10      0      0
   spares: sdfrbpq_1 clk              38     24      8      6
   spares: tielo                     152     96     32     24
   spares: xor2_1                     38     24      8      6
   spares: 623 spare cells, 8508 um2, 1.17% of the 727466 um2 of cells
   spares: counts       PASS  every kind at or above the plan's 35 clusters and 4 over the AXI slave
   spares: connections  PASS  unused spares tied with open outputs
   spares: nand2_1                farthest logic cell 246 um away (u_tracker.u_pe_17._235_)
   spares: sdfrbpq_1 clk          farthest logic cell 246 um away (u_tracker.u_pe_12._239_)
   spares: dlygate4sd3_1          farthest logic cell 251 um away (u_tracker.u_pe_2._307_)
   spares: sdfrbpq_1 axi_clk      farthest of the AXI slave's 719 registers 293 um away (u_axi.g_status[49].u_sync.stage2$_DFF_PP0_)

``make spares-check-spares-fails`` wires spare_00_nand2_1_0's output to its
cluster's tie net, and the report must fail on it:

.. code-block:: text

   spares: connections  FAIL  9 faults: unused spare_00_nand2_1_0/Y drives 9 pins; unused spare_00_nand2_1_0/A is not tied; ...
   check-spares-fails: fails as it must

The farthest logic cells are the PE adders. The window region, the PE array
and its edge bands take about 350 um of the tracker band's height that no
cluster may enter, so the four grid cells across them hold none, and a
change in a PE is wired from the clusters above or below the array, up to
251 um away, against the plan's 150 um. The status synchronizers that stand
at the channel's west mouth are 293 um from the nearest ``axi_clk`` spare
flop, since no cluster in the channel is over enough of the slave's
registers to count as an AXI cluster.

The picture shows the placed layout with the spare cells highlighted
(``make spares-cluster-picture``); the routed layout is
runs/020-spares-layout.png (``make spares-picture``).

.. image:: 020-spares-clusters.png
   :width: 640

Sign-off
--------

``make spares-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` from a clean
checkout of commit 33625b3 rebuilt release 1.0's layout, the patched copy and
the base, and signed the base off in 33 minutes (the final DEF is the same
as the one above):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pda_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The stitched spare flops pass ``equiv``, ``rtl`` and ``crossings``, so they
stay in the chains. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Sign-off of the base
   * - Setup, slow corner
     - +1.139 ns, ``u_bank2`` read into ``u_cap2.cap_q[18]``
   * - Hold, fast corner
     - +0.119 ns, ``u_bank_rmw.addr_q[0]`` into ``u_bank2``'s address
   * - Shift mode, slow and fast
     - +9.59 ns (``rst_n`` to ``spare_32_flop``'s reset, recovery),
       +0.135 ns
   * - Port skew
     - 0.129 ns (``clk``), 0.017 ns (``axi_clk``)
   * - Clock slew at the registers' clock pins, typical corner
     - 94.5 ps
   * - Cells at synthesis, registers
     - 30,927, 6,464
   * - Standard-cell area
     - 727,466 um2
   * - IR drop
     - VDD 0.385%, VSS 0.383%
   * - Power on the workload, typical corner
     - 24.08 mW
   * - Mutants, default draw
     - 28 of 30, 19 of 20 in control logic
   * - Coverage
     - 100% of lines and branches

Released layouts
----------------

The shared scripts gained settings that default to the released behaviour:
the spare pitch (0), the density of global placement apart from the bands'
sizing, the PE array's east margin (0), and the reach of the return of
tracker cells to the strip (0). After every change ``make check-released``
compared the four released final DEFs, rebuilt from the changed scripts:

.. code-block:: text

   released: build/pda/final/pda_top.def sha256 1080b502... as released
   released: build/pda_eco1/final/pda_top.def sha256 238c7af0... as released
   released: build/pda_100/final/pda_top.def sha256 a95cddd0... as released
   released: build/pda_lanes4/final/pda_top.def sha256 88e51bfc... as released
   RELEASED PASS: every released final DEF is byte-equal

The kit's extra DRC rules
-------------------------

signoff/pda_spares_extra_rules.toml differs from signoff/pda_spares.toml only
in ``[decks] extra_rules = true`` and its comments. It ran once, with
``--only drc``, a folder of its own and three cores beside the release run,
on the base's final layout (DEF sha256 44d9e396..., GDS 990b6582...):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3513 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are missing from the GDS

Each of the deck's six parts reported "Number of DRC errors for maximum rule
set: 0", so the spare clusters and their tie cells break none of the extra
rules either.

Not checked
-----------

The experiments were judged at global route only; none but the last went
to a final layout. The first global route of the base still overflows by 7
gcells, so P7's aim of zero at the first route is not met; the routing
stage's second round reaches zero without any reserve given back. The
kit's density rules were not run, as for the released layouts, since no
metal fill is drawn.
