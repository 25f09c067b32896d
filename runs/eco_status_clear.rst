ECO status_clear, release 1.2
=============================

In release 1.1 a read of ``STATUS`` just after a completed ``STATUS`` clear
could return a sticky bit that the clear had removed. The status copy on
``pclk`` is loaded by a snapshot loop that runs on its own, and a snapshot
captured in ``clk`` before the clear took effect could reach the copy after
the write had completed. The specification now states that a ``STATUS``
write completes only with a snapshot taken after its clear (interface
specification, APB register file). The change is made as a metal-only ECO
on the routed top of release 1.1, and the partition is not touched.

Test first
----------

The bench's ``STATUS`` clears (``eco/status_clear/tb.patch``) were run on
the release 1.1 RTL before the register file was patched, and again after.
``make bad-status-clear`` repeats the first run, and
``make check-bench-four-state-status_clear`` the second, in the four-state
simulator::

    release 1.1 RTL   status_clear: 260 of 5262 reads returned a cleared bit, 241 of 1409 trials failed
    patched RTL       status_clear: 0 of 5269 reads returned a cleared bit, 0 of 1416 trials failed
                      status_clear: longest STATUS write access phase 17 pclk cycles

Every failure on the release RTL is a read 0 to 6 ``pclk`` cycles after
the write that returns a bit whose only event came before the clear. The
twelve runs of the ECO's bench pass on the patched RTL in the four-state
simulator and in the sign-off bench check.

One existing run, ``resets`` ``both`` at seed 5, first stopped on the
patched RTL: a trace read under marker traffic completed after 4,108
``pclk`` cycles, past the bench's limit of 4,000 on any access. The
specification lets a trace read wait while captures and passes run, so the
patched bench counts that limit, for a trace read, from the last marker
(``doc/verification.rst``, Release 1.2).

Patch
-----

The register file's patch (``eco/status_clear/rtl.patch``) adds one
register, ``snapshot_fresh``, and one term to the clear's completion. At
gate level the clear acknowledge's loads read a gated acknowledge that
rises, once a clear is requested, only with a snapshot whose request rose
after the clear's acknowledge was seen:

.. list-table::
   :header-rows: 1

   * - kind
     - needed
     - spares within 160 um of the patch
     - used
   * - nor
     - 2
     - 4 (clusters 79, 69, 58, 59)
     - ``spare_79_nor``, ``spare_59_nor``
   * - nand
     - 2
     - 4
     - ``spare_79_nand``, ``spare_59_nand``
   * - mux
     - 1
     - 4
     - ``spare_79_mux``
   * - oai
     - 1
     - 4
     - ``spare_79_oai``
   * - flop
     - 1
     - 4
     - ``spare_79_flop``

No kind falls short, and no cell was added. The inverter that made the raw
acknowledge keeps its place and now drives the mux alone. Spares used, from
``build/status_clear/reports/spares_used.csv``::

    gate,kind,instance,cell,x_um,y_um
    flop,flop,spare_79_flop,sg13g2_dfrbpq_1,1817.28,763.56
    take,nor,spare_79_nor,sg13g2_nor2_1,1815.84,752.22
    fresh,nand,spare_79_nand,sg13g2_nand2_1,1813.92,752.22
    gate,nand,spare_59_nand,sg13g2_nand2_1,1861.44,612.36
    seen,mux,spare_79_mux,sg13g2_mux2_1,1800.00,756.00
    hold,oai,spare_79_oai,sg13g2_o21ai_1,1819.68,752.22
    next,nor,spare_59_nor,sg13g2_nor2_1,1852.80,616.14

The spare flop joins the ``pclk`` leaf ``clknet_leaf_33_pclk``, 27 um away,
which then drives seven sinks, and the APB reset branch ``net53784``.

.. image:: ../doc/images/status_clear_patch.png
   :width: 1000

The nets routed again (green) over the cells from x = 1,480 to 1,940 um and
y = 560 to 780 um, with the spares used marked, drawn by ``make
picture-status_clear``. Cluster 79 stands under the partition row at the
top, cluster 59 at the lower right. The long wires to the west reach the
clear acknowledge's synchronizer and inverter and the loads of its net.

The 18 nets routed again are those whose pins changed, four tie nets
included: ``u_apb_regs._0004_``, ``u_apb_regs._0006_``,
``u_apb_regs._2920_``, ``u_apb_regs.clear_request``,
``u_apb_regs.u_status_gate._01_``, ``spare_59_low_0``, ``spare_79_low_0``,
``spare_79_low_1``, ``spare_79_low_2``, ``net53784``,
``clknet_leaf_33_pclk`` and the seven new nets ``u_apb_regs.clear_ack_raw``,
``status_take``, ``snapshot_fresh``, ``fresh_n``, ``gate_open``, ``hold_n``
and ``snapshot_next``. The router moved the wires of 20 neighbouring nets
to make way in the first trial. Every other net is now marked special while
the router works, and its wires stay as they were: a comparison of the two
final DEFs finds no other net changed, and sign-off's ``frozen`` check
gives ``nets_rerouted = 18``.

Spares near the register file
-----------------------------

The clusters were placed so that every flop has a spare of each kind within
150 um, with no cluster to spare. Every NAND, NOR and flop within 300 um of
the patch is the only one of its kind within 150 um of some flop, so no
ECO can take them and keep the cover. A trial that took only spares whose
loss kept the cover found them 560 to 950 um away. Its long wires broke
the slew limit on two inputs (2.58 ns against 2.507), the load limit on the
clear request's register (394 fF against 300), and the clock slew limit at
the spare flop, 250 um from the nearest ``pclk`` leaf (250 ps against
150). The ECO therefore takes the nearest spares, and states the cover
that it leaves: ``make check-spares-greenstone_tfm`` with the ECO's list
counts 77 flops that lost their only NAND within 150 um (the farthest now
186.2 um from one), 72 their NOR (186.4 um), 2 their OAI (153.1 um) and 1
its flop (153.3 um). The other 785 spares keep their ties.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 18
   * - setup slack, slow
     - +0.440 ns
     - +0.440 ns
   * - hold slack, fast
     - +0.094 ns
     - +0.092 ns
   * - power
     - 157.5 mW
     - 157.5 mW
   * - IR drop
     - 0.437%
     - 0.436%
   * - clk, slow, flat
     - 4.531 to 4.934 ns
     - 4.531 to 4.934 ns
   * - pclk, slow, flat
     - 4.729 to 4.771 ns
     - 4.741 to 4.782 ns
   * - new sink ``spare_79_flop/CLK``, slow and fast
     -
     - 4.773 ns and 1.982 ns
   * - pclk, fast, flat
     - 1.956 to 1.990 ns
     - 1.960 to 1.994 ns

The figures are those of the release 1.2 run at ``63eb31a``
(``release_1_2.rst``), whose ECO layout equals the working build's byte for
byte. Every ``pclk`` sink arrives about 12 ps later after the ECO, and the
partitions' ``clk`` sinks about 6 ps later (4.623 to 4.869 ns against
4.617 to 4.863 ns). The tree's
root buffer ``clkbuf_0_pclk`` and the last stages of the ``pclk`` line
stand beside cluster 79, and the patch's new wires add coupling to their
nets (``clknet_0_pclk`` reads 10.0 fF against 9.2). The line of the
partitions' ``clk`` branch (``clk_partition_line*``) stands there too. The new sink lies 327
ps inside the slow window's upper end, against the 50 ps margin of release
1.1. The fast window stays the one pending row (design review R12).

The spare flop is on no scan chain: it is a plain ``sg13g2_dfrbpq_1``
without a scan input, and a metal-only change cannot swap it for a scan
flop. The chains are those of release 1.1, and the scan shift check passes
on the ECO's netlist. Stuck-at faults in the patch's seven cells are
therefore not reached by the scan chains; the bench covers their function.

Not checked
-----------

* Case E2 of the design review (a core reset after the clear has taken
  effect) is covered only in part by ``resets`` ``core_sweep``, which
  checks no ``apb_pslverr`` there.
* The GDS is not compared byte for byte between runs, because KLayout
  writes the time into it; the final DEF of the ECO is the same in two runs.
