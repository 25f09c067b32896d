Greenstone-TFM interface
========================

Greenstone-TFM forms a 64 x 64 pixel total-focusing image from full-matrix
capture on a 16-element array. Each transmit element fires twice, with
opposite polarity. The block stores the first trace of each receive element,
adds the second, inverted trace to it at a tracked fractional lag, and
focuses the summed traces by delay-and-sum in four partitions. This document
specifies what is seen at the ports and registers of the top level
``greenstone_tfm`` and of the hardened partition ``tfm_partition``. The
reference model in ``model/`` computes exactly the arithmetic given here.

Conventions
-----------

Every core port is sampled and driven on the rising edge of ``clk``, every
APB port on the rising edge of ``pclk``. Samples, sums and coordinates are
two's complement unless a field is marked unsigned. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity. ``sgn(x)`` is -1, 0 or +1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (133 MHz in the faster speed grade)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``afe_valid``
     - in
     - 1
     - clk
     - sample beat qualifier, high in every third cycle
   * - ``afe_data``
     - in
     - 192
     - clk
     - channel n in bits 12n+11:12n, 12-bit signed
   * - ``fire_valid``
     - in
     - 1
     - clk
     - firing marker, one cycle per marker
   * - ``fire_polarity``
     - in
     - 1
     - clk
     - 0 positive, 1 negative
   * - ``fire_index``
     - in
     - 4
     - clk
     - transmit element of the marker
   * - ``img_valid``, ``img_data``, ``img_last``
     - out
     - 1, 64, 1
     - clk
     - image stream
   * - ``img_ready``
     - in
     - 1
     - clk
     - image stream ready
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - pclk
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - read data, ready, error, all from registers
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in every test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     - clk or pclk
     - scan chains (see Test)

In functional mode ``test_mode`` and ``scan_en`` are 0.

Frame operation
---------------

The host programs the configuration registers and sets ``CTRL.FRAME_EN``.
A frame then starts. At every frame start the configuration is copied from
the APB registers into the core and written into the four partitions. The
copy takes at most 64 ``clk`` cycles, and the block is idle after it.

A pair of firings captures one transmit. The first capture writes each
receive element's trace into its sample bank. The second capture adds the
aligned inverted trace into the stored one and updates each element's lag.
The pair then waits for a pass. A pass runs when no other pass or readout
is running, adds the transmit's contribution to every pixel, and frees the
sample banks when it ends. The first pass of a frame overwrites the
accumulators (whatever its transmit index). The pass of transmit index 15
ends the frame, and the image is read out on the image stream. A pair whose
index has already run a pass in the frame also ends it, ahead of its own
pass (see Frames). When the readout has finished and ``FRAME_EN`` is still
1, the next frame starts.

Clearing ``FRAME_EN`` stops new pairs from opening. A capture, pass or
readout that is running completes. Markers are ignored, and not counted,
while the core sees ``FRAME_EN`` low. Setting it again starts a new frame.
A rise of ``FRAME_EN`` that the core sees while a capture, pass, readout or
configuration copy runs is held as a pending frame start. It is taken as
soon as no capture, pass, readout or copy runs and no pair is held, and a
pair that waits for its second marker is then dropped. The pending start is
dropped in every cycle in which the core sees ``FRAME_EN`` low, so setting
and clearing ``FRAME_EN`` during a pass or a stalled readout leaves none
behind, and nothing waits on it.

Markers
~~~~~~~

A marker is a cycle with ``fire_valid`` high. The opening polarity is
``CONFIG.OPEN_POL`` (0, positive, after reset). The block's state decides
the outcome of every marker:

.. list-table::
   :header-rows: 1

   * - marker
     - state
     - outcome
   * - opening polarity
     - idle
     - opens a pair (first capture)
   * - other polarity, same index
     - first capture finished
     - opens the second capture
   * - other polarity
     - idle
     - dropped, ``UNPAIRED`` counts
   * - any
     - a capture is open
     - the pair is discarded and ``DISCARDED`` counts; an opening marker
       then opens a new pair, any other leaves the block idle
   * - opening polarity, or other polarity with another index
     - first capture finished
     - the pair is discarded and ``DISCARDED`` counts; an opening marker
       then opens a new pair, any other leaves the block idle
   * - any
     - pass running, finished pair waiting for its pass, readout running,
       or configuration copy
     - dropped, ``OVERRUN`` counts

A discarded pair leaves no trace in the image, and the lags keep their
values. Every counter is 16 bits, saturates at 65,535, and sets its sticky
bit in ``STATUS`` when it counts. An opening marker in the idle state
always opens a pair, so no sequence of markers can stop imaging.

A pair whose first capture has finished and which waits for its second
marker is dropped, and not counted, when ``FRAME_EN`` falls or a new frame
starts. Once its second capture has opened, a pair completes and its pass
runs even if ``FRAME_EN`` falls, unless the pair closes its frame (see
Frames).

Frames
~~~~~~

The transmit index of the opening marker is the pair's index. The frame
records which indices have run a pass. The readout follows the pass of
index 15. If, at that point, any index 0 to 14 has not run a pass in this
frame, ``STATUS.INCOMPLETE`` is set and the frame is still read out.
``FRAME_COUNT`` counts finished readouts.

A pair whose index has already run a pass in this frame closes the frame
when its second capture closes. A frame whose pair of index 15 is lost
therefore ends at the next pair whose index has run in it, normally the
next frame's first pair, and no index adds twice into one image. The
closing pair has aligned its trace
and moved its lags like any other pair. It is then held, with its sample
banks, while the following steps run in order:

#. ``STATUS.INCOMPLETE`` is set and the unfinished frame is read out.
   ``FRAME_COUNT`` counts the readout.
#. If ``FRAME_EN`` is still 1, the next frame starts. Its configuration
   copy takes the registers as they are at that point, and the lags keep
   their tracked values.
#. The held pair's pass runs as the first pass of the new frame. It uses
   the new frame's configuration, overwrites the accumulators and counts
   as that frame's pass of its index.

Markers that arrive from the end of the closing capture until the held
pass has ended are dropped and counted in ``OVERRUN``, as in any pass,
readout or configuration copy. While a pair is held, ``STATUS`` bit 10
reads 1 and trace reads wait. If ``FRAME_EN`` falls before the held pass
starts, the readout completes, the held pair is dropped without being
counted, and no frame starts. Setting ``FRAME_EN`` again starts a frame
with the lags from ``LAG_INIT``. A closing pair whose second capture is
open when ``FRAME_EN`` falls completes and its frame is read out, and the
pair is then dropped in the same way. Index 15 cannot close a frame,
because its pass always ends the frame, so a held pass never ends a frame
itself and a frame never holds more than 16 passes.

Sample capture
~~~~~~~~~~~~~~

A capture takes the first 256 beats (cycles with ``afe_valid`` high) whose
cycle is later than its opening marker's cycle. Beat m carries sample m of
each channel; channel e is receive element e. Beats must be exactly three
cycles apart. A beat that arrives one or two cycles after the previous
accepted beat of the same capture is dropped and sets ``STATUS.CADENCE``;
the capture takes the next beat in its place. A longer gap is allowed.
Beats after beat 255 are ignored and set no bit, as are beats outside a
capture.

After beat 255 the capture writes the words that the beats could not reach
in up to five flush slots, three cycles apart, and then closes. The first
capture finishes and the second capture closes at that point. A marker 12
or more cycles after the cycle of the first capture's beat 255 finds the
first capture finished, and a marker 24 or more cycles after the second
capture's beat 255 finds the second capture closed.

Sample banks
~~~~~~~~~~~~

Bank e holds element e as 256 words of 32 bits. Word n holds the element's
16-bit value at sample n in bits 15:0 and at sample n+1 in bits 31:16.
Word 255 holds sample 255 in both halves. Every word of every bank is
written exactly once per capture.

First capture. With r[m] the raw 12-bit sample of beat m, sign-extended to
16 bits, word n becomes ``{r[n+1], r[n]}``.

Second capture. Let v[m] be the inverted sample of beat m, with v[m] = 0
for m outside 0 to 255, s[n] the stored value from the first capture, and
L the element's lag in 1/16 sample (-64 to +64). With P = L >>> 4 and
f = L - 16P (0 to 15), the aligned inverted value at sample n is::

    A[n] = ((16 - f) * v[n - P] + f * v[n - P - 1] + 8) >>> 4

and the sum is y[n] = s[n] + A[n], which always fits 16 bits. Word n
becomes ``{y[n+1], y[n]}``, word 255 ``{y[255], y[255]}``.

Lag tracking
~~~~~~~~~~~~

The lag of each element moves after each completed second capture. The
gate window is the words n with ``GATE.START`` <= n <= ``GATE.END`` and
5 <= n <= 250. Over the words in the window::

    EARLY = sum of s[n] * (-A[n + 1])
    LATE  = sum of s[n] * (-A[n - 1])

A[n + 1] and A[n - 1] are the inverted trace interpolated one whole sample
early and late of the current lag (at L - 16 and L + 16). Taking them a
whole sample apart keeps the discriminator balanced at a fractional lag:
linear interpolation makes the correlation piecewise linear between whole
samples, so points only 1/16 apart would settle on a whole sample. The
stored sample enters with its value, not its sign, because the sign of a
sampled echo changes only between whole samples and would leave the loop
up to half a sample from alignment. Only the difference is needed, and with
s'[n] equal to s[n] inside the window and 0 outside it::

    LATE - EARLY = sum over k of A[k] * (s'[k - 1] - s'[k + 1])

which takes one product per word. The difference fits 33 bits. If
``CONFIG.GATE_EN`` is 1 and LATE > EARLY, L increases by 1; if
LATE < EARLY, L decreases by 1; otherwise L holds. L is clamped to -64 to
+64. With ``GATE_EN`` at 0 the lag holds.

The lags are loaded from ``LAG_INIT`` at the first frame start after the
core sees ``FRAME_EN`` rise, also when that frame start follows a readout,
and at the first frame start after a core reset with ``FRAME_EN`` set. At
other frame starts they keep their tracked values. ``LAG[e]`` reads the
current lag.

Focusing
~~~~~~~~

Coordinates and distances are in 1/16 of the distance that sound travels
in one sample period, so a sum of two distances, less ``T0``, is a sample
position in 1/16 sample. Image column c (0 to 63) lies at
x = ``PIX_X0`` + c * ``PIX_DX`` and row z (0 to 63) at
z = ``PIX_Z0`` + z * ``PIX_DZ`` (16-bit wrap-around, x signed and z
unsigned). Element e lies at x = ``ELEM_X[e]``, z = 0. For a pixel and
element e::

    dx = clamp(x_pixel - ELEM_X[e], -16383, 16383)
    dz = min(z_pixel, 16383)
    D[e] = floor(sqrt(dx * dx + dz * dz))

For the pass of transmit index t, the sample position of receive element
e is q = D[t] + D[e] - ``T0``. If q < 0 or q >= 4096, element e adds
nothing to the pixel. Otherwise, with word i = q >> 4 and fraction
g = q & 15, and ``{hi, lo}`` the bank word i::

    u[e] = ((16 - g) * lo + g * hi + 8) >>> 4
    contribution = u[e] * APOD[e]        (APOD unsigned, 0 to 255)

The pixel's pass sum is the sum of the 16 contributions. The first pass of
a frame writes it into the accumulator; later passes add it. Sums are
32-bit, and the ranges above keep a frame of 16 passes inside 32 bits.

Image stream
------------

The image leaves column by column, columns 0 to 63, 32 beats each. Beat i
of a column is ``{pixel(2i+1), pixel(2i)}``, each a 32-bit signed sum, with
row 2i in bits 31:0. ``img_last`` is high on beat 2,047 alone. A beat
moves in a cycle with ``img_valid`` and ``img_ready`` both high. Once
``img_valid`` is high, it and ``img_data`` and ``img_last`` hold until the
beat moves. ``img_ready`` may fall and rise in any cycle; nothing is lost
or reordered. With ``img_ready`` held high, a readout takes at most 4,300
``clk`` cycles, from the cycle in which its frame's last pass ends or its
closing capture closes to the cycle after beat 2,047 moves, which is about
one beat in two cycles.

APB register file
-----------------

The slave follows APB4. ``apb_pready`` is low in the first cycle of every
access phase and high in a later one, when ``apb_prdata`` and
``apb_pslverr`` are valid. Writes honour ``apb_pstrb`` byte by byte.
``apb_pprot`` is ignored. An address that is not listed reads 0 and
completes with ``apb_pslverr``; so does a write to a read-only register,
which changes nothing. Bits outside a register's fields read 0 and ignore
writes. Signed fields are not sign-extended.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - kind
     - fields
   * - 0x000
     - ``CTRL``
     - command
     - bit 0 ``FRAME_EN``, reset 0
   * - 0x004
     - ``STATUS``
     - status, write 1 to clear (command)
     - bit 0 ``UNPAIRED``, 1 ``DISCARDED``, 2 ``OVERRUN``, 3 ``INCOMPLETE``,
       4 ``CADENCE`` (sticky); read only: bit 8 capture open, 9 first
       capture finished and waiting for the second marker, 10 pass running
       or a pair held for its pass, 11 readout running, 12 frame enabled
       in the core
   * - 0x008
     - ``UNPAIRED``
     - status
     - 15:0 count
   * - 0x00C
     - ``DISCARDED``
     - status
     - 15:0 count
   * - 0x010
     - ``OVERRUN``
     - status
     - 15:0 count
   * - 0x014
     - ``FRAME_COUNT``
     - status
     - 15:0 finished readouts, wraps
   * - 0x018
     - ``PASS_CYCLES``
     - status
     - 15:0 cycles from the last pass's start to its last accumulator
       write
   * - 0x01C
     - ``LANES``
     - status
     - 2:0 interpolation lanes per partition
   * - 0x020
     - ``CONFIG``
     - configuration
     - bit 0 ``OPEN_POL`` (0 positive), bit 1 ``GATE_EN``; reset 0
   * - 0x024
     - ``GATE``
     - configuration
     - 7:0 ``START``, 23:16 ``END``; reset 5 and 250
   * - 0x028
     - ``T0``
     - configuration
     - 15:0 unsigned
   * - 0x02C to 0x038
     - ``PIX_X0``, ``PIX_DX``, ``PIX_Z0``, ``PIX_DZ``
     - configuration
     - 15:0 each; ``PIX_X0`` signed, the others unsigned
   * - 0x040 + 4e
     - ``ELEM_X[e]``
     - configuration
     - 15:0 signed
   * - 0x080 + 4e
     - ``APOD[e]``
     - configuration
     - 7:0 unsigned
   * - 0x0C0 + 4e
     - ``LAG_INIT[e]``
     - configuration
     - 7:0 signed; values beyond +-64 are clamped when loaded
   * - 0x100 + 4e
     - ``LAG[e]``
     - status
     - 7:0 signed current lag; reset 0
   * - 0x140
     - ``TRACE_SEL``
     - command
     - 11:8 element, 7:0 word
   * - 0x144
     - ``TRACE_DATA``
     - status
     - 31:0 the selected bank word
   * - 0x150
     - ``MBIST_CTRL``
     - command
     - bit 0 ``START``, write 1 to start the memory test; reads 0
   * - 0x154
     - ``MBIST_STATUS``
     - status
     - 15:0 bank fail (bank b in bit b), 19:16 accumulator fail
       (partition p in bit 16 + p), bit 30 ``DONE``, bit 31 ``BUSY``;
       reset 0

Configuration registers reset to 0 unless stated. Status registers are
copies of core state, refreshed at least every 64 ``pclk`` cycles, so a
read can return a value up to that old. Counts and sticky bits clear when
``STATUS`` is written with the bit set: bits 0 to 2 clear the matching
count too.

A ``STATUS`` write completes only after its clear has taken effect in the
core and a snapshot taken in a later ``clk`` cycle has reached the status
copies. Once the write has completed, a read of ``STATUS`` returns a
cleared bit as 1 only if an event of that bit occurred in the core after
the clear took effect, and a cleared count holds only such events. An
event in the same ``clk`` cycle as the clear is ordered after it (see
Simultaneous events). The write's access phase is therefore longer than
that of other command writes, at most 40 ``pclk`` cycles. A core reset
that the register file sees before the write has completed ends it with
``apb_pslverr``, also when the clear has already taken effect.
``CTRL`` and ``TRACE_SEL`` read back the values last written. ``LANES`` is
fixed and reads its value at all times, also while the core is in reset.

The core reads the configuration registers directly during a frame start's
configuration copy. A configuration write that arrives during the copy
waits until the copy has ended, so its access phase lasts at most 20
``pclk`` cycles.

A trace read returns word ``TRACE_SEL``. The access waits while a capture,
a pass, a configuration copy or a memory test is running, a pair is held
for its pass, or a frame start is pending, then reads the bank and
completes, so the host can read traces between pairs and after a pass.

Resets
------

``rst_n`` resets the core: sequencer, capture, alignment state, lags,
counts, crossbar, image output and the partitions. It leaves the
configuration registers, which live on ``pclk``. ``presetn`` resets the
APB register file: configuration to its reset values, ``FRAME_EN`` to 0,
and the ``pclk`` side of every crossing. Each reset asserts at once and
releases through a two-stage synchronizer of its own clock. The core
reset then reaches every core register through a pipeline of one depth,
so the whole core leaves reset in the same ``clk`` cycle. The register
file sees the core reset through a two-stage ``pclk`` synchronizer on both
edges: at the second ``pclk`` rise after it asserts, or the third where the
assertion falls close to a rise. Until then the register file takes
accesses as if the core were running, so an access that completes up to
one ``pclk`` cycle later can complete without ``apb_pslverr``, and a status
read can return the last snapshot. An APB reset starts that synchronizer
at running.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` alone, in a frame
     - capture, pass and readout stop; any partial image is lost, and
       ``img_valid`` is 0 from the first ``clk`` edge of the reset. After
       release, the core starts a new frame if ``FRAME_EN`` is 1, with the
       configuration it had and the lags from ``LAG_INIT``
   * - APB access while the core is in reset
     - configuration writes complete normally. Once the register file sees
       the core reset (above), command writes (``CTRL``, ``STATUS``,
       ``TRACE_SEL``, ``MBIST_CTRL``) complete with ``apb_pslverr`` and
       change nothing, and status reads, ``TRACE_DATA`` included, return
       reset values
   * - ``presetn`` alone
     - the APB port stays quiet (``apb_pready`` 0) until released. The core
       sees ``FRAME_EN`` fall, completes what is running and opens no new
       pair. A configuration copy in progress completes with what the
       registers then hold, and the next frame start copies again. A
       ``STATUS`` clear or ``START`` in progress may or may not take
       effect. Status registers other than ``TRACE_DATA`` read 0 until the
       first snapshot after the release
   * - access in the first ``pclk`` cycle after ``presetn`` releases
     - ``apb_pready`` stays 0 until the register file has left reset, then
       the access completes
   * - both resets
     - the block is as after power-on, whatever state it started in

Minimum lengths: ``rst_n`` low for at least 12 ``clk`` cycles and 4
``pclk`` cycles; ``presetn`` low for at least 4 ``pclk`` cycles and 12
``clk`` cycles. Both clocks run during a reset. These lengths cover each
synchronizer, the core reset pipeline, and the other side of each
handshake between the clocks.

Simultaneous events
-------------------

Where two events meet in one cycle, or on one register or bank, the outcome
is the following. A marker's cycle is the ``clk`` cycle in which
``fire_valid`` is high.

.. list-table::
   :header-rows: 1

   * - events
     - outcome
   * - a marker in the cycle in which a capture closes (see Sample
       capture)
     - The capture counts as closed. A marker one cycle earlier finds it
       open.
   * - a beat in the cycle of a marker that discards an open capture
     - The beat is still that capture's, also where the marker opens a new
       pair, so a beat one or two cycles after its previous accepted beat
       sets ``CADENCE``.
   * - a marker in the last cycle of a pass
     - With ``FRAME_EN`` at 1, the marker is dropped and ``OVERRUN``
       counts. A pass starts in the cycle in which its second capture
       closes, and the block takes markers again at most 8 cycles after
       the last accumulator write that ``PASS_CYCLES`` counts to.
   * - a marker in the cycle in which a readout ends
     - With ``FRAME_EN`` at 1, the marker is dropped and ``OVERRUN``
       counts, as in the configuration copy that follows.
   * - markers while the core sees ``FRAME_EN`` rise
     - Markers are ignored before that cycle and dropped with ``OVERRUN``
       from it until the copy has ended. The cycle follows the ``CTRL``
       write by the synchronizer's delay, so it is not fixed at the ports.
   * - ``FRAME_EN`` falls in a first capture
     - The capture completes and writes the banks, and the pair is dropped
       without a count when the capture closes. If ``FRAME_EN`` is set
       again before the close, the new frame starts at the close and loads
       the lags from ``LAG_INIT``.
   * - ``FRAME_EN`` falls in a frame start
     - A copy that has begun completes, and the block stops. A copy that
       has not begun may be made or not, which only ``LAG`` can show,
       because the next frame start copies the registers and loads the lags
       either way.
   * - a configuration write and a frame start's copy
     - The copy begins when the register file grants it, at most 11
       ``pclk`` cycles after the frame start, and the core starts to copy
       at most 4 ``clk`` cycles after the grant. A write whose access
       completes before the copy begins is in the copy. A write that meets
       the copy waits for its end and takes effect at the next frame
       start. A copy never holds part of a write.
   * - a status read and a count in the same ``clk`` cycle
     - All status registers are copied from one snapshot of the core, taken
       in one ``clk`` cycle. An event in that cycle is in the next
       snapshot. Two reads can return different snapshots.
   * - a ``STATUS`` write and an event of a bit that it clears, in the same
       ``clk`` cycle
     - The event is counted after the clear and sets its sticky bit again,
       so a read of ``STATUS`` after the write has completed returns the
       bit as 1.
   * - a trace read and a capture
     - The read waits while the capture is open, so it returns the word
       from before the capture or the word that the capture wrote.
   * - ``img_ready`` low on the last beat of a column or of the image
     - The beat holds. The readout ends in the cycle after beat 2,047 moves,
       and the next frame start follows while ``FRAME_EN`` is 1. Until then
       markers count ``OVERRUN`` while ``FRAME_EN`` is 1.
   * - ``rst_n`` falls during an APB access
     - A configuration write completes normally. A command write, the
       ``STATUS`` clear included, that the register file takes while it
       sees the core in reset completes with ``apb_pslverr`` and changes
       nothing.
       A ``TRACE_DATA`` read returns the word, or 0 if the reset cuts it.
   * - a marker in the first cycles after ``rst_n`` releases
     - With ``FRAME_EN`` at 1 the marker meets the frame start's copy and
       ``OVERRUN`` counts, unless the reset still covered its cycle.

Test
----

``test_mode`` = 1 bypasses both reset synchronizers and forces the clock
gates' test enable through ``scan_en``. In the ``shift`` mode both clocks
run at 25 MHz with ``scan_en`` = 1. The scan chains are:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chain
   * - 6p to 6p+5
     - partition ``u_partition_p``'s chains 0 to 5
   * - 24 to 32
     - the top's ``clk`` chains
   * - 33 and 34
     - the top's ``pclk`` chains

Memory test
-----------

Scan does not reach the SRAM arrays, so each of the twenty SRAMs (the 16
sample banks and the four partitions' accumulators) is tested in place
through its own BIST port. The test runs in ``func`` on ``clk`` at either
speed grade. The host starts it by writing ``MBIST_CTRL.START`` and reads
one fail bit for each memory in ``MBIST_STATUS``.

Every memory runs March C- twice, first with the solid background and
then with the checkerboard background, with all bit-mask bits set. The
elements are, for a memory of N words:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each word
   * - M0
     - address up
     - write 0
   * - M1
     - address up
     - read 0, write 1
   * - M2
     - address up
     - read 1, write 0
   * - M3
     - address down
     - read 0, write 1
   * - M4
     - address down
     - read 1, write 0
   * - M5
     - address up
     - read 0

One operation takes one ``clk`` cycle, so a background takes 10 x N
cycles. In the solid background the 0 word has every bit clear and the 1
word every bit set. In the checkerboard background the 0 word at address
a has bit i set where i + a is odd (0xAAAA_AAAA for an even address of a
bank, 0x5555_5555 for an odd one, and the same pattern over 64 bits in an
accumulator), and the 1 word is its complement. A memory fails when any
bit of any read differs from the expected word. All twenty memories run at
once, so the 512-word accumulators set the length of the test, 20 x 512
operations and a few cycles of start and end (see the plan's section
Memory test for the exact count).

Start
~~~~~

A ``START`` is taken or refused by the core in one ``clk`` cycle. It is
taken only if, in that cycle, the core sees ``FRAME_EN`` at 0, the core is
idle and no test is running. The core is idle when no capture, pass,
readout or configuration copy is running and no pair is held for its pass.
In the cycle in which the core takes a ``START`` it clears ``DONE`` and the
fail bits and sets ``BUSY``.

The ``MBIST_CTRL`` write is carried to the core as a ``STATUS`` clear is,
and completes only after a snapshot taken after the core's decision has
reached the status copies. Its access phase lasts at most 40 ``pclk``
cycles. The write completes with ``apb_pslverr`` if the core refused the
``START`` or was in reset, and then changes nothing. A read of
``MBIST_STATUS`` after the write has completed returns the new test's
state, so ``BUSY`` and no fail bits once it was taken. A write of
``MBIST_CTRL`` with bit 0 clear, or with ``apb_pstrb[0]`` clear, completes
at once and does nothing, with ``apb_pslverr`` while the core is in reset.

.. list-table::
   :header-rows: 1

   * - state when the ``START`` reaches the core
     - outcome
   * - ``FRAME_EN`` 0, core idle, no test running
     - taken, ``apb_pslverr`` 0
   * - ``FRAME_EN`` 1 as the core sees it, idle or not
     - refused, ``apb_pslverr`` 1
   * - a capture open, a pass, a readout, a held pair or a configuration
       copy, also with ``FRAME_EN`` already cleared
     - refused, ``apb_pslverr`` 1
   * - a test running
     - refused, ``apb_pslverr`` 1, the running test is not disturbed
   * - core in reset
     - refused, ``apb_pslverr`` 1
   * - first access after ``presetn`` while a pass runs
     - refused, ``apb_pslverr`` 1, and the pass and its image complete

During a test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``FRAME_EN`` set
     - The frame start waits for the end of the test. It is then taken
       from the level of ``FRAME_EN`` when the test ends, so a frame
       starts if ``FRAME_EN`` is 1 then and none starts if it was set and
       cleared again.
   * - a marker
     - Dropped and counted nowhere, as with ``FRAME_EN`` at 0.
   * - a trace read
     - Waits for the end of the test, at most the test's length, then
       returns the word that the test left in the bank.
   * - ``STATUS`` write and other accesses
     - Complete as at any other time.
   * - ``rst_n``
     - Ends the test at once. ``MBIST_STATUS`` reads 0 after the
       reset, and the contents of every SRAM are undefined.
   * - ``presetn``
     - The test runs on to its end. Its result is readable after the
       release.

Results
~~~~~~~

``BUSY`` is 1 from the cycle in which the core takes a ``START`` until the
last memory has finished. ``DONE`` and the fail bits are then set together
and hold until the next taken ``START`` or a core reset. Fail bit b
(0 to 15) belongs to sample bank b, fail bit 16 + p to the accumulator of
``u_partition_p``. An accumulator also counts as failed if its partition
did not report that it ran the test.

The test leaves the checkerboard 0 word in every word of every SRAM. The
next capture writes every bank word and the first pass of a frame
overwrites every accumulator word, so no frame sees the test's data. A
trace read before the next capture returns it.

Partition interface
-------------------

``tfm_partition`` is placed four times (``u_partition_0`` to
``u_partition_3``) and owns image columns 4j + p, with p its
``column_id``. Every functional port except ``column_id`` is registered
inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - clock, synchronized core reset, test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains
   * - ``column_id``
     - in
     - 2
     - partition index, tied in the top
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 16
     - configuration write
   * - ``pass_start``, ``pass_first``, ``pass_tx``
     - in
     - 1, 1, 4
     - pass start pulse, overwrite, transmit index
   * - ``pass_busy``
     - out
     - 1
     - high from the cycle after ``pass_start`` is registered until the
       last accumulator write
   * - ``bank_addr``
     - out
     - LANES x 8
     - bank word address of each lane
   * - ``bank_data``
     - in
     - LANES x 32
     - bank word of each lane
   * - ``read_start``
     - in
     - 1
     - starts the readout of the partition's 16 columns
   * - ``out_valid``, ``out_data``, ``out_last``
     - out
     - 1, 64, 1
     - readout beat, last beat of the partition
   * - ``out_credit``
     - in
     - 1
     - one pulse per beat of space freed in the top
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts the accumulator's memory test
   * - ``mbist_busy``, ``mbist_fail``
     - out
     - 1 each
     - test running; the accumulator failed, valid when ``mbist_busy``
       falls and held until the next ``mbist_start`` or reset

Configuration words (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - address
     - data
   * - 0 to 15
     - ``ELEM_X[e]``
   * - 16 to 23
     - ``{APOD[2k+1], APOD[2k]}`` for k = address - 16
   * - 24 to 28
     - ``PIX_X0``, ``PIX_DX``, ``PIX_Z0``, ``PIX_DZ``, ``T0``

Pass. With G = 16 / LANES, the pass issues one pixel every G cycles, in
the order local column j = 0 to 15, row 0 to 63. In issue cycle t of the
pass (t = 0 for the first issue), lane k reads bank
G*k + ((t + p*G/4) mod G), so every bank serves exactly one partition in
every cycle. The word returns on ``bank_data`` exactly 6 cycles after the
address register drives ``bank_addr``. The issue cycles of all four
partitions are the same, because ``pass_start`` reaches them in the same
cycle.

Accumulator. Word 32j + z/2 of the 512 x 64 SRAM holds rows z and z+1 of
local column j, row z in bits 31:0 for even z. Each update writes only its
own 32-bit half through the bit mask.

Readout. After ``read_start`` the partition sends its 512 words in address
order, one beat per credit. It starts with 4 credits after reset, and
``out_credit`` returns one. A credit that returns in the cycle in which a
beat leaves is counted with it, so the count stays exact. ``out_last``
marks word 511.

Memory test. A ``mbist_start`` pulse, which the top sends only while the
partition is idle, starts March C- on the accumulator with both
backgrounds (see Memory test). ``mbist_busy`` rises within 3 cycles of the
pulse at the pin and falls when the last compare has been made, 20 x 512
operations later and a few cycles more, with ``mbist_fail`` valid in the
same cycle.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - rule
   * - sample bank e
     - alignment lane, crossbar, trace read
     - during a capture the lane reads in its phase and writes two cycles
       later; the crossbar reads only during a pass, when no capture is
       open; a trace read uses an idle bank
   * - accumulator word
     - two pixels of one column
     - each writes its own half; a read of the word before the other
       pixel's write returns its old half, which is not written back
   * - partition readout and pass
     - sequencer
     - never at once; the next pass waits until readout has finished
