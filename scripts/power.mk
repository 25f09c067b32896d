# power by unit, cell kind and activity from a level's sign-off run

POWER_RUN ?= build/signoff/greenstone_tfm
POWER_PARTITION_RUN ?= build/signoff/tfm_partition
POWER_LINES ?= 15
POWER = build/power
POWER_USE_LOG = $(POWER)/use/workload.log

# the workload of the power check in RTL, with counters bound into the SRAM wrappers, the crossbar and the lanes
.PHONY: power-use
power-use:
	mkdir -p $(POWER)/use
	printf '%s\n' $(call design_files,greenstone_tfm) $(XPROP_MODELS) tb/greenstone_tfm_tb.sv scripts/power_use.sv > $(POWER)/use/files.f
	$(call simulate_untimed,$(POWER)/use/files.f,greenstone_tfm_tb,1) +test=workload +period_ns=$(BENCH_PERIOD) > $(POWER_USE_LOG) 2>&1
	test "$$(grep -v '^USE' $(POWER_USE_LOG) | tail -n 1)" = "BENCH PASS"

# $(POWER_RUN) may be any level; the partition's run is read only for a top
.PHONY: power-breakdown
power-breakdown: power-use
	mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_RUN) --partition $(POWER_PARTITION_RUN) --use $(POWER_USE_LOG) \
	  --lines $(POWER_LINES) > $(POWER)/$(notdir $(POWER_RUN)).rst
	cat $(POWER)/$(notdir $(POWER_RUN)).rst

# a partition run with one instance that no unit takes, and one with its SRAM left out
BAD_CASES += power-breakdown
bad_power_run = mkdir -p $(BAD)/$(1)/power && cp $(POWER_PARTITION_RUN)/report.json $(BAD)/$(1)/ && \
  ln -sfn $(abspath $(POWER_PARTITION_RUN))/activity $(BAD)/$(1)/activity && \
  ln -sfn $(abspath $(POWER_PARTITION_RUN))/layout $(BAD)/$(1)/layout

.PHONY: bad-power-breakdown
bad-power-breakdown:
	$(call bad_power_run,power_stray)
	cp $(POWER_PARTITION_RUN)/power/instances.tsv $(BAD)/power_stray/power/instances.tsv
	printf 'u_stray.buffer\tsg13g2_buf_1\t0.0\t0.0\t0.0\t0.0\n' >> $(BAD)/power_stray/power/instances.tsv
	! python3 scripts/power_breakdown.py $(BAD)/power_stray > $(BAD)/power_stray.txt 2>&1
	grep -q 'instance u_stray.buffer (sg13g2_buf_1) matches no unit rule' $(BAD)/power_stray.txt
	$(call bad_power_run,power_short)
	grep -v 'u_accumulator.u_sram' $(POWER_PARTITION_RUN)/power/instances.tsv > $(BAD)/power_short/power/instances.tsv
	! python3 scripts/power_breakdown.py $(BAD)/power_short > $(BAD)/power_short.txt 2>&1
	grep -q 'units: instances add up to .* report.json gives' $(BAD)/power_short.txt
