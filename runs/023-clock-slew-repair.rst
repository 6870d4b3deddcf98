Clock-path slew at the slow corner
==================================

The constraints of the four-lane derivative, the spare-cell base and
release 1.5's four-lane layout limit the slew on every clock path to 150 ps
(``set_max_transition -clock_path``). Read with sign-off's extraction, eight
tree pins of release 1.3, one of release 1.4 and two of release 1.5's
four-lane layout were over it at the slow corner, in both modes. The
sign-off command passed them, and so did the project's clock check.

Cause
-----

The clock check extracted the routed trees once and read the nominal wires
at all three corners. Sign-off and the layout's own timing read the slow
corner with 1.12 times the nominal capacitance and the fast corner with
0.88. With the scaled wires the check reads what sign-off's slow-corner view
reads:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layout
     - Worst tree pin, nominal wires
     - Worst tree pin, scaled wires
     - Sign-off's slow corner
   * - Release 1.3 (``pda_lanes4``)
     - 0.142 ns
     - 0.153 ns, 8 pins over
     - 0.1531 ns, 8 pins over
   * - Release 1.4 (``pda_spares``)
     - 0.142 ns
     - 0.155 ns, 1 pin over
     - 0.1547 ns, 1 pin over
   * - Release 1.5, four lanes, as released
     - 0.142 ns
     - 0.154 ns, 2 pins over
     - 0.1542 ns, 2 pins over

The layout never saw these pins. In release 1.5's four-lane layout
``clkbuf_6_16__f_clk`` and ``clkbuf_6_17__f_clk`` sit 250 um from the leaf
driver ``clkbuf_leaf_9_clk``, already an ``sg13g2_buf_16``. The layout
tool's own extraction gives that wire about half of the resistance that
OpenROAD's extraction gives (575 against 1,317 ohms summed over the net's
resistors), and the flow read 0.121 ns at ``clkbuf_6_16__f_clk/A`` on the
final layout. The same timer fed OpenROAD's SPEF reads 0.1543 ns, so the gap
is in the extraction alone.

Fix
---

The clock check scales the capacitance per corner as the layout's timing
does, and a SPEF without a 1 PF capacitance unit fails it. The routing stage
of release 1.5's four-lane layout mends the tree on its first routed wires
(flow/clock_slew.tcl, ``clock_slew_repair``): it writes the routed layout,
extracts it in OpenROAD (flow/open_extract.tcl), reads each corner with its
scaled capacitance, and on every tree net with an input over 0.145 ns at the
slow corner grows a buffer driver one size, or adds an ``sg13g2_buf_16``
halfway to the far loads where the driver is the largest. The added cells
are dont_touch; hold repair and the incremental route follow as before, and
the repaired wires are extracted again and counted.

::

   clock slew: 3 tree pins over 0.145 ns at the slow corner on the routed wires
   clock slew: 0.146 ns at bank2_clock10210/A on clknet_leaf_2_clk
   clock slew: clkbuf_leaf_2_clk from sg13g2_buf_8 to sg13g2_buf_16
   clock slew: 0.154 ns at clkbuf_6_16__f_clk/A on clknet_leaf_9_clk
   clock slew: 0.152 ns at clkbuf_6_17__f_clk/A on clknet_leaf_9_clk
   clock slew: clock_slew12942 ahead of 2 loads of clknet_leaf_9_clk at 241.162 330.666
   clock slew: 2 clock tree cells resized or added
   clock slew: 0 tree pins over 0.145 ns at the slow corner after the repair

A first target of 0.140 ns also buffered the root net ahead of
``clkbuf_2_3_0_clk`` (0.140 ns), which delayed a quarter of ``clk``'s tree
and raised its skew at the slow corner from 0.233 ns to 0.382 ns. The target
of 0.145 ns leaves the root alone.

The repair is off by default, so the released layouts of releases 1.0 to
1.5's two-lane line stay byte-equal (``make check-released``). Releases 1.3
and 1.4 keep their misses, which the README lists under Known issues, and
their own checks now fail in ``make signoff``.

Before and after
----------------

Release 1.5's four-lane layout, the project's clock check (slow corner with
scaled wires) and the flow's timing after the last hold repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - As released (05d816f6...)
     - Repaired (e7eb9419...)
   * - Tree pins over 150 ps, slow corner
     - 2 (0.154 ns, 0.151 ns)
     - 0
   * - Worst tree pin, slow / typical / fast
     - 0.154 / 0.126 / 0.108 ns
     - 0.140 / 0.103 / 0.082 ns
   * - ``clk`` skew at the registers, slow / fast
     - 0.233 / 0.137 ns
     - 0.277 / 0.142 ns
   * - ``axi_clk`` mean less ``clk`` mean, slow / fast
     - -0.045 / -0.009 ns
     - -0.044 / -0.009 ns
   * - Flow's setup (slow) / hold (fast)
     - +0.939 / +0.118 ns
     - +0.939 / +0.115 ns
   * - Sign-off setup (slow) / hold (fast)
     - +1.108 / +0.116 ns
     - +1.108 / +0.115 ns
   * - Sign-off port skew, clk, slow
     - 0.100 ns
     - 0.130 ns
   * - Clock slew at register clock pins, typical
     - 80.5 ps
     - 80.5 ps
   * - Standard-cell area, power on the workload
     - 780,880 um2, 23.22 mW
     - 781,188 um2, 23.24 mW
   * - Reset window (``make r15l-window``): cut before / decided after
     - E - 7.08 / E - 0.47 ns
     - E - 7.06 / E - 0.47 ns

Sign-off
--------

``make r15l-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean
checkout of commit 6e2c08c built the same final DEF (sha256 e7eb9419...)
and gave, in about 30 minutes::

   PASS  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst u_accum.u_bank2.u_macro/A_DIN[44] 0.3836 ns (at most 0.5952)
   PASS  slack        setup/func/slow_1p08V_125C 1.1082 ns, u_accum.u_lane_0.prod_q[2]$_DFF_P_/Q to u_accum.u_demod_sum.part_q[42]$_DFFE_PP_/D
   PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.12978 ns (at most 0.5)
   SIGNOFF PASS pda_lanes4_15: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock was not applicable there, since that checkout had no locked
limits beside it; ``signoff run --only lock,design`` in the working
checkout passed both. The project's own checks passed 9 of 9: the clock
check (every tree pin within 0.140 ns, trees' means 0.044 ns apart at the
slow corner), floorplan, slices (1,150 of 1,150), scan trace and flush
(eight chains), four-state reset, TopMetal2, the views read back, the LEF
footprint against release 1.3's, and the timed cuts at both corners.

The corrected clock check fails on releases 1.3 and 1.4 as they were
released (``make report-clocks`` in their folders)::

   clocks: func   slow     9452      8      0    0.142  FAIL    u_accum.gen_upper.u_lane_2.op_sum_q[9]$_DFF_P_/CLK    0.153  clkbuf_leaf_0_u_accum_u_bin_accum__0016_/A
   clocks: func   slow     9108      1      0    0.146  FAIL    u_tracker.u_subpix.result_shift_q[10]$_DFFE_PP0P_/CLK    0.155  clkbuf_leaf_150_clk/A

and still passes on release 1.0 (register clock pins at most 0.106 ns at
the slow corner), the 100 MHz grade (0.113 ns) and release 1.5's two-lane
layout (every tree pin at most 0.138 ns).

Not checked
-----------

- Releases 1.3 and 1.4 were not laid out again; their final DEFs are the
  released ones, and their misses stand.
- The layout picture of release 1.5's four-lane layout (run 022) was not
  drawn again; the repair adds one cell and resizes one.
- The two-lane layout of release 1.5 was read by the corrected check
  (0.138 ns at the slow corner) but its sign-off was not run again, since
  its final DEF is byte-equal to the one released.
