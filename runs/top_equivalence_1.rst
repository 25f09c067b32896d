Top, equivalence of the synthesized netlist, release 1.3
========================================================

CI's ``equiv-greenstone_tfm`` proves the top's synthesized netlist equal to
its RTL, with the partitions and SRAMs compared at their pins, from both
resets, and it passed at release 1.2. On release 1.3's RTL it ends
undecided, which counts as a failure, so CI on a clean clone of ``c28d746``
with an empty ``HOME`` gave 7 passed and 1 failed in 14 minutes. Sign-off's
own ``equiv`` and ``rtl`` checks pass at both levels in the release run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - search time (s)
     - verdict
   * - CI, clean clone of ``c28d746``
     - 3
     - 716
     - undecided, budget used up
   * - working build, same RTL
     - 12
     - 690
     - undecided, budget used up
   * - the same, with registers that no reset sets chosen after the reset
     - 12
     - 692
     - undecided, budget used up

The checker's last lines of the third run::

    diagnosis: registers without partner (none found): golden _5024_[0], golden _5024_[1], golden _5024_[2], golden _5030_[0] and 11 more
    diagnosis: 2 points rest on registers without partner and were not compared in full
    diagnosis: no trace: no run was found that reaches a case in which the designs part

Cause and state
---------------

The search found no register of the netlist to pair with 15 registers of
the reference, and no difference either. Release 1.3 adds clock gates and
registers that hold their power-up value until their first load (the
capture's data, the image output's output and skid data, the bank read
enable), which the reference reads as unset. The third run's setting was
not kept, since it did not decide the proof. The failure stays listed in
the README. Not tried for lack of time: a longer budget, and keeping the
unpaired registers in synthesis.
