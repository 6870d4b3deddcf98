100 MHz grade: first layout
===========================

The first layout of the 100 MHz grade was built by ``make grade-route`` at
commit 85ca911, before any of the fixes below: release 1.1's patched RTL
synthesized for 10.0 ns with release 1.0's settings, release 1.0's
floorplan, grid and placement settings, one sg13g2_dlygate4sd1_1 ahead of
each capture row's leaf buffer, and ``scan_en`` timed at half the period in
the layout's functional session, as in release 1.0.

Synthesis gave 31,107 cells and 550,010 um2 of standard cells, against
release 1.0's 30,844 cells and 548,861 um2, and estimated the clock missed
by 0.02 ns on the bank read. After the clock tree and its repair the block
met 10.0 ns on the flow's estimates, with little margin:

.. code-block:: text

   timing: after clock tree repair, slow corner: setup 0.038 ns (total 0.00), hold 0.156 ns (total 0.00)
   timing: after clock tree repair, fast corner: setup 1.886 ns (total 0.00), hold 0.100 ns (total 0.00)

Worst paths by class
--------------------

Setup slack at the slow corner after the clock tree, worst endpoint of each
class, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
     - Slack (ns)
   * - Bank read into the capture rows
     - ``u_accum.u_cap3.cap_q[*]``
     - +0.04
   * - Tracker subpixel divider
     - ``u_tracker.u_subpix.remainder_q[*]``, ``quotient_q[*]``, ``curve_q[*]``
     - +0.14, +0.41, +0.49
   * - Scan enable (layout session only)
     - ``u_accum.u_lane_0.coef_q[*]/SCE``
     - +0.58
   * - Stokes sum
     - ``u_accum.u_demod_sum.part_q[*]``
     - +0.65
   * - Binning
     - ``u_accum.u_bin_accum.total_q[*]``
     - +0.73
   * - Tracker minimum
     - ``u_tracker.u_min.group_q[*]``
     - +0.75
   * - Tracker PEs
     - ``u_tracker.u_pe_16.acc_q[*]``
     - +0.79
   * - Lanes' first stage
     - ``u_accum.u_lane_1.stage1_low_q[*]``
     - +0.83
   * - Bank macro inputs
     - ``u_accum.u_bank3.u_macro/A_MEN``
     - +0.92

Synthesis for 10.0 ns closed the subpixel stage, which release 1.0's layout
would have missed by 0.04 ns. The bank read stayed the binding path, and
one delay cell's 0.19 ns was only its lower bound (runs/015).

Global route
------------

The first global route overflowed by 5 tracks at the mouth of the channel,
where the west strip meets it between ``u_bank0`` and the channel's top
(the tightest area from x 705.6 to 734.4 um and y 792 to 821 um, at 107% of
its tracks):

.. code-block:: text

   route: global route, overflow 5
   route: global route after repair, round 1, overflow 4
   route: thinning the cells around the gcell at (705.6000, 820.8000)
   route.tcl: detailed placement failed on u_tracker.u_pe_24.acc_q[19] to acc_q[21]

The overflowing edges were horizontal, and their nets were the tracker
minimum's (``u_tracker.u_min.group_q[*]`` and its adder nets), the divider's
and repair buffers. Against release 1.0, far more of both units stood east
of the west strip, in the channel:

.. list-table::
   :header-rows: 1

   * - Cells east of the west strip after global placement
     - Release 1.0
     - First grade layout
   * - ``u_tracker.u_min``
     - 69 cells, 1,123 um2
     - 429 cells, 4,881 um2
   * - ``u_tracker.u_subpix``
     - 44 cells, 1,188 um2
     - 252 cells, 5,810 um2

The minimum's band keeps a density of 60%, and at 10.0 ns the repaired
minimum no longer fitted it, so the placer spread the rest into the nearest
free area, the channel's mouth, and their nets crossed the strip's edge
there. The routing stage's thinning round then failed: its density guide
covered the top bits of PE 24's slice, whose box is sized for its registers
at full density. The scan enable's tree had also grown, to 1,399 buffers
and 13,791 um2 against release 1.0's 1,327 and 10,819, with repair buffers
that carried a few scan enables over 450 um.

What followed is in runs/016-grade-closure.rst: the thinning kept off the
bit slices, the scan enable given the whole period in the layout session,
the minimum's band at 70%, and the routing reserves at the channel's mouth.
