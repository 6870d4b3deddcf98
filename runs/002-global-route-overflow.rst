Global-route overflow in the west strip
=======================================

The first global route of the clock-tree database, with the layer reserves of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, overflowed by 29 tracks. Every
overflowing gcell lay in a band just under the PE array of the tracker:

.. code-block:: text

   Metal2          145832         51318           35.19%             0 /  2 / 26
   Metal4          345955         86959           25.14%             0 /  1 /  3
   Total          1672269        309204           18.49%             0 /  3 / 29
   [INFO GRT-9011] Tightest area (244.8, 777.6) (273.6, 806.4) um: 102% of what detailed routing can fill

The cell density there was only 51%, so the demand was through-traffic. The
array of accumulator flops spans 720 um of the 730 um band, and the placer had
put the window and the minimum logic below it and the subpixel logic above it,
so 868 nets crossed its lower edge and 771 its upper edge. Moving the cells
away from the edge with a density limit alone only moved the overflow to the
next rows, because the legalizer packed the evicted cells against the limit.

The fixes, each checked on the congestion map of the next route:

- The PE array is split by a 28.8 um corridor after column 12, which gives the
  traffic between the halves of the band a way through.
- Global placement keeps the six rows along each long edge of the array, the
  28.8 um beside each reference macro's east side and the 28.8 um beside each
  lane column at 40% density. The limits are dropped before legalization.
- The repair on global routes buffers only nets that break a limit. Unasked, it
  split 562 nets that met theirs, in the crowded band.
- Metal4 and Metal5 keep a reserve of 0.1. They hold no cell pins, and over the
  cells only the stacked vias of the TopMetal1 straps block them.
- What remained were single tracks over at the corners of the reference macros
  and above the array, which moved with every change of placement. Metal2 and
  Metal3 keep 0.5 and 0.4, because detailed routing takes seconds on this
  block, and a gcell that still overflows after the repair has the cells
  around it thinned and the placement routed again, up to three rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final flow
   * - Overflow before repair (tracks)
     - 29
     - 1
   * - Overflow before detailed routing (tracks)
     - 36
     - 0, after three thinning rounds (1 before them)
   * - Tightest area against detailed-routing capacity
     - 102% under the array
     - 102% above the array
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup WNS at the slow corner after global route (ns)
     - 1.017
     - 1.236

The layer reserves are lighter than the 0.65, 0.5 and 0.15 that served other
IHP blocks, which were chosen for the time of detailed routing. The last
single track sits at the north-east corner of the upper reference macro
(gcell at 612.0, 1339.2), where the register file's wires turn down the
corridor to the core, and it took three thinning rounds on the current
netlist. The tightest window still reads 102% of what detailed routing can
fill, so that corner and the area above the array, where the 550 sum bits
gather into the subpixel logic, are the first places to look when the
tracker or the register file grows.
