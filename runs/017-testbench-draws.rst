Release 1.2.1: testbench against other mutant draws
====================================================

The sign-off draws its mutants from a seed. With the default draw the
release 1.2 testbench caught 28 of 30 mutants over all modules and 19 of 20
in control logic, but draws with seeds 1 to 3 left up to seven survivors,
and the seed 3 draw caught only 25 of 30 on both RTLs, under the bar of 26.
Release 1.2.1 answers those survivors with tests and, where a survivor
showed a gap, with the specification, and changes nothing else: every RTL
file, the flow, the constraints and the three final layouts are release
1.2's (doc/plan.rst, Release 1.2.1).

Draws
-----

Each draw is ``signoff run CONFIG --only mutants --seed N`` in a folder of
its own, two or four threads a draw. ``pda`` is release 1.0's RTL and
``pda_eco1`` release 1.1's patched copy, which the 100 MHz grade shares. The
two RTLs differ only in the AXI slave, so their draws differ only there.
"Before" is the testbench of release 1.2 (commit cab5f5c); "after" is the
testbench once the tests of seeds 1 to 3 were final (commit 67668b1: the
tests of commit 80fac6c and the guard below). Seeds 4 to 6 were drawn once, after the tests below were
final, and their first figures are kept as they came.

.. list-table::
   :header-rows: 1

   * - Seed
     - Configuration
     - Testbench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - default
     - pda, pda_eco1
     - release 1.2 (runs/016)
     - 28
     - 19
   * - default
     - pda, pda_eco1
     - commit 0c2f537, during this work
     - 28
     - 19
   * - 1
     - pda, pda_eco1
     - before
     - 28
     - 15
   * - 2
     - pda, pda_eco1
     - before
     - 27
     - 17
   * - 3
     - pda
     - before
     - 25
     - 17
   * - 3
     - pda_eco1
     - before
     - 25
     - 18
   * - 1
     - pda, pda_eco1
     - after, commit 67668b1
     - 29
     - 19
   * - 2
     - pda, pda_eco1
     - after, commit 67668b1
     - 28
     - 18
   * - 3
     - pda, pda_eco1
     - after, commit 67668b1
     - 27
     - 20
   * - 4, held out
     - pda, pda_eco1
     - commit 80fac6c, first draw
     - 28
     - 18
   * - 5, held out
     - pda
     - commit 80fac6c, first draw
     - 27
     - 17
   * - 5, held out
     - pda_eco1
     - commit 80fac6c, first draw
     - 27
     - 18
   * - 6, held out
     - pda, pda_eco1
     - commit 80fac6c, first draw
     - 24
     - 17
   * - 4, held out
     - pda, pda_eco1
     - after, commit 18cf68c, survivors rerun
     - 29
     - 19
   * - 5, held out
     - pda
     - after, commit 18cf68c, survivors rerun
     - 27
     - 19
   * - 5, held out
     - pda_eco1
     - after, commit 18cf68c, survivors rerun
     - 27
     - 19
   * - 6, held out
     - pda, pda_eco1
     - after, commit 18cf68c, survivors rerun
     - 25
     - 19

The "after" figures of seeds 4 to 6 are not new draws: each draw's mutated
testbench was built again with the final testbench (commit 18cf68c) and
every survivor of its first draw was run through the list again, with the
draw's own command lines. The mutants that the first draw caught were not
run again. Seed 6 stays under the bar of 26 with 25 of 30: of its five
survivors over all modules, two are caught only by ``make bench-long``, one
needs 64 maps, and two change no value at the ports (argued).

The held-out draws ran at commit 80fac6c, which holds every test of the
sections below but one: a guard that fails the workload when its timed read
of ``DISCARDS`` lands later than the cycles that must show the earlier
value (commit 66f390e) came after they had started. It catches no mutant of
its own. The seed 6 draw caught 24 of 30 on both RTLs, under the bar, as it
came.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
18cf68c beside the locked limits rebuilt the three layouts and signed them
off side by side in 48 minutes, with the final DEFs unchanged (release 1.0
sha256 1080b502..., release 1.1 238c7af0..., the grade a95cddd0...):

.. code-block:: text

   SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pda_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pda_100: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed      (release 1.0)
   own-checks: 7 passed, 0 failed      (release 1.1)
   own-checks: 8 passed, 0 failed      (the grade)

.. list-table::
   :header-rows: 1

   * - Figure, each configuration
     - Release 1.2
     - Release 1.2.1
   * - Mutants of the default draw, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 911 of 922, 362 of 366
     - 922 of 922, 366 of 366
   * - Demodulation of the list's map (cycles)
     - 32,767
     - 32,772, with ``stokes_ready`` low for 15 of them
   * - Power on the workload, typical corner (mW): 1.0, 1.1, grade
     - 24.99, 24.99, 28.59
     - 24.50, 24.51, 28.03
   * - Static IR drop, worst rail: 1.0 and 1.1, grade
     - 0.338%, 0.433%
     - 0.334%, 0.420%

``make signoff SIGNOFF_FLAGS=--release`` then passed from a clean checkout
of commit 9092881, which adds only documents and the record of those
figures, in 53 minutes with the same three final DEFs and the own checks
passing (7, 7 and 8):

.. code-block:: text

   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults

Gate simulation of the new testbench passed on every synthesized and final
netlist in both runs. The default draw's three survivors are release 1.0's
(runs/006-signoff-pass.rst). Power and IR drop fell by about 2% because the
workload now pauses the tracker's case loop for its timed status reads and
stalls the Stokes stream twice; the timing, area and layout figures are
release 1.2's.

Survivors of seeds 1 to 3
-------------------------

Each survivor was read in its draw's mutants.csv and the RTL, its effect at
the ports decided from the specification, and then answered. A new test was
seen to catch its mutant on that draw's mutated testbench (the line that
failed is given), and the whole list still passes on the RTL. No check reads
a signal inside the design. Numbers are those of the draw; the same mutant
has the same number in both RTLs' draws.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw
     - Module and change
     - Answer
   * - 1: 31 (all)
     - ``demod_sum``: a transfer from the spare entry of the Stokes output
       stage clears ``send_valid_q``, so the spare word is lost
     - Caught in the list. The workload holds ``stokes_ready`` low for 8
       cycles at word 8,192 of its map (two lanes absorb it, and the map
       still takes 32,767 cycles; row M8). Failing line:
       ``workload: Stokes word 8193 (bin 2048, Q) is 003a5e06, expected ffc9ed86``
   * - 1: 98, 106 (control)
     - ``axi_regs``: the two-sample agreement before ``TRK_RESULT`` is shown
       inverted, or always true, so the field changes one ``axi_clk`` cycle
       early
     - Gap closed (row M7): the specification gives each status field a
       window, and the tracker run reads ``TRK_RESULT`` 2 to 13 cycles after
       twelve results. Failing line: ``TRK_RESULT read 6 cycles after its
       change shows 00070720, expected the earlier 00050e20``
   * - 1: 100 (control)
     - ``trk_subpix``: ``result_sent_q`` written every cycle, so SENT
       changes ahead of the rest of ``TRK_RESULT``
     - Caught by the same timed reads, with frames whose SENT alternates:
       ``TRK_RESULT read 4 cycles after its change shows 00030670, expected
       the earlier 00010670``
   * - 1: 107 (control)
     - ``trk_ref``: ``live_sel_q`` never reset, so LIVE_SEL keeps its value
       through ``rst_n``
     - Gap closed (row M5): LIVE_SEL is 0 after ``rst_n``, which the bench
       now expects instead of learning its sense. Failing line:
       ``tracker: first frame: LIVE_SEL 1, expected 0``
   * - 1: 29 (all), and the default draw's 0
     - ``bin_accum``: ``total_valid_q`` never reset
     - Stands, argued and not proved: the flop differs only until the first
       ``clk`` edge inside a reset, which both clocks must give, and what it
       could load then is held in reset or rewritten before use
       (runs/006-signoff-pass.rst)
   * - 1: 102 (control)
     - ``bank_rmw``: the word address register loads every cycle
     - Stands, argued and not proved: the row and column it loads change
       only with a bin total, at least 16 cycles apart, and the address is
       used four cycles after the request
   * - 2: 23 (all)
     - ``axi_regs``: ``cmd_start`` never reset, so a START whose response
       has been raised still reaches the core when ``axi_rst_n`` falls in
       the same ``clk`` cycle
     - Gap closed (row M4), and the reset sweep checks each command's
       outcome against the rule. Failing line: ``sweep START at offset 10:
       ACC_STATE 1, the command was cut``
   * - 2: 28 (all)
     - ``pix_in``: bit 6 of the pixel parked when ``pix_ready`` falls is
       inverted
     - Outside the list's reach: the parked pixel starts the next
       accumulation, and only a second map shows it. ``make bench-long``'s
       frames run now chains a whole frame to the closing one and
       demodulates a second map at N = 1. Failing line there:
       ``frames: Stokes word 0 (bin 0, I) is 0003e655, expected 0003e675``
   * - 2: 35 (all)
     - ``acc_ctrl``: the ``ACCUM`` case label becomes 0, so an idle gap with
       frames counted never sets ERROR.GAP
     - Outside the list's reach, since a counted frame takes a million
       cycles before the gap. ``make bench-long``'s schedule run catches it:
       ``schedule: gap after a cut frame: ERROR reads 00, expected 04``
   * - 2: 93 (control)
     - ``bank_rmw``: ``busy`` without its pipeline term, so map reads may
       start up to three cycles earlier
     - Stands, argued and not proved: the last write of the accumulation
       comes with the macro's read enable low and after the first read has
       captured its word, so the port is never shared and no word changes
   * - 2: 105 (control)
     - ``axi_regs``: no wait after a command, so a write that a master
       offers before taking the previous response is answered one cycle
       sooner
     - Stands as a freedom stated on purpose (row M9): "The number of cycles
       that the slave takes to raise a ready or a response is left open on
       purpose, and a master must wait for each handshake."
   * - 2: 107 (control)
     - ``reset_sync``: the scan bypass of the reset synchronizer stuck off
     - Gap closed (row M6): ``pix_ready`` rises at the third ``clk`` edge
       after ``rst_n``, and at the first with ``scan_mode`` high and
       ``scan_en`` low, which the reset_core run checks. Failing line:
       ``pix_ready rose at clk edge 3 after rst_n with scan_mode 1, expected 1``
   * - 3: 1 (all)
     - ``demod_lane``: in lane 1's low array, bit 25 of the saved sum
       inverted in one carry term; a Stokes value is off by 1,024 only when
       the bank sum's bit 22 is set
     - Stands, outside every run's reach: bit 22 needs at least five
       frames of a state, and bench-full's coefficients at N = 16 (all
       equal in bits 1 to 3 on lane 1) hide it. See the carry columns below
   * - 3: 6 (all)
     - ``core_ctrl``: the SWAP command's edge taken as its level, so a SWAP
       that meets the end of a region swaps there and stays pending
     - Caught in the list: the tracker run writes SWAP ten times, one
       ``clk`` cycle apart across a region's end, each required to act
       once. Failing line: ``SWAP near a region's end: LIVE_SEL changed and
       SWAP_PENDING 1``
   * - 3: 9 (all)
     - ``axi_regs``: ``FRAMES`` never shown while state 1 holds 16 frames
     - Outside the list's reach (16 frames of one state). ``make
       bench-full`` now reads ``FRAMES`` after the 16th frames of states 1
       and 2. Failing line there: ``after the 16th frame of state 1: FRAMES:
       20 reads 0f0f0f10, expected 0f0f1010``
   * - 3: 15 (all)
     - ``trk_min``: bit 0 of shift 18's sum stuck at 0 in the pair compare
     - Caught in the list by tracker case 16, whose sums at shifts 18 and
       19 differ only in bit 0: ``mirror shift (-32, 16), expected (32, 16)``
   * - 3: 16 (all)
     - ``clock_gate``: line-buffer entry 35's gate clocked on the falling
       edge
     - Stands, argued and not proved: the gate's enable and the entry's data
       come from registers that are stable by the falling edge, and two
       writes of one entry are at least 16 cycles apart
   * - 3: 91 (control), release 1.0 only
     - ``axi_regs``: a refused START still acts
     - Caught in the list: the axi run writes APPLY, SWAP and START together
       while APPLY_BUSY, with the core in ALIGN. Failing line: ``after a
       refused SWAP and START: ACC_STATE 1, expected 0``
   * - 3: 92 (control)
     - ``axi_regs``: the two-sample agreement before ``DISCARDS`` is shown
       inverted
     - Gap closed by the status window (row M7): the workload reads
       ``DISCARDS`` 7 cycles after its discarded frame is counted. Failing
       line: ``DISCARDS read 7 cycles after its change shows 00000001,
       expected the earlier 00000000``
   * - 3: 102 (control)
     - ``pix_in``: the parked pixel's valid never set, so the pixel is lost
     - Caught in the list: after the map the workload continues the held
       frame for 15 pixels without ``pix_sof`` and reads STATUS and ERROR.
       Failing line: ``held frame after the map: ACC_STATE 0, expected 1``

Release 1.1's notes had left three points open, and each is now stated and
tested: a range check reads only its field's bits (a write of 0x21 to
``NFRAMES`` is accepted and stores 1, row M1), the response outputs hold the
last response and are cleared by ``axi_rst_n`` at once, ``s_axi_rdata`` to 0
(row M2), and every access in progress is dropped by ``axi_rst_n`` (row M3).
Each new check was seen to fail on a copy of the slave altered for it (the
reset value of ``s_axi_rdata``, a range check that reads bit 5 of
``NFRAMES``, a held ``rdata`` between responses, among others) and pass on
the RTL.

Survivors of the held-out draws
-------------------------------

The figures of seeds 4 to 6 above were recorded before any of their
survivors was looked at. Each survivor was then answered as above. A new
check was seen to fail on release 1.0's mutated testbench of that draw; the
same checks are in release 1.1's testbench, whose list passes, but they were
not run against release 1.1's mutated testbenches one by one.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw
     - Module and change
     - Answer
   * - 4: 2 (all)
     - ``bank_rmw``: the word address register's output inverted in bit 3,
       so the stored bit turns over every cycle after a load
     - Stands, argued and not proved: its one reader takes it exactly three
       cycles after the load, when three turns and the inversion cancel, and
       requests are at least 32 cycles apart
   * - 4: 28 (all)
     - ``trk_subpix``: the odd low bit of the x axis's first remainder
       dropped in the second divide step
     - Caught in the list by tracker case 17 (x axis n = 9, d / 2 = 19):
       ``mirror shift (3, 0), expected (4, 0)``
   * - 4: 90 (control)
     - ``trk_in``: the patch's far edge in y not compared, so pixels below
       the patch are summed
     - Stands, argued and not proved: the subpixel stage reads the sums
       three cycles after the patch's last pixel, and the first pixel below
       the patch that could count comes at least three pixels later, since
       the patch's column is at least 2; the next frame restarts the sums
   * - 4: 93 (control)
     - ``axi_regs``: ``FRAMES`` shown one ``axi_clk`` cycle early
     - Caught in the list: the workload reads ``FRAMES`` 7 cycles after the
       second frame of state 2 is counted. ``FRAMES read 7 cycles after its
       change shows 01020202, expected the earlier 01010202``
   * - 5: 2 (all)
     - ``demod_sum``: the map counter's bit 7 never set
     - Stands, outside every run's reach: ``MAPS`` differs only after 128
       maps, more than 500 million cycles
   * - 5: 13 (all)
     - ``bank_rmw``: one pipeline term of ``busy`` inverted, so ``busy`` is
       low two cycles after a request
     - Stands, argued and not proved: that is the same cycle in which the
       seed 2 mutant of this term lets the map's reads start, with the same
       argument
   * - 5: 15, 6: 13 (all), the default draw's 10
     - ``trk_window``: ``line_q`` never reset
     - Stands, argued and not proved (runs/006-signoff-pass.rst): results
       use only taps that the preload after a region has loaded, and the
       first region after ``rst_n``, the only one that sees others, is never
       sent. The specification now leaves that region's BORDER bits
       undefined as well as X and Y
   * - 5: 93 (control)
     - ``trk_subpix``: the FLAT bits of ``TRK_RESULT`` never updated
     - Stands, argued and not proved: off the border the divisor is never
       0, as the specification states, so FLAT is always 0
   * - 5: 96 (control), release 1.0 only
     - ``axi_regs``: ``s_axi_awready`` raised with no request, so a write
       takes whatever address is on the bus when its data arrives
     - Caught in the list: the testbench's master now drives inverted
       address and data while its valids are low. ``axi: matrix read-back:
       40 reads 00000000, expected 0000d697``
   * - 5: 109 (control)
     - ``trk_ref``: a region start seen only on a frame's first pixel, so
       the spare's complete flag is not cleared
     - Caught in the list: STATUS is checked after the tracker run's
       short-row region at (3, 3). ``SPARE_COMPLETE 1, expected 0``
   * - 6: 12 (all)
     - ``acc_ctrl``: ``binning_q`` never reset
     - Outside the list's reach: it needs a whole frame after ``rst_n``.
       ``make bench-long``'s frames run now sends one, which must be
       discarded: ``frame after rst_n: FRAMES: 20 reads 00000001, expected
       00000000``
   * - 6: 14 (all)
     - ``axi_regs``: the two-sample agreement before ``MAPS`` is shown
       turned, so ``MAPS`` shows early or never after a change of more
       than bit 0
     - Gap closed: the Status timing section now gives ``MAPS`` its cycle
       0, and the workload reads ``MAPS`` 7 cycles after it:
       ``MAPS read 7 cycles after its change shows 00000001, expected the
       earlier 00000000``
   * - 6: 15 (all)
     - ``sync2``: the first stage of status bit 47's synchronizer stuck at
       0, which is ``MAPS`` bit 6
     - Stands, outside every run's reach: bit 6 rises after 64 maps
   * - 6: 17 (all)
     - ``pix_in``: bit 5 of the parked pixel stuck at 0 on its way out
     - Outside the list's reach (a second map). The frames run of ``make
       bench-long`` now gives the held pixel the value 0xFFF: ``Stokes word
       0 (bin 0, I) is 0003e5a6, expected 0003e5b6``
   * - 6: 22 (all)
     - ``trk_min``: ``done_sad_q`` never reset
     - Stands, argued and not proved: its input is held at 0 in reset, so
       it clears at the first of the reset's clock edges
   * - 6: 90 (control)
     - ``demod_sum``: while stalled with both entries full, the last flag of
       the spare entry is taken early
     - Caught in the list: the specification now states that a Stokes word
       holds its outputs while ``stokes_ready`` is low, and the workload
       holds ``stokes_ready`` low for 7 cycles with the map's last two words
       waiting. ``Stokes word 16382 changed while stokes_ready was low``
   * - 6: 100 (control)
     - ``demod_sum``: the spare entry's last flag turned over while held
     - Caught in the list by the same end pause, whose odd length matters:
       ``stokes_last is 0 on word 16383``
   * - 6: 112 (control)
     - ``axi_regs``: APPLY and SWAP writes start no wait before the next
       write
     - Stands as a freedom stated on purpose (row M9); command pulses stay
       at least three ``axi_clk`` cycles apart without the wait. The
       outcome of back-to-back command writes, which the specification did
       not state, is now stated and tested (row M10)

The end pause holds the map's last two words back: the list's map now
takes 32,772 cycles from its first word to its last, the last word 9 cycles
after word 16,381 with ``stokes_ready`` low for 7 of them. The workload
checks the rate up to the last two words (32,767 cycles at two lanes, as
with ``stokes_ready`` high) and the span to at most that plus the pause, and
``FIGURE demod_cycles`` gives the measured span.

Carry columns of the lanes
--------------------------

``scripts/lane_faults.py`` models the lanes' carry-save arrays bit by bit as
the RTL writes them, and counts the single-bit faults (each full adder's sum
and carry output stuck at 0 and at 1, 3,696 in all) that leave every Stokes
word of a map unchanged. Its fault-free array reproduces the model's 16,384
words of the workload's map, and one fault forced in on purpose
(``--inject``) is reported. The figures use the workload's exact bank sums,
printed once by a copy of the testbench that was not kept. "Showable" means
that some bank sum up to 16 x 256 x 4095 changes a word.

.. list-table::
   :header-rows: 1

   * - Escapes of the list's map
     - Release 1.2
     - Release 1.2.1
   * - All faults
     - 625 of 3,696
     - 599 of 3,696
   * - Showable faults
     - 259 of 3,330 (7.8%)
     - 233 of 3,330 (7.0%)
   * - Showable by sums of N = 2
     - 91 of 3,162
     - 65 of 3,162
   * - Columns 20 to 30, showable
     - 190 of 1,088
     - 164 of 1,088
   * - Columns 20 to 30, showable by sums of N = 2
     - 26 of 924
     - 0 of 924

Case 40 of the workload's map keeps its dense matrix of both signs and now
takes bank sums with bits 19 and 20 set, from 3 x 2^19 to 2 x 256 x 4095. A
carry into bit j + 1 needs a partial product of at least 2^(j+1), so the
carries on the array's diagonal need the upper bits of two frames' sums,
which the old sums (under about 1.16 million) never set. Every fault in
columns 20 to 30 that sums of two frames can show is now caught. The 164
left there need sums above 2 x 256 x 4095, that is more than two frames of a
state, and no run of the list's length can bring them: the list carries one
map, and each frame is a million cycles. ``make bench-full`` (N = 16)
catches 156 of them, and the workload and bench-full together miss 73 of
the 3,330 showable faults, 8 of them in columns 20 to 30. The 65 faults that
sums of two frames could show but the map misses change a product by less
than 2^16, in columns 0 to 7, which rounding hides unless a word lies on a
rounding boundary.

The sign-off list's time
------------------------

The sign-off asks for the list's runs to take under 40 s together, so that
gate simulation and mutants stay short. Timings on this machine vary by 15
to 20% between identical runs, so the table gives the sign-off's bench check
of the old and the new testbench started side by side (before: commit
cab5f5c; after: the scheduling changes of commit d96b276, before the new
checks), in seconds by run.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
     - 100 MHz before
     - 100 MHz after
   * - workload
     - 65.37
     - 62.09
     - 57.54
     - 51.14
     - 55.47
     - 44.58
   * - axi
     - 0.08
     - 0.08
     - 0.08
     - 0.08
     - 0.08
     - 0.08
   * - reset_core
     - 0.90
     - 1.07
     - 1.25
     - 1.05
     - 0.97
     - 0.76
   * - reset_axi
     - 0.92
     - 0.65
     - 0.70
     - 0.60
     - 0.84
     - 0.46
   * - reset_both
     - 0.31
     - 0.33
     - 0.46
     - 0.31
     - 0.44
     - 0.22
   * - reset_sweep
     - 2.76
     - 2.38
     - 2.84
     - 2.06
     - 2.21
     - 1.27
   * - tracker
     - 1.30
     - 1.76
     - 1.96
     - 2.01
     - 2.29
     - 1.06
   * - frame_errors
     - 0.40
     - 0.47
     - 0.51
     - 0.33
     - 0.50
     - 0.29
   * - axi_errors
     -
     -
     - 0.09
     - 0.08
     - 0.16
     - 0.07
   * - the sign-off's total
     - 72
     - 69
     - 65
     - 58
     - 63
     - 49

A steadier measure is the count of instructions a workload cycle, over its
first 300,000 cycles: 34.3 thousand before and 30.4 thousand after for
release 1.0, 36.5 and 30.7 thousand for release 1.1. Of the workload's time:

- the design itself, with its clocks and the sign-off's probes, takes 26.5
  thousand instructions a cycle, 39.5 s for the 9.48 million cycles, as a
  stripped testbench with the same build and bare pixel and camera streams
  measured. Most of it is the evaluation of the design's 95 gated clocks;
- the testbench's checking takes about 0.56 thousand a cycle (0.8 s),
  measured with its monitors stubbed out;
- the testbench's scheduling and stimulus took 7.3 thousand a cycle (about
  15 s), mostly processes blocked in ``wait()``, which the simulator resumes
  at every evaluation, and 15 event lists visited at each. They now block on
  one shared event control for the bench's own flags, 3.4 thousand a cycle
  (about 5 s);
- idle cycles: pixels fill 9.44 million of the 9.48 million cycles. The rest
  is the map's readout, every word compared, and the pause after the map
  that the held frame's check needs.

No check or run was dropped: every input and output of the design and every
printed line were hashed in all runs of both releases before and after the
scheduling changes, and were equal. The list stays over 40 s, because the
design's own evaluation of the one map at N = 2 is about 40 s by itself. A
map at N = 1 in the list would halve that, but would lose the carry columns
that sums of two frames reach and change the workload that gives the power
figure, so the list keeps N = 2, and ``make bench-long`` stays outside it.
The new checks of this release add about 40,000 cycles to the list,
mostly in the tracker run. In the whole sign-off of commit 18cf68c, with the
three configurations' checks side by side on a loaded machine, the sign-off
gave 65 s for release 1.0's list (workload 60.2 s, the other runs 0.07 to
2.7 s), 65 s for release 1.1's (workload 63.0 s) and 66 s for the grade's
(workload 59.9 s), against 60, 65 and 56 s in release 1.2's release run
(commit 9c9920a), also three side by side.

Patched RTL
-----------

The release 1.1 patch changed only in its testbench, model and case hunks;
its RTL hunk is the same text. Every RTL file of the patched copy has the
same sha256 before (commit cab5f5c) and after (commit 18cf68c), first 16
digits given:

.. code-block:: text

   c3fc7fa41bcc7415  rtl/acc_ctrl.sv
   c76e50faeb48883e  rtl/accum.sv
   30b866399ce18035  rtl/axi_regs.sv
   07fabfdc649999e4  rtl/bank_capture.sv
   b7016b88d656ae08  rtl/bank_rmw.sv
   aa928393930afd5e  rtl/bank_sram.sv
   30f7372119660a54  rtl/bin_accum.sv
   5f2126b7fe8781bb  rtl/clock_gate.sv
   c17621ffb84eabb6  rtl/core_ctrl.sv
   b0cbec3a00cd838b  rtl/demod_ctrl.sv
   189c6f6bb523e532  rtl/demod_lane.sv
   824e7a7c5b8d0452  rtl/demod_sum.sv
   45cd77afdd45f309  rtl/pda_top.sv
   290d637b6d5235e1  rtl/pix_in.sv
   85e461be59844102  rtl/ref_sram.sv
   db3100b898ff76dc  rtl/reset_sync.sv
   be3cd492693d1347  rtl/sync2.sv
   1e2cda636ae9b450  rtl/tracker.sv
   cf6240c95e9e1509  rtl/trk_in.sv
   43642b912bf7f510  rtl/trk_min.sv
   e5c06e6aaa6b878c  rtl/trk_pe.sv
   03375c35134f61f4  rtl/trk_ref.sv
   ded82eb4e4d3fcc5  rtl/trk_subpix.sv
   0c7089e8178d4660  rtl/trk_window.sv

Not done
--------

- The list still takes more than 40 s, for the reason above.
- The survivors listed as argued were not proved: the sign-off's own proof
  ran out of time on each, and no proof of the project's own was made.
- Four survivors are caught only by ``make bench-long`` or ``make
  bench-full`` (seed 2: 28 and 35; seed 3: 9; seed 6: 12 and 17), which run
  in CI (bench-long) or by hand (bench-full), not in the sign-off's list.
  The held pixel of 0xFFF catches only faults that clear a bit of it.
- The timed status reads and the SWAP sweep depend on the testbench's own
  driver timing (a read takes 8 ``clk`` cycles from its start to
  ``s_axi_rvalid``); each has a guard that fails when its read lands outside
  the cycles it is meant for.
- ``FRAMES`` during ``DEMOD`` keeps the completed counts until the next
  accumulation starts, which "frames counted in the current accumulation"
  does not say; the check of ``FRAMES`` at N = 16 leaves state 3 out for
  that reason.
- The specification does not say what status registers read in bits outside
  their fields (``TRK_RESULT`` bits 21:20 carry the FLAT bits).
- Release 1.0's testbench has no master that offers a write before taking
  the previous response; release 1.1's ``axi_errors`` run has one.
- The carry-column estimate counts faults of the RTL's arrays only, not of
  the netlist, the final adders or the Stokes sum, and its reach over all
  sums is sampled.
