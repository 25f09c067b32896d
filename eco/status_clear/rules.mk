# status_clear: metal-only ECO of the STATUS clear on the routed top of release 1.1

STATUS_CLEAR = build/status_clear
status_clear_files = $(patsubst %,$(STATUS_CLEAR)/src/%,$(call design_files,greenstone_tfm))

# the patched RTL and testbench, in a copy of the committed files
$(call stamp,$(STATUS_CLEAR)/stamps/src,eco/status_clear/rtl.patch eco/status_clear/tb.patch $(call design_files,greenstone_tfm) tb/greenstone_tfm_tb.sv)
$(STATUS_CLEAR)/src/patched: $(STATUS_CLEAR)/stamps/src
	rm -rf $(STATUS_CLEAR)/src
	mkdir -p $(STATUS_CLEAR)/src
	cp -r rtl tb $(STATUS_CLEAR)/src/
	patch -d $(STATUS_CLEAR)/src -p1 --no-backup-if-mismatch < eco/status_clear/rtl.patch
	patch -d $(STATUS_CLEAR)/src -p1 --no-backup-if-mismatch < eco/status_clear/tb.patch
	touch $@

# the patched RTL synthesized, which sign-off's equivalence compares the ECO netlist with
$(call stamp,$(STATUS_CLEAR)/stamps/synth,eco/status_clear/rtl.patch $(call design_files,greenstone_tfm) tools/synth.tcl constraints/greenstone_tfm.func.sdc tools/tools.mk)
$(STATUS_CLEAR)/synth/greenstone_tfm.v: $(STATUS_CLEAR)/stamps/synth $(STATUS_CLEAR)/src/patched
	mkdir -p $(STATUS_CLEAR)/synth
	$(call synthesize,greenstone_tfm,$(STATUS_CLEAR)/synth,constraints/greenstone_tfm.func.sdc,$(status_clear_files),{$(call sram_lib,$(SRAM_TOP)) $(call sram_lef,$(SRAM_TOP))},tfm_partition,rst_n presetn)

# the ECO on the release's routed database, and its views
$(call stamp,$(STATUS_CLEAR)/stamps/layout,eco/status_clear/layout.tcl $(flow_common) flow/greenstone_tfm/setup.tcl $(block_inputs.greenstone_tfm))
$(STATUS_CLEAR)/final/greenstone_tfm.def: $(STATUS_CLEAR)/stamps/layout build/greenstone_tfm/eco.odb $(partition_views)
	mkdir -p $(STATUS_CLEAR)/final $(STATUS_CLEAR)/logs
	ECO_BUILD=$(STATUS_CLEAR) PNR_HOOKS=tools/pnr_hooks.tcl PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) \
	  PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) $(call pnr_script,eco/status_clear/layout.tcl,$(STATUS_CLEAR)/logs/layout.log)
	grep -v set_driving_cell constraints/greenstone_tfm.func.sdc > $(STATUS_CLEAR)/final/greenstone_tfm.views.sdc
	$(call extract,$(top_lefs),$@,$(STATUS_CLEAR)/final/greenstone_tfm.spef,$(STATUS_CLEAR)/logs/extract.log)

$(STATUS_CLEAR)/final/greenstone_tfm.gds: $(STATUS_CLEAR)/final/greenstone_tfm.def build/tfm_partition/final/tfm_partition.gds
	$(call merge_gds,$<,$(top_lefs),$(top_layouts),greenstone_tfm,$@,$(STATUS_CLEAR)/logs/gds.log)

.PHONY: status_clear layout-status_clear signoff-status_clear
layout-status_clear: $(STATUS_CLEAR)/final/greenstone_tfm.gds
status_clear: layout-status_clear $(STATUS_CLEAR)/synth/greenstone_tfm.v

signoff-status_clear: status_clear
	signoff run signoff/greenstone_tfm_status_clear.toml -j $(THREADS)

# the project's checks on the ECO's layout, read from its sign-off run, in a folder of their own
STATUS_CLEAR_LEVEL = greenstone_tfm-status_clear
STATUS_CLEAR_CHECKS = build/checks/status_clear
levels.$(STATUS_CLEAR_LEVEL) = $(STATUS_CLEAR_LEVEL) tfm_partition
design.$(STATUS_CLEAR_LEVEL) = greenstone_tfm
window.$(STATUS_CLEAR_LEVEL) = $(INSERTION_WINDOW)
final_gds.$(STATUS_CLEAR_LEVEL) = $(STATUS_CLEAR)/final/greenstone_tfm.gds
$(eval $(call insertion_rules,$(STATUS_CLEAR_LEVEL)))
$(eval $(call tm2_rules,$(STATUS_CLEAR_LEVEL)))

# The scan check runs the release's chains, since the ECO stitches nothing: the spare flop has no scan input.
checks.$(STATUS_CLEAR_LEVEL) = check-insertion-$(STATUS_CLEAR_LEVEL) check-flat-timing check-tm2-$(STATUS_CLEAR_LEVEL) \
  check-power-sources-greenstone_tfm check-scan-$(STATUS_CLEAR_LEVEL) check-spares-greenstone_tfm check-bench-four-state-status_clear

.PHONY: checks-status_clear check-bench-four-state-status_clear
checks-status_clear:
	@$(MAKE) --no-print-directory checks-$(STATUS_CLEAR_LEVEL) CHECKS=$(STATUS_CLEAR_CHECKS) FLAT_BLOCK=$(STATUS_CLEAR_LEVEL) \
	  SOURCES_DEF=$(STATUS_CLEAR)/final/greenstone_tfm.def SPARES_DEF=$(STATUS_CLEAR)/final/greenstone_tfm.def \
	  SPARES_USED=$(STATUS_CLEAR)/reports/spares_used.csv

# every bench run of the ECO's design in the four-state simulator
STATUS_CLEAR_RUNS = $(call bench_runs,greenstone_tfm_status_clear)

check-bench-four-state-status_clear: $(STATUS_CLEAR)/src/patched
	@$(call bench_four_state,$(status_clear_files),$(CHECKS)/bench,$(STATUS_CLEAR_RUNS),$(STATUS_CLEAR)/src/tb/greenstone_tfm_tb.sv)

# the ECO's sign-off bench in CI runs on the patched copy
bench-status_clear: $(STATUS_CLEAR)/src/patched

# the ECO's run on the release RTL, where reads after a clear return cleared bits
comma = ,
BAD_CASES += status-clear
.PHONY: bad-status-clear
bad-status-clear: $(STATUS_CLEAR)/src/patched
	! { $(call bench_four_state,$(call design_files,greenstone_tfm),$(BAD)/status_clear,+test=registers$(comma)+status_clear,$(STATUS_CLEAR)/src/tb/greenstone_tfm_tb.sv) ; } > $(BAD)/status_clear.txt
	grep -q '^+test=registers,+status_clear: FAIL' $(BAD)/status_clear.txt
	grep -E 'status_clear: [1-9][0-9]* of [0-9]+ reads returned a cleared bit' $(BAD)/status_clear/test-registers_status_clear.log

# the ECO's layout without its list of used spares, whose wired spares then fail the spare check
BAD_CASES += spares-status_clear
.PHONY: bad-spares-status_clear
bad-spares-status_clear:
	mkdir -p $(BAD)
	! python3 scripts/spares.py $(STATUS_CLEAR)/final/greenstone_tfm.def > $(BAD)/spares_status_clear.txt
	grep -q 'FAULT output spare_[0-9]*_flop/Q is connected to net u_apb_regs.snapshot_fresh' $(BAD)/spares_status_clear.txt

# picture of the patch: the nets routed again over the cells around the register file, the spares used marked
.PHONY: picture-status_clear
picture-status_clear: doc/images/status_clear_patch.png

doc/images/status_clear_patch.png: $(STATUS_CLEAR)/final/greenstone_tfm.def eco/status_clear/picture.tcl
	mkdir -p doc/images
	tail -n +2 $(STATUS_CLEAR)/reports/spares_used.csv | cut -d, -f3 > $(STATUS_CLEAR)/reports/spares_used.txt
	rm -f $(STATUS_CLEAR)/final/patch.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(top_lefs)" PICTURE_DEF=$< PICTURE_NETS=$(STATUS_CLEAR)/reports/nets_touched.txt \
	  PICTURE_SPARES=$(STATUS_CLEAR)/reports/spares_used.txt PICTURE_AREA="1480 560 1940 780" PICTURE=$(STATUS_CLEAR)/final/patch.png \
	  timeout 600 openroad -gui -no_splash eco/status_clear/picture.tcl > $(STATUS_CLEAR)/logs/picture.log 2>&1
	convert $(STATUS_CLEAR)/final/patch.png -colors 32 -set comment "generated by eco/status_clear/picture.tcl (make picture-status_clear)" \
	  -define png:exclude-chunks=date,time PNG8:$@
