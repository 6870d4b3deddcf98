Whole sign-off of the frozen design
===================================

The whole sign-off ran on the layout of the 53% outline (run 005) with the
testbench that catches the mutant survivors, at commit a20382b, with
``--record``. It ended ``SIGNOFF PASS pda: 29 passed``; frozen, rebuilt,
levels, faults and record had nothing to judge. The project's own checks
(``make own-checks``) then passed on the same final layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 559 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 1515 s
   figures: ... power_mw=24.492 period_ns=11.43 setup_slack_ns=1.2868 hold_slack_ns=0.11725 ...
   SIGNOFF PASS pda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, slow / typical / fast (ns)
     - 1.287 / 2.986 / 3.216
     - 10.630 / 14.359 / 16.471
   * - Hold slack, slow / typical / fast (ns)
     - 0.376 / 0.229 / 0.117
     - 0.376 / 0.229 / 0.117
   * - Setup and hold TNS (ns)
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis / in the final layout (tree and repair in, fill out)
     - 29,853 / 37,800
   * - Standard-cell area, utilization by the plan's definition
     - 705,243 um2, 52.9%
   * - Die
     - 2,361.12 x 1,481.76 um, 3,498,613 um2
   * - Power on the workload (typical corner)
     - 24.49 mW (internal 19.43, switching 5.05, leakage 0.02; clock 5.93,
       memories 1.39)
   * - Static IR drop, VDD / VSS
     - 0.187% (2.24 mV) / 0.183% (2.19 mV)
   * - Clock skew, port skew, clock slew at registers
     - 0.156 ns, 0.069 ns, 55 ps
   * - Router violations, antenna nets, DRC markers, LVS faults
     - 0, 0, 0, 0
   * - Coverage, lines / branches
     - 98.8% / 98.9%
   * - Mutants caught, all / control
     - 28 of 30 (93%) / 19 of 20 (95%)
   * - Demodulation of a map, tracker latency
     - 32,767 cycles, 10 cycles

What this run did not check, as its notes say: the kit's extra DRC rules
(left out above 10,000 cells) and the density rules, since no metal fill is
drawn; the insides of the memories, which are the kit's black boxes; glitch
power; and 108 of 21,068 compare points of the final netlist against the
RTL, in the lanes' multiplier, which rest on 20,000 random cycles instead of
a proof. The stricter antenna deck of the kit's notes, meant for abstracts without
antenna figures, was not run; the kit's memory LEFs carry theirs, which the
antenna check reads.

Clock trees
-----------

``make report-clocks`` on the same layout, with the source latency of
``axi_clk`` set to zero, reads the insertion delay at every register and
macro clock pin:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Pins
     - Min / mean / max (ns)
     - Skew (ns)
   * - clk, slow
     - 5,768
     - 1.179 / 1.279 / 1.361
     - 0.182
   * - clk, fast
     - 5,768
     - 0.531 / 0.593 / 0.652
     - 0.121
   * - axi_clk, slow
     - 701
     - 1.331 / 1.352 / 1.392
     - 0.061
   * - axi_clk, fast
     - 701
     - 0.567 / 0.576 / 0.591
     - 0.024

The AXI tree's mean arrival lies 0.074 ns after the core tree's at the slow
corner and 0.017 ns before it at the fast corner.

Mutant survivors
----------------

Before this run the testbench caught 24 of 30 mutants over all modules. It
now runs the workload at N = 2, so the bank read-modify-write is checked,
and checks the outputs half a nanosecond after each reset falls, the spare's
complete flag after a cut region, low-contrast tracker patches, each error
bit's clear and idle gaps of exactly IDLE - 1 and IDLE cycles. Three mutants
survive, and none changes a value at the ports:

- ``u_accum.u_bin_accum.total_valid_q`` never reset: it differs only between
  ``rst_n`` falling and the next clock edge, while everything it feeds is in
  reset, and the data it could load is rewritten before any later use.
- ``u_tracker.u_window.line_q`` never reset: results use only taps loaded by
  the preload after a region. The first region after reset has none, and
  its result is never sent and not defined by the specification.
- ``u_accum.u_pix_in.idle_seen_q`` stuck at 0: one idle stretch gives repeated
  gap pulses instead of one, but after the first the block is already in an
  empty accumulation with no frame in progress, and only a transfer, which
  ends the stretch, could change that.
