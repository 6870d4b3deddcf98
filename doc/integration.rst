Integration notes
=================

The PDA is a flat hard macro on IHP SG13G2 with two synchronous clocks, a
core clock ``clk`` and its divide-by-two ``axi_clk``. ``clk`` runs at
87.5 MHz in releases 1.0 and 1.1 and at 100 MHz in release 1.2, the block's
second speed grade. The outline is 2,361.12 x 1,481.76 um in releases 1.0
to 1.2 and in release 1.4, the spare-cell base for the next mask set.
Release 1.3 adds a four-lane derivative at 87.5 MHz in an outline of its
own, 2,425.44 x 1,500.66 um.
The block routes its signals on Metal2 to Metal5, carries its supply on
Metal5 and TopMetal1, and leaves TopMetal2 to you. What the block does at its
ports and registers is given in the interface specification (PDA interface),
and how it is built in the design plan (PDA design plan).

Release 1.1
-----------

Release 1.1 answers SLVERR where release 1.0 answered OKAY: to a read of an
unmapped offset (with data 0), to a write to an unmapped offset and to a
write to a read-only register (PDA interface, AXI4-Lite slave). A driver
that touches only mapped registers sees no change. It was made as an ECO on
release 1.0's routed database, so for the chip:

- The outline, the pins, their order and the supply grid are those of
  release 1.0, and the LEF abstract is identical to release 1.0's.
- ``s_axi_rresp[1]`` now comes from a flip-flop on ``axi_clk``, so the
  timing models gain a clock-to-output arc from ``axi_clk`` to it. Its
  budget is the 50% of the ``axi_clk`` period that every ``s_axi_`` output
  has. ``s_axi_rresp[0]`` stays tied low.
- The ``axi_clk`` scan chain (chain 7) is one flip-flop longer, 702.
- The views of release 1.1 come from the ECO's database, in
  build/pda_eco1/final, with the same file names.

Release 1.2: the 100 MHz grade
------------------------------

Release 1.2 is a second speed grade of the block, with ``clk`` at 100 MHz
(10.0 ns). It has the function of release 1.1 and the footprint of release
1.0, so your floorplan can take either grade in the same place. The grade is
a new layout, made by the same flow scripts from release 1.1's RTL with
settings and functional constraints of its own. Releases 1.0 and 1.1 are
built and signed off as before. What differs at the ports is given in the
interface specification (PDA interface, Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Speed grade
     - 87.5 MHz
     - 87.5 MHz
     - 100 MHz
   * - ``clk``, ``axi_clk``
     - 11.43 ns, 22.86 ns
     - 11.43 ns, 22.86 ns
     - 10.0 ns, 20.0 ns
   * - AXI responses
     - OKAY only
     - OKAY and SLVERR
     - OKAY and SLVERR
   * - Views
     - build/pda/final
     - build/pda_eco1/final
     - build/pda_100/final
   * - Views built by
     - ``make signoff``
     - ``make eco-final``
     - ``make grade-final``
   * - Signed off by
     - ``make signoff``
     - ``make eco-signoff``, which ``make signoff`` also runs
     - ``make grade-signoff``
   * - Sign-off configuration
     - signoff/pda.toml
     - signoff/pda_eco1.toml
     - signoff/pda_100.toml

Each folder holds the views listed under Views, with the same file names.
Take all the views of a chip from one folder.

In both grades ``axi_clk`` is the divide-by-two of ``clk`` and lags it by 0
to 0.5 ns at the ports, and scan shift runs at 40 ns on both clock ports. The
budgets of the streams keep their values in nanoseconds, and the AXI4-Lite
budgets are half the AXI period, 10.0 ns in the 100 MHz grade. The corners,
the on-chip variation and the clock uncertainties are those of release 1.0.

The grade keeps release 1.0's outline, its pins with their order, layers and
positions, and its supply straps. Its LEF abstract therefore has release
1.0's footprint, and the tables under Pins and Supply hold for it. The pins
are copied from release 1.0's final layout, and ``make check-footprint``,
which ``make grade-signoff`` runs, compares the grade's LEF with release
1.0's pin by pin and shape by shape, supply pins included.

The grade's ``clk`` tree holds one planned offset. Each bank's capture row
(``u_accum.u_cap0`` to ``u_accum.u_cap3``, 48 flip-flops each, 192 in all)
is clocked later than its bank macro, because a read of the bank with its
wire, derate and uncertainty takes more than the 10.0 ns period. Two
sg13g2_dlygate4sd1_1 delay cells stand ahead of each leaf buffer of a
capture row and add about 0.38 ns at the slow corner. The leaf buffers still
drive the flip-flops, so the clock slew at the rows stays low. The offset is
part of the block's clock tree and is inside every view, because the
netlist, the parasitics, the timing models and the abstract are written from
the final layout. Your tree ends at the ``clk`` port and must not try to
balance the offset away. No capture flip-flop ends a scan chain, so none of
them is a port register.

The grade has release 1.1's 6,464 scan flip-flops on eight chains of the same
lengths (Scan). Its synthesis and stitching are its own, so generate its
test patterns from its own netlist.

The tracker's latency is 10 ``clk`` cycles in both grades, from the patch's
last pixel at the input pins to the shift at the output pins. That is
114.3 ns at 87.5 MHz and 100 ns at 100 MHz. The loop compensation of the
mirror controller assumes this delay, so it must be set for the grade that
the chip carries.

Release 1.2.1: the testbench
----------------------------

Release 1.2.1 changes no view and no layout: the GDS, LEF, Liberty,
netlists, parasitics and constraints of releases 1.0, 1.1 and 1.2 are those
of release 1.2, from the same final DEFs. It strengthens the testbench
against other draws of the sign-off's mutants and states more of what the
ports show, as the released RTL does it (PDA interface): the bits outside a
register's fields, the AXI response outputs between responses and in
``axi_rst_n``, a command cut by ``axi_rst_n``, the timing of status reads,
LIVE_SEL and ``pix_ready`` after ``rst_n``, the function with ``scan_mode``
high and ``scan_en`` low, and a pause of ``stokes_ready`` within a map. Check
your own AXI master and status polling against those sections.

Release 1.3: the four-lane derivative
-------------------------------------

Release 1.3 adds a derivative of the block with four demodulation lanes,
for instruments whose gap between accumulations is shorter. It demodulates a
map in 16,384 ``clk`` cycles, one Stokes word a cycle, and its ``ID``
register reads 4 in the lanes field. Its function, clocks, modes, corners,
port budgets and tracker latency are those of release 1.1 at 87.5 MHz, and
its pins keep the same edges (pixel and tracker west, Stokes and mirror east,
AXI4-Lite north). It is a new layout in a larger outline, so it is not a
drop-in replacement for releases 1.0 to 1.2: your floorplan needs its own
place for it, and its pin positions come from its own LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 1.3 derivative
   * - Lanes, map time
     - 2, 32,767 cycles
     - 4, 16,384 cycles
   * - Outline
     - 2,361.12 x 1,481.76 um
     - 2,425.44 x 1,500.66 um
   * - Views
     - build/pda_eco1/final
     - build/pda_lanes4/final
   * - Views built by
     - ``make eco-final``
     - ``make lanes4-final``
   * - Signed off by
     - ``make eco-signoff``
     - ``make lanes4-signoff``, which ``make signoff`` also runs
   * - Sign-off configuration
     - signoff/pda_eco1.toml
     - signoff/pda_lanes4.toml
   * - Scan flip-flops, chains
     - 6,464 on eight chains
     - 6,668 on eight chains: seven of 848 to 853 on ``clk``, one of 702 on
       ``axi_clk``

The derivative's views have the same file names as the others (Views). Its
constraints add a clock-path transition limit of 150 ps, which the trees of
both four-lane releases meet at every pin. The tables under Pins and Supply
give release 1.0's footprint; for the derivative read the positions from its
LEF. The supply straps keep release 1.0's pitch and layers on the wider core.
Generate its test patterns from its own netlist.

Release 1.3.1: the derivative's tests
-------------------------------------

Release 1.3.1 changes no view and no layout: the views of all four
configurations are those of release 1.3, from the same final DEFs. It
changes only the testbench and its cases, so that the derivative's tests
reach the output stage's spare entry and the lanes' upper carry columns.
Nothing in your integration changes.

Release 1.4: the spare-cell base
--------------------------------

Release 1.4 is the layout to take for the next mask set of the 87.5 MHz
two-lane block. It has release 1.1's function, clocks, modes, corners, port
budgets and tracker latency, in release 1.0's footprint: the same outline,
pins, pin order and supply pins, so it drops into the place of releases 1.0
to 1.2 without a change to your floorplan. ``make check-footprint`` compares
its LEF with release 1.0's, supply pins included. Inside the outline it is a
new layout with spare cells spread over the logic, so that a change found
after the base layers are made can be made in metal alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 1.4 base
   * - Views
     - build/pda_eco1/final
     - build/pda_spares/final
   * - Views built by
     - ``make eco-final``
     - ``make spares-final``
   * - Signed off by
     - ``make eco-signoff``
     - ``make spares-signoff``, which ``make signoff`` also runs
   * - Sign-off configuration
     - signoff/pda_eco1.toml
     - signoff/pda_spares.toml
   * - Scan flip-flops, chains
     - 6,464 on eight chains
     - 6,512 on eight chains, the 48 spare flops included: seven of 826 to
       829 on ``clk``, one of 712 on ``axi_clk``

The spares stand in 38 clusters on a grid of about 200 um over the west
strip, the channel and the east strip, clear of the slice regions, the
macros' halos and the keep-outs. Each cluster holds two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4``
and ``sg13g2_dlygate4sd3_1``, one ``sg13g2_sdfrbpq_1`` on ``clk`` and its
``sg13g2_tielo`` cells. The five clusters over the AXI slave add two
``sg13g2_sdfrbpq_1`` on ``axi_clk`` and a second delay cell each. The names
begin with ``spare_`` and the cluster's number.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Kind
     - Total
     - West strip
     - Channel
     - East strip
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, each
     - 76
     - 48
     - 16
     - 12
   * - ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_buf_4``, each
     - 38
     - 24
     - 8
     - 6
   * - ``sg13g2_dlygate4sd3_1``
     - 43
     - 29
     - 8
     - 6
   * - ``sg13g2_sdfrbpq_1`` on ``clk``
     - 38
     - 24
     - 8
     - 6
   * - ``sg13g2_sdfrbpq_1`` on ``axi_clk``
     - 10
     - 10
     - 0
     - 0
   * - ``sg13g2_tielo``
     - 152
     - 96
     - 32
     - 24

The spare gates have their inputs tied low and their outputs open, and are
fixed and dont_touch. The spare flops are clocked and reset with their
domain's registers, have their data input tied low and sit inside the scan
chains, never at either end, so a change that uses one keeps full scan. The
spares come to 8,508 um2 of the 725,805 um2 of cells. Your test patterns
come from the base's own netlist, and the spare flops shift like any other
flop of their chain.

Release 1.4.1: the metal-only ECO
---------------------------------

Release 1.4.1 is release 1.4 with one change of function, made in metal
alone. A tracker result whose minimum lies on the border of the search grid
is no longer sent to the mirror, and ``ERROR`` bit 5 (BORDER) records it
(PDA interface, Latency and Register map). Take it where the mirror
controller must not be driven by a shift that was not measured.

Its metal layers fit release 1.4's base as first released. The base that
``make spares-final`` builds has its clock tree mended to the 150 ps
clock-path limit, with other tree and hold buffers and routes, so release
1.4.1 cannot be laid over it. Release 1.4.1 keeps the first base's clock
tree, with one tree pin expected at about 0.155 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4 base
     - Release 1.4.1
   * - Views
     - build/pda_spares/final
     - build/pda_eco2/final
   * - Views built by
     - ``make spares-final``
     - ``make eco2-final``
   * - Signed off by
     - ``make spares-signoff``
     - ``make eco2-signoff``, which ``make signoff`` also runs
   * - Sign-off configuration
     - signoff/pda_spares.toml
     - signoff/pda_eco2.toml
   * - Masks
     - all
     - Via1, Metal2, Via2, Metal3, Via3 and Metal4 are new; every other
       mask, Metal1 among them, is release 1.4's (run 021)
   * - LEF
     - release 1.0's footprint
     - equal to release 1.4's, supply pins included (``make
       eco2-own-checks`` compares them)

What changes for the chip:

* Function. With a border result the mirror port shows no pulse and keeps
  the last sent shift, where release 1.4 sends a shift whose offset in the
  border's axis is 0 by definition. ``ERROR.BORDER`` is set when such a
  result would otherwise have been sent, and a write of 1 to bit 5 clears
  it. A write to ``ERROR`` now takes bits 5:0, so software that writes
  0x3F, or all ones, to clear every error also clears BORDER. A clearing
  write whose response has been raised now clears the core's bits even when
  ``axi_rst_n`` falls in the next few cycles, as the specification states;
  release 1.4 could lose such a clear. The latency of a sent result (10
  cycles), the ports, clocks, modes, budgets and every other behaviour are
  release 1.4's.
* Masks. Cells, fill, placement, clock trees and the layers from Via4 up are
  release 1.4's, so the base layers, Metal1 and the masks from Via4 up are
  reused. The new wires run on Metal2 to Metal4 and reach the cells' Metal1
  pins through Via1. ``make eco2-own-checks`` compares the two GDS files
  layer by layer (scripts/diff_gds_layers.py) and fails where a front-end
  layer or a layer from Via4 up differs.
* Views. The LEF abstract is unchanged. The Liberty models, the netlist, the
  parasitics and the constraints are built from release 1.4.1's own final
  layout. The port timing is release 1.4's within a few picoseconds, because
  no port register or clock tree changed.
* Test. The 31 spares that the change uses were already inside the scan
  chains, so the chains and their lengths are release 1.4's. The five used
  spare flops on ``axi_clk`` and the two on ``clk`` now hold state, so test
  patterns must be generated again from release 1.4.1's netlist.

Software cannot tell release 1.4.1 from release 1.4 by a register. ``ID``
has no revision field and reads the same in both, and ``ERROR`` bit 5 reads
0 in both until a border result has been withheld. The release must therefore be known from the chip's own
revision. The one difference that software can see is behavioural: in
release 1.4.1 a result with BORDER_X or BORDER_Y set in ``TRK_RESULT`` has
SENT low, where release 1.4 has SENT high for the same result when the live
reference is complete and the patch whole.

The ECO used 31 of the base's 623 spare cells (two flops on ``clk``, five on
``axi_clk``, 22 gates and two delay cells), all in the west strip. Five
clusters over the AXI slave and cluster 18 beside the subpixel unit gave
them, and the spare report on release 1.4.1's layout counts the rest as
unused.

Release 1.5: the AXI reset mends
--------------------------------

Release 1.5 is the release to take for either configuration. It keeps the
function of release 1.4.1 (two lanes) and of release 1.3 (four lanes), and
mends the AXI slave under ``axi_rst_n``: a write that the reset cuts near
its response edge either takes effect whole or has no effect, and a raised
``ERROR`` clear is never lost (PDA interface, AXI slave in reset). Both are
new layouts in the footprint of the release that they replace.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Two lanes (``pda_15``)
     - Four lanes (``pda_lanes4_15``)
   * - Replaces
     - release 1.4.1 (and 1.4)
     - releases 1.3 and 1.3.1
   * - Views
     - build/pda_15/final
     - build/pda_lanes4_15/final
   * - Views built by
     - ``make r15-final``
     - ``make r15l-final``
   * - Signed off by
     - ``make r15-signoff``, which ``make signoff`` also runs
     - ``make r15l-signoff``, which ``make signoff`` also runs
   * - Sign-off configuration
     - signoff/pda_15.toml
     - signoff/pda_lanes4_15.toml
   * - LEF
     - release 1.0's footprint, supply pins included
     - release 1.3's footprint, supply pins included
   * - Spare cells
     - 38 clusters, as in release 1.4
     - none

What changes for the chip:

* Function. A configuration register takes a written value one ``axi_clk``
  edge after the write's response is raised, where the earlier releases
  took it at that edge, so only a read that meets the write can see the
  difference. A write to ``CMD`` or ``ERROR`` whose response has been raised
  acts even when ``axi_rst_n`` falls before the core has seen it, where the
  earlier releases lost it if the reset fell in the response's cycle. The
  command's timing in the core, the ports, clocks, modes and budgets are
  those of the replaced release.
* Resets. Software that resets the AXI slave alone while it writes can
  count on the register holding its old or its written value. If
  ``axi_rst_n`` falls between 10 ns and 0.3 ns before the edge that would
  raise the response, the write may take effect without a response.
* Masks. Both are new layouts, so every mask is new.
* Identification. ``ID`` has no revision field, so software cannot tell
  release 1.5 from the release that it replaces.

Views
-----

``make signoff`` builds the views of every release that it signs off from a
clean checkout, each in a folder of its own (Release 1.2: the 100 MHz grade,
Release 1.3: the four-lane derivative, Release 1.4: the spare-cell base,
Release 1.5: the AXI reset mends). Release 1.0's are in build/pda/final, and
the views of run 012 are its signed-off ones. The views of releases 1.1 and
1.4.1, the two ECOs, are built by ``make eco-final`` and ``make
eco2-final`` at commit e82363f.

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
     - pda_top.func.sdc and pda_top.shift.sdc, standalone, one for each mode

The abstract blocks Metal1 to TopMetal1 over the whole outline. Your routes
may cross the block on TopMetal2 only.

The constraint files need neither this repository nor its sign-off command.
Each port delay is a number against the clock port: the interface budget
plus the mean clock arrival at the block's registers for an input, minus it
for an output. One file holds one number a delay, so its ``-max`` values use
the slow corner's mean arrival and its ``-min`` values the fast corner's.
Read a file at the slow corner for setup and at the fast corner for hold. At
the other pairings shift each delay by the difference of the mean arrivals,
which each file states in a comment (for release 1.0 they are also in the
clock table below). The files keep the ``axi_clk`` lag window as its source
latency, the case analysis of their mode, and the reason of each exception as
a comment.

The timing models' setup and hold arcs include the block's 5% on-chip
variation, and their clock-to-output arcs do not: derate the block's cell as
you derate any other, and add no margin of your own to its arcs.

Clocks
------

``clk`` runs at 87.5 MHz (11.43 ns) in releases 1.0 and 1.1, and at
100 MHz (10.0 ns) in release 1.2. ``axi_clk`` must come from a divider in
the chip's clock generator that divides ``clk`` by two, so that ``axi_clk``
rises with every other rising edge of ``clk``. At the ports of the block,
each rising edge of ``axi_clk`` must follow the rising edge of ``clk`` that
it belongs to by 0 to 0.5 ns, at every corner and in both modes. Hold repair
inside the block assumes that window. Neither clock is asynchronous to the
other, and every path between the two domains is timed in one ``clk`` period.

At the chip, define ``axi_clk`` as a clock generated from ``clk`` at the
output of the divider, with the ``axi_clk`` port of the block in its fan-out:

.. code-block:: tcl

   create_generated_clock -name axi_clk -divide_by 2 \
     -source $clk_source_pin $divider_output_pin

Here ``$clk_source_pin`` is the pin on which you create ``clk`` and
``$divider_output_pin`` the output of the divider. Create no other clock
between the divider and the port. Your timer then propagates both clocks
through your own trees to the ports of the block, where you can read the lag
at each corner.

The constraints of the block create ``axi_clk`` on its port instead, with a
source latency of 0 to 0.5 ns that stands for the divider. Inside the block
no path joins the ``clk`` port to the ``axi_clk`` port, so a generated clock
there would have no master to trace. The sign-off also refuses a generated
clock that carries that source latency. When you time the netlist and
parasitics of the block in the chip, leave out its two clock definitions and
the source latency, because your generated clock replaces them.

The two trees inside the block are balanced to each other, so a chip that
keeps the ports within the window needs no further balancing. The insertion
delays of run 012 (release 1.0) are given below. They are measured from the
ports with no source latency, each corner on its own parasitics, and the
means are the arrivals that the constraint files hold.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Clock pins
     - Min / mean / max (ns)
   * - ``clk``, slow
     - 5,768
     - 1.299 / 1.446 / 1.525
   * - ``clk``, fast
     - 5,768
     - 0.529 / 0.594 / 0.629
   * - ``axi_clk``, slow
     - 701
     - 1.580 / 1.613 / 1.648
   * - ``axi_clk``, fast
     - 701
     - 0.646 / 0.657 / 0.671

These figures rest on the parasitics that the block hands off. The sign-off
extracts the layout again for its own checks, and its mean arrivals of
``clk`` are 0.04 to 0.05 ns later (1.487 ns slow, 0.645 ns fast).

The 100 MHz grade has a tree of its own, which includes the capture rows'
offset (Release 1.2: the 100 MHz grade), and its constraint files hold its
own mean arrivals.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave. What each one
clears is given in the interface specification (PDA interface, Resets). Both
are active low, asserted asynchronously and released through a synchronizer
of their own clock inside the block. The release therefore needs no timing
relation to either clock at the chip. In functional use each reset port
reaches only its synchronizer.

Each reset must stay low for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles), and both clocks must run while it is low. Either reset may be
applied alone at any time. A core reset refuses configuration writes and
commands with SLVERR until STATUS.CORE_READY is high again.

At power-up, use this order:

#. Hold both resets low while the clock generator starts, and for at least
   8 ``clk`` cycles once both clocks run.
#. Release ``rst_n`` before ``axi_rst_n``, or in the same cycle.
#. Before the first configuration write, read STATUS until CORE_READY is
   high.

Only ``rst_n`` clears the configuration registers, so a power-up with
``axi_rst_n`` alone would leave them unknown. Releasing the core first means
that the AXI slave starts with the core already leaving reset, which keeps
the time in which the slave refuses writes short.

Port timing
-----------

Every output leaves a register, and every input except the three ready
inputs lands in a register near its pin. The budgets of the interface
specification count from the mean clock arrival at the registers of the
block.

Pins
----

The table below is read from the final layout of run 012, and releases 1.1
and 1.2 keep the same pins. Positions are pin centres in um from the
south-west corner of the outline, measured along the edge: x on the north and
south edges, y on the west and east edges. Every signal pin is 0.20 um wide
and 0.72 um deep.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``pix_valid``
     - West
     - Metal3
     - 177.24
   * - ``pix_state[1:0]``
     - West
     - Metal3
     - 175.56 to 176.40
   * - ``pix_sof``
     - West
     - Metal3
     - 174.72
   * - ``pix_data[11:0]``
     - West
     - Metal3
     - 163.80 to 173.04
   * - ``pix_ready``
     - West
     - Metal3
     - 173.88
   * - ``trk_data[11:0]``
     - West
     - Metal3
     - 750.96 to 760.20
   * - ``trk_eol``
     - West
     - Metal3
     - 761.04
   * - ``trk_valid``
     - West
     - Metal3
     - 762.72
   * - ``trk_sof``
     - West
     - Metal3
     - 761.88
   * - ``stokes_data[31:0]``
     - East
     - Metal3
     - 650.16 to 831.60
   * - ``stokes_last``
     - East
     - Metal3
     - 816.48
   * - ``stokes_ready``
     - East
     - Metal3
     - 819.84
   * - ``stokes_valid``
     - East
     - Metal3
     - 820.68
   * - ``mir_valid``
     - East
     - Metal3
     - 808.08
   * - ``mir_x[6:0]``
     - East
     - Metal3
     - 805.56 to 814.80
   * - ``mir_y[6:0]``
     - East
     - Metal3
     - 803.04 to 813.96
   * - ``axi_clk``
     - North
     - Metal4
     - 483.84
   * - ``axi_rst_n``
     - North
     - Metal4
     - 608.64
   * - ``s_axi_awaddr[7:0]``
     - North
     - Metal4
     - 514.56 to 524.16, bits 1:0 at 694.08 to 695.04
   * - ``s_axi_awvalid``
     - North
     - Metal4
     - 474.24
   * - ``s_axi_awready``
     - North
     - Metal4
     - 520.32
   * - ``s_axi_wdata[31:0]``
     - North
     - Metal4
     - 484.80 to 548.16, bits 31:29 at 12.48 to 14.40,
       bits 28:26 at 691.20 to 693.12
   * - ``s_axi_wstrb[3:0]``
     - North
     - Metal4
     - 8.64 to 11.52
   * - ``s_axi_wvalid``
     - North
     - Metal4
     - 470.40
   * - ``s_axi_wready``
     - North
     - Metal4
     - 493.44
   * - ``s_axi_bresp[1:0]``
     - North
     - Metal4
     - 490.56 to 502.08
   * - ``s_axi_bvalid``
     - North
     - Metal4
     - 494.40
   * - ``s_axi_bready``
     - North
     - Metal4
     - 491.52
   * - ``s_axi_araddr[7:0]``
     - North
     - Metal4
     - 587.52 to 597.12, bits 1:0 at 706.56 to 707.52
   * - ``s_axi_arvalid``
     - North
     - Metal4
     - 566.40
   * - ``s_axi_arready``
     - North
     - Metal4
     - 589.44
   * - ``s_axi_rdata[31:0]``
     - North
     - Metal4
     - 495.36 to 630.72
   * - ``s_axi_rresp[1:0]``
     - North
     - Metal4
     - 525.12 to 530.88
   * - ``s_axi_rvalid``
     - North
     - Metal4
     - 604.80
   * - ``s_axi_rready``
     - North
     - Metal4
     - 596.16
   * - ``clk``
     - South
     - Metal4
     - 707.52
   * - ``rst_n``
     - South
     - Metal4
     - 611.52
   * - ``scan_en``
     - South
     - Metal4
     - 402.24
   * - ``scan_mode``
     - South
     - Metal4
     - 610.56
   * - ``scan_in[7:0]``
     - South
     - Metal4
     - bits 5:0 at 7.68 to 12.48, bits 7:6 at 704.64 to 705.60
   * - ``scan_out[7:0]``
     - South
     - Metal4
     - 632.64 to 643.20

The inputs that the block never reads (the byte strobes,
``s_axi_wdata[31:26]`` and bits 1:0 of both addresses) are placed at the two
ends of the north edge's AXI stretch, away from the pins that it reads.
``scan_in[5:0]`` lies at the west end of the south edge and ``scan_in[7:6]``
beside ``clk``.

Supply
------

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 2.20 um wide,
running north to south. Join them from TopMetal2, which the block leaves
free, with vias on every strap. The array supply of the memories is joined
to ``VDD`` inside the block, so there is one supply pair. Every release
keeps the straps of run 012, which the abstract gives as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Net
     - Straps (x of the centre line, um)
   * - ``VDD``
     - 13 full-height straps from x = 53.04 to 2,230.32 at a pitch of
       181.44, each from y = 7.34 to 1,474.42. One more at x = 2,306.54 in
       two pieces, from y = 7.34 to 639.45 and from y = 842.31 to 1,474.42.
       Two short pieces at x = 658.10, from y = 282.87 to 412.65 and from
       y = 1,137.15 to 1,266.93.
   * - ``VSS``
     - 13 full-height straps from x = 143.76 to 2,321.04 at a pitch of
       181.44, from y = 7.34 to 1,474.42. The four westernmost and the
       easternmost reach from y = 6.93 to 1,474.83.

On the workload of the testbench, run 012 (87.5 MHz) gives 24.99 mW at the
typical corner (1.2 V, 25 C). That is an average current of 20.8 mA in each
rail, entering on ``VDD`` and leaving on ``VSS``.

The static IR-drop limit is 3% of 1.2 V (36 mV) on each rail for the block
and the chip together, because the drop in the chip's grid adds to the drop
inside the block. The analysis of the block holds its TopMetal1 pins at
the supply voltage. The drop from your supply down to the straps counts in
your share, including TopVia2 and the current's run along each strap. The
sign-off takes every shape of the pins as a source, so connect every strap
and piece listed above.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block, run 012
     - Left to the chip
   * - ``VDD``
     - 0.287% (3.44 mV)
     - 2.713% (32.56 mV)
   * - ``VSS``
     - 0.338% (4.06 mV)
     - 2.662% (31.94 mV)

The 100 MHz grade draws more current, so its drop inside the block is larger
and the share left to the chip smaller. The README gives the grade's drop.

Memories
--------

The block holds four RM_IHPSG13_1P_2048x64_c2_bm_bist macros (the banks) and
two RM_IHPSG13_1P_256x48_c2_bm_bist macros (the tracker references). Their
test and timing pins are tied inside the wrappers, so the memories cannot be
reached from the chip except through the block's function.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Memory pins
     - Connection
   * - ``A_DLY``
     - Tied to 1, the setting that the kit's datasheet recommends
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - Tied to 0, so the BIST port is never selected
   * - ``A_MEN``
     - The wrapper's enable, forced low while ``scan_en`` is high
   * - ``A_REN``
     - The inverse of ``A_WEN``
   * - ``A_BM``
     - Banks: bits 47:0 tied to 1, bits 63:48 tied to 0 (``A_DIN[63:48]``
       also tied to 0). References: all 48 bits tied to 1.

Each memory is disabled while ``scan_en`` is high, so scan shift leaves its
contents as they were. The chains do not pass through the memories, and no
test at the ports reaches the bit cells except through the reads and writes
of the function.

Metal fill
----------

No metal fill is drawn inside the outline. The layout of run 012 holds
filler cells in every free site, and neither its GDS nor the layouts of the
memories contain fill or fill-exclusion shapes. Fill on Metal1 to Metal5 and
TopMetal1 inside the outline is yours to draw, to the density rules of the
kit, and it must keep the spacing rules of the kit to every shape of the
block. TopMetal2 over the block is entirely yours.

The parasitics and Liberty views of the block leave fill out. The extra
capacitance of your fill must fit in the timing margin of the block. In
run 012 (release 1.0) that is a setup slack of +1.254 ns at the slow corner in
functional mode, and a hold slack of +0.125 ns at the fast corner. The margin
of the 100 MHz grade is its own slack, which the README gives. To confirm the
margin, extract the block with your fill in place and time it again from the
netlist and the functional constraints.

Scan
----

Every flip-flop is a scan flip-flop, on one of eight chains. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks, and none
inverts its data. The lengths below are those that ``make check-scan`` traced
on the final layout of run 012, and the stitching log of the same run gives
the same numbers.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 824 each
   * - 6
     - ``clk``
     - 818
   * - 7
     - ``axi_clk``
     - 701

The 6,463 flip-flops of run 012 lie on the chains, and the longest chain
takes 824 shift cycles (32.96 us at 40 ns) to load. Releases 1.1 and 1.2
have one more flip-flop on chain 7 (702), 6,464 in all.

For shift, drive both clock ports at 40 ns (25 MHz), in phase, with
``axi_clk`` in the same 0 to 0.5 ns window after ``clk`` as in functional
use. Hold ``scan_mode``, ``scan_en`` and both resets high. Each scan input
and output is timed against the clock of its chain, and 50% of the period
(20 ns in shift) is left to the chip. In run 012 the shift mode has a setup
slack of +12.173 ns at the slow corner and a hold slack of +0.125 ns at the
fast corner.

In functional use hold ``scan_en`` and ``scan_mode`` low. The scan ports are
timed in that mode too, at 50% of their clock's period, but the scan outputs
carry the ends of the chains and have no function. With ``scan_mode`` high
the reset ports drive the flip-flops' resets directly, and the clock gates
pass the clock while ``scan_en`` is high.

The sign-off holds ``scan_en`` and ``scan_mode`` constant in each mode, so
no path from either port is timed. Change them while both clocks are
stopped, or time the ``scan_en`` tree in your own test setup.

What was not checked
--------------------

Run 012 passed the whole sign-off, but it did not cover the following:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Status
   * - The kit's extra DRC rules
     - Not in run 012, because the sign-off leaves them out for blocks of
       more than 10,000 cells. Run 010 ran the main and extra rules together
       (862 rules) once on the same final layout and found no marker.
   * - The kit's density rules
     - Not run, because no metal fill is drawn. Your fill must meet them.
   * - Timing with metal fill
     - The parasitics of the block leave fill out (see Metal fill).
   * - The kit's stricter antenna deck, meant for abstracts without antenna
       figures
     - Not run. The antenna check read the figures in the memories' LEF.
   * - The insides of the memories
     - Taken as the kit's black boxes. Their timing rests on the kit's
       Liberty views as given.
   * - Dynamic IR drop and glitch power
     - Not analysed. The IR drop is static, from the average power of the
       workload.
   * - Transitions of ``scan_en`` and ``scan_mode``, and capture cycles
     - No constraint mode times them.
   * - Testbench cases outside the sign-off's list
     - A deferred matrix used by the next map, a second map from the held
       pixel, a whole frame after ``rst_n`` and the detector schedule after
       faults run only in the longer testbench runs. In the default mutant
       draw three mutants survive, and none of them changes a value at the
       ports; the survivors of six more draws are listed in
       runs/017-testbench-draws.rst with their reasons.
