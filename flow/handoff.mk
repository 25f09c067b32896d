# hand-off views of both levels, the tables that integration reads, and the README's picture

HANDOFF = build/handoff
HANDOFF_LEVELS = tfm_partition greenstone_tfm
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Each level is handed off from the release it was laid out in and the ECOs on it since; release 2.0
# lays out both levels anew with the memory test, at the 133 MHz grade's period, with no ECO on either.
HANDOFF_RELEASE = 2.0
release.tfm_partition = 2.0
release.greenstone_tfm = 2.0
eco.tfm_partition =
eco.greenstone_tfm =
views.tfm_partition = build/tfm_partition
views.greenstone_tfm = build/greenstone_tfm
database.tfm_partition = build/tfm_partition/eco.odb
database.greenstone_tfm = build/greenstone_tfm/eco.odb

cells.slow = slow_1p08V_125C
cells.typ = typ_1p20V_25C
cells.fast = fast_1p32V_m40C
memory.slow = slow_1p08V_125C
memory.typ = typ_1p20V_25C
memory.fast = fast_1p32V_m55C

# The platform's extraction rules hold a single nominal model, so each corner's parasitics scale
# its capacitance by the flow's wire_cap_scale: $(call capacitance,CORNER)
capacitance = $(shell sed -n 's/^set wire_cap_scale {.*\<$(1) \([0-9.]*\).*}$$/\1/p' flow/lib.tcl)

# libraries of one level at one corner: $(call handoff_libs,BLOCK,CORNER)
handoff_libs.tfm_partition = $(call sram_view,$(SRAM_PARTITION),lib,_$(memory.$(1)).lib)
handoff_libs.greenstone_tfm = $(call sram_view,$(SRAM_TOP),lib,_$(memory.$(1)).lib) build/tfm_partition/final/tfm_partition_$(1).lib
handoff_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(cells.$(2)).lib $(call handoff_libs.$(1),$(2))

handoff_env = BLOCK=$(1) HANDOFF_DB=$(database.$(1)) $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))" \
  HANDOFF_SPEF_$(corner)=$(views.$(1))/final/$(1)_$(corner).spef)

# Every view but the constraints serves both grades. The 120 MHz constraints keep the names of
# release 1.3, and another grade's carry its name: $(call handoff_sdc,BLOCK,MODE,GRADE)
grade_tag = $(if $(grade_period.$(1)),_$(1))
handoff_sdc = $(views.$(1))/final/$(1)_$(2)$(call grade_tag,$(3)).sdc

# one level's parasitics per corner: $(call handoff_rules,BLOCK)
define handoff_rules
$$(call stamp,$(views.$(1))/stamps/handoff,flow/handoff.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc))

$(foreach corner,$(HANDOFF_CORNERS),$(views.$(1))/final/$(1)_$(corner).spef): $(views.$(1))/final/$(1)_%.spef: $(views.$(1))/final/$(1).def
	test -n "$$(call capacitance,$$*)" || { echo "flow/lib.tcl gives no capacitance scale for $$*"; exit 1; }
	sed '1,20s/^\*C_UNIT .*/*C_UNIT $$(call capacitance,$$*) PF/' $(views.$(1))/final/$(1).spef > $$@.part
	grep -q '^\*C_UNIT $$(call capacitance,$$*) PF$$$$' $$@.part
	mv $$@.part $$@
endef
$(foreach block,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(block))))

# One level's constraints of one mode at one grade, read at the grade's period. A written functional
# SDC must carry that period on clk, since an SDC that misses PERIOD silently takes 8.333 ns.
# $(call handoff_sdc_rules,BLOCK,MODE,GRADE)
define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2),$(3)): $(views.$(1))/stamps/handoff \
  $(foreach corner,$(HANDOFF_CORNERS),$(views.$(1))/final/$(1)_$(corner).spef) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner)))
	$(call handoff_env,$(1)) HANDOFF_VIEW=constraints HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_PERIOD=$(grade_period.$(3)) HANDOFF_OUT=$$@.part $$(call pnr_script,flow/handoff.tcl,$(views.$(1))/logs/handoff_$(2)$(call grade_tag,$(3)).log)
	$(if $(and $(filter func,$(2)),$(grade_period.$(3))),grep -q '^create_clock -name clk -period $(shell printf %.4f $(grade_period.$(3))) ' $$@.part)
	mv $$@.part $$@
endef
$(foreach block,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES), \
  $(eval $(call handoff_sdc_rules,$(block),$(mode),$(grade))))))

# the top's timing views, one corner a session, from the constraints without driving cells that the views stage wrote
top_views = $(views.greenstone_tfm)
top_timing_views = $(foreach corner,$(HANDOFF_CORNERS),$(top_views)/final/greenstone_tfm_$(corner).lib)
$(top_timing_views): $(top_views)/final/greenstone_tfm_%.lib: $(top_views)/stamps/handoff \
  $(top_views)/final/greenstone_tfm_%.spef build/tfm_partition/final/tfm_partition_%.lib
	$(call handoff_env,greenstone_tfm) HANDOFF_VIEW=timing HANDOFF_CORNERS=$* HANDOFF_SDC=$(top_views)/final/greenstone_tfm.views.sdc \
	  HANDOFF_OUT=$@ $(call pnr_script,flow/handoff.tcl,$(top_views)/logs/handoff_$*.log)

# the manifest: LEVEL:VIEW:CORNER_OR_MODE:GRADES:FILE, the grades separated by commas
all_grades := $(shell echo $(GRADES) | tr ' ' ,)
handoff_views = $(foreach block,$(HANDOFF_LEVELS), \
  $(block):gds::$(all_grades):$(views.$(block))/final/$(block).gds \
  $(block):lef::$(all_grades):$(views.$(block))/final/$(block).lef \
  $(block):netlist::$(all_grades):$(views.$(block))/final/$(block).v \
  $(block):def::$(all_grades):$(views.$(block))/final/$(block).def \
  $(block):database::$(all_grades):$(database.$(block)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(block):liberty:$(corner):$(all_grades):$(views.$(block))/final/$(block)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(block):spef:$(corner):$(all_grades):$(views.$(block))/final/$(block)_$(corner).spef) \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(block):sdc:$(mode):$(grade):$(call handoff_sdc,$(block),$(mode),$(grade)))))
handoff_files = $(foreach view,$(handoff_views),$(lastword $(subst :, ,$(view))))
handoff_sources = $(foreach block,$(HANDOFF_LEVELS),--source $(block)=$(release.$(block)):$(eco.$(block)))

$(HANDOFF)/manifest.csv: $(handoff_files) scripts/handoff_manifest.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff_manifest.py --out $@ --release $(HANDOFF_RELEASE) --grades $(all_grades) $(handoff_sources) $(handoff_views)

.PHONY: handoff
handoff: views-tfm_partition views-greenstone_tfm $(HANDOFF)/manifest.csv
	cat $(HANDOFF)/manifest.csv

# a level whose 133 MHz grade has no shift constraints, beside an empty LEF and constraints of a
# grade that the hand-off does not make
MANIFEST_BAD = $(BAD)/handoff
BAD_CASES += handoff-manifest
.PHONY: bad-handoff-manifest
bad-handoff-manifest:
	rm -rf $(MANIFEST_BAD)
	mkdir -p $(MANIFEST_BAD)
	for view in block.gds block_func.sdc block_func_133mhz.sdc block_shift.sdc block_shift_150mhz.sdc; do \
	  echo $$view > $(MANIFEST_BAD)/$$view; done
	touch $(MANIFEST_BAD)/block.lef
	! python3 scripts/handoff_manifest.py --out $(MANIFEST_BAD)/manifest.csv --release 1.5 --grades 120mhz,133mhz --source block=1.4: \
	  block:gds::120mhz,133mhz:$(MANIFEST_BAD)/block.gds block:lef::120mhz,133mhz:$(MANIFEST_BAD)/block.lef \
	  block:sdc:func:120mhz:$(MANIFEST_BAD)/block_func.sdc block:sdc:func:133mhz:$(MANIFEST_BAD)/block_func_133mhz.sdc \
	  block:sdc:shift:120mhz:$(MANIFEST_BAD)/block_shift.sdc block:sdc:shift:150mhz:$(MANIFEST_BAD)/block_shift_150mhz.sdc \
	  2> $(MANIFEST_BAD)/faults.txt
	test ! -e $(MANIFEST_BAD)/manifest.csv
	test "$$(grep -c '^FAULT' $(MANIFEST_BAD)/faults.txt)" -eq 3
	grep -q '^FAULT $(MANIFEST_BAD)/block.lef is missing or empty$$' $(MANIFEST_BAD)/faults.txt
	grep -q '^FAULT $(MANIFEST_BAD)/block_shift_150mhz.sdc serves 150mhz, not a grade of the hand-off$$' $(MANIFEST_BAD)/faults.txt
	grep -q '^FAULT block has no sdc view for shift at 133mhz$$' $(MANIFEST_BAD)/faults.txt

# pin tables of both levels, from their final DEFs
pin_tables = $(foreach block,$(HANDOFF_LEVELS),doc/pins_$(block).rst)

.PHONY: pins $(foreach block,$(HANDOFF_LEVELS),check-pins-$(block))
pins: $(pin_tables)

define pin_rules
doc/pins_$(1).rst: build/$(1)/final/$(1).def scripts/pin_table.py
	python3 scripts/pin_table.py $$< --level $(1) --out $$@
endef
$(foreach block,$(HANDOFF_LEVELS),$(eval $(call pin_rules,$(block))))

$(foreach block,$(HANDOFF_LEVELS),check-pins-$(block)): check-pins-%:
	mkdir -p $(CHECKS)
	python3 scripts/pin_table.py build/$*/final/$*.def --level $* > $(CHECKS)/pins_$*.txt || { cat $(CHECKS)/pins_$*.txt; exit 1; }
	cat $(CHECKS)/pins_$*.txt

checks.tfm_partition += check-pins-tfm_partition
checks.greenstone_tfm += check-pins-greenstone_tfm

# an image pin on the south edge
BAD_CASES += pins
.PHONY: bad-pins
bad-pins:
	mkdir -p $(BAD)
	! python3 scripts/pin_table.py tests/cases/top_bad_floorplan.def --level greenstone_tfm > $(BAD)/pins.txt
	grep -q 'FAULT pin img_valid .* is not on the north edge of the image stream' $(BAD)/pins.txt

# The partition's port budgets beside their flat slacks at both corners of every grade. The flat runs
# also fail on the top's own misses, so their exit status is set aside. The table fails where the rule
# is broken or a run did not report.
flat_reports = $(foreach grade,$(GRADES),$(foreach corner,slow fast,--report $(corner)=$(CHECKS)/flat_timing_$(corner)$(call grade_tag,$(grade)).txt))

.PHONY: port-budgets
port-budgets:
	-$(MAKE) --no-print-directory check-flat-timing
	python3 scripts/port_budgets.py $(flat_reports) --out doc/port_budgets.rst

# The flat timing case whose input meets its budget alone and fails flat, and the same report as the
# fast corner of a faster grade, which leaves the first grade without its fast corner.
BAD_CASES += port-budgets
.PHONY: bad-port-budgets
bad-port-budgets: bad-flat-timing
	! python3 scripts/port_budgets.py --report slow=$(BAD)/flat_timing.txt --out $(BAD)/port_budgets.rst > $(BAD)/port_budgets.txt
	grep -q '^FAULT din: 1 path meets its budget alone and fails flat at the slow corner at 120 MHz$$' $(BAD)/port_budgets.txt
	sed -e 's/^\(flat timing, .*\), slow corner$$/\1, fast corner/' -e 's/^clock periods: clk 8.333 ns$$/clock periods: clk 7.500 ns/' \
	  $(BAD)/flat_timing.txt > $(BAD)/flat_timing_fast_133mhz.txt
	test "$$(diff $(BAD)/flat_timing.txt $(BAD)/flat_timing_fast_133mhz.txt | grep -c '^>')" -eq 2
	cp $(BAD)/flat_timing.ports.tsv $(BAD)/flat_timing_fast_133mhz.ports.tsv
	! python3 scripts/port_budgets.py --report slow=$(BAD)/flat_timing.txt --report fast=$(BAD)/flat_timing_fast_133mhz.txt \
	  --out $(BAD)/port_budgets.rst > $(BAD)/port_budgets_grades.txt
	grep -q '^FAULT the 120 MHz grade has no fast corner report$$' $(BAD)/port_budgets_grades.txt
	grep -q '^FAULT the 133 MHz grade has no slow corner report$$' $(BAD)/port_budgets_grades.txt

# The README's picture: the routed top without wires, supply straps or pins, its cells coloured by band.
# An error in a script leaves openroad's window open, so the run has a time limit.
picture_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_TOP)) \
  $(call sram_lef,$(SRAM_PARTITION)) $(PARTITION_LEF)

.PHONY: picture-bands
picture-bands: doc/images/greenstone_tfm_bands.png

doc/images/greenstone_tfm_bands.png: build/greenstone_tfm/final/greenstone_tfm.def build/tfm_partition/final/tfm_partition.def \
  flow/band_picture.tcl
	mkdir -p doc/images build/greenstone_tfm/logs
	rm -f build/greenstone_tfm/final/bands.png
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=900 PICTURE=build/greenstone_tfm/final/bands.png PICTURE_DEF=$< \
	  PICTURE_PARTITION_DEF=build/tfm_partition/final/tfm_partition.def PICTURE_LEFS="$(picture_lefs)" \
	  timeout 600 openroad -gui -no_splash flow/band_picture.tcl > build/greenstone_tfm/logs/picture_bands.log 2>&1
	convert build/greenstone_tfm/final/bands.png -colors 32 -set comment "generated by flow/band_picture.tcl (make picture-bands)" \
	  -define png:exclude-chunks=date,time PNG8:$@
