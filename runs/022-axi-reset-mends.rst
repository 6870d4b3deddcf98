Release 1.5: AXI reset mends in two new layouts
===============================================

Release 1.5 mends two faults of the AXI slave under ``axi_rst_n`` (PDA design
plan, Release 1.5) and lays out the two configurations that a chip takes
anew: the two-lane line with release 1.4.1's function (``pda_15``) and the
four-lane derivative (``pda_lanes4_15``). Each layout ran on 8 threads and
takes about three minutes from synthesis to the final views.

.. image:: 022-r15-layout.png
   :width: 360

.. image:: 022-r15-lanes4-layout.png
   :width: 360

The faults, before the mend
---------------------------

The timed cuts (``make timed-cut-fails``, tb/tb_reset_cut.sv) annotate a
final netlist with the delays of its layout and let ``axi_rst_n`` fall at
each of 1,691 steps of 20 ps, from 11 ns before the response edge E of a
write to 22.8 ns after it, for a write of NFRAMES, one of a matrix
coefficient and one of CMD with APPLY and START. On release 1.4's layout:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Register reads against the rule
     - Commands against the rule
     - Violations outside the AXI reset
   * - slow
     - 64 (NFRAMES 0 for falls 3.06 to 2.64 ns before E, MATRIX
       0x0000AAAA)
     - 529 (lost from 0.28 ns before E to 9.84 ns after it; APPLY without
       START about 10 ns after E)
     - 42 (the configuration flops, their clock gates, the core's command
       synchronizers)
   * - fast
     - 26
     - 560
     - 13

The same check failed on release 1.4.1's and on the derivative's layouts in
the same way (tools/logs/timed_cut.txt). A zero-delay simulation shows
neither fault, since both paths clear in the same instant.

The testbench's changed runs fail on the RTL before the mend too (in both
copies ``reset_sweep`` and ``clear_cut``), because a raised command there is
lost when ``axi_rst_n`` falls in its response cycle:

::

  reset_sweep: sweep APPLY with START at offset 10: IDLE 3000 in the core, the command reached the core
  clear_cut: clear of 08 with its response raised in cycle n, axi_rst_n 11.01 ns after edge n + 0:
    ERROR reads 08 60 cycles after the release, expected 00      (derivative)

The last line is the derivative's clear-mask fault. ``reset_axi`` and
``reset_both`` pass on the old RTL, since the configuration fault does not
show in zero-delay simulation; their new checks were seen to fail on two
mutated copies of the mended RTL (decision flops cleared by ``axi_rst_n``:
"matrix 2 reads 00000000 after a write of ffff6eb0 that axi_rst_n cut after
its response edge"; a decided write held through ``rst_n``: "PATCH reset
value: 14 reads 01450396, expected 00020002").

The window
----------

``make r15-window`` and ``make r15l-window`` time the fall through the
reset synchronizer's clear and the handshake flops' clear to the decision
flops' inputs, against the response edge:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout, flop
     - Cut if earlier than, slow
     - Decided if later than, slow
     - Cut, fast
     - Decided, fast
   * - two lanes, ``cfg_commit``
     - E - 5.127 ns
     - E - 0.822 ns
     - E - 3.381 ns
     - E - 0.329 ns
   * - two lanes, ``cmd_valid``
     - E - 5.549 ns
     - E - 0.914 ns
     - E - 3.525 ns
     - E - 0.355 ns
   * - four lanes, ``cfg_commit``
     - E - 6.261 ns
     - E - 1.279 ns
     - E - 3.638 ns
     - E - 0.472 ns
   * - four lanes, ``cmd_valid``
     - E - 7.077 ns
     - E - 1.558 ns
     - E - 3.923 ns
     - E - 0.576 ns

The specification states the bounds of both layouts rounded outwards: more
than 10 ns before E cuts, less than 0.3 ns before E decides. The window is
long because the AXI reset's tree has a hold delay cell and a string of
buffers that the hold repair added; the reset meets no setup bound of its
own beyond its clear pins.

After the mend
--------------

``make timed-cut`` on each final layout, with the same steps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Layout
     - Corner
     - Verdict
     - Violations (AXI reset flops and decision flops)
   * - two lanes
     - slow
     - TIMED PASS, 5,073 cuts
     - 525, all allowed
   * - two lanes
     - fast
     - TIMED PASS
     - 181, all allowed
   * - four lanes
     - slow
     - TIMED PASS
     - 553, all allowed
   * - four lanes
     - fast
     - TIMED PASS
     - 159 to 181, all allowed

The first run on the two-lane layout failed with 233 violations "elsewhere"
at flops of the AXI slave (``s_axi_rdata``, ``acc_state_shown``,
``read_addr``): the reset-domain script stopped at a hold delay cell in the
reset's tree and found 88 of the slave's flops. It now follows delay cells.

Layouts
-------

The derivative routed at the first try of each setting. Its first layout
failed sign-off's placement check: four hold buffers of the tracker input's
port band (``hold11794`` and three more) stood where the band, deepened to
34 um because ``u_ref1`` cut it short, overlapped the PE array's first
slice column. With the bands kept to 30.24 um the check passed. The next
layout's footprint check failed: the smaller slave gave the register file
one row less, which moved ``u_ref0`` and made the VDD pin on TopMetal1
7.56 um longer. With release 1.3's band heights fixed the LEF equals
release 1.3's, and the first global route has no overflow.

The two-lane layout did not clear its global route. After the repair two to
nine gcells stayed one horizontal or vertical track over (capacity 20 to
22 a gcell), and the routing stage's rounds moved them without clearing
them:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Setting
     - Overflow, first route and last round
     - Where the last gcells stood
   * - The base's settings
     - 3, then 3 (5, 2, 4, 3, 2, 4, 3 in the rounds)
     - column x = 316.8 um over the divider (the minimum's results
       ``group_q`` and the divider's nets), a TopMetal1 VSS strap
   * - The same, the thinning rounds' guides kept, or at 30%
     - the same figures
     - the guides change nothing: the legalizer reads no density guide,
       and the second round moved no cell
   * - Minimum band at 70%, port bands on whole sites
     - 7, then 2
     - the column under the next strap, x = 410.4 um
   * - Minimum band at 60%, fitted port bands
     - 2, then 2
     - the strap at x = 1137.6 um through lane 0's slices, the channel's
       mouth
   * - Routability-driven placement, density cap 0.99 / 0.80 (port bands on
       whole sites / fitted)
     - 420 / 10 after the rounds
     - everywhere
   * - Port bands on whole sites, padding of 2 sites in the thinning rounds
     - 15 at the first route, then 17 and 30
     - spread outwards
   * - Guides of 50% over 7.2 um along every strap (80% band)
     - 6, then 2 in every round
     - the corridor east of ``u_ref0`` at its north end (vertical)
   * - The same with padding of 1 site
     - 2
     - the same corridor and the strap columns
   * - No spares, release 1.0's settings
     - 7 to 10
     - everywhere
   * - The base's settings with fitted port bands (released)
     - 6, then 3 (7, 5, 9, 2, 5, 2, 3)
     - the divider's column and the straps

The layout starts detailed routing with the last round's three gcells
(``route_overflow_allowed`` 3), and the router ends with no violation and
no antenna, with setup +0.649 ns at the slow corner after detailed routing
(+0.853 ns at the global route). The other settings tried are not kept.

Sign-off
--------

``make r15-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` and ``make
r15l-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``, each from a clean
checkout of commit a5b71e4 beside the locked limits, side by side with CI by
hand for part of the time, 65 to 70 minutes each:

::

  SIGNOFF PASS pda_15: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS pda_lanes4_15: 30 passed; not applicable: rebuilt, levels, faults, record

Both final DEFs equal those of the working builds (sha256 455f2ceb... and
05d816f6...). The project's own checks passed on both final layouts: ten on
two lanes (floorplan, 850 of 850 sliced registers, scan trace and flush of
eight chains, four-state reset, TopMetal2, clocks at every tree pin, the
views read back, the footprint against release 1.0's LEF, the spare report,
the timed cuts) and nine on four lanes (the same without the spare report,
1,150 sliced registers, the footprint against release 1.3's LEF).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4.1 (run 021)
     - Release 1.5, two lanes
     - Release 1.5, four lanes
   * - Setup, slow corner
     - +1.139 ns
     - +0.778 ns (``u_tracker.u_in.data_q[6]`` into PE 24's accumulator)
     - +1.108 ns (lane 2's product into ``part_q[42]``)
   * - Hold, fast corner
     - +0.120 ns
     - +0.113 ns
     - +0.116 ns
   * - Port skew, clock slew
     - 0.130 ns, 94.5 ps
     - 0.124 ns, 87.8 ps
     - 0.100 ns, 80.5 ps
   * - Cells at synthesis, standard-cell area
     - 30,832, 727,466 um2
     - 30,764, 728,841 um2
     - 35,776, 780,880 um2
   * - IR drop VDD, VSS
     - 0.386%, 0.385%
     - 0.340%, 0.383%
     - 0.394%, 0.271%
   * - Power on the workload
     - 24.15 mW
     - 23.72 mW
     - 23.22 mW
   * - Coverage, lines and branches
     - 928, 367
     - 100% of 928, 100% of 364
     - 100% of 903, 100% of 356
   * - Mutants, default draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The two-lane layout's setup margin is 0.36 ns below release 1.4's: its
worst path runs from the tracker input's registers by the west edge to the
accumulator of the last PE column.

The two lanes' survivors are release 1.4.1's (``total_valid_q`` and
``line_q`` without reset, the pixel input's idle flag). The derivative
added one: ``u_axi.clear_mask[2]`` stuck at 0, since no run cleared
``ERROR.GAP`` alone and read it back. ``frame_errors`` now sets every bit of
``ERROR`` by its own event and clears one bit at a time (commit a79a43f),
which fails on that mutant ("after clearing GAP alone: ERROR reads 1f,
expected 1b"). With it the derivative's default draw catches 28 of 30 and
19 of 20 (``signoff run --only lock,design,bench,coverage,mutants`` on
commit a79a43f), and the two-lane copy's bench and coverage pass again (928
lines, 364 branches). The run lasts 1.11 million cycles, since a frame
counts only once all its pixels have arrived, and the list took 94 s.

What was not checked
--------------------

* The timed cuts cover NFRAMES, one coefficient and CMD with APPLY and
  START, at one ``axi_clk`` lag (0.2 ns), with notifiers at rest, so a
  flop that violates takes the value its model computes; PATCH, IDLE,
  ERROR and SWAP, cuts in the handshake cycles and on-chip variation are
  not simulated.
* No run reads a configuration register in the cycles in which it is
  written, so the row of Requests that meet for that case rests on the
  review's trace.
* The kit's extra DRC rules were not run on either layout.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
6225330, 98 minutes with all six configurations side by side:

::

  SIGNOFF PASS pda_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pda_spares: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pda_lanes4_15: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pda_15: 31 passed; not applicable: rebuilt, levels, faults
  RELEASED PASS: every released final DEF is byte-equal

The own checks passed on those five final layouts (43 of 43). Release 1.0's
views were not made: its clock-arrival session read the corrected copy of a
memory's Liberty view while another view session was rewriting it
(STA-0164, "a library group is expected"), so make did not run its
sign-off and the run ended with exit status 2. Commit 27c0712 makes each
session write its own copy and rename it into place; release 1.0's layout
and views rebuilt with it, byte-equal. Release 1.0's sign-off then ran alone
in the same checkout (``make signoff-release SIGNOFF_FLAGS=--release``):

::

  SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own-checks: 7 passed, 0 failed   (50 minutes)

Both release 1.5 final DEFs were the same as in the record runs and join
``make check-released``.
