Release 1.2
===========

``make signoff THREADS=8`` ran once on a clean clone of commit ``63eb31a``
with an empty build folder. It built both levels of release 1.1 from
synthesis to GDS, made the ECO ``status_clear`` on the routed top, ran the
sign-off command on the partition, the top and the ECO, and then the
project's checks, in 85 minutes on a shared machine, beside a CI run for part of it. The final
DEFs of both levels are those of release 1.1 byte for byte::

    4f0a7cf20215f23a95b78227d3744a11  build/greenstone_tfm/final/greenstone_tfm.def  (release 1.1: the same)
    d8aacd210103d7b90c26a6bee3a1de23  build/tfm_partition/final/tfm_partition.def    (release 1.1: the same)

and the ECO's final DEF is that of the working build at ``8861c52``
(``eco_status_clear.rst``)::

    7a98810000c54c68a3fc1e8f461cf903  build/status_clear/final/greenstone_tfm.def

Sign-off
--------

All three configurations pass::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS greenstone_tfm-status_clear: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition``
     - ``greenstone_tfm`` 1.1
     - ``greenstone_tfm`` 1.2, ECO
   * - setup slack, slow corner
     - +0.838 ns
     - +0.440 ns
     - +0.440 ns
   * - hold slack, fast corner
     - +0.090 ns
     - +0.094 ns
     - +0.092 ns
   * - cells added, removed, moved, resized
     -
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     -
     - 18
   * - registers
     - 3,085
     - 7,256
     - 7,257
   * - cell area without fill
     - 359,823 um2
     - 828,526 um2
     - 828,526 um2
   * - wire length
     - 0.815 m
     - 5.474 m
     - 5.476 m
   * - power
     - 21.6 mW
     - 157.5 mW
     - 157.5 mW
   * - IR drop
     - 0.036%
     - 0.437%
     - 0.436%
   * - mutants caught, all and control
     -
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two survivors

The ECO's ``goals`` item holds its four zero-change figures, and the
``record`` check holds its figures within 2% of ``signoff.csv``.

The lines of every check of the three configurations are in
``excerpts/release_1_2_signoff.txt``.

Project checks
--------------

::

    checks-tfm_partition: 5 passed, 0 failed
    checks-greenstone_tfm: 9 passed, 1 failed
    checks-greenstone_tfm-status_clear: 6 passed, 1 failed
    bad input: power-sources did not fail as it must, see build/checks/bad-power-sources.log
    check-scripts-fail: 14 passed, 1 failed

The one failing check at each of the two top layouts is the insertion
window at the fast corner, the listed miss of design review R12. The ECO's
flat checks are in ``excerpts/status_clear_flat_checks.txt``: slow window
clk 4.531 to 4.934 ns and pclk 4.741 to 4.782 ns, flat setup +0.351 ns
and hold +0.090 ns, scan shift, TopMetal2 spacing and the power sources
passing, and the spare check with the cover that the ECO took.

The bad case of the power-sources check stopped at its own guard: it
edited the sources in ``signoff/greenstone_tfm.toml``, which since the
ECO's configuration includes the shared settings holds none, so the edit
matched nothing. Commit ``569b261`` edits the settings file instead, and
``make check-scripts-fail`` then passed in the same build, at that commit
(below). ``make signoff`` exits with a failure, as it must while a check
fails.

Release bars and hand-off
-------------------------

``make handoff`` in the same build wrote the views of both levels, the
top's from the ECO, and ``build/handoff/manifest.csv`` with the release
(1.1) and ECO (``status_clear`` at the top) of each view, in about a
minute without rerunning a layout stage. ``signoff run --release`` then ran
on the three configurations side by side, each with an output folder of
its own, in 35 minutes::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS greenstone_tfm-status_clear: 32 passed; not applicable: rebuilt, faults

After ``git pull`` to ``569b261`` in the same build, ``make
check-scripts-fail`` passed::

    bad input: power-sources fails as it must
    bad input: status-clear fails as it must
    bad input: spares-status_clear fails as it must
    check-scripts-fail: 15 passed, 0 failed

Not checked
-----------

* The GDS files are not compared with release 1.1's, because KLayout
  writes the time into them; the final DEFs are.
