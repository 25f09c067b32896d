Top, second layout: resets, wire values and the ECO
===================================================

The first layout (``top_layout_1.rst``) ended with the reset trees strung
through chains of buffers, recovery at -7.78 ns, and slews and loads over
their limits on wires across the bank rows. These runs found three causes
and fixed each in the flow. Every run went from the floorplan to the ECO
stage on eight threads, in 15 to 20 minutes.

Causes
------

The router's repair cures crosstalk that no limit of the sign-off asks for.
Its log counted 70 nets ahead of set or reset pins and 109 nets into or over
blocks that switching neighbours could disturb (``RSZ-9970``, ``RSZ-9972``),
and each round buffered them again. On the reset port's net a path to the
image output's bypass mux had 18 buffers, some stacked three deep at one
place. The cures are now off for the top (``tools/pnr_hooks.tcl``).

The unit reset stages stood in the central channel, so the trees of the
register file, the sequencer and the image output crossed a bank row or the
partition row. Each stage and the bypass mux that drives its tree now join
the band of their unit at the floorplan.

The flow's parasitics read faster than sign-off's for two reasons. The
platform's wire values give Via1 to Via4 2 ohm a cut where the technology
LEF, which sign-off uses, states 20 ohm. And sign-off scales extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one (the
``C_UNIT`` of its parasitics files). On one crossbar net the router's
extraction read 0.112 pF and sign-off 0.0998 x 1.12 = 0.112 pF, so the
extraction itself agrees once the scale is applied. The flow now sets the
LEF's cut values and scales its estimates per corner, and the ECO reads its
extraction back per corner with the same scale.

Trials
------

.. list-table::
   :header-rows: 1

   * - change on top of the last
     - outcome
   * - crosstalk cures off, reset stages in their bands, LEF cut values,
       the router's own repair on extracted wires (previous RTL)
     - recovery met; sign-off setup -0.042 ns on one crossbar endpoint and
       one SRAM input at 0.622 ns against 0.595 ns, where the router's own
       reading had +0.33 ns and no violation
   * - a buffer at every SRAM data, address and control input, fixed at
       the pin
     - global routing overflowed 2,115 tracks along the upper row's edge and
       detailed routing stopped with 2,938 violations; not kept
   * - buffers at the address and control inputs only
     - sign-off setup -0.17 ns, three slews and one load over; not kept
   * - the router's repair with its extraction 12% pessimistic
     - stops (``RCX-0612``): that extraction cannot serve the repair
   * - estimates and the ECO's parasitics scaled per corner, the ECO in
       rounds of repair and incremental routing (previous RTL)
     - ECO rounds: -0.592, +0.102, +0.094 ns setup, 47, 3 and 0 limit
       violations
   * - sequencer of review case C4; delay line on the middle of the sinks'
       spread; the earlier partition clock pins delayed after routing to
       the latest
     - five buffers before three partitions; ECO round 1 at -1.684 ns and
       207 violations, and detailed routing did not close in round 2; taken
       out
   * - without the post-route clock step, target 4.82 ns
     - ECO rounds: -1.060, +0.063, +0.035 ns, 182, 6 and 2 violations;
       sign-off: slack met, one SRAM input at 0.819 ns

Sign-off's slack and electrical checks on the last layout (``--only
slack,electrical,clocks``)::

    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[5].u_bank.u_sram/A_DIN[4] 0.819 ns (at most 0.5952)
    FAIL  slack        45 of 47 items passed
            fail pending/recovery/func/*: nothing fails under the pending row greenstone_tfm:slack:recovery/func/*: remove the row
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row greenstone_tfm:slack:setup/func/slow_1p08V_125C: remove the row

The ECO now ends with a scripted step that gives each SRAM input still over
its slew limit a buffer of its own beside the pin. Its first version set the
buffer's place but left the buffer outside the fences, and the legalizer
took it 420 um away to a corridor, where the pin read 1.42 ns; repair
buffers of the ECO now join the fence they stand in, as at the route stage,
and the buffer stands 15 um from its pin. The ECO then read setup +0.105
ns, hold +0.100 ns and no limit violation on the scaled parasitics, with no
routing violation (commit ``a5ed100``).

Whole sign-off
--------------

The partition's whole run at commit ``ac9cfe8`` (its RTL unchanged, its
testbench cases regenerated) gives ``SIGNOFF PASS tfm_partition: 30
passed``, with the figures of its earlier record. The top's whole run at
``a5ed100`` passed every check and failed only on the pending rows that
no longer failed, which were then taken out::

    PASS  bench        16 of 16 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row greenstone_tfm:electrical: remove the row
    FAIL  slack        45 of 47 items passed
            fail pending/recovery/func/*: nothing fails under the pending row greenstone_tfm:slack:recovery/func/*: remove the row
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=29744 cell_area_um2=8.3298e+05 power_mw=159.89 setup_slack_ns=0.35068 hold_slack_ns=0.081765

Power and IR rows failed in the same way: 159.9 mW and 0.45% drop pass
their limits.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``0f56ca8``)
     - this layout (``a5ed100``)
   * - setup, slow corner
     - -7.78 ns (recovery)
     - +0.351 ns
   * - hold, fast corner
     - +0.028 ns
     - +0.082 ns
   * - pins over slew or load limits
     - 12 items, up to 7 pins
     - none
   * - power, IR drop
     - not judged
     - 159.9 mW, 0.45%
   * - flat ``clk`` sinks, slow corner
     - 4.605 to 5.314 ns, skew 0.709 ns
     - 4.408 to 4.958 ns, skew 0.550 ns
   * - flat timing, worst setup and hold, slow corner
     - -7.783 ns, +0.027 ns
     - +0.351 ns, +0.223 ns

The flat checks are in ``excerpts/greenstone_tfm_flat_checks_2.txt``. The
earliest flat sink, partition 0's SRAM at 4.408 ns, lies 8 ps inside the
window, so the slow-corner window holds with almost no margin. The 38
drivers without parasitics in the flat session are the 14 unread APB
inputs (``apb_pprot``, ``apb_paddr[1:0]``, ``apb_pstrb[3]``,
``apb_pwdata[31:24]``), which have no load, and six buffers in each
partition (``_0743_`` to ``_0748_``) whose outputs drive nothing.

Clock
-----

On the routed top with sign-off's slow-corner scale, the flow's own
extraction put the ``clk`` sinks of both levels at 4.563 to 5.090 ns (skew
0.527 ns), the partitions' own trees counted from 1.02 to 1.24 ns behind
their pins. Sign-off's parasitics in the flat check read 0.1 to 0.15 ns
earlier (below). The partition
clock pins spread over 0.31 ns (3.543 to 3.849 ns), which the estimate at
the clock stage had balanced. ``pclk`` arrives at 4.929 to 4.985 ns.

Global routing
--------------

The route stage's global routing still ends with overflow: 211 gcell edges
(346 tracks) on the last layout, at the corridor mouths under the upper bank
row and in the gaps between paired SRAMs. Detailed routing ended with no
violation in every run kept here.
