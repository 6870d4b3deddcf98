Equivalence of the lanes' product
=================================

The sign-off's comparison of the final netlist with the RTL (``rtl``) proved
20,960 of the 21,068 compare points of run 006 and left 108 on 20,000
random cycles. All 108 were product bits registered after the lanes' first
stage.

.. code-block:: text

   run 006, commit a20382b
   PASS  rtl          7 of 7 items passed, 505 s
           note: not a full proof: 108 of 21068 compare points rest on 20000 random cycles
           (u_accum.u_lane_0.stage1_high_q[10], u_accum.u_lane_0.stage1_high_q[11], ... and 105 more)

Cause
-----

Each lane forms a 24 x 18 product as two 24 x 9 halves, ``stage1_low_q`` and
``stage1_high_q`` (33 bits each), written with ``*``. Synthesis recoded each
half in radix 4 (its estimate report lists four operators as "33 bits, sum
of product 24 x 9 in digits of radix 4"). The check builds the RTL's side as
rows of AND gates added by a tree of its own, and proves a register's next
state by finding equal nodes in the two cones. The recoded digits and the
rows share no node past the lowest bits, so the upper 27 bits of the signed
half and 27 of the unsigned one ran out of the solver's conflict limit in
both lanes: 2 x 54 = 108. Nothing was retimed, restructured by the layout's
repairs or merged across the lanes; the same bits of both lanes were open.

The cause was reproduced on the product alone. A miter of one lane's two
halves, RTL against its synthesized netlist, was handed to the same solver
commands at the same limit:

.. list-table::
   :header-rows: 1

   * - Form of the product in the RTL
     - Synthesis built
     - Bits proved of 66
   * - ``*`` (run 006)
     - radix-4 digits
     - 13
   * - Rows of AND gates summed with ``+``
     - rows, its own adder tree
     - 17
   * - Rows summed in pairs, each sum kept
     - rows, sums kept
     - 14
   * - Rows reduced by full adders written out, one ``+`` at the end
     - the same full adders
     - 66

Summing the rows did not help, because the check's reading of the RTL joins
every chain of ``+`` into one adder tree of its own, ``keep`` or not, and
synthesis builds another. Full adders written as gates are taken as written
by both sides, so every sum and carry of the array has its twin, and the
final two-word adder is proved bit by bit.

Fix
---

``demod_lane`` now writes each half as nine rows of the sum, each gated by
one coefficient bit and shifted by its weight, reduced by a carry-save array
of full adders to a sum and a carry word, and joined by one adder. The top
row of the signed half weighs -256: it is inverted, and the 1 that completes
the negation fills bit 0 of row 1, which the shift leaves empty. The
registers, widths and pipeline are unchanged. The form was checked against
the ``*`` form on 300,000 random and corner operand pairs before the
testbench ran. The testbench passed its sign-off list, ``make bench-long``
and ``make bench-full`` (sums above 2\ :sup:`23` at N = 16).

Result
------

.. code-block:: text

   commit a26e361
   PASS  rtl          6 of 6 items passed, 264 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Commit a26e361
   * - Compare points on random cycles
     - 108
     - 0
   * - Cells of both lanes at synthesis
     - 4,601
     - 5,675
   * - Cells at synthesis, all
     - 29,853
     - 30,850
   * - Cell area of both lanes at synthesis (um2)
     - 67,917
     - 78,702

One attempt closed the item, so no other was made. The price is 1,074 cells
and 10,785 um2 of the lanes, about 1.5% of the block's cell area.

The sign-off of a26e361 then drew three mutants in the new array (a carry
term stuck or inverted in one row of one lane), and all three survived: the
workload's map used a matrix whose coefficients were all +-0x4000, so lane 0's
low half and four rows of lane 1's high half only ever added zeros. That took
the mutant score to 25 of 30, under the bar of 26. The workload's map now uses
a dense matrix of both signs (case 40 of the model's cases: at least five bits
set in each half of every coefficient), and each of the three mutants, applied
to the row that the sign-off drew or to any other, fails the workload (commit
3e86301). A bit-level count of the array's faults, made for this purpose and
not kept, puts the share of single-bit faults in the array that this map still
misses at about 8% (against about 40% before), mostly in carry columns 20 to
30, which sums of N = 2 frames hardly reach; ``make bench-full`` (N = 16)
drives them but is not in the sign-off list.
