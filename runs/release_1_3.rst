Release 1.3
===========

Release 1.3 is its second cut, commit ``6d99681``, whose design is that
of ``544c7c9``. The first cut, commit ``c28d746`` (design ``b87c5f9``), is
described at the end; its top kept the ``clk`` sinks 34 ps inside the
slow-corner window's late end, against the 50 ps margin asked, and the
second cut changes only the top's ECO stage (``top_layout_6.rst``).

``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` ran once on a clean
clone of commit ``544c7c9`` with an empty build folder. It built both
levels from synthesis to GDS, ran the sign-off command on the partition
and the top, recording their figures in ``runs/signoff.csv``, and then the
project's checks, in 49 minutes. The final DEFs::

    04c33cab95376550701771274c010dc2  build/tfm_partition/final/tfm_partition.def
    58e0763239fe6b0a085390536595d82e  build/greenstone_tfm/final/greenstone_tfm.def

The partition's DEF is byte for byte the first cut's, and so is the top's
routed DEF before the ECO stage (``b3f9e9832e651e09e2e955ca2c6b8089``).
The top's final DEF is byte for byte that of the trial in
``top_layout_6.rst``. Commit ``6d99681`` records the figures, takes the
met insertion margin off ``signoff/pending`` and changes nothing else but
documents, run records and the diagnosis target ``line-stage-sizes``.

Sign-off
--------

Both levels pass (excerpt ``runs/excerpts/release_1_3_signoff.txt``)::

    SIGNOFF PASS tfm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS greenstone_tfm: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that records. ``signoff run
--release`` then ran on the same build with the recorded figures, where
the record check compares them (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition`` 1.2
     - ``tfm_partition`` 1.3
     - ``greenstone_tfm`` 1.2 (ECO)
     - ``greenstone_tfm`` 1.3
   * - setup slack, slow corner
     - +0.838 ns
     - +0.942 ns
     - +0.440 ns
     - +0.802 ns
   * - hold slack, fast corner
     - +0.090 ns
     - +0.085 ns
     - +0.092 ns
     - +0.100 ns
   * - power on the workload
     - 21.63 mW
     - 18.52 mW
     - 157.48 mW
     - 137.80 mW
   * - power goal
     -
     - <= 19.4 mW, met
     -
     - <= 141.7 mW, met
   * - static IR drop
     - 0.036%
     - 0.045%
     - 0.436%
     - 0.447%
   * - cells (synthesis)
     - 17,132
     - 17,024
     - 29,688 (patched RTL)
     - 29,440
   * - cell area
     - 355,967 um2
     - 359,808 um2
     - 828,526 um2
     - 829,772 um2
   * - signal wire
     - 814,517 um
     - 806,061 um
     - 5.47 m
     - 5.25 m
   * - mutants caught, all and control
     - 30/30, 18/20
     - 30/30, 18/20
     - 29/30, 19/20
     - 29/30, 19/20

The mutant survivors are the same as before (Verification, Mutant
survivors).

Project's checks
----------------

``make signoff-checks`` in the same run (excerpt
``runs/excerpts/release_1_3_flat_checks.txt``):

* ``checks-tfm_partition``: 5 passed.
* ``checks-greenstone_tfm``: 9 passed, 1 failed. The failure is the
  insertion window at the fast corner, the listed miss: ``clk`` 1.845 to
  2.215 ns and ``pclk`` 1.958 to 1.994 ns. At the slow corner ``clk`` lies
  at 4.470 to 5.034 ns and ``pclk`` at 4.722 to 4.775 ns, 70 ps and 66 ps
  inside the window's ends, so the release's 50 ps margin holds. Flat
  timing: setup +0.802 ns (slow), hold +0.085 ns (fast). Scan shift: 6
  partition chains of 515 and 510 flops, and top chains of 709 (eight),
  702, 450 and 449. Spares: 253 in the partition (1.28%) and 1,111 at the
  top (2.52%), every flop within 138.4 um of each kind.
* ``lockstep``: 3 seeds, 0 mismatches, 0 unknown image beats.
* ``check-scripts-fail``: 15 bad inputs, each failed as it must.

``make signoff`` therefore exits with a failure, on the listed miss alone.

Release bars
------------

``signoff run --release`` on the same build at commit ``6d99681``, with
the recorded figures, passes both levels, the record check included (the
partition's run in 23 minutes and the top's in 28, side by side on 7 and 8
threads)::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off
--------

``make handoff THREADS=4`` on the same build at commit ``6d99681`` wrote
the views of both levels and ``build/handoff/manifest.csv``: 26 views,
each with release 1.3, no ECO and commit ``6d99681``. The manifest gives
the top's final DEF the SHA-256 ``e34f5a551a8fe527...`` and the
partition's ``72c6d6516c6c6c8c...``, which the regenerated pin tables
quote; the pins are unchanged. The picture of the bands in the README was
drawn from this build (``make picture-bands``).

First cut
---------

The first cut, commit ``c28d746``, records the figures of ``make signoff
THREADS=13 SIGNOFF_FLAGS=--record`` on a clean clone of ``b87c5f9`` (51
minutes, ``SIGNOFF PASS`` at both levels), and ``signoff run --release``
passed both levels on that build, the record check included (30 and 31
checks passed). ``make handoff`` there wrote 26 views. Its top's final DEF
was ``fa6f8809b781749044d85eaccd94685f``, with 137.79 mW, setup +0.802 ns,
hold +0.100 ns, 829,830 um2 of cells, and ``clk`` flat at 4.501 to
5.066 ns at the slow corner (1.855 to 2.226 ns at the fast one). The
first cut rebuilds at ``c28d746``, and its views are replaced by the
second cut's.

Repeat
------

``make signoff THREADS=13`` ran again on a clean clone of commit
``5d113c4`` (release 1.3 with later documents, the pin tables and the
bands picture only) with an empty build folder, without recording, in 50
minutes. Both final DEFs came out byte for byte as above, and both levels
gave ``SIGNOFF PASS`` with the record check comparing the figures of
``runs/signoff.csv``::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks gave the same results: ``checks-tfm_partition`` 5
passed, ``checks-greenstone_tfm`` 9 passed and 1 failed on the listed
fast-corner window (``clk`` 1.845 to 2.215 ns), the slow corner at 4.470
to 5.034 ns, ``lockstep`` 0 of 3 seeds failed and ``check-scripts-fail``
15 passed.

After the release
-----------------

Commit ``13cc371`` moved the top flow's delay-line procedures from the ECO
stage into ``flow/greenstone_tfm/sinks.tcl``, shared with the
``line-stage-sizes`` diagnosis. Every top stage, floorplan to views, ran
again with it in the build of the repeat (13 threads, 8 minutes), and the
final DEF came out byte for byte as above; the routed DEF before the ECO
stage too. The pictures of the routed top and of both placed levels were
drawn from that build (``make picture-greenstone_tfm pictures``).
