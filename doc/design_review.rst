Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below was shown with a failing case, and the plan was changed
where a fix is given. The last column names the testbench run or the layout
run that covers the finding. A second review of the plan added case S1, and the reference model found
S2. Cases C2 to C5 of the second review were worked through the RTL after
its freeze. C4 changed the sequencer, and the others hold as written, each
shown by a run that fails when the rule is broken in a copy of the RTL.
The ``STATUS`` clear of release 1.2 (interface specification, APB register
file) was reviewed by reading, with only that section and the register
file's patch, through cases E1 to E3: a clear racing a snapshot, a reset
of either domain during the clear, back-to-back clears and a read at once
after a clear. The memory test of release 2.0 (plan, section Memory test)
was reviewed against the requirements and the whole plan, at limits,
errors and mode changes and against the budgets, through cases M1 to M3.
The clock gates and memory control of release 1.3's power
recovery were reviewed by reading the RTL change against the requirements
and the plan, through cases G1 to G4: an enable that drops a cycle of real
work, a read whose enable was cut, an unknown value from an idle SRAM or an
unloaded register reaching a result, and a gate across a reset or a mode
change. The cases were also run in the ``lockstep`` bench, which drives the
RTL and the RTL before the change from one random stimulus and compares
every output (3 seeds of 10^6 ``clk`` cycles with frames, APB accesses,
trace reads and resets of either domain at any time).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - The two traces have opposite polarity, so their correlation is most
       negative at the aligned lag. With a 5 MHz echo and the lag 2/16 past
       alignment, stepping toward the larger raw correlation walks the lag
       to the clamp. The early product at fraction 0 also needed a stored
       sample that no register held.
     - high
     - Correlate the stored trace with the negated inverted trace, step
       toward the larger sum, hold on a tie and with the gate off; keep the
       previous stored sample per element. The products were first
       sign-data and are now data-data (S2).
     - bench run ``lag`` (known error of several steps at both signs)
   * - R2
     - Alignment addresses n = m + lag spanned -4 to 259 on an 8-bit
       address, so words wrapped at both ends of the trace, and the first
       interpolation used the previous pair's last sample.
     - high
     - Read and write only words 0 to 255, count inverted samples outside
       0 to 255 as zero, write the unreachable end words in flush slots
       with the capture held open, clear the per-element registers when a
       capture opens.
     - bench run ``edges`` (lags -64, -17, -1, 0, +1, +63, +64, every word
       of every bank)
   * - R3
     - A marker dropped during a pass made the pairs alternate forever with
       no pass; a second marker during the first capture opened the second
       on a half-written bank; frames counted by pairs summed a transmit
       twice after a drop.
     - high
     - Pairs open only on the opening polarity, the full marker table, a
       marker during a capture discards the pair, frames bounded by
       transmit index with a sticky incomplete-frame bit.
     - bench run ``markers``
   * - R4
     - With the core in reset and APB running, writes reached logic held in
       reset; an access just after the APB reset could hang; the partitions
       left reset two cycles after the sequencer.
     - high
     - Configuration on ``pclk``, copied at every frame start; command
       writes in core reset end with PSLVERR; ``apb_pready`` resets to 0;
       one equal-depth reset pipeline to every core register; reset and
       test ports not port-registered.
     - bench run ``resets``
   * - R5
     - The readout valid/ready loop, registered at both ends, dropped or
       misplaced beats on a one-cycle ``img_ready`` low at a column
       boundary.
     - medium
     - The readout runs on credits, with a FIFO of at least four beats per
       partition in ``image_out``.
     - bench run ``stalls``
   * - R6
     - A fixed bound of 8,256 cycles passed a four-lane pass running at half
       rate.
     - medium
     - The goal is (pass_cycles - 64) x lanes <= 16,384.
     - bench run ``workload`` (``FIGURE lanes``, ``FIGURE pass_cycles``)
   * - R7
     - ``pclk`` flops on an ordinary tree see about 1 ns of latency against
       the host's 4.75 ns, a hold miss that mean-arrival budgets cannot see.
     - medium
     - ``pclk`` gets its own delay line and the same 4.4 to 5.1 ns window.
     - insertion-delay script, both clocks and corners
   * - R8
     - The top's units need about 4,760 flops, about 302,000 um2 of scan
       flops against 315,000 um2 for the whole estimate; a 170 um central
       channel would be 74% full after the tree.
     - high
     - Central channel of 250 um, one multiplier per alignment lane (six)
       instead of twelve, planned size corrected at the first synthesis.
     - first synthesis counts by unit; placed density of the central
       channel
   * - R9
     - 3.0 ns of shared delay plus 0.9 ns to the far partition and 1.3 ns
       inside it reaches 5.2 ns, over the 5.1 ns limit.
     - medium
     - The delay line sits in the middle of the central channel, 4.75 ns
       less the longest branch of a trial tree.
     - trial clock tree with the insertion-delay script
   * - R10
     - Four scan chains per partition would hold 810 to 842 flops each.
     - medium
     - Six chains per partition.
     - scan shift simulation, chain lengths
   * - R11
     - The 512x64 SRAM leaves about 1.1 ns after its 6.48 ns read.
     - medium
     - Its read register sits at its pins with no logic in between.
     - placed timing of the accumulator read path
   * - R12
     - A tree at 4.75 ns slow reads about 2.2 ns fast; the window needs a
       slow-to-fast ratio of 0.86 against the kit's 0.42 to 0.49.
     - confirmed
     - None is possible with this kit's cells and wires. The window is met
       at the slow corner, skew held at both, the fast figure listed as a
       miss.
     - insertion-delay script at the fast corner
   * - S1
     - Linear interpolation makes the correlation a straight line between
       whole-sample lags. With early and late 1/16 apart, a true lag of 5/16
       on a 5 MHz echo gives early 0.942 and late 0.928, and the lag settles
       between 0 and 1/16, 4 to 5 steps off, leaving about 20% of the
       fundamental.
     - high
     - Early and late are taken one whole sample either side of the current
       lag (A[n+1] and A[n-1] in the interface specification), with the
       1/16 update step kept.
     - bench run ``lag`` with fractional true lags
   * - S2
     - The reference model ran the lag case (whole and fractional true
       lags, starting errors of 4 to 7 steps) with sign-data products: 13
       of 16 elements ended up to half a sample from their true lag,
       because the sign of a sampled echo changes only between whole
       samples.
     - high
     - Data-data products. The difference LATE - EARLY is summed as one
       product per word, A[k] times the difference of the stored samples
       either side, so each lane keeps one multiplier. The model then ends
       every element within one step. This changes the architecture, so
       the change was reviewed again against R8 (area of the central
       channel) with the cost from synthesis.
     - bench run ``lag``; the top's synthesis counts
   * - C2
     - Loading the lags from ``LAG_INIT`` at every frame start would undo
       the tracking after each readout. Not loading them when ``FRAME_EN``
       rises, or after a core reset, would keep stale lags.
     - holds
     - None needed. The lags are loaded at the first configuration copy
       after a rise of the core's synchronized ``FRAME_EN``, which a core
       reset also gives, since the synchronizer resets to 0. In a copy of
       the RTL that loads them at every copy, ``workload`` and ``markers``
       fail at the ``LAG`` reads after a frame start that follows a
       readout. In one that never loads them, ``edges`` fails at the
       ``LAG`` reads after ``FRAME_EN`` is set with new ``LAG_INIT``
       values, and ``resets`` (part ``core``) at those after the first
       core reset.
     - bench runs ``workload``, ``markers``, ``edges`` and ``resets``
   * - C3
     - A sample position of 4,096 or more would wrap the bank address, and
       a negative one would read a wrapped word, so either would add a
       contribution that the specification excludes.
     - holds
     - None needed. The time-of-flight unit marks a lane out of range
       unless 0 <= q < 4096 and drives address 0, and the interpolation
       lane then weights it by 0. In a copy of the RTL without the upper
       bound, ``edges`` fails at image 0 beat 0 (its first geometry puts
       every position past the trace, so the image is 0). Without the
       lower bound it fails at image 0 beat 800, and ``workload`` at beat
       0. With the weight taken whatever the range, both fail at those
       beats.
     - bench runs ``edges`` and ``workload`` (image 0 of each)
   * - C4
     - The frame ended only at the pass of index 15. With the pair of index
       15 lost, for example discarded by an opening marker during its
       capture, the next frame's sixteen passes were added to the fifteen
       already accumulated, and one image of two frames left the block.
     - high
     - A pair whose index has already run a pass in the frame closes it
       when its second capture closes. The unfinished frame is read out
       with ``INCOMPLETE`` set, the next frame starts and the held pair's
       pass runs first in it, overwriting the accumulators (interface
       specification, Frames). This is a sequencer change after RTL
       freeze. A repeated index now closes a frame where it used to set
       ``INCOMPLETE`` at index 15.
     - bench run ``markers`` (both closed frames, the full frame that
       follows, ``INCOMPLETE``, ``FRAME_COUNT``, ``OVERRUN`` in the closing
       readout and ``FRAME_EN`` falling in it), which stops at image 0 on
       the RTL before the change
   * - C5
     - At a positive whole lag P the main run first writes word P, and
       words 0 to P-1 come from flush slots that start a new chain at word
       0 with a zero previous sample. A wrong start, length or previous
       sample there changes only words 0 to 3 of a bank.
     - holds
     - None needed. In copies of the RTL, the flush keeping the previous
       sample fails ``edges`` at bank 5 word 0 after the first pair (lag
       +63), the flush one slot short at bank 5 word 2 and at word 3 of
       banks 6, 8, 10 and 15 (lag +64), and the flush chain starting at
       word 1 at bank 11 word 0 (lag +16). Removing the clear of the
       previous-sample registers at a capture's opening leaves ``edges``
       passing. By reasoning it changes nothing at the ports, because the
       flush slots of every completed capture leave those registers at 0
       and a second capture always follows a completed first capture.
     - bench run ``edges`` (every word of every bank after each pair)
   * - E1
     - The specification gave the ``STATUS`` write's access phase as about
       one snapshot longer than another command write's. A ``CTRL`` write
       takes 2 ``pclk`` cycles. The patched ``STATUS`` write takes the
       clear's round trip and then up to two rounds of the snapshot loop,
       one of them discarded when a snapshot is in flight at the clear's
       acknowledge: by count of the synchronizers' edges up to 22 cycles,
       with each synchronizer resolving one edge late.
     - low
     - The specification states the bound alone: longer than other command
       writes, at most 40 ``pclk`` cycles.
     - bench run ``status_clear`` (longest access phase against 40 cycles)
   * - E2
     - A core reset that arrives after the clear has taken effect but
       before the write completes ends the write with ``apb_pslverr``,
       although the clear was made. The wait for a fresh snapshot widens
       that window from about 5 ``pclk`` cycles to about 20. Nothing wrong
       can be read afterwards, because the reset clears every bit and
       count.
     - low
     - The specification states the case: a core reset that the register
       file sees before the write completes ends it with ``apb_pslverr``,
       also when the clear has taken effect.
     - ``resets`` ``core_sweep``, its last sweep: ``rst_n`` falls at every
       ``clk`` cycle of a ``STATUS`` clear from its setup edge to past its
       completion, each point after an undisturbed clear from the same
       phase of the clocks. A write that completes later than the fourth
       ``pclk`` rise after the fall must end with ``apb_pslverr``, one
       that completes before the fall must not, and ``STATUS`` must read
       its reset value from that rise on in the reset and after it, and
       an access in the first ``pclk`` cycle after the release must behave
       as the interface specification's Resets table gives. The run fails
       if fewer than 8 points fall before the completion in the last half
       of the wait (Verification, section Release 1.5)
   * - E3
     - A snapshot captured before, in and after the clear's ``clk`` cycle,
       its acknowledge crossing before or after the clear's; an event in
       the clear's own cycle; ``rst_n`` during the clear and during the
       wait for the fresh snapshot; ``presetn`` during the clear; both
       resets; back-to-back clears; a read at once after the write; a
       ``STATUS`` write in core reset. No write hangs, and no read after a
       completed write returns a bit cleared before its event.
     - holds
     - None needed. The write completes with the first snapshot whose
       request rose after the clear's acknowledge was seen, so its capture
       lies in a later ``clk`` cycle than the clear.
     - bench run ``status_clear``, which fails on the release 1.1 RTL
   * - G1
     - A change of the accumulator's word layout, which put the two pixels
       of a memory word on alternate columns to keep its read registers by
       their SRAM pins, no longer matched the specification's layout (a
       first pass, column 0, row 1, sum 1 sets bit 1 of word 0, where the
       specification puts it in bit 32). The image port was unchanged.
     - low
     - The layout change was left out of release 1.3. The read registers
       are fixed beside their SRAM pins at placement instead, so the word
       layout stays as specified.
     - partition sign-off, ``electrical`` (load on ``A_DOUT``)
   * - G2
     - ``img_ready`` (input budget 4.2 ns) and ``afe_valid`` (3.3 ns) now
       reach the enables of the output, skid and capture clock gates. A
       gate's enable is timed against the gate's clock, which is earlier
       than that of the flops behind it, so these paths have less margin
       than the load enables they replace. A comment still said that
       ``img_ready`` reached only a load enable.
     - low
     - The comment was corrected. The paths are timed as clock-gating
       checks at both corners.
     - top sign-off, ``slack``
   * - G3
     - The crossbar's ``bank_to_partition`` assertion failed about three
       cycles after a core reset within a pass, in the RTL before the change
       as well: ``$past(pass_active, 4)`` still held the value from before
       the reset. No bench run resets in that window, so only the
       ``lockstep`` bench showed it (seed 11, 16 failures at 776,182.9 ns).
     - low
     - The assertion now requires ``rst_n`` in each of the four cycles of
       its history. In the ``lockstep`` bench the RTL before the change
       fails it 16 times at seed 2 and the RTL after it never does.
     - ``lockstep`` bench
   * - G4
     - The bank read register loads only in the cycle after a read, the
       capture's data register only with ``afe_valid``, the image output's
       port, output and skid registers (the port registers' gates were later
       taken out for the layout's sake), the register file's configuration
       and trace registers, the sequencer's copied configuration, status
       counters and trace selection, and the partition's configuration
       registers each on their own load. Cases: a configuration write in a
       pass and during a copy, an APB write beside a capture, back-to-back
       passes, stalls on ``img_ready``, a clear and an event of a counter in
       one cycle, trace reads of idle banks, a core or APB reset within an
       access, and ``scan_en``. Every gated register loads in every cycle in
       which the ungated one changed or was used later, and every
       asynchronous reset still acts through its gate.
     - holds
     - None needed. ``img_data`` now holds its last beat while ``img_valid``
       is low, where the interface allows any value.
     - ``lockstep`` bench (0 mismatches, 0 unknown image beats); the twelve
       bench runs; ``bad-lockstep``, which clocks the bank read register in
       the read cycle, fails every seed (20,199 to 24,551 mismatches in 10^6
       cycles, and 1,081 in the 10^5 cycles of its bad case)
   * - M1
     - A test ends with bank 3 failing (``MBIST_STATUS`` 0x4000_0008). A
       new ``START`` completes one ``pclk`` cycle after its register is
       set, reaches the core 2 to 3 ``clk`` cycles later and the status
       copy about 100 ns later, so a poll 60 ns after the write reads
       ``DONE`` with bank 3 failing and takes the old result for the new
       test. A ``START`` just after ``presetn``, whose status copy reads 0
       for about 7 ``pclk`` cycles, can be taken under a pass that is
       still running, and a second ``START`` in mid-test is taken.
     - high
     - ``START`` is carried as a ``STATUS`` clear is. The core takes or
       refuses it in one ``clk`` cycle (``FRAME_EN`` as the core sees it,
       core idle, no test running), clears ``DONE`` and the fail bits and
       sets ``BUSY`` in that cycle, and the access completes after a later
       snapshot has reached the copies, with ``apb_pslverr`` from the
       core's decision, in at most 40 ``pclk`` cycles.
     - bench run ``mbist``: a clean ``START`` after a failing test reads
       ``BUSY`` with no fail bits at its first poll, and ``START`` is
       refused in every state the interface lists, the first access after
       ``presetn`` in a pass among them
   * - M2
     - During a pass the host writes ``CTRL`` 0, 1, 0. The core sees a
       rise, so a frame start is pending, and only entering the
       configuration copy clears it, which cannot happen in a pass. The
       pass ends, the core goes to ``OFF`` with the flag still set, and a
       ``TRACE_DATA`` read waits on it for ever, holding the APB port, so
       the host cannot write ``CTRL`` to free it. The same holds in a
       readout with ``img_ready`` low, and in the memory test's wait for a
       frame start. Release 1.5 has this fault.
     - medium
     - The pending start is dropped whenever the core sees ``FRAME_EN``
       low, and a start held by the test is taken from the level of
       ``FRAME_EN`` when the test ends.
     - bench runs ``stalls`` and ``mbist`` (``FRAME_EN`` toggled 1, 0, 1, 0
       in a pass, in a readout with ``img_ready`` low and in a test, then
       a trace read within a bound); ``bad-pending-start`` fails on
       release 1.5's rule
   * - M3
     - The wrappers' registers reset asynchronously, so a core reset
       during a BIST write drops ``A_BIST_EN`` and ``A_BIST_MEN`` at any
       point of the cycle, with reset-tree skew between them, and the
       bench rule on ``A_BIST_EN`` fires in the mid-traffic reset test.
     - low
     - The rule holds while ``rst_n`` is high. A core reset may cut an
       access, since the SRAM's contents are then undefined.
     - bench run ``mbist``: ``rst_n`` swept across a test, landing in a
       BIST write, a BIST read and an idle cycle, with the rule active
