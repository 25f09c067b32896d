# greenstone_tfm: the top, with the four partitions as hardened blocks

# the partition's abstract and timing views come with its hand-off views
PARTITION_LEF = build/tfm_partition/final/tfm_partition.lef
PARTITION_LIB_SLOW = build/tfm_partition/final/tfm_partition_slow.lib
PARTITION_LIB_FAST = build/tfm_partition/final/tfm_partition_fast.lib
partition_views = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
$(partition_views): build/tfm_partition/final/tfm_partition.def

# stages written so far
TOP_STAGES = floorplan pdn place clock route eco
top_stages = $(foreach stage,$(TOP_STAGES),build/greenstone_tfm/$(stage).odb)

# every stage reads the bands' procedures and the router's own settings
block_inputs.greenstone_tfm = flow/greenstone_tfm/bands.tcl flow/greenstone_tfm/sinks.tcl tools/pnr_hooks.tcl
$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,greenstone_tfm,$(stage))))
$(top_stages): $(partition_views)
$(top_stages): export PARTITION_LEF := $(PARTITION_LEF)
$(top_stages): export PARTITION_LIB_SLOW := $(PARTITION_LIB_SLOW)
$(top_stages): export PARTITION_LIB_FAST := $(PARTITION_LIB_FAST)
$(top_stages): export PNR_HOOKS := tools/pnr_hooks.tcl

# hand-off: the routed DEF, netlist and parasitics, and the GDS with the partitions and SRAMs merged
$(call stamp,build/greenstone_tfm/stamps/views,$(flow_common) flow/greenstone_tfm/setup.tcl flow/views.tcl flow/extract.tcl flow/gds.py constraints/greenstone_tfm.func.sdc)
build/greenstone_tfm/final/greenstone_tfm.def: build/greenstone_tfm/stamps/views build/greenstone_tfm/eco.odb $(partition_views)
	mkdir -p build/greenstone_tfm/final build/greenstone_tfm/logs
	grep -v set_driving_cell constraints/greenstone_tfm.func.sdc > build/greenstone_tfm/final/greenstone_tfm.views.sdc
	PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
	  $(call pnr,greenstone_tfm,views,build/greenstone_tfm/logs/views.log)
	$(call extract,$(top_lefs),build/greenstone_tfm/final/greenstone_tfm.def,build/greenstone_tfm/final/greenstone_tfm.spef,build/greenstone_tfm/logs/extract.log)

top_lefs = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_TOP)) $(abspath $(PARTITION_LEF))
top_layouts = $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_TOP).gds build/tfm_partition/final/tfm_partition.gds
build/greenstone_tfm/final/greenstone_tfm.gds: build/greenstone_tfm/final/greenstone_tfm.def build/tfm_partition/final/tfm_partition.gds
	$(call merge_gds,$<,$(top_lefs),$(top_layouts),greenstone_tfm,$@,build/greenstone_tfm/logs/gds.log)

.PHONY: views-greenstone_tfm
views-greenstone_tfm: build/greenstone_tfm/final/greenstone_tfm.gds

# picture of the placed top
doc/images/greenstone_tfm_placed.png: build/greenstone_tfm/place.odb flow/greenstone_tfm/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/greenstone_tfm/place.def PICTURE=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_TOP)) $(PARTITION_LEF)" \
	openroad -exit -no_splash flow/greenstone_tfm/picture.tcl > build/greenstone_tfm/logs/picture.log 2>&1

# picture of the routed top, in sixteen colours
doc/images/greenstone_tfm.png: build/greenstone_tfm/final/greenstone_tfm.def flow/greenstone_tfm/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=build/greenstone_tfm/final/picture.png PICTURE_ROUTED=1 PICTURE_LEFS="$(top_lefs)" \
	openroad -exit -no_splash flow/greenstone_tfm/picture.tcl > build/greenstone_tfm/logs/picture_routed.log 2>&1
	convert build/greenstone_tfm/final/picture.png -colors 16 PNG8:$@

.PHONY: picture-greenstone_tfm
picture-greenstone_tfm: doc/images/greenstone_tfm_placed.png doc/images/greenstone_tfm.png

# diagnosis of the insertion margin on the routed top: the clk sinks' spread with each stage of
# the clk delay line at each size (runs/top_layout_6.rst)
.PHONY: line-stage-sizes
line-stage-sizes: build/greenstone_tfm/eco.odb
	PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) PNR_HOOKS=tools/pnr_hooks.tcl \
	  $(call pnr_script,flow/greenstone_tfm/line_sizes.tcl,build/greenstone_tfm/logs/line_sizes.log)
	grep '^line-sizes:' build/greenstone_tfm/logs/line_sizes.log

# diagnosis: the worst setup slack by class of path on a saved stage, DIAG_STAGE=place by default
DIAG_STAGE ?= place
.PHONY: path-classes-tfm_partition path-classes-greenstone_tfm
path-classes-tfm_partition: build/tfm_partition/$(DIAG_STAGE).odb
path-classes-greenstone_tfm: build/greenstone_tfm/$(DIAG_STAGE).odb
path-classes-tfm_partition path-classes-greenstone_tfm: path-classes-%:
	PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) PNR_HOOKS=tools/pnr_hooks.tcl \
	  BLOCK=$* DIAG_STAGE=$(DIAG_STAGE) $(call pnr_script,flow/path_classes.tcl,build/$*/logs/path_classes_$(DIAG_STAGE).log)
	grep '^path-classes:' build/$*/logs/path_classes_$(DIAG_STAGE).log
