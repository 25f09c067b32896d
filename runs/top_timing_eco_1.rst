Top, the timing ECO on sign-off's extraction
============================================

The top's last stage balances the clock lines, repairs timing and limits on
the routed wires, buffers SRAM inputs over their slew limit and reports.
Up to release 1.2 its clock balancing, SRAM buffering and reports read
OpenROAD's extraction as sign-off runs it (``flow/extract.tcl``), while its
repair rounds read the router's own. Release 1.3 has every step read
sign-off's extraction, with sign-off's capacitance scale at each corner.

Cause
-----

The two extractions differ by more than the margins that the rounds aim
at. On release 1.3's routed top, before the ECO stage, the same layout
reads as follows (all modes unless stated, slow corner for setup, fast for
hold, figures in ns).

.. list-table::
   :header-rows: 1

   * - extraction
     - setup
     - setup, functional mode
     - hold
     - slew, load and fanout violations
   * - the router's own, scaled by corner
     - -0.664
     - +0.402
     - -0.003
     - 99
   * - sign-off's, scaled by corner
     - -0.467
     - +0.524
     - -0.001
     - 79

The rounds therefore repaired against figures that sign-off never reads,
and the stage's reports could not tell whether the last round had met its
aim. In release 1.2 the last round read 0.210 ns and one limit violation on
the router's extraction, and the report after it read 0.257 ns and none on
sign-off's.

Change
------

* The repair rounds read sign-off's extraction through the same procedure
  as the balancing, the SRAM buffering and the reports, so all steps of the
  stage rest on one set of parasitics (``flow/greenstone_tfm/eco.tcl``).
* The limits are repaired once more after each timing repair, because
  timing repair had left new loads on a net that the limits' repair had
  just split. The rounds go up from three to five, and the last one only
  measures.

Runs
----

Both runs are ``make views-greenstone_tfm THREADS=4`` on release 1.3's
netlist and the partition views of this release, from the same route
stage. Sign-off is ``signoff run signoff/greenstone_tfm.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4
--out build/so-top-timing`` (the first run had only the first four
groups).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1: sign-off's extraction, three rounds
     - run 2: as committed
   * - rounds: setup / hold / limit violations
     - -0.566 / -0.001 / 79, -0.060 / 0.098 / 3, 0.172 / 0.100 / 3
     - -0.566 / -0.001 / 79, 0.038 / 0.091 / 2, 0.134 / 0.100 / 2,
       0.181 / 0.100 / 2, 0.155 / 0.100 / 2
   * - SRAM inputs buffered at their pins
     - 3
     - 2
   * - stage's final setup, all modes / functional
     - 0.191 / 0.466
     - 0.155 / 0.466
   * - stage's final hold
     - 0.099
     - 0.100
   * - stage's final limit violations
     - 5
     - 0
   * - sign-off setup / hold
     - 0.46718 / 0.09944
     - 0.46748 / 0.09968
   * - sign-off timing groups
     - electrical failed
     - all eight passed

The stage's final functional setup agrees with sign-off's to within 1.5 ps
and its hold to within 0.5 ps, where the stage prints three digits.

Run 1 failed electrical on four slews and one load, all on one net that the
third round had changed without a round after it to measure::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_align_state._4311_/A2 3.932 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_apb_regs.lag_start[2][2]$_DFFE_PP0P_/Q 558 fF (at most 300)

In run 2 the two violations that every round still read were SRAM inputs,
which the step after the rounds buffers at their pins.

Not checked
-----------

* Each round adds one extraction and one incremental detailed route. The
  ECO stage and the views after it took 6.6 minutes in run 2; the stage
  alone was not timed.
* The clock balancing ended 27 ps inside the insertion window at the clock
  lines' best trim, in both runs. The project's flat insertion-delay check
  was not run.
