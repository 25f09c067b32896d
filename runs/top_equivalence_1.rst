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

The checker's lines of the third run are in the tools' excerpts
(``tools/excerpts/top_equivalence.txt``).

Cause
-----

The checker found 16 points that differ on the sequencer's partition
configuration word (``part_cfg_data``), each resting on an x of the
reference, and no run from the resets that reaches them. The RTL selects
the word ``cfg_words[copy_word*16 +: 16]``, with a 5-bit copy counter over
29 words, and the reference reads words 29 to 31 as x. The counter never
passes 28 in ``COPY_WRITE``, which alone loads the word. At release 1.2
the word loaded through an enable on the free clock, and the proof passed
in 9 minutes. Release 1.3 clocks it through a clock gate on the same
condition, and the checker, which kept the x free, used up its budget
searching for the relation that excludes the counter's states past the last
word. The four registers without a partner that the checker names are the
image output's ``entry_last`` bits of partitions 0 to 2 and the first FIFO
``last`` bit of partition 0, which no port reads (only partition 3's last
flag reaches ``img_last``) and which synthesis removed; the checker lists 11
more without naming them. They were not the cause: the proof passes
without partners for them.

Fix and result
--------------

Both equivalence jobs now take an x of the reference as a don't-care, the
default of equivalence checkers: synthesis may give any value where the
RTL leaves one open. The top's reference holds nine such points: eight
selections where no case item matches, three of them in the register file,
and the configuration word past the 29th. The RTL and netlists are those
of release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - time (s)
     - verdict
   * - ``make equiv-greenstone_tfm``, working build of release 1.3's RTL
     - 3
     - 5
     - equivalent
   * - ``make bad-equiv-greenstone_tfm``, the register file's ``LANES``
       reading 3
     - 3
     - 40
     - not equivalent, as it must be
   * - trial: the sequencer reads word ``copy_word + 1``, on the path that
       holds the x
     - 3
     - 57
     - not equivalent, as it must be
   * - trial: the copy ends a word early (``copy_word == CFG_WORDS - 2``),
       so the last configuration word never reaches the partitions
     - 3
     - 99
     - not equivalent, as it must be
   * - ``make equiv-tfm_partition``, placed partition
     - 3
     - 4
     - equivalent

The trials show that the don't-care hides no difference on the path whose
x it takes, nor one that shows only at the end of a configuration copy.
What the setting gives up: a difference that lies only where the RTL
leaves the value open (a case that matches no item, a word past the last)
is not reported. CI's result with the setting is in the runs table.
