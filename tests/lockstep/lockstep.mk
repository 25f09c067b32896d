# The RTL and a copy of an earlier revision's RTL, its modules renamed, run side by side from the
# same random stimulus, and every output is compared (make lockstep BASE=REVISION). The default
# base is the RTL before release 1.3's clock gates, with the register file's present view of the
# core reset. bad-lockstep clocks the bank read register in
# the read cycle, so it takes the previous word, and must report mismatches. A seed is judged by
# its summary line, not by the simulator's exit status, because the base's bank_to_partition
# assertion fails after a core reset within a pass.
BASE ?= 827cbf5
LOCKSTEP = build/lockstep
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_CYCLES ?= 1000000

lockstep_files = $(call design_files,greenstone_tfm)
lockstep_names = $(basename $(notdir $(lockstep_files)))
# the base's own file list, since the RTL has since gained units that the base lacks
lockstep_base_files = $(shell git show $(BASE):designs/greenstone_tfm.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

# The base takes the register file's view of the core reset from the RTL, a pclk synchronizer
# of the core reset as data, because an access that meets a core reset's assertion differs by
# design between that view and the earlier one.
core_running = sed -n '/u_core_running (/,/);/p' $(1)

# $(call lockstep_run,FOLDER,CHANGED_FILES), one shell command; a seed passes with its summary and no mismatch
lockstep_run = rm -rf $(1) && mkdir -p $(1)/base && \
  git archive $(BASE) rtl | tar -x -C $(1)/base && \
  sed -i -f tests/lockstep/base_core_reset.sed $(1)/base/rtl/apb_regs.sv && \
  test "$$($(call core_running,$(1)/base/rtl/apb_regs.sv))" = "$$($(call core_running,rtl/apb_regs.sv))" && \
  for file in $(1)/base/rtl/*.sv; do \
    sed $(foreach name,$(lockstep_names),-e 's/\b$(name)\b/$(name)_base/g') $$file > $(1)/base/$$(basename $$file); \
  done && \
  printf '%s\n' $(2) $(addprefix $(1)/base/,$(notdir $(lockstep_base_files))) $(XPROP_MODELS) tests/lockstep/lockstep_tb.sv > $(1)/files.f && \
  failed=0; \
  for seed in $(LOCKSTEP_SEEDS); do \
    $(call simulate_untimed,$(1)/files.f,lockstep_tb,$$seed) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $(1)/seed$$seed.log 2>&1; \
    summary=$$(grep '^lockstep:' $(1)/seed$$seed.log); \
    echo "$${summary:-lockstep: seed $$seed ended without a summary}"; \
    echo "$$summary" | grep -q ', 0 mismatches$$' || failed=$$((failed + 1)); \
  done; \
  echo "lockstep: $$failed of $(words $(LOCKSTEP_SEEDS)) seeds failed"; \
  test $$failed -eq 0

.PHONY: lockstep bad-lockstep
lockstep:
	@$(call lockstep_run,$(LOCKSTEP),$(lockstep_files))

# one short seed is enough to show mismatches
bad-lockstep: LOCKSTEP_SEEDS = 1
bad-lockstep: LOCKSTEP_CYCLES = 100000
bad-lockstep:
	@mkdir -p $(LOCKSTEP)-bad-rtl && sed 's/\.enable(read_q),/.enable(enable \&\& read),/' rtl/sample_bank.sv > $(LOCKSTEP)-bad-rtl/sample_bank.sv
	@! grep -q 'enable(read_q)' $(LOCKSTEP)-bad-rtl/sample_bank.sv
	@if ( $(call lockstep_run,$(LOCKSTEP)-bad,$(patsubst rtl/sample_bank.sv,$(LOCKSTEP)-bad-rtl/sample_bank.sv,$(lockstep_files))) ); \
	then echo "bad-lockstep: no mismatch found"; exit 1; else echo "bad-lockstep: mismatches found, as expected"; fi

BAD_CASES += lockstep
