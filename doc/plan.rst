PDA design plan
===============

The polarimetric demodulating accumulator bins detector frames into four
modulation-state banks, demodulates the banks into I, Q, U and V maps, and
measures image motion for the tip-tilt mirror. It is a flat hard macro on IHP
SG13G2 with about 31,000 cells and six SRAM macros, closed at 87.5 MHz. What
is seen at the ports and registers is specified in the interface
specification (doc/interface.rst). This page describes how the block is built.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Function
   * - ``pda_top``
     - both
     - Ports, reset synchronizers and the four units below.
   * - ``axi_regs``
     - axi_clk
     - AXI4-Lite slave, configuration registers, command pulses, and the
       synchronizers of core status.
   * - ``core_ctrl``
     - clk
     - Command synchronizers and edge detection, the core's copies of
       ``NFRAMES``, ``IDLE`` and ``PATCH``, the apply sequence, sticky error
       bits.
   * - ``accum``
     - clk
     - Binning and demodulation: ``pix_in``, ``bin_accum``, ``bank_rmw``,
       ``demod_ctrl``, ``demod_lane`` x LANES, ``demod_sum``, and the four
       ``bank_sram`` wrappers.
   * - ``tracker``
     - clk
     - ``trk_in``, ``trk_ref``, ``trk_window``, 25 ``trk_pe``, ``trk_min``,
       ``trk_subpix``, and the two ``ref_sram`` wrappers.
   * - ``bank_sram``, ``ref_sram``
     -
     - Wrappers of RM_IHPSG13_1P_2048x64_c2_bm_bist and
       RM_IHPSG13_1P_256x48_c2_bm_bist.
   * - ``clock_gate``
     -
     - Wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``.
   * - ``reset_sync``
     -
     - Asynchronous assertion, release through two flops, bypassed by
       ``scan_mode``.
   * - ``sync2``
     -
     - Two-flop synchronizer with a reset value.

``LANES`` (2 or 4) is a parameter of ``pda_top`` and ``accum``. Every RTL
file holds one module. Memories, clock gates and synchronizers are
instantiated only through their wrappers.

Clocks and resets
-----------------

``axi_clk`` is the divide-by-two of ``clk`` made outside the block, so every
path between the domains is an ordinary timed path of one ``clk`` period. The
constraints create ``axi_clk`` on its own port with twice the period, in
phase with ``clk``, and give it a source latency of 0 to 0.5 ns, the lag that
the clock generator's divider allows at the ports. A generated clock is not
used, because no path inside the block joins the two ports and the sign-off
refuses a generated clock with that source latency; the timing is the same.
Hold is repaired against that window.

``rst_n`` is synchronized to ``clk`` (``rst_core_n``) and ``axi_rst_n`` to
``axi_clk`` (``rst_axi_n``). The configuration registers in ``axi_regs`` are
clocked by ``axi_clk`` and reset by ``rst_core_n``, because they belong to the
core's state: an AXI reset must leave them alone, and a core reset must
return them to the values that the core's copies take.

Both resets assert asynchronously, so a flop of one reset domain that
samples a flop of the other can see its input change at any moment of the
cycle. The configuration path is isolated from ``rst_axi_n`` as follows:

- The held write address and data have no reset, so neither reset changes
  what a decided write writes. A fall of ``axi_rst_n`` at a handshake edge
  can leave them partly loaded, but the slave then forgets the write's
  halves and needs both handshakes again after the release, so a partly
  loaded value is never written.
- Each write is decided once, at the edge of its response (E), by one of two
  flops that only ``rst_core_n`` resets: ``cfg_commit`` for a configuration
  register and ``cmd_valid`` for ``CMD`` and ``ERROR``. Apart from the held
  address and data, these are the only flops outside the AXI reset domain
  whose inputs come from flops that ``rst_axi_n`` clears. A flop that
  samples a changing input settles to 0 or 1 well within the ``axi_clk``
  cycle that follows, so a decision is one bit, never a part of a write.
- The next address or data handshake comes at E + 3 at the earliest, and a
  reset keeps the handshakes off for at least 4 ``axi_clk`` cycles. The
  clock gate of the addressed configuration register gives it edge E + 1,
  where it loads the held data, and the core acts at the third ``clk`` edge
  after E with the copies of the command. Both read values that are still
  held.

A write that ``axi_rst_n`` cuts close to its response edge therefore either
takes effect whole or leaves everything as it was. The outcome is open while
the fall reaches a decision flop's input within its setup and hold window.
At the ports that window lies between E + L - t_su - d_max and
E + L + t_h - d_min, where L is the clock's latency at the decision flops
and d the delay from ``axi_rst_n`` through the reset synchronizer, the
handshake flops and the write's decode (the command gap, the apply hold and
the synchronized ``core_ready`` and ``apply_busy`` among them) to their
inputs.

Domain crossings
~~~~~~~~~~~~~~~~

Either reset can clear its domain at any moment, so every control signal
between the domains passes a ``sync2`` in the receiving domain, and data
cross only while they are held still under a synchronized control.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Scheme
   * - ``cmd_valid``
     - AXI to core
     - A strobe lasting one ``axi_clk`` cycle, from a flop that
       ``rst_core_n`` resets and ``rst_axi_n`` does not. ``core_ctrl``
       synchronizes it and acts on its rising edge. For 3 cycles after
       ``rst_core_n`` rises, edges are ignored while the synchronizer
       refills, and ``core_ready`` stays low. After a command, ``axi_regs``
       accepts no further write for 4 ``axi_clk`` cycles, so that every
       strobe is seen alone.
   * - ``cmd_apply``, ``cmd_swap``, ``cmd_start``, ``cmd_clear``,
       ``clear_mask``
     - AXI to core
     - Copies of the held write address and data, made at every ``axi_clk``
       edge by flops that only ``rst_core_n`` resets. They take a write's
       value one edge after its later handshake and keep it until the next
       handshake, at least 3 ``axi_clk`` cycles after the strobe. The core
       reads them only with the synchronized strobe.
   * - ``cfg_*`` (configuration, 339 bits)
     - AXI to core
     - Held stable by ``axi_regs`` while ``apply_busy`` (or the command gap)
       is high, and copied by the core only on the synchronized command.
   * - ``core_ready``, ``apply_busy`` and every status bit
     - core to AXI
     - Each bit through its own ``sync2``. ``axi_regs`` takes a multi-bit
       field only when two consecutive synchronized samples agree.

``apply_busy`` as the AXI side sees it is its own 6-cycle hold, set by the
APPLY write, or the synchronized core ``apply_busy``. The core raises
``apply_busy`` in the cycle after the command's edge and clears it when the
matrix has been loaded into the lanes, so the two overlap.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be seen by the other domain's synchronizers (two ``axi_clk``
edges from the core to the AXI side) and must clear the reset synchronizer
of its own domain. Eight ``clk`` cycles (four ``axi_clk`` cycles) cover both
with one cycle to spare.

Binning
-------

``pix_in`` registers the detector inputs at the west edge and counts pixels,
columns and rows of the frame in progress. ``pix_ready`` is a register, high
except in ``DEMOD`` and in reset.

``bin_accum`` adds 16 consecutive pixels of a row into a row sum (16 bits).
Each row sum is added into the line-buffer entry of its bin column (64
entries of 20 bits, 1,280 flops behind a clock gate). On row 15 of a bin row
the entry's total goes to ``bank_rmw`` instead, and the entry restarts at
zero. ``pix_sof`` restarts every entry.

``bank_rmw`` collects the totals of bins 2a and 2a+1 and updates word a of the
frame's bank once per frame: read, add both halves, write. The first frame of
a state in an accumulation writes without reading. One update comes at most
every 32 cycles, so the bank port is never busy when the next arrives.

Bank word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - Sum of bin 2a (row a / 32, column 2 (a mod 32))
   * - 47:24
     - Sum of bin 2a + 1
   * - 63:48
     - Unused, never written (bit mask 0)

Word a lies at address a (0 to 2,047) of each bank, one bank per state.

Demodulation
------------

When the accumulation closes, ``demod_ctrl`` waits for the last write of
``bank_rmw``, then reads word a of all four banks at once, for a = 0 to 2,047.
The read data of each bank is captured in a row of 48 flops beside its pins.
For each of the word's two bins, the lanes compute I, Q, U and V. With four
lanes, lane k multiplies bank k's sum by M[s][k] for one Stokes value a cycle;
with two, lanes 0 and 1 take k = 0, 1 and then k = 2, 3 and the sum adds both
halves. ``demod_sum`` adds the products, rounds half to even at bit 16, and
writes the value into the output FIFO by the east edge. A read is issued only
when the FIFO has room for every value in flight, so the lanes never stall.
The two-entry output stage drives ``stokes_*`` from registers, and
``stokes_ready`` only advances it.

The matrix shadows (288 flops, behind a clock gate) stand beside the lanes.
They load from the configuration registers when ``core_ctrl`` asks for an
apply and no map is being read, including the values still in the lanes.

Lane arithmetic
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
   * - Bank sum, as a signed operand
     - 25 bits
   * - Coefficient
     - 18 bits signed, 16 fraction bits
   * - Product
     - 42 bits signed
   * - Sum of four products
     - 44 bits signed
   * - Rounded value
     - 28 bits significant, sent as 32 bits signed

Rounding half to even at bit 16 adds 2\ :sup:`15` - 1 plus bit 16 of the sum,
then drops the 16 low bits.

Each lane forms the product in two halves of the coefficient, nine bits each,
registered after the first stage and joined in the second. A half is nine rows
of the sum, each gated by one coefficient bit and shifted by its weight. The
top row of the signed upper half weighs -256, so it is inverted and the 1 that
completes its negation fills bit 0 of row 1, which the shift leaves empty. The
rows are reduced to a sum and a carry word by a carry-save array of full
adders written out in the RTL, and one adder joins the two words. Written as a
``*`` operator, synthesis recoded the product in radix 4, and the equivalence
check of the final netlist against the RTL could prove only the low bits of
each half (runs/008-lane-product-equivalence.rst).

Tracker
-------

``trk_in`` registers the camera inputs at the west edge, counts columns and
rows, takes the patch location at each ``trk_sof``, and gives each pixel its
region position and its region pixel count.

``trk_ref`` writes each region's pixels into the spare macro, four 12-bit
pixels a word (196 words, pixel 4w + i in bits 12i + 11 to 12i), and reads the
live macro ahead of the stream. It keeps both complete flags, the live
select and the pending swap. At the end of a region it makes the live choice
and then preloads reference pixels 0 to 58 into the window. That is one
pixel more than the taps span, because the PE works in the cycle after the
input register, so R(p + 58) must already be in the window when pixel p
arrives.

``trk_window`` is a 117-pixel delay line (1,404 flops behind a clock gate).
For region pixel p, reference pixel p + 58 enters it, which puts the 5 x 5
neighbourhood of the live pixel on its 25 taps: tap (dx, dy) is 58 - 28 dy -
dx pixels behind the newest, since the newest is R(x + 4, y + 4) for live pixel
L(x, y).

Each of the 25 ``trk_pe`` takes the absolute difference of the live pixel and
its tap and adds it into a 22-bit accumulator for the patch's pixels. The
accumulators are cleared at the start of each region.

The accumulators restart at the first patch pixel of each frame. Only one
result is in flight at a time, because the patch's last pixels of two frames
are far apart, so ``trk_subpix`` keeps one set of divider registers.

``trk_min`` finds the smallest SAD in two stages, and ``trk_subpix`` selects
the neighbours, forms the numerator and denominator, divides with two
quotient bits a cycle, rounds and drives the mirror outputs.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - The patch's last pixel is on the input pins.
   * - 1
     - Input register at the west edge.
   * - 2
     - Absolute differences and accumulation; the SADs are final.
   * - 3 and 4
     - 25-way minimum, three comparison levels then two.
   * - 5
     - Neighbour select, numerator and denominator.
   * - 6 to 8
     - Restoring division of 32 abs(n) by d, five quotient bits.
   * - 9
     - Rounding, sign and the integer part.
   * - 10
     - Output register at the east edge; ``mir_valid`` is high.

The quotient q = floor(32 abs(n) / d) lies in 0 to 16, and the rounded offset
is (q + 1) / 2, truncated, with the sign of n.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - One bank per modulator state
   * - ``u_ref0``, ``u_ref1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Live and spare references

The wrappers tie A_DLY to 1 and the BIST inputs to 0, and disable the memory
while ``scan_en`` is high. A read returns its data after the next clock edge.
At the slow corner the 2048-word macro's clock-to-output is 9.0 to 9.2 ns, so
its read data goes straight into capture flops within about 50 um of its
pins. Every macro input needs hold delay.

Scan and clock gates
--------------------

Every flip-flop is a scan flip-flop. Eight chains are stitched by placement
after the first global placement: chains 0 to 6 on ``clk`` and chain 7 on
``axi_clk``. No chain mixes clocks or ends on a synchronizer's first stage.
Clock gates (``clock_gate``) switch the window delay line, the line buffer,
the lane pipeline, the matrix shadows and the register file. With
``scan_mode`` high, ``reset_sync`` passes its reset port straight through.

Size
----

Synthesis of the frozen RTL gives 29,853 standard cells (6,463 of them
flops) and the six memories. Four lanes would add about 4,000 cells, so two
lanes come nearest the planned 31,000 and were chosen; a map then takes
32,767 cycles, inside the 43,750-cycle gap between accumulations.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``accum`` (binning, demodulation, two lanes)
     - 13,694
     - 260,064
     - 3,292
   * - ``tracker``
     - 14,337
     - 229,500
     - 2,403
   * - ``axi_regs``
     - 1,621
     - 43,714
     - 699
   * - ``core_ctrl``
     - 176
     - 4,132
     - 65
   * - reset synchronizers and top level
     - 31
     - 405
     - 4

The tracker is larger than the 10,000 cells first estimated, mostly in its
1,404-flop window and 25 accumulators. Scan, the clock trees and repair
bring the final layout to 705,243 um2 of cells.

RTL freeze
----------

The RTL of commit a20382b is frozen, with two lanes and the outline below.
After freeze every RTL change names, in its commit, the report, review
finding or failing test that called for it.

Floorplan
---------

Utilization is the standard-cell area after scan, clock tree and repair,
without fill and decap, over the core area less the macro area. The target
is 53% at an aspect ratio of 1.6:1. The outline is fixed at RTL freeze from
the cell area of the final layout of the two-lane netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Value
     - Source
   * - Cells at the end of the flow
     - 705,243 um2
     - final layout, LANES = 2
   * - Macros
     - 2,108,234 um2
     - four 784.48 x 626.70 and two 596.48 x 118.78
   * - Core, cells / 0.53 + macros
     - 3,438,881 um2
     -
   * - Core at 1.6:1, rounded up to sites and rows
     - 2,345.76 x 1,466.64 um
     - 4,887 sites of 0.48 um, 388 rows of 3.78 um
   * - Die, with 7.68 and 7.56 um margins
     - 2,361.12 x 1,481.76 um, 3,498,613 um2
     -
   * - Utilization
     - 52.9%
     - 705,243 over 1,332,151 um2

The cell area hardly depends on the outline. The earlier, larger outline
gave 705,368 um2 of cells, and the layout of this outline gives 705,243
um2, which rounds to the same sites and rows.

The banks sit flush with the north and south core edges, ``u_bank0`` and
``u_bank1`` in R0 with their pins facing down and ``u_bank2`` and
``u_bank3`` mirrored (MX) with their pins facing up, so the four pin edges
face a shared channel of 213.24 um. Every signal pin of both macros lies on
Metal2 along one long edge. A pin-side halo of four Metal3 tracks (15.12 um)
lets the densest 40 um of pins escape, which leaves 183.00 um of the channel
for cells, enough for the lanes' 42 bit rows (158.76 um). The other sides
keep 3.36 um, the kit's 3.2 um of p-well between a memory's buried n-layer
and another well, rounded to sites.

Across the core, the bank pair with its keep-outs takes 1,576.00 um. The
east strip is 66.08 um wide and holds the Stokes sum, the output FIFO and the
mirror output by their pins. The west strip takes the other 703.68 um, so
that ``u_ref0`` and ``u_ref1`` (596.48 um) lie in it unrotated, flush with
the west edge, with their pins facing the tracker array between them. The
corridor beside them is 100.48 um wide. The strip holds the register file in
the north-west corner, the pixel input and line buffer in the south-west and
the tracker in the middle. The pixel band is sized for its cells before
repair at the placement density, because global placement fills any room
left below ``u_ref1`` with the tracker's delay line. The register file's
band also holds the lanes' matrix shadows, which are placed by the matrix
registers that load them.

Bands along the pin edges hold the port registers, so that the 35% of the
period left to the pixel input is spent on wire to a register near the pin.
The tracker's 25 PE columns (22 accumulator flops each, bit 0 at the bottom)
and one column per lane (pipeline registers in bit order) are placement
regions made by the slice script. On the routed layout the floorplan check
holds the utilization to 53% within 2 points, fillers and decap left out. It
reports the density of the channel, the west strip and the east strip; each
must stay under 65%.

Power grid
----------

Metal1 rails (0.44 um) follow the rows. Metal5 straps (1.84 um at a 45.36 um
pitch) cross the macros and reach their Metal4 VDD!, VDDARRAY! and VSS!
stripes. TopMetal1 straps (2.20 um at a 181.44 um pitch) run north to south
and are the block's supply pins. TopMetal2 is left to the chip. The plan's
Metal5 straps across the standard-cell core were dropped: the grid generator
could not repair the channels with them, and Metal5 runs parallel to the
rails, so in the rows it would carry no rail current. The rails reach
TopMetal1 through stacked vias instead.

The block takes about 21 mA on the workload. The drop inside the block is
that of the rails and via stacks, about 2.3 mV (0.19%), so nearly all of the
3% per rail is left to the chip's grid, which must add its own drop to this
block's (Integration notes, Supply).

Timing across the hierarchy
---------------------------

The block is one flat level, so there is no flat timing across a hierarchy
to run: sign-off times the whole block at once.

Release 1.1 ECO
---------------

Release 1.1 changes the AXI slave's responses (PDA interface, AXI4-Lite
slave). It is made as a functional ECO on release 1.0's routed database,
which stays buildable from this repository and keeps its sign-off. The RTL,
testbench, model and cases of release 1.1 are a patch (eco/release_1_1.patch)
that ``make eco-src`` applies to a copy under the build folder. The
committed files stay those of release 1.0 until a later release folds the
patch in.

The RTL change is small. The write decode gains ``is_writable``, so that a
write to an unmapped offset or a read-only register is answered with SLVERR.
The read decode gains a ``CMD`` item and a flag for its default arm, and the
flag is registered into ``read_error``, which drives bit 1 of
``s_axi_rresp``. Bit 0 stays tied to 0.

``make eco`` runs the ECO stage (flow/eco.tcl) on release 1.0's database
before fill:

1. Synthesis of the patched RTL gives the reference netlist.
2. The registers and ports that the edit changes are named in
   eco/release_1_1.tcl. A new synthesis maps unchanged logic differently,
   so the stage does not infer them. Sign-off's equivalence check proves
   that nothing else changed.
3. The reference's fan-in cone of each changed register and port is copied
   into the database down to registers, memories and ports, whose names
   both netlists share. A cone's gate is not copied where the database
   already holds the same structure, compared through buffers, delay cells
   and inverter pairs.
4. The new flop is a scan flop. Its clock, reset and scan enable join the
   nearest net of their trees with room under Liberty's fanout limit of
   eight, the clock a leaf that drives registers alone. It is stitched into
   the ``axi_clk`` chain behind the nearest register of that chain.
5. The new cells are legalized in free sites near their neighbours while
   every other cell is locked.
6. Limits and hold are repaired on the placed edit, confined to the nets and
   cells of the edit. The layout's constraints leave ``scan_en`` free, so
   this covers the functional and the shift paths.
7. Nets whose pins changed lose their wires and are routed again
   incrementally. Hold is checked on extracted wires, and any further repair
   is routed again, for up to three rounds.
8. The stage refuses a moved or removed cell, saves the database, and the
   usual fill, final and view stages follow in the ECO's own folder.

Every leaf of the response registers' clock already drives eight
registers, so the new flop takes the nearest ``axi_clk`` leaf with room,
which clocks status registers of the slave. Its insertion delay lies within
the spread of the ``axi_clk`` registers, and the port skew is measured again
by sign-off.

The old logic of ``s_axi_bresp[1]``'s next state is left in place without
a load, since the ECO removes no placed cell. The next ECO reuses the stage
with a definition file and a patch of its own.

Release 1.2: 100 MHz speed grade
--------------------------------

Release 1.2 is a second speed grade of the block, for chips that run the
instrument processor at 100 MHz. It has release 1.1's function and release
1.0's outline, pins, pin order and supply pins, so a chip can take either
grade in one place. It is a new layout of release 1.1's patched RTL, made by
the same flow scripts in build/pda_100. The RTL, the testbench and the cases
are those of release 1.1, and only the layout reaches the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - 87.5 MHz grade (releases 1.0, 1.1)
     - 100 MHz grade (release 1.2)
   * - Design description, sign-off configuration
     - design.json, eco/pda_eco1.json; signoff/pda.toml, signoff/pda_eco1.toml
     - pda_100.json; signoff/pda_100.toml
   * - Functional constraints
     - constraints/func.sdc
     - constraints/func_100.sdc
   * - Layout settings
     - flow/settings.tcl
     - flow/settings.tcl, then flow/settings_100.tcl
   * - ``clk``, ``axi_clk``, scan shift
     - 11.43 ns, 22.86 ns, 40 ns
     - 10.0 ns, 20.0 ns, 40 ns

The port budgets, corners, derates and uncertainties are release 1.0's
(PDA interface, Speed grades). Synthesis of the patched RTL runs with
release 1.0's script and settings against the 10.0 ns constraints. The
grade's settings change four things, each for a reason given in the file: no
capture flop may end a scan chain, the minimum's band keeps a density of 70%,
global routing takes back the Metal3 and Metal5 reserves at the channel's
mouth, and delay cells clock the capture rows late. Its pins are copied from
release 1.0's final layout, because the pin placer chooses positions within
each stretch of edge from the netlist. In the layout's functional session,
where ``scan_en`` is left free, ``scan_en`` takes the whole period, since the
tester changes it only between shift and capture.

Capture-row offset
~~~~~~~~~~~~~~~~~~

The bank read sets the clock. On release 1.0's final layout, a read into a
capture row takes 10.17 ns with its wire, derate and uncertainty, which left
1.259 ns at 11.43 ns and misses 10.0 ns by about 0.18 ns when the row is
clocked with its macro. Each capture row is therefore clocked later than its
macro by an offset :math:`d`. Setup sees the capture clock at its early
derate of 0.95, so the read gains :math:`0.95\,d`, and

.. math::

   d \geq \frac{0.18}{0.95} \approx 0.19\ \text{ns}.

The offset costs little elsewhere. Hold at the rows is covered by the
macro's clock-to-output of 3.35 ns at the fast corner. The rows feed the
read-modify-write's old-word register (about 6.6 ns of slack at 10.0 ns),
both lanes' ``op_sum_q`` through the half select (about 4.3 ns) and the scan
chain, so each loses :math:`d` from a wide margin. Hold on the scan paths
into the rows grows by :math:`d` and is repaired with the rest. A capture
flop at the end of a chain would drive ``scan_out`` and count as a port
register, whose clock must stay within 0.5 ns of the mean. The stitch step
therefore turns each chain's loop until neither end is a capture flop, and
no upper bound comes from the ports.

The plan was about 0.3 ns. The tree builder ignores clock latencies set on
pins, so the offset is built after the tree by flow/offset.tcl, which finds
each capture row's leaf buffers by query and puts delay cells ahead of them.
The leaf buffers still drive the eight flops of each leaf, because a delay
cell that drove them itself would give 145 to 220 ps of slew at the typical
corner. One sg13g2_dlygate4sd1_1 adds 0.19 ns at the slow corner, the bound
itself, and left the read 0.04 ns after the tree. Two in series add
0.38 ns, which is the grade's offset.

Area
~~~~

The outline is fixed. Release 1.0 has 714,050 um2 of standard cells, 53.6%
of the core less the memories, and the floorplan check allows 55%, about
732,700 um2. Synthesis for 10.0 ns, sizing, the offset's delay cells and any
hold cells together may add at most about 18,000 um2 (2.6%). The grade's
sign-off holds the cell area to 732,700 um2 as a goal, and its run records
give the area at each stage.

Paths with little margin
~~~~~~~~~~~~~~~~~~~~~~~~

At 10.0 ns release 1.0's layout would also miss the tracker's subpixel stage
(-0.04 ns) and would leave the lanes' first stage and the Stokes sum under
0.3 ns. The subpixel unit already stands beside the minimum, so these paths
are closed by synthesis for 10.0 ns and by repair, with no further offset.
Every other class has at least 0.5 ns at 10.0 ns, the memories' inputs
5.25 ns (banks) and 1.39 ns (references).

Release 1.2.1: testbench against other mutant draws
---------------------------------------------------

The sign-off draws its mutants from a seed, and a testbench tuned to the
default draw can miss what other draws show. Release 1.2.1 strengthens the
testbench, its cases and, where a survivor shows a gap, the specification.
The RTL, the flow, the three final layouts and the hand-off views stay those
of release 1.2. The testbench, the release 1.1 patch and the cases are the
project's own again, and only the limits files stay locked. The patch
changes only in its testbench, model and case hunks, and every RTL file of
the patched copy stays byte-equal to release 1.1's.

Draws with seeds 1 to 3, on release 1.0's RTL and on the patched copy,
develop the tests. Each survivor is answered by a test from the
specification (a run, or a check of a port value that the specification
fixes), never by a check of an internal signal. A survivor that changes only
what the specification leaves free either shows a gap, which the
specification closes as the released RTL behaves, or a freedom stated on
purpose, and then it stays listed with that reason. Once these tests are
final, seeds 4 to 6 are drawn once on both RTLs and their figures are kept
as they came, as held-out figures, before any of their survivors is
answered.

The sign-off list carries one map, at N = 2, because each frame takes about
a million cycles. Its case 40 takes bank sums with bits 19 and 20 set, so
that the lanes' carry-save arrays see carries up to the columns that sums of
two frames can reach (``scripts/lane_faults.py`` counts the faults that a map
misses). A case that needs a second map or 16 frames of a state is tested by
``make bench-long`` or ``make bench-full``.

Release 1.3: four-lane derivative
---------------------------------

Release 1.3 adds a derivative of the block for instruments with a shorter gap
between accumulations. Four demodulation lanes give one Stokes word a cycle,
so a map is demodulated in 16,384 cycles instead of 32,767. The derivative
has release 1.1's function and release 1.0's clocks, modes, corners, port
budgets and pin edges, in an outline of its own. Releases 1.0, 1.1 and 1.2
stay as they are, and ``make check-released`` compares their final DEFs with
their released sha256 after every change to a shared flow script.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1, 87.5 MHz
     - Four-lane derivative (release 1.3)
   * - Design description, sign-off configuration
     - eco/pda_eco1.json; signoff/pda_eco1.toml
     - pda_lanes4.json; signoff/pda_lanes4.toml
   * - Sources
     - release 1.0's RTL with the release 1.1 patch, in build/pda_eco1/src
     - the same patched copy with ``LANES`` = 4 as ``pda_top``'s default, in
       build/pda_lanes4/src
   * - Constraints
     - constraints/func.sdc, constraints/shift.sdc
     - constraints/func_lanes4.sdc and constraints/shift_lanes4.sdc, which
       read those two and add the clock-path transition limit
   * - Layout settings
     - flow/settings.tcl
     - flow/settings.tcl, then flow/settings_lanes4.tcl
   * - Lanes, map time
     - 2, 32,767 cycles
     - 4, 16,384 cycles
   * - ``ID`` lanes field
     - 2
     - 4

The RTL carries the lane count as the top's parameter, and the testbench
reads it from ``ID``, so the copy changes only that default. The sign-off
command reads the RTL without overrides, so the default sets the lane count
that the testbench, the mutants, coverage and equivalence see. Make passes
its own lane count to synthesis, the equivalence reference, the four-state
check and the slice check, so the derivative's make include (mk/lanes4.mk)
gives ``LANES=4`` once on the command line of every sub-make, and a guard
ahead of each of those steps stops the build when make's count differs from
the default in the copy. At four lanes lane ``k`` multiplies bank ``k``
alone, and the Stokes sum adds four products.

Outline
~~~~~~~

The channel between the bank pairs holds the capture rows, the bank update,
the demodulation control and the four lane columns. It is sized first, for
its cells at the floorplan check's 65%, and with the two banks it sets the
core's height. The width then follows from 53% utilization. The first
routed layout of the derivative was made on an outline from the plan's
estimates (787,000 um2 of cells, 234,700 um2 in the channel, 2,370.72 x
1,515.78 um), and its measured figures fix the outline, which is frozen
from then on.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Value
     - Source
   * - Cells at the end of the flow
     - 780,096 um2
     - first routed layout
   * - Cells in the channel
     - 206,618 um2
     - the same, floorplan check
   * - Channel's cell room at 65% over the bank pair's 1,576.00 um
     - 201.70 um
     -
   * - Channel with two pin halos of 15.12 um
     - 231.94 um
     -
   * - Core height, two banks (1,253.40 um) and the channel, rounded up to
       rows
     - 1,485.54 um
     - 393 rows of 3.78 um
   * - Core area, cells / 0.53 + macros (2,108,234 um2)
     - 3,580,113 um2
     -
   * - Core width, area over height, rounded up to sites
     - 2,410.08 um
     - 5,021 sites of 0.48 um
   * - Aspect ratio
     - 1.622:1
     - within 1.55:1 to 1.65:1
   * - Die, with 7.68 and 7.56 um margins
     - 2,425.44 x 1,500.66 um, 3,639,761 um2
     - at most 3,680,000 um2

The channel is 232.14 um, 18.90 um taller than release 1.0's, and the west
strip is 768.00 um wide. The east strip keeps release 1.0's 66.08 um, which
holds the Stokes sum of four products, the output stage and the mirror
output, so the lanes' multipliers stay in their columns in the channel.
Lanes 0 and 2 stand in the channel's west half, under ``u_bank0`` and above
``u_bank2``, and lanes 1 and 3 in its east half, half a column apart.

Placement
~~~~~~~~~

Three settings of the derivative change the placement inside the west strip,
each for a cause seen in its first layouts (runs/018).

At four lanes global placement put the lanes' matrix shadows in the corridor
beside ``u_ref0``, between the matrix registers that load them and the lanes
that read them, so that the wires into them and out of them both ran down the
corridor. Its Metal2 tracks were 97% used and the first global route
overflowed by 11. The density guide beside each reference macro covers the
whole corridor at 25% instead of its first 28.8 um at 40%, which keeps the
shadows in the register file's band and leaves the corridor to the wires.

The tracker's last PE columns and the minimum's first level stand at the
west strip's edge, and global placement spread their cells into the
channel's west mouth. A keep-out holds the first 48 um of the channel clear,
and after global placement and again after its improvement every tracker
cell left east of the strip is moved back to the strip's edge, where the
legalizer finds it a site. The floorplan check counts tracker cells in the
channel on the final layout, and there are none. Placement regions were
tried first and made routing worse, since repair buffers cannot join a
region and were placed outside it.

The clock-path transition limit of 150 ps binds every pin of both trees,
and the layout tool does not read it, so the trees are built to it and
mended on the routed wires at the slow corner (Release 1.5, Layouts).
The ``axi_clk`` balancing chain at the port is made of ``sg13g2_buf_8``,
the buffer that drives the tree below it, and where the tree builder leaves more
than eight loads on the port they are first split between two buffers. The
chain is built on the placement's estimate, and the routed trees put
``axi_clk`` about 0.2 ns later against ``clk`` than that estimate, so the
chain stops with ``axi_clk``'s estimate 0.1 ns early. The routed trees then
end within 0.05 ns of each other.

Releases 1.0 to 1.2 keep their settings. Each new setting defaults to the
released behaviour, so their final DEFs stay byte-equal.

Release 1.3.1: the derivative's test gaps
-----------------------------------------

Release 1.3.1 closes three gaps that release 1.3 left in the derivative's
verification, in the testbench and its cases alone. The RTL, the flow, the
constraints, the four final layouts and the hand-off views stay those of
release 1.3, and only the limits files are locked. Each change to the
testbench, the model or the cases reaches the patched copies through the
release 1.1 patch, whose RTL hunk stays byte-equal, and runs at both lane
counts.

The Stokes sum's output stage holds a word being offered and one spare
entry, which fills when ``stokes_ready`` is low and the FIFO still holds a
word. At two lanes a word leaves every other cycle, and the workload's end
pause, which starts once all but two words have been sent, finds the last
word in the FIFO and moves it to the spare entry. At four lanes the words
leave every cycle, and ``stokes_ready`` falls one cycle after the testbench
sees the count, so by then the last word has already left the FIFO. The
pause therefore starts with three words left, and lasts 8 cycles instead of
7, so that the spare entry holds the last word for an even number of cycles
at both lane counts. The last word then waits in the spare entry and is sent
in the cycle after the one before it, once ``stokes_ready`` is high again.
The map takes its rate plus the pause, 16,391 cycles, within the
derivative's 16,400.

At two lanes each lane multiplies two banks by two columns of the matrix,
and at four lanes one bank by one column, so each column of the workload's
case 40 must drive the upper carry columns of its lane's arrays by itself.
The case generator draws each column's four coefficients so that together
they set every bit of the field, and so that every pair of adjacent bits is
set together in one coefficient and not both set in another, since a carry
in those columns depends on two adjacent rows of the array.

A map is completed by the frame that brings the last of the four states to
N, so one map checks the closing compare of one state's count. The
workload's map is completed by state 3. The maps of ``make bench-long`` are
completed by state 0 (the config run's second map), state 2 (the frames
run's second map) and state 1 (the schedule run), so that the compare of
every state is exercised, outside the list, since each map needs at least
four million cycles.

The mutant draws on the four-lane copy follow the rules of release 1.2.1:
seeds 1 to 3 develop the tests, then seeds 4 to 6 are drawn once each with
the final testbench and kept as they came before any of their survivors is
answered.

Release 1.4: spare-cell base
----------------------------

Release 1.4 is the base for the next mask set of the 87.5 MHz two-lane
block. It has release 1.1's function, laid out afresh in release 1.0's
outline and pins, with clusters of spare cells over the logic, so that a
change found after the base layers are made can be made in metal alone.
Releases 1.0 to 1.3 keep their function and footprints, and ``make
check-released`` compares their final DEFs with the sha256 of the layouts
that the flow makes, after every change to a shared flow script.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Spare-cell base (release 1.4)
   * - Design description, sign-off configuration
     - eco/pda_eco1.json; signoff/pda_eco1.toml
     - pda_spares.json; signoff/pda_spares.toml, with the locked limits of
       release 1.0
   * - Sources
     - release 1.0's RTL with the release 1.1 patch, in build/pda_eco1/src
     - the same copy, unchanged
   * - Constraints
     - constraints/func.sdc, constraints/shift.sdc
     - constraints/func_spares.sdc and constraints/shift_spares.sdc, which
       read those two and add a clock-path transition limit of 150 ps
   * - Layout
     - release 1.0's routed database with the ECO
     - new, by the shared flow with flow/settings_spares.tcl, in
       build/pda_spares
   * - Outline, pins, pin order
     - release 1.0's
     - release 1.0's, held by the frozen table and by the footprint check of
       the LEF, supply pins included

Synthesis keeps release 1.0's settings. The pins are taken over from release
1.0's final layout, as for the 100 MHz grade, and the floorplan's bands keep
release 1.0's sizing, because they place the reference macros and with them
the TopMetal1 supply pins of the footprint.

Spare clusters
~~~~~~~~~~~~~~

The clusters stand on a grid over the three logic regions. Each region is
cut into columns and rows of about 200 um, and a cluster stands at the centre
of each grid cell, or at the nearest place in the same cell whose box (36 um
by four rows) touches no slice region, macro halo, keep-out or density guide
of 50% or less. The corner of a grid cell is then at most half its diagonal
from the cluster.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Region
     - Size (um)
     - Grid
     - Grid cell (um)
     - Farthest corner (um)
   * - West strip
     - 700.32 x 1,466.64
     - 4 x 7
     - 175.1 x 209.5
     - 136.5
   * - Channel
     - 1,576.00 x 183.00
     - 8 x 1
     - 197.0 x 183.0
     - 134.4
   * - East strip
     - 62.72 x 1,466.64
     - 1 x 7
     - 62.7 x 209.5
     - 109.4

Of the 43 grid cells, five hold no cluster: the four across the tracker's PE
array, its edge bands and the window region, and the one of the east strip
that the Stokes and mirror port registers fill. That leaves 38 clusters,
within the plan's 35 to 45. The PE adders beside the array are therefore up
to about 250 um from the nearest cluster, more than the 150 um that the
grid gives elsewhere, which the spare report measures (runs/020).

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Cluster cell
     - Count
     - Width (um)
     - Area (um2)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 10.56
     - 39.92
   * - ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 19.20
     - 72.58
   * - ``sg13g2_sdfrbpq_1`` on ``clk``
     - 1
     - 16.80
     - 63.50
   * - ``sg13g2_tielo`` (three for the gates' 20 inputs at a fanout of 8, one
       for the flop's data input)
     - 4
     - 7.68
     - 29.03
   * - Cluster
     - 15
     - 54.24
     - 205.03
   * - Over the AXI slave: two ``sg13g2_sdfrbpq_1`` on ``axi_clk`` and a
       second ``sg13g2_dlygate4sd3_1``
     - 3 more
     - 37.92
     - 143.34

A cluster counts as over the AXI slave when at least 5% of the slave's 719
registers lie nearer to it than to any other cluster. On this layout that
gives five clusters, so there are 10 ``axi_clk`` spare flops and 10 delay
cells in that area, against the plan's eight and four. The 38 clusters come
to 33 x 205.03 + 5 x 348.37 = 8,508 um2, 0.64 points of utilization. Release
1.1 holds 714,482 um2 (53.6%), and the floorplan check's 55% of the
1,332,151 um2 of free area allows 732,683 um2, so the spares and the new
layout's own spread share about 18,200 um2.

Spare gates and their tie cells are created in the stitch stage after its
removal of tie cells and buffers that drive nothing, so the released layouts
run the same cleanup as before. They are placed on legal sites, fixed and
dont_touch. The spare flops are created earlier in the same stage, after
global placement and before the chains are stitched, with their clock pin on
the clock port's net and their reset pin on the net that resets most of that
clock's registers, the output of its reset synchronizer. The clock trees are
then built with them as sinks, so a later change touches no tree. Their data
input is tied low, and they are stitched by location into the chains of
their clock. The stitch keeps them off both ends of every chain
(``chain_inner_patterns``), because a later change may make one a
synchronizer's first stage. The spare flops are left free and not
dont_touch, because the tree builder moves its sinks.

Placement in release 1.0's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base takes over the derivative's lessons. The clock trees are built to
the 150 ps clock-path limit and mended on the routed wires as the
derivative's are, and the ``axi_clk`` balancing chain is made of
``sg13g2_buf_8``, the buffer that drives the tree below it. The tracker is
held in the west strip. A keep-out holds the first 48 um of the channel
clear, every tracker cell that global placement leaves in the channel goes
back to the strip's edge, and any that a later legalization leaves in the
channel goes to the nearest free site in the strip, within 150 um. Global
routing keeps release 1.0's adjustments everywhere.

Release 1.0's west strip is 64 um narrower than the derivative's, and with
the whole tracker in it the strip holds about 61% of its free area in cells.
Three placement settings of the base differ from release 1.0's for that
reason, each judged at the first global route (runs/020):

* Global placement aims at a density of 0.76 instead of 0.70. At 0.70 it put
  the divider up to 420 um into the channel and about 700 tracker cells had
  to go back to the strip's edge.
* The minimum's band above the PE array is guided to 80% instead of 60%. At
  60% its cells and the last PE columns' adders were pushed into the
  channel, and moved back they crowded the corner beside ``u_bank0``.
* The PE array stops 36 um short of the strip's east edge. The wires between
  the strip's north half and the channel come down that edge, and with the
  array reaching it the gcells at the array's north-east corner needed 118%
  of their vertical tracks.

The first global route still overflows by 7 gcells at that corner, and the
routing stage's second round after repair ends at zero without giving back
any reserve. Every new setting of the shared flow defaults to the released
behaviour, so the released final DEFs stay byte-equal.

Release 1.4.1: metal-only ECO
-----------------------------

Release 1.4.1 changes release 1.4's function in one point and makes the
change in metal alone, on release 1.4's final layout. A tracker result whose
minimum lies on the border of the search grid is no longer sent to the
mirror, and ``ERROR`` bit 5 (BORDER) records each such result (PDA
interface, Latency and Register map). The base layers, the placement, the
clock trees and the masks of Via4, Metal5, TopVia1 and TopMetal1 are release
1.4's, so the change needs new masks for Via1 to Via3 and Metal2 to Metal4
alone (runs/021-metal-eco.rst). Those layers fit release 1.4's final DEF as
first released. The base that the flow builds has its clock tree mended
(Release 1.5, Layouts), with other base layers, and the ECO does not fit it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.4.1
   * - Design description, sign-off configuration
     - pda_spares.json; signoff/pda_spares.toml
     - eco/pda_eco2.json; signoff/pda_eco2.toml, with the locked limits of
       release 1.0
   * - Sources
     - release 1.1's patched copy
     - the same copy with eco/release_1_4_1.patch applied after release
       1.1's patch, in build/pda_eco2/src
   * - Constraints
     - constraints/func_spares.sdc, constraints/shift_spares.sdc
     - the same
   * - Layout
     - new, by the shared flow
     - release 1.4's final DEF with 31 spare cells connected as
       eco/release_1_4_1.map says, in build/pda_eco2
   * - Frozen against
     - release 1.0's final DEF: ports, pins, pin order, outline
     - release 1.4's final DEF: ports, pins, pin order, outline,
       placement, base layers (cells and fill), clock trees, and the wires
       of Via4, Metal5, TopVia1 and TopMetal1

Change in the RTL
~~~~~~~~~~~~~~~~~

The result is withheld where the subpixel unit loads ``send_q`` at the
minimum's valid cycle. ``send_q`` takes the minimum's send flag only when
neither the column nor the row of the minimum is 0 or 4, and a new flag,
``withheld_q``, is loaded in the same cycle with the send flag of a result
on the border. At the result's last step (``step_q[4]``) the flag sets the
core's sticky error bit 5, in the cycle in which ``TRK_RESULT`` takes the
result, with the same clear rule as the other error bits. The mirror's
output registers by the east pins are unchanged, so the east strip takes no
part in the change.

In the AXI slave the bit crosses as the 72nd status bit, placed above the
older fields so that their synchronizers keep their bits and names. The
``ERROR`` field of the two-sample register is bits 4:0 and the new bit
together, the clear mask and the clearing write take bits 5:0, and a read
of ``ERROR`` returns bits 5:0. The synthesis of the doubly patched copy is
the ECO's reference netlist for the equivalence checks.

The release's testbench found one more fault, older than the change. The
core reads the clear mask a few cycles after a clearing write reaches it,
and releases 1.1 to 1.4 reset the mask with the slave, so ``axi_rst_n`` in
those cycles left the core a mask of 0 and the clear was lost (PDA
interface, AXI slave in reset). Release 1.4.1 resets the mask with the
configuration registers instead, by the core's reset, which in the ECO is a
move of the six mask flops' reset pins onto branches of the core's reset
tree that already serve configuration registers beside them.

Spare mapping
~~~~~~~~~~~~~

The changed registers' fan-in cones in the reference were mapped by hand
onto the nearest unused spares, reusing the base's own nets where they
already carry a term of the new logic. Each line of eco/release_1_4_1.map
names a spare with the nets of its pins, or a pin of a base cell that moves
to another net.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Cluster
     - Spares used
     - Function
   * - 18, beside ``send_q``
     - ``sg13g2_sdfrbpq_1`` on ``clk``, two each of ``sg13g2_nor2_1`` and
       ``sg13g2_nand2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``
     - the border at the valid cycle, the new send flag, ``withheld_q``
   * - 15, over the AXI slave
     - ``sg13g2_sdfrbpq_1`` on ``clk``, two ``sg13g2_sdfrbpq_1`` on
       ``axi_clk``, two each of ``sg13g2_nand2_1`` and ``sg13g2_inv_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_dlygate4sd3_1``
     - the sticky bit and the two synchronizer stages, the first delay cell
   * - 19, over the AXI slave
     - two ``sg13g2_sdfrbpq_1`` on ``axi_clk``, ``sg13g2_xor2_1``, two
       ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``,
       ``sg13g2_nand2_1``, ``sg13g2_dlygate4sd3_1``
     - the second sample, the field's agreement, the shown value, the read
       select of ``ERROR``, the second delay cell
   * - 23, over the AXI slave
     - ``sg13g2_sdfrbpq_1`` on ``axi_clk``, ``sg13g2_mux2_1``,
       ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - the clear mask bit (reset by the core's reset, as the other five
       now are), bit 5 of the read data
   * - 22, over the AXI slave
     - ``sg13g2_inv_1``, ``sg13g2_nor2_1``
     - the clearing write's test of bits 5:0

That is two flops on ``clk``, five on ``axi_clk``, 22 gates and two delay
cells, against the plan's estimate of seven flops, 15 to 20 gates and two
delay cells. The two gates over the estimate copy the read select of
``ERROR`` from its inputs, because the select's own net crosses on Metal5
(below). The two delay cells stand between the sticky bit and the first
synchronizer stage, for the crossing's hold against the 0.5 ns lag of
``axi_clk`` at the fast corner.

The mapping took the nets of the base with care for two things. A net on the
subpixel unit's slowest paths must not carry a long new branch: the first
mapping took the border from the decoded row of the minimum (a
``sg13g2_nand2_1`` output), and its 200 um branch cost the path into
``curve_q`` 0.21 ns of setup. The border is therefore taken from
``border_q``'s next values, which at the valid cycle carry the same terms and
feed only those two flops. And a net whose pins change must have no wire on
a held layer (below), which moved the sticky bit from cluster 14 to cluster
15 and the read select to its inputs.

ECO stage
~~~~~~~~~

The stage runs in three sessions of the layout tool, each from files, and
make repeats a session only when the content of what it reads changes.

#. flow/metal_eco.tcl reads release 1.4's final DEF and the definition,
   and collects every net whose connections change: each moved pin's old and
   new net, the tie nets that used spares leave, and the new nets. Before
   any change it refuses a net that has a wire on Via4, Metal5, TopVia1 or
   TopMetal1 in the base, because a net whose pins change loses its whole
   wire and would be routed again below them. It then moves the pins,
   removes the wires of the changed nets and the tie nets left without a
   load, and writes the connected layout and the list of nets to route.
#. flow/metal_route.tcl reads the connected layout, turns the wiring of
   every other net into special wiring of the same shapes, and routes the
   changed nets alone on Metal2 to Metal4, with the pins on Metal1. The
   router cannot move a held wire, and no route reaches Via4.
#. flow/metal_final.tcl splices the routed nets' wiring into the connected
   layout, reads it back, checks placement, the router's rules and antennas,
   and writes the final DEF, netlist and parasitics as the flow's final
   stage does.

No cell is added, removed, moved or resized, the fill stays, and the clock
trees are untouched, since the seven spare flops were clocked and reset in
the base. Hold is repaired only by the two spare delay cells of the
mapping.

Verification
~~~~~~~~~~~~

The patch carries the testbench, the bench's model, the reference model and
its tests, and the tracker cases (regenerated by model/gen_cases.py) for the
new rule. Two runs join the sign-off list. ``border`` moves a random texture
by whole pixels so that results fall on the border in x alone, in y alone
and in both, among results that are sent with the latency of 10 cycles. It
reads ``ERROR`` and ``TRK_RESULT`` inside the status windows in both orders
and both ``axi_clk`` phases, writes ``ERROR`` with bit 5 alone, with the other
bits alone and with all ones, cuts the patch and leaves the live reference
incomplete (no BORDER then), resets each domain alone in mid-traffic with an
access in the first cycle after the release, and checks the first region
after ``rst_n``, which is never sent. ``clear_cut`` cuts an ``ERROR`` write
by ``axi_rst_n`` at each of 24 offsets. The older runs keep their checks
where a border result now is withheld. The ECO's sign-off runs the list on
the RTL and on every netlist, with coverage and the default mutant draw on
the doubly patched copy, and proves the final netlist against the reference
(``equiv``) and the RTL (``rtl``).

Release 1.5: AXI reset mends
----------------------------

Release 1.5 mends two faults of the AXI slave under ``axi_rst_n`` and is
laid out anew in the two configurations that a chip takes: the two-lane
line with release 1.4.1's function, as a spare-cell base in release 1.0's
footprint (``pda_15``), and the four-lane derivative with release 1.3's
function in release 1.3's footprint (``pda_lanes4_15``). The configuration
path's isolation is described in Clocks and resets, and the rules at the
ports in the interface specification (AXI slave in reset). The ECOs of
releases 1.1 and 1.4.1 are not needed by these layouts and are no longer
built.

The two faults were these. The configuration registers, reset by
``rst_core_n`` alone, loaded the held write data at the response edge
through clock gates whose enables came from the handshake flops, and both
the data and those flops were cleared by ``rst_axi_n``. A fall of
``axi_rst_n`` a few nanoseconds before the edge cleared the data before the
gate's enable fell, so the register loaded 0 or a mix. The four command
levels were separate flops that ``rst_axi_n`` cleared while the core's four
synchronizers sampled them, so one command of a write could arrive without
the other. Separately, the clear mask of releases 1.1 to 1.4 and of the
derivative was reset by ``rst_axi_n``, so a clear that had reached the core
could read a cleared mask.

Change in the RTL
~~~~~~~~~~~~~~~~~

``eco/release_1_5.patch`` applies after release 1.1's and release 1.4.1's
patches, and ``eco/release_1_5_lanes4.patch`` after release 1.1's alone.
Both change ``axi_regs``, ``core_ctrl`` and ``pda_top`` in the same way and
differ only in the width of the clear mask.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Signal
     - Before
     - Release 1.5
   * - ``write_addr``, ``write_data``
     - Reset by ``rst_axi_n``
     - No reset
   * - ``cfg_commit``, ``cmd_valid``
     - None
     - Decision flops, reset by ``rst_core_n``, loaded at the response edge
   * - Configuration registers
     - Gated edge at the response, enable from the handshake flops
     - Gated edge one ``axi_clk`` edge later, enable from ``cfg_commit`` and
       the held address
   * - Commands to the core
     - Four one-cycle levels reset by ``rst_axi_n``, four ``sync2``
     - One strobe (``cmd_valid``) through one ``sync2``, with copies of the
       held command reset by ``rst_core_n``
   * - ``clear_mask``
     - Loaded with the clear (reset by ``rst_axi_n``, in release 1.4.1 by
       ``rst_core_n``)
     - A copy of the held data at every edge, reset by ``rst_core_n``

The core still acts at the third ``clk`` edge after the response edge, so
a command's timing at the ports is that of release 1.4.1. A configuration
register changes one ``axi_clk`` edge later than before, which only a read
that meets the write can see (interface, Requests that meet).

Layouts
~~~~~~~

Each layout takes the settings of the one that it replaces and new
settings of the shared flow, which default to the released behaviour so
that the released final DEFs stay byte-equal:

* The bands of port registers keep to their depth of 30.24 um. A band that
  a macro cuts short was deepened to 34 um, into the first slice column of
  the PE array, and the derivative's hold repair put four buffers of the
  band where the two regions overlap, which sign-off's placement check
  refused. Both layouts take this.
* Detailed routing may start with a few gcells still over. In the two-lane
  layout two to nine gcells stay one track over after the repair, beside
  the tracker's divider, along the TopMetal1 straps or at the mouth of the
  corridor east of ``u_ref0``, and the routing stage's thinning rounds did
  not clear them. The attempts are in runs/022. The layout starts detailed
  routing with up to three, which the router finished with no violation.
  The derivative reached zero in its third round.
* The derivative's clock tree is mended on its first routed wires. The tree
  builder and the layout tool's extraction both read long clock wires
  lighter than the sign-off command's extraction does, and two buffers of
  ``clk``'s tree, 250 um from an ``sg13g2_buf_16`` leaf driver, read
  0.154 ns and 0.151 ns at the slow corner, over the 150 ps clock-path
  limit. The routing stage therefore extracts the routed layout in
  OpenROAD, with the slow corner's capacitance 1.12 times the nominal, and
  on every tree net with an input over 0.145 ns grows the driver one size,
  or adds an ``sg13g2_buf_16`` halfway to the far loads where the driver is
  already the largest. Hold repair and the incremental route follow. The
  5 ps margin leaves the root alone, where a 10 ps margin buffered a
  quarter of the tree and raised ``clk``'s skew at the slow corner from
  0.233 ns to 0.382 ns; with 5 ps it is 0.277 ns. The layouts of releases
  1.3 and 1.4 are made with the same repair, which the derivative's
  settings turn on for both four-lane layouts and the base's for release
  1.4. The two-lane layout has the base's constraints, and its trees
  are within 0.138 ns and need no repair, so its settings turn it off
  again after the base's.

Verification
~~~~~~~~~~~~

The patches carry the testbench's changes. Every reset test predicts from
the time of the fall and of the response edge whether a write was decided,
and checks the rule: the written value or the old one, all commands or
none. ``reset_sweep`` cuts a CMD write of APPLY with START at every offset,
and the derivative's list gains ``clear_cut``. On the RTL before the mend
``clear_cut`` and ``reset_sweep`` fail on both copies.

A zero-delay simulation cannot show the first fault, since both paths clear
in the same instant. ``make timed-cut`` therefore annotates the final
netlist with each corner's delays and lets ``axi_rst_n`` fall at 1,691
steps of 20 ps, from 11 ns before the response edge of a write to 22.8 ns
after it, for NFRAMES, a matrix coefficient and CMD with APPLY and START. A
step fails where the register is neither old nor written, the write breaks
the two bounds of the specification, or a command acts in part, and the run
fails on any timing-check violation outside the flops of the AXI reset
domain (traced from the netlist) and the two decision flops. Notifiers rest,
so a decision flop that samples a changing input takes a value instead of X,
as the argument above allows. ``make timed-cut-fails`` runs it on release
1.4's layout, where it fails at both corners. ``make r15-window`` and
``make r15l-window`` give the bounds by static timing.
