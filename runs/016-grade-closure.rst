100 MHz grade: closure
======================

The first layout (runs/014) met 10.0 ns on estimates but could not be routed:
the first global route overflowed at the channel's mouth and the thinning
round failed in a bit slice. Each run below is a whole layout from
synthesis, judged at global route, with the fixes of the runs above it. All
ran on 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Change
     - First global route overflow
     - Outcome
   * - First layout (runs/014)
     - 5
     - thinning failed: its guide covered PE 24's slice, whose registers then
       found no place
   * - Thinning kept off the bit slices (flow/route.tcl)
     - 5
     - 1 to 12 over seven rounds, no convergence
   * - ``scan_en`` given the whole period in the layout session
     - 12
     - scan enable tree 10,435 um2 (was 13,791), overflow still at the mouth
   * - Minimum's band at 70% instead of 60%
     - 7
     - the minimum stays in its band (92 cells east, was 429), which then
       overflows over its adder trees
   * - Metal3 reserve 0.25 instead of 0.4
     - 1
     - 0 after four thinning rounds, routed: setup +0.018 ns, hold +0.117 ns
   * - Two delay cells for the offset (runs/015)
     - 0
     - routed: setup +0.195 ns, hold +0.117 ns
   * - Pins copied from release 1.0's final layout
     - 6
     - failed at the mouth (113% of its tracks)
   * - Metal3 reserve 0.2 and Metal5 reserve 0 (final)
     - 0
     - routed with no violation: setup +0.265 ns, hold +0.115 ns

Other layouts of the same series failed and were set aside:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Change
     - First global route overflow
     - Outcome
   * - Minimum's band at 70% with ``scan_en`` still at half the period
     - 17
     - a column along the west edge overflowed with scan enable repair
       buffers' nets, one of them carried from y = 495 to 50 um
   * - Metal3 reserve 0.3, minimum's band at 70%
     - 4
     - 1 to 5 over seven rounds, failed
   * - Metal3 reserve 0.3, minimum's band at 60%
     - 2
     - 4 to 7 at the mouth, failed
   * - Pins copied, Metal3 reserve 0.25, Metal5 reserve 0
     - 2
     - 1 to 3 over seven rounds, failed

Copying the pins was forced by sign-off rather than routing. The first
sign-off of the routed grade failed its frozen table with 166 pins moved and
132 out of order: the pin placer chooses each pin's place within its stretch
of edge from the netlist, and the grade's netlist is its own. The pin script
now copies every pin from release 1.0's final layout when the grade names it
(flow/pins.tcl), and the footprint checks pass. That moved the whole
placement, and the channel's mouth overflowed again.

The mouth carries the west strip's traffic east. A usage map of its gcells
after the first global route showed Metal3 and Metal5 full from y = 770 to
842 um (17 of 17 tracks), while Metal5 over ``u_bank0`` above it held 2 to 8
of 17. Release 1.0's reserves of 0.4 on Metal3 and 0.1 on Metal5 only keep
detailed routing short, and the block's detailed route takes seconds, so the
grade gives most of them back to global routing. Detailed routing then
ended with no violation and no antenna fault.

Area at each stage
------------------

Standard-cell area without fill, against the budget of about 18,000 um2 over
release 1.0 (doc/plan.rst, Area):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (um2)
     - 100 MHz grade (um2)
     - Difference
   * - Synthesis
     - 548,861
     - 550,010
     - +1,149
   * - Detailed placement, scan flops in
     - 678,595
     - 678,234
     - -361
   * - Clock tree, offset and repair
     - 708,320
     - 711,998
     - +3,678
   * - Final layout
     - 714,050
     - 718,100
     - +4,050

The final layout uses 53.9% of the core less the memories, under the
floorplan check's 55% and the sign-off goal of 732,700 um2.

Worst paths
-----------

Setup at the slow corner on the flow's extraction of the final layout, worst
endpoint of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
   * - Bank read into the capture rows (``u_cap1``, ``u_cap2``)
     - +0.27
   * - Subpixel divider (``remainder_q``, ``curve_q``, ``quotient_q``)
     - +0.28, +0.35, +0.45
   * - Stokes sum (``part_q``)
     - +0.47
   * - Tracker minimum (``group_q``)
     - +0.54
   * - Lanes (``prod_q``, ``stage1_low_q``)
     - +0.62, +0.66

.. code-block:: text

   make grade-worst-paths
   worst: func  slow setup   0.266  launch 9.497 logic 0.000 wire 0.000  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[34]$_DFF_P_
   worst: func  fast hold    0.115  launch 0.131 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[1103]$_DFF_PP0_ -> u_tracker.u_window.line_q[1119]$_DFF_PP0_
   worst: shift slow setup  11.259  launch 0.034 logic 6.759 wire 0.064  logic       rst_n -> u_accum.u_bin_accum.pixel_data_q[5]$_DFF_PP0_
   worst: shift fast hold    0.115  launch 0.131 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[1103]$_DFF_PP0_ -> u_tracker.u_window.line_q[1119]$_DFF_PP0_

.. image:: 016-grade-layout.png
   :width: 480

The picture is the grade's final layout (``make grade-picture``), in
release 1.0's outline with release 1.0's pins.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
6845a32, beside the locked limits, built release 1.0, the ECO of release 1.1
and the grade side by side in 43 minutes on 15 cores, with the same final
DEFs as the working builds (release 1.0 sha256 1080b502..., release 1.1
238c7af0..., the grade a95cddd0...). The grade's sign-off:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 182 s
   PASS  slack        39 of 39 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 664 s
   PASS  ir           2 of 2 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=31101 cell_area_um2=7.181e+05 power_mw=28.588 period_ns=10 setup_slack_ns=0.25861 hold_slack_ns=0.11556
   SIGNOFF PASS pda_100: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz grade
     - Release 1.0
   * - Setup slack, func, slow corner
     - +0.259 ns
     - +1.254 ns at 11.43 ns
   * - Hold slack, fast corner, func and shift
     - +0.116 ns, +0.116 ns
     - +0.125 ns
   * - Setup slack, shift, slow corner
     - +11.21 ns
     - +12.17 ns
   * - Port skew, clock skew, clock slew at register pins (typical)
     - 0.123 ns, 0.658 ns, 58.1 ps
     - 0.072 ns, 0.185 ns, 68 ps
   * - Static IR drop, VDD and VSS
     - 0.321% (3.85 mV), 0.433% (5.20 mV)
     - 0.287%, 0.338%
   * - Power on the workload, typical corner
     - 28.59 mW
     - 24.99 mW
   * - Standard cells, area, router violations, DRC markers
     - 39,114 placed, 718,100 um2, 0, 0
     - 38,631, 714,050 um2, 0, 0
   * - Coverage, lines and branches; mutants caught, all and control
     - 98.8%, 98.9%; 93.3%, 95.0%
     - the same

The clock skew includes the capture rows, which the offset puts 0.38 to
0.47 ns after their banks. The power rose with the clock, as the plan
expected (about 29 mW), and the drop with it (about 0.4%). The worst drop,
on VSS, lies by the west edge just under the tracker's window, at a cell of
PE 1 (x 9, y 492 um).
The footprint check, the slice check (850 of 850), the scan flush through
every chain, the four-state reset check, TopMetal2, the clock check at
every corner and mode, the floorplan check and the views' read-back passed
on the grade's final layout.

The release bars followed from a clean checkout of commit 9c9920a, which
adds only documents and runs/signoff.csv with the figures above, again with
the three configurations side by side (36 minutes) and the same three final
DEFs:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release (commit 9c9920a)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 7 passed, 0 failed (release 1.0), 7 (release 1.1), 8 (the grade)

``make check-footprint-fails`` on the grade's LEF fails both broken copies
as it must: pix_valid mirrored to the east edge, and a VDD strap moved by
5 um.
