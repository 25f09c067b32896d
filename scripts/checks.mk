# the project's own checks of what sign-off does not measure, each with a report in build/checks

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

# environment of a flat session: $(call flat_env,BLOCK,CORNER)
flat_env = FLAT_LEVELS="$(levels.$(1))" \
  FLAT_NETLISTS="$(foreach level,$(levels.$(1)),$(call level_netlist,$(level)))" \
  FLAT_SPEFS="$(foreach level,$(levels.$(1)),$(call level_spef,$(level),$(corner.$(2))))" \
  FLAT_LIBS="$(call corner_libs,$(2))" FLAT_SDC=constraints/$(1).func.sdc CHECK_CORNER=$(2)

# insertion delay and skew; the window holds at the top's clock ports only, and at the fast corner
# it is reported without failing unless FAST_WINDOW=1
INSERTION_WINDOW = 4.4 5.1
INSERTION_SKEW = 0.7
FAST_WINDOW ?= 0
window.greenstone_tfm = $(INSERTION_WINDOW)
window_judged.slow = 1
window_judged.fast = $(FAST_WINDOW)

# $(call insertion_delay,BLOCK,CORNER,REPORT)
insertion_delay = $(call flat_env,$(1),$(2)) CHECK_REPORT=$(3) CHECK_SKEW=$(INSERTION_SKEW) \
  CHECK_WINDOW="$(window.$(1))" CHECK_WINDOW_JUDGED=$(window_judged.$(2)) \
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

# flat timing of the partition ports beside their budgets; the block alone first, then the top flat
FLAT_BLOCK = greenstone_tfm
flat_part = $(word 2,$(levels.$(FLAT_BLOCK)))

# $(call flat_timing,CORNER,REPORT,WORDS)
flat_timing = $(call flat_env,$(flat_part),$(1)) CHECK_STEP=budget CHECK_SLACKS=$(2:.txt=.alone.tsv) CHECK_REPORT=$(2) \
    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(2:.txt=.alone.log) 2>&1 && \
  $(call flat_env,$(FLAT_BLOCK),$(1)) CHECK_STEP=flat CHECK_SLACKS=$(2:.txt=.alone.tsv) CHECK_REPORT=$(2) \
    CHECK_BUDGETS=signoff/$(flat_part).toml $(3) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(2:.txt=.log) 2>&1

.PHONY: check-flat-timing flat-timing-slow flat-timing-fast
check-flat-timing:
	status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; \
	done; \
	exit $$status

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(CHECKS)
	$(call flat_timing,$*,$(CHECKS)/flat_timing_$*.txt) || { cat $(CHECKS)/flat_timing_$*.txt; exit 1; }
	cat $(CHECKS)/flat_timing_$*.txt

# Until the top is routed, a trial links its synthesized netlist without parasitics to the routed
# partitions. It fails whatever it finds, but shows the report on what exists.
.PHONY: flat-timing-trial
flat-timing-trial:
	mkdir -p $(CHECKS)
	$(call flat_timing,slow,$(CHECKS)/flat_timing_trial.txt,CHECK_TRIAL=1 \
	  FLAT_NETLISTS="build/$(FLAT_BLOCK)/synth/$(FLAT_BLOCK).v $(call level_netlist,$(flat_part))" \
	  FLAT_SPEFS="- $(call level_spef,$(flat_part),$(corner.slow))") || { cat $(CHECKS)/flat_timing_trial.txt; exit 1; }

# TopMetal2 spacing of the kit's rule TM2.bR, on each level's GDS; the top carries its power there.
# The checks name no layout file as a prerequisite, so that they never start the flow.
PYTHON ?= python3
tm2_require.greenstone_tfm = --require-shapes

define tm2_rules
.PHONY: check-tm2-$(1)
check-tm2-$(1):
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/tm2_spacing.py build/$(1)/final/$(1).gds $(tm2_require.$(1)) --report $(CHECKS)/tm2_spacing_$(1).txt 2> $(CHECKS)/tm2_spacing_$(1).log
endef
$(foreach block,tfm_partition greenstone_tfm,$(eval $(call tm2_rules,$(block))))

# the top's power grid alone, as soon as it is built
.PHONY: tm2-grid-greenstone_tfm
tm2-grid-greenstone_tfm:
	mkdir -p $(CHECKS)
	test -f build/greenstone_tfm/pdn.odb
	LAYOUT_ODB=build/greenstone_tfm/pdn.odb LAYOUT_DEF=$(CHECKS)/greenstone_tfm_pdn.def $(call pnr_script,scripts/layout_def.tcl,$(CHECKS)/greenstone_tfm_pdn.log)
	$(PYTHON) scripts/tm2_spacing.py $(CHECKS)/greenstone_tfm_pdn.def --lef $(PLATFORM)/lef/sg13g2_tech.lef --require-shapes \
	  --report $(CHECKS)/tm2_spacing_greenstone_tfm_grid.txt 2> $(CHECKS)/tm2_spacing_greenstone_tfm_grid.log

# floorplan targets of the top: channels between the partitions, macro orientations, pin edges,
# layers and, once stitched, its chains; on the placed top, or its floorplan until then
top_floorplan = $(firstword $(wildcard build/greenstone_tfm/place.def) build/greenstone_tfm/floorplan.def)

.PHONY: check-floorplan-top
check-floorplan-top:
	mkdir -p $(CHECKS)
	python3 scripts/check_floorplan.py $(top_floorplan) --level top > $(CHECKS)/floorplan_greenstone_tfm.txt 2>&1 || \
	  { cat $(CHECKS)/floorplan_greenstone_tfm.txt; exit 1; }
	cat $(CHECKS)/floorplan_greenstone_tfm.txt
