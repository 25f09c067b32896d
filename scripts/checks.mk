# checks of the targets that sign-off does not measure, each with a report in build/checks

STA ?= sta
CHECKS = build/checks

# levels of a block, top first, and what a sign-off run of each level left
levels.tfm_partition = tfm_partition
levels.greenstone_tfm = greenstone_tfm tfm_partition
level_netlist = build/signoff/$(1)/layout/final.v
level_spef = build/signoff/$(1)/parasitics/$(2).spef

corner.slow = slow_1p08V_125C
corner.fast = fast_1p32V_m40C
sram_corner.slow = slow_1p08V_125C
sram_corner.fast = fast_1p32V_m55C
corner_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(corner.$(1)).lib \
  $(foreach sram,$(SRAM_PARTITION) $(SRAM_TOP),$(call sram_view,$(sram),lib,_$(sram_corner.$(1)).lib))

# the design of a sign-off configuration, which an ECO's configuration names apart
design_of = $(or $(design.$(1)),$(1))

# the grades: the core clock's period of each, which the functional SDCs read as PERIOD; the
# 120 MHz grade leaves it unset and the SDCs take 8.333 ns, and the 133 MHz grade's is that of
# its design description
GRADES = 120mhz 133mhz
grade_period.120mhz =
grade_period.133mhz = $(call bench_period,greenstone_tfm-133mhz)
grade_suffix.120mhz =
grade_suffix.133mhz = -133mhz

# environment of a flat session: $(call flat_env,BLOCK,CORNER[,GRADE])
flat_env = FLAT_LEVELS="$(foreach level,$(levels.$(1)),$(call design_of,$(level)))" \
  FLAT_NETLISTS="$(foreach level,$(levels.$(1)),$(call level_netlist,$(level)))" \
  FLAT_SPEFS="$(foreach level,$(levels.$(1)),$(call level_spef,$(level),$(corner.$(2))))" \
  FLAT_LIBS="$(call corner_libs,$(2))" FLAT_SDC=constraints/$(call design_of,$(1)).func.sdc CHECK_CORNER=$(2) \
  FLAT_PERIOD=$(grade_period.$(3))

# Insertion delay and skew, read with the constraints' OCV derates. The window holds from the top's
# clock ports only, at both corners. At the fast corner no tree can reach it (design review, R12),
# and with the derates the tree misses it at the slow corner too, so the check fails at both.
INSERTION_WINDOW = 4.4 5.1
INSERTION_SKEW = 0.7
window.greenstone_tfm = $(INSERTION_WINDOW)

# $(call insertion_delay,BLOCK,CORNER,REPORT[,WORDS])
insertion_delay = $(call flat_env,$(1),$(2)) CHECK_REPORT=$(3) CHECK_SKEW=$(INSERTION_SKEW) \
  CHECK_WINDOW="$(window.$(1))" $(4) \
  $(STA) -no_splash -exit scripts/insertion_delay.tcl > $(3:.txt=.log) 2>&1

define insertion_rules
.PHONY: check-insertion-$(1)
check-insertion-$(1):
	mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  $$(MAKE) --no-print-directory insertion-$(1)-$$$$corner || status=1; \
	done; \
	exit $$$$status

.PHONY: insertion-$(1)-slow insertion-$(1)-fast
insertion-$(1)-slow insertion-$(1)-fast: insertion-$(1)-%:
	mkdir -p $(CHECKS)
	$$(call insertion_delay,$(1),$$*,$(CHECKS)/insertion_delay_$(1)_$$*.txt) || { cat $(CHECKS)/insertion_delay_$(1)_$$*.txt; exit 1; }
	cat $(CHECKS)/insertion_delay_$(1)_$$*.txt
endef
$(foreach block,tfm_partition greenstone_tfm,$(eval $(call insertion_rules,$(block))))

# flat timing of the partition ports beside their budgets, the block alone first and then the top flat
FLAT_BLOCK = greenstone_tfm
flat_partition = $(word 2,$(levels.$(FLAT_BLOCK)))

# $(call flat_timing,CORNER,REPORT,WORDS[,GRADE])
flat_timing = rm -f $(2:.txt=.ports.tsv) && $(call flat_env,$(flat_partition),$(1),$(4)) CHECK_STEP=budget CHECK_SLACKS=$(2:.txt=.alone.tsv) CHECK_REPORT=$(2) \
    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(2:.txt=.alone.log) 2>&1 && \
  $(call flat_env,$(FLAT_BLOCK),$(1),$(4)) CHECK_STEP=flat CHECK_SLACKS=$(2:.txt=.alone.tsv) CHECK_REPORT=$(2) \
    CHECK_BUDGETS=signoff/$(flat_partition).settings.toml CHECK_PORTS=$(2:.txt=.ports.tsv) $(3) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(2:.txt=.log) 2>&1

# both corners at both grades; the partition's budgets hold in ns at both
flat_timing_runs = $(foreach grade,$(GRADES),$(foreach corner,slow fast,flat-timing-$(corner)$(grade_suffix.$(grade))))

.PHONY: check-flat-timing $(flat_timing_runs)
check-flat-timing:
	status=0; \
	for run in $(flat_timing_runs); do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	exit $$status

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(CHECKS)
	$(call flat_timing,$*,$(CHECKS)/flat_timing_$*.txt) || { cat $(CHECKS)/flat_timing_$*.txt; exit 1; }
	cat $(CHECKS)/flat_timing_$*.txt

flat-timing-slow-133mhz flat-timing-fast-133mhz: flat-timing-%-133mhz:
	mkdir -p $(CHECKS)
	$(call flat_timing,$*,$(CHECKS)/flat_timing_$*_133mhz.txt,,133mhz) || { cat $(CHECKS)/flat_timing_$*_133mhz.txt; exit 1; }
	cat $(CHECKS)/flat_timing_$*_133mhz.txt

# Until the top is routed, a trial links its latest netlist, without parasitics, to the routed
# partitions. It fails whatever it finds, but shows the report on what exists.
trial_netlist = $(lastword build/$(FLAT_BLOCK)/synth/$(FLAT_BLOCK).v $(wildcard $(foreach stage,place clock route eco,build/$(FLAT_BLOCK)/$(stage).v)))
trial_words = FLAT_NETLISTS="$(trial_netlist) $(call level_netlist,$(flat_partition))" \
  FLAT_SPEFS="- $(call level_spef,$(flat_partition),$(corner.$(1)))"

.PHONY: flat-timing-trial insertion-trial-slow insertion-trial-fast
flat-timing-trial:
	mkdir -p $(CHECKS)
	$(call flat_timing,slow,$(CHECKS)/flat_timing_trial.txt,CHECK_TRIAL=1 $(call trial_words,slow)) || { cat $(CHECKS)/flat_timing_trial.txt; exit 1; }

insertion-trial-slow insertion-trial-fast: insertion-trial-%:
	mkdir -p $(CHECKS)
	$(call insertion_delay,$(FLAT_BLOCK),$*,$(CHECKS)/insertion_delay_trial_$*.txt,$(call trial_words,$*)) || { cat $(CHECKS)/insertion_delay_trial_$*.txt; exit 1; }

# TopMetal2 spacing of the kit's rule TM2.bR on each level's GDS, where the top carries its power.
# The checks name no layout file as a prerequisite, so that they never start the flow.
tm2_require.greenstone_tfm = --require-shapes

final_gds = $(or $(final_gds.$(1)),build/$(1)/final/$(1).gds)

define tm2_rules
.PHONY: check-tm2-$(1)
check-tm2-$(1):
	mkdir -p $(CHECKS)
	python3 scripts/tm2_spacing.py $(call final_gds,$(1)) --top $(call design_of,$(1)) $(tm2_require.$(call design_of,$(1))) \
	  --report $(CHECKS)/tm2_spacing_$(1).txt 2> $(CHECKS)/tm2_spacing_$(1).log
endef
$(foreach block,tfm_partition greenstone_tfm,$(eval $(call tm2_rules,$(block))))

# the top's power grid alone, as soon as it is built
.PHONY: tm2-grid-greenstone_tfm
tm2-grid-greenstone_tfm:
	mkdir -p $(CHECKS)
	test -f build/greenstone_tfm/pdn.odb
	LAYOUT_ODB=build/greenstone_tfm/pdn.odb LAYOUT_DEF=$(CHECKS)/greenstone_tfm_pdn.def $(call pnr_script,scripts/layout_def.tcl,$(CHECKS)/greenstone_tfm_pdn.log)
	python3 scripts/tm2_spacing.py $(CHECKS)/greenstone_tfm_pdn.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --require-shapes \
	  --report $(CHECKS)/tm2_spacing_greenstone_tfm_grid.txt 2> $(CHECKS)/tm2_spacing_greenstone_tfm_grid.log

# the top's sign-off power sources against its TopMetal2 straps, on its final DEF or the one that
# SOURCES_DEF names
sources_def = $(or $(SOURCES_DEF),build/greenstone_tfm/final/greenstone_tfm.def)

.PHONY: check-power-sources-greenstone_tfm
check-power-sources-greenstone_tfm:
	mkdir -p $(CHECKS)
	python3 scripts/power_sources.py $(sources_def) signoff/greenstone_tfm.toml > $(CHECKS)/power_sources_greenstone_tfm.txt 2>&1 || \
	  { cat $(CHECKS)/power_sources_greenstone_tfm.txt; exit 1; }
	cat $(CHECKS)/power_sources_greenstone_tfm.txt

# floorplan targets of the top, on its placed DEF or else its floorplan
top_floorplan = $(firstword $(wildcard build/greenstone_tfm/place.def) build/greenstone_tfm/floorplan.def)

.PHONY: check-floorplan-top
check-floorplan-top:
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py $(top_floorplan) --level top > $(CHECKS)/floorplan_greenstone_tfm.txt 2>&1 || \
	  { cat $(CHECKS)/floorplan_greenstone_tfm.txt; exit 1; }
	cat $(CHECKS)/floorplan_greenstone_tfm.txt

# spare cells of a level, on its final DEF or the one that SPARES_DEF names: their list, and
# every flop near a spare of each kind
define spares_rules
.PHONY: check-spares-$(1)
check-spares-$(1):
	mkdir -p $(CHECKS)
	python3 scripts/spares.py $$(or $$(SPARES_DEF),build/$(1)/final/$(1).def) $$(if $$(SPARES_USED),--used $$(SPARES_USED)) --csv $(CHECKS)/spares_$(1).csv \
	  > $(CHECKS)/spares_$(1).txt 2>&1 || \
	  { cat $(CHECKS)/spares_$(1).txt; exit 1; }
	cat $(CHECKS)/spares_$(1).txt
endef
$(foreach block,tfm_partition greenstone_tfm,$(eval $(call spares_rules,$(block))))

# scan shift simulation of the final netlists, with cell models written from Liberty
SCAN_CELLS = $(CHECKS)/scan_cells.v
# the project's SRAM models, which sign-off's bench also takes, carry the testbench's faults and
# check the A_BIST_EN rule
SRAM_MODELS = tb/sram_models.sv
scan_inner.greenstone_tfm = --inner-stitch build/tfm_partition/logs/place.log

$(SCAN_CELLS):
	mkdir -p $(CHECKS)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# $(call scan_shift,BLOCK,NETLISTS,FOLDER,REPORT), one shell command
scan_shift = mkdir -p $(3) && \
  { python3 scripts/scan_shift.py prepare $(firstword $(2)) $(1) $(3) > $(4) || { cat $(4); false; }; } && \
  printf '%s\n' +incdir+$(3) $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS) $(2) tests/scan/scan_shift_tb.sv > $(3)/files.f && \
  { $(call simulate_untimed,$(3)/files.f,scan_shift_tb,1) > $(3)/sim.log 2>&1; status=$$?; \
    python3 scripts/scan_shift.py judge $(3)/sim.log $(4) --stitch build/$(1)/logs/place.log $(scan_inner.$(1)) && test $$status -eq 0; }

# SCAN_NETLISTS, top first, takes an earlier netlist, such as the placed one, before sign-off has run
check-scan-%: $(SCAN_CELLS)
	$(call scan_shift,$(call design_of,$*),$(or $(SCAN_NETLISTS),$(foreach level,$(levels.$*),$(call level_netlist,$(level)))),$(CHECKS)/scan_$*,$(CHECKS)/scan_shift_$*.txt)

# four-state reset check of the top's RTL with the kit's SRAM and cell models
XPROP_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)

# $(call xprop,RTL_FILES,FOLDER,REPORT), one shell command
xprop = mkdir -p $(2) && \
  printf '%s\n' $(1) $(XPROP_MODELS) tests/xprop/reset_xprop_tb.sv > $(2)/files.f && \
  { $(call simulate_untimed,$(2)/files.f,reset_xprop_tb,1) > $(2)/sim.log 2>&1; status=$$?; \
    grep -iE '^(xprop|error)' $(2)/sim.log | head -40 > $(3); cat $(3); \
    test $$status -eq 0 && grep -q 'check pass' $(3); }

.PHONY: check-xprop
check-xprop:
	$(call xprop,$(call design_files,greenstone_tfm),$(CHECKS)/xprop,$(CHECKS)/xprop.txt)

# every bench run of the top in the four-state simulator, from the kit's cell and SRAM models
bench_runs = $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('designs/$(1).json'))['bench']['plusargs']))")
BENCH_RUNS = $(call bench_runs,greenstone_tfm)
bench_period = $(shell python3 -c "import json; print(json.load(open('designs/$(1).json'))['clocks'][0]['period_ns'])")
BENCH_PERIOD = $(call bench_period,greenstone_tfm)

# The units' rules are bound into the design here and not in the design description's bench,
# because sign-off also runs that bench on flat netlists, which have no unit modules.
BENCH_FILES = tb/greenstone_tfm_tb.sv tb/unit_rules.sv

# $(call bench_four_state,RTL_FILES,FOLDER,RUNS[,TESTBENCH[,PERIOD]]), one shell command; a run passes when it exits 0 with BENCH PASS last
bench_four_state = mkdir -p $(2) && \
  printf '%s\n' $(1) $(XPROP_MODELS) $(or $(4),$(BENCH_FILES)) > $(2)/files.f && \
  failed=0; \
  for run in $(3); do \
    log=$(2)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
    $(call simulate_untimed,$(2)/files.f,greenstone_tfm_tb,1) $$(echo $$run | tr ',' ' ') +period_ns=$(or $(5),$(BENCH_PERIOD)) > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$$run: pass"; \
    else echo "$$run: FAIL ($$log)"; failed=$$((failed + 1)); fi; \
  done; \
  echo "four-state bench: $$failed failed"; \
  test $$failed -eq 0

.PHONY: check-bench-four-state check-bench-four-state-133mhz
check-bench-four-state:
	@$(call bench_four_state,$(call design_files,greenstone_tfm),$(CHECKS)/bench,$(BENCH_RUNS))

check-bench-four-state-133mhz:
	@$(call bench_four_state,$(call design_files,greenstone_tfm),$(CHECKS)/bench_133mhz,$(BENCH_RUNS),,$(call bench_period,greenstone_tfm-133mhz))

# The runs that cross between clk and pclk again, with pclk at 20.011 ns, which is no simple ratio of
# either grade's clk, so that the phase between the clocks walks through its whole range in each run.
# The bench holds at most twelve runs, so these run here rather than in sign-off.
PCLK_PERIOD = 20.011
PCLK_BASE_RUNS = +test=registers,+status_clear +test=resets,+part=core +test=resets,+part=core_sweep +test=resets,+part=apb \
  +test=resets,+part=apb_sweep +test=resets,+part=both,+seed=5 +test=lag +test=workload +test=mbist
PCLK_SUFFIX = ,+pclk_ns=$(PCLK_PERIOD)
PCLK_RUNS = $(patsubst %,%$(PCLK_SUFFIX),$(PCLK_BASE_RUNS))

.PHONY: check-bench-pclk check-bench-pclk-133mhz
check-bench-pclk:
	@$(call bench_four_state,$(call design_files,greenstone_tfm),$(CHECKS)/bench_pclk,$(PCLK_RUNS))

check-bench-pclk-133mhz:
	@$(call bench_four_state,$(call design_files,greenstone_tfm),$(CHECKS)/bench_pclk_133mhz,$(PCLK_RUNS),,$(call bench_period,greenstone_tfm-133mhz))

# The mutant check's two survivors, which change no port of the top, each on a copy of the RTL
# against its unit's rule. The core reset run reaches a trace read of bank 2 and a configuration copy
# within 3 s. The unchanged RTL must pass the run, and each mutant must fail it with its own message.
SURVIVORS = $(CHECKS)/survivors
SURVIVOR_MUTANTS = gather_xbar partition_ctrl
SURVIVOR_RUN = +test=resets,+part=core
survivor_message.gather_xbar = gather_xbar: idle bank 9 enable 1, trace read 1 of bank
survivor_message.partition_ctrl = partition_ctrl 3: T0 changed from .* configuration word 1[2-5] valid 1

# each mutant on a copy of its unit, like the bad copies below; the changed line must appear once
$(SURVIVORS)/gather_xbar/gather_xbar.sv: rtl/gather_xbar.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F "assign trace_hit = trace_read && trace_bank == 4'(b);" $<)" -eq 1
	sed "/assign trace_hit/s/trace_bank == 4'(b);/(trace_bank == 4'(b) || b == 9);/" $< > $@
	! cmp -s $< $@

# T0 of partition 3 alone also loads at configuration words 12 to 15, as with !cfg_valid in place of !cfg_addr[4]
$(SURVIVORS)/partition_ctrl/partition_ctrl.sv: rtl/partition_ctrl.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F "      if (!cfg_addr[4]) begin" $<)" -eq 1
	sed "/^      if (!cfg_addr\[4\]) begin$$/a\        if (column_id == 2'd3 && cfg_addr[3:2] == 2'b11) t0 <= cfg_data;" $< > $@
	! cmp -s $< $@

define survivor_rules
.PHONY: survivor-$(1)
survivor-$(1): $(SURVIVORS)/$(1)/$(1).sv
	! { $$(call bench_four_state,$$(patsubst rtl/$(1).sv,$(SURVIVORS)/$(1)/$(1).sv,$$(call design_files,greenstone_tfm)),$(SURVIVORS)/$(1),$$(SURVIVOR_RUN)) ; }
	grep -h -m 1 '^ERROR: .*$(survivor_message.$(1))' $(SURVIVORS)/$(1)/*.log
endef
$(foreach mutant,$(SURVIVOR_MUTANTS),$(eval $(call survivor_rules,$(mutant))))

.PHONY: check-survivors
check-survivors:
	@rm -rf $(SURVIVORS)
	@$(call bench_four_state,$(call design_files,greenstone_tfm),$(SURVIVORS)/design,$(SURVIVOR_RUN))
	@status=0; \
	for mutant in $(SURVIVOR_MUTANTS); do \
	  if $(MAKE) --no-print-directory survivor-$$mutant > $(SURVIVORS)/$$mutant.txt 2>&1; then \
	    echo "mutant $$mutant: fails, $$(tail -n 1 $(SURVIVORS)/$$mutant.txt)"; \
	  else echo "mutant $$mutant: NOT CAUGHT, see $(SURVIVORS)/$$mutant.txt"; status=1; fi; \
	done; \
	exit $$status

# a level's two grades differ only in the core clock's period, and the layout closes the faster
GRADE_PAIRS = signoff/tfm_partition.toml:signoff/tfm_partition-133mhz.toml signoff/greenstone_tfm.toml:signoff/greenstone_tfm-133mhz.toml

.PHONY: check-grades
check-grades:
	mkdir -p $(CHECKS)
	python3 scripts/grade_configs.py --layout-period $(LAYOUT_PERIOD) $(GRADE_PAIRS) > $(CHECKS)/grades.txt || { cat $(CHECKS)/grades.txt; exit 1; }
	cat $(CHECKS)/grades.txt

# every check of a level, with a count at the end
checks.tfm_partition = check-insertion-tfm_partition check-tm2-tfm_partition check-scan-tfm_partition check-spares-tfm_partition
checks.greenstone_tfm = check-insertion-greenstone_tfm check-flat-timing check-tm2-greenstone_tfm check-power-sources-greenstone_tfm \
  check-floorplan-top check-scan-greenstone_tfm check-spares-greenstone_tfm check-xprop check-bench-four-state check-bench-four-state-133mhz check-grades \
  check-survivors check-bench-pclk check-bench-pclk-133mhz

checks-%:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for check in $(checks.$*); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then passed=$$((passed + 1)); echo "$$check: pass"; \
	  else failed=$$((failed + 1)); echo "$$check: fail, see $(CHECKS)/$$check.log"; fi; \
	done; \
	echo "checks-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check must be seen to fail on a bad input. Each bad-* target passes only where its check
# fails with the expected fault.
BAD = $(CHECKS)/bad
BAD_CASES = insertion insertion-test-clock flat-timing tm2 power-sources floorplan-top scan spares constrained xprop xprop-bist bench-four-state equiv-greenstone_tfm grades \
  copy-sweep phase-sweeps pending-start closing-pair bist-enable

.PHONY: check-scripts-fail $(addprefix bad-,$(BAD_CASES))
check-scripts-fail:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for case in $(BAD_CASES); do \
	  if $(MAKE) --no-print-directory bad-$$case > $(BAD)-$$case.log 2>&1; then passed=$$((passed + 1)); echo "bad input: $$case fails as it must"; \
	  else failed=$$((failed + 1)); echo "bad input: $$case did not fail as it must, see $(BAD)-$$case.log"; fi; \
	done; \
	echo "check-scripts-fail: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# one clock leaf net of the partition with 20,000 times its wire resistance
bad-insertion:
	mkdir -p $(BAD)
	awk -v net=clknet_leaf_0_clk '$$2 == net && /^\*[0-9]+ / { id = $$1 } \
	  /^\*D_NET/ { inside = ($$2 == id) } /^\*RES/ { resistors = inside } /^\*END/ { resistors = 0 } \
	  resistors && NF == 4 { $$4 = $$4 * 20000 } { print }' $(call level_spef,tfm_partition,$(corner.fast)) > $(BAD)/tfm_partition_fast.spef
	! cmp -s $(call level_spef,tfm_partition,$(corner.fast)) $(BAD)/tfm_partition_fast.spef
	! $(call insertion_delay,tfm_partition,fast,$(BAD)/insertion_delay.txt,FLAT_SPEFS=$(BAD)/tfm_partition_fast.spef)
	grep -q 'FAULT clk skew .* is over $(INSERTION_SKEW) ns' $(BAD)/insertion_delay.txt

# the partition with its SRAM's test clock pin tied low, which no clock then reaches
bad-insertion-test-clock:
	mkdir -p $(BAD)
	test "$$(grep -c 'A_BIST_CLK(' $(call level_netlist,tfm_partition))" -eq 1
	sed 's/A_BIST_CLK([^)]*)/A_BIST_CLK(1'"'"'b0)/' $(call level_netlist,tfm_partition) > $(BAD)/tfm_partition_test_clock.v
	! cmp -s $(call level_netlist,tfm_partition) $(BAD)/tfm_partition_test_clock.v
	! $(call insertion_delay,tfm_partition,slow,$(BAD)/insertion_test_clock.txt,FLAT_NETLISTS=$(BAD)/tfm_partition_test_clock.v)
	grep -q 'FAULT u_accumulator.u_sram/A_BIST_CLK: no clock reaches' $(BAD)/insertion_test_clock.txt

# a block whose input meets its budget alone, behind 16 delay cells at the top
flat_case = tests/cases/flat_timing
bad-flat-timing:
	mkdir -p $(BAD)
	FLAT_LEVELS=flat_block FLAT_NETLISTS=$(flat_case)/flat_block.v FLAT_SPEFS=$(flat_case)/flat_block.spef \
	  FLAT_LIBS="$(call corner_libs,slow)" FLAT_SDC=$(flat_case)/flat_block.sdc CHECK_CORNER=slow CHECK_STEP=budget \
	  CHECK_SLACKS=$(BAD)/flat_timing.alone.tsv CHECK_REPORT=$(BAD)/flat_timing.txt $(STA) -no_splash -exit scripts/flat_timing.tcl
	! FLAT_LEVELS="flat_top flat_block" FLAT_NETLISTS="$(flat_case)/flat_top.v $(flat_case)/flat_block.v" \
	  FLAT_SPEFS="$(flat_case)/flat_top.spef $(flat_case)/flat_block.spef" FLAT_LIBS="$(call corner_libs,slow)" \
	  FLAT_SDC=$(flat_case)/flat_top.sdc CHECK_CORNER=slow CHECK_STEP=flat CHECK_SLACKS=$(BAD)/flat_timing.alone.tsv \
	  CHECK_BUDGETS=$(flat_case)/flat_block.toml CHECK_REPORT=$(BAD)/flat_timing.txt CHECK_PORTS=$(BAD)/flat_timing.ports.tsv \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl
	grep -q '^  u_block/din setup: .* ns alone, -.* ns flat' $(BAD)/flat_timing.txt

# two 6 um TopMetal2 lines 3 um apart over 60 um, beside three pairs that keep the rule
bad-tm2:
	mkdir -p $(BAD)
	python3 tests/cases/tm2_close_lines.py $(BAD)/tm2_close_lines.gds
	! python3 scripts/tm2_spacing.py $(BAD)/tm2_close_lines.gds --report $(BAD)/tm2_spacing.txt
	test "$$(grep -c '^FAULT' $(BAD)/tm2_spacing.txt)" -eq 1
	grep -q '^FAULT 3.00 um apart over 60.0 um' $(BAD)/tm2_spacing.txt

# The release 1.0 state, with the VDD strap at y = 1834.00 cut back to x = 24.96 .. 3615.84 and its two
# sources moved onto the cut ends. The end pins stay in the DEF but no longer touch the strap.
POWER_BAD = $(BAD)/power_sources
bad-power-sources:
	mkdir -p $(POWER_BAD)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/s/( 0 1834000 ) ( 3640800 1834000 )/( 24960 1834000 ) ( 3615840 1834000 )/' \
	  $(sources_def) > $(POWER_BAD)/greenstone_tfm.def
	test "$$(diff $(sources_def) $(POWER_BAD)/greenstone_tfm.def | grep -c '^>')" -eq 1
	sed -e 's/\["TopMetal2", 5\.00, 1834\.00\]/["TopMetal2", 29.96, 1834.00]/' \
	  -e 's/\["TopMetal2", 3635\.80, 1834\.00\]/["TopMetal2", 3610.84, 1834.00]/' signoff/greenstone_tfm.settings.toml > $(POWER_BAD)/greenstone_tfm.toml
	test "$$(diff signoff/greenstone_tfm.settings.toml $(POWER_BAD)/greenstone_tfm.toml | grep -c '^>')" -eq 1
	status=0; python3 scripts/power_sources.py $(POWER_BAD)/greenstone_tfm.def $(POWER_BAD)/greenstone_tfm.toml > $(BAD)/power_sources.txt || status=$$?; \
	  test $$status -eq 1
	test "$$(grep -c '^FAULT' $(BAD)/power_sources.txt)" -eq 8
	grep -q '^FAULT VDD strap at y = 1834.00 ends at x = 24.96, short of the west die edge' $(BAD)/power_sources.txt
	grep -q '^FAULT VDD strap at y = 1834.00 has no pin shape at its east end' $(BAD)/power_sources.txt
	grep -q '^FAULT VDD source (3610.84, 1834.00) is 29.96 um from the east die edge' $(BAD)/power_sources.txt
	grep -q '^FAULT VDD strap at y = 1834.00 has no source at its west end' $(BAD)/power_sources.txt
	test "$$(tail -n 1 $(BAD)/power_sources.txt)" = 'power sources: fail'

# a 60 um channel, an SRAM turned by 180 degrees and an image pin on the south edge
bad-floorplan-top:
	mkdir -p $(BAD)
	! python3 scripts/check_floorplan.py tests/cases/top_bad_floorplan.def --level top > $(BAD)/floorplan_top.txt
	grep -q 'FAULT channel u_partition_1 to u_partition_2 is 60.00 um' $(BAD)/floorplan_top.txt
	grep -q 'FAULT RM_IHPSG13_1P_256x32_c2_bm_bist .* is S' $(BAD)/floorplan_top.txt
	grep -q 'FAULT pin img_valid .* is not on the north edge' $(BAD)/floorplan_top.txt

# the partition with the scan input of its first scan flop tied low
bad-scan: $(SCAN_CELLS)
	mkdir -p $(BAD)
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'"'"'b0)/' $(call level_netlist,tfm_partition) > $(BAD)/tfm_partition.v
	! cmp -s $(call level_netlist,tfm_partition) $(BAD)/tfm_partition.v
	! { $(call scan_shift,tfm_partition,$(BAD)/tfm_partition.v,$(BAD)/scan,$(BAD)/scan_shift.txt) ; }
	grep -q 'FAULT chain .* does not pass the pattern through' $(BAD)/scan_shift.txt

# a far flop without a mux near it, a tie cell over its fanout, an open spare input, a spare
# output in use and a tie net named after its cell
bad-spares:
	mkdir -p $(BAD)
	! python3 scripts/spares.py tests/cases/spares_bad.def --csv $(BAD)/spares.csv > $(BAD)/spares.txt
	grep -q '^FAULT flop u_far is .* um from the nearest mux' $(BAD)/spares.txt
	grep -q '^FAULT tie cell spare_1_tie_0 drives 9 pins, over 8' $(BAD)/spares.txt
	grep -q '^FAULT input spare_2_nand/B is not tied' $(BAD)/spares.txt
	grep -q '^FAULT output spare_2_inverter/Y is connected' $(BAD)/spares.txt
	grep -q '^FAULT net spare_2_tie_2 has the name of a spare cell' $(BAD)/spares.txt

# the placed partition with the clock pin of one register left open, beside the spare flops
bad-constrained:
	mkdir -p $(BAD)/reports
	! BAD_FOLDER=$(BAD) $(call pnr_script,tests/cases/unclocked_register.tcl,$(BAD)/unclocked_register.log)
	grep -q 'FLOW-FAIL tfm_partition bad: .* besides the spare flops' $(BAD)/unclocked_register.log

# the image output without the reset value of img_last
bad-xprop:
	mkdir -p $(BAD)/xprop
	sed '/if (!rst_n) begin/,/end else begin/{/img_last <= 1.b0;/d}' rtl/image_out.sv > $(BAD)/xprop/image_out.sv
	! cmp -s rtl/image_out.sv $(BAD)/xprop/image_out.sv
	! { $(call xprop,$(patsubst rtl/image_out.sv,$(BAD)/xprop/image_out.sv,$(call design_files,greenstone_tfm)),$(BAD)/xprop,$(BAD)/xprop.txt) ; }
	grep -q 'xprop: img_valid 0 img_last x at' $(BAD)/xprop.txt

# the bank wrapper without the reset value of its BIST enable, so A_BIST_EN is unknown at every bank
bad-xprop-bist:
	mkdir -p $(BAD)/xprop_bist
	test "$$(grep -c -F "bist_enable <= 1'b0;" rtl/sample_bank.sv)" -eq 1
	sed "/bist_enable <= 1'b0;/d" rtl/sample_bank.sv > $(BAD)/xprop_bist/sample_bank.sv
	! cmp -s rtl/sample_bank.sv $(BAD)/xprop_bist/sample_bank.sv
	! { $(call xprop,$(patsubst rtl/sample_bank.sv,$(BAD)/xprop_bist/sample_bank.sv,$(call design_files,greenstone_tfm)),$(BAD)/xprop_bist,$(BAD)/xprop_bist.txt) ; }
	grep -q 'xprop: memory test controls unknown at SRAMs .*x' $(BAD)/xprop_bist.txt

# the sequencer with its frame closure taken out, so that a lost pair of index 15 merges two frames
BAD_SEQUENCER = $(BAD)/rtl/sequencer.sv
$(BAD_SEQUENCER): rtl/sequencer.sv
	mkdir -p $(dir $@)
	sed 's/if (ran\[pair_index\]) begin/if (1'"'"'b0) begin/' $< > $@
	! cmp -s $< $@

bad-bench-four-state: $(BAD_SEQUENCER)
	! { $(call bench_four_state,$(patsubst rtl/sequencer.sv,$(BAD_SEQUENCER),$(call design_files,greenstone_tfm)),$(BAD)/bench,+test=markers) ; } > $(BAD)/bench.txt
	grep -q '^+test=markers: FAIL' $(BAD)/bench.txt
	grep -q 'FAIL .*image 0 stopped at beat 0' $(BAD)/bench/test-markers.log

# release 1.4's stimulus of the run apb_sweep alone, whose writes are timed from the CTRL write, at 7.5 ns
COPY_SWEEP_BAD_RUN = +test=resets,+part=apb_sweep,+copy_sweep=0
bad-copy-sweep:
	! { $(call bench_four_state,$(call design_files,greenstone_tfm),$(BAD)/copy_sweep,$(COPY_SWEEP_BAD_RUN),,$(call bench_period,greenstone_tfm-133mhz)) ; } > $(BAD)/copy_sweep.txt
	grep -q 'FAIL .*fewer than 3 LAG_INIT writes on each side of the copy' $(BAD)/copy_sweep/test-resets_part-apb_sweep_copy_sweep-0.log

# release 1.4's stimulus of the run status_clear alone, whose clears see three phases of the clocks at 7.5 ns
PHASE_SWEEPS_BAD_RUN = +test=registers,+status_clear,+phase_sweeps=0
bad-phase-sweeps:
	! { $(call bench_four_state,$(call design_files,greenstone_tfm),$(BAD)/phase_sweeps,$(PHASE_SWEEPS_BAD_RUN),,$(call bench_period,greenstone_tfm-133mhz)) ; } > $(BAD)/phase_sweeps.txt
	grep -q "FAIL .*no UNPAIRED event fell in the clear's own cycle" $(BAD)/phase_sweeps/test-registers_status_clear_phase_sweeps-0.log

# The register file with three more pclk stages ahead of its core reset synchronizer, so that it
# sees the reset at the fifth rise after rst_n falls, against the run core_sweep. A STATUS clear
# that the core has not acknowledged still waits for the reset and ends with apb_pslverr, so the
# fault shows as a STATUS read after the cut clear that returns the snapshot one or two rises too
# late.
BAD_CASES += core-reset-window
LATE_RESET_REGISTERS = $(BAD)/core_reset_window/rtl/apb_regs.sv
LATE_RESET_RUN = +test=resets,+part=core_sweep
$(LATE_RESET_REGISTERS): rtl/apb_regs.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F '.d(rst_n),' $<)" -eq 1
	sed -e '/u_core_running (/i\  logic [2:0] rst_n_late;\n\n  always_ff @(posedge pclk or negedge presetn) begin\n    if (!presetn) rst_n_late <= 3'"'"'b111;\n    else rst_n_late <= {rst_n_late[1:0], rst_n};\n  end\n' \
	  -e 's/\.d(rst_n),/.d(rst_n_late[2]),/' $< > $@
	test "$$(grep -c -F '.d(rst_n_late[2]),' $@)" -eq 1

.PHONY: bad-core-reset-window
bad-core-reset-window: $(LATE_RESET_REGISTERS)
	! { $(call bench_four_state,$(patsubst rtl/apb_regs.sv,$(LATE_RESET_REGISTERS),$(call design_files,greenstone_tfm)),$(BAD)/core_reset_window,$(LATE_RESET_RUN)) ; } > $(BAD)/core_reset_window.txt
	grep -q '^$(LATE_RESET_RUN): FAIL' $(BAD)/core_reset_window.txt
	grep -q 'FAIL .*STATUS read completed at pclk rise [56] after rst_n fell, past rise 4, with data 00001000' $(BAD)/core_reset_window/test-resets_part-core_sweep.log

# release 1.5's sequencer, whose pending frame start outlives FRAME_EN, against the run stalls
PENDING_SEQUENCER = $(BAD)/pending_start/rtl/sequencer.sv
PENDING_FIXED = start_pending <= !enter_copy && frame_enable && (start_pending || enable_rise);
PENDING_OLD = start_pending <= enter_copy ? 1'b0 : start_pending || enable_rise;
PENDING_RUN = +test=stalls,+seed=3
$(PENDING_SEQUENCER): rtl/sequencer.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F '$(PENDING_FIXED)' $<)" -eq 1
	sed 's/$(PENDING_FIXED)/$(subst ','"'"',$(PENDING_OLD))/' $< > $@
	test "$$(grep -c -F "$(PENDING_OLD)" $@)" -eq 1
	! cmp -s $< $@

bad-pending-start: $(PENDING_SEQUENCER)
	! { $(call bench_four_state,$(patsubst rtl/sequencer.sv,$(PENDING_SEQUENCER),$(call design_files,greenstone_tfm)),$(BAD)/pending_start,$(PENDING_RUN)) ; } > $(BAD)/pending_start.txt
	grep -q '^$(PENDING_RUN): FAIL' $(BAD)/pending_start.txt
	grep -q 'FAIL .*M2: trace read after FRAME_EN was set and cleared in a pass' $(BAD)/pending_start/test-stalls_seed-3.log

# the sequencer of a017b3d, which holds a closing pair whose second capture saw FRAME_EN fall and
# rise, against the run stalls
CLOSING_SEQUENCER = $(BAD)/closing_pair/rtl/sequencer.sv
CLOSING_FIXED = pass_held <= frame_enable && ((close && second_kept) || (pass_held && !launch));
CLOSING_OLD = pass_held <= frame_enable && (close || (pass_held && !launch));
$(CLOSING_SEQUENCER): rtl/sequencer.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F '$(CLOSING_FIXED)' $<)" -eq 1
	sed 's/$(CLOSING_FIXED)/$(subst &,\&,$(CLOSING_OLD))/' $< > $@
	test "$$(grep -c -F '$(CLOSING_OLD)' $@)" -eq 1

bad-closing-pair: $(CLOSING_SEQUENCER)
	! { $(call bench_four_state,$(patsubst rtl/sequencer.sv,$(CLOSING_SEQUENCER),$(call design_files,greenstone_tfm)),$(BAD)/closing_pair,$(PENDING_RUN)) ; } > $(BAD)/closing_pair.txt
	grep -q '^$(PENDING_RUN): FAIL' $(BAD)/closing_pair.txt
	grep -q "FAIL .*trace read in the readout after FRAME_EN was cleared and set in the closing pair's second capture did not complete" $(BAD)/closing_pair/test-stalls_seed-3.log

# the bank wrapper with A_BIST_EN raised only with the test's accesses, so that no idle edge lies
# beside its changes, against the SRAM models' rule
BIST_ENABLE_BANK = $(BAD)/bist_enable/rtl/sample_bank.sv
$(BIST_ENABLE_BANK): rtl/sample_bank.sv
	mkdir -p $(dir $@)
	test "$$(grep -c -F '.A_BIST_EN(bist_enable && !scan_en),' $<)" -eq 1
	sed 's/\.A_BIST_EN(bist_enable && !scan_en),/.A_BIST_EN(bist_access \&\& !scan_en),/' $< > $@
	test "$$(grep -c -F '.A_BIST_EN(bist_access && !scan_en),' $@)" -eq 1

bad-bist-enable: $(BIST_ENABLE_BANK)
	! { $(call bench_four_state,$(patsubst rtl/sample_bank.sv,$(BIST_ENABLE_BANK),$(call design_files,greenstone_tfm)),$(BAD)/bist_enable,+test=mbist) ; } > $(BAD)/bist_enable.txt
	grep -q '^+test=mbist: FAIL' $(BAD)/bist_enable.txt
	grep -q 'g_bank\[[0-9]*\].*A_BIST_EN rule: A_BIST_EN went 1 with A_MEN 0 A_BIST_MEN 0 at the edge before and 0 1' $(BAD)/bist_enable/test-mbist.log
	grep -q 'FAIL .*breaches of the A_BIST_EN rule at the SRAM pins' $(BAD)/bist_enable/test-mbist.log

# The top's netlist against RTL whose LANES register reads 3 must be found unequal (exit 1), not merely
# unproved. Against the sequencer above the checker gives no answer (exit 2) in its budget, because the
# difference lies thousands of cycles from the reset; the target then fails too, but shows no trace.
BAD_REGISTERS = $(BAD)/rtl/apb_regs.sv
$(BAD_REGISTERS): rtl/apb_regs.sv
	mkdir -p $(dir $@)
	sed 's/read_value\[2:0\] = 3.(LANES);/read_value[2:0] = 3'"'"'(LANES - 1);/' $< > $@
	! cmp -s $< $@

bad-equiv-greenstone_tfm: $(BAD_REGISTERS) build/greenstone_tfm/synth/greenstone_tfm.v
	rm -rf $(BAD)/equiv
	status=0; $(call top_equivalence,$(patsubst rtl/apb_regs.sv,$(BAD_REGISTERS),$(call design_files,greenstone_tfm)),$(BAD)/equiv) || status=$$?; \
	  test $$status -eq 1

# a 133 MHz configuration with a tighter scan budget of its own, and a layout closed at 120 MHz
.PHONY: bad-grades
bad-grades:
	mkdir -p $(BAD)/grades
	sed 's/^vars = { PERIOD = "7.5" }/&\n\n[[timing.port]]\nname = "scan_in"\nmodes = ["func"]\ninput_ns = [0.0, 0.5]/' \
	  signoff/greenstone_tfm-133mhz.toml > $(BAD)/grades/greenstone_tfm-133mhz.toml
	! python3 scripts/grade_configs.py --layout-period $(LAYOUT_PERIOD) signoff/greenstone_tfm.toml:$(BAD)/grades/greenstone_tfm-133mhz.toml > $(BAD)/grades.txt
	grep -q '^FAULT .*greenstone_tfm-133mhz.toml differs from signoff/greenstone_tfm.toml in timing$$' $(BAD)/grades.txt
	! python3 scripts/grade_configs.py --layout-period 8.333 $(GRADE_PAIRS) > $(BAD)/grades_layout.txt
	grep -q '^FAULT the layout closes the core clock at 8.333 ns, not at the faster grade.s 7.5 ns$$' $(BAD)/grades_layout.txt
