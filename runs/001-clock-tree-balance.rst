Clock trees of clk and axi_clk
==============================

The first tree was built on the placed netlist with eight loads at most on every
driver and a skew bound of 150 ps. The core tree came out about 0.75 ns longer
than the AXI tree, because it drives 5,768 sinks against 701:

.. code-block:: text

   [INFO CTS-0901]  Latency 1334.5 - 1573.5 ps, skew 239.0 ps, largest slew at a register 85.4 ps
   [INFO CTS-0901]  Latency 659.7 - 725.6 ps, skew 65.9 ps, largest slew at a register 84.8 ps

The lag window of 0 to 0.5 ns that the constraints give ``axi_clk`` describes
the clock generator at the ports, so the trees inside the block must add the
same latency. With the AXI tree early, every path from a register-file flop
into the core needed hold delay, and hold repair added 1,050 buffers.

The flow now delays the AXI tree at its root. After the tree is built, it
compares the mean arrival of both clocks at their registers with the source
latency set to zero, and inserts ``sg13g2_buf_2`` cells behind the ``axi_clk``
port until the AXI tree ends within half a buffer of the core tree. The cells
are kept from later repairs. Each bank's clock pin and its 48 capture flops
hang under one buffer of their own (``bankN_clock``), which the tree builder
extends but may not copy. Without that, it split the branch of bank 3 in two
copies of the buffer, which met three levels up the core tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without balancing
     - Balanced
   * - Mean arrival, clk at slow / fast (ns)
     - 1.483 / 0.700
     - 1.402 / 0.671
   * - Mean arrival, axi_clk at slow / fast, lag window left out (ns)
     - 0.685 / 0.306
     - 1.423 / 0.616
   * - Buffers at the axi_clk root
     - 0
     - 5
   * - Hold TNS after the tree, slow / fast (ns)
     - -144.9 / -110.7
     - -32.5 / -42.9
   * - Hold buffers in the tree stage
     - 1,059
     - 740
   * - Setup WNS after repair, slow (ns)
     - 1.277
     - 1.283

The remaining hold buffers sit mostly at the memories' inputs, whose hold
times of up to 1.0 ns at the slow corner the plan already calls for. The
balance is set on estimated wires. Sign-off, on the extracted layout, puts the
mean arrival of ``axi_clk`` at 1.714 ns and of ``clk`` at 1.416 ns at the slow
corner, and 0.863 ns and 0.601 ns at the fast corner. With the 0.25 ns middle
of the lag window taken off, the AXI tree ends 0.05 ns and 0.01 ns after the
core tree.
