Release 1.1 ECO
===============

Release 1.1 answers SLVERR to reads of unmapped offsets, and to writes to
unmapped offsets and read-only registers (PDA interface, AXI4-Lite slave).
The change was made as a functional ECO on release 1.0's routed database
before fill, by ``make eco`` (flow/eco.tcl, doc/plan.rst, Release 1.1 ECO).
Release 1.0 was rebuilt from the same checkout with its final DEF unchanged
(sha256 1080b502...), and both configurations were signed off in one
``make signoff`` from a clean checkout of commit 6011f9f.

What the ECO changed
--------------------

The patched RTL synthesized to 30,933 cells, 89 more than release 1.0's
30,844, but a new synthesis maps unchanged logic differently all over the
block: comparing the two netlists by structure flagged 8,268 register and
memory pins, nearly all in units that the patch does not touch. So the
edit names its changed registers and ports (eco/release_1_1.tcl), and the
sign-off's equivalence checks prove that nothing else changed.

.. code-block:: text

   eco: new register u_axi.read_error$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)
   eco: u_axi.read_error$_DFFE_PP0P_/D takes new logic
   eco: u_axi.s_axi_bresp\[1\]$_DFFE_PP0P_/D takes new logic
   eco: port s_axi_rresp[1] takes a new driver
   eco: u_axi._0097_ has no tree net with room, so repair will buffer it
   eco: u_axi.read_error$_DFFE_PP0P_ joins the clock leaf clknet_leaf_15_axi_clk, which clocks u_axi.field_prev\[46\]...
   eco: u_axi.read_error$_DFFE_PP0P_ stitched into the scan chain between u_axi.s_axi_rdata\[4\]... and u_axi.s_axi_rdata\[3\]...
   eco: repair of the placed edit added 6 cells
   eco: routed 90 nets whose pins changed
   eco: routed edit, round 1, fast corner: setup 3.218 ns, hold 0.115 ns
   eco: hold repair on the routed edit, round 1, added 0 cells
   eco: 0 antenna violations after routing
   eco: 45 cells added, 0 resized, 0 moved, 0 removed, 1 left without load

The 45 cells are the new flop, 38 gates of the two cones (the write
response's refusal logic is copied whole, because the structure of the
database's own copy differs) and 6 buffers that split a register output
which the new gates took past Liberty's fanout limit. The gate that drove
the old next state of ``s_axi_bresp[1]`` is left without a load, since the
ECO removes no placed cell.

Every leaf of the ``axi_clk`` tree that clocks the response registers
already drives eight registers, Liberty's limit, so the new flop took the
nearest leaf with room, whose registers lie about 180 um from
``s_axi_bresp[1]`` and belong to the slave's status path. The plan asked for a leaf of the response registers (design
review, row E3); the port skew and clock slew below show the choice costs
nothing.

Frozen table
------------

The sign-off compared the final layout with release 1.0's routed database
before fill (build/pda_eco1/start.def, written by the ECO stage before its
first edit). Kept: ports, pins, pin order, outline, placement and clock
tree, with the new flop as the tree's one listed new sink.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 201 s
           note: clock_tree: frozen.except allows 1 changes
   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   placement 0 changes, clock_tree 0 changes, listed: 0 frozen.except names that match no change

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Cells added
     - 45
     - at most 60
   * - Cells removed, resized, moved
     - 0, 0, 0
     - 0 each
   * - Nets rerouted
     - 101
     - at most 400

The 101 rerouted nets are the 90 whose pins changed and 11 neighbours that
the router moved to make way.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
6011f9f beside the locked limits, which built and signed off release 1.0,
then built the ECO on its routed database and signed it off (77 minutes on
7 sign-off threads):

.. code-block:: text

   SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  bench        13 of 13 items passed, 435 s
   PASS  rtl          6 of 6 items passed, 769 s
   PASS  lvs          11 of 11 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 2261 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS pda_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SLICES PASS: every sliced register in its region, in bit order
   TRACE PASS: 8 chains from scan_in to scan_out hold all 6464 scan flops
   SCAN PASS: 8 chains flushed
   own-checks: 7 passed, 0 failed

Release 1.0's final DEF was the same as before (sha256 1080b502...), and the
ECO's final DEF (sha256 238c7af0...) was the same as in an earlier build of
the same commit. The ``axi_clk`` chain holds 702 flops, one more than
release 1.0's.

The release bars of the ECO's configuration then ran from a clean checkout
of commit 43f2e75, which adds the record of these figures, the picture, and
changes to CI and to the stamps' temporary files
(``make eco-signoff SIGNOFF_FLAGS=--release``, 38 minutes on 8 threads), and
built the same final DEF:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1989 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 7 passed, 0 failed

Targets against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
     - Target
   * - Setup slack, func, slow / typical / fast (ns)
     - 1.254 / 2.944 / 3.210
     - 1.254 / 2.944 / 3.210
     - at least 1.2 at slow
   * - Hold slack, func and shift, fast (ns)
     - 0.125
     - 0.126
     - at least 0.1
   * - Setup slack, shift, slow (ns)
     - 12.173
     - 12.173
     -
   * - Port skew (ns)
     - 0.072
     - 0.072
     - at most 0.08
   * - Clock slew (ps) and skew (ns)
     - 67.6, 0.185
     - 67.6, 0.185
     - slew at most 70
   * - Static IR drop, worst rail
     - 0.338% (4.06 mV)
     - 0.338% (4.06 mV)
     - at most 0.35%
   * - Power on the workload, typical corner (mW)
     - 24.99
     - 24.99
     -
   * - Cells at synthesis, in the final layout (fill out)
     - 30,844, 38,631
     - 30,927, 38,676
     -
   * - Standard-cell area (um2)
     - 714,050
     - 714,482
     -
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     -
   * - Coverage, lines / branches
     - 98.8% / 98.9%
     - 98.8% / 98.9%
     -

The release 1.0 column is that of the same run. The three surviving
mutants are release 1.0's (runs/006), and none was drawn in the patch's
lines. In two more draws with other seeds, one survivor in the slave's
refusal of a combined APPLY and START got a better test; the others in the
slave change no value that the specification fixes, or need the frame count
of 16 that only ``make bench-full`` reaches.

Worst paths of the edit
-----------------------

``make worst-paths WORST_TO=...`` in the ECO's folder, on the flow's
parasitics. The new paths have ample setup slack on the 22.86 ns AXI clock.
The worst hold among them is the scan path from the new flop into the next
flop of its chain.

.. code-block:: text

   worst: func  slow setup  10.399  launch 0.407 logic 0.255 wire 0.000  logic       u_axi.read_error$_DFFE_PP0P_ -> s_axi_rresp[1]
   worst: func  slow setup  18.992  launch 0.526 logic 2.548 wire 0.003  logic       u_axi.write_data[1]$_DFFE_PP0P_ -> u_axi.s_axi_bresp[1]$_DFFE_PP0P_
   worst: func  slow setup  20.161  launch 0.487 logic 1.471 wire 0.001  logic       u_axi.read_addr[2]$_DFFE_PP0P_ -> u_axi.read_error$_DFFE_PP0P_
   worst: func  fast hold    0.173  launch 0.149 logic 0.000 wire 0.000  launch only u_axi.read_error$_DFFE_PP0P_ -> u_axi.s_axi_rdata[3]$_DFFE_PP0P_

The worst paths of the whole block are release 1.0's: the bank 2 read into
its capture row for setup (+1.259 ns) and the AXI and tracker input
registers for hold (+0.121 ns).

.. image:: ../doc/eco_region.png
   :width: 640

The picture shows the AXI band at the north-west corner, 224 to 626 um in x
and 1,317 to 1,446 um in y, with the added cells highlighted. One fanout
buffer stands outside it, at (585, 730) um, on the long net that it splits.

Checks of the stage
-------------------

The stage refuses a moved or removed cell. Run once on a copy of the stage
that moves ``u_axi.s_axi_bvalid`` by 0.96 um before the count, it stopped:

.. code-block:: text

   eco: 44 cells added, 0 resized, 1 moved, 0 removed, 1 left without load
   Error: eco_moved_tmp.tcl, 750 eco: the edit moved or removed placed cells: {u_axi.s_axi_bvalid$_DFFE_PP0P_}

That copy ran without the layout's free ``scan_en``, so its hold repair
added one cell fewer. A first version of the stage sorted inverted inputs
(``A_N``) with plain ones when it compared structures, and so took a wrong
gate of the database as a match: the workload then failed on the final
netlist (``write of 00040005 to 14 gave 2, expected 0``). The pins that a
cell's function lets swap are now sorted alone, and equivalence proves
every point.

Not done
--------

- The changed registers are named by hand. Finding them by an equivalence
  check of release 1.0's synthesis against the patched one was not tried.
- The refusal logic of the write response is copied whole (38 gates) where
  a hand edit would have added three or four. Nothing tighter was tried,
  since the area and timing cost is small.
