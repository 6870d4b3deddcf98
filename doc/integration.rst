Integration notes
=================

These notes are for the chip integration owner. The ports and registers are
specified in doc/interface.rst, and the block's structure in doc/plan.rst.

Views
-----

``make signoff`` builds every view from a clean checkout into build/pda/final.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - pda_top.gds, with the kit's cells and SRAM macros merged
   * - Abstract
     - pda_top.lef
   * - Timing
     - pda_top_slow.lib (1.08 V, 125 C), pda_top_fast.lib (1.32 V, -40 C),
       each written in a session with one corner loaded
   * - Netlist
     - pda_top.v
   * - Parasitics
     - pda_top.slow.spef, pda_top.fast.spef, pda_top.nom.spef
   * - Constraints
     - pda_top.sdc, and constraints/func.sdc and constraints/shift.sdc

Clocks
------

``clk`` runs at 87.5 MHz. ``axi_clk`` must be the divide-by-two of ``clk``
made in the clock generator, rising with every other rising edge of ``clk``.
The block accepts ``axi_clk`` 0 to 0.5 ns after ``clk`` at its ports, at
every corner, and its hold repair assumes that window. Inside the block the
two trees are balanced to each other, so a chip that keeps the ports within
the window needs no further balancing. No clock is asynchronous to the other.
In scan shift both ports run at 40 ns in phase.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low, asserted asynchronously and
released through the block's own synchronizers. Each must stay low for at
least 8 ``clk`` cycles with both clocks running. Either may be applied alone.
A core reset refuses AXI commands until STATUS.CORE_READY is high again.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``pix_*``, ``trk_*``
   * - East
     - ``stokes_*``, ``mir_*``
   * - North, west part
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
   * - South, west part
     - ``clk``, ``rst_n``, ``scan_*``

Signal pins are on Metal3 (north and south edges: Metal4). Signals route on
Metal2 to Metal5 inside the block. The supply pins VDD and VSS are TopMetal1
straps running north to south; connect them from TopMetal2, which the block
leaves free. The drop inside the block is about 1 mV, so the chip's grid may
take nearly all of the 3% per rail.

Fill
----

The block has filler cells in every free site but no metal fill, so the
kit's density rules were not run on it. The chip's fill covers the block's
area; keep it outside the memories, whose own layout is the kit's.

Port timing
-----------

Every output leaves a register, and every input except the three ready
inputs lands in a register near its pin. The budgets of the interface
specification count from the mean clock arrival at the block's registers.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on ``clk``
and chain 7 on ``axi_clk``. Hold ``scan_en`` and ``scan_mode`` low in
functional use. With ``scan_mode`` high the reset ports reach the flops
directly.
