Trial synthesis and the lane count
==================================

Synthesis of the full RTL at the slow corner (1.08 V, 125 C) with the
technology LEF, 11.43 ns, registers kept, once with four demodulation lanes
and once with two. The aim was the lane count whose cell count lies nearest
the planned 31,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - Cells
     - 35,744
     - 31,745
   * - Registers
     - 6,903
     - 6,699
   * - Standard-cell area (um2)
     - 608,930
     - 562,716
   * - Lanes (cells)
     - 8,708
     - 4,634
   * - Equivalence with the RTL
     - proved, 12 s
     - proved, 11 s

Two lanes were chosen. A map then takes 32,767 cycles, inside the
43,750-cycle gap between accumulations. The tracker came out at 16,228
cells, well above the plan's 10,000, mostly in the subpixel divider and the
minimum tree. Its divider was then rebuilt with shared registers, and the
final RTL synthesizes to 29,774 cells (14,247 in the tracker, 13,672 in
binning and demodulation, 1,647 in the AXI slave).

The synthesis estimate of the layout met the clock by 0.06 to 0.11 ns; the
synthesizer sizes adders to just meet the clock, so that figure ranks paths
poorly. At its speed goal the block reaches 9.53 ns, bounded by the bank read
into the capture rows, which the memory's 9.0 to 9.2 ns clock-to-output sets.

Not run here: timing with wires, scan or a clock tree.
