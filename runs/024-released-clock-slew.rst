Clock-path slew of releases 1.3 and 1.4
========================================

Release 1.3's four-lane layout (``pda_lanes4``) and release 1.4's spare-cell
base (``pda_spares``) missed the constraints' 150 ps clock-path transition
limit at the slow corner, in both modes, as run 023 found:

::

   clocks: func   slow     9452      8      0    0.142  FAIL    u_accum.gen_upper.u_lane_2.op_sum_q[9]$_DFF_P_/CLK    0.153  clkbuf_leaf_0_u_accum_u_bin_accum__0016_/A
   clocks: func   slow     9108      1      0    0.146  FAIL    u_tracker.u_subpix.result_shift_q[10]$_DFFE_PP0P_/CLK    0.155  clkbuf_leaf_150_clk/A

The cause is that of run 023. The tree builder's wire estimate and the
layout tool's own extraction read long clock wires lighter than OpenROAD's
extraction, which sign-off uses, so the layout never saw these pins.

Fix
---

Both layouts now turn on the routing stage's clock slew repair of run 023
(``clock_slew_repair`` in flow/settings_lanes4.tcl and
flow/settings_spares.tcl). Release 1.5's four-lane layout reads the
derivative's settings first and keeps the repair. Release 1.5's two-lane
layout reads the base's settings first, and flow/settings_15.tcl turns the
repair off again, since its trees are within 0.138 ns without it and its
released DEF stays byte-equal.

The repair on release 1.3's routed wires::

   clock slew: 14 tree pins over 0.145 ns at the slow corner on the routed wires
   clock slew: clkbuf_6_45__f_clk from sg13g2_buf_2 to sg13g2_buf_4
   clock slew: 0.153 ns at clkbuf_leaf_226_clk/A on clknet_6_48__f_clk
   clock slew: 0.153 ns at clkbuf_leaf_227_clk/A on clknet_6_48__f_clk
   clock slew: clkbuf_6_48__f_clk from sg13g2_buf_1 to sg13g2_buf_2
   clock slew: clkbuf_0_u_accum_u_bin_accum__0009_ from sg13g2_buf_2 to sg13g2_buf_4
   clock slew: 0.153 ns at clkbuf_leaf_0_u_accum_u_bin_accum__0016_/A on clknet_0_u_accum_u_bin_accum__0016_
   clock slew: clkbuf_0_u_accum_u_bin_accum__0016_ from sg13g2_buf_2 to sg13g2_buf_4
   clock slew: 4 clock tree cells resized or added
   clock slew: 0 tree pins over 0.145 ns at the slow corner after the repair

and on release 1.4's::

   clock slew: 11 tree pins over 0.145 ns at the slow corner on the routed wires
   clock slew: 0.154 ns at clkbuf_leaf_150_clk/A on clknet_6_22__f_clk
   clock slew: clkbuf_6_22__f_clk from sg13g2_buf_8 to sg13g2_buf_16
   clock slew: 0.146 ns at u_tracker.u_subpix.shift_q\[0\]$_DFFE_PP0P_/CLK on clknet_leaf_124_clk
   clock slew: clkbuf_leaf_124_clk from sg13g2_buf_2 to sg13g2_buf_4
   clock slew: 2 clock tree cells resized or added
   clock slew: 0 tree pins over 0.145 ns at the slow corner after the repair

``clkbuf_6_48__f_clk`` is an ``sg13g2_buf_1``, which the repair's list of
buffer sizes first left out. The repair then put an ``sg13g2_buf_16`` ahead
of ``clkbuf_leaf_226_clk`` and ``clkbuf_leaf_227_clk``, 38 um from that
driver, and the new buffer's own input read 0.147 ns, over the target and
within the limit (final DEF 95e3ec71..., Sign-off below). With
``sg13g2_buf_1`` first in ``clock_slew_buffers`` the driver grows to
``sg13g2_buf_2`` and no buffer is added. The other layouts' drivers over the
target were ``sg13g2_buf_2`` or larger, so their DEFs did not change.

The repair reads OpenROAD's extraction, and the hold repair that follows it
on the routed wires reads the same parasitics, so the hold buffers differ
from the first layouts': 587 where the first had 503 in release 1.3, and
428 where the first had 614 in release 1.4. Only the clock trees' buffers,
those hold buffers and the routes change. The netlist's function, the
footprint, the slices and the spare clusters stay as they were.

Before and after
----------------

The project's clock check (slow corner with 1.12 times the nominal
capacitance, fast with 0.88) and the flow's timing after the last hold
repair, on the final DEF first released and on the one made now:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Release 1.3, first (88e51bfc...)
     - Release 1.3, now (51445322...)
     - Release 1.4, first (44d9e396...)
     - Release 1.4, now (9c2cf3c1...)
   * - Tree pins over 150 ps, slow corner, each mode
     - 8 (0.153 ns)
     - 0
     - 1 (0.155 ns)
     - 0
   * - Worst tree pin, slow / typical / fast
     - 0.153 / 0.102 / 0.085 ns
     - 0.142 / 0.102 / 0.085 ns
     - 0.155 / 0.103 / 0.081 ns
     - 0.144 / 0.103 / 0.081 ns
   * - Worst register clock pin, slow
     - 0.142 ns
     - 0.142 ns
     - 0.146 ns
     - 0.140 ns
   * - ``clk`` skew at the registers, slow / fast
     - 0.198 / 0.116 ns
     - 0.198 / 0.116 ns
     - 0.236 / 0.094 ns
     - 0.240 / 0.096 ns
   * - ``axi_clk`` mean less ``clk`` mean, slow / fast
     - -0.071 / -0.031 ns
     - -0.070 / -0.030 ns
     - -0.043 / -0.012 ns
     - -0.042 / -0.012 ns
   * - Flow's setup (slow) / hold (fast)
     - +0.879 / +0.127 ns
     - +0.814 / +0.127 ns
     - +1.104 / +0.114 ns
     - +1.108 / +0.107 ns
   * - Standard-cell area
     - 783,745 um2
     - 784,269 um2
     - 727,466 um2
     - 725,805 um2
   * - Sign-off setup (slow) / hold (fast)
     - +1.035 / +0.134 ns
     - +0.973 / +0.135 ns
     - +1.139 / +0.119 ns
     - +1.139 / +0.111 ns
   * - Sign-off port skew, ``clk``, slow
     - 0.110 ns
     - 0.110 ns
     - 0.129 ns
     - 0.129 ns
   * - Clock slew at register clock pins, typical (sign-off)
     - 91.7 ps
     - 91.7 ps
     - 94.5 ps
     - 89.9 ps
   * - Static IR drop, VDD / VSS
     - 0.501 / 0.272%
     - 0.501 / 0.272%
     - 0.385 / 0.383%
     - 0.353 / 0.383%
   * - Power on the workload, typical
     - 23.27 mW
     - 23.28 mW
     - 24.08 mW
     - 24.08 mW

Sign-off
--------

``make spares-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` in a clean
checkout of commit a21f97d beside the locked limits, and ``make
lanes4-signoff`` with the same flags in a clean checkout of commit db900ac,
built the final DEFs 9c2cf3c1... and 51445322... and gave, in about 30
minutes each::

   PASS  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst u_accum.u_bank2.u_macro/A_DIN[41] 0.3998 ns (at most 0.5952)
   PASS  slack        setup/func/slow_1p08V_125C 0.97322 ns, u_accum.gen_upper.u_lane_2.prod_q[0]$_DFF_P_/Q to u_accum.u_demod_sum.part_q[42]$_DFFE_PP_/D
   PASS  slack        hold/func/fast_1p32V_m40C 0.13462 ns, u_tracker.u_window.line_q[544]$_DFF_PP0_/Q to u_tracker.u_window.line_q[532]$_DFF_PP0_/SCD
   PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.1097 ns (at most 0.5)
   SIGNOFF PASS pda_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        setup/func/slow_1p08V_125C 1.139 ns, u_accum.u_bank2.u_macro/A_DOUT[18] to u_accum.u_cap2.cap_q[18]$_DFF_P_/D
   PASS  slack        hold/func/fast_1p32V_m40C 0.11107 ns, u_accum.u_demod_ctrl.read_addr_q[10]$_DFFE_PP0P_/Q to u_accum.u_bank2.u_macro/A_ADDR[10]
   SIGNOFF PASS pda_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The first layout with the repair (95e3ec71..., commit a21f97d) had also
passed, ``SIGNOFF PASS pda_lanes4: 29 passed`` with setup +1.116 ns, from a
clean checkout beside the spare-cell base's run. Its capture register
``part_q[42]`` hangs on ``clkbuf_leaf_227_clk``, whose input the repair
mended with the added buffer, and the layout made now grows that leaf's
driver instead, so the register's clock comes earlier and setup falls to
+0.973 ns (+1.035 ns in the layout first released).

The runs wrote their figures to runs/signoff.csv. The mutants caught 28 of
30 and 19 of 20 in both, with the known three survivors, and coverage
stayed at 100% of lines and branches. The project's own checks passed 7 of
7 on release 1.3's layout and 9 of 9 on release 1.4's: the clock check
(every tree pin within 0.142 ns and 0.144 ns at the slow corner), the
floorplan, the slices (1,150 and 850), the scan trace and flush (chain 7 of
702 and 712 flops), the four-state reset, TopMetal2 and the views read
back, and on the base the LEF footprint against release 1.0's and the
spare report (38 clusters, the same kinds and counts).

The timed cuts still fail on both layouts made now (``make
timed-cut-fails``, with ``TIMED_PREMEND=build/pda_lanes4/final`` for
release 1.3). Of 5,073 cuts, release 1.4's gave 67 register reads and 529
commands against the rule at the slow corner and 26 and 560 at the fast,
and release 1.3's gave 105 and 511 at the slow corner and 43 and 551 at
the fast. ``make
check-released`` holds the two new checksums and finds the other four final
DEFs byte-equal, release 1.5's four-lane layout among them, whose pins come
from release 1.3's final DEF.

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=2`` in a clean checkout of commit 674ab38
beside the locked limits rebuilt all six layouts and ended with exit status
0 after 108 minutes::

   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_lanes4_15: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_15: 31 passed; not applicable: rebuilt, levels, faults
   RELEASED PASS: every released final DEF is byte-equal

The record item compared each run's figures with runs/signoff.csv and
passed. The project's own checks passed on every final layout (7, 7, 8, 9,
9 and 10).

Not checked
-----------

- Release 1.4.1's metal-only ECO was made on release 1.4's base as first
  released, and keeps that base's clock tree. It was not built or measured
  again (its stages run at commit e82363f), so its tree pin at
  ``clkbuf_leaf_150_clk/A`` is expected to stay at about 0.155 ns. Its
  metal layers fit the first base alone, since the base made now has other
  hold buffers and routes.
- The layout pictures of runs 018 and 020 were not drawn again; the repair
  changes four and two tree cells.
- The kit's extra DRC rules were not run on either layout.
