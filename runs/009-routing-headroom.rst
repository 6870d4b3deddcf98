Routing headroom in the west strip
==================================

The first global route of the signed-off layout (run 006) overflowed by 2
tracks, and the routing stage reached zero only after five thinning rounds.
A metal-only or functional change after release has to route through the same
places, so the cause was looked for in the floorplan and the placement, and
each idea was judged at the first global route.

Usage by region
---------------

``make route-usage`` (flow/route_usage.tcl) repeats the routing stage's first
global route on the clock tree stage's database and reads the router's
capacity and usage of every gcell. A second route with every net left out
gives the tracks that blockages and the layer adjustments take, so the table
counts only the tracks left for wires and the wires on them. ``used`` is
wires over tracks, ``max`` the fullest gcell, ``at90`` the gcells at 90% or
more and ``over`` the overfilled ones. The corridors are the 100 um between
each reference memory and the bank pair, and the east mouth is the channel's
last 150 um with the east strip beside it. Metal4 over the reference memories
has no free track, so every wire between the register file's band and the
core passes the corridor beside ``u_ref0``.

.. code-block:: text

   run 006 layout (before)
   usage: first global route from cts, overflow 2
   usage: corridor_ref0  Metal2       1488       972   65.3%   100%     62      0
   usage: corridor_ref0  Metal4       2768      1719   62.1%   100%     16      0
   usage: corridor_ref1  Metal2       1488      1108   74.5%   100%     78      0
   usage: corridor_ref1  Metal4       2768      1911   69.0%   100%     24      0
   usage: tracker        Metal3      98908     27661   28.0%   110%    231      1
   usage: east           Metal4      19393      7180   37.0%   112%     80      1

   commit 36993f9 (after)
   usage: first global route from cts, overflow 1
   usage: corridor_ref0  Metal2       1488      1088   73.1%   100%     74      0
   usage: corridor_ref0  Metal4       2768      1887   68.2%   100%     16      0
   usage: corridor_ref1  Metal2       1488       767   51.5%   100%     17      0
   usage: corridor_ref1  Metal4       2768      1263   45.6%    85%      0      0
   usage: west           Metal3     167428     48034   28.7%   110%    361      1
   usage: east           Metal4      19393      9185   47.4%   100%     84      0

.. list-table:: Wires over free tracks, first global route
   :header-rows: 1

   * - Region
     - Metal2, before / after
     - Metal3
     - Metal4
   * - West strip
     - 32.1% / 37.1%
     - 25.7% / 28.7%
     - 29.0% / 33.7%
   * - Corridor beside u_ref0
     - 65.3% / 73.1%
     - 22.3% / 21.2%
     - 62.1% / 68.2%
   * - Corridor beside u_ref1
     - 74.5% / 51.5%
     - 21.4% / 12.9%
     - 69.0% / 45.6%
   * - Channel
     - 25.4% / 22.0%
     - 42.4% / 43.0%
     - 19.6% / 19.1%
   * - Channel's east mouth
     - 37.7% / 37.6%
     - 26.9% / 26.0%
     - 31.8% / 33.2%
   * - Overfilled gcells, die
     - 0 / 0
     - 1 / 1
     - 1 / 0

Cause
-----

Over 200 of the nets in the corridor beside ``u_ref1`` belonged to the line
buffer, and the line buffer's cells ran from the pixel band up the corridor
into the channel's west end. The placement showed why: the window's delay
line (1,404 flops with no logic between them, so nothing holds them anywhere)
had taken the room of the pixel band west of the corridor, from y = 94 um
upward, and the line buffer had gone round it. The beside-``u_ref0`` corridor
was filled by the register file's own nets in the same way. The two overflows
were local: Metal3 over the 25-way minimum and the subpixel divider, which
pack to the placement density above the PE array, and Metal4 in the 66 um
east strip.

The netlist changed in the same step (the lanes' carry-save product,
runs/008-lane-product-equivalence.rst), so every attempt below ran on the new
netlist, whose first route on the run 006 floorplan overflowed by 3 tracks,
all over the divider.

Attempts
--------

Each was judged by the first global route of ``make route-usage``. The
attempts ran the script at 4 threads; the figures of the kept layout are
at the flow's 8, where the routing stage's own first route agrees.

.. list-table::
   :header-rows: 1

   * - Attempt
     - First route overflow
     - Where
     - Kept
   * - New netlist on the run 006 floorplan
     - 3
     - Metal3 over the divider
     -
   * - 1. The delay line in a region of its own below the PE array, the
       pixel band sized for its repaired cells at the placement density
     - 119
     - corridor beside ``u_ref0``, and the die margin west of the memories
     - yes
   * - 2. As 1, with each stream's pins together in 60 um beside its input
       stage (the tracker's at the foot of the PE array), in place of the
       whole band, over which the pin placer had spread the tracker's pins
       across 460 um, up to the corridor beside ``u_ref0``
     - 11
     - Metal3 over the divider, the top of the corridor beside ``u_ref0``
     - yes
   * - 3. As 2, with the band above the array held to 55% density
     - 5
     - the channel's west mouth, where PE and minimum cells spilled
     - no
   * - 3b. As 2, at 60%
     - 0
     -
     - yes
   * - 4. As 3b, with the register file, its synchronizers and the matrix
       shadows in a region over their band
     - 985
     - corridor beside ``u_ref0``: the coefficient multiplexers and the
       core's side of every crossing were pushed into it
     - no
   * - 5. As 3b, with the corners where the corridors turn into the bands
       held to 40%
     - 8 (5 at 4 threads)
     - the channel's west mouth and the die margin
     - no
   * - 6. As 3b, with the tracker's input stage and reference control in a
       region under the window
     - 228
     - the window's and the channel's west edges; detailed placement then
       failed
     - no

The delay line's region holds all its 1,491 cells at the slice fill of 65%.
Clock and hold buffers of its nets join its group, so the region keeps out
only the other units.

Result
------

Attempt 3b routed without overflow at its first global route (commit
a26e361), but after the repairs at global route (hold buffers for the paths
between the clocks among them) the route overflowed by 2 tracks at the top of
the corridor beside ``u_ref0``, and three thinning rounds were needed there.
The sign-off of that layout then found the input buffer of ``axi_rst_n``
removed by setup repair, and keeping the reset ports' buffers (commit
36993f9) moved the placement a little. The final layout's first global route
overflows by 1 track, on Metal3 at (590.4, 1281.6) um, the corner of the
register file's band above the corridor beside ``u_ref0``. The repairs clear
it, and the first route after them has no overflow, so the thinning rounds
change nothing on this layout.

The corridor beside ``u_ref1`` has much more headroom than before. The one
beside ``u_ref0`` has less (73% of Metal2 against 65%), because the register
file's band lost 7.56 um of height to the pixel band, and it stays the place
with the least margin: any wire between the register file's band and the core
passes it, since Metal4 over the memory has no free track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 layout
     - Attempt 3b (a26e361)
     - Final (36993f9)
   * - First global route overflow
     - 2
     - 0
     - 1
   * - Overflow of the first route after the repairs
     - 1
     - 2
     - 0
   * - Thinning rounds that moved cells
     - 5
     - 3
     - 0
   * - Setup / hold on the routed wires, slow / fast corner (flow's timing)
     - 1.289 / 0.130 ns
     - 1.237 / 0.119 ns
     - 1.253 / 0.115 ns
   * - Cell area, utilization
     - 705,243 um2, 52.9%
     - 717,240 um2, 53.8%
     - 714,050 um2, 53.6%
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Open: the first global route is not free of overflow on the final layout
(1 track, best figure 0 in attempt 3b), after six attempts. The tracker's
input stage and reference control (``u_tracker.u_in`` and the control of
``u_tracker.u_ref``, about 580 cells) still stand in the register file's band
above ``u_ref0``, and their wires to the window and the array pass the same
corridor. What would be tried next is to move the tracker's pins and those
cells together into the tracker band's west end, beside the array's foot, and
hold repair without the 0.1 ns margin on paths that end at no memory input,
since its buffers for the paths between the clocks gather at the corridor's
top.
