Release 1.3.1: the derivative's test gaps
=========================================

Release 1.3 left three gaps in the four-lane derivative's verification,
because its testbench and cases were locked: no run of the sign-off list
sent a Stokes word from the output stage's spare entry, the list's map
missed 2 of the lanes' carry-column faults that sums of two frames can show,
and only the default mutant draw had been run on the four-lane copy. Release
1.3.1 closes them in the testbench and its cases (PDA design plan, Release
1.3.1). Every RTL file, the flow, the constraints and the four final layouts
are release 1.3's, and each change reaches the patched copies through the
release 1.1 patch, whose RTL hunk stays byte-equal.

The output stage's spare entry
------------------------------

At four lanes a word leaves every cycle. The workload's end pause started
once all but two words had been sent, and ``stokes_ready`` falls a cycle
after the testbench sees that count, so the last word had already left the
FIFO and the spare entry never filled. The sign-off's coverage of release
1.3 listed the lines that only a spare entry reaches:

.. code-block:: text

   build/pda_lanes4/src/rtl/demod_sum.sv:160  demod_sum  elsif  if (spare_valid_q) begin
   build/pda_lanes4/src/rtl/demod_sum.sv:171  demod_sum  if     if (send_valid_q) begin

At four lanes the end pause now starts with three words left, so that the
last two wait in the output stage and the last one in its spare entry. The
pause also lasts 8 cycles at four lanes instead of 7 (below, held-out seed
6). The checks at the ports are the ones the pause already had: every word
equal to the model's and in order, ``stokes_last`` on the last word alone,
the outputs held while ``stokes_ready`` is low, and the map at most the
pause's length behind its rate. The timed read of ``MAPS`` follows the
pause.

.. list-table::
   :header-rows: 1

   * - Four-lane copy
     - Release 1.3
     - Release 1.3.1
   * - Lines covered
     - 895 of 903
     - 903 of 903
   * - Branches covered
     - 357 of 359
     - 359 of 359
   * - Demodulation of the workload's map, with the end pause
     - 16,390 cycles
     - 16,391 cycles (limit 16,400)
   * - Timed ``MAPS`` read
     - 7 cycles after the change
     - 6 cycles after the change

At two lanes the pause and the map are unchanged (32,772 cycles).

The carry columns
-----------------

``scripts/lane_faults.py`` simulates every stuck-at fault of the full
adders in the lanes' carry-save arrays on the workload's map, as the case
file and the testbench's pixel stream give it. At four lanes lane ``k``
multiplies bank ``k`` by column ``k`` of the matrix alone, so a column's
four coefficients must drive its lane's upper carries by themselves. The two
faults that escaped in release 1.3 needed a coefficient whose field bits 10
and 11 are both set (lane 3's carry in column 21) and one in which bits 11
and 12 are not both set (lane 0's sum in column 22). Neither was in the
column that the lane sees.

The case generator now draws each column of case 40 so that every pair of
adjacent bits of the field is set together in one coefficient and not both
set in another, besides setting every bit. A first rule, that every bit is
also cleared in some coefficient, reached both faults too but raised the
escapes at two lanes (268 of 3,330, from 233), so the narrower rule above
was kept. The figures of the default command, release 1.3 against release
1.3.1:

.. list-table::
   :header-rows: 1

   * - ``lane_faults.py``
     - Four lanes, 1.3
     - Four lanes, 1.3.1
     - Two lanes, 1.3
     - Two lanes, 1.3.1
   * - Escapes in columns 20 to 30 that sums at N = 2 can show
     - 2 of 1,848
     - 0 of 1,848
     - 0 of 924
     - 0 of 924
   * - Escapes that sums at N = 2 can show, all below 2^16 of a product
     - 208 of 6,324 (and the 2 above)
     - 241 of 6,324
     - 71 of 3,162
     - 59 of 3,162
   * - Escapes that some sum can show
     - 546 of 6,660
     - 577 of 6,660
     - 233 of 3,330
     - 227 of 3,330
   * - The same, the workload and bench-full's map together (``--full``)
     - 224
     - 257
     - 79
     - 67

At four lanes the faults that change a product by less than 2^16, which
rounding hides unless a word sits on a rounding boundary, rose from 208 to
241 with the new coefficients. No case puts a word on a rounding boundary
on purpose.

The estimate is a model of the array, not a run of the netlist: the map it
simulates is the list's workload, which runs on the RTL and, in gate
simulation, on the synthesized and final netlists.

Mutant draws on the four-lane copy
----------------------------------

Each draw is ``signoff run signoff/pda_lanes4.toml --only mutants --seed
N`` in a folder of its own, on four threads. Seeds 1 to 3 were drawn with
release 1.3's testbench. Seeds 4 to 6 were drawn once each with the
testbench of commit 0974543, which holds the spare entry's pause and the new
case, and their figures were recorded before any survivor was looked at.

.. list-table::
   :header-rows: 1

   * - Seed
     - Testbench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - default
     - release 1.3 (runs/018)
     - 28
     - 19
   * - default
     - record run of commit 70a7092 (below)
     - 28
     - 19
   * - 1
     - release 1.3
     - 29
     - 19
   * - 2
     - release 1.3
     - 29
     - 18
   * - 3
     - release 1.3
     - 27
     - 20
   * - 1
     - after, commit 70a7092
     - 29
     - 19
   * - 2
     - after, commit 70a7092
     - 29
     - 18
   * - 3
     - after, commit 70a7092
     - 27
     - 20
   * - 4, held out
     - commit 0974543, first draw
     - 29
     - 18
   * - 5, held out
     - commit 0974543, first draw
     - 26
     - 19
   * - 6, held out
     - commit 0974543, first draw
     - 25
     - 18
   * - 4, held out
     - after, commit 70a7092
     - 29
     - 18
   * - 5, held out
     - after, commit 70a7092
     - 26
     - 19
   * - 6, held out
     - after, commit 70a7092
     - 25
     - 19

The seed 6 draw stays under the bar of 26 with 25 of 30, as release 1.2.1's
seed 6 draw did at two lanes: of its five survivors over all modules, two
are caught by ``make bench-long``, one changes only what the specification
leaves undefined, one changes no value at the ports (argued), and one needs
64 maps. The draws of seeds 1 to 3 needed no new test in the list: every
survivor is of a kind that release 1.2.1 answered (below).

The "after" figures are not new draws. Each draw's mutated testbench was
built again with the final testbench (commit 70a7092), and every survivor
of the draw and every mutant that the workload had caught were run through
the list again, with the draw's own arguments. A mutant that another run
had caught was run again in that run. The other runs are the same as in
the draws, since only the workload changed.

Survivors and answers
~~~~~~~~~~~~~~~~~~~~~

A survivor is answered by a test from the specification, run in the list
or in ``make bench-long`` or ``make bench-full`` where it needs more
frames or maps than the list can carry, or by a freedom that the
specification states. Mutants that change no value at any port under the
list's stimulus or any other are listed as argued: they were not proved,
and no test can show them. Most have a twin among release 1.2.1's survivors
(runs/017), and the argument is the same. Each failing line below comes
from the draw's mutated testbench built with the final testbench.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw
     - Module and change
     - Answer
   * - 1: 31 (all)
     - ``bin_accum``: ``total_valid_q`` never reset
     - Argued, as release 1.2.1's seed 1 mutant 29: the flop differs only
       until the first ``clk`` edge inside a reset, and what it could load
       then is held in reset or written again before use
   * - 1: 102 (control)
     - ``bank_rmw``: the word address register loads every cycle
     - Argued, as release 1.2.1's seed 1 mutant 102: the row and column it
       loads change only with a bin total, at least 16 cycles apart
   * - 2: 29 (all)
     - ``pix_in``: bit 6 of the pixel parked when ``pix_ready`` falls
       inverted
     - Outside the list's reach (a second map). ``make bench-long``'s
       frames run: ``frames: Stokes word 0 (bin 0, I) is 0003e596, expected
       0003e5b6``
   * - 2: 93 (control)
     - ``bank_rmw``: ``busy`` without its pipeline term
     - Argued, as release 1.2.1's seed 2 mutant 93: the last write of the
       accumulation and the first read of the map never share the port
   * - 2: 104 (control)
     - ``axi_regs``: no wait after a command before the next write
     - A freedom stated on purpose (review row M9): the cycles that the
       slave takes to raise a ready or a response are left open
   * - 3: 1 (all)
     - ``demod_lane``: lane 1's low array, bit 25 of one carry term
       inverted
     - Outside every run's reach, as release 1.2.1's seed 3 mutant 1 at
       two lanes: a Stokes value changes only when bank 1's sum has bit 22
       set, which needs five frames of a state, and ``make bench-full``'s
       map at N = 16 passed with this mutant at four lanes
   * - 3: 9 (all)
     - ``axi_regs``: ``FRAMES`` not shown once state 1 holds 16 frames
     - Outside the list's reach (16 frames of a state), as release 1.2.1's
       seed 3 mutant 9. ``make bench-full`` at four lanes: ``full_n16:
       after the 16th frame of state 1: FRAMES: 20 reads 0f0f0f10, expected
       0f0f1010``
   * - 3: 16 (all)
     - ``clock_gate``: line-buffer entry 35's gate clocked on the falling
       edge
     - Argued, as release 1.2.1's seed 3 mutant 16: the gate's enable and
       the entry's data are stable by the falling edge
   * - 4: 2 (all)
     - ``bank_rmw``: the word address register's output inverted in bit 3
     - Argued, as release 1.2.1's seed 4 mutant 2: its one reader takes it
       three cycles after the load, when the turns cancel
   * - 4: 90 (control)
     - ``trk_in``: the patch's far edge in y not compared
     - Argued, as release 1.2.1's seed 4 mutant 90: the sums are read
       before the first pixel below the patch could count
   * - 4: 110 (control)
     - ``acc_ctrl``: state 1's frame count left out of the compare that
       closes an accumulation, so the map closes when the other three
       states hold N frames
     - A gap in the tests: every map was completed by state 3's frame, so
       only state 3's compare was ever decisive. One map checks one state,
       and each map needs four million cycles, so the list keeps the
       workload's; ``make bench-long``'s maps are now completed by states 0,
       2 and 1. Failing line there: ``schedule: Stokes word fff5fb1f with
       no map due``
   * - 5: 2 (all)
     - ``demod_sum``: the map counter's bit 7 never set
     - Outside every run's reach: ``MAPS`` differs only after 128 maps
   * - 5: 9 (all)
     - ``demod_lane``: lane 2's low array, bit 0 of one carry term stuck
       at 1, which adds 2 to each of lane 2's products
     - Outside the list's reach: rounding hides a change of 2 unless a word
       lies within 2 of a rounding boundary, and none of the workload's
       does. ``make bench-long``'s maps catch it: ``schedule: Stokes word 0
       (bin 0, I) is fff95847, expected fff95846``
   * - 5: 14 (all)
     - ``bank_rmw``: one pipeline term of ``busy`` inverted
     - Argued, as release 1.2.1's seed 5 mutant 13
   * - 5: 16, 6: 13 (all)
     - ``trk_window``: ``line_q`` never reset
     - A freedom stated on purpose: the first region after ``rst_n``, the
       only one that sees the unreset taps, is never sent, and its X, Y
       and BORDER bits are undefined (Tracker, in the specification)
   * - 5: 93 (control)
     - ``trk_subpix``: the FLAT bits of ``TRK_RESULT`` never updated
     - Argued, as release 1.2.1's seed 5 mutant 93: off the border the
       divisor is never 0, so FLAT is always 0
   * - 6: 12 (all)
     - ``acc_ctrl``: ``binning_q`` never reset
     - Outside the list's reach (a whole frame after ``rst_n``). ``make
       bench-long``'s frames run: ``frames: frame after rst_n: FRAMES: 20
       reads 00000001, expected 00000000``
   * - 6: 15 (all)
     - ``sync2``: the first stage of ``MAPS`` bit 6's synchronizer stuck
       at 0
     - Outside every run's reach: bit 6 rises after 64 maps
   * - 6: 17 (all)
     - ``pix_in``: bit 5 of the parked pixel stuck at 0
     - Outside the list's reach (a second map). ``make bench-long``'s
       frames run: ``frames: Stokes word 0 (bin 0, I) is 0003e5a6,
       expected 0003e5b6``
   * - 6: 22 (all)
     - ``trk_min``: ``done_sad_q`` never reset
     - Argued, as release 1.2.1's seed 6 mutant 22: its input is held at 0
       in reset, so it clears at the reset's first clock edge
   * - 6: 100 (control)
     - ``demod_sum``: the spare entry's last flag turned over in every
       cycle that it is held
     - Caught in the list: at four lanes the end pause held the last word
       in the spare entry for an odd count of cycles, which hid the turn.
       The pause now lasts 8 cycles there: ``workload: stokes_last is 0 on
       word 16383``
   * - 6: 110 (control)
     - ``axi_regs``: APPLY and SWAP writes start no wait before the next
       write
     - A freedom stated on purpose (review row M9)

Release 1.0 and release 1.1 draws with the new testbench
--------------------------------------------------------

At two lanes only the workload changes: case 40's coefficients and sums,
and so the map's words. The pause, the rate check and every other run are
as in release 1.3. A draw of runs/017-testbench-draws.rst (the default
draw and seeds 1 to 6, on release 1.0's RTL and on release 1.1's patched
copy) is checked as the four-lane draws above: its mutated testbench is
built again with the new testbench, and every survivor and every mutant
that a run had caught are run again in that run (survivors through the
whole list).

The default draws are the sign-off's own: 28 of 30 and 19 of 20 on both
RTLs in the record and release runs below, as in release 1.3. Of the twelve
draws of seeds 1 to 6, four were checked before this record was written,
with the testbench of commit 0974543, whose list at two lanes is the final
one's (the later commit changes the four-lane pause and the maps of ``make
bench-long`` alone). Every verdict stayed as runs/017 gives it after its
answers:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - runs/017, after the answers
   * - seed 3, release 1.0's RTL
     - 27 of 30
     - 20 of 20
     - 27, 20
   * - seed 1, release 1.1's patched copy
     - 29 of 30
     - 19 of 20
     - 29, 19
   * - seed 2, release 1.1's patched copy
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - seed 4, release 1.1's patched copy
     - 29 of 30
     - 19 of 20
     - 29, 19 (28 and 18 as first drawn)

The seed 3 draw on release 1.1's copy was still running, and the seed 5 and
6 draws on both RTLs and seeds 1, 2 and 4 on release 1.0's RTL were not
rerun with the new testbench, for lack of machine time beside the two whole
sign-off runs. For those draws "no draw falls" rests on the change being
confined to the workload's map data at two lanes.

The list's time
---------------

The sign-off asks for the list's runs to take under 40 s together. The
record run below gave, with the four configurations' checks side by side
and other runs on the machine, the processor time of each run as the
simulator reports it, in seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Two lanes, release 1.0's RTL
     - Four lanes
   * - workload
     - 71.79
     - 62.64
   * - axi
     - 0.12
     - 0.07
   * - reset_core
     - 1.17
     - 0.72
   * - reset_axi
     - 0.85
     - 0.94
   * - reset_both
     - 0.45
     - 0.36
   * - reset_sweep
     - 2.04
     - 1.61
   * - tracker
     - 1.44
     - 1.97
   * - frame_errors
     - 0.34
     - 0.33
   * - axi_errors
     - (release 1.1 only)
     - 0.08
   * - the sign-off's total, wall time
     - 78
     - 69

The workload simulates 108.4 ms, 9.49 million cycles of ``clk``, at both
lane counts. Nine whole frames fill 9.44 million of them: eight make the
map at N = 2, and one, of state 0 at 4,095, must be discarded and counted
in ``DISCARDS``. The rest is the map's readout and the held frame's check
after it. Each frame serves a check and a frame cannot be shorter, so no
cycle of the workload was cut, and the other runs take about 6 s
together. The list stays over 40 s, as in release 1.2.1 (runs/017, where
the design's own evaluation of the map was measured at about 40 s of the
workload on an idle machine). The changes of this release add one cycle
to the list, the four-lane pause's eighth, and the new frame orders are in
``make bench-long`` alone.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
70a7092 beside the locked limits rebuilt the four layouts and signed them
off side by side in 83 minutes, with other runs on the machine:

.. code-block:: text

   SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pda_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pda_lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pda_100: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed      (each of release 1.0, release 1.1, the derivative)
   own-checks: 8 passed, 0 failed      (the grade)
   released: build/pda_lanes4/final/pda_top.def sha256 88e51bfc... as released
   RELEASED PASS: every released final DEF is byte-equal

The record changed the derivative's demodulation time (16,390 to 16,391
cycles) and the power of each configuration by less than 0.02% (the new
map's coefficients toggle the lanes differently), and nothing else. The
release bars then passed from a clean checkout of commit 6c62521, which
adds that record, in 111 minutes with other runs on the machine:

.. code-block:: text

   SIGNOFF PASS pda_lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pda_100: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed      (each configuration)
   own-checks: 7, 7, 7 and 8 passed, 0 failed
   RELEASED PASS: every released final DEF is byte-equal

With the new frame orders, ``make bench-long`` (config, frames and
schedule) passed on release 1.0's RTL, the same runs passed by hand on
release 1.1's patched copy, and they and ``make bench-full``'s run passed
by hand on the four-lane copy.

``.ci/run`` with an empty HOME in a clean clone of commit b4e28e4 passed
its 20 steps in 18.2 minutes (``ci: 20 passed, 0 failed``), with two other
simulations on the machine for its first six minutes.

Not run or not checked
----------------------

- The after-answer figures of the held-out draws come from rerunning their
  survivors and the workload's catches, not from new draws.
- The carry-column estimate is a model of the array (above); the faults
  that rounding hides are not aimed at.
- Eight of the twelve seed draws of releases 1.0 and 1.1 were not rerun
  with the new testbench (above).
- The survivors listed as argued were not proved, and the seed 3 mutant 1
  at four lanes is caught by no run.
- The record and release runs' times (83 and 111 minutes) were taken with
  mutant reruns on the machine beside them.
