# greenstone_tfm: the top, with the four partitions as hardened blocks

# the partition's abstract and timing views come with its hand-off views
PARTITION_LEF = build/tfm_partition/final/tfm_partition.lef
PARTITION_LIB_SLOW = build/tfm_partition/final/tfm_partition_slow.lib
PARTITION_LIB_FAST = build/tfm_partition/final/tfm_partition_fast.lib
partition_views = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
$(partition_views): build/tfm_partition/final/tfm_partition.def

# stages written so far
TOP_STAGES = floorplan pdn place clock route
top_stages = $(foreach stage,$(TOP_STAGES),build/greenstone_tfm/$(stage).odb)

$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,greenstone_tfm,$(stage))))
$(call stamp,build/greenstone_tfm/stamps/bands,flow/greenstone_tfm/bands.tcl)
build/greenstone_tfm/place.odb: build/greenstone_tfm/stamps/bands
$(top_stages): $(partition_views)
$(top_stages): export PARTITION_LEF := $(PARTITION_LEF)
$(top_stages): export PARTITION_LIB_SLOW := $(PARTITION_LIB_SLOW)
$(top_stages): export PARTITION_LIB_FAST := $(PARTITION_LIB_FAST)

# picture of the placed top
doc/images/greenstone_tfm_placed.png: build/greenstone_tfm/place.odb flow/greenstone_tfm/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/greenstone_tfm/place.def PICTURE=$@ \
	PICTURE_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_lef,$(SRAM_TOP)) $(PARTITION_LEF)" \
	openroad -exit -no_splash flow/greenstone_tfm/picture.tcl > build/greenstone_tfm/logs/picture.log 2>&1

.PHONY: picture-greenstone_tfm
picture-greenstone_tfm: doc/images/greenstone_tfm_placed.png
