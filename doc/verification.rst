Verification
============

Greenstone-TFM is verified against a bit-exact reference model written from
the interface specification. The model (``model/``) computes the bank words,
the lag updates and the images, and writes each testbench case into
``tests/cases/<case>/`` as files for ``$readmemh``: a script of operations,
the capture data, the expected bank words and the expected images. The
self-checking top-level testbench ``tb/greenstone_tfm_tb.sv`` (module
``greenstone_tfm_tb``) runs these scripts against the design through its
ports alone.

Testbench
---------

The testbench drives ``clk`` at the period given by ``+period_ns`` and
``pclk`` at 20 ns, or at the period given by ``+pclk_ns``, from a phase of
3.7 ns, so the two clocks drift against each other. Inputs change on the falling edge of their clock. A sample beat
arrives in every third ``clk`` cycle, and its data come from the case's
capture data from the first beat after each marker that opens a capture.
Every run starts with both resets and judges no output before they have
acted.

The following checks hold in every run:

* Every image beat is compared with the model's image, in order, and
  ``img_last`` must be high on beat 2,047 alone. Once ``img_valid`` is high,
  it, ``img_data`` and ``img_last`` must hold until the beat moves. A beat
  that arrives when no image is expected is an error.
* ``img_valid`` must be 0 from the first ``clk`` edge of a core reset.
* Every APB access must see ``apb_pready`` low in the first cycle of its
  access phase, and ``apb_pready`` must stay low while ``presetn`` is low.
  An access without ``apb_pready`` within 4,000 ``pclk`` cycles ends the run.
* Register reads are compared with the model in the fields that the
  specification defines. Status registers are read at least 80 ``pclk``
  cycles after the events that they count.
* While ``rst_n`` is high, the ``A_BIST_EN`` pin of every SRAM changes
  only between two ``clk`` edges at which ``A_MEN`` and ``A_BIST_MEN`` are
  both low, and while it is low ``A_BIST_EN`` is 0 at every ``clk`` edge
  (see SRAM models).
* A watchdog ends the run after 30 ms of simulated time.

The testbench waits for the block to become idle by reading ``STATUS`` until
bits 8 to 11 are 0. A run passes when its last line is ``BENCH PASS``.
Every run also passes in the four-state simulator with the kit's cell
models and the project's SRAM models (``make check-bench-four-state``).

Some runs place a marker a given number of cycles after a capture's beat
255. Others drive a burst, which is a marker of the other polarity in every
cycle. The markers of a burst never open a pair, so each one counts either
``UNPAIRED`` (the block is idle) or ``OVERRUN`` (it is busy), and the split
shows the cycle in which the block began to take markers again. After a
burst the testbench checks that no pair opened, checks the counts against
the burst's rule and clears them.

SRAM models
~~~~~~~~~~~

The SRAMs are simulated by the project's behavioural models in
``tb/sram_models.sv``, in sign-off's bench, gate-level runs and mutant
check (each ``[[macro]]`` names the file as its model) and in every
four-state check. They follow the macro's behaviour: ``A_BIST_EN``
selects the test port's pins and clock, a write honours the bit mask, a
read registers ``A_DOUT`` at the clock edge, and a write with ``A_REN``
high passes the written word through. The testbench reaches them only
through the package ``sram_faults``, never inside ``dut``.

Memory m is sample bank m (0 to 15) or the accumulator of partition
m - 16, the numbering of the fail bits in ``MBIST_STATUS``. Each model
takes its number from its own instance name, which holds ``g_bank[b]`` or
``u_partition_p`` in the RTL and inside the escaped names of flattened
netlists. A model that has a fault to force and finds no number stops the
run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - package entry
     - use
   * - ``plant``, ``clear_faults``
     - one bit of one word of a memory stuck at 0 or 1, forced again after
       every clock edge ahead of the read
   * - ``rule_on``
     - the ``A_BIST_EN`` rule holds; the testbench sets it while ``rst_n``
       is high, from the first reset on
   * - ``bist_reads``, ``bist_writes``, ``enable_changes``
     - each memory's BIST reads, BIST writes and ``A_BIST_EN`` changes
   * - ``checker_words``
     - the words that hold the checkerboard background's 0 word when
       ``A_BIST_EN`` falls
   * - ``first_access``, ``last_access``, ``latest_access``
     - the times of the first and last BIST access, and what the pins did
       at the latest edge (idle, a test's idle cycle, a BIST read or write)
   * - ``found``
     - the models that took each memory number

The ``A_BIST_EN`` rule is checked at the pins of all twenty SRAMs, so it
holds for the RTL and the netlists alike. A core reset may cut an access,
so the rule on changes is off while ``rst_n`` is low. A core reset ends a
test at once, because every core register resets asynchronously, so
``A_BIST_EN`` must then be 0 at every ``clk`` edge. ``make bad-bist-enable`` gives
the bank wrappers an ``A_BIST_EN`` that rises and falls with the test's
accesses, and the run ``mbist`` fails at the first edge of its first test
(``A_BIST_EN rule: A_BIST_EN went 1 with A_MEN 0 A_BIST_MEN 0 at the edge
before and 0 1 at the change``).

Runs
~~~~

Each run is selected with ``+test=NAME``, and ``+seed=N`` sets the random
stalls and traffic. The resets run has five parts, which ``+part=NAME``
selects one at a time. Without it, all five run in sequence.

.. list-table::
   :header-rows: 1
   :widths: 22 60 10

   * - run
     - what it checks
     - seconds
   * - ``workload``
     - A frame of the 16 transmits in order, with the lag loop on and every
       lag three to five steps from its true value. A burst across the
       ``CTRL`` write that enables the frame (``OVERRUN`` 29 to 64, the
       frame start's copy). A burst from the close of the first pair's second
       capture over 9,216 cycles measures the pass, while ``OVERRUN`` is
       read at random and must lie between the count 64 ``pclk`` cycles
       before the read and the count at its end. A clear of ``UNPAIRED``
       during a burst. Pairs 2 to 15 open in the first cycle in which the
       measurement says the block takes a marker, and ``OVERRUN`` must stay
       0. Every beat of the image, the lags, the counts and the sticky bits
       (``INCOMPLETE`` clear), and the figures below.
     - 1.5
   * - ``lag``
     - Twelve pairs of one transmit's echoes with true lags of whole and
       fractional samples (5/16 and -27/16 among them) and starting errors
       of four to seven steps at both signs. The pairs carry the indices 0
       to 11, because a repeated index would close the frame. The lags
       after every pair match the model, the bank words of four elements
       match after the first and last pair, the residual fundamental falls,
       and every lag ends within one step of its true value.
     - 1.6
   * - ``edges``
     - Lags -64, -17, -1, 0, +1, +63 and +64 (and values beyond the range
       in ``LAG_INIT``, which are clamped) with the lag loop off, in two
       pairs that place each edge lag on other alignment lanes. Every word
       of every bank after each pair and two banks after a first capture.
       The images use a geometry that clamps both distances. Two more
       frames spread the elements over about -16,000 to +16,000 and the rows
       over the whole depth, with ``T0`` at 15,000 and 36,000, so that the
       in-range distances cover 0 to 23,166 between them. Their lag loop
       runs on random data through a gate window of one word, word 5 in
       the first frame and word 250 in the second. The images and the
       lags after each pair.
     - 4.0
   * - ``markers``
     - A lost opening marker, orphan markers of the other polarity, markers
       in both captures and after a first capture, during a pass and during
       a readout, a configuration write in mid-frame, ``OPEN_POL`` = 1, a
       waiting pair dropped by clearing ``FRAME_EN`` and a pair that
       completes after it. Two frames are closed by a repeated index (see
       Frame closure below). Every count, every sticky bit, the lags after
       each frame and all four images.
     - 2.4
   * - ``cadence``
     - Beats one and two cycles after an accepted beat in both captures, and
       gaps of four and six cycles. ``CADENCE`` is set and clears, early
       beats outside a capture leave it clear, and the bank words and the
       image show no dropped or extra sample. Markers 11 and 12 cycles after
       a first capture's beat 255 and 23 and 24 cycles after a second
       capture's, the one at 23 of the opening polarity, with the counts and
       the bank words after each. A trace read in a first capture and one in
       a pass. ``FRAME_EN`` cleared in a first capture, and cleared and set
       again in one, with the counts, ``STATUS`` and the lags after the
       close. With ``+mbist`` the run ``mbist`` follows from both resets,
       which is how the design descriptions run it.
     - 3.8 with ``mbist``
   * - ``stalls``
     - Four frames with the pass of index 15 alone (``INCOMPLETE`` set) and
       odd apodization weights. The first stalls ``img_ready`` for one to
       five cycles at every column boundary and at random, the second at
       random in half the cycles. In the third, ``img_ready`` rises only in
       cycles in which ``img_valid`` is already high, and then in two cycles
       of three, so the image must start without waiting for ``img_ready``.
       In the fourth the sink holds beat 2,047 while a marker counts
       ``OVERRUN`` and ``STATUS`` reads with bit 11 set, and a burst across
       the release must count ``OVERRUN`` for every marker before the beat
       moved and for at most 64 cycles after it. Then ``CTRL`` is written
       1, 0, 1, 0 in the pass of a fifth pair of index 15, and again in a
       readout that ``img_ready`` holds at its first beat, and a trace read
       follows each (design review M2). In the pass the read must complete
       within 24 ``pclk`` cycles of the first image beat, which follows the
       pass's end. A readout holds no trace read, so there the bound is 24
       ``pclk`` cycles from the last ``CTRL`` write, with the beat still
       held. ``STATUS`` then shows the block stopped, and the word reads the
       same once the block is idle. Three frames are then closed by a
       repeated index 3, with ``FRAME_EN`` cleared and set again about 100
       cycles into the closing pair's second capture, cleared and set in the
       readout that holds the pair, and cleared alone in the second capture.
       After each readout the pair must be dropped, so a trace read started
       halfway through the readout completes within 64 cycles and 24
       ``pclk`` cycles of its end, a marker of the other polarity 300 cycles
       later counts ``UNPAIRED`` (nothing once ``FRAME_EN`` is cleared),
       ``STATUS`` shows no pair held, ``LAG[0]`` reads the ``LAG_INIT``
       written during the frame, and the next pair of index 3 opens and runs
       its pass without closing the frame. On the sequencer of commit
       ``a017b3d`` (``make bad-closing-pair``) the first of these trace
       reads completes 4,184 cycles after the readout.
     - 1.1
   * - ``registers``
     - Reset values, every configuration field, byte strobes, readback of
       ``CTRL`` and ``TRACE_SEL``, ``apb_pslverr`` on unmapped addresses
       (which read 0) and on writes to read-only registers (which change
       nothing), and address bits 1:0 ignored.
     - 10.5 with ``status_clear``
   * - ``resets`` ``core``
     - ``rst_n`` alone in a first capture, a pass and a readout. Afterwards
       the counts are 0, the configuration is kept, the lags equal
       ``LAG_INIT`` and the next image is right. In core reset,
       configuration writes complete, command writes end with
       ``apb_pslverr`` and change nothing, and status reads (including
       ``TRACE_DATA``) return 0 while ``LANES`` keeps its value. A trace
       read is cut by the reset, and an access and a marker arrive in the
       first cycle after the release.
     - 0.6
   * - ``resets`` ``core_sweep``
     - The start of ``rst_n`` walks one ``clk`` cycle at a time across a
       ``CTRL`` write (30 starts), a trace read (40 starts), a ``STATUS``
       clear (24 starts) and a frame start's configuration copy (45 starts,
       two cycles apart). Each access completes, a rejected write leaves
       ``CTRL`` unchanged, and the lags, the bank words and the images are
       right afterwards. Last, the fall of ``rst_n`` walks one ``clk`` cycle
       at a time across the whole wait of a ``STATUS`` clear, which a
       ``STATUS`` read follows (design review E2, see Release 1.5). Each
       access is judged by the ``pclk`` rise at which it completes, counted
       from the fall of ``rst_n``. Before the fall it must have the outcome
       of a running core, up to the fourth rise it may have either, because
       the register file can see the reset as late as the third rise, and
       later it must have that of a core in reset (``apb_pslverr`` for a
       command write, 0 for a status read). The run prints the count of each
       outcome by access. A register file that sees the reset three rises
       later fails it (``make bad-core-reset-window``), with ``STATUS``
       reads at the fifth and sixth rise that return the last snapshot.
     - 1.5
   * - ``resets`` ``apb``
     - ``presetn`` alone in a pass and in a second capture. The pair, its
       pass and its readout complete on the configuration already copied,
       the registers return to their reset values, ``FRAME_EN`` falls in
       the core and later markers are not counted. A trace read is cut by
       the reset, and an access in the first ``pclk`` cycle after the
       release completes.
     - 0.7
   * - ``resets`` ``apb_sweep``
     - The start of ``presetn`` walks one ``pclk`` cycle at a time across a
       ``CTRL`` write (14 starts) and a trace read (16 starts), and three
       ``clk`` cycles at a time across a configuration copy (30 starts).
       A ``LAG_INIT`` write walks three ``clk`` cycles at a time across a
       frame start (16 starts), and 32 more lie against the copy that
       follows a core reset, whose release walks one ``clk`` cycle at a
       time across the write. Each must complete within 20 ``pclk``
       cycles, ``LAG`` must read the old or the new value, the new one only
       if the write did not wait, and each outcome must occur at least
       three times. ``FRAME_EN`` falls
       at 16 points of a frame start, after which the block must be stopped
       and the next frame right.
     - 0.9
   * - ``resets`` ``both``
     - Three rounds of random markers, pairs, register writes and stalls,
       cut by both resets at random offsets. Every register then reads its
       power-on value, and the next image is right.
     - 0.6
   * - ``mbist``
     - The memory test. Each of the twenty SRAMs is named by exactly one
       model, and ``MBIST_STATUS`` reads 0 after reset. Two sets of stuck
       bits, each in a bank and an accumulator (at 0 and at 1), give the
       reference model's ``MBIST_STATUS``, and the faulty bank word reads
       back with its stuck bit. Every whole test must show ``BUSY`` alone
       on the first read after its ``START`` (design review M1), ``DONE``
       within 10,504 cycles, and at each SRAM's pins 10 x N BIST reads and
       writes, two ``A_BIST_EN`` changes and every word left as the
       checkerboard's 0 word, which trace reads then return. In the test
       after a failing one a ``START`` is refused, markers are dropped and
       counted nowhere, ``presetn`` lets the test run on with its result
       readable after, and a trace read waits for the end and returns the
       test's word. ``FRAME_EN`` set during a test starts a frame at its
       end, with the model's image; set and cleared, it starts none, and a
       trace read completes within the test's length (M2). ``START`` is
       refused with ``apb_pslverr``, changing neither ``MBIST_STATUS`` nor
       any SRAM, with ``FRAME_EN`` 1, in a configuration copy, in a capture,
       a pass and a held readout with ``FRAME_EN`` cleared (image right),
       with a pair held, in core reset, and at the first access after
       ``presetn`` during a pass (image right). Every ``START`` completes
       within 40 ``pclk`` cycles. ``rst_n`` falls 1 to 48 ``clk`` cycles
       into a ``START`` write, at 20 points of a test, and right after the
       first idle edge, BIST read and BIST write of bank 0 and of
       accumulator 0 (design review M3). Each of the three must be reached
       at both memories, and ``MBIST_STATUS`` reads 0 in the first access
       after each release.
       Runs alone with ``+test=mbist``, and after ``cadence`` with
       ``+mbist``.
     - see ``cadence``
   * - ``status_clear``
     - Release 1.2 only. ``STATUS`` clears against one event of a cleared
       bit: ``UNPAIRED`` with the block idle, ``DISCARDED`` and an early
       beat (``CADENCE``) in a first capture, and ``OVERRUN`` in a readout
       held on its last beat, which also clears ``INCOMPLETE``. The event
       moves from 8 ``clk`` cycles before the write to past its
       completion, at random phases of ``pclk``, with trials of no new
       event between. ``STATUS`` and the cleared counts are read 0 to 6
       ``pclk`` cycles after the write and again once settled. No read
       returns a cleared bit or count whose event came before the clear,
       bits left out of the write stay set, and every count is 0 or 1 with
       its bit. Events before the write are cleared and events after its
       completion kept. Cleared events never lie later than kept ones, both
       occur at one offset only, and a kept event there shows in the first
       reads. The write's access phase lasts at most 40 ``pclk`` cycles.
       The offsets 0 to 15 are swept again after three shifts of
       ``pclk``'s phase, each made by stretching one low phase of
       ``pclk``, and every swept bit must have a kept event at the offset
       of both outcomes, in the clear's own cycle, with the writes in at
       least 8 of 17 phases of ``clk``. Runs within ``registers`` with
       ``+status_clear``.
     - see ``registers``

Every reset is held for the specified minimum, 12 ``clk`` cycles and 4
``pclk`` cycles, rounded up to whole cycles of the clock on whose falling
edge the reset is driven.

The seconds are the processor time of each run in the sign-off bench
check's Verilator build with assertions on, at 8.333 ns, in release 1.5's
release build at commit ``b1da49a``, whose runs shared the machine with
the other checks. The twelve runs took 26.2 s together, and 28.2 s at 7.5 ns.
The rows of ``cadence`` and ``stalls`` give release 2.0's build, whose
twelve runs take 35.4 s together at 8.333 ns (see Release 2.0). In
release 2.0's release build at commit ``2e7da7c`` the twelve runs take
37.3 s together at 8.333 ns and 37.5 s at 7.5 ns in the top's
configurations, and 36.3 s and 38.3 s in the partition's.

Frame closure
~~~~~~~~~~~~~

The ``markers`` run closes two frames by a repeated index and checks each
step of the closure against the model.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step of the run
     - checks
   * - The frame holds passes 1, 3, 7, 9 and 10. The pair of index 15 is
       discarded by an opening marker of index 1 in its first capture, and
       that pair completes.
     - Image 0 is the unfinished frame of five passes. Its image is armed
       before the closing capture ends, because the readout starts within
       the testbench's capture margin.
   * - A marker 1,000 cycles into the closing readout.
     - ``OVERRUN`` counts it. ``INCOMPLETE`` is set, ``FRAME_COUNT`` is 1,
       and the lags keep their tracked values over the frame start.
   * - The held pass of index 1 opens the next frame, which then runs
       every other index, 15 last. ``APOD[3]`` was written in the first
       frame.
     - Image 1 is the full frame of 16 passes, with the held pass
       overwriting and the new ``APOD[3]`` in every pass, and
       ``INCOMPLETE`` stays clear.
   * - With ``OPEN_POL`` = 1, a pair of index 4 and a second one, which
       closes the frame. ``FRAME_EN`` falls during the readout.
     - Image 2 is the frame of one pass. ``FRAME_COUNT`` counts it, and no
       pass runs for the held pair.
   * - ``FRAME_EN`` is set again and a pair of index 15 follows.
     - The lags read ``LAG_INIT``, and image 3 holds the pass of index 15
       alone, so the dropped pair left nothing in the accumulators.

A closing pair whose second capture is open when ``FRAME_EN`` falls is not
run. A case holds at most four images, the testbench runs only the cases
that it names, and the four images of ``markers`` are taken by the steps
above.

Equivalence
~~~~~~~~~~~

The top's synthesized netlist is proved equal to its RTL by ``make
equiv-greenstone_tfm``, with the four partitions and the sixteen bank SRAMs
compared at their pins. Registers may pair freely, both designs start from
``rst_n`` and ``presetn`` at 0, and glitches and crossings between the two
clocks are left to sign-off's crossing check. An x of the RTL (a case
that matches no item, the configuration word past the 29th) is a
don't-care, which synthesis may fill as it likes; a difference that lies
only there is not reported. Until release 1.3 the x was kept free: without
the resets the check then gave no answer, because the sequencer's copy
counter could start past the last configuration word, and at commit
``4e10e24`` the proof took 8.4 minutes at 4 threads. Release 1.3 clocks
that word through a gate, and with the x free the proof ran out of its
15-minute budget; with the x a don't-care it takes 5 s at 3 threads
(``runs/top_equivalence_1.rst``).

``make bad-equiv-greenstone_tfm`` compares the same netlist with RTL whose
``LANES`` register reads 3, and the check reports the difference (40 s
with the x a don't-care; 12 s at ``4e10e24``). RTL whose sequencer reads
the next configuration word, on the path that holds the x, fails too
(57 s, a trial), and so does RTL whose copy ends a word early (99 s). With the x free, a sequencer without the frame closure
gave no answer within the 15-minute budget (exit 2), because the
difference lies thousands of cycles after the reset. The target fails in
that case too, so an undecided proof is never taken for a pass.

Figures
~~~~~~~

The workload run prints the first two figures, and the run ``mbist``
the third.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``FIGURE lanes N``
     - ``LANES``, the interpolation lanes per partition
   * - ``FIGURE pass_cycles N``
     - the cycles from the close of a second capture to the first cycle in
       which the block takes a marker again, as measured at the ports
   * - ``FIGURE mbist_cycles N``
     - the ``clk`` cycles from the completion of the ``START`` write to the
       first ``MBIST_STATUS`` read that shows ``DONE``, in the test with
       ``FRAME_EN`` set during it, with the reads back to back

The pass is measured by a burst that starts 24 cycles after the second
capture's beat 255, in the cycle in which the capture closes and the pass
starts. Every marker until the block is idle again counts ``OVERRUN``, so
the count is the figure. If the capture closed any later, the burst's first
marker would discard the pair, which the run reports. The workload then
opens each of pairs 2 to 15 exactly in the first cycle that the
measurement allows, and its counts show ``OVERRUN`` still at 0. This is the
pair rate that the block sustains.

The design's ``PASS_CYCLES`` counts from the start of the pass to its last
accumulator write. The sequencer sees that write three cycles late and
leaves the pass a cycle after, so it takes markers again a few cycles
after the count ends. The run fails unless ``PASS_CYCLES`` after the frame lies
between the measured figure less 8 and the measured figure. In the sign-off
run ``build/top-verif`` (commit ``265cbfe``) the testbench measured 4,131
cycles and ``PASS_CYCLES`` read 4,126, and the four-state simulator gave the
same. With four lanes the goal's pass_lane_cycles is then
(4,131 - 64) x 4 = 16,268, within its 16,384.

No run checks the readout's length with ``img_ready`` held high (4,300
cycles in the interface specification, Image stream). A probe bound into
the sign-off bench's twelve runs at both grades on the RTL of commit
``65b764b``, and not kept, found it the same in each of the 26 readouts
with ``img_ready`` high, 23 after a pass of transmit index 15 and 3 after
a closing pair: 4,299 cycles from the sequencer's close, which sees a
marker one register after the ports, so 4,300 from the close as the ports
see it.

Simultaneous events
~~~~~~~~~~~~~~~~~~~

Each case of the specification's section Simultaneous events was worked
through the RTL and, where the ports show it, run. The outcome column
gives what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome in the RTL
     - run that checks it
   * - marker in the cycle in which a first or second capture closes
     - The first capture closes 12 cycles after its beat 255 and the second
       24. At 11 and 23 cycles the pair is discarded, and the opening marker
       at 23 opens the next pair. At 12 the second capture opens, and at 24
       ``OVERRUN`` counts and the pass runs.
     - ``cadence``, and the workload's burst, whose first marker falls in
       the close
   * - beat in the cycle of a marker that discards an open capture
     - The capture registers ``afe_valid`` at the port, and the sequencer
       registers the marker before it raises the abort, so the beat reaches
       the capture in the cycle before the abort and is taken, or dropped
       with ``CADENCE`` when it comes one or two cycles after the last
       accepted beat. A beat one cycle after the marker meets the abort and
       is neither, or, where the marker opens a new pair, is that capture's
       first beat.
     - none: no run places a beat in a discarding marker's cycle on
       purpose
   * - marker in the last cycle of a pass
     - ``OVERRUN``. The block takes markers again 4,131 cycles after the
       close, 5 cycles after the ``PASS_CYCLES`` count ends.
     - ``workload`` (burst, and pairs 2 to 15 at the first cycle allowed)
   * - marker in the cycle in which a readout ends
     - ``OVERRUN``, and so are markers in the copy that follows (36 markers
       after the beat moved, in the run).
     - ``stalls``, fourth frame
   * - markers while the core sees ``FRAME_EN`` rise
     - Ignored while ``FRAME_EN`` is low in the core, then ``OVERRUN`` in
       the copy, 40 markers in the run.
     - ``workload``, first burst
   * - ``FRAME_EN`` falls in a first capture, or falls and rises
     - The capture writes the banks and the pair is dropped at the close
       without a count. When it rose again, a frame starts at the close and
       the lags are loaded.
     - ``cadence``
   * - ``FRAME_EN`` falls in a frame start
     - The copy completes and the block stops. A ``CTRL`` write of 0 right
       after the write of 1 reaches the core 12 cycles after the copy was
       requested, when the copy has begun, and ``presetn`` lets the copy
       go ahead, so the sequencer's branch from the request back to
       stopped is never taken (coverage lists ``sequencer.sv`` line 174).
     - ``resets`` ``apb_sweep`` (``CTRL`` writes, and ``presetn``)
   * - configuration write against a frame start's copy
     - The write lands before the copy or waits for its end, and a write
       that waited is left for the next frame start. The grant's bounds
       (11 ``pclk`` cycles after the frame start, and 4 ``clk`` cycles to
       the core's copy) are derived from the handshake in the RTL, with one
       late edge at each synchronizer. The simulator takes every
       synchronizer's first edge, so no run reaches them.
     - ``resets`` ``apb_sweep`` (the outcome, not the bounds)
   * - status read against a count
     - One snapshot of every status register is taken in one ``clk`` cycle.
       Reads during a burst were never older than the rule allows.
     - ``workload`` (reads during the pass)
   * - ``STATUS`` clear against an event of the same bit
     - The event wins, in the counters and in the sticky bits (the
       sequencer's flag and count logic). The testbench sees a clear take
       effect while the count rises in every cycle, but cannot place the
       clear in a known ``clk`` cycle, so the order within one cycle rests on
       the RTL and not on a run.
     - ``workload``, burst with a clear (partly)
   * - read of ``STATUS`` right after a clear
     - The read can still return the cleared bits. This is open, see below.
     - none yet
   * - trace read against a capture
     - The read waits for the close and returns the capture's word.
     - ``cadence``
   * - trace read against a pass
     - The read waits for the end of the pass and returns the bank word.
     - ``cadence``, and ``resets`` ``core``, where a reset cuts such a read
   * - ``img_ready`` low on a column's last beat
     - The beat holds, and the partitions' credits and the top's FIFOs lose
       nothing.
     - ``stalls``, first frame (stalls after beats 30 and 31 of every
       column), and the image output's FIFO assertion
   * - ``img_ready`` low on beat 2,047
     - The readout runs until the beat moves, then the copy follows.
     - ``stalls``, fourth frame
   * - ``rst_n`` against an APB access in flight
     - Every access completes. A command write and a ``STATUS`` clear taken
       in reset end with ``apb_pslverr``, and a cut trace read returns 0.
     - ``resets`` ``core_sweep``
   * - ``presetn`` against an APB access in flight
     - The host drops the access, and ``apb_pready`` stays 0 until the
       release.
     - ``resets`` ``apb_sweep``
   * - marker in the first cycle after ``rst_n`` releases
     - ``OVERRUN`` at most once, in the frame start's copy.
     - ``resets`` ``core``

The sign-off runs ``build/top-verif`` and ``build/part-verif`` at commit
``265cbfe`` (design, bench, coverage and mutants) pass on both levels. The
top covers 99.49% of lines and 98.64% of branches and catches 29 of 30 and
19 of 20 mutants, and the partition covers all of its lines and branches
and catches 30 of 30 and 18 of 20.

Each of these checks was seen to fail on a bad input, made in a copy of the
sources outside the repository and run in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - bad input
     - run
     - what failed
   * - model with the first capture closing at 13 cycles
     - ``cadence``
     - ``DISCARDED`` and ``STATUS`` after the marker at 12 cycles
   * - ``PASS_CYCLES`` 10 cycles short
     - ``workload``
     - the counter against the measurement (4,116 against 4,131)
   * - pulser one cycle early
     - ``workload``
     - every image beat, as the pairs were lost to ``OVERRUN``
   * - status snapshot taken only every 256 ``pclk`` cycles
     - ``workload``
     - the ``OVERRUN`` reads during the pass, and the first burst
   * - the frame start's copy expected within 35 cycles
     - ``workload``
     - the first burst (``OVERRUN`` 40)
   * - a ``STATUS`` clear that leaves the ``UNPAIRED`` count
     - ``workload``
     - the burst with a clear
   * - the readout ending when beat 2,047 is presented, not moved
     - ``stalls``
     - the counts after the marker on the held beat, and the burst across
       the release
   * - trace reads allowed in a first capture
     - ``cadence``
     - the trace read in the first capture (the old word)
   * - trace reads allowed in a pass
     - ``cadence``
     - the trace read in the pass (the crossbar's word)
   * - model that loads no lags when ``FRAME_EN`` rises again in a first
       capture
     - ``cadence``
     - ``LAG[2]``
   * - a trace read cut by the core reset returning 0xDEADBEEF
     - ``resets`` ``core_sweep``
     - the cut trace reads
   * - configuration writes that never wait for the copy
     - ``resets`` ``apb_sweep``
     - the ``LAG_INIT`` writes, none of which waited
   * - a ``CTRL`` write of 0 dropped while the copy is acknowledged
     - ``resets`` ``apb_sweep``
     - ``STATUS`` after ``FRAME_EN`` fell in a frame start

Release 1.2
~~~~~~~~~~~

Release 1.2 (commit ``63eb31a``) verifies the ECO ``status_clear`` on a
copy of the RTL and the testbench with ``eco/status_clear/rtl.patch`` and
``eco/status_clear/tb.patch`` applied (``build/status_clear/src``), under
the sign-off configuration of the ECO. The sign-off bench takes twelve
runs at most, so the ``STATUS`` clears run in the ``registers`` run, after
the register checks and both resets, when ``+status_clear`` is given
(``+test=registers +status_clear``). The other eleven runs are those of
release 1.1.

The patched testbench changes one thing besides. A trace read may wait as
long as captures and passes run, and the specification sets no bound on
that, so the bench's 4,000-cycle limit on an access now counts, for a
trace read, from the last marker. With the limit counted from the start
of the access, ``resets`` ``both`` at seed 5 stopped on the patched RTL at
a trace read that completed after 4,108 ``pclk`` cycles, while markers
kept the core busy.

The reference model clears the bits and counts at the write and reads the
core's state directly, so it already follows the rule and is unchanged.

In the four-state simulator with the kit's models (``make
check-bench-four-state-status_clear``), all twelve runs pass on the
patched RTL, and the ``STATUS`` clears report 0 of 5,269 reads with a
cleared bit and a longest write of 17 ``pclk`` cycles. On the release
1.1 RTL (``make bad-status-clear``) the run fails: 260 of 5,262 reads
returned a cleared bit, and 241 of 1,409 trials failed. Each run of the
clears took about 20 s.

Release 1.3
~~~~~~~~~~~

The testbench with its ``STATUS`` clears, and the data of its twelve runs,
are locked as release 1.2's ECO had them, and both sign-off configurations
run the twelve runs with release 1.2's plusargs (``+test=registers
+status_clear`` among them). The fix of the ``STATUS`` clear is now in
``rtl/``. In the four-state simulator (``make check-bench-four-state``)
all twelve runs pass on release 1.3's RTL, and the ``STATUS`` clears report
0 of 5,269 reads with a cleared bit in 1,416 trials and a longest write of
17 ``pclk`` cycles.

The power recovery's clock gates change no value at the ports, so a bench
of its own checks them beside the locked one. ``tests/lockstep`` runs the
RTL and the RTL before the gates (commit ``827cbf5``, its modules renamed)
from one random stimulus and compares every functional output at every
edge of its clock, ``img_data`` only with ``img_valid``. The stimulus draws
frames with random markers and AFE data, random APB reads and writes
(configuration writes during copies and passes among them), trace reads,
frames closed early by a repeated index, stalls on ``img_ready``, and core and APB resets at any
time, also within an access. ``make lockstep`` runs three seeds of 10^6
``clk`` cycles in about 10 minutes:

.. list-table::
   :header-rows: 1

   * - seed
     - image beats
     - APB accesses (trace reads)
     - core, APB resets
     - passes
     - mismatches
   * - 1
     - 9,036
     - 2,350 (183)
     - 27, 11
     - 96
     - 0
   * - 2
     - 27,348
     - 2,321 (173)
     - 22, 11
     - 90
     - 0
   * - 3
     - 9,960
     - 2,501 (200)
     - 36, 18
     - 91
     - 0

No image beat was unknown. ``make bad-lockstep`` clocks the bank read
register in the read cycle, so it takes the previous word, and its one
seed of 10^5 cycles reports 1,081 mismatches. A seed is judged by its
summary line, because the base RTL's ``bank_to_partition`` assertion fails
after a core reset within a pass (design review G3).

The resets in these runs lasted 5 to 104 ns, some shorter than the
minimum of the interface specification (Resets). Since commit ``e395f63``
each lasts 101 to 200 ns, at least 12 ``clk`` and 4 ``pclk`` cycles. At
that commit the three seeds give 0 mismatches, with 9,333, 27,384 and
10,208 image beats (none unknown) and 27 and 11, 22 and 11, and 36 and 18
core and APB resets, and ``make bad-lockstep`` still reports 1,081.

Sign-off's mutant checks on release 1.3 leave the same survivors as
before: at the top 29 of 30 and 19 of 20 (the ``gather_xbar`` and
``partition_ctrl`` mutants below), and in the partition 30 of 30 and 18 of
20 (its two mutants below).

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the 133 MHz grade on release 1.3's RTL, so the lockstep
bench has nothing new to compare and the sign-off's equivalence checks
hold both netlists to that RTL. The sign-off configurations of the grade
run the twelve locked runs with ``+period_ns=7.5``. Eleven pass, in
Verilator and in the four-state simulator (``make
check-bench-four-state-133mhz``). The run ``+test=resets +part=apb_sweep``
fails its own check that its LAG_INIT writes across a frame start fall on
both sides of the copy. Its sixteen writes start 0 to 45 ``clk`` cycles
after the frame start. At 8.333 ns one lands ahead of the copy and 13 wait
for it. At 7.5 ns none lands ahead and 13 wait, because the copy, which
starts a fixed number of ``clk`` cycles after the frame start, now begins
before the first write's ``pclk`` access. Every write reads back as the design's rule gives it. The bench is
locked, so the miss is listed (``signoff/pending``), and with it the
grade's gate-level runs of that run and its coverage and mutant checks,
which stop at a run that fails with no mutant on. At 120 MHz all twelve
runs pass, coverage is at 100% of lines and branches in the partition, and
the mutants leave the survivors below.

Release 1.5
~~~~~~~~~~~

Release 1.5 keeps release 1.4's design and widens the testbench so that
every run reaches the cases it claims at both grades. Every earlier run
drives the same stimulus as before up to the point where stimulus was
added, and no check was loosened.

The run ``apb_sweep`` keeps its sixteen ``LAG_INIT`` writes, timed from
the ``CTRL`` write that starts the frame, and adds 32 writes placed
against the copy itself. The copy that follows a core reset starts a fixed
number of ``clk`` cycles after the release, which the testbench drives, so
the release moves one ``clk`` cycle a step across a write issued 8
``pclk`` cycles after a reference edge, and the copy's start crosses the
write near the middle of the sweep. The run now needs at least three
writes on each side of the copy over all 48. With ``+copy_sweep=0`` the
added writes are left out, which gives release 1.4's stimulus, and ``make
bad-copy-sweep`` shows that it fails the new bar at 7.5 ns (0 in the copy
and 13 waited).

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - first sixteen writes, in the copy / waited
     - all 48 writes, in the copy / waited
   * - 8.333 ns
     - 1 / 13
     - 20 / 26
   * - 7.9 ns
     - 1 / 12
     - 20 / 25
   * - 7.5 ns
     - 0 / 13
     - 17 / 28
   * - 8.333 ns, ``pclk`` 20.011 ns
     - 0 / 13
     - 19 / 26
   * - 7.5 ns, ``pclk`` 20.011 ns
     - 2 / 12
     - 20 / 26

``+pclk_ns`` sets the period of ``pclk``. At 20 ns it keeps a fixed
relation to ``clk`` at 7.5 ns (8 cycles of ``clk`` to 3 of ``pclk``), so
the runs that cross between the clocks see only three phases of them.
``make check-bench-pclk`` and ``check-bench-pclk-133mhz`` repeat those runs
with ``pclk`` at 20.011 ns, which is no simple ratio of either grade's
``clk``, so that the phase walks through its whole range in every run:
``registers`` with ``+status_clear``, the five parts of ``resets``, ``lag``
(trace reads) and ``workload`` (the status-age bound of the pass probe).
The testbench holds at most twelve runs in sign-off, so these are project
checks. ``make signoff`` runs both, and CI runs the first.

Every run that checks its own reach was read for its dependence on the
ratio and phase of the clocks. The counts in this section come from the
four-state simulator, in the runs of ``make check-bench-four-state``,
``check-bench-four-state-133mhz``, ``check-bench-pclk`` and
``check-bench-pclk-133mhz`` on the testbench of release 1.5, and at
7.9 ns from ``+test=resets +part=apb_sweep +period_ns=7.9`` alone.

.. list-table::
   :header-rows: 1

   * - count (bar)
     - 8.333 ns
     - 7.5 ns
     - 8.333 ns, ``pclk`` 20.011 ns
     - 7.5 ns, ``pclk`` 20.011 ns
   * - ``apb_sweep``, writes in the copy / waited (3 each)
     - 20 / 26
     - 17 / 28
     - 19 / 26
     - 20 / 26
   * - ``workload``, burst across the frame start: ``UNPAIRED`` (not 0) /
       ``OVERRUN`` (29 to 64)
     - 163 / 40
     - 166 / 38
     - 166 / 38
     - 166 / 38
   * - ``workload``, pass probe: ``OVERRUN`` reads during the pass (20)
     - 201
     - 173
     - 201
     - 190
   * - ``workload``, clear during a burst: ``UNPAIRED`` in its window
     - 120 in 100 to 128
     - 120 in 100 to 129
     - 120 in 100 to 129
     - 120 in 100 to 129
   * - ``stalls``, burst across the readout's end: ``OVERRUN`` within 64
       of the markers before the last beat moved
     - 85 (48 to 112)
     - 86 (48 to 112)
     - 85 (48 to 112)
     - 86 (48 to 112)
   * - ``core_sweep``, ``CTRL`` writes cut by the reset: refused / taken
     - 6 / 24
     - 6 / 24
     - 6 / 24
     - 6 / 24
   * - ``core_sweep``, ``STATUS`` clears cut 0 to 23 cycles in, with
       ``apb_pslverr``
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

Only ``apb_sweep`` came within one event of its bar, and it is widened as
above.

The run ``status_clear`` was the other one whose reach depends on the
clocks, though no bar of release 1.4 showed it. With ``pclk`` at 20 ns and
``clk`` at 7.5 ns its clears met only 3 of the 17 phases of ``clk``, and no
event fell in a clear's own ``clk`` cycle, so the rule that such an event
is counted after the clear and shown at once was never applied at the
133 MHz grade. After its earlier sweeps the run now shifts ``pclk``'s phase
three times, by stretching one low phase of ``pclk`` a quarter of the
spacing at which its edges repeat against ``clk`` (2.5 ns at 7.5 ns), and
sweeps the offsets 0 to 15 of every bit again. It now fails if a swept bit
has no event in the clear's own cycle or the writes fall in fewer than 8
of the 17 phases. With ``+phase_sweeps=0`` the added sweeps are left out,
and ``make bad-phase-sweeps`` shows that release 1.4's stimulus fails both
bars at 7.5 ns. Each cell gives the events cleared, kept, and kept in the
clear's own cycle.

.. list-table::
   :header-rows: 1

   * - ``status_clear``
     - 8.333 ns
     - 7.5 ns
     - 8.333 ns, ``pclk`` 20.011 ns
     - 7.5 ns, ``pclk`` 20.011 ns
     - 7.5 ns, release 1.4's stimulus
   * - ``UNPAIRED``
     - 179 / 328 / 13
     - 257 / 250 / 22
     - 178 / 329 / 14
     - 259 / 248 / 19
     - 138 / 177 / 0
   * - ``DISCARDED``
     - 174 / 333 / 18
     - 257 / 250 / 22
     - 177 / 330 / 16
     - 261 / 246 / 23
     - 138 / 177 / 0
   * - ``OVERRUN``
     - 176 / 331 / 16
     - 260 / 247 / 21
     - 180 / 327 / 12
     - 260 / 247 / 22
     - 142 / 173 / 0
   * - ``CADENCE``
     - 149 / 358 / 12
     - 227 / 280 / 25
     - 145 / 362 / 17
     - 227 / 280 / 21
     - 122 / 193 / 0
   * - phases of ``clk`` (8 of 17)
     - 17
     - 12
     - 17
     - 16
     - 3
   * - longest write, ``pclk`` cycles (40)
     - 17
     - 14
     - 16
     - 15
     - 14


Design review case E2 is now covered in full by the last sweep of
``core_sweep``. For each point a ``STATUS`` clear first runs undisturbed,
and then again from the same phase of the clocks with ``rst_n`` falling a
given number of ``clk`` cycles after its setup edge, from 1 to past the
longest undisturbed write. The transfer completes at the ``pclk`` edge that
samples ``apb_pready`` high, so a reset that falls while ``apb_pready`` is
already high comes with the completion and is counted apart. A reset that
falls earlier must end the write with ``apb_pslverr``. ``STATUS`` must read
0 in the reset and its reset value once settled, and an access in the
first ``pclk`` cycle after the release must behave as the interface
specification's Resets table gives, in turn a ``T0`` write, a ``CTRL``
write, a ``STATUS`` write and a ``STATUS`` read. No point failed at either
grade.

.. list-table::
   :header-rows: 1

   * - ``clk`` / ``pclk``
     - resets before the completion (in the last half of the wait)
     - with the completion
     - after it
     - undisturbed write, ``clk`` cycles
   * - 8.333 / 20 ns
     - 33 (18)
     - 2
     - 6
     - 25.2 to 39.6
   * - 7.5 / 20 ns
     - 35 (18)
     - 4
     - 3
     - 25.3 to 38.7
   * - 8.333 / 20.011 ns
     - 34 (18)
     - 1
     - 6
     - 22.8 to 37.2
   * - 7.5 / 20.011 ns
     - 32 (15)
     - 3
     - 7
     - 25.3 to 38.7

Two weaknesses remain in the widened ``status_clear``. The events in a
clear's own cycle at 7.5 ns come from a narrow band of phases, so their
number depends on the random draws: with two repeats of each offset in the
added sweeps instead of four, ``UNPAIRED`` and ``CADENCE`` had none. And
the bar takes the kept events at the offset of both outcomes as the events
in the clear's own cycle, which holds only while that cycle moves by at
most one across the phases. The runs with ``pclk`` at 20.011 ns agree
with it, but no check tests it phase by phase. At 8.333 ns the shifts are
under a picosecond, because the two periods' greatest common divisor is
about 2 ps, so the added sweeps there repeat phases that the run already
walks.

The testbench cannot see at the ports when the clear takes effect in the
core. The sweep therefore starts at the setup edge, and the points before
about the seventh ``clk`` cycle, where ``status_clear`` finds the clear's
own cycle, reach the register file before the clear has taken effect. The
last half of the wait is judged against each point's own undisturbed
write, whose length varies by up to 40% with the timing of the status
snapshot. A copy of the register file that drops ``apb_pslverr`` once the
clear has been requested passes the earlier sweep of 24 starts (9 of 24
with ``apb_pslverr``) and fails the new one at 29 points. That copy was
made outside the repository and is not a project check.

Release 2.0
~~~~~~~~~~~

Release 2.0 adds the memory test and the sequencer's fix of design review
M2. The runs of release 1.5 keep their stimulus, expected data, bounds and
checks. No expected result of an existing run changed, because M2's
corrected rule changes only what the added stimulus of ``stalls`` reaches.
The
design descriptions hold twelve runs, so the memory test runs after
``cadence`` (``+test=cadence +mbist``), and alone with ``+test=mbist`` in
the project's checks.

On release 1.5's RTL the widened ``stalls`` stops at its pass case, at
both grades, because the frame start stays pending and the read never
completes::

  FAIL 432763.7 ns: M2: trace read after FRAME_EN was set and cleared in a pass did not complete within 24 pclk cycles of the pass's end

With the pass case left out, the held readout fails alone at its own
bound (``... in a readout with img_ready low did not complete within 24
pclk cycles of the last CTRL write``). With the fix both reads complete, 2
``pclk`` cycles after the first image beat and 14 after the last ``CTRL``
write, at both grades. ``make bad-pending-start`` sets the fixed line back
to release 1.5's and must see ``stalls`` fail with the M2 message.

The run ``mbist`` alone, in the four-state simulator at both grades and
with ``pclk`` at 20.011 ns, reached the counts below. All twelve runs pass
in ``make check-bench-four-state`` and ``check-bench-four-state-133mhz``,
and so do the runs of ``check-bench-pclk`` and ``check-bench-pclk-133mhz``, ``mbist`` among them.

.. list-table::
   :header-rows: 1

   * - count
     - 8.333 ns
     - 7.5 ns
     - 8.333 ns, ``pclk`` 20.011 ns
     - 7.5 ns, ``pclk`` 20.011 ns
   * - ``FIGURE mbist_cycles``
     - 10,247
     - 10,258
     - 10,253
     - 10,251
   * - whole tests, cycles to the first read with ``DONE`` (bar 10,504)
     - 10,243 to 10,262
     - 10,248 to 10,261
     - 10,239 to 10,258
     - 10,251 to 10,259
   * - accumulator 0, first to last BIST access
     - 10,241
     - 10,240
     - 10,241
     - 10,240
   * - core resets at bank 0: idle / test idle / read / write
     - 12 / 2 / 12 / 48
     - 13 / 1 / 15 / 45
     - 12 / 2 / 13 / 47
     - 13 / 2 / 13 / 46
   * - core resets at accumulator 0: idle / test idle / read / write
     - 16 / 1 / 2 / 55
     - 16 / 2 / 3 / 53
     - 16 / 2 / 3 / 53
     - 17 / 1 / 2 / 54

The figure counts from the completion of the ``START`` write, which comes
some cycles after the core took it, to a read of a status copy that can
be up to 64 ``pclk`` cycles old, so it moves by some tens of cycles with
the phase of the clocks. The span at the accumulator's pins, 20 x 512
operations, is the test's own length. Each core reset counts once for
bank 0 and once for accumulator 0, at the edge before its fall. Of the 74
resets, 48 fall 1 to 48 cycles after the ``START`` write's setup edge, 20
at fixed offsets after its completion, and 6 right after the first idle
edge, BIST read and BIST write of each of the two memories as their pins
show them, because the sweep meets a test's first idle cycle near one
offset only, and the phase of the clocks moves it by a cycle from one
start to the next.

In sign-off's bench (Verilator, at 8.333 ns, commit ``11f3729`` with the
fix merged) all twelve runs pass. ``cadence`` with ``mbist`` takes 3.8 s,
``stalls`` 1.1 s, and the twelve runs 35.4 s together, against 26.2 s in
release 1.5. Of the 9.2 s added, about 2 s are the memory test and 0.4 s
the widened ``stalls``. The rest is spread over every run (``lag`` 2.1 s
against 1.65 s for release 1.5's build on the same machine and at the same
time), because the design that Verilator builds now holds the test logic
and its gated clocks. At 7.5 ns (``greenstone_tfm-133mhz``, commit
``86432b3``) all twelve pass and take 36.8 s together, ``cadence`` with
``mbist`` 3.8 s, and ``FIGURE mbist_cycles`` reads 10,267. Both grades
are within 4 s of the 40 s bar.

The ``A_BIST_EN`` rule, the models' counts and the stuck bits act in
sign-off's gate-level runs as well, since the netlists take the same
models. In release 2.0's release build (commit ``2e7da7c``) sign-off's
gate-level check passed all 24 of its items, the twelve runs on the
synthesized and on the final netlist, each from three random starts and
from all ones, in each of the four configurations, so the memory test ran, with its stuck bits and the rule,
on the netlists of both levels at both grades.

Sign-off's coverage check on commit ``11f3729`` covers 99.2% of the RTL's
lines (1,152 of 1,161) and 98.0% of its branches (478 of 488). In
``mbist_ctrl`` three points are left. Its gated clock runs only with
``start`` or ``busy``, so the idle state never sees an edge without
``start``. The ``default`` arm of its phase is never reached, and the
branch that counts a partition as failed when its ``mbist_busy`` was never
seen needs a partition that does not run the test, which the ports cannot
give.

The mutant check on the same commit catches 29 of 30 mutants drawn over
all modules and 19 of 20 in control logic. Eight of the fifty lie in the
memory test (the controllers' element, step, direction, drain and
checkerboard state, and both wrappers' checkerboard data), and the run
``cadence`` with ``mbist`` fails on seven of them. The eighth, the
accumulator's ``bist_enable`` of partition 3 with no reset, changes only
how soon ``A_BIST_EN`` falls in a core reset, one ``clk`` edge late, while
the rule on changes is off. The SRAM models now also require ``A_BIST_EN``
at 0 in core reset, and a copy of the RTL whose accumulators' ``bist_enable``
has no reset fails ``mbist`` in the four-state simulator, at power-on and
at every core reset that cuts a test. Sign-off's check on commit
``86432b3`` catches it, in the first run that fails (``resets``
``both``), so 29 of 30 and 20 of 20 are caught, with the same coverage. The one survivor is the crossbar mutant of release 1.5
(see Mutant survivors).

Open items
~~~~~~~~~~

* In release 1.1 a read of ``STATUS`` that follows a completed ``STATUS``
  clear can still return the sticky bit that the clear removed: the status
  copy on ``pclk`` can be loaded from a snapshot taken in ``clk`` before the
  clear reached the core. Release 1.2 mends it by the ECO ``status_clear``,
  and the run ``status_clear`` fails on the release 1.1 RTL (see Release
  1.2 below).

Review cases
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - R1, lag loop steps away from alignment
     - ``lag``, and the moving lags of ``workload``
   * - R2, alignment addresses wrap at the trace ends
     - ``edges``
   * - R3, marker rules lock out imaging
     - ``markers``
   * - R4, a reset of one domain
     - ``resets`` (all five parts)
   * - R5, readout loses beats under stalls
     - ``stalls``
   * - R6, throughput goal
     - ``workload`` (figures)
   * - S1, fractional lags
     - ``lag``
   * - S2, sign-weighted discriminator
     - ``lag``
   * - C2, lags loaded only at frame starts after ``FRAME_EN`` rises or a
       core reset
     - ``workload`` and ``markers`` (``LAG`` after a frame start that
       follows a readout), ``edges`` and ``resets`` part ``core`` (``LAG``
       after ``FRAME_EN`` is set and after a core reset)
   * - C3, sample positions outside the trace
     - ``edges`` and ``workload`` (image 0 of each)
   * - C4, a lost pair of index 15 merges two frames
     - ``markers`` (see Frame closure)
   * - C5, the first alignment writes at a positive lag
     - ``edges`` (bank words 0 to 3 at lags +16 to +64)
   * - E2, a core reset after a ``STATUS`` clear has taken effect and
       before the write completes
     - ``resets`` ``core_sweep`` (its last sweep, see Release 1.5)
   * - M1, the order of ``START`` against the status copies, and the states
       that refuse it
     - ``mbist`` (the first read after every taken ``START``, and the
       refusals)
   * - M2, a frame start left pending by ``FRAME_EN`` set and cleared in a
       pass, a stalled readout or a test
     - ``stalls`` (pass and held readout) and ``mbist`` (test)
   * - M3, ``A_BIST_EN`` against a core reset
     - ``mbist`` (the core resets across a test), with the SRAM models' rule
       in every run

For C2, C3 and C5 each rule was broken in a copy of the RTL outside the
repository and the named runs were seen to fail in the four-state
simulator at the checks given in the design review. The clear of the
previous-sample registers at a capture's opening is the one change there
that no run catches, and it is listed with C5.

Mutant survivors
~~~~~~~~~~~~~~~~

The top's sign-off mutant check left the first five mutants below that no
run caught, and the partition's last sign-off run the last three. Four of
them change behaviour that the interface specification fixes, and a run
now fails with each of them. The other four change nothing at the ports,
so no test can catch them. Each mutant was applied to a copy of the RTL
and run in the four-state simulator, with the earlier cases (which pass)
and with the new ones. After the frame-closure change (commit ``4e10e24``)
the top's check caught 29 of 30 and 19 of 20 mutants, and its two survivors
are the ``gather_xbar`` and ``partition_ctrl`` mutants of the table, so no
new survivor needed a test.

Release 1.5 gives those two a test. They change no port, so each is caught
by a testbench rule bound to its unit (``tb/unit_rules.sv``), which the
four-state bench checks in all twelve runs at both grades. A trace read
may enable only the selected bank, and only while that bank is idle. A
partition's ``T0`` may load only from configuration word 28, or from the
unused words 29 to 31 that alias it in the RTL. ``make check-survivors``
applies each mutant to a copy of the RTL (the ``T0`` mutant to partition 3
alone, through ``column_id``), and passes only where the unchanged RTL
passes ``resets`` ``core`` and each mutated copy fails it with its own
rule's message. The sign-off mutant check draws from a flattened design,
in which the units and their rules do not exist, so it still counts both
as survivors. The bank 9 mutant fails 8 of the 12 runs, all but
``workload``, ``markers``, ``stalls`` and ``registers``, and the ``T0``
mutant fails all twelve.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - mutant
     - effect at the ports
     - run that fails
   * - ``gather_xbar``: ``trace_hit`` of bank 9 at every trace read,
       whatever the selected element
     - None. The extra read uses bank 9 only in cycles in which no pass or
       alignment lane uses it, at the trace address, and its word is used
       only when bank 9 is the selected one, where it is the same read.
     - the crossbar's rule ``trace_only`` in ``tb/unit_rules.sv``, in
       ``resets`` ``core`` at its first trace read, of bank 2 (``make
       check-survivors``)
   * - ``image_out``: ``advance`` loses its ``!img_valid`` term
     - The output register loads only while ``img_ready`` is high, so
       ``img_valid`` cannot rise before ``img_ready`` does. A sink that
       waits for ``img_valid`` never receives the image.
     - ``stalls``, third frame (the image stops at beat 0)
   * - ``align_lane`` of elements 6 to 8: ``step_after`` equals the step
       instead of the step plus one
     - The window test for s'[k + 1] is made at word k, so the terms at
       both ends of the gate window are wrong. With the one-word windows
       of ``edges`` each of the three lags moves the other way.
     - ``edges``, the lags of elements 6, 7 and 8 after both spread frames
   * - ``tof_gen`` of partition 0, distance unit 3, square-root stage 2:
       bit 6 of the trial difference stuck at 0
     - In bands of distances between 17,385 and 22,527, the distance to
       elements 12 to 15 comes out 375 to 490 short in columns 4j, which
       moves their sample positions. The earlier geometries kept every
       in-range distance below these bands.
     - ``edges``, image of the second spread frame (28 beats differ)
   * - ``partition_ctrl`` of partition 3: the test of ``cfg_addr[4]`` in
       the ``T0`` register's logic replaced by the inverted ``cfg_valid``
     - None. Configuration words 12 to 15 also write the partition's
       ``T0``, but every configuration copy writes words 0 to 28 in
       consecutive cycles and ends with ``T0``. Only a core reset can cut a
       copy, and it clears the partition as well.
     - the partition control's rule ``t0_holds`` in ``tb/unit_rules.sv``,
       in ``resets`` ``core`` at the first configuration copy, when word
       12 loads partition 3's ``T0`` (``make check-survivors``)
   * - ``tfm_partition``, lane 3: bit 0 of ``contribution`` stuck at 0
     - Lane 3 serves elements 12 to 15, whose weights were all even in every
       case, so the bit was always 0. With odd weights the pixel sums lose 1
       wherever an interpolated sample of those elements is odd.
     - ``stalls``, every frame (the image differs from beat 0), also in the
       partition's sign-off run ``build/part-verif``
   * - ``tfm_partition``: ``cfg_addr_q[3]`` stuck at 1 in the decode of
       ``pix_dx``
     - None. Configuration word 17 (``APOD[2]`` and ``APOD[3]``) also writes
       the partition's ``PIX_DX``, but the copy writes word 25 eight cycles
       later. ``PIX_DX`` is read only while a pass runs, no pass can start
       during a copy, and only a core reset, which clears the partition,
       can cut one.
     - none
   * - ``tfm_partition``: ``cfg_valid_q`` has no reset
     - None. The register takes ``cfg_valid`` at every ``clk`` edge. The
       sequencer drives ``cfg_valid`` from a register that its own reset
       stage clears, and that stage and the partitions' stages hang on the
       same synchronizer with the same depth, so all of them enter and leave
       reset together. ``clk`` runs through the reset, which lasts at least 12
       cycles, so the register holds 0 from the first edge of the reset, and
       the configuration registers that it enables stay in reset until then.
       Only a partition whose ``cfg_valid`` is high in the last cycle of its
       reset would differ, and the top never drives that.
     - none

Resolved results
~~~~~~~~~~~~~~~~

The first runs of ``resets`` stopped at the crossbar's assertion
``request_to_bank`` at the first pass after a core reset that cut a pass,
and the four-state simulator stopped there at the first pass of every run.
The crossbar's E1 request registers had no reset and still held the cut
pass's addresses (or were unknown) in the cycle in which ``pass_active``
rose. They are now reset with the partitions' address registers, and every
run passes in Verilator (the sign-off bench check) and in the four-state
simulator.