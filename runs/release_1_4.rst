Release 1.4
===========

Release 1.4 is commit ``8d138d1``, whose design is that of ``b83a654``:
release 1.3's RTL, synthesized and laid out at the 133 MHz grade's 7.5 ns,
and signed off at both grades (implementation plan, section Speed grade).

``make signoff THREADS=13 SIGNOFF_FLAGS=--record`` ran once on a clean
clone of commit ``b83a654`` with an empty build folder. It built both
levels from synthesis to GDS, ran the sign-off command on the partition's
two configurations side by side and then on the top's, recording their
figures in ``runs/signoff.csv``, and then the project's checks, in
80 minutes. The final DEFs::

    5a659bc846c41d72840d6e48cbcd683b  build/tfm_partition/final/tfm_partition.def
    810b1f216421ce6d59f762e641b823cb  build/greenstone_tfm/final/greenstone_tfm.def

Both are byte for byte those of the working build of ``b59cd4b`` (the
same layout flow, at 7 and 8 threads against 13), on which the trial's
sign-off and flat checks ran (``grade_133_1.rst``). Commit ``8d138d1``
records the figures and changes nothing else; the commits after it add the
hand-off at both grades, documents and run records.

Sign-off
--------

Excerpt ``runs/excerpts/release_1_4_signoff.txt``::

    SIGNOFF PASS tfm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tfm_partition-133mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS greenstone_tfm: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN greenstone_tfm-133mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults, record

The 133 MHz configurations are open on the locked run ``+test=resets
+part=apb_sweep`` alone, whose own check that its ``LAG_INIT`` writes fall
on both sides of a frame start's copy fails at 7.5 ns. Its gate-level runs
fail the same way, the coverage and mutant checks stop at it, and the
top's levels check reads the partition's ``OPEN``. Each stands in
``signoff/pending`` (``doc/verification.rst``, section Release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tfm_partition`` 1.3
     - ``tfm_partition`` 1.4, 120 / 133 MHz
     - ``greenstone_tfm`` 1.3
     - ``greenstone_tfm`` 1.4, 120 / 133 MHz
   * - setup slack, slow corner
     - +0.942 ns
     - +1.061 / +0.228 ns
     - +0.802 ns
     - +1.283 / +0.450 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.086 ns
     - +0.100 ns
     - +0.100 ns
   * - power on the workload
     - 18.52 mW
     - 18.50 / 20.50 mW
     - 137.80 mW
     - 138.26 / 153.09 mW
   * - power goal
     - <= 19.4 mW
     - <= 19.4 / 21.5 mW, met
     - <= 141.7 mW
     - <= 141.7 / 157.4 mW, met
   * - static IR drop
     - 0.045%
     - 0.036%
     - 0.447%
     - 0.462%
   * - cells (synthesis)
     - 17,024
     - 17,161
     - 29,440
     - 29,587
   * - cell area
     - 359,808 um2
     - 360,977 um2
     - 829,772 um2
     - 844,164 um2
   * - wire length
     - 806,061 um
     - 805,045 um
     - 5.25 m
     - 5.49 m
   * - global-route overflow
     - 0
     - 0
     - 337 tracks on 317 edges
     - 51 tracks on 49 edges

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3`` ran at ``8d138d1`` on the
same build for all four configurations side by side, each into a folder of
its own under ``build/signoff-release``, in 62 minutes. The record check
compares the recorded figures and passes in all four. The 120 MHz
configurations pass the release bars, and the 133 MHz ones fail on the
listed items alone, since a release run may leave nothing open::

    SIGNOFF PASS tfm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL tfm_partition-133mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS greenstone_tfm: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL greenstone_tfm-133mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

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
     - 10 passed, 2 failed. Insertion fails at the fast corner alone (clk
       1.827 to 2.118 ns, R12, listed); at the slow corner clk runs 4.517
       to 4.978 ns and pclk 4.715 to 4.788 ns. The four-state bench at
       7.5 ns fails on the run ``apb_sweep`` alone (listed). Flat timing
       passes at both corners of both grades, and no path meets its
       partition budget yet fails flat.
   * - ``lockstep``
     - 0 of 3 seeds failed, with the same figures as at release 1.3, the RTL being the same
   * - ``check-scripts-fail``
     - 16 bad inputs, each failing its check as it must (``grades`` among them)

Hand-off
--------

``make handoff`` at ``8d138d1`` on the release build wrote 30 views and
their manifest, ``build/handoff/manifest.csv``, with release 1.4 and the
grades of each view: the GDS, LEF, netlist, DEF, database, Liberty and
parasitics of each level at every corner serve both grades, and each level
has its ``func`` and ``shift`` constraints at 120 MHz and, as
``*_133mhz.sdc``, at 133 MHz. The two grades' functional constraints differ
in the ``clk`` period alone, and their ``shift`` constraints are the same.
``make pins`` at ``8d138d1`` wrote both pin tables again, with every pin
where release 1.3 put it; only the DEF hash that they name changed.
``make port-budgets`` on a copy of the build gave the figures of
``doc/port_budgets.rst``.
