PDA interface
=============

The polarimetric demodulating accumulator (PDA) is a hard macro with two
synchronous clocks, a detector input stream, a tracker camera stream, a Stokes
output stream, a mirror shift output and an AXI4-Lite slave. This page gives
what is seen at the ports and in the registers. It is the reference for the
testbench and the reference model. The internal structure is in the design
plan (doc/plan.rst).

Conventions
-----------

Every port is sampled or driven on the rising edge of its clock. A transfer on
a valid/ready link takes place in a cycle in which both valid and ready are
high at the clock edge. Cycle counts are in ``clk`` cycles unless they say
otherwise, and they hold in both speed grades. Numbers are unsigned unless
they say signed, and signed numbers are in two's complement.

Speed grades
------------

The block is made in two speed grades, and both have the function that this
page specifies. Releases 1.0 and 1.1 are the 87.5 MHz grade, and release 1.2
is the 100 MHz grade. Release 1.0 differs from the later releases only in
its AXI responses (AXI4-Lite slave).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 87.5 MHz grade
     - 100 MHz grade
   * - ``clk`` period
     - 11.43 ns
     - 10.0 ns
   * - ``axi_clk`` period
     - 22.86 ns (43.75 MHz)
     - 20.0 ns (50 MHz)
   * - Tracker latency of 10 cycles
     - 114.3 ns
     - 100 ns

The lag of ``axi_clk`` behind ``clk`` (0 to 0.5 ns), the shift clock (40 ns)
and every count of cycles, such as the demodulation time of a map and the
minimum length of a reset, are the same in both grades. The budgets of the
streams are times taken by the neighbours' logic, which does not get faster
with the clock. They keep their nanoseconds and leave the block less of the
period (2.6 ns instead of 4.0 at the pixel input). The AXI4-Lite budgets, and
those of the scan ports in functional mode, are half their clock's period and
scale with it (Port timing). The detector's gap between accumulations is a
time as well, so the upper bound of ``IDLE`` in cycles grows with the clock
(Detector stream and accumulation). Nothing else at the ports differs.

Release 1.3 adds a four-lane derivative of the 87.5 MHz grade, with release
1.1's function and the figures of the 87.5 MHz grade above. Its ``ID``
register reads 4 in its lanes field, and it demodulates a map in 16,384
cycles, one word every cycle (Stokes stream). Every other count of cycles,
the tracker's latency among them, is the same as in the two-lane releases.

Release 1.4 is a new layout of the 87.5 MHz grade with release 1.1's
function. Release 1.4.1 changes its function in one point: a tracker result
whose minimum lies on the border of the search grid is not sent to the
mirror, and ``ERROR`` bit 5 (BORDER) records each such result (Latency).
Every earlier release and every release of the four-lane derivative send
these results and have no bit 5 in ``ERROR``.

Release 1.5 is made in two new layouts, the 87.5 MHz grade with release
1.4.1's function and the four-lane derivative with release 1.3's function.
Both follow the rules of AXI slave in reset, where the earlier releases
differ as follows:

- A write to a configuration register that ``axi_rst_n`` cuts in the last
  few hundred picoseconds before the edge of its response can leave the
  register holding 0 or a mix of its old and written bits, and a write to
  ``CMD`` cut at the ``clk`` edge that samples it can deliver some of its
  commands and not the others.
- A write to ``CMD`` or ``ERROR`` whose response has been raised is lost if
  ``axi_rst_n`` falls in the ``clk`` cycle in which the response is raised,
  and reaches the core if a rising edge of ``clk`` comes first.
- In releases 1.0 to 1.4 and in the derivative's releases 1.3 and 1.3.1, a
  write to ``ERROR`` that has reached the core can still clear nothing when
  ``axi_rst_n`` falls within about three ``clk`` cycles of its response.
  Release 1.4.1 clears the bits.
- A configuration register takes the written value at the edge at which the
  response is raised, one ``axi_clk`` edge earlier than in release 1.5.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 87.5 MHz or 100 MHz by speed grade.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, the divide-by-two of ``clk``. It rises with
       every other rising edge of ``clk``, 0 to 0.5 ns after it at the ports.
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asserted asynchronously.
   * - ``pix_valid``
     - in
     - 1
     - clk
     - Detector pixel valid.
   * - ``pix_sof``
     - in
     - 1
     - clk
     - First pixel of a detector frame.
   * - ``pix_state``
     - in
     - 2
     - clk
     - Modulator state of the frame, valid with ``pix_sof``.
   * - ``pix_data``
     - in
     - 12
     - clk
     - Pixel value, 0 to 4,095.
   * - ``pix_ready``
     - out
     - 1
     - clk
     - The block accepts a pixel in this cycle.
   * - ``trk_valid``
     - in
     - 1
     - clk
     - Tracker camera pixel valid. There is no backpressure.
   * - ``trk_sof``
     - in
     - 1
     - clk
     - First pixel of a camera frame.
   * - ``trk_eol``
     - in
     - 1
     - clk
     - Last pixel of a camera row.
   * - ``trk_data``
     - in
     - 12
     - clk
     - Camera pixel value.
   * - ``stokes_valid``
     - out
     - 1
     - clk
     - Stokes word valid.
   * - ``stokes_last``
     - out
     - 1
     - clk
     - Last word of a map.
   * - ``stokes_data``
     - out
     - 32
     - clk
     - Stokes value, signed.
   * - ``stokes_ready``
     - in
     - 1
     - clk
     - The receiver accepts a word in this cycle.
   * - ``mir_valid``
     - out
     - 1
     - clk
     - One-cycle pulse: a new shift is on ``mir_x`` and ``mir_y``.
   * - ``mir_x``, ``mir_y``
     - out
     - 7 each
     - clk
     - Image shift in 1/16 pixel, signed. Held until the next pulse.
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 8, 1, 1
     - axi_clk
     - Write address channel.
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - Write data channel.
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - Write response channel.
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 8, 1, 1
     - axi_clk
     - Read address channel.
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - Read data channel.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional use.
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode. Held low in functional use.
   * - ``scan_in``
     - in
     - 8
     - clk, axi_clk
     - Scan chain inputs. Chain 7 is on ``axi_clk``.
   * - ``scan_out``
     - out
     - 8
     - clk, axi_clk
     - Scan chain outputs.

Every output is driven by a register. Every data and valid input is captured
in a register before any logic. ``stokes_ready``, ``s_axi_bready`` and
``s_axi_rready`` are the exception: each advances its own output stage in the
cycle in which it is high, so that one word or response moves in every cycle
in which ready is high and none is repeated.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, 87.5 MHz
     - Output delay, 87.5 MHz
     - Input delay, 100 MHz
     - Output delay, 100 MHz
   * - ``pix_*``
     - clk
     - 7.4 ns
     - 7.4 ns
     - 7.4 ns
     - 7.4 ns
   * - ``trk_*``
     - clk
     - 4.6 ns
     -
     - 4.6 ns
     -
   * - ``stokes_*``
     - clk
     - 5.1 ns
     - 5.1 ns
     - 5.1 ns
     - 5.1 ns
   * - ``mir_*``
     - clk
     -
     - 4.6 ns
     -
     - 4.6 ns
   * - ``s_axi_*``
     - axi_clk
     - 11.43 ns
     - 11.43 ns
     - 10.0 ns
     - 10.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (functional mode)
     - clk
     - 5.715 ns
     - 5.715 ns
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in[7]``, ``scan_out[7]`` (functional mode)
     - axi_clk
     - 11.43 ns
     - 11.43 ns
     - 10.0 ns
     - 10.0 ns
   * - ``scan_*`` (shift mode)
     - clk or axi_clk at 40 ns
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

Delays count from the mean clock arrival at the block's registers. Ports are
driven by ``sg13g2_buf_2`` and loaded with 20 fF. The clock ports are driven
by ``sg13g2_buf_8``.

Detector stream and accumulation
--------------------------------

A detector frame is 1,048,576 pixels of 1024 rows by 1024 columns, in raster
order. ``pix_sof`` is high with the first pixel, and ``pix_state`` gives the
modulator state (0 to 3) of the frame in the same transfer. ``pix_state`` is
ignored in every other transfer. Pixel (row r, column c) of a frame belongs to
bin (r / 16, c / 16), so a frame has 64 by 64 bins of 256 pixels.

An accumulation adds N frames of each of the four states into four banks, one
bank a state. N (1 to 16) is the core's copy of ``NFRAMES`` at the ``pix_sof`` of
the first frame that the accumulation keeps, or when ``DEMOD`` ends if that
``pix_sof`` is the kept pixel (see below), and holds until the accumulation
ends. Each bank holds one 24-bit sum a bin. The first frame of a state in an
accumulation writes its bin sums, and each later frame of that state adds into
them. When every state holds N frames, the accumulation is complete and its
map is demodulated. A new accumulation then starts with the next frame.

The accumulation has three states, seen in ``STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - ``ALIGN``
     - The block waits for an accumulation boundary. Frames are accepted,
       discarded and counted in ``DISCARDS``. The block enters ``ALIGN``
       after ``rst_n`` and after a frame error.
   * - ``ACCUM``
     - Frames are binned. A frame of a state that already holds N frames is
       accepted, discarded and counted in ``DISCARDS``.
   * - ``DEMOD``
     - The map is read out. ``pix_ready`` is low until the last read of the
       map has been issued, then the block enters ``ACCUM`` with a new, empty
       accumulation. The last words of the map leave after that.

An accumulation boundary is either an idle gap or a start command. An idle gap
is ``IDLE`` consecutive cycles in which no pixel is transferred while
``pix_ready`` is high. The detector's gap between accumulations is 0.5 ms,
which is 43,750 cycles in the 87.5 MHz grade and 50,000 in the 100 MHz
grade, so ``IDLE`` must lie between the longest pause inside an accumulation
and the gap. A boundary is needed only in ``ALIGN``, where no
map is being read, and the accumulation after a map starts empty, so the
demodulation time does not count against it. ``CMD.START`` is a boundary at
once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - Boundary in ``ALIGN``
     - The block enters ``ACCUM`` with an empty accumulation.
   * - Idle gap in ``ACCUM`` with no frame counted
     - Nothing.
   * - Idle gap in ``ACCUM`` with some frames counted
     - ``ERROR.GAP`` is set, the frames are dropped and a new, empty
       accumulation starts.
   * - ``CMD.START`` in ``ACCUM``
     - The frames counted so far are dropped without an error, and a new,
       empty accumulation starts. A frame in progress is discarded.
   * - ``CMD.START`` in ``DEMOD``
     - No effect, because the accumulation after a map is always new.
   * - ``pix_sof`` before the last pixel of the frame in progress, in
       ``ALIGN`` or ``ACCUM``
     - ``ERROR.EARLY_SOF`` is set. The frames counted are dropped and the
       block enters ``ALIGN``. The new frame is discarded.
   * - A pixel with ``pix_sof`` low and no frame in progress, in ``ALIGN``
       or ``ACCUM``
     - ``ERROR.STRAY`` is set. The frames counted are dropped and the block
       enters ``ALIGN``.

``pix_ready`` falls in the second cycle after the transfer of the last pixel
of the frame that completes the accumulation, so the detector can transfer
one more pixel. That pixel is kept and becomes the first pixel of the next
accumulation. If it has ``pix_sof`` low, it is a stray pixel of the next
accumulation: ``ERROR.STRAY`` is set, and the block enters ``ALIGN``, when
``DEMOD`` ends (about 32,800 cycles after the pixel with two lanes).

A frame counts only once all its pixels have been transferred. A frame that
is discarded is counted in ``DISCARDS`` when its last pixel arrives, and a
frame cut short by an early ``pix_sof`` is not counted. A start command in
the middle of a frame discards that frame. An idle gap in the middle of a
frame ends it there: the frame is dropped without a count, and any later
pixel without ``pix_sof`` is a stray pixel. In the same cycle, a boundary
acts before the cycle's pixel, and a frame error that the pixel causes acts
after the boundary. An idle gap never meets a pixel. A frame that
is dropped leaves no trace in the map, because the next frame of its state in
a new accumulation writes without reading. After a frame error the block
discards frames until the next idle gap or start command, so that the next
accumulation begins with the first frame after the detector's gap.

Accumulation arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

A bin sum of one frame is at most 256 x 4,095 = 1,048,320, and a bank sum at
most 16 times that, 16,773,120, which fits in 24 bits. No sum can overflow,
because a 17th frame of a state is discarded.

Stokes stream
-------------

A map is the demodulation of all 4,096 bins. For each bin in raster order
(row-major, bin (0, 0) first) the block sends four words: I, Q, U and V, in
that order. ``stokes_last`` is high on the V word of bin (63, 63) alone. A map
is 16,384 words.

With S\ :sub:`k` the bin's sum in bank k (state k) and M the applied 4x4
matrix, Stokes value s (0 = I, 1 = Q, 2 = U, 3 = V) is

    P = sum over k of M[s][k] x S\ :sub:`k`

    value = P / 2\ :sup:`16`, rounded to the nearest integer, ties to even

Each M[s][k] is a signed 18-bit number with 16 fraction bits (-2.0 to
+1.99998). S\ :sub:`k` is taken as a non-negative 25-bit signed number. The
value fits in 28 bits and is sent sign-extended to 32 bits. Ties go to the
even integer for negative values as well (-2.5 gives -2, -3.5 gives -4).

The demodulation time of a map is counted from the cycle of its first
transfer to the cycle of its last, inclusive. With ``stokes_ready`` held
high, it is 16,384 cycles with four lanes (one word every cycle) and 32,767
with two (one word every other cycle). With ``stokes_ready`` high, the
first word is transferred 23 cycles (four lanes: 21) after the pixel that
completes the accumulation. ``pix_ready`` is low for 32,764 cycles (four
lanes: 16,388), and rises 23 cycles (four lanes: 14) before the map's last
word is transferred. When ``stokes_ready`` is low at times, ``pix_ready``
still rises no later than the cycle after the map's last word.

With two lanes, a pause of ``stokes_ready`` of up to 8 cycles, followed by
at least 8 cycles with ``stokes_ready`` high, between words 2,000 and 15,000
of a map leaves the demodulation time at 32,767 cycles, because the words
held back are sent one every cycle until the stream has caught up. A pause
in the last words of a map holds them back by at most its own length.
Otherwise a map takes at most its demodulation time plus the cycles in which
``stokes_ready`` is low. The block never
drops or repeats a word when ``stokes_ready`` is low. While ``stokes_valid``
is high and ``stokes_ready`` low, ``stokes_valid``, ``stokes_last`` and
``stokes_data`` keep their values into the next cycle. ``pix_ready`` stays
low until the last read of the map has been issued, so binning and
demodulation never share a bank port.

Tracker
-------

Camera frames arrive on the tracker stream, one pixel a cycle at most, in
raster order. ``trk_sof`` marks a frame's first pixel and ``trk_eol`` the last
pixel of each row. The block counts columns and rows from these markers
(column 0 and row 0 at ``trk_sof``), up to 1,023 each.

The patch is the 24 x 24 pixel square whose top-left pixel is at
(``PATCH.COL``, ``PATCH.ROW``). The region is the 28 x 28 square that starts
two pixels above and to the left of it. The region position (x, y) of a camera
pixel is its column less COL - 2 and its row less ROW - 2. The patch occupies
region positions 2 to 25 in each axis.

For each frame the block computes 25 sums of absolute differences between the
live patch L and the live reference R:

    SAD(dx, dy) = sum over x, y in 0..23 of
    abs(L(x, y) - R(x + 2 + dx, y + 2 + dy)),  dx, dy in -2..2

with L(x, y) the pixel at region position (x + 2, y + 2) and R(u, v) the
reference pixel at region position (u, v). A SAD is at most 576 x 4,095 =
2,358,720 (22 bits).

The minimum is the smallest SAD. Equal SADs resolve to the first in raster
order from (-2, -2), that is the one with the smallest 5 (dy + 2) + (dx + 2).
In each axis the offset is refined with a parabola through the minimum S(0)
and its neighbours S(-1) and S(+1) in that axis, the other coordinate held:

    n = S(-1) - S(+1),   d = 2 (S(-1) - 2 S(0) + S(+1))

    offset = sign(n) x floor(16 abs(n) / d + 1/2)

so the offset is rounded to the nearest 1/16 pixel, with ties away from zero.
Because S(0) is the minimum, abs(n) is at most d / 2 and the offset lies in
-8..8. The offset of an axis is 0, and that axis's BORDER flag is set in
``TRK_RESULT``, when the minimum lies on the border of the grid in that axis
(shift -2 or +2). Off the border d is never 0: it would need S(-1) equal to
S(0), and the tie rule would then have chosen S(-1).

The shift of an axis is 16 times its integer shift plus its offset, in 1/16
pixel, -32 to +32:

    mir_x = 16 dx + offset_x,   mir_y = 16 dy + offset_y

A positive ``mir_x`` means that the live patch matches the reference moved
toward higher columns, so the scene has moved toward lower columns since the
reference was captured. The same holds for ``mir_y`` and rows.

Latency
~~~~~~~

Count the cycle in which the patch's last pixel (region position 25, 25) is
on the input pins as cycle 0. The shift is on ``mir_x`` and ``mir_y``, with
``mir_valid`` high, in cycle 10. The latency is 10 cycles on every frame,
within the specification's limit of 12. A frame without a pixel at region
position (25, 25) gives no result and leaves ``TRK_RESULT`` unchanged.

A result is sent only when the live reference is complete and the patch was
received whole. The patch is whole when every region pixel up to position
(25, 25) arrived in its place, that is when the pixel at (25, 25) is the
726th region pixel of the frame. Otherwise ``mir_valid`` stays low for that
frame, and ``TRK_RESULT`` shows the result with its SENT bit low.

In release 1.4.1 and in release 1.5 with two lanes, a result is also not
sent when its minimum lies on the border of the grid in either axis
(BORDER_X or BORDER_Y set), because the offset in that axis was not measured
and the true minimum may lie beyond two pixels. ``mir_valid`` then stays
low, ``mir_x`` and ``mir_y`` keep the last sent shift, and ``TRK_RESULT``
shows the result with SENT low and its BORDER bits set. When such a result
would otherwise have been sent (the live reference complete and the patch
whole), ``ERROR.BORDER`` is set in cycle 10, the cycle in which the result
reaches ``TRK_RESULT``. A result that is not sent for another reason never
sets ``ERROR.BORDER``, whatever its BORDER bits. A result off the border is
sent with the latency above, as in the earlier releases.

References and swap
~~~~~~~~~~~~~~~~~~~

The block holds two reference patches of 28 x 28 pixels, the live one and the
spare. Every region of every frame is written into the spare as it arrives.
Each reference has a complete flag. A reference's flag is set when the last
pixel of a region (position 27, 27) has been written into it as the 784th
region pixel of the frame. It is cleared by ``rst_n``, when a region starts
writing it, and when the patch location changes.

A region starts with its first pixel, so a frame with no pixel in the region
cuts no region. A region ends at its pixel (27, 27) or, if that pixel does
not come, at the next ``trk_sof``. A region that does not end at (27, 27) as the 784th pixel is
cut short: ``ERROR.REGION_CUT`` is set and the spare stays incomplete.

``CMD.SWAP`` makes a swap pending. At the end of every region, after its last
write, a pending swap is performed if the spare is complete, and refused
otherwise (``ERROR.SWAP_REFUSED``). Either way the swap is no longer pending.
A swap requested after the end of a region waits for the end of the next
region. The swapped-in reference is used from the next region on.

While the live reference is incomplete the block sends no shift.
After ``rst_n`` both references are incomplete, so tracking starts after the
first complete region has been swapped in. The first region after ``rst_n``
has no preloaded reference, so the X, Y, BORDER_X and BORDER_Y that
``TRK_RESULT`` shows for it are not defined. Its VALID bit is set and its SENT
bit is low.

The least gap between the end of a region and the start of the next is 64
cycles, counted from the cycle in which the region's last pixel, or the
``trk_sof`` that ends it, is transferred to the cycle of the next region's
first pixel. In it the block reloads the start of the reference (it needs
62). A region that
starts earlier is compared against a partly loaded reference, so its result
is not defined. Camera frames in normal use leave far more.

The patch location (``PATCH``) reaches the tracker with ``CMD.APPLY``, and
takes effect at the next ``trk_sof``. If it differs from the location in use,
both complete flags are cleared there, so that no shift is sent until a
reference captured at the new location has been swapped in.

AXI4-Lite slave
---------------

*Changed in release 1.1:* accesses that address no register, and writes to
read-only registers, are answered with SLVERR. Release 1.0 answers them with
OKAY, and its ``s_axi_rresp`` is always OKAY.

The slave has one write and one read in progress at a time, and accepts a
write when both its address and its data have arrived. Byte strobes are
ignored: every write writes the whole register. Addresses are word addresses;
the two lowest address bits are ignored. Every response is either OKAY (0) or
SLVERR (2), so bit 0 of ``s_axi_bresp`` and of ``s_axi_rresp`` is always 0.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Access
     - Response
     - Effect
   * - Read of a register in the register map
     - OKAY
     - The register's value. ``CMD`` reads 0.
   * - Read of an unmapped offset (0x1C, 0x30 to 0x3C, 0x80 to 0xFC)
     - SLVERR
     - Read data 0.
   * - Write to ``CMD``, ``ERROR`` or a configuration register
     - OKAY
     - The write takes effect.
   * - The same write when it is refused (see below)
     - SLVERR
     - Nothing changes.
   * - Write to a read-only register (``ID``, ``STATUS``, ``FRAMES``,
       ``DISCARDS``, ``MAPS``, ``TRK_RESULT``)
     - SLVERR
     - Nothing changes.
   * - Write to an unmapped offset
     - SLVERR
     - Nothing changes.

A write to a read-only register or an unmapped offset gets SLVERR whatever
the state of the core, in reset or not. The read and write channels are
independent: a read and a write in the same cycle each get the response of
its own row, and back-to-back accesses of any mix of offsets get one
response each, in order. A response stays on the port, unchanged, until
``s_axi_bready`` or ``s_axi_rready`` takes it.

The number of cycles that the slave takes to raise a ready or a response is
left open on purpose, and a master must wait for each handshake. For example,
the slave holds back a write for up to four ``axi_clk`` cycles after a write
to ``CMD`` or ``ERROR``, so that each command reaches the core alone.

The response outputs are held between responses as well. While
``s_axi_bvalid`` is low, ``s_axi_bresp`` shows the last write response, and
while ``s_axi_rvalid`` is low, ``s_axi_rresp`` and ``s_axi_rdata`` show the
last read response. They change only when the next response of their channel
is raised, or when ``axi_rst_n`` clears them (AXI slave in reset).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5044_41\ *nn*
     - Block code 0x504441 in bits 31:8, LANES in bits 7:0.
   * - 0x04
     - ``CMD``
     - WO
     -
     - Bit 0 APPLY, bit 1 SWAP, bit 2 START. Reads 0 with OKAY.
   * - 0x08
     - ``STATUS``
     - RO
     -
     - Bit 0 CORE_READY, bit 1 APPLY_BUSY, bits 3:2 ACC_STATE (0 ALIGN,
       1 ACCUM, 2 DEMOD), bit 4 LIVE_SEL (which reference macro is live),
       bit 5 LIVE_COMPLETE, bit 6 SPARE_COMPLETE, bit 7 SWAP_PENDING.
   * - 0x0C
     - ``ERROR``
     - RW1C
     - 0
     - Sticky: bit 0 EARLY_SOF, bit 1 STRAY, bit 2 GAP, bit 3 REGION_CUT,
       bit 4 SWAP_REFUSED, bit 5 BORDER (releases 1.4.1 and 1.5, two
       lanes). Writing 1 to a bit clears it.
   * - 0x10
     - ``NFRAMES``
     - RW
     - 1
     - Bits 4:0: frames of each state in an accumulation, 1 to 16.
   * - 0x14
     - ``PATCH``
     - RW
     - COL 2, ROW 2
     - Bits 9:0 COL, bits 25:16 ROW of the patch's top-left pixel, each 2
       to 998.
   * - 0x18
     - ``IDLE``
     - RW
     - 32,768
     - Bits 15:0: cycles without a pixel transfer that make an idle gap,
       at least 16.
   * - 0x20
     - ``FRAMES``
     - RO
     - 0
     - Frames counted in the current accumulation: state 0 in bits 4:0,
       state 1 in 12:8, state 2 in 20:16, state 3 in 28:24. During
       ``DEMOD`` it shows the completed accumulation's counts until the
       block enters ``ACCUM``, then 0.
   * - 0x24
     - ``DISCARDS``
     - RO
     - 0
     - Bits 7:0: frames discarded since ``rst_n``, saturating at 255.
   * - 0x28
     - ``MAPS``
     - RO
     - 0
     - Bits 7:0: maps sent since ``rst_n``, wrapping.
   * - 0x2C
     - ``TRK_RESULT``
     - RO
     - 0
     - The last tracker result: bits 6:0 X and 14:8 Y (signed), bit 16
       VALID (a result exists), bit 17 SENT (it went out on the mirror port),
       bit 18 BORDER_X, bit 19 BORDER_Y.
   * - 0x40 to 0x7C
     - ``MATRIX[s][k]``
     - RW
     - 0
     - At 0x40 + 16 s + 4 k: bits 17:0, signed coefficient of state k in
       Stokes value s, 16 fraction bits. Reads are sign-extended.

``NFRAMES``, ``PATCH``, ``IDLE`` and ``MATRIX`` are the configuration
registers. A write to them is refused while STATUS.APPLY_BUSY is high or
while the core is in reset (STATUS.CORE_READY low), and when a value lies
outside its range. They are reset by ``rst_n`` only, so ``axi_rst_n`` leaves
the configuration and the block's work untouched.

A write to ``CMD`` or ``ERROR`` is refused while the core is in reset. A write
to ``CMD`` with APPLY set is refused while STATUS.APPLY_BUSY is high. Bits of
``CMD`` can be combined; APPLY acts before SWAP and START.

A write takes only the bits of its register's fields and ignores every other
bit of ``s_axi_wdata``, in the range check as well as in the value stored.
This holds for ``NFRAMES``, ``PATCH`` (bits 15:10 and 31:26 lie outside COL
and ROW), ``IDLE``, ``MATRIX``, ``CMD`` and ``ERROR``. A write of 0x21 to
``NFRAMES``, for example, is accepted and stores 1, while a write of 0x20 is
refused, because its field is 0. The field of ``ERROR`` is bits 4:0, and
bits 5:0 in releases 1.4.1 and 1.5 with two lanes. A configuration register
reads 0 in every bit outside its fields, except ``MATRIX``, whose bits 31:18
repeat bit 17. A write to ``CMD`` or ``ERROR`` whose field bits are all 0
gets the response of any other write to that register and has no effect.

Status timing
~~~~~~~~~~~~~

Reads of core status (``STATUS``, ``ERROR``, ``FRAMES``, ``DISCARDS``,
``MAPS`` and ``TRK_RESULT``) show the core's values a few cycles late, because
every status bit crosses into ``axi_clk`` through a synchronizer. A field of
more than one bit is shown once two successive ``axi_clk`` samples of it
agree, so a read never shows a mix of two values of the field. These fields
are ACC_STATE, the bits of ``ERROR``, the four counts of ``FRAMES`` together,
``DISCARDS``, ``MAPS`` and ``TRK_RESULT``.

Count the ``clk`` cycle in which the core's value of a field changes as cycle
0, and the first cycle in which ``s_axi_rvalid`` is high for a read as cycle
n. For a field of more than one bit, a read with n up to 7 shows the earlier
value and a read with n of 10 or more shows the new one. With n of 8 or 9 it
shows one of the two. This freedom is on purpose. A change in a cycle that
starts with an ``axi_clk`` edge is sampled at that edge in a zero-delay
simulation, and one edge later in the hardware, where the crossing is timed
from one edge to the next and repaired for hold against the lag of
``axi_clk``. The one-bit fields of ``STATUS`` are shown two ``axi_clk`` cycles
sooner (the earlier value up to n = 3, the new one from n = 6).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Cycle 0
   * - ``TRK_RESULT``
     - The cycle in which ``mir_valid`` is high for the result, cycle 10 of
       the tracker latency. A result that is not sent reaches the core's
       ``TRK_RESULT`` in the same cycle.
   * - ``ERROR.BORDER`` (releases 1.4.1 and 1.5, two lanes)
     - Cycle 10 of the withheld result, the same cycle 0 as its
       ``TRK_RESULT``, so a read shows both or neither within the freedom
       below.
   * - ``FRAMES``, ``DISCARDS``
     - For a frame that is counted or discarded, the second cycle after the
       transfer of its last pixel.
   * - ``MAPS``
     - The cycle after the transfer of the map's last word, the one with
       ``stokes_last`` high.

The other status fields change in the core at most 16 cycles after their
events (the pixel or region end that causes them, or the cycle in which a
command acts). A status read whose response is first on the port within 16
cycles of the release of either reset may show the reset values.

Apply
~~~~~

``CMD.APPLY`` copies the configuration registers into the core.
STATUS.APPLY_BUSY is high from the write until the copy is complete.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Value
     - When the core uses it
   * - ``NFRAMES``
     - Copied at once. Used from the next accumulation's first frame.
   * - ``IDLE``
     - Copied at once. Used at once: an ``IDLE`` applied while the detector
       has already been idle for longer makes a gap at the next idle cycle.
   * - ``PATCH``
     - Copied at once. Used from the next ``trk_sof``.
   * - ``MATRIX``
     - Copied into the lanes at once in ``ALIGN`` and ``ACCUM``. In
       ``DEMOD`` the copy is made once the map's last value has left the
       lanes, at most 40 cycles after ``pix_ready`` rises, so that a map is
       demodulated with one matrix. The matrix
       registers cannot change meanwhile, because writes to them are refused
       while APPLY_BUSY is high.

Count the first cycle in which ``s_axi_bvalid`` is high for a write to
``CMD`` or ``ERROR`` as cycle n. The write acts in the core at the ``clk``
edge that ends cycle n + 2. APPLY copies ``NFRAMES``, ``IDLE`` and ``PATCH``
at that edge. A SWAP is pending for the end of a region whose last pixel,
or the ``trk_sof`` that ends it, comes in cycle n + 1 or later. START is a
boundary before the pixel transferred in cycle n + 2, so a stray pixel of
cycle n + 1 comes before it and one of cycle n + 2 after it. A clear
removes the bits that the core set before that edge, so the STRAY of a pixel
transferred in cycle n - 1 is cleared and that of cycle n stays set.

Writes to ``MATRIX`` without an apply leave the next map unchanged. After
``rst_n`` the core's copies are N = 1, IDLE = 32,768, the patch at (2, 2)
and a zero matrix, the same as the reset values of the registers.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Binning write and demodulation read of a bank
     - Never together. Demodulation starts after the last write of the frame
       that completed the accumulation, and binning resumes after the last
       read of the map has been issued.
   * - Spare write, live read and preload of the references
     - The spare is written and the live reference read in different
       macros. The preload reads the live macro after the end of a region,
       when no region is in progress.
   * - A swap and the end of a region in the same cycle
     - The swap is pending for that region's end.
   * - AXI read of a configuration register and a write to it
     - The read shows the old or the written value, never a mix. A read
       whose address is accepted after the write's response is raised shows
       the written value.
   * - AXI write to a configuration register and apply
     - A write refused while the copy is in progress. Once APPLY_BUSY is low
       the register file may change without effect on the core.
   * - A status bit set and cleared in the same cycle
     - The bit stays set. The event is not lost.
   * - Matrix apply during ``DEMOD``
     - The map in progress keeps its matrix; the new matrix serves the next
       map.
   * - Patch location apply during a region
     - The region in progress keeps its location.
   * - Writes to ``CMD`` or ``ERROR`` back to back, as fast as the
       handshakes allow
     - Each write gets its own response and acts in the order of the
       writes, as it would alone. A SWAP written while a swap is pending
       leaves that one swap pending, so two SWAPs before a region's end make
       one swap. A write with APPLY right after an APPLY is refused,
       because APPLY_BUSY is high, while a write of SWAP or START alone is
       not refused by APPLY_BUSY.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own clock. Both clocks must run while a reset is low, and
each reset must stay low for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles), so that the other domain's synchronizers see it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the core: the accumulation (ALIGN after release), the map in
       progress and its output stage, the tracker with both complete flags,
       the error bits, the counters, the core's copies of the configuration
       and the configuration registers themselves. STATUS.LIVE_SEL is 0 after
       it. ``pix_ready``, ``stokes_valid`` and ``mir_valid`` are low while it
       is low, and ``pix_ready`` rises at the third rising edge of ``clk``
       after the release. A command in flight when it asserts is lost. For 3
       cycles after release the core ignores commands and reports CORE_READY
       low, until its synchronizers have refilled. The bank contents are not
       cleared, since the first frame of each state writes without reading.
       The AXI slave's handshakes and responses are not reset by ``rst_n``:
       reads are answered while it is low, and writes get the responses of
       the AXI section.
   * - ``axi_rst_n``
     - Clears the AXI slave's accesses in progress and their responses (AXI
       slave in reset). A write that the slave has decided still takes
       effect. Otherwise it changes nothing in the core and no configuration
       register, and it produces no command.

A reset of one domain never produces a command or an event in the other.
After either reset, the first access may start in the first cycle after the
release: the AXI slave accepts it, and a command is refused with SLVERR until
CORE_READY is high.

AXI slave in reset
~~~~~~~~~~~~~~~~~~

When ``axi_rst_n`` falls, the slave's outputs take the values below at once,
without waiting for an edge of ``axi_clk``. They keep them while
``axi_rst_n`` is low and after its release, until the event in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Outputs
     - Value
     - Held until
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0
     - The slave accepts an address or data after the release.
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - 0, OKAY
     - The first write response after the release.
   * - ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rdata``
     - 0, OKAY, 0
     - The first read response after the release.

Every access whose response has not been taken when ``axi_rst_n`` falls gets
no response, and none is presented after the release. This holds for a
response that waits on the port with ``s_axi_bready`` or ``s_axi_rready``
low, for a read whose address has been accepted, and for a write of which
only the address or only the data has been accepted. The slave forgets the
half that it accepted, so a write after the release needs both its address
and its data.

The slave decides each write to a configuration register, ``CMD`` or
``ERROR`` once, at the ``axi_clk`` edge at which its response is raised. A
decided write takes effect whole, whether or not ``axi_rst_n`` falls before
its response is taken. A configuration register takes the written value at
the next ``axi_clk`` edge, and a command or a clear reaches the core and
acts as on a write whose response was taken. At the ports, a fall of
``axi_rst_n`` more than 10 ns before the ``axi_clk`` edge that would raise
the response cuts the write, which then has no effect. A fall less than 0.3
ns before that edge, or after it, leaves the write decided. Between the two
the outcome is open, and the write can take effect although its response is
never shown. With ``rst_n`` high, a configuration register always ends with
its old or its written value, and a write to ``CMD`` acts with all its
commands or with none. The first access after the release gets its own
response and data, as the AXI4-Lite slave section gives them.

Scan
----

With ``scan_mode`` high the reset ports drive the flip-flops' resets
directly, the clock gates pass the clock while ``scan_en`` is high, and the
memories are disabled while ``scan_en`` is high. There are eight chains:
chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``. In shift mode both clock
ports run at 40 ns, in phase, with ``scan_en`` and ``scan_mode`` high.

With ``scan_mode`` high and ``scan_en`` low the block works as in functional
use, except that each reset is released at once instead of through its
synchronizer. After ``rst_n`` rises, ``pix_ready`` then rises at the first
rising edge of ``clk`` instead of the third.
