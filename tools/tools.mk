# commands of the four tools; the Makefile and scripts name only the variables
THREADS ?= 4

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version
SIM_VERSION = poppy --version
EQUIV_VERSION = eqcheck --version

# synthesis: $(call synthesize,TOP,OUT,SDC,FILES,MACROS,BLACKBOXES,RESETS,PERIOD), PERIOD being the SDC's
synthesize = gatesyn tools/synth.tcl top=$(1) out=$(2) sdc=$(3) "files=$(4)" "macros=$(5)" "blackboxes=$(6)" "resets=$(7)" period=$(8) threads=$(THREADS) > $(2)/synth.log 2>&1

# one stage of place and route: $(call pnr,BLOCK,STAGE,LOG), more variables by environment
pnr = BLOCK=$(1) STAGE=$(2) laypnr -exit -no_splash -threads $(THREADS) -log $(3) flow/run.tcl > /dev/null

# a script of the router: $(call pnr_script,SCRIPT,LOG)
pnr_script = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence of a netlist with the RTL: $(call equivalence,TOP,NETLIST,OUT,FILES,LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS[,BLACKBOXES,HINTS,RESETS])
equivalence = tools/equivalence.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" "$(7)" "$(8)" $(THREADS) "$(9)" "$(10)" "$(11)"

# simulation: $(call simulate,FILELIST,TOP,SEED,WORDS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)

# simulation of netlists and cell models in zero delay, without their timing checks: $(call simulate_untimed,FILELIST,TOP,SEED)
simulate_untimed = $(call simulate,$(1),$(2),$(3),-nospecify --timescale 1ns/1ps)
