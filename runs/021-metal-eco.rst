Release 1.4.1: metal-only ECO on the spare-cell base
====================================================

Release 1.4.1 withholds tracker results on the border of the search grid and
records them in ``ERROR`` bit 5 (PDA design plan, Release 1.4.1). The change
was made by the ECO stage (flow/metal_eco.tcl, flow/metal_route.tcl,
flow/metal_final.tcl) on release 1.4's final DEF (sha256 44d9e396...), with
the spares and connections of eco/release_1_4_1.map. Each stage ran on 8
threads and takes seconds; the whole ECO from the base's DEF to the final
layout with its parasitics takes about 20 s.

Mapping and its cones
---------------------

The doubly patched copy was synthesized as the reference
(build/pda_eco2/synth). Its changed registers are ``send_q`` and the new
``withheld_q`` in the subpixel unit, the core's ``errors[5]``, and in the
slave the new synchronizer ``g_status[71]``, ``field_prev[65]``,
``errors_shown[5]`` and ``clear_mask[5]``, the enables of
``errors_shown[4:0]``, the clearing write (``cmd_clear``, the clear mask and
the command gap) and ``s_axi_rdata[5]``. Their cones in the base were read
from its netlist, and the new terms were joined to the base's nets that
already carry them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Cone in the base and the new term
   * - ``send_q``
     - ``a21o(send_q, ~min_valid, _3507_)`` with ``_3507_ = min_valid &
       min_send``; ``_3507_`` is cut at the ``a21o`` and ANDed with the
       inverse of the border, taken from ``border_q``'s next values
       ``_3187_`` and ``_3189_``
   * - ``withheld_q``
     - a multiplexer on ``net9589`` (``min_valid`` inverted) between the
       flop and ``_3507_ & border``
   * - ``errors[5]``
     - as ``errors[4:0]``: ``a21o(nand2(_100_, clear_mask), errors, event)``
       with the core's clear edge ``_100_``; the event is ``step_q[4] &
       withheld_q``
   * - ``g_status[71]``, ``field_prev[65]``
     - two flops and one more, in line from ``errors[5]``, with two delay
       cells ahead of the first
   * - ``errors_shown[4:0]`` and ``[5]``
     - the field's agreement ``_0741_`` (and its inverse ``_0742_``) ANDed
       with the agreement of bit 5, an ``xor2`` of its two samples; the five
       ``a22oi`` of bits 4:0 move to the new pair
   * - Clearing write
     - ``or4(..., _0124_)`` with ``_0124_`` high when bits 4:0 of the write
       are 0; its input moves to ``_0124_ & ~write_data[5]``
   * - ``clear_mask[5]``
     - a multiplexer on the clearing write ``_0947_``
   * - ``s_axi_rdata[5]``
     - ``nand4`` of the other offsets' terms (``_0452_``); the flop takes
       ``_0452_ | (select & errors_shown[5])``, the select copied from
       ``_0245_`` and ``_0279_``

The first mapping was refused by the stage before it changed anything,
because two of its nets cross on Metal5 in the base:

.. code-block:: text

   metal_eco: 30 spares and 91 pins in the definition
   metal_eco: refused, the base routes scan_q_sg13g2_sdfrbpq_1_34681 (Metal5, Via4)
   metal_eco: refused, the base routes u_axi._0280_ (Metal5, Via4)
   Error: metal_eco.tcl, 136 metal_eco: 2 nets to change have wires on Via4, Metal5, TopVia1, TopMetal1

The first is the scan net of cluster 14's flop, which the sticky bit would
have driven; the sticky bit moved to cluster 15's flop, whose scan net is 6
um long. The second is the read select of ``ERROR``; a spare NOR gate
copies it from its two inputs instead. Two more tries changed spares for
pin access: the router found no access point on the outputs of
``spare_18_inv_1_0``, ``spare_23_nand2_1_0`` and of both delay cells in
flipped rows (FS) among the held wires (DRT-0073), so the mapping takes
another gate of the same cluster (a NAND gate with both inputs joined as an
inverter) and the two upright delay cells of clusters 15 and 19.

The fourth try routed, but the slowest path of the subpixel unit lost 0.21
ns of setup (``min_row_q[0]`` into ``curve_q[21]``, +0.887 ns against the
base's +1.104 ns in the flow's timing), because the border was taken from
the decoded row ``_0435_``, a ``sg13g2_nand2_1`` output on that path, whose
load grew from 0.012 to 0.053 pF with the 200 um branch to cluster 18. The
border now comes from ``border_q``'s next values, which feed nothing else,
and the flow's setup returned to +1.098 ns.

Clear mask through axi_rst_n
----------------------------

The release's testbench added a ``clear_cut`` run, an ``ERROR`` write cut by
``axi_rst_n`` at each of 24 offsets. It failed at offsets 11 and 12, where the
clear had reached the core, on the RTL and in every earlier release alike:

.. code-block:: text

   BENCH FAIL cycle 41015 clear_cut: clear cut by axi_rst_n 11 cycles in, the write reached the core: ERROR reads 2a, expected 08
   BENCH FAIL cycle 44319 clear_cut: clear cut by axi_rst_n 12 cycles in, the write reached the core: ERROR reads 2a, expected 08

The core reads the clear mask when the synchronized clear edge arrives, and
``axi_rst_n`` had reset the mask by then. The mask now resets by the core's
reset, as the configuration registers do, and the run passes. In the ECO
this moves the reset pins of ``clear_mask[4:0]`` and of the new bit's spare
flop from three branches of the ``axi_clk`` reset tree (``net5319``,
``net5363``, ``net9404``) to three branches of the core's reset tree that
serve configuration registers beside them (``net8135``, ``net4833``,
``net4890``), each at eight pins after the move. None of the six nets has a
wire on Via4 or above.

Route
-----

The final mapping uses 31 spares and moves 101 pins: 24 new nets and 45 nets
of the base change, and three tie nets keep their tie cell with no load. No
changed net has a wire on Via4 or above. With the 39,786 other nets held as
special wiring (643,646 shapes), the router routed the 66 nets in 3 s:

.. code-block:: text

   metal_eco: none of the 45 nets to change has a wire on Via4, Metal5, TopVia1, TopMetal1
   metal_eco: 24 new nets, 45 nets of the base changed, 3 tie nets left without a load
   metal_route: 39786 nets held as special wiring (643646 shapes), 66 nets to route
   metal_route: 66 nets routed, 6957 um of wire
   metal_final: 66 routed nets and 0 new vias spliced into the connected layout
   final: 0 routing rule violations, 0 antenna violations

24 nets run on Metal2 and Metal3, 42 on Metal2 to Metal4, each reaching its
pins through Via1 on Metal1. The longest are the clearing write to the
mask's multiplexer (466 um), the clear mask bit to the sticky bit (465 um),
``_0245_`` (402 um), ``write_data[5]`` (330 um), ``_0279_`` and the withheld
flag (328 um each), the clear edge (325 um), the second synchronizer stage
(315 um) and ``step_q[4]`` (311 um). The sign-off's frozen table counts the
66 and the three tie nets as rerouted.

An earlier splice failed with a cells_removed figure of 3 in the frozen
table: the three tie cells that the used spares left without a load had
been disconnected. They now keep their net, and the figure is 0.

Masks
-----

``make eco2-own-checks`` compares release 1.4's and release 1.4.1's GDS
layer by layer (scripts/diff_gds_layers.py, 11 s). The 353 cells below the
top are identical, and of the top's own shapes only these layers differ:

.. code-block:: text

   masks: Via1        drawing     19/0    differs
   masks: Metal2      drawing     10/0    differs
   masks: Via2        drawing     29/0    differs
   masks: Metal3      drawing     30/0    differs
   masks: Via3        drawing     49/0    differs
   masks: Metal4      drawing     50/0    differs
   masks: layers that differ: Via1 Metal2 Via2 Metal3 Via3 Metal4
   MASKS PASS: Activ GatPoly Cont NWell PWell nBuLay ThickGateOx nSD pSD SalBlock Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 unchanged

Metal1 and every pin and label datatype are unchanged. The same comparison
against the base's GDS with a 2 um Metal5 square added fails on Metal5
alone (``make eco2-check-masks-fails``).

Hold
----

The crossing of ``ERROR.BORDER`` into ``axi_clk`` (``spare_15_flop`` to
``spare_15_axi_flop_0/D``), with and without the two delay cells, both
layouts made by the same stage (the second from a copy of the definition
without them, taken before the clear mask's reset pins moved, which does
not touch this path):

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold, fast corner
     - Hold, slow corner
     - Setup, slow corner
   * - Without the delay cells
     - -0.384 ns
     - -0.060 ns
     - +10.144 ns
   * - With two ``sg13g2_dlygate4sd3_1`` (release 1.4.1)
     - +0.296 ns
     - +1.706 ns
     - +8.197 ns

The plan estimated -0.33 ns without them. The design's worst hold at the
fast corner stays the base's (+0.119 ns, ``u_bank_rmw.addr_q[0]`` into
``u_bank2``).

Sign-off
--------

``make eco2-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a clean
checkout of commit ad68514, beside the locked limits, rebuilt release 1.0's
layout, the base (final DEF sha256 44d9e396..., as released) and the ECO
(final DEF sha256 529d0af3...) and took 37 minutes, with CI's checks running
beside it for the first 18:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS pda_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4
     - Release 1.4.1
   * - Cells added, removed, moved, resized
     - 0 each
     - not an ECO
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 80
     - not an ECO
     - 69
   * - Setup slack, slow corner
     - at least 1.089 ns
     - +1.139 ns
     - +1.139 ns (the same path, ``u_bank2`` read into ``u_cap2.cap_q[18]``)
   * - Hold slack, fast corner
     - at least 0.1 ns
     - +0.119 ns
     - +0.120 ns (the same path)
   * - Port skew
     - at most 0.137 ns
     - 0.129 ns
     - 0.130 ns
   * - Clock slew at the registers, typical corner
     - at most 96.5 ps
     - 94.5 ps
     - 94.5 ps
   * - IR drop, VDD and VSS
     - at most 0.397%
     - 0.385%, 0.383%
     - 0.386%, 0.385%
   * - Power on the workload
     - none
     - 24.08 mW
     - 24.15 mW

The frozen table held ports, pins, pin order, outline, placement, base
layers, clock trees and the layers Via4, Metal5, TopVia1 and TopMetal1 with
0 changes each. ``equiv`` proved the final netlist against the synthesis of
the doubly patched copy and ``rtl`` against its RTL. The 15 runs of the list
passed on the RTL and on every netlist, coverage is 100% of 928 lines and
367 branches, and the default mutant draw caught 28 of 30 and 19 of 20 in
control logic; its three survivors (``total_valid_q`` and the window's
``line_q`` without reset, the pixel input's idle flag) are the base's and
lie outside the change. The own checks passed on the final layout: the
floorplan check, the slices (850 of 850), the trace and flush of the eight
chains (829 to 712 flops, the seven used spare flops inside them), the
four-state reset check, TopMetal2, the clocks at every tree pin (0.142 ns
at the slow corner), the views' read-back, the footprint against release
1.4's LEF, the spare report with the definition (31 used, 592 unused tied
with open outputs) and the mask comparison.

Not checked: the kit's extra DRC rules were not run on the ECO's layout
(they passed on the base's, run 020), and the seed draws of mutants were not
made on the doubly patched copy.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
6c50fbe, which adds the record above, built and signed off all six
configurations side by side in 96 minutes:

.. code-block:: text

   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_eco2: 31 passed; not applicable: rebuilt, levels, faults
   RELEASED PASS: every released final DEF is byte-equal

The own checks passed on every final layout (7, 7, 8, 7, 9 and 10), and the
ECO's final DEF was the record run's (sha256 529d0af3...).
