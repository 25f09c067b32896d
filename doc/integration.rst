Greenstone-TFM integration
==========================

Greenstone-TFM is delivered at two levels. The top ``greenstone_tfm`` is a
hard macro of 3,640.80 x 1,916.46 um that holds sixteen 256x32 sample banks
and four placements of the hardened partition ``tfm_partition``, each of
867.84 x 1,047.06 um with one 512x64 accumulator. An integrator normally
places the top alone. The partition's views are delivered as well, because
the top's views and any flat timing of the chip read them.

This document describes release 2.0, which adds the memory test of the
twenty SRAMs (see Memory test) and lays out both levels again from
synthesis, closed at the faster grade's clock period and signed off at
both grades (see Speed grades). The outline, the pins of the top, the
power grid with its feed points and the clock structure are those of
release 1.1. The partition keeps its outline and its pins and gains the
three memory test pins on its south edge, so its LEF and Liberty views
change (see Pins and Hand-off views).

The figures of release 2.0 come from its release build, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``2e7da7c``, in
which all four configurations give SIGNOFF PASS under the release bars,
and from the project's checks in that run (``runs/release_2_0.rst``).
After release 2.0 the top was laid out again for two RTL fixes, with the
same floorplan, pins, grid and clock structure, and the partition kept
its layout. The clock figures and the open items below come from that
layout (run record Fixes after release 2.0). Sections whose figures have
not been taken again name the release that they come from. Of the
project's checks, the top's insertion check fails on the listed windows
at both corners.

Speed grades
------------

The two grades differ only in the period of the core clock ``clk`` in the
``func`` mode. Both use the same layout of each level, and every view but
the constraints serves both (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``, ``func``
     - ``pclk``, ``func``
     - both clocks, ``shift``
     - sign-off configurations
     - constraints of a level
   * - 120 MHz
     - 8.333 ns
     - 20 ns
     - 40 ns
     - ``tfm_partition``, ``greenstone_tfm``
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
   * - 133 MHz
     - 7.5 ns
     - 20 ns
     - 40 ns
     - ``tfm_partition-133mhz``, ``greenstone_tfm-133mhz``
     - ``<level>_func_133mhz.sdc``, ``<level>_shift_133mhz.sdc``

The committed functional constraints of each level read the ``clk``
period from the Tcl variable ``PERIOD`` and take 8.333 ns where it is
unset. Everything else in them is the same at both grades: the port
budgets, which are in ns, the 7.5 ns bound on the resets and the 7.0 ns
bound on the clock crossings. The written functional SDCs of the two
grades therefore differ only in the ``create_clock`` line of ``clk``, and
the two ``shift`` SDCs of a level are the same. Note that the 133 MHz
grade leaves the logic inside each level 0.833 ns less of the cycle, since
the budget outside a port stays the same.

Liberty views hold no clock period, so one set serves both grades. On the
release build, the views of both levels at all three corners were written
again with the hand-off's timing session at both periods and compared.
The top's views are the same byte for byte at both periods. The
partition's views at the slow and fast corners differ in one table entry
each, by 0.01 ps in the last digit, a rounding in the timing model, and
its typical view is the same at both. The delivered views are the
partition's written by the layout flow at 7.5 ns and the top's written in
the hand-off at 8.333 ns, and each is the same byte for byte as the
session's view at that period.

Outline
-------

Both levels have their origin at the lower left corner of the die, which
is also the origin of their abstracts (``FOREIGN ... 0 0``). Every
coordinate in this document and in the pin tables is in um from that
corner.

.. list-table::
   :header-rows: 1

   * - item (um)
     - ``greenstone_tfm``
     - ``tfm_partition``
   * - die
     - 3,640.80 x 1,916.46
     - 867.84 x 1,047.06
   * - core
     - 3,590.88 x 1,863.54, from (24.96, 26.46)
     - 860.16 x 1,039.50, from (3.84, 3.78)
   * - routing layers
     - Metal2 to TopMetal1, supply on TopMetal2
     - Metal2 to Metal5, supply pins on TopMetal1
   * - abstract obstructions
     - Metal1 to TopMetal2 over the whole die
     - Metal1 to TopMetal1 over the whole die, TopMetal2 free
   * - SRAMs
     - sixteen ``RM_IHPSG13_1P_256x32_c2_bm_bist``, R0 above the central
       channel and MX below it
     - one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at (3.84, 851.94), R0

The partitions stand in the top at x = 24.96, 932.64, 1,840.32 and
2,748.00 um, all at y = 767.34 um and in orientation R0, with channels of
39.84 um between them. The bands of the top, from south to north, are the
capture strip, the lower bank row, the central channel, the upper bank
row, the crossbar channel, the partition row and the north strip. Their
heights are derived in the implementation plan (Top floorplan, Outline at
RTL freeze).

Pins
----

Every port stands on the edge of its interface. The pin tables
``doc/pins_greenstone_tfm.rst`` and ``doc/pins_tfm_partition.rst`` give
every port with its edge, layer, centre, width and depth. They are
generated from the final DEF by ``make pins``, which fails when a port is
off its interface's edge. The copies in the repository were written from
release 1.3's layouts and quote the hashes of those DEFs. Written again
from the final DEFs of release 1.4's release build, both tables are the
same but for the DEF hash, which becomes ``d0a447780e54a67a`` for the
partition and ``61ab35b80114c2d5`` for the top, the hashes that the
hand-off manifest gives. Every pin of both levels stands where release 1.1
and 1.2 put it, since the floorplans place the pins from release 1.2's
final DEFs, and ``make check-pins-<level>`` passes on both levels in the
release build.

.. list-table::
   :header-rows: 1

   * - level
     - interface
     - ports
     - edge
     - layer
   * - top
     - sample bus
     - ``afe_valid``, ``afe_data``
     - south
     - Metal4
   * - top
     - core clock and reset
     - ``clk`` (x = 1,820.40, the middle of the edge), ``rst_n``
     - south
     - Metal4
   * - top
     - firing markers
     - ``fire_valid``, ``fire_polarity``, ``fire_index``
     - west
     - Metal3
   * - top
     - image stream
     - ``img_valid``, ``img_data``, ``img_last``, ``img_ready``
     - north
     - Metal4
   * - top
     - APB
     - ``apb_*``, ``pclk``, ``presetn``
     - north
     - Metal4
   * - top
     - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - Metal3
   * - partition
     - readout
     - ``read_start``, ``out_valid``, ``out_data``, ``out_last``,
       ``out_credit``
     - north, east of the SRAM
     - Metal4
   * - partition
     - crossbar, configuration and pass, clock, reset, index and test
     - every other port
     - south
     - Metal4

Signal pins are 0.20 um wide and 0.72 um deep, the clock pins 0.30 by
1.00 um.

Power
-----

The top has one supply pair, ``VDD`` and ``VSS``, on horizontal TopMetal2
straps 10 um wide and 90 um apart, so that a strap of each net lies every
45 um. The straps land on the partitions' TopMetal1 supply straps and, over
the top's own logic and bank rows, on its own TopMetal1 straps, to which
the cell rails are joined directly. Metal5 carries supply only over the
sixteen banks, in straps that cross their Metal4 supply pins and join the
TopMetal1 straps. The chip feeds the top at both ends of every strap, on
the west and east edges.

.. list-table::
   :header-rows: 1

   * - net
     - straps (y of the centre line, um)
     - feed points
   * - ``VDD``
     - 101.46 to 1,811.46 every 90 um, and 1,834.00
     - x = 5.00 and 3,635.80 on each strap
   * - ``VSS``
     - 56.46 to 1,856.46 every 90 um
     - x = 5.00 and 3,635.80 on each strap

Every strap runs from the west to the east die edge and ends in a 2 x 10 um
pin shape on both edges, 42 on each net. The strap at y = 1,834.00 serves
the north band's rails, which no other ``VDD`` strap crosses. The feed
points are written by the power grid stage and are the sign-off's power
sources, and ``make check-power-sources-greenstone_tfm`` fails when a strap
misses an edge or a source lies off a strap end at a die edge. TopMetal2
lines wider than 5 um keep 5 um from any parallel line that runs beside
them for over 50 um (the kit's rule TM2.bR), and the chip's own TopMetal2
near the top's edges must keep that rule too.

The partition's supply pins are 17 vertical TopMetal1 straps a net,
2.20 um wide and 50.40 um apart, over the whole height of the partition.
The cell rails are joined directly to them, and Metal5 straps over the
SRAM alone carry the supply down to its Metal4 pins.

The 3% static drop per rail is shared as 1.5% (18 mV at the typical
corner's 1.20 V) to each level, because the drops add.

Sign-off's static analysis takes the power of the workload at the typical
corner. It feeds the partition at the 17 TopMetal1 pin shapes of each net,
and the top only at the 84 strap ends on the die edges listed below, with
each partition at the power of its own run of the same grade.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - power on the workload
     - static IR drop, ``VDD``
     - static IR drop, ``VSS``
   * - ``tfm_partition``
     - 120 MHz
     - 18.50 mW
     - 0.031% (0.374 mV)
     - 0.036% (0.426 mV)
   * - ``tfm_partition``
     - 133 MHz
     - 20.50 mW
     - 0.035% (0.416 mV)
     - 0.039% (0.473 mV)
   * - ``greenstone_tfm``
     - 120 MHz
     - 138.26 mW
     - 0.420% (5.04 mV)
     - 0.462% (5.55 mV)
   * - ``greenstone_tfm``
     - 133 MHz
     - 153.09 mW
     - 0.466% (5.59 mV)
     - 0.513% (6.15 mV)

The straps and feed points as built, from ``make
check-power-sources-greenstone_tfm`` on the final DEF of the release
build. They are the same as in release 1.1::

    net  strap y (um)  width (um)  x range (um)     pins       sources at x (um)
    VDD  101.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  191.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  281.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  371.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  461.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  551.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  641.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  731.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  821.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  911.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1001.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1091.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1181.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1271.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1361.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1451.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1541.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1631.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1721.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1811.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VDD  1834.00       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  56.46         10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  146.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  236.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  326.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  416.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  506.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  596.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  686.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  776.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  866.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  956.46        10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1046.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1136.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1226.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1316.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1406.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1496.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1586.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1676.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1766.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    VSS  1856.46       10.00       0.00 .. 3640.80  west east  5.00 3635.80
    42 straps, 84 sources, 0 faults
    power sources: pass

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, ``func``
     - period, ``shift``
     - setup and hold uncertainty
   * - ``clk``
     - south edge, x = 1,820.40
     - 8.333 ns (120 MHz) or 7.5 ns (133 MHz), by grade
     - 40 ns
     - 0.25 and 0.05 ns
   * - ``pclk``
     - north edge, x = 1,820.40
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - 0.25 and 0.05 ns

Every flop and SRAM clock pin of both levels must see 4.4 to 5.1 ns of
insertion delay from the top's clock port at the slow corner with OCV,
with at most 0.7 ns of skew, for ``clk`` and ``pclk`` alike. The top's
trees begin with a delay line at each clock port, so the chip's clock tree
ends at the top's clock pins and counts the top's latency from its Liberty
views. The four partition clock pins hang on a branch of their own,
mirrored about the middle of their row, and the lines are set on
sign-off's extraction of the routed top (implementation plan, section
Clock). The partition's own tree is 1.007 to 1.484 ns at the slow corner
and 0.415 to 0.615 ns at the fast corner in its own check (``make
check-insertion-tfm_partition``), whose clock port has the constraints'
driving cell.

``make check-insertion-greenstone_tfm`` measures the tree flat across
both levels with sign-off's parasitics and the constraints' 5% derates.
Each sink's early arrival, with the early derate, is held against the
window's low end and its late arrival, with the late derate, against the
high end. The skew is the latest late arrival less the earliest early
one. The ``clk`` sinks include the twenty ``A_BIST_CLK`` pins.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - earliest early arrival (ns)
     - latest late arrival (ns)
     - skew (ns)
     - result
   * - ``clk``, slow
     - 19,376
     - 4.200
     - 5.240
     - 1.040
     - window and skew missed
   * - ``pclk``, slow
     - 922
     - 4.452
     - 4.980
     - 0.528
     - met
   * - ``clk``, fast
     - 19,376
     - 1.720
     - 2.270
     - 0.551
     - window missed, skew met
   * - ``pclk``, fast
     - 922
     - 1.845
     - 2.084
     - 0.239
     - window missed, skew met

At the slow corner the earliest ``clk`` sink is a flop of the image output
FIFO and the latest the reset pipeline stage of partition 3. The sinks of
each partition read 4.357 to 5.227 ns, with 0.83 ns of skew. Without the
derates the ``clk`` sinks lie within 4.421 to 4.991 ns, a spread of
0.569 ns. At an insertion of about 4.7 ns the derates move each end out
by about 0.24 ns, so the window and the skew both leave the tree about
0.22 ns of spread before derates. The tree is not built to that, and the
slow-corner window and skew are listed as a miss.

The fast-corner window cannot be met with this kit (design review R12).
Cell delays at the fast corner fall to about 0.45 of their slow values
while wire RC changes by about 11%, so the ``clk`` arrivals read about
0.42 of their slow values. The window would need a slow-to-fast ratio of
at least 0.86.

Port timing
-----------

Every port budget is an input or output delay against the mean clock
arrival at the block's registers, not against the clock port. An input of
budget B may arrive as late as B after the clock edge as the block's
registers see it on average, and an output of budget B must be valid B
before the next such edge, which leaves B to the logic outside. The SDC
of each mode states this with ``-reference_pin`` on the register whose
arrival lies nearest the mean at every corner, so the written constraints
need no helper script. In the release build the mean ``clk`` arrival at
the top's own sinks is 4.676 ns slow and 1.920 ns fast, and the mean
``pclk`` arrival 4.763 ns and 1.993 ns (the flat run above).

.. list-table::
   :header-rows: 1

   * - ports of ``greenstone_tfm``
     - clock
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``afe_valid``, ``afe_data``
     - ``clk``
     - input 3.3
     - input 3.3
   * - ``fire_valid``, ``fire_polarity``, ``fire_index``
     - ``clk``
     - input 3.7
     - input 3.7
   * - ``img_ready``, and ``img_valid``, ``img_data``, ``img_last``
     - ``clk``
     - input 4.2, output 4.2
     - input 4.2, output 4.2
   * - ``apb_*``
     - ``pclk``
     - input 9.0, output 9.0
     - input 9.0, output 9.0
   * - ``scan_in[0]`` to ``[32]``, ``scan_out[0]`` to ``[32]``
     - ``clk``
     - 1.0, timed only in the layout
     - input 16.0, output 16.0
   * - ``scan_in[33]``, ``[34]``, ``scan_out[33]``, ``[34]``
     - ``pclk``
     - 9.0, timed only in the layout
     - input 16.0, output 16.0
   * - ``rst_n``, ``presetn``
     - none
     - at most 7.5 to the synchronizers, no hold check
     - at most 20.0, no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

The table holds at both grades. Minimum delays are 0 for every input and
output. The drivers are ``sg13g2_buf_4`` and the loads 15 fF in both
modes. Words that cross between ``clk`` and ``pclk`` keep a bound without
clock latency and no hold check, of 7.0 ns in ``func`` and 8.0 ns in
``shift``.

The partition's budgets, with the reason for each, are in the
implementation plan (Partition port budgets), and they hold in ns at both
grades. ``make port-budgets`` writes the table ``doc/port_budgets.rst``
from the flat timing runs at the slow and fast corners of both grades,
with each port's budget beside its slack alone and flat, and fails where a
path meets its budget alone yet fails flat. The copy in the repository was
written from the release build at commit ``b35607b``, on which no path
does so at either corner of either grade. The narrowest flat setup slacks
at the slow corner are on the same three ports at both grades:

.. list-table::
   :header-rows: 1

   * - port
     - 120 MHz (ns)
     - 133 MHz (ns)
   * - ``scan_out``
     - 2.495
     - 1.662
   * - ``read_start``
     - 2.566
     - 1.733
   * - ``out_data``
     - 2.980
     - 2.147

A partition output is timed against 15 fF in the partition's own run. At
the top, every partition output that drives a net has an ``sg13g2_buf_4``
just outside its pin, fixed at placement and kept from repair (run record
Top, partition outputs buffered at their pins). The output therefore sees
a few femtofarads there, as in its own timing, rather than the wire to a
distant register.

The worst slacks of both grades below come from the sign-off runs of the
four configurations in the release build, and from the flat runs of
``make port-budgets`` on that build, which time both levels together with
sign-off's parasitics. Sign-off's slacks are setup at the slow corner and
hold at the fast corner. Hold does not depend on the period, so it is the
same at both grades.

.. list-table::
   :header-rows: 1

   * - timing
     - 120 MHz setup (ns)
     - 120 MHz hold (ns)
     - 133 MHz setup (ns)
     - 133 MHz hold (ns)
   * - ``tfm_partition``, sign-off
     - +1.061
     - +0.086
     - +0.228
     - +0.086
   * - ``greenstone_tfm``, sign-off
     - +1.283
     - +0.100
     - +0.450
     - +0.100
   * - flat, slow corner
     - +1.061
     - +0.247
     - +0.228
     - +0.247
   * - flat, fast corner
     - +2.836
     - +0.086
     - +2.003
     - +0.086

At both grades the worst flat setup slack at the slow corner equals the
worst that the partition's own sign-off finds.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB register file. Each
asserts at once and releases through a two-stage synchronizer of its own
clock. The core reset then reaches every core register of the top and the
``rst_n`` port of every partition through one pipeline stage, so the whole
core leaves reset in the same ``clk`` cycle. A partition's ``rst_n`` is
this synchronized reset, not the chip's. Inside the partition ``rst_n``
drives a buffer tree of its own, built at placement and kept from repair
(run record Partition, a reset tree of its own). In the partition's own
sign-off in the release build, its recovery slack at the port budget is
+4.269 ns at 120 MHz and +3.436 ns at 133 MHz, at the slow corner (release
1.2: +1.098 ns at 120 MHz).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 12 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles and 12 ``clk`` cycles

Both clocks must run during a reset. No order between the two resets is
required. Asserted together, they leave the block as after power-on,
whatever state it started in.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` alone, in a frame
     - capture, pass and readout stop, any partial image is lost, and
       ``img_valid`` is 0 from the first ``clk`` edge of the reset. After
       release the core starts a new frame if ``FRAME_EN`` is 1, with the
       configuration it had and the lags from ``LAG_INIT``
   * - APB access while the core is in reset
     - configuration writes complete normally. From the ``pclk`` rise at
       which the register file sees the core reset (interface
       specification, Resets), command writes (``CTRL``, ``STATUS``,
       ``TRACE_SEL``, ``MBIST_CTRL``) complete with ``apb_pslverr`` and
       change nothing, and status reads, ``TRACE_DATA`` included, return
       reset values
   * - ``presetn`` alone
     - the APB port stays quiet (``apb_pready`` 0) until release. The core
       sees ``FRAME_EN`` fall, completes what is running and opens no new
       pair. A configuration copy in progress completes with what the
       registers then hold, and the next frame start copies again
   * - access in the first ``pclk`` cycle after ``presetn`` releases
     - ``apb_pready`` stays 0 until the register file has left reset, then
       the access completes

``test_mode`` at 1 bypasses both synchronizers and must be 0 in functional
operation. A gate-level simulation of the chip from a random or all-ones
start should start both resets high and drop them before the first clock
edge, with ``test_mode`` at 1 until after the drop, as the project's
testbench does, so that every reset stage sees a falling edge.

Memory test
-----------

Each of the twenty SRAMs (the sixteen sample banks and the four
partitions' accumulators) is tested in place through its BIST port, in
``func`` on ``clk`` at either grade, with both clocks running and
``test_mode`` and ``scan_en`` at 0. The test runs March C- with a solid
and then a checkerboard background (interface specification, Memory
test).

To run the test, the host clears ``CTRL.FRAME_EN``, waits until ``STATUS``
shows no capture, pass or readout (bits 8 to 11 clear), and writes 1 to
``MBIST_CTRL``. The write completes within 40 ``pclk`` cycles, with
``apb_pslverr`` if the core was not idle, ``FRAME_EN`` was still 1 as
the core saw it, a test was already running or the core was in reset, and
the test then has not started. After a write without ``apb_pslverr``,
``MBIST_STATUS`` reads ``BUSY`` with no fail bits. The host then polls
``MBIST_STATUS`` until ``DONE`` is set.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - test length
   * - 120 MHz
     - 8.333 ns
     - 10,251 ``clk`` cycles, 85.4 us
   * - 133 MHz
     - 7.5 ns
     - 10,251 ``clk`` cycles, 76.9 us

A ``MBIST_STATUS`` with ``DONE`` set and bits 19:0 clear means that all
twenty memories passed. Bit b (0 to 15) set means that sample bank b
failed, and bit 16 + p that the accumulator of ``u_partition_p`` failed.
The result holds until the next ``START`` that the core takes, or a core
reset, which ends a running test at once and clears ``MBIST_STATUS``. An
APB reset does not stop the test, and its result can be read after the
release. While the test runs, markers are dropped and not counted, trace
reads wait for its end, and a ``FRAME_EN`` set during it starts a frame
when it ends. The test leaves the checkerboard 0 word in every SRAM, which
the next capture and the next frame's first pass overwrite, so imaging
needs no step after a test.

Scan
----

Full scan with muxed-D flops. Chains never mix ``clk`` and ``pclk``, hold
at most 800 flops, and no chain ends on a synchronizer's first stage.
Every clock gate, those that release 1.3 adds for power included
(implementation plan, Power), is an ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits of the top
     - chain
     - clock
     - flops
   * - 6p to 6p+5, p = 0 to 3
     - partition ``u_partition_p``, its chains 0 to 5
     - ``clk``
     - 515 on chains 0 to 4 and 510 on chain 5
   * - 24 to 31
     - the top's chains
     - ``clk``
     - 709 each
   * - 32
     - the top's chain
     - ``clk``
     - 702
   * - 33 and 34
     - the top's chains
     - ``pclk``
     - 450 and 449

The flop counts are those of the scan shift checks of both levels in the
release build (``make check-scan-<level>``), which measured every chain at
its stitched length. The partition has 3,085 registers. The top has
7,273 registers, 6,374 on ``clk`` and 899 on ``pclk``. A partition's
chains run straight through the top to the scan ports, so the 35 chains
are all reached from the top's east edge.

In the ``shift`` mode both clocks run at 40 ns (25 MHz), ``scan_en`` and
``test_mode`` are held at 1, the scan ports have 16.0 ns of the cycle in
and out, and the resets are bounded at 20.0 ns, since with the
synchronizers bypassed they reach every register straight from the ports
and stay high while shifting. The crossings between the two clocks keep a
bound of 8.0 ns. In the ``func`` mode ``scan_en`` and ``test_mode``
are held at 0, and only the layout flow, which leaves them free, times the
scan paths and the test ports.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. They are placed after
the last global placement in clusters of one cell of each kind, and every
flop of a level lies within 150 um of a spare of each kind, measured
between cell centres. The clusters are placed beside the flops rather than
spread over the area, and at the top each cluster joins the fence of its
band, so no spare lies over a partition or an SRAM. The top's flops are
strung along its bands over the whole core width, which is why it needs
about four times as many clusters as the partition.

Every input of a spare is tied low by a ``sg13g2_tielo`` of its own
cluster, placed beside the spares it feeds, and no tie cell drives more
than the 8 pins that the kit's Liberty allows. Outputs are left open. A
spare flop therefore stays in reset with its clock pin low, and no clock
tree counts it as a sink. Spare gates, their tie cells and the tie nets
are ``dont_touch``, so repair leaves them alone. Spare flops are not,
because the clock tree builder stops at a flop that it must not touch.

Instances are named ``spare_<cluster>_<kind>``, tie cells
``spare_<cluster>_tie_<n>`` and tie nets ``spare_<cluster>_low_<n>``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - inputs
     - ``tfm_partition``
     - ``greenstone_tfm``
   * - inverter
     - ``sg13g2_inv_2``
     - A
     - 24
     - 96
   * - nand
     - ``sg13g2_nand2_1``
     - A, B
     - 24
     - 96
   * - nor
     - ``sg13g2_nor2_1``
     - A, B
     - 24
     - 96
   * - aoi
     - ``sg13g2_a21oi_1``
     - A1, A2, B1
     - 24
     - 96
   * - oai
     - ``sg13g2_o21ai_1``
     - A1, A2, B1
     - 24
     - 96
   * - mux
     - ``sg13g2_mux2_1``
     - A0, A1, S
     - 24
     - 96
   * - flop
     - ``sg13g2_dfrbpq_1``
     - D, CLK, RESET_B
     - 24
     - 96
   * - buffer
     - ``sg13g2_buf_2``
     - A
     - 24
     - 96
   * - tie
     - ``sg13g2_tielo``
     - none, drives 6 pins
     - 72
     - 288
   * - all
     -
     -
     - 264, 1.32% of 20,023 cells
     - 1,056, 2.33% of 45,320 cells

The counts are those of the release build, with cells counted without
fill, and no spare is used in release 1.4. The farthest flop lies 138.2 um
from its nearest oai spare in the partition and 140.8 um at the top, and
every other kind lies nearer. The top needs about 2.3% because its flops
are strung along bands over the whole core width. The release 1.0 layouts
carry no spares.
``make check-spares-<level>`` checks the cover and the tie-offs on the
final DEF and lists every spare with its kind, level and place in
``build/checks/spares_<level>.csv``.

A metal-only ECO keeps every cell where it is, so the base layers stay as
they are and only the wiring changes. It is made on the routed database
(``eco.odb``) with these steps:

#. Pick the nearest spare of the kind needed from the list.
#. Disconnect the spare's inputs from its tie net and connect them to the
   nets of the patch. Disconnect the old driver from the net that the patch
   drives and connect the spare's output to it.
#. Destroy the wires of every net touched, the tie nets included.
#. Route those nets by an incremental global route
   (``global_route -start_incremental`` before the netlist edit,
   ``global_route -end_incremental`` after it), then ``detailed_route``
   with every other net marked special, so that the router keeps their
   wires as they are rather than moving neighbours to make way.
#. Extract, time and run sign-off again. Its ``frozen`` check, given the
   database from before the ECO with ``placement`` and ``base_layers``
   kept, confirms that no cell moved.

A spare flop that joins a patch needs its clock pin on a leaf net of its
domain's tree and its ``RESET_B`` on the domain's reset, and the new sink's
skew must be checked. A tie cell left without loads stays in place with its
output open.

The spares that an ECO takes leave the list, and the cover is given again
after it. ``make check-spares-<level>`` with ``SPARES_USED`` naming the
ECO's list of spares counts apart the flops whose only spare of a kind
within 150 um was one that the ECO took, and fails on any other flop
beyond it.

ECO status_clear
~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with one metal-only ECO on the top,
``status_clear``, which makes a ``STATUS`` write complete only with a
snapshot taken after its clear (interface specification, APB register
file). It stays at commit ``63eb31a``, where ``make layout-status_clear``
rebuilds the ECO and the top's views lie under ``build/status_clear``,
with the routed database ``status_clear.odb`` (``runs/release_1_2.rst``,
``runs/eco_status_clear.rst``). In release 1.2 the ECO's flop and its six
gates are on no scan chain, so scan test reaches none of them.

Release 1.3 carries the fix in the RTL of the APB register file, and the
ECO's flop is now the register ``snapshot_fresh`` on a ``pclk`` scan
chain.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout,
rebuilding only what its inputs require, and writes the manifest
``build/handoff/manifest.csv``. The manifest lists each file with the
hand-off's release, its level, the release that laid the level out and
any ECO on it, view, corner or mode, the grades that it serves, size,
SHA-256 and the commit of the checkout whose inputs built it. The target
fails where a grade of a level lacks a view that the other grade has. The
views of both levels are taken from release 1.4's layouts with no ECO,
under ``build/tfm_partition`` and ``build/greenstone_tfm``, 30 files in
all. On release 1.5's release build the manifest was written at commit
``b1da49a`` and gives every view hand-off release 1.5, layout
release 1.4, no ECO and that commit. Stamps hold every
view's inputs to that checkout's content, and a commit marked
``+changes`` had uncommitted edits to tracked files. None of the views is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file under the level's folder
     - grades
     - how it is made
   * - GDS
     - ``final/<level>.gds``
     - both
     - the final DEF streamed with the cell and SRAM layouts and, at the
       top, the partition's GDS
   * - LEF abstract
     - ``final/<level>.lef``
     - both
     - written from the routed database, every occupied layer obstructed
       over the die
   * - Liberty, ``slow``, ``typ``, ``fast``
     - ``final/<level>_<corner>.lib``
     - both
     - one corner a session, from the functional constraints without their
       ``set_driving_cell`` lines, which would count the slow library's
       driver into every arc. Both levels' views read the corner's SPEF
   * - netlist
     - ``final/<level>.v``
     - both
     - written from the routed database
   * - DEF
     - ``final/<level>.def``
     - both
     - written from the routed database
   * - SPEF, ``slow``, ``typ``, ``fast``
     - ``final/<level>_<corner>.spef``
     - both
     - OpenROAD's extraction of the final DEF with the kit's rules and the
       technology LEF's via resistance, as sign-off extracts, with its
       capacitance scaled by 1.12, 1 and 0.88. The kit's extraction rules
       hold a single nominal model, and this is the spread that sign-off
       reads at this kit
   * - SDC, ``func``, ``shift``
     - ``final/<level>_<mode>.sdc``
     - 120 MHz
     - the committed constraints of the mode, read on the routed database
       with the three corners' parasitics and written out with every port
       budget on its reference pin
   * - SDC, ``func``, ``shift``
     - ``final/<level>_<mode>_133mhz.sdc``
     - 133 MHz
     - as at 120 MHz, with ``PERIOD`` set to 7.5 before the constraints
       are read. A functional SDC that does not carry ``clk`` at 7.5 ns
       fails the target
   * - routed database
     - ``eco.odb``
     - both
     - the router's own database, which other tools take as the DEF

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and
``fast`` (1.32 V, -40 C, the SRAMs' views at -55 C).

Open items
----------

Each item below is open in the sign-off build of the fixes after release
2.0 (run record Fixes after release 2.0). The first three stand in
``signoff/pending``. The others concern the views and the layout.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - flat insertion delay, slow corner
     - with the 5% derates, ``clk`` early arrivals from 4.200 ns and late
       arrivals up to 5.240 ns, 3,767 sinks under 4.4 ns and 516 over
       5.1 ns, skew 1.040 ns over 0.7 ns; ``pclk`` 4.452 to 4.980 ns, met.
       ``make check-insertion-greenstone_tfm`` fails on it
   * - flat insertion delay, fast corner
     - with the 5% derates, ``clk`` 1.720 to 2.270 ns and ``pclk`` 1.845 to
       2.084 ns, every sink under 4.4 ns, skew 0.551 ns met (design review
       R12). ``make check-insertion-greenstone_tfm`` fails on it
   * - global-route overflow
     - 50 tracks on 49 gcell edges at the top's route stage. Detailed
       routing ends with no violation
   * - top's Liberty exceptions
     - the timing model leaves out path exceptions given with ``-through``
       or ``-to``, so the clock crossings' 7.0 ns bounds are absent from
       the top's Liberty views and its arcs may be tighter than sign-off's.
       Chip timing that needs them should read the netlist, the SPEF and
       the SDC
   * - spare cells at the top
     - 2.33% of the top's cells rather than about 1%, because every flop of
       the thin bands must lie within 150 um of each kind
