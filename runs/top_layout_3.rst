Both levels, third layout: views, clock, supply, dead cells and spares
=====================================================================

Release 1.0 signed off, but with a supply strap that the chip could not
feed, partition timing views on other parasitics than sign-off's, a slow
insertion window held by 8 ps, six dead buffers in each partition and no
spare cells. These runs found the causes and changed the flow for release
1.1. Every run went from synthesis to the views on eight threads, in 6 to 7
minutes for both levels; the final figures are those of the release run
(``release_1_1.rst``).

Partition views
---------------

The partition's Liberty views were timed at every corner on the router's own
extraction. On the release 1.0 partition that extraction read 4.3% more wire
capacitance than sign-off's (median over 19,850 nets), 10% more on clock
nets, and it took the platform's 2 ohm via cuts, while sign-off extracts
with OpenROAD, the kit's rules and the technology LEF's 20 ohm. Sign-off
then scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
one. The views now come from an OpenROAD extraction of the final DEF with
the same rules and via values (``flow/extract.tcl``), which matched
sign-off's parasitics of the release 1.0 partition net for net (median and
mean ratio 1.000), read at each corner with sign-off's scale, one corner a
session. The hand-off SPEF of both levels comes from the same extraction.
The top's slack and the flat slack at each partition port before and after
are tabled in ``release_1_1.rst``.

Partition clock pins
--------------------

On release 1.0 the four partition clock pins arrived at 3.434, 3.483,
3.742 and 3.616 ns, a spread of 0.31 ns, and partition 0's accumulator
SRAM was the earliest sink of the window. The tree builder had balanced the
pins in its own model on branches of its general tree that shared nothing
below its second level. Partitions 0 and 1 hung on one level-6 buffer at
(924, 544) and leaf buffers in the channels beside them. Partition 2's branch
ran from (1,829, 423) through (2,050, 420), (2,226, 420), (2,119, 420),
(2,077, 420) and (2,711, 767) back to a leaf at (1,822, 775), and every leaf
stood 416 to 452 um from its pin. The flow's estimate at the clock stage
already had the pins 0.22 ns apart (3.660, 3.725, 3.876 and 3.876 ns), and
extraction spread them to 0.31 ns::

    == partition 2 clk arrival 3.742
       clkbuf_leaf_7_clk   sg13g2_buf_16  at 1822.1  774.9
       clkbuf_7_5__f_clk   sg13g2_buf_8   at 2710.6  767.3
       clkbuf_6_2__f_clk   sg13g2_buf_16  at 2077.0  419.6

The pins now leave the builder's tree once it is built, with the buffers
that then drive nothing, and hang on a branch mirrored about the middle of
their row (``clock.tcl``). A first run that took them off before the tree
was built left the top's own sinks 1.1 ns apart (2.17 to 3.27 ns), so the
builder still sees them.

Three more faults showed once the pins were on their own branch:

* The tree's root moved beside the delay line but kept the fence that the
  builder had put it in, and the legalizer took it back 1.5 mm north. The
  trunk's wires then ran 1.5 mm up and 1.4 mm back down, and the estimate,
  which priced long clock wires at about twice the delay that extraction
  finds, read most branches 0.4 ns late and the north ones right. The root
  now leaves its fence, before any balancing, and the router's estimates
  take the kit's extraction rules (``tools/pnr_hooks.tcl``).
* With the partitions no longer early, hold repair put buffers at their
  south-edge pins, which counted as over the block and were sent to the
  middle of the nearest channel. 149 cells stood in the lowest 100 um of
  the channel between partitions 2 and 3, against 24 on release 1.0, and
  detailed routing stopped with 1,649 violations after six rounds. A buffer
  within 10 um of a block's edge now steps out over that edge.
* Even with the rules the estimates read the top's own tree 0.2 to 0.3 ns
  early and the partitions' branch 0.08 ns early. The ECO stage now
  extracts the routed top as sign-off does and sets the lines from the
  measured sinks: whole stages on the partitions' line until their middle
  meets the top's, whole stages on each delay line until the middle of all
  sinks sits at 4.75 ns, and a size for the last stage of each line that
  leaves the widest margin::

    eco: balance round 1, clk partitions at 4.630 to 4.904 ns, top at 4.659 to 5.063 ns, +1 partition stages
    eco: balance round 1, clk at 4.659 to 5.063 ns, -1 line stages
    eco: balance round 2, clk partitions at 4.631 to 4.905 ns, top at 4.534 to 4.938 ns, +0 partition stages
    eco: balance round 2, clk line's last stage sg13g2_buf_4, margin 0.134 ns to the window

The partitions' own trees count 0.90 to 1.15 ns behind their pins when the
branch drives them, against 0.99 to 1.23 ns in the partition's own check,
whose clock port has the constraints' driving cell.

Supply
------

The grid builder adds a VDD TopMetal2 strap across the north band
(y = 1,834.00 um), whose rails meet no other VDD strap there, and stopped
it at the core edge, 24.96 um inside the die. Its feed points at
x = 29.96 and 3,610.84 um could not be reached by the chip. The power grid
stage now runs it to both die edges with a pin shape at each end, as every
other strap, and writes its feed points at x = 5.00 and 3,635.80 um. A new
check (``make check-power-sources-greenstone_tfm``) holds every strap and
every source of the sign-off configuration to the die edges, and fails on
release 1.0 with eight faults on that strap.

Dead cells
----------

The RTL ties the partition's six scan outputs low through buffers of one
tie cell until the chains exist. Scan stitching disconnected each buffer's
output but kept the buffer, since its input was still connected, and its
tie cell with it. Stitching now removes a port's old driver and every cell
that is then left driving nothing (``remove_unloaded``). The top's routed
database of release 1.0 had no such cell. On the routed databases of both
levels no cell but the spares now has an output without a load, and the flat checks name only the 14
APB inputs that no register reads as drivers without parasitics. The 1,624
outputs of the spare cells are on no net and are counted apart.

Spare cells
-----------

Both levels get clusters of one inverter, NAND, NOR, AOI, OAI, multiplexer,
flop with reset and buffer after the last global placement, inputs tied
low by three ``sg13g2_tielo`` each, outputs open, every flop within 140 um of
a cluster at placement and 150 um after legalizing (``flow/spares.tcl``,
``make check-spares-<level>``). The partition takes 26 clusters, 1.4% of its
cells. The top takes 99, 2.9% of its own cells, because its flops lie in
bands along the whole 3.6 mm core width and a cover of that reach needs
about 76 clusters even when ideally placed. Spare flops keep their clock
pin tied low and are not ``dont_touch``, so the tree builder neither counts
nor stops at them.

Congestion
----------

The route stage's row clearing of the third routing attempt
(``top_routing_2.rst``) is kept. With the clock set on the routed top it no
longer moves the window, and global routing before detailed routing ends at
44 tracks over on 44 edges, against 346 on 211 edges on release 1.0.

What failed on the way
----------------------

A whole sign-off of both levels at commit ``1cc52be`` passed the partition
and failed the top on one SRAM input::

    FAIL  electrical   17 of 19 items passed, 746 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[10].u_bank.u_sram/A_MEN 0.6054 ns (at most 0.5952)

The ECO's last step, which buffers SRAM inputs over their limit at the pin,
read the router's own extraction and saw none. It now reads sign-off's
extraction. The same run showed that the balance rounds had left the ECO's
repair without the 5% derates; the constraints are now read again after the
balance. The project's checks of that run passed but the fast-corner window
and the insertion check's bad case: on the partition with spares, one leaf
net at 2,000 times its resistance left the skew at 0.545 ns, so the bad
case now takes 20,000 times.

Not tried: a finer step for the delay lines than one buffer stage, beyond
the size of the last stage; spares on fewer kinds or a wider reach at the
top.
