Top, the insertion margin by the sizes of the delay line's stages
==================================================================

Release 1.3's first cut (commit ``c28d746``) kept the top's ``clk`` sinks
inside the slow-corner window of 4.4 to 5.1 ns, flat, from 4.501 to
5.066 ns: 101 ps from the early end and 34 ps from the late end, against
the 50 ps margin asked for at both ends (``top_layout_5.rst``). This record
gives the cause and the change to the top's ECO stage that brought the
late end to 66 ps.

Cause
-----

The spread itself fits: 0.565 ns of a 0.7 ns window leaves 135 ps, and any
shift of all sinks by 17 to 51 ps earlier leaves 50 ps at both ends. The
late end is a tail of small leaves of the top's own tree: 59 sinks from
5.00 to 5.07 ns, on leaf buffers of one to three registers each in the
sequencer, the register file and the crossbar (``u_sequencer.cadence_flag``
latest, ``clknet_leaf_122_clk``); the rest of the top's sinks end at
4.89 ns. The ECO stage balances with whole stages of the ``clk`` delay
line, 0.125 ns each, and then gave only the last stage a choice of size.
That stage drives the tree's root, so each size moves all sinks by 0.1 ns
or more, and none left the margin wider than 34 ps.

Diagnosis
---------

On the first cut's routed top, with sign-off's extraction at the slow
corner (the ECO stage's own reading), each of the 17 stages of the ``clk``
line was given each size in turn (``make line-stage-sizes``, whose lines
are in ``excerpts/line_stage_sizes_first_cut.txt``). The shift of every
``clk`` sink:

.. list-table::
   :header-rows: 1

   * - stage
     - ``buf_1``
     - ``buf_2``
     - ``buf_8``
     - ``buf_16``
   * - first, at the port (``clk_line_1650210``)
     - -26.6 ps
     - -26.2 ps
     - -24.5 ps
     - -9.7 ps
   * - the 15 stages between
     - -6 to -26 ps
     - -19 to -26 ps
     - -23 to -27 ps
     - -8 to -14 ps
   * - last, driving the tree (``clk_line_050194``)
     - +451 ps
     - +144 ps
     - -123 ps
     - -161 ps

A stage inside the line drives only the next stage's input, so its size
changes its own delay by tens of picoseconds, the step that the margin
needs.

Change
------

With no whole stage left to add, the ECO stage now tries every stage of
each line with each size of ``line_trim_cells`` and takes the swap that
widens the sinks' margin to the window most, again while it grows by more
than 1 ps, up to three swaps a round, all on the same extracted wires. The
next balance round reads the result after detailed placement and routing.

Result
------

On the first cut's routed top (its ECO stage run again with the change, 13
threads; runs at 4 and 12 threads printed the same balance lines). The
first two of those runs wrote their database under a wrong name, because
the new loop's variable took the name of the script's stage; the signoff
run in between therefore read the first cut's views again. The variable
was renamed before the change was committed, and the 13-thread run is the
one reported:

* Balance round 2 gave the first stage ``buf_2`` and ``clk_line_1250206``
  ``buf_16``. Round 3 read ``clk`` at 4.471 to 5.035 ns, a margin of
  65 ps, and made no more changes. ``pclk`` kept ``buf_4`` (4.721 to
  4.775 ns).
* Flat at the slow corner (``make check-insertion-greenstone_tfm``):
  ``clk`` 4.470 to 5.034 ns, 70 ps from the early end and 66 ps from the
  late end; ``pclk`` 4.722 to 4.775 ns. At the fast corner ``clk`` 1.845
  to 2.215 ns and ``pclk`` 1.958 to 1.994 ns, still outside the window
  (design review R12).
* Flat timing passes at +0.802 ns setup and +0.085 ns hold, as before;
  sign-off's slack, electrical, parasitics and corners checks pass with
  setup +0.802 ns and hold +0.100 ns.

A whole sign-off run of the top in that trial's build failed its levels
check, because the build held a copy of the partition's sign-off folder
from another build, which sign-off does not take as a run of its own. Its
DRC (4,096 off-grid ``metal1_pin`` shapes near x = 3,534 um, y = 1,653 um,
over the east partition), LVS and record checks failed in the same run;
its power left out the partitions (63.7 mW), which fails the record. The
cause of the DRC and LVS failures was not traced further. The release run
on a clean checkout of ``544c7c9`` built the same final DEF byte for byte,
with the partition's own run before the top's, and there every check of
both levels passes, DRC and LVS included (``release_1_3.rst``).
