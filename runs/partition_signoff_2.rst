Partition, second whole sign-off
================================

The first whole run of the recorded partition layout was OPEN on
gate-level simulation alone: from the all-ones start every run stopped at
4 ns on the crossbar's assertion ``request_to_bank``, because the testbench
held both resets low from time zero and no falling edge reached the
asynchronous resets. A random start also left the one-stage reset copies at
their start value until the first clock edge. The testbench now starts
both resets high, drops them at 1 ns and holds ``test_mode`` until 2 ns, so
every reset stage is cleared before the first clock edge.

The layout, RTL and views are those of the first run; only the testbench
changed. The run used eight cores and took about 14 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - gatesim
     - 0 of 24 items
     - 24 of 24 items
   * - mutants
     - pass, 29 of 30 and 18 of 20
     - pass, three survivors noted
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS, 28 checks passed

Figures: setup +0.926 ns, hold +0.076 ns, 17,132 cells at synthesis,
power 21.67 mW. The report's lines are in
``runs/excerpts/tfm_partition_signoff_2.txt``. The three surviving
mutants (a stuck low bit of lane 3's contribution register, a stuck
``cfg_addr`` bit in the pixel-step decode, and ``cfg_valid_q`` never reset)
are within the bars and have no new test yet.
