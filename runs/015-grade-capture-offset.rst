100 MHz grade: capture-row offset
=================================

The bank read into the capture rows binds the grade's clock (doc/plan.rst,
Capture-row offset). The offset is built after the clock tree by
flow/offset.tcl, which finds each capture row's leaf buffers by query and
puts delay cells ahead of them. Three offsets were built, each a whole
layout with otherwise equal settings. The offset below is the delay that
the cells add, and the row's arrival is its mean clock arrival less its
macro's, at the slow corner after the tree.

.. list-table::
   :header-rows: 1

   * - Delay cells ahead of each leaf
     - Added delay (ns)
     - Row after its macro (ns)
     - Bank read slack
   * - none
     - 0
     - 0.05 to 0.09
     - -0.118 ns routed
   * - one sg13g2_dlygate4sd1_1
     - 0.187 to 0.192
     - 0.245 to 0.282
     - +0.04 ns after the tree
   * - one sg13g2_dlygate4sd2_1
     - 0.266 to 0.267
     - 0.316 to 0.357
     - +0.09 ns routed
   * - two sg13g2_dlygate4sd1_1 (chosen)
     - 0.378
     - 0.427 to 0.468
     - +0.266 ns routed

One sd1 cell gives the derived lower bound of 0.19 ns and no more. The
sd2 cell gave about the planned 0.3 ns, but its layout routed with the
subpixel divider's quotient at -0.31 ns, a different placement of that
unit rather than a cost of the offset. Two sd1 cells leave the read about
0.27 ns, near the margin of the next class (the divider, +0.28 ns), and were
kept. The routed figures are the flow's own extraction, read by
``make grade-worst-paths`` at the slow corner, on the final settings with
and without the offset.

.. code-block:: text

   offset: bank 0, 48 capture flops on 6 leaves, row after the macro's clock pin by 0.079 ns before and 0.457 ns after, slow corner
   offset: bank 1, 48 capture flops on 7 leaves, row after the macro's clock pin by 0.090 ns before and 0.468 ns after, slow corner
   offset: bank 2, 48 capture flops on 7 leaves, row after the macro's clock pin by 0.085 ns before and 0.463 ns after, slow corner
   offset: bank 3, 48 capture flops on 6 leaves, row after the macro's clock pin by 0.049 ns before and 0.427 ns after, slow corner
   offset: 52 delay cells of sg13g2_dlygate4sd1_1 + sg13g2_dlygate4sd1_1 ahead of the capture rows' leaves

The tree builder put the 48 flops of two rows on seven leaves rather than
six, so there are 26 leaves and 52 delay cells.

Fan-out of the capture rows
---------------------------

The rows launch into the read-modify-write's old-word register, both lanes'
operand registers through the half select, and the next flop of their scan
chain. Their worst paths, from the rows' clock pins, on the final layout
with the offset and on the same settings without it (``make
grade-worst-paths WORST_FROM="u_accum.u_cap*.cap_q*/CLK" WORST_TO=...``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup without / with (ns)
     - Hold without / with (ns)
   * - Bank read into the rows
     - -0.118 / +0.266
     - 
   * - Rows into ``u_accum.u_bank_rmw.old_q``
     - +6.423 / +5.950
     - +0.361 / +0.519
   * - Rows into ``u_accum.u_lane_*.op_sum_q``
     - +7.333 / +6.941
     - +0.249 / +0.395
   * - Rows into the next scan flop (``SCD``)
     - +8.034 / +7.633
     - +0.168 / +0.161
   * - Scan inputs of the rows, functional mode, fast corner
     - 
     - +0.155 / +0.161
   * - Scan inputs of the rows, shift mode, slow corner
     - 
     - +0.400 / +0.480

Setup is taken at the slow corner and hold at the fast one unless the row
says otherwise. Each fan-out path loses about the offset from a margin of
several nanoseconds. Hold on the scan paths into the rows was repaired with
the rest of the block and ends at +0.161 ns in both modes. No capture flop
ends a chain: the stitch step turns a chain whose end is a capture flop, as
it did for chain 5 in the first layout (39 flops) and in the final one (45
flops).

The clock slew at the rows stays low because the leaf buffers still drive
the flops. The project's clock check on the final layout reads no register
clock pin over 0.113 ns at the slow corner in either mode, and its failing
case, one capture leaf buffer turned into a delay cell, reads 0.228 ns
there and fails (``make report-clocks-slew-fails``).
