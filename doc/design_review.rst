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
