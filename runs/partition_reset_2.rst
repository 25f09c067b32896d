Partition, a reset tree of its own
==================================

Release 1.1 lost 1.144 ns of ``rst_n`` slack at the port budgets because
the clock stage's setup repair, which had shortened the reset buffer tree
in release 1.0, was taken back whole (Partition, reset slack at the port
budgets). Release 1.3 builds the reset tree as a step of its own, so the
slack no longer depends on whether a later repair is kept.

Change
------

The place stage builds the tree after the timing-driven placement and the
spare cells (``flow/reset_tree.tcl``). The buffers that placement's own
repair had put on ``rst_n`` are removed first (108 of them), and the 605
``RESET_B`` pins are split by location into groups of at most 8, the
fanout limit of the kit's Liberty. Each group gets a buffer at the middle
of its pins, and the groups of buffers are split again the same way until
one root buffer beside the port drives the rest. The leaves are
``sg13g2_buf_4`` and the upper levels ``sg13g2_buf_8``. Every buffer and
net of the tree is ``dont_touch``, so neither repair nor a repair that is
taken back can remove, resize or rebuffer it.

The clock stage's setup repair was taken back as in release 1.1
(at a WNS of 0.544 ns), and the tree kept its four levels.

With the new placement, the accumulator SRAM's output ``A_DOUT[2]`` read
65.63 fF at sign-off against its limit of 64 fF (61.6 fF in release 1.2).
Each ``A_DOUT`` pin drives one capture register, and placement had gathered
them by the adder, up to 470 um from their pins. The place stage now puts
each of the 64 registers just outside the SRAM's halo below its pin,
legalizes and fixes them before the timing-driven placement, as the top
does with its bank read registers. A repair at global route with a 12%
capacitance margin was tried first and made the same pin worse (95.36 fF),
because the net was rerouted longer.

Results
-------

The partition was built with ``make views-tfm_partition THREADS=4`` and
timed with ``signoff run signoff/tfm_partition.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4
--out build/so-timing``. Figures are sign-off's, functional mode. Release
1.2 is its sign-off run of the same RTL as release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - reset tree alone (``72feafb``)
     - reset tree and read registers (``0046e25``)
   * - ``rst_n`` recovery slack, slow corner (ns)
     - 1.098
     - 4.208
     - 4.193
   * - ``rst_n`` removal slack, fast corner (ns)
     - 0.165
     - 0.289
     - 0.291
   * - buffers on the worst ``rst_n`` path
     - 16
     - 4
     - 4
   * - reset tree buffers
     - 109
     - 89
     - 89
   * - setup slack, slow corner (ns)
     - 0.838
     - not recorded
     - 1.025
   * - hold slack, fast corner (ns)
     - 0.090
     - not recorded
     - 0.086
   * - worst SRAM output load (fF, limit 64)
     - 61.6
     - 65.63, fail
     - 5.5
   * - timing checks
     - pass
     - electrical failed
     - pass

The worst path of the new tree, slow corner::

     1    8.9050    0.0410    0.0123    3.7492 ^ rst_n (in)
     2  118.0153    0.1108    0.1536    3.9028 ^ reset_root2205/X (sg13g2_buf_8)
     5  114.8606    0.1100    0.2480    4.1508 ^ reset_2_02203/X (sg13g2_buf_8)
     8  121.0522    0.1145    0.2227    4.3734 ^ reset_1_02193/X (sg13g2_buf_8)
     8  107.3863    0.1834    0.3144    4.6879 ^ reset_0_42121/X (sg13g2_buf_4)
                    0.1843    0.0115    4.6994 ^ u_ctrl.t0[1]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)

The port to ``RESET_B`` takes 0.962 ns, against 4.072 ns over 16 buffers
in release 1.1. The removal slack at the fast corner rose as well, since the
shortest branch now passes four buffers where release 1.2's passed three.

The whole sign-off of the partition (``signoff run signoff/tfm_partition.toml
-j 4 --out build/so-part``, 44 minutes on a shared machine) passed 28 checks
and failed the record check alone, on the setup slack it had improved::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 1.0253, recorded as 0.8377 (within 0.167)

The partition's figures in the record were then set to this run's.

Not checked
-----------

* The top's flat timing of ``rst_n`` across both levels was not run.
* The tree was built on one placement. A netlist with more than 4,096
  reset pins would need a fifth level, which the script adds by itself but
  which was not tried.
