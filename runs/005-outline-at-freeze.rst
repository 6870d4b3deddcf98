Outline fixed at RTL freeze
===========================

The first outline, a core of 2,415.84 x 1,508.22 um, came from the four-lane
trial netlist. With two lanes the final layout held 705,368 um2 of cells, 45.9%
of the core less the macros against the target of 53%. The outline is now
derived from that measured area. The cells over 0.53 plus the six macros
(2,108,234 um2) give 3,439,117 um2, which at 1.6:1 and rounded up to whole
sites and rows is 2,345.76 x 1,466.64 um (4,887 sites, 388 rows). The layout of
the new outline has 705,243 um2 of cells, which gives the same sites and rows,
so one pass settled the outline. The bank stack leaves a channel of 213.24 um,
183.00 um of it for cells, which the lanes' 42 bit rows (158.76 um) fit. The
bank pair and its keep-outs take 1,576.00 um of the width. The east strip keeps
66.08 um and the west strip 703.68 um, so the corridor beside the reference
memories shrank from 157.12 um to 100.48 um.

The first global route of the new outline overflowed by 482 tracks, every one
vertical, in the corridor beside ``u_ref1`` and in the die margin west of it.
In the congestion report 200 of the 478 nets in those gcells belonged to the
line buffer (``u_bin_accum``) and most of the rest to the tracker's window. The
placement showed why. The floorplan's estimate put the west strip's bands at
61% of their room once repaired, against a placement density of 0.62. Global
placement had no room to keep each unit in its band, so the window's delay line
took the west half of the pixel band below ``u_ref1``, and the line buffer was
pushed up the corridor, with its entries and read multiplexer on both sides of
the macro. The thinning rounds of the routing stage made it worse (697 tracks).

The fixes, each checked on the congestion map of the next route:

- The placement density is 0.70. The first route then overflowed by 9 single
  tracks: two above the PE array and seven at the corners of the reference
  memories. Beside ``u_ref0`` the register file had spilled from its band down
  the corridor, together with the lanes' 288 matrix shadow flops, which sit by
  the matrix registers that load them.
- The register file's band counts the matrix shadows (204.12 um instead of
  162.54 um). The corridor beside ``u_ref0`` was then clear. Two tracks stayed
  at the corner of ``u_ref1``, and each thinning round there pushed line
  buffer cells into the corridor (2, 4, 10, 41 and 208 tracks).
- Holding the whole corridor width at the guide density, in place of the
  28.8 um beside each macro, was tried and raised the first route to 71 tracks,
  because the line buffer then sat on both sides of the corridor with its nets
  through it. That change was dropped.
- The pixel band is sized for its cells before repair at the placement density
  (241.92 um instead of 309.96 um) and the rest is shared between the register
  file and the tracker by area. The window then stays above ``u_ref1``. The
  first route overflowed by 2 tracks, one above the PE array and one at the
  channel's east mouth, and 0 after five thinning rounds.

.. code-block:: text

   floorplan: core 2345.76 x 1466.64 um, west strip 703.68 um, east strip 66.08 um, channel 213.24 um
   floorplan: register file 89115 um2 in 219.24 um, pixel input 136269 um2 in 241.92 um
   route: global route, overflow 2
   route: global route after repair, round 5, overflow 0
   final: cell area 705243 um2, utilization 52.9% of the core less the macros
   check utilization            PASS  52.9% (705243 um2 of cells over 1332151 um2), target 53% within 2 points on the routed layout

The floorplan check counted filler cells on a routed layout (93.9% on the
previous final layout), because its filler test returned only the decap
match. It now leaves out fillers, decap and taps by their class or name and
counts the clock tree, hold, repair and diode cells. It takes the 3.36 um side
keep-out that the floorplan uses, and follows ``scan_en`` through the delay
cells of hold repair, where it had found 0 of 6,551 scan enables. On a routed
layout the utilization must lie within 2 points of 53%, and on a placed one
within 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous outline
     - Outline at freeze
   * - Core (um)
     - 2,415.84 x 1,508.22
     - 2,345.76 x 1,466.64
   * - Die (um), area (um2)
     - 2,431.20 x 1,523.34, 3,703,587
     - 2,361.12 x 1,481.76, 3,498,613
   * - Cell area (um2), utilization
     - 705,368, 45.9%
     - 705,243, 52.9%
   * - Density of channel, west strip, east strip
     - 50.8%, 49.3%, 37.8%
     - 58.5%, 57.2%, 46.5%
   * - Overflow, first route and before detailed routing
     - 1, then 0
     - 2, then 0
   * - Setup WNS / TNS, slow and fast (ns)
     - 1.188 / 0, 3.179 / 0
     - 1.289 / 0, 3.232 / 0
   * - Hold WNS, slow and fast (ns)
     - 0.382, 0.127
     - 0.371, 0.130
   * - Router violations, antenna violations, sign-off DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - Wire length (um)
     - 2,259,330
     - 2,169,768
   * - Sign-off setup / hold slack (ns)
     - 1.186 / 0.110
     - 1.287 / 0.117
   * - Power (mW)
     - 24.96
     - 24.49

The densities of the previous outline were measured with the corrected check
on its final layout. WNS, TNS and hold are the flow's own timing on the
extracted wires, and the sign-off slack is the worst over both modes and
corners.

Sign-off was run on the new layout for placement, macros, grid, routing,
antenna, slack, clocks, electrical, DRC, LVS, IR drop and power, and passed
all twelve. The static IR drop is 0.19% on VDD and 0.18% on VSS. The
testbench, equivalence, crossings, coverage, mutants and the record were not
run, nor the kit's extra DRC rules and density rules. On the final layout the
floorplan, slice and scan checks pass, and the floorplan check still fails a
rotated bank and a moved pin. The clock report of the project's own checks
fails at the slow corner, where the mean arrival
of ``axi_clk`` ends 0.074 ns after that of ``clk``, outside its bound of 0.5 ns
before to 0. The previous final layout read the same (0.073 ns), so this does
not come from the outline.
