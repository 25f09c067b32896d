Greenstone-TFM implementation plan
==================================

Greenstone-TFM is the pulse-inversion total-focusing imager of a 16-channel
phased-array flaw detector. It stores the first trace of each receive
element, adds the second, inverted trace at a tracked fractional lag so that
the fundamental cancels and the second harmonic remains, and focuses the
summed traces by delay-and-sum into a 64 x 64 pixel image. The block is
built in IHP SG13G2 at 120 MHz. The interface specification gives the
behaviour at the ports and registers; this document gives the structure,
floorplan, clocking and power that implement it, with the sizes and margins
derived.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``greenstone_tfm``
     - ``capture``, ``align_lane`` x 6, ``align_state``, ``sample_bank`` x 16,
       ``gather_xbar``, ``sequencer``, ``image_out``, ``apb_regs``,
       ``mbist_ctrl``, wrappers
   * - partition, four instances
     - ``tfm_partition``
     - ``tof_gen``, ``interp_lane`` x ``LANES``, ``pixel_sum``,
       ``accumulator``, ``partition_ctrl``, ``mbist_ctrl``

The partition is hardened once and placed four times (``u_partition_0`` to
``u_partition_3``). Partition p owns image columns 4j + p. ``LANES`` is a
localparam of ``tfm_pkg`` with the allowed values 2 and 4, chosen after the
first synthesis as the value whose partition cell count lies nearest
17,000. The wrappers are ``sample_bank`` and ``accumulator`` for the SRAMs,
``clock_gate`` for ``sg13g2_slgcp_1``, and ``sync_cell`` and ``reset_sync``
for the synchronizers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - core clock
     - ``clk``
     - 8.333 ns (120 MHz), three cycles per 40 MS/s sample
   * - APB clock
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
   * - core reset
     - ``rst_n``
     - active low, asynchronous assertion, synchronized release
   * - APB reset
     - ``presetn``
     - active low, the same scheme on ``pclk``
   * - functional mode
     - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - scan shift mode
     - ``shift``
     - both clocks 40 ns (25 MHz), ``scan_en`` = 1, ``test_mode`` = 1

The core reset is synchronized once in the top and then reaches every
core register of the top and the ``rst_n`` port of every partition through
one pipeline stage, so the core leaves reset in one ``clk`` cycle. The
partition does not register its ``rst_n`` port. Configuration lives on
``pclk`` and is copied into the core at every frame start, so a core reset
alone loses no configuration.

Speed grade
~~~~~~~~~~~

A second grade runs the core clock at 7.5 ns (133.3 MHz, three cycles per
44.4 MS/s sample) with the sample bus still one beat every third cycle.
``pclk`` stays at 20 ns and scan shift at 40 ns, and every other figure
holds in ns: uncertainty, port budgets, the insertion window and its
skew. Synthesis and layout close both levels at 7.5 ns, so the 120 MHz
part is the same database signed off at the longer period.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - sign-off configurations
     - power goals (partition, top)
   * - 120 MHz
     - 8.333 ns
     - ``tfm_partition``, ``greenstone_tfm``
     - 19.4 mW, 141.7 mW
   * - 133 MHz
     - 7.5 ns
     - ``tfm_partition-133mhz``, ``greenstone_tfm-133mhz``
     - 21.5 mW, 157.4 mW

The two configurations of a level read the same files. The functional
SDC takes the period from the Tcl variable ``PERIOD``, which the 133 MHz
configuration sets to 7.5 and the 120 MHz one leaves unset (8.333 ns).
Its design description differs only in the clock, so the testbench runs
with ``+period_ns=7.5``. The power goals are release 1.3's scaled by
8.333 / 7.5. The bound on the resets' wires (7.5 ns) and on words that
cross between ``clk`` and ``pclk`` (7.0 ns) is one value at both grades,
inside a 7.5 ns cycle, so no exception is looser at either grade.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each unit has its own reset stage (``u_reset_sequencer``, ``u_reset_regs``,
``u_reset_capture``, ``u_reset_align``, ``u_reset_xbar``,
``u_reset_image`` and one per partition), and each stage drives its unit's
tree through its bypass mux. The stage and the mux stand in the band of
their unit, so no unit's tree crosses a bank row or the partition row:

.. list-table::
   :header-rows: 1

   * - band
     - reset stages
   * - capture strip
     - ``u_reset_capture``
   * - central channel
     - ``u_reset_core``, ``u_reset_align``, ``u_reset_xbar``
   * - crossbar channel
     - ``u_reset_sequencer``, ``u_reset_regs``, ``u_reset_apb``, the
       four partition stages
   * - north strip
     - ``u_reset_image``

Only the synchronizer's output (to the eleven stages) and the ``rst_n``
port's net (to the synchronizer and the eleven bypass muxes) span the die,
each with a dozen loads. The trees are built by the placement's repair of
fanout and slew and kept by the later repairs. Recovery and removal are
timed like any path of ``clk`` or ``pclk``, and the ports' bound of one
``clk`` period ends at the bypass muxes in functional mode.

Data flow and throughput
------------------------

A beat of 16 samples arrives every third cycle. Six alignment lanes each
serve up to three elements, one per cycle of the beat period, so each
sample bank sees one read and, two cycles later, one write in every period.
A pass reads every bank every cycle through the gather crossbar: with
G = 16 / ``LANES``, lane k of partition p reads bank
G*k + ((t + p*G/4) mod G) in issue cycle t, so each bank serves one
partition per cycle and each lane completes one pixel every G cycles. A
pass therefore issues 1,024 x 16 / ``LANES`` reads, which is 4,096 cycles at
four lanes. The pipeline adds at most 64 cycles, which sets the throughput
goal (pass_cycles - 64) x ``LANES`` <= 16,384.

Crossbar read
~~~~~~~~~~~~~

The crossbar read has no handshake, so its latency is fixed at six cycles
from the partition's address register (E0) to its data register (E6).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
     - time left in the cycle ending at this edge
   * - E1
     - request register
     - crossbar channel, under the partition
     - partition edge to the channel, about 0.1 mm
   * - E2
     - SRAM address latch, rotation mux ahead of it
     - central channel
     - about 3 mm of buffered wire and a 4:1 mux
   * - E3
     - bank read register at the SRAM pins
     - central channel
     - 8.333 - 5.19 (SRAM clock-to-output) - 0.25 - 0.26 (5% derate) -
       setup leaves about 2.5 ns
   * - E4
     - rotation output register
     - central channel
     - a 4:1 mux and local wire
   * - E5
     - delivery register
     - crossbar channel
     - about 3 mm of buffered wire
   * - E6
     - partition data port register
     - partition, south edge
     - channel to partition edge

Nothing may sit between an SRAM output and its E3 register. The long
horizontal runs fall on E1 to E2 and E4 to E5, each with a full cycle.

Accumulator read
~~~~~~~~~~~~~~~~

The 512x64 SRAM's clock-to-output at the slow corner is 6.42 to 6.66 ns,
6.99 ns with the 5% derate, which leaves 8.333 - 6.99 - 0.25 - setup,
about 1.0 ns, at 120 MHz and about 0.15 ns at 7.5 ns. Its read register
sits at its pins with no logic in between, and the add happens in the
following cycle.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells, planned
     - locked ceiling
     - SRAMs
   * - ``tfm_partition``
     - 17,000
     - 34,000
     - one 512x64
   * - ``greenstone_tfm``
     - 15,000 own cells, 17,000 with the memory test
     - 34,000
     - sixteen 256x32

The top's units come to about 4,700 flops (crossbar 1,664, alignment state
1,600, capture 199, lanes 600, sequencer and APB 700), which suggests nearer
20,000 cells than 15,000. The first synthesis decides, and the counts by
unit are kept in the run records.

Partition floorplan
-------------------

The partition's cell area is 17,000 cells at about 21 um2 each (scan
netlist, flops 64 um2 and gates 7 to 18 um2), about 357,000 um2. With the
512x64 SRAM (784.48 x 191.34 um, 150,100 um2) and a starting utilization of
54% (the scan netlist's cell area plus the SRAM's, over the core area at
the floorplan), the core is about 939,000 um2, so about 860 x 1,092 um.
These figures are recomputed from the first synthesis.

The SRAM lies along the north edge, R0 or MX, with its pins facing south
into the logic. The readout pins sit on the north edge beside it, next to
``image_out`` in the top's north strip. The crossbar, configuration and
pass pins sit on the south edge, facing the crossbar channel, with the
clock pin at the middle of the south edge. Time-of-flight and lanes fill
the south half. The partition routes Metal1 to Metal5.

Partition port budgets
----------------------

Every functional partition port but ``column_id`` is registered inside the
partition within about 50 um of its pin, and the top registers the other
end near the partition edge. Each such path therefore crosses one cycle of
8.333 ns, less 0.25 ns of uncertainty, split between the two levels. The
partition's share (register, 50 um of wire, port buffer, setup) needs about
1.2 ns at the slow corner. The top's share is its register, the wire from
that register to the pin, and its part of the 0.7 ns of clock skew that the
insertion window allows between the levels. The budget is the delay outside
the partition, given as an input or output delay against the mean clock
arrival, so the partition keeps 8.083 ns less the budget for its own side.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - budget (ns)
     - reason
   * - ``bank_data``
     - in
     - 3.3 (40%)
     - E5 delivery register in the crossbar channel below, about 0.1 mm
       down and up to 0.2 mm along the edge: 0.45 clock-to-output, 0.6 of
       buffered wire and 0.35 of skew leave 1.9 ns of margin
   * - ``bank_addr``
     - out
     - 3.3 (40%)
     - E1 request register in the crossbar channel below, the same wire as
       ``bank_data`` plus 0.15 ns of setup
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``pass_start``,
       ``pass_first``, ``pass_tx``
     - in
     - 4.2 (50%)
     - sequencer and partition configuration registers in the crossbar
       channel, up to 0.5 mm away for the outer partitions
   * - ``pass_busy``
     - out
     - 4.2 (50%)
     - to the sequencer in the crossbar channel, as the pass control
   * - ``read_start``, ``out_credit``
     - in
     - 4.2 (50%)
     - ``image_out`` in the north strip, within 70 um of the north edge.
       ``read_start`` is registered there again, since the sequencer sits
       south of the partition row
   * - ``out_valid``, ``out_data``, ``out_last``
     - out
     - 4.2 (50%)
     - the credit FIFO registers of ``image_out`` in the north strip
   * - ``rst_n``
     - in
     - 2.5 (30%)
     - the top's reset pipeline register sits beside the partition's clock
       pin. The partition keeps 5.6 ns for its reset tree to about 3,100
       flops, timed as recovery and removal
   * - ``column_id``
     - in
     - 1.0 (12%)
     - tied in the top, so it settles long before any edge. The short
       budget only keeps its logic out of the way of real paths
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.2 (50%), 16.0 in ``shift``
     - top-level scan ports, and 40% of the 40 ns cycle in ``shift``

The top's partition-facing registers meet the complementary budget. For
an input of budget B, the top's register clock-to-output and its wire to
the partition pin must arrive within B of the mean clock arrival. For an
output of budget B, the wire from the pin and the setup of the top's
register must fit within B. In ``shift`` every functional port has half of
the 40 ns cycle. ``test_mode`` and ``scan_en`` are held by case analysis in
both sign-off modes. The layout flow leaves them free at 4.2 ns so that the
shift paths get hold repair.

Top floorplan
-------------

The top is about 3,640 x 1,860 um (1.96:1) with 25 um margins, stacked from
north to south:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - north strip
     - 70
     - ``apb_regs``, crossings, ``image_out``, ``pclk`` delay line
   * - partition row
     - 1,092
     - four partitions, 860 um wide, plain channels of at most 40 um
   * - crossbar channel
     - 110
     - E1 and E5 registers, ``sequencer``, partition configuration
   * - upper bank row
     - 119
     - banks 4k and 4k+1 under partition k, R0, pins facing south
   * - central channel
     - 250
     - bank muxes, E2 to E4, alignment lanes and state, ``clk`` delay line
   * - lower bank row
     - 119
     - banks 4k+2 and 4k+3 under partition k, MX, pins facing north
   * - capture strip
     - 50
     - sample bus registers

The heights add up to 1,810 um, and 1,860 um with the margins. Four
partitions of 860 um and three channels of 40 um take 3,560 um of the
3,590 um between the margins.

Each bank row holds eight 256x32 SRAMs of 416.64 um, 3,333 um in all, which
leaves about 257 um of the row for corridors free of SRAM at the ends and
at the partition boundaries. About 650 signals cross the upper row (per
partition ``LANES`` x 40 crossbar bits and the control) and about 200 the
lower (the sample bus). At a 0.48 um pitch on Metal2 and Metal4 a 50 um
corridor has about 200 vertical tracks, so five corridors carry the upper
row's signals at about 65% of their tracks.

The central channel holds about 3,200 of the top's flops and the muxes and
lanes around them, about 390,000 um2, near 60% of its area before the
clock tree and repair. The top routes up to TopMetal1 and carries power on
TopMetal2.

The crossbar channel is 219 um high between the partitions and the upper
bank row, which leaves it its own Metal3 and Metal5 for horizontal wires,
about 800 tracks across its height. The register file's configuration
words, about 460 bits, each feed the sequencer's copy mux and the register
file's read mux, so the first cells of both muxes are placed with 4 free
sites on each side. The muxes then spread along the channel, and no cut
across it needs more tracks than it has.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The first layouts changed the bands above. ``apb_regs`` connects to the
sequencer and the alignment state over 910 nets, which the 40 um channels
between the partitions could not carry, so it sits in the crossbar channel
and the north strip holds ``image_out`` alone. The crossbar channel grew to
carry the register file and the horizontal runs of E1 to E2 and E4 to E5,
and the capture strip shrank to what its registers need. The inner bank
corridors are 66 um and those at the row ends 20 um, because the ends
carried a third of the crossings at global route. The partition's own core
came out lower than planned (see Partition floorplan), so the partition row
is 1,047 um. The outline is fixed as follows.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - top die
     - 3,640.80 x 1,916.46
   * - top bands, south to north
     - capture 30, lower banks 119, central 250, upper banks 119, crossbar
       220, partitions 1,047.06, north 75 (each snapped to whole rows)
   * - partition die
     - 867.84 x 1,047.06
   * - partition core
     - 860.16 x 1,039.50
   * - partition origins in the top
     - x = 24.96, 932.64, 1,840.32 and 2,748.00, y = 767.34
   * - channels between partitions
     - 39.84

Clock
-----

Every flop and SRAM clock pin, at both levels, must see 4.4 to 5.1 ns of
insertion delay from its clock port at the slow corner, with at most 0.7 ns
of skew, for ``pclk`` as well as ``clk``. The ``clk`` pin sits at the middle
of the south edge and feeds one delay line in the middle of the central
channel, then a balanced trunk to the top's sinks and the sixteen bank
SRAMs. The tree's root stands beside the line.

The four partition clock pins lie in a row on the partitions' south edges,
one partition pitch apart. They hang on a branch of their own, mirrored
about the middle of that row: a buffer just below each pin, one between
each pair of pins, one halfway from the middle to each of those, and a
root at the middle, so that every pin sees the same cells and the same
wire. A line of stages ahead of the root brings the partitions' sinks to the
top's. The partition's own tree, 0.90 ns to its SRAM and 1.15 ns to its
latest flop at the slow corner when driven from the branch, is counted
behind its clock pin. Stages of the delay line go in until the middle of
all sinks' spread reaches the target, so that neither end of the spread
leaves the window. ``pclk`` gets its own delay line beside the register
file in the crossbar channel.

Estimates and extraction do not agree on the tree to better than 0.1 to
0.3 ns, and differently on each branch, so the ECO stage sets the lines
again on the routed top. It extracts the layout as sign-off does, gives the
partitions' line whole stages until the middle of the partitions' sinks
meets the middle of the top's own, gives each delay line whole stages until
the middle of all its sinks sits at 4.75 ns, and then sizes the stages of
each delay line, one swap at a time, for the widest margin to the window.
One stage of ``sg13g2_buf_4`` is about 0.125 ns. A different size of the
last stage, which drives the tree, moves every sink by 0.1 ns or more, and
of a stage inside the line by 10 to 30 ps (Top, the insertion margin by the
sizes of the delay line's stages, in the run records).

The flow's estimates take the wire values that sign-off takes: the
technology LEF's 20 ohm for each cut of Via1 to Via4 (the platform's
estimate files give 2 ohm), and the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one. A common delay keeps the shared part of
every clock path as long as possible, which is what clock reconvergence
pessimism removal takes back out of the 5% derate.

At the fast corner cell delays fall to about 0.45 of their slow values and
RC changes by about 11%, so a tree at 4.75 ns slow reads about 2.2 ns fast.
No mix of cells and wires reaches 4.4 ns fast and stays under 5.1 ns slow
(that needs a ratio of 0.86), so the fast-corner window is measured and
listed as a miss with its figure.

The window and the skew hold with OCV. The 5% derates move the early and
late arrivals of an insertion of about 4.75 ns by about 0.24 ns each, so
the window leaves the tree about 0.22 ns of spread before derates, and the
0.7 ns skew about the same. The tree as built spreads over about 0.57 ns
at the slow corner, the partitions' own trees 0.35 ns of it, so with the
derates the slow-corner window and skew are missed as well and are listed
with their figures. Without derates every sink lies inside the window.
Skew is met at the fast corner.

Power
-----

The partition grid is Metal1 rails joined directly to TopMetal1 vertical
straps, which are the partition's supply pins. Metal5 horizontal straps
over the SRAM alone cross its Metal4 supply pins and join the TopMetal1
straps. The top carries power on TopMetal2 horizontal straps that land on
the partitions' TopMetal1 straps and, over its own logic and bank rows, on
TopMetal1 straps joined directly to the rails. Its Metal5 straps lie only
over the banks, because Metal5 straps between the rails blocked the rails'
via stacks to TopMetal1. The top is fed at the ends of its TopMetal2
straps on the west and east edges.

The 3% static IR drop per rail is shared out as 1.5% to each level,
because the drops of the two levels add. At the typical corner's 1.20 V
that is 18 mV per level.

The power on the workload must stay at or under 19.4 mW for a partition and
141.7 mW for the top, four partitions included. Flops take about half of
it, and a flop clocked in every cycle draws 3 to 5 uW at 120 MHz even when
its data never changes, so every register group whose load condition
holds in a small share of cycles is clocked through a ``clock_gate`` on
that condition:

.. list-table::
   :header-rows: 1

   * - registers
     - gate enable
   * - partition configuration and ``elem_tx``
     - ``cfg_valid`` or ``pass_start``
   * - bank read register
     - the bank's read, one cycle later
   * - capture data register
     - ``afe_valid``
   * - image output and skid registers
     - a beat that loads them
   * - register file configuration, trace holding and crossbar trace data
     - a configuration store, a trace acknowledge, the trace read's data
   * - sequencer copied configuration, status counters, trace selection
     - their own loads

The datapath registers of a pass stay behind the pass gates of the
partition and the crossbar.

TopMetal2 lines wider than 5 um keep 5 um from any parallel line that runs
beside them for over 50 um (the kit's rule TM2.bR), in straps and rings
too.

Scan and test
-------------

Full scan with muxed-D flops, swapped after the floorplan and stitched by
location after the first global placement. Chains hold at most 800 flops
and never mix ``clk`` and ``pclk``, and no chain ends on a synchronizer's
first stage. A partition has about 3,300 flops on six chains, about 550
each. The first synthesis of the top gave 6,934 flops, about 6,040 on
``clk`` and 896 on ``pclk`` (the configuration registers, the status copy
and the APB side of the crossings), so the top has nine ``clk`` chains of
about 670 flops and two ``pclk`` chains of about 450, on scan ports 24 to
32 and 33 to 34. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``, and ``test_mode`` bypasses the reset synchronizers.

Memory test
-----------

Scan does not reach the SRAM arrays, so each of the twenty SRAMs is tested
in place through its own BIST port (``A_BIST_*``), for production test and
as a self-test in the instrument. The test runs in ``func`` on ``clk`` at
either grade, so it needs no new mode, clock or timing exception.

.. list-table::
   :header-rows: 1

   * - part
     - place
     - contents
   * - ``mbist_ctrl`` (``u_mbist``)
     - top, crossbar channel
     - March sequence for the sixteen banks, start of the four
       partitions' tests and collection of their results
   * - ``mbist_ctrl`` (``u_mbist``)
     - each partition
     - the same module for the 512-word accumulator, started from the
       ``mbist_start`` port
   * - ``sample_bank``, ``accumulator``
     - at each SRAM's pins
     - BIST port registers, expected value, compare and sticky fail bit

The controller broadcasts a narrow command to its wrappers: test enable,
access, write, address, the element's value and the background, 14 nets at
the top. Each wrapper registers it at its SRAM and forms the word itself,
from two registers that hold the value of the even and of the odd bits, so
no data bus runs from the controller to the banks. Sixteen fail bits
return, so the upper bank row's corridors carry about 30 more nets. The
compare takes the read data from the read register that already sits at
the SRAM's pins (E3 in the bank, ``captured`` in the accumulator), never
from the SRAM output, so the functional reads at 7.5 ns gain no load on
the SRAM pins. Because every even bit expects one value and every odd bit
another, each half of the word is checked by an AND or an OR tree. The
read register's bits are ANDed with a compare enable that is high only in
the cycle of a test read's data, so the words of a pass leave the compare
still. The controller's and the wrappers' test registers are on gated
clocks that run only during a test.

Sequence and length
~~~~~~~~~~~~~~~~~~~

Every memory runs March C- with the solid background and then with the
checkerboard background, one operation a cycle (interface specification,
section Memory test). A test of an N-word memory is one idle cycle with
the BIST port enabled, 20 x N operations back to back, and four cycles in
which the last compares finish with the port still enabled, after which
the fail bits are stored. The banks (256 words) finish after 5,125 cycles
and the accumulators (512 words) after 10,245. The top's ``DONE`` waits
for the partitions' ``mbist_busy`` to fall through the registered ports,
so ``BUSY`` lasts 10,251 cycles from the one in which the core takes
``START``: 85.4 us at 120 MHz and 76.9 us at 133 MHz. The ``MBIST_CTRL``
write is carried to the core as a ``STATUS`` clear is and waits for a
snapshot requested after the core's answer, so its length follows the
phase of the snapshot loop, within the bound that the interface
specification gives (Memory test).

Test clock and enable
~~~~~~~~~~~~~~~~~~~~~

``A_BIST_CLK`` is tied in the wrapper to the net of ``A_CLK``. The macro
switches its clock between the two pins on ``A_BIST_EN``, which has no
timing arc in the Liberty, and one net gives no edge at the switch. The
Liberty's only output arc is from ``A_CLK``, which on one net also times
the test's reads, and the test port's setup and hold checks against
``A_BIST_CLK`` are timed on the same tree, which the insertion window
covers at both pins. The layout gives the tree builder each SRAM's
``A_CLK`` alone, as before the memory test, and connects ``A_BIST_CLK``
to the leaf net of ``A_CLK`` once the tree stands. The two pins lie 1.5 um
apart. With both pins as the builder's sinks, the first layout of the top
left its ``clk`` sinks 4.23 to 5.27 ns apart on extracted wires.

Placement
~~~~~~~~~

The driver of each ``A_BIST_*`` input is placed at the middle of the pins
that it drives, just outside the SRAM's pin edge, and fixed there with the
read registers before the timing-driven placement. The compare and the
expected values follow them. The top's controller lies in the crossbar
channel's fence with the sequencer and the register file, whose start and
status it shares.

While ``rst_n`` is high, ``A_BIST_EN`` changes only while ``A_MEN`` and
``A_BIST_MEN`` are both low, with one idle cycle before the first test
access and after the last. The controller keeps the port enabled for one
cycle before its first command and for four after its last. A core reset
may cut an access, since it leaves the contents undefined. ``A_BIST_EN``
is the enable register ANDed with the inverse of ``scan_en``, so in
``shift`` the macros see their functional pins as before. With no timing
arc, ``A_BIST_EN`` is an unchecked macro pin, and its rule is held by the
testbench at every SRAM.

Size
~~~~

The plan allowed about 1,500 cells at the top (sixteen wrappers of about
70 cells, the controller and the registers) and about 400 in each
partition. The first synthesis of release 2.0 adds 1,365 cells at the top
(62 in each bank wrapper, 264 in the controller, 140 in the register file)
and 289 in the partition (104 in the accumulator wrapper, 154 in its
controller), so the top has 29,203 cells and the partition 17,118. The
top's estimate becomes 17,000 own cells and its locked ceiling 34,000. Its flops
are scanned, its clocks are gated off outside a test and its compare
inputs are held, so the locked workload's power rises only by leakage,
the clock gates and the extra load on the read registers.
