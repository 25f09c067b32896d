include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_PARTITION = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_TOP = RM_IHPSG13_1P_256x32_c2_bm_bist

# the flow's platform holds the views that sign-off reads; the kit adds the bank SRAM, which it lacks
sram_view = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1)$(3)) $(KIT)/sg13g2_sram/$(2)/$(1)$(3))
sram_lib = $(call sram_view,$(1),lib,_slow_1p08V_125C.lib)
sram_lef = $(call sram_view,$(1),lef,.lef)

STAGES = floorplan pdn place clock route eco
previous.pdn = floorplan
previous.place = pdn
previous.clock = place
previous.route = clock
previous.eco = route
stage_inputs.floorplan = flow/scan_swap.tcl flow/tfm_partition/pins.tcl flow/greenstone_tfm/pins.tcl
stage_inputs.place = flow/scan_stitch.tcl flow/spares.tcl flow/reset_tree.tcl flow/test_registers.tcl
flow_common = flow/run.tcl flow/lib.tcl flow/grade.tcl tools/tools.mk
# the period at which synthesis and layout close the core clock, the faster grade's
LAYOUT_PERIOD := $(shell sed -n 's/^set ::PERIOD //p' flow/grade.tcl)

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

export FLOW_HOME

.PHONY: all ci signoff check-floorplan
all: place-tfm_partition

# A stamp holds the hash of a step's inputs and is rewritten only when that changes, so a fresh
# checkout beside an older build/ reruns only the steps whose inputs differ.
stamp = $(shell mkdir -p $(dir $(1)) && sum=$$(cat $(2) | sha256sum) && { [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] || echo "$$sum" > $(1); })

stage_needs = $(if $(filter floorplan,$(2)),build/$(1)/synth/$(1).v,build/$(1)/$(previous.$(2)).odb)

# one stage of one block: $(call stage_rules,BLOCK,STAGE)
define stage_rules
$$(call stamp,build/$(1)/stamps/$(2),$(flow_common) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl constraints/$(1).func.sdc $(wildcard constraints/$(1).flow.sdc) $(stage_inputs.$(2)) $(block_inputs.$(1)))
build/$(1)/$(2).odb: build/$(1)/stamps/$(2) $(call stage_needs,$(1),$(2))
	mkdir -p build/$(1)/reports build/$(1)/logs
	$$(call pnr,$(1),$(2),build/$(1)/logs/$(2).log)
	! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' build/$(1)/logs/$(2).log

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef

# a routed DEF streamed with the layouts of its cells and blocks: $(call merge_gds,DEF,LEFS,LAYOUTS,TOP,GDS,LOG)
merge_gds = klayout -zz -rd design_def=$(1) -rd lefs="$(2)" -rd layouts="$(3)" -rd layer_map=$(PLATFORM)/sg13g2.map \
  -rd top=$(4) -rd out=$(CURDIR)/$(5) -r flow/gds.py > $(6) 2>&1

# parasitics of a routed DEF as sign-off extracts them: $(call extract,LEFS,DEF,SPEF,LOG)
extract = EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(4) 2>&1

# hand-off views of one block, each timing view in a session of its own: $(call view_rules,BLOCK,GDS_FILES)
define view_rules
$$(call stamp,build/$(1)/stamps/views,$(flow_common) flow/$(1)/setup.tcl flow/views.tcl flow/extract.tcl flow/gds.py constraints/$(1).func.sdc)
build/$(1)/final/$(1).def: build/$(1)/stamps/views build/$(1)/eco.odb
	mkdir -p build/$(1)/final build/$(1)/logs
	grep -v set_driving_cell constraints/$(1).func.sdc > build/$(1)/final/$(1).views.sdc
	$$(call pnr,$(1),views,build/$(1)/logs/views.log)
	$$(call extract,$$($(1)_lefs),build/$(1)/final/$(1).def,build/$(1)/final/$(1).spef,build/$(1)/logs/extract.log)
	$(foreach corner,slow typ fast,CORNER=$(corner) $$(call pnr,$(1),views,build/$(1)/logs/views_$(corner).log)
	)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def
	$$(call merge_gds,build/$(1)/final/$(1).def,$$($(1)_lefs),$(2),$(1),$$@,build/$(1)/logs/gds.log)

.PHONY: views-$(1)
views-$(1): build/$(1)/final/$(1).gds
endef

# synthesis of one block: $(call synth_rules,BLOCK,MACROS,BLACKBOXES,RESETS)
define synth_rules
$$(call stamp,build/$(1)/stamps/synth,$(call design_files,$(1)) designs/$(1).json tools/synth.tcl constraints/$(1).func.sdc flow/grade.tcl tools/tools.mk)
build/$(1)/synth/$(1).v: build/$(1)/stamps/synth
	mkdir -p build/$(1)/synth
	$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).func.sdc,$(call design_files,$(1)),$(2),$(3),$(4),$(LAYOUT_PERIOD))
	python3 scripts/cell_counts.py build/$(1)/synth/$(1).v $(CELL_LIB) > build/$(1)/synth/counts.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef

$(eval $(call synth_rules,tfm_partition,{$(call sram_lib,$(SRAM_PARTITION)) $(call sram_lef,$(SRAM_PARTITION))},,rst_n))
$(foreach stage,$(STAGES),$(eval $(call stage_rules,tfm_partition,$(stage))))
tfm_partition_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_PARTITION))
$(eval $(call view_rules,tfm_partition,$(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(SRAM_PARTITION).gds))

# The top takes the partition as a black box until its views exist; sign-off reads them.
$(eval $(call synth_rules,greenstone_tfm,{$(call sram_lib,$(SRAM_TOP)) $(call sram_lef,$(SRAM_TOP))},tfm_partition,rst_n presetn))

# equivalence of the placed partition with its RTL, in functional mode
build/tfm_partition/equiv/passed: build/tfm_partition/place.odb
	rm -rf build/tfm_partition/equiv
	$(call equivalence,tfm_partition,build/tfm_partition/place.v,build/tfm_partition/equiv,$(call design_files,tfm_partition),$(CELL_LIB) $(call sram_lib,$(SRAM_PARTITION)),clk,scan_en=0 test_mode=0,scan_out)
	touch $@

.PHONY: equiv-tfm_partition
equiv-tfm_partition: build/tfm_partition/equiv/passed

# equivalence of the top's synthesized netlist with its RTL, the partitions and SRAMs compared at their pins:
# $(call top_equivalence,RTL_FILES,OUT)
top_equivalence = $(call equivalence,greenstone_tfm,build/greenstone_tfm/synth/greenstone_tfm.v,$(2),$(1),$(CELL_LIB) $(call sram_lib,$(SRAM_TOP)),clk pclk,,,tfm_partition,build/greenstone_tfm/synth/stages,rst_n=0 presetn=0)

build/greenstone_tfm/equiv/passed: build/greenstone_tfm/synth/greenstone_tfm.v
	rm -rf build/greenstone_tfm/equiv
	$(call top_equivalence,$(call design_files,greenstone_tfm),build/greenstone_tfm/equiv)
	touch $@

.PHONY: equiv-greenstone_tfm
equiv-greenstone_tfm: build/greenstone_tfm/equiv/passed

# sign-off's early checks of constraints and taps, on the placed partition and the top's netlist
.PHONY: early-tfm_partition early-greenstone_tfm
early-tfm_partition: build/tfm_partition/place.odb
	signoff run signoff/tfm_partition.toml --early build/tfm_partition/place.def -j $(THREADS)

early-greenstone_tfm: build/greenstone_tfm/synth/greenstone_tfm.v
	signoff run signoff/greenstone_tfm.toml --early build/greenstone_tfm/synth/greenstone_tfm.v -j $(THREADS)

# floorplan and scan targets of the placed partition, and a bad floorplan that must fail them
check-floorplan: build/tfm_partition/place.odb
	python3 scripts/check_floorplan.py build/tfm_partition/place.def --floorplan build/tfm_partition/floorplan.def
	python3 scripts/check_floorplan.py tests/cases/partition_bad_floorplan.def > build/tfm_partition/reports/bad_floorplan.txt || true
	grep -q 'FAULT SRAM u_accumulator.u_sram is FS' build/tfm_partition/reports/bad_floorplan.txt
	grep -q 'FAULT pin out_valid .* is not on the north edge' build/tfm_partition/reports/bad_floorplan.txt
	grep -q 'FAULT u_ctrl.stray lies in the keep-out' build/tfm_partition/reports/bad_floorplan.txt
	grep -q 'floorplan and scan: fail' build/tfm_partition/reports/bad_floorplan.txt

# sign-off runs of the bench, one for each configuration, each into a folder of its own because a
# run empties its folder first
BENCHES = bench bench-133mhz
config.bench = signoff/greenstone_tfm.toml
checks.bench = lock,design,bench,coverage,mutants
# the 133 MHz grade's design description and the bench at 7.5 ns; coverage and mutants are the same RTL's
config.bench-133mhz = signoff/greenstone_tfm-133mhz.toml
checks.bench-133mhz = lock,design,bench

.PHONY: $(BENCHES)
$(BENCHES):
	signoff run $(config.$@) --only $(checks.$@) -j $(THREADS) --out build/ci/$@

CI_CHECKS = check-grades check-bench-four-state check-bench-pclk check-survivors place-tfm_partition equiv-tfm_partition equiv-greenstone_tfm early-tfm_partition \
  early-greenstone_tfm check-floorplan
CI_STEPS = $(BENCHES) $(CI_CHECKS)

# CI runs each bench and the chain of the other steps side by side, so that together they hold the
# machine's 15 cores. The full bench needs about 10 cores to build its three simulations at once. At
# 4 they were built one after another, in 15 minutes instead of 5. The grade's bench builds one.
threads.bench = 10
threads.bench-133mhz = 2
CHECK_THREADS = 3

# one step into its own log, with its outcome beside it: $(call ci_step,STEP,THREADS), one shell command
ci_step = { start=$$(date +%s); \
  if $(MAKE) --no-print-directory THREADS=$(2) $(1) > build/ci/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  echo $$result > build/ci/$(1).result; echo "ci: $(1) $$result in $$(($$(date +%s) - start)) s"; }

.PHONY: ci
ci:
	@mkdir -p build/ci && rm -f build/ci/*.log build/ci/*.result
	@$(foreach bench,$(BENCHES),$(call ci_step,$(bench),$(threads.$(bench))) &) \
	{ for step in $(CI_CHECKS); do $(call ci_step,$$step,$(CHECK_THREADS)); done; } & \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.result 2> /dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo; echo "ci: $$step failed, build/ci/$$step.log:"; cat build/ci/$$step.log; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
include flow/greenstone_tfm.mk

# layout pictures for the documents
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_PARTITION))

.PHONY: pictures
pictures: build/tfm_partition/place.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=build/tfm_partition/place.def \
	  PICTURE=$(CURDIR)/doc/images/tfm_partition_placed.png openroad -exit -no_splash flow/picture.tcl > build/tfm_partition/logs/picture.log 2>&1

# sign-off of each level from its hand-off views, at both grades, then the project's own checks;
# the target fails when a configuration or a check fails, after every one has run. The two
# grades of a level run side by side, each on half the threads, the partition's first, since
# the top's levels check reads the partition's report of its own grade. SIGNOFF_FLAGS = --record
# renews runs/signoff.csv after a change that moves the figures.
CONFIGS.tfm_partition = tfm_partition tfm_partition-133mhz
CONFIGS.greenstone_tfm = greenstone_tfm greenstone_tfm-133mhz
HALF_THREADS = $(shell expr \( $(THREADS) + 1 \) / 2)

.PHONY: signoff signoff-checks $(foreach config,$(CONFIGS.tfm_partition) $(CONFIGS.greenstone_tfm),signoff-$(config))
signoff:
	@status=0; \
	for level in tfm_partition greenstone_tfm; do \
	  $(MAKE) --no-print-directory views-$$level || { status=1; echo "signoff: the views of $$level failed"; }; \
	  $(MAKE) --no-print-directory -j 2 -k THREADS=$(HALF_THREADS) signoff-$$level signoff-$$level-133mhz || { status=1; echo "signoff: $$level failed"; }; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || { status=1; echo "signoff: signoff-checks failed"; }; \
	exit $$status

signoff-checks:
	@status=0; \
	for step in checks-tfm_partition checks-greenstone_tfm lockstep check-scripts-fail; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

$(foreach config,$(CONFIGS.tfm_partition),signoff-$(config)): signoff-%: views-tfm_partition
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	python3 scripts/check_floorplan.py build/tfm_partition/place.def --floorplan build/tfm_partition/floorplan.def

# The top's levels check reads the partition's report of the same grade, which make signoff
# writes first. As a prerequisite, the partition's run was made a second time inside the top's target.
$(foreach config,$(CONFIGS.greenstone_tfm),signoff-$(config)): signoff-%: build/greenstone_tfm/final/greenstone_tfm.gds
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the project's own checks
include scripts/checks.mk
include scripts/power.mk
include flow/handoff.mk
include tests/lockstep/lockstep.mk
