Sign-off of the first routed layout
===================================

The first whole sign-off run read the routed layout of the current netlist
(29,853 cells, two lanes) and failed four checks:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
           fail listed: 1 [[allow]] names that match no finding: constant_output s_axi_bresp[0]
   FAIL  drc          3 of 6 items passed
           fail rule/NBL.c: 25 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
           fail rule/NBL.d: 371 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
           fail rule/NW.b1: 367 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pda: run once with --record, and commit it

Every DRC marker lay along a memory's side: the east sides of banks 1 and 3
(x = 2339.2 um), the west sides of banks 0 and 2 (x = 768.0 um) and the east
sides of the reference memories (x = 604.2 um). The floorplan kept the cells
0.96 um off those sides, one wide-metal spacing, but the memories' buried
n-layer and n-well reach their boundary, and the kit asks 3.2 um of p-well
between the buried layer and another well. The side keep-out is now the larger
of the metal spacing and that well spacing, 3.36 um on the site grid. The
banks moved 4.8 um apart and the east strip lost 4.8 um of width.

The unread inputs are the two low address bits and the byte strobes, which the
interface ignores, and the write-data bits above the widest register field.
The sign-off configuration now lists them with those reasons, and the stale
entry for ``s_axi_bresp[0]``, which the netlist drives from a register, is
gone. The mutant score belongs to the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL: structure, drc, mutants, record
     - FAIL: record
   * - DRC markers
     - 763
     - 0
   * - Setup / hold slack (ns)
     - 1.186 / 0.121
     - 1.186 / 0.110
   * - Cell area (um2)
     - 708,940
     - 705,368
   * - Power (mW)
     - 25.20
     - 24.96
   * - Run time (min)
     - 23
     - 18

The second run passed 29 checks. Only ``record`` fails, because
``runs/signoff.csv`` has no row yet for the block. The kit's extra DRC rules
and its density rules were not run, as the configuration leaves them to the
release.
