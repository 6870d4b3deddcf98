Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is at the slow corner for setup and at the fast corner for hold, with
5% OCV and 0.34 ns setup uncertainty. Area is standard cells without fill.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 9 9 8 8 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 000-trial-synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,745
     - 562,716
   * - 001-clock-tree-balance
     - clock tree
     - 1.283
     - 0
     - -0.04 (unrepaired)
     - 
     - 
     - 
     - 
   * - 002-global-route-overflow
     - global route
     - 1.173
     - 0
     - 0.056
     - 29, then 0
     - 
     - 
     - 
   * - 003-routed-hold-margin
     - detailed route
     - 1.193
     - 0
     - 0.134
     - 0
     - 0
     - 
     - 
   * - 004-signoff-well-spacing
     - sign-off
     - 1.186
     - 0
     - 0.110
     - 0
     - 763, then 0
     - 29,853
     - 705,368
   * - 005-outline-at-freeze
     - sign-off (layout and timing checks)
     - 1.289
     - 0
     - 0.130
     - 2, then 0
     - 0
     - 29,853
     - 705,243
   * - 006-signoff-pass
     - whole sign-off, PASS
     - 1.287
     - 0
     - 0.117
     - 0
     - 0
     - 29,853
     - 705,243
   * - 007-clean-checkout-signoff
     - whole sign-off from a clean clone
     - 1.287
     - 0
     - 0.117
     - 0
     - 0
     - 29,853
     - 705,243
   * - 008-lane-product-equivalence
     - sign-off of a26e361 (rtl proved, mutants and a port buffer failed)
     - 1.247
     - 0
     - 0.115
     - 0
     - 0
     - 30,844
     - 717,240
   * - 009-routing-headroom
     - global route, six attempts
     - 1.253
     - 0
     - 0.115
     - 1, then 0
     - 
     - 30,844
     - 714,050
   * - 010-extra-drc-rules
     - DRC with the kit's extra rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 011-hand-off-views
     - views read back
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 012-release-1.0
     - whole sign-off from a clean checkout, PASS, and --release
     - 1.254
     - 0
     - 0.125
     - 1, then 0
     - 0
     - 30,844
     - 714,050
   * - 013-eco-release-1.1
     - ECO on release 1.0's routed database, whole sign-off of both configurations, PASS
     - 1.254
     - 0
     - 0.126
     - 
     - 0
     - 30,927
     - 714,482
   * - 014-grade-first-layout
     - 100 MHz grade, global route; overflow at the channel's mouth
     - 0.038 (after the tree)
     - 0
     - 0.100
     - 5
     - 
     - 31,101
     - 716,637
   * - 015-grade-capture-offset
     - 100 MHz grade, routed with no offset and with two delay cells
     - 0.266
     - 0
     - 0.115
     - 0
     - 0
     - 31,101
     - 718,100
   * - 016-grade-closure
     - 100 MHz grade, whole sign-off
     - 0.259
     - 0
     - 0.116
     - 0
     - 0
     - 31,101
     - 718,100
   * - 017-testbench-draws
     - Release 1.2.1, whole sign-off of the three layouts with the new
       testbench (grade's figures)
     - 0.259
     - 0
     - 0.116
     - 0
     - 0
     - 31,101
     - 718,100
   * - 018-four-lane-derivative
     - Release 1.3, the four-lane derivative, whole sign-off of the four
       layouts (derivative's figures)
     - 1.035
     - 0
     - 0.134
     - 0
     - 0
     - 35,819
     - 783,745
   * - 019-derivative-test-gaps
     - Release 1.3.1, whole sign-off of the four layouts with the new
       testbench and cases (derivative's figures)
     - 1.035
     - 0
     - 0.134
     - 0
     - 0
     - 35,819
     - 783,745
   * - 020-spare-base
     - Release 1.4, whole sign-off of the spare-cell base
     - 1.139
     - 0
     - 0.119
     - 0 (7 at the first route)
     - 0
     - 30,927
     - 727,466
   * - 021-metal-eco
     - Release 1.4.1, metal-only ECO on the base, whole sign-off
     - 1.139
     - 0
     - 0.120
     - ECO: 66 nets routed alone
     - 0
     - 30,832
     - 727,466
   * - 022-axi-reset-mends, two lanes
     - Release 1.5, new layout of the spare-cell base, whole sign-off
     - 0.778
     - 0
     - 0.113
     - 6, then 3 into detailed routing
     - 0
     - 30,764
     - 728,841
   * - 022-axi-reset-mends, four lanes
     - Release 1.5, new layout of the derivative, whole sign-off
     - 1.108
     - 0
     - 0.116
     - 0, 0
     - 0
     - 35,776
     - 780,880
   * - 023-clock-slew-repair, four lanes
     - Release 1.5's four-lane layout with its clock tree repaired, whole
       sign-off
     - 1.108
     - 0
     - 0.115
     - 0, 0
     - 0
     - 35,776
     - 781,188
   * - 024-released-clock-slew, release 1.3
     - Release 1.3's four-lane layout with its clock tree repaired, whole
       sign-off
     - 0.973
     - 0
     - 0.135
     - 0, 0
     - 0
     - 35,819
     - 784,269
   * - 024-released-clock-slew, release 1.4
     - Release 1.4's spare-cell base with its clock tree repaired, whole
       sign-off
     - 1.139
     - 0
     - 0.111
     - 7, 0
     - 0
     - 30,927
     - 725,805
