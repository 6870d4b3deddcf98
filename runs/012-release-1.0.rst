Release 1.0
===========

Two whole sign-off runs, each from a clean checkout with ``make signoff``,
built the same layout (final DEF sha256 1080b502...) and passed:

- commit 3e86301 with ``SIGNOFF_FLAGS=--record``, which wrote
  runs/signoff.csv;
- commit cae8f8e, which adds only documents, run records and that file (and
  a comment of the settings), with ``SIGNOFF_FLAGS=--release`` and the locked
  limits beside the checkout.

The release run's verdict, with the release bars (nothing may be open), the
locked limits compared and the record held to runs/signoff.csv:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release (commit cae8f8e)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  record       17 of 17 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (commit 3e86301)
   PASS  slack        39 of 39 items passed, 365 s
   PASS  rtl          6 of 6 items passed, 519 s
   PASS  lvs          11 of 11 items passed, 602 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 1386 s
   figures: bench_demod_cycles=32767 bench_tracker_latency=10 synth_cells=30844 die_area_um2=3.4986e+06
     core_area_um2=3.4404e+06 cell_area_um2=7.1405e+05 wire_length_um=2.436e+06 power_mw=24.986 period_ns=11.43
     setup_slack_ns=1.2539 hold_slack_ns=0.12497 timed_endpoints=34148 exceptions=8 excepted_endpoints=7622
   SIGNOFF PASS pda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, slow / typical / fast (ns)
     - 1.254 / 2.944 / 3.210
     - 12.173 / 15.268 / 16.975
   * - Hold slack, slow / typical / fast (ns)
     - 0.349 / 0.214 / 0.125
     - 0.368 / 0.214 / 0.125
   * - Setup and hold TNS
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Release run
   * - Cells at synthesis / in the final layout (fill out)
     - 29,853 / 37,800
     - 30,844 / 38,631
   * - Standard-cell area, utilization by the plan's definition
     - 705,243 um2, 52.9%
     - 714,050 um2, 53.6%
   * - Die
     - 2,361.12 x 1,481.76 um
     - 2,361.12 x 1,481.76 um (3,498,614 um2 at most: met)
   * - Power on the workload, typical corner
     - 24.49 mW
     - 24.99 mW (internal 19.49, switching 5.48, leakage 0.02; clock 6.18,
       memories 1.39)
   * - Static IR drop, VDD / VSS
     - 0.187% / 0.183%
     - 0.287% (3.44 mV) / 0.338% (4.06 mV)
   * - Clock skew, port skew, clock slew at registers
     - 0.156 ns, 0.069 ns, 55 ps
     - 0.185 ns, 0.072 ns, 68 ps
   * - Router violations, antenna nets, DRC markers, LVS faults
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Compare points of the final netlist on random cycles
     - 108 of 21,068
     - 0
   * - Coverage, lines / branches
     - 98.8% / 98.9%
     - 98.8% / 98.9%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Demodulation of a map, tracker latency
     - 32,767 cycles, 10 cycles
     - 32,767 cycles, 10 cycles

The power rose with the workload's denser matrix (runs/008), which toggles
the lanes more. The worst drops lie at the south-east corner of the window's
region (x 592 to 703 um, y 487 to 491 um), where the delay line's flops and
their clock buffers now stand together.

Worst paths
-----------

``make worst-paths`` times the final layout at one corner a session, on the
flow's parasitics, so its slacks lie a few ps from the sign-off's. It names
the five worst endpoints of each check and the stage that takes most of
each path's delay.

.. code-block:: text

   worst: func  slow setup   1.259  launch 9.525 logic 0.000 wire 0.001  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[10]
   worst: func  slow setup   1.270  launch 9.517 logic 0.000 wire 0.001  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[29]
   worst: func  slow setup   1.277  launch 9.509 logic 0.000 wire 0.000  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[5]
   worst: func  slow setup   1.278  launch 9.511 logic 0.000 wire 0.000  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[44]
   worst: func  slow setup   1.280  launch 9.509 logic 0.000 wire 0.000  memory read u_accum.u_bank2.u_macro -> u_accum.u_cap2.cap_q[39]
   worst: func  fast hold    0.120  launch 0.006 logic 0.624 wire 0.000  logic       s_axi_wvalid -> u_axi.w_valid_in
   worst: func  fast hold    0.127  launch 0.006 logic 0.116 wire 0.000  logic       trk_sof -> u_tracker.u_in.sof_q
   worst: func  fast hold    0.127  launch 0.005 logic 0.118 wire 0.000  logic       trk_valid -> u_tracker.u_in.valid_q
   worst: func  fast hold    0.131  launch 0.135 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[77] -> line_q[114]
   worst: func  fast hold    0.133  launch 0.136 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[65] -> line_q[63]
   worst: shift slow setup  12.200  launch 0.008 logic 5.921 wire 0.047  logic       rst_n -> u_tracker.u_window.line_q[1205]
   worst: shift slow setup  12.201  launch 0.008 logic 5.921 wire 0.047  logic       rst_n -> u_tracker.u_window.line_q[1279]
   worst: shift slow setup  12.201  launch 0.008 logic 5.921 wire 0.047  logic       rst_n -> u_tracker.u_window.line_q[1150]
   worst: shift slow setup  12.201  launch 0.008 logic 5.921 wire 0.047  logic       rst_n -> u_tracker.u_window.line_q[1162]
   worst: shift slow setup  12.201  launch 0.008 logic 5.921 wire 0.047  logic       rst_n -> u_tracker.u_window.line_q[1267]
   worst: shift fast hold    0.120  launch 0.006 logic 0.624 wire 0.000  logic       s_axi_wvalid -> u_axi.w_valid_in
   worst: shift fast hold    0.127  launch 0.006 logic 0.116 wire 0.000  logic       trk_sof -> u_tracker.u_in.sof_q
   worst: shift fast hold    0.127  launch 0.005 logic 0.118 wire 0.000  logic       trk_valid -> u_tracker.u_in.valid_q
   worst: shift fast hold    0.131  launch 0.135 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[77] -> line_q[114]
   worst: shift fast hold    0.133  launch 0.136 logic 0.000 wire 0.000  launch only u_tracker.u_window.line_q[65] -> line_q[63]

What would be tried next on each:

- Setup, ``func``, bank 2's read data into its capture row (all five): the
  memory's clock-to-output (9.5 ns at the slow corner) is the path; the wire
  to the capture flop takes 1 ps. Clock ``u_bank2`` earlier than its capture
  row by a buffer on its branch, since the tree already gives each bank a
  branch of its own.
- Hold, ``s_axi_wvalid`` into its input register: 0.62 ns of hold buffers
  already stand there for the lag window of ``axi_clk``; a smaller hold
  margin at the inputs, which end at no memory, would leave it and take some
  of them out.
- Hold, ``trk_sof`` and ``trk_valid`` into their input registers: the port's
  budget starts at 0 ns and the register sits at the pin; a delay cell ahead
  of each, if a chip asks for more than 0.127 ns.
- Hold, the window's delay line (flop to flop with no logic): the clock-to-Q
  alone covers hold; skew inside the window's gated tree decides it, so a
  tree with the delay line's flops in one cluster each for consecutive taps.
- Setup, ``shift``: recovery of the window's flops on ``rst_n``, which in
  scan mode drives the flops through the reset bypass and its buffer tree
  (5.9 ns); 12.2 ns are left at 40 ns, so nothing is needed.
- Hold, ``shift``: the same paths as in ``func``, since the ports keep their
  0 ns minimum budget.

Not run
-------

- The kit's density rules (no fill is drawn) and, in these runs, its extra
  rules, which run 010 ran on the same layout with no marker.
- The first run could not compare the locked limits (its checkout stood
  apart from them); the second did.
- The ``rtl`` and ``equiv`` checks compare with ``scan_en`` and
  ``scan_mode`` at 0; the scan chains are flushed by ``make check-scan``.
- Dynamic IR drop, and glitch power (the activity comes from a simulation
  without cell delays).
