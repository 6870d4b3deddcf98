Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault shown with its
failing case, the fix that the specification now carries, and the test or run
that covers it. Tests are runs of the top-level testbench (``+test=NAME``). The runs outside
the sign-off list take a whole accumulation or more each; ``make bench-long``
and ``make bench-full`` run them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every input registered first, ``stokes_ready`` held high is seen
       one cycle late, so each word is sent twice. ``s_axi_bready`` and
       ``s_axi_rready`` held high repeat a response.
     - serious
     - The three ready inputs only advance their own two-entry output stage.
       All other inputs are registered first.
     - ``workload`` (every word of a map with ready held high, one a cycle
       per lane pair), ``axi``
   * - R2
     - A command sent as a toggle, with one side reset alone, makes a command
       that nobody asked for. A reset can make a crossing flop metastable.
     - serious
     - Every single-bit signal between the domains passes a two-flop
       synchronizer. Commands are one-cycle levels acted on at their rising
       edge, and the receiver ignores edges until its synchronizers refill.
       Sticky status is kept in the core.
     - ``reset_core``, ``reset_axi``, ``reset_sweep``
   * - R3
     - ``axi_rst_n`` in mid-accumulation returns the matrix to its reset
       value, or a half-written matrix is caught at demodulation start.
     - serious
     - The core works only from copies loaded by an apply command.
       ``axi_rst_n`` resets neither the configuration registers nor the
       copies.
     - ``workload`` (AXI reset and matrix writes without apply in
       mid-accumulation), ``config`` (outside the sign-off list)
   * - R4
     - An early ``pix_sof`` leaves bin rows unwritten, so later frames add
       onto stale data. A 17th frame at N = 16 can pass 24 bits.
     - serious
     - The line buffer restarts at every ``pix_sof``. A frame counts only
       when complete. Frame errors drop the accumulation, and a frame of a
       full state is discarded.
     - ``frame_errors``; ``frames`` and ``full_n16`` (outside the sign-off
       list)
   * - R5
     - A swap taking effect at ``trk_sof`` leaves no cycles for the preload.
       After reset the live reference holds power-up data. A cut frame
       leaves a spliced spare.
     - serious
     - Complete flags on both references. The live choice is made at the end
       of a region and refused into an incomplete spare, then the preload
       follows. No shift is sent while the live reference is incomplete.
     - ``tracker``
   * - R6
     - ``axi_clk`` lags ``clk`` by up to 0.46 ns in the chip, so a hold check
       without that lag passes in the block and fails in the chip.
     - serious
     - The constraints give ``axi_clk`` a source latency of 0 to 0.5 ns, and
       hold is repaired against it.
     - Hold at the slow and fast corners in sign-off
   * - R7
     - Two banks and the channel do not fit the first core height, and the
       channel's cells would sit at 72% density.
     - moderate
     - The outline follows from the measured cell area. The floorplan check
       reports the density of each region.
     - Trial synthesis, floorplan check at placement
   * - R8
     - Border minima make the mirror range -32..32. Sums above 2\
       :sup:`23` read as signed give negative products.
     - minor
     - Range corrected. The lane takes the sum as a 25-bit signed operand.
     - Tracker cases on the border in ``workload`` and ``tracker``;
       ``full_n16`` (outside the sign-off list)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cut frame or a core reset restarts the accumulation mid-stream, so
       every later map mixes two accumulations and ``pix_ready`` falls where
       the detector has no gap.
     - serious
     - After ``rst_n`` or a frame error the block discards frames until an
       accumulation boundary (an idle gap or a start command). A gap reached
       with frames missing is an error and drops the accumulation.
     - ``frame_errors``; ``schedule`` (outside the sign-off list)
   * - S2
     - A deferred apply copies whatever the register file holds later, and an
       AXI reset during an apply loads reset values.
     - serious
     - Writes to the configuration registers are refused while an apply is in
       progress, and the registers are reset by ``rst_n`` alone.
     - ``workload``; ``config`` (outside the sign-off list)
   * - S3
     - Moving the patch sends shifts measured against the old patch's
       reference.
     - serious
     - A changed location clears both complete flags when it takes effect, so
       no shift is sent until a reference from the new location is live.
     - ``tracker``
   * - S4
     - A one-side reset turns a toggle command into a false command.
     - serious
     - Commands are one-cycle levels acted on at their rising edge; edges are
       ignored while the receiving synchronizers refill after a reset.
     - ``reset_core``, ``reset_axi``, ``reset_sweep``

Review of the release 1.1 ECO
-----------------------------

The plan for the error responses of release 1.1, made as a functional ECO on
release 1.0's routed database, was reviewed in the same way, with failures
looked for at limits, errors and mode changes. The new response rules
themselves held under either reset, back-to-back and simultaneous requests
and the first access after a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read of ``CMD`` gets SLVERR, because release 1.0's read decode has
       no ``CMD`` item and 0x04 falls into the default arm with the
       unmapped offsets.
     - serious
     - ``CMD`` gets its own read item, which returns 0 with OKAY. The
       default arm means an unmapped offset alone.
     - ``axi_errors``: every word offset, each unmapped group, and accesses
       in the first cycle after each reset
   * - E2
     - Release 1.0's final database has a filler in every free site, so new
       cells need fillers removed, and the frozen placement check fails.
     - serious
     - The ECO starts from release 1.0's routed database before fill and
       fills after its last route.
     - The ECO's frozen check: cells moved 0, removed 0 (runs/013)
   * - E3
     - The new ``s_axi_rresp[1]`` flop is a new sink of the ``axi_clk`` tree,
       and on an arbitrary leaf its insertion delay differs from the other
       AXI port registers.
     - serious
     - The flop joins a leaf net of ``axi_clk`` that clocks registers alone,
       and the frozen table names it as the tree's one new sink. Slew and
       port skew are measured again. Every leaf of the response registers
       already carries Liberty's limit of eight loads, so the nearest leaf
       with room is taken.
     - Frozen clock tree with one exception, port skew and clock slew of the
       ECO's sign-off, ``make report-clocks`` on its layout (runs/013)
   * - E4
     - A configuration copied from release 1.0's names release 1.0's design,
       so ``rtl`` fails on the new response bits and release 1.0's bench
       fails on the ECO's netlist.
     - serious
     - The ECO's configuration has its own design description, naming the
       patched RTL, model and tests, which the build applies before
       sign-off. The constant-output entry narrows to ``s_axi_rresp[0]``.
     - ``rtl`` and ``equiv`` of the ECO proving every point; the patched
       bench, coverage and mutants in its sign-off and in CI
   * - E5
     - Hold repaired after the incremental route splits routed nets and
       leaves the new buffers unrouted, which opens nets at LVS and
       extraction, and the slice check then reads a database that is not
       the final one.
     - serious
     - Hold is repaired on the placed edit before the incremental route,
       checked again on extracted wires, and any further repair is routed
       again. Fill, the slice check and sign-off follow the last route.
     - The ECO's routing and LVS checks, hold in both modes at the fast
       corner, and ``make check-slices`` on its final layout (runs/013)

Review of the release 1.2 speed grade
-------------------------------------

The plan for the 100 MHz speed grade of release 1.2, a new layout of release
1.1's function in release 1.0's footprint, was reviewed with its locked
limits and release 1.0's measured slacks, with failures looked for against
the budgets and at mode changes. The review found sound the bank read's
deficit at 10.0 ns (-0.18 ns), hold at the capture rows with the offset,
every port budget at 10.0 ns, both crossing directions with the ``axi_clk``
lag, shift mode, the macros' pulse width, the outline and every locked
limit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A delay cell placed on a capture row's leaf net drives the leaf's
       eight flops (34 to 51 fF) itself and gives 145 to 220 ps of clock
       slew at the typical corner, over sign-off's limit of 150 ps.
     - serious
     - The delay cells stand ahead of each capture row's leaf buffer, which
       still drives the flops.
     - Clock slew in the grade's sign-off. ``make report-clocks``, which
       reads the slew at every clock pin in both modes at the slow, typical
       and fast corners and holds registers, memories and clock gates to
       150 ps, and ``make report-clocks-slew-fails``, which turns one
       capture leaf buffer into a delay cell and must fail
   * - G2
     - ``u_cap3.cap_q[28]`` ends chain 5 in release 1.0 and drives
       ``scan_out[5]``, so in functional mode it is a port register. Its
       clock already sits 0.042 ns above the mean, and an offset of 0.60 ns
       puts it 0.62 ns off, past the port skew limit of 0.5 ns.
     - moderate
     - No capture flop may end a chain. The stitch step turns each chain's
       loop until both its ends are other flops. The offset is derived with
       its lower bound of 0.19 ns.
     - Port skew in the grade's sign-off, and the scan flush through every
       chain (``make check-scan``) on the grade's final layout
   * - G3
     - The capture rows also feed both lanes' ``op_sum_q`` through the half
       select (+5.75 ns at 11.43 ns), not only the old-word register and the
       scan chain.
     - minor
     - The plan names the path among the rows' loads. The offset still
       costs it no setup.
     - The capture rows' fan-out slack with and without the offset
       (runs/015-grade-capture-offset.rst)
   * - G4
     - The fixed outline leaves 2.6% of cell area (about 18,000 um2) under
       the floorplan check's 55%, and synthesis for 10.0 ns, sizing and the
       offset's cells all draw on it.
     - minor
     - The budget is stated. Synthesis keeps release 1.0's settings, and the
       grade's closure record (runs/016-grade-closure.rst) gives the area at
       each stage.
     - Utilization in ``make check-floorplan`` on the grade's layouts, and
       the grade's sign-off goal of at most 732,700 um2 of cells
   * - G5
     - The plan places the subpixel unit beside the minimum to close its
       path, but release 1.0's settings already place it there, so that
       lever is spent.
     - minor
     - The subpixel path is closed by synthesis for 10.0 ns, sizing and
       repair.
     - Setup slack at the slow corner in the grade's sign-off, and the worst
       paths by class in runs/014-grade-first-layout.rst and
       runs/016-grade-closure.rst
   * - G6
     - The memory input margins are quoted at 11.43 ns (6.7 and 2.8 ns). At
       10.0 ns they are 5.25 ns at the bank macros and 1.39 ns at the
       reference macros.
     - minor
     - Corrected.
     - None needed
   * - G7
     - Sign-off's frozen comparison of pins skips supply pins, so the
       TopMetal1 supply pins of the footprint would be held equal only
       because the grid script is shared.
     - minor
     - A check of the project's own compares the grade's LEF with release
       1.0's, supply pins included.
     - ``make check-footprint``, which ``make grade-signoff`` runs, and
       ``make check-footprint-fails``, in which a LEF with one pin moved and
       one with a VDD strap moved must each fail

Specification gaps shown by mutant survivors
--------------------------------------------

Release 1.2.1 answered the survivors of the sign-off's mutant draws with
seeds 1 to 6 on release 1.0's RTL and on release 1.1's patched copy
(runs/017-testbench-draws.rst); seeds 4 to 6 were held out until the tests
of seeds 1 to 3 were final. Where a survivor changed only what the
specification left unstated, the specification now states what the ports
show, as the released RTL does it, and a test checks it. Three of the rows
close points that release 1.1's draws had left open. The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A range check that read a bit outside its field (a write of 0x21 to
       ``NFRAMES`` refused) would pass, since the specification did not say
       whether such bits count.
     - minor
     - A write takes only the bits of its register's fields, in the range
       check and in the value stored (Register map).
     - ``+test=axi``: accepted and refused writes with bits set outside the
       fields of every writable register
   * - M2
     - ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` were not
       specified while their valid is low, nor after ``axi_rst_n``, so a
       slave that changed them there would pass.
     - minor
     - The response outputs hold the last response between responses and
       are cleared by ``axi_rst_n`` at once (AXI4-Lite slave, AXI slave in
       reset).
     - The bench's AXI monitor in every run, and a check 0.5 ns after each
       fall of ``axi_rst_n``
   * - M3
     - What ``axi_rst_n`` does to an access in progress, a response waiting
       on the port and a half-accepted write was not specified.
     - minor
     - Each is dropped and never answered after the release. A
       configuration write takes effect at the edge that raises its
       response (AXI slave in reset).
     - ``+test=reset_axi``: a held response, a cut write and a cut read,
       each followed by a fresh access
   * - M4
     - A ``CMD`` write whose response has just been raised when
       ``axi_rst_n`` falls could reach the core or not; a command level kept
       through the reset survived (seed 2).
     - minor
     - The command reaches the core if a ``clk`` edge comes between the
       response and the reset, and is lost otherwise (AXI slave in reset).
     - ``+test=reset_sweep``: each command's outcome at every offset of the
       reset
   * - M5
     - STATUS.LIVE_SEL after ``rst_n`` was not specified, and the bench
       learned its sense at the first read, so a live selection kept through
       the reset survived (seed 1).
     - minor
     - LIVE_SEL is 0 after ``rst_n`` (Resets).
     - ``+test=tracker`` and ``+test=reset_core``
   * - M6
     - The cycle at which ``pix_ready`` rises after ``rst_n`` was not
       specified, nor the block's function with ``scan_mode`` high and
       ``scan_en`` low, so a reset synchronizer without its scan bypass
       survived (seed 2).
     - minor
     - ``pix_ready`` rises at the third ``clk`` edge after the release, and
       at the first with ``scan_mode`` high and ``scan_en`` low (Resets,
       Scan).
     - ``+test=reset_core``, with the release in both modes
   * - M7
     - "About four AXI cycles late" gave the status reads no figure to
       check, so a status field shown one cycle early, or SENT changing
       ahead of the rest of ``TRK_RESULT``, survived (seeds 1 and 3).
     - minor
     - A window for each multi-bit status field: the earlier value up to 7
       cycles after the core's change, the new one from 10, never a mix.
       The two cycles between are free on purpose, with the reason stated
       (Status timing).
     - ``+test=tracker``: timed reads of ``TRK_RESULT`` 2 to 13 cycles after
       each result; ``+test=workload``: timed reads of ``DISCARDS``,
       ``FRAMES`` and, with its cycle 0 stated after a held-out draw (seed
       6), ``MAPS``
   * - M8
     - The list's one map ran with ``stokes_ready`` high throughout, so the
       output stage's spare entry was never used, and a stage that dropped
       its word survived (seed 1). A pause would have changed the
       demodulation time, which the specification did not bound.
     - minor
     - With two lanes, a pause of up to 8 cycles in mid-map keeps the map
       at 32,767 cycles (Stokes stream).
     - ``+test=workload``: an 8-cycle pause at word 8,192, with every word
       and the map's cycle count checked
   * - M9
     - A slave that answers a write one ``axi_clk`` cycle sooner after a
       command survived (seed 2); the specification did not say whether
       the handshake's latency is fixed.
     - minor
     - Stated as free on purpose: a master must wait for each handshake
       (AXI4-Lite slave).
     - None: the mutant stays listed with that reason
   * - M10
     - What each ``CMD`` write of a back-to-back sequence does was not
       stated; a slave that skipped its wait after APPLY and SWAP survived
       a held-out draw (seed 6), changing only timing.
     - minor
     - Each write gets its own response and acts in order as it would
       alone; two SWAPs before a region's end make one swap (Requests that
       meet). The wait itself stays free (row M9).
     - ``+test=axi``: SWAP, SWAP, APPLY and SWAP back to back, then a
       region
   * - M11
     - The specification did not say that a Stokes word keeps its outputs
       while ``stokes_ready`` is low, nor what a pause in a map's last words
       does; a stage that took the spare entry's last flag early survived
       a held-out draw (seed 6).
     - minor
     - The three outputs hold while ``stokes_valid`` is high and
       ``stokes_ready`` low, and a pause in the last words holds them back
       by at most its length (Stokes stream).
     - ``+test=workload``: a 7-cycle pause with the map's last two words
       waiting, and every held word compared cycle by cycle

Review of the release 1.3 four-lane derivative
----------------------------------------------

The plan for the four-lane derivative of release 1.3, a new layout of release
1.1's function with ``LANES`` = 4 in an outline of its own, was reviewed
with its draft limits, the whole plan and the released project, with
failures looked for in ordinary operation, at limits and mode changes, and
against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The released make files pass make's own lane count (2 unless set) to
       synthesis, the equivalence reference, the four-state check and the
       slice check. A derivative build that leaves it at 2 gives a two-lane
       netlist that the placed equivalence proof, the four-state check, the
       slice check and gate simulation all pass, since the testbench reads
       the lane count from ``ID``. Only the sign-off's equivalence against
       the copy's default of 4 fails, after a whole layout.
     - serious
     - The derivative's make include gives the lane count once, on the
       command line of every sub-make. Synthesis, the reference and the two
       checks first run a guard that stops when make's lane count differs
       from the ``LANES`` default in the top's RTL.
     - ``make lanes4-guard-fails``, which leaves the count at 2 and must
       stop; synthesis reporting four lanes; ``equiv`` and ``rtl`` of the
       derivative's sign-off (runs/018)
   * - L2
     - Release 1.0's channel holds about 168,700 um2 of cells (58.5%).
       Two more lanes add about 66,000 um2, and an outline at 1.6:1 makes
       the channel only about 20 um taller, so it would reach about 73%
       against the floorplan check's 65%.
     - serious
     - The channel's height is derived first, from its cells at 65%, and
       the width from 53% utilization. Outside 1.55:1 to 1.65:1 the east
       lanes' multipliers would move to a widened east strip.
     - The floorplan check's densities by region on the placed and routed
       layouts; the outline's derivation (PDA design plan, Release 1.3);
       the aspect ratio of the final layout, 1.622:1
   * - L3
     - The floorplan script finds lanes by ``^u_accum\.u_lane_``, but at
       four lanes lanes 2 and 3 stand under ``gen_upper``. The register
       file's band then counts half of the 288 matrix shadows and the
       channel's estimate misses about 80,000 um2.
     - serious
     - A shared flow script may change where the released final DEFs stay
       byte-equal. Every pattern that finds lanes by name finds all four.
     - ``make check-released``, which compares the three released final
       DEFs with their sha256 and is seen to fail with
       ``make check-released-fails``; the floorplan's printed band and
       channel areas at four lanes; zero overflow at the end of global
       routing
   * - L4
     - The clock check runs in every configuration's own checks. Held to
       150 ps at every tree pin, it would fail releases 1.0 to 1.2 on their
       ``axi_clk`` balancing chain, whose last ``sg13g2_buf_2`` drives five
       ``sg13g2_buf_8`` with 0.32 ns of slew at the slow corner.
     - serious
     - The check reads the limit from the mode's constraints
       (``set_max_transition -clock_path``) and holds every tree pin to it
       only where they set one. Releases 1.0 to 1.2 set none and keep the
       check of the clock pins of registers, memories and clock gates.
     - ``make report-clocks`` on the derivative's final layout at three
       corners in both modes; ``make report-clocks-tree-fails``, which
       reads release 1.0's layout with the derivative's constraints and
       must fail on the balancing chain; the released configurations' own
       checks
   * - L5
     - The size estimate used a trial synthesis from before the lanes'
       carry-save form, low by about 1,000 cells and 11,000 um2.
     - minor
     - Redone from a four-lane synthesis of the current RTL (35,811 cells,
       604,946 um2), about 787,000 um2 at the end of the flow, a planned
       size of 36,000 cells and a die of at most 3,680,000 um2.
     - The derivative's synthesis (35,825 cells) and final cell area in
       runs/018
   * - L6
     - Zero overflow at the first global route was not supported by the
       record: release 1.0's first route overflows by one track, and the
       100 MHz grade reached zero only by giving reserves back.
     - minor
     - Global routing must end at zero with release 1.0's adjustments.
       The first route's overflow is recorded and aimed at zero.
     - The routing stage's overflow in each round (runs/018)
   * - L7
     - The lane fault estimate maps lane ``l`` to banks ``l`` and
       ``l + 2``, the two-lane mapping, so a figure for the derivative
       would be wrong.
     - minor
     - The estimate takes the lane count (``--lanes 4``) and maps lane
       ``k`` to bank ``k``.
     - The estimate's printed mapping (runs/018)

Review of the release 1.3.1, 1.4 and 1.4.1 plan
-----------------------------------------------

The plan for the derivative's test gaps (release 1.3.1), the spare-cell base
(release 1.4) and the metal-only change on it (release 1.4.1) was reviewed
with the whole plan, the locked limits and the released project, with
failures looked for in ordinary operation, at limits, errors and mode
changes, and against the budgets. Release 1.3.1 was found sound. The rows
P1 to P3, P8 and P10 bear on release 1.4.1, the others on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the mirror's output registers puts the new logic by the east
       pins, about 1,600 um from ``border_q`` in the west strip, with a new
       net along the whole channel. Withholding at ``send_q`` instead loses
       the fact that a result would have been sent by cycle 10, so
       ``ERROR`` would show BORDER before ``TRK_RESULT`` changes, unless a
       second flop on ``clk`` is counted.
     - serious
     - The result is withheld at ``send_q``'s load in the west strip, with a
       new ``withheld_q`` loaded in the same cycle, and the sticky bit is set
       at ``step_q[4]`` with ``TRK_RESULT``. Two spare flops on ``clk``.
     - The patched testbench's check of withheld border results at the
       ports, in ``TRK_RESULT`` and in ``ERROR`` within the same status
       window; the definition file uses no spare in the east strip
       (runs/021)
   * - P2
     - The ECO's route destroys the whole wire of every net whose pins
       change, and Metal5 is a free signal layer over the cells. A touched
       net that crossed on Metal5 loses its Via4 and Metal5 shapes, the
       frozen layers fail and those masks change, and rerouted on Metal3
       alone a long net can pass a small driver's load limit. The released
       ECO stage also moved untouched neighbours.
     - serious
     - The ECO stage refuses, before any routing, to change a net that has a
       wire on Via4 or above, and a long path is tapped elsewhere. The
       changed nets are routed alone, with every other net held as special
       wiring.
     - The refusal, seen on the first mapping (the sticky bit's scan net and
       the read select of ``ERROR``); the frozen table's layers Via4,
       Metal5, TopVia1 and TopMetal1 and its base layers; ``nets_rerouted``;
       the mask list; the electrical checks (runs/021)
   * - P3
     - The spare report fails when a spare gate drives a net, and it runs on
       the ECO's final layout, where the used spares drive nets, so the
       ECO's ``make signoff`` could not pass.
     - serious
     - On an ECO's layout the report reads the ECO's definition file: the
       unused spares are held to the tie rule, and each used spare must be
       wired as the file says.
     - The report on both final layouts, and ``make
       eco2-check-spares-fails``, which swaps the data inputs of a used
       multiplexer and fails on both pins
   * - P4
     - The stitch stage removes every buffer and tie cell whose output drives
       nothing. Spare buffers and ties made before it would vanish without a
       message, and a report that checks only connections would still pass.
     - serious
     - The spare gates and their ties are created after that removal, in the
       same stage, so the released layouts keep their cleanup. The spare
       report fails when a kind's count falls below the plan's.
     - The spare report's counts by kind on the base's final layout;
       ``make check-released`` (the four released final DEFs byte-equal)
   * - P5
     - A stitched spare flop can end a chain, and a later change may make it
       a synchronizer's first stage, which would then drive ``scan_out`` as a
       port register. The checks find first stages only by name.
     - minor
     - The spare flops are listed in ``chain_inner_patterns``, so the stitch
       keeps them off both ends of every chain.
     - The chain trace of the scan flush on the base's final layout (every
       chain from ``scan_in`` to ``scan_out``, spare flops included)
   * - P6
     - The released-DEF comparison held only releases 1.0 to 1.2, so a
       shared script change for the spares could alter the derivative's
       final DEF unseen.
     - minor
     - The derivative's sha256 joined the comparison in release 1.3.1,
       before any shared script changed.
     - ``make check-released`` in ``make signoff``
   * - P7
     - Zero overflow at the first global route in release 1.0's outline is
       not supported: release 1.0's first route overflows by 1, the grade's
       by 6.
     - minor
     - Global routing ends at zero with release 1.0's adjustments and no
       reserve given back; the first route's overflow is recorded and aimed
       at zero.
     - The routing stage's overflow in each round (runs/020): 7 at the first
       route, 5 after repair, 0 in the second round
   * - P8
     - The new status bit from ``clk`` to ``axi_clk`` needs about 0.45 ns
       more hold delay at the fast corner against the 0.5 ns lag of
       ``axi_clk`` (slack about -0.33 ns), two ``sg13g2_dlygate4sd3_1``,
       while a cluster held one and the estimate counted none.
     - minor
     - The clusters over the AXI slave carry a second delay cell, at least
       four there, and the estimate counts two delay cells and 50 to 70
       nets.
     - Hold at the fast corner in both modes in the ECO's sign-off
       (runs/021)
   * - P9
     - The plan named ``sg13g2_sdfrbp_1`` (68.9 um2 with an unused Q_N),
       while the design's scan flop is ``sg13g2_sdfrbpq_1`` (63.5 um2), and
       a 200 um pitch over the strips takes nearer 45 clusters than 35.
     - minor
     - ``sg13g2_sdfrbpq_1``; 35 to 45 clusters of 7,000 to 9,100 um2.
     - The spare report's counts and area (38 clusters, 8,508 um2); the
       floorplan check's utilization
   * - P10
     - Adding the ECO's mutants beside release 1.1's would take CI past 20
       minutes.
     - minor
     - The ECO's mutants take the place of release 1.1's in CI, since its
       copy holds release 1.1's RTL with the change. ``make signoff`` runs
       every configuration's mutants.
     - CI's measured time in the README

Review of the release 1.5 plan
------------------------------

The mends of the AXI slave under ``axi_rst_n`` (plan, Clocks and resets and
Release 1.5) were reviewed with the requirements, the plan, the interface
specification and the change to the RTL of both copies, by tracing writes
cut at each edge cycle by cycle. No fault was found in the RTL. The rows are
faults of the documents and one change of timing that a read can see.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The Resets row of ``axi_rst_n`` said that it clears the command path
       and that every access without a taken response is dropped, while a
       START decided at its response edge, with ``axi_rst_n`` falling 2 ns
       later, still starts an accumulation. "In every case" a register ends
       old or written ignored ``rst_n`` in the same interval.
     - minor
     - The row says that a decided write still takes effect, an access
       without a taken response gets no response, and the rule for the
       register holds with ``rst_n`` high.
     - The testbench's reset runs on both copies, and the timed cuts of
       CMD after the response edge (runs/022)
   * - R2
     - The list of how earlier releases differ left out that they lose a
       raised command when ``axi_rst_n`` falls in its response cycle, and
       that they load a configuration register one edge earlier.
     - minor
     - Speed grades lists both, and the clear-mask item names release 1.4.1
       as the release that clears the bits.
     - The timed cuts on release 1.4's layout, which fail (runs/022)
   * - R3
     - A read of NFRAMES whose address is accepted with the write's
       response reads the old value in release 1.5 and the new one before,
       since the register now loads one edge later. No rule covered a read
       that meets a write of the same register.
     - minor
     - Requests that meet gains the row: the read shows the old or the
       written value, and the written one once its address is accepted
       after the response. The hold of the old value is not forwarded,
       since that would add function.
     - The review's trace of the RTL; no run of the testbench reads a
       register in the same cycles as its write
   * - R4
     - The open window was given as one delay, which does not place it:
       it lies between E + L - t_su - d_max and E + L + t_h - d_min, and if
       d_min were below L + t_h it would reach past the response edge.
     - minor
     - The plan gives both bounds, and the specification the figures of
       both layouts at both corners (more than 10 ns before the edge cuts,
       less than 0.3 ns before it is decided), from a timing script.
     - ``make r15-window`` and ``make r15l-window``; the timed cuts from
       11 ns before the edge to 22.8 ns after it, held to the two bounds
       (runs/022)
   * - R5
     - The plan said that the decision flops were the only flops outside
       the AXI reset domain fed by flops it clears, while the held address
       and data load on the ready flops; it said that every single-bit
       signal passes a ``sync2``; and it gave the copies' hold time and the
       gated edge loosely.
     - minor
     - The plan argues that a partly loaded address or data is never
       written, and gives the crossing rule, the copies' hold and edge
       E + 1 exactly.
     - The plan's count of edges (next handshake at E + 3 at the earliest);
       no assertion of it was added to the testbench
