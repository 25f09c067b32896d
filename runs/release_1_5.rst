Release 1.5
===========

Release 1.5 is commit ``b1da49a``. Its design, constraints, flow and
layout are those of release 1.4 (``b83a654``). It changes the testbench
and the project's checks, so that every run reaches the cases it claims
at both grades and the 133 MHz grade signs off (``doc/verification.rst``,
section Release 1.5).

``make signoff THREADS=13 SIGNOFF_FLAGS=--release`` ran once on a clean
clone of ``b1da49a`` with an empty build folder. It built both levels from
synthesis to GDS, ran the sign-off command's release bars on the
partition's two configurations side by side and then on the top's, and
then the project's checks, in 84 minutes. ``runs/signoff.csv`` is
release 1.4's, and the record check compared every figure with it. The
final DEFs are byte for byte release 1.4's::

    5a659bc846c41d72840d6e48cbcd683b  build/tfm_partition/final/tfm_partition.def
    810b1f216421ce6d59f762e641b823cb  build/greenstone_tfm/final/greenstone_tfm.def

The GDS files differ from release 1.4's in their time stamps alone
(KLayout's layout comparison finds both the same), and the parasitics in
their ``*DATE`` line alone.

Sign-off
--------

Excerpt ``runs/excerpts/release_1_5_signoff.txt``::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm_partition-133mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS greenstone_tfm-133mhz: 31 passed; not applicable: frozen, rebuilt, faults

Each run is a release run, in which nothing may stay open, so both grades
are signed off. ``signoff/pending`` keeps two rows, the fast-corner
insertion window and the overflow, which the sign-off command does not
judge. The figures equal release 1.4's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition`` 120 / 133 MHz
     - ``greenstone_tfm`` 120 / 133 MHz
   * - setup slack, slow corner
     - +1.061 / +0.228 ns
     - +1.283 / +0.450 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.100 ns
   * - power on the workload
     - 18.50 / 20.50 mW
     - 138.26 / 153.09 mW
   * - static IR drop
     - 0.036% / 0.039%
     - 0.462% / 0.513%
   * - bench runs, Verilator, all pass
     - 12, 26.2 / 28.2 s
     - 12, 26.2 / 28.2 s
   * - gate-level runs, synthesized and final netlists, 4 starts each
     - 24 of 24 / 24 of 24
     - 24 of 24 / 24 of 24
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 98.4%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20

The top's two surviving mutants are those of earlier releases, which
``make check-survivors`` now catches with the units' bound rules. The
sign-off command draws its mutants from a flattened design, which has no
units to bind them to.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``checks-tfm_partition``
     - 5 passed: insertion (skew 0.235 ns slow), TopMetal2, scan (6
       chains), spares (264, 1.32%), pins
   * - ``checks-greenstone_tfm``
     - 14 passed, 1 failed. Insertion fails at the fast corner alone (clk
       1.827 to 2.118 ns, R12, listed), and at the slow corner clk runs
       4.517 to 4.978 ns and pclk 4.715 to 4.788 ns. Flat timing passes at
       both corners of both grades (setup +1.061 and +0.228 ns), and no
       path meets its partition budget yet fails flat. The four-state
       bench passes all twelve runs at both grades with the units' rules,
       the runs with ``pclk`` at 20.011 ns pass at both grades, and
       ``check-survivors`` shows both mutants failing ``resets``
       ``core``
   * - ``lockstep``
     - 0 of 3 seeds failed, 0 mismatches in each of about 10^6 ``clk`` cycles, the RTL being release 1.4's
   * - ``check-scripts-fail``
     - 19 bad inputs, each failing its check as it must, ``copy-sweep`` and ``phase-sweeps`` among them

Hand-off
--------

``make handoff`` at ``b1da49a`` on the release build wrote 30 views and
their manifest, ``build/handoff/manifest.csv``. Its first column names
hand-off release 1.5, and every view names layout release 1.4, no ECO and
commit ``b1da49a``. Every view but the GDS files and the parasitics has
release 1.4's SHA-256, and those differ in their time stamps alone. The
pin tables are unchanged.

Trial runs
----------

Before the release, ``signoff run --only lock,design,bench,gatesim,coverage,mutants``
of both 133 MHz configurations ran on a clean clone's build of
``518ae37`` (the same layout) with the testbench of ``f8d9979``, which
had the widened ``apb_sweep`` and E2 sweep but not yet the widened
``status_clear``. Both ended ``SIGNOFF PARTIAL`` with every item passing:
all bench and gate-level runs, coverage as at 120 MHz, and mutants 29 of
30 and 19 of 20 at the top, 30 of 30 and 18 of 20 in the partition. That
run decided that no design change was needed at 7.5 ns. The final
testbench then passed all twelve runs at 7.5 ns in ``--only
lock,design,bench`` (``run.test=registers,status_clear`` 11.8 s) before
the release run started.

What went unchecked
-------------------

The sign-off mutant check counts the two survivors, whose rules bind only
in the project's four-state bench. The E2 sweep cannot see at the ports
when the clear takes effect, and the widened ``status_clear`` reaches a
clear's own cycle at 7.5 ns through a narrow band of phases
(``doc/verification.rst``, section Release 1.5). The fast-corner
insertion window and the overflow of 51 tracks stay open, as in release
1.4.
