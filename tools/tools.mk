# Tool commands and the rules that run them

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ASAP7_LIB

# Threads stay pinned, so parallel runs on a shared machine don't compete
SYNTH_CPUS ?= 4-7
EQUIV_CPUS ?= $(SYNTH_CPUS)
export EQUIV_CPUS

# The router. The layout stages add their level's CPU set and thread count, and the checks set
# PNR_CPUS and PNR_THREADS for ROUTER.
ROUTER_COMMAND := laypnr -no_splash -exit
ROUTER_VERSION := laypnr --version
ROUTER = taskset -c $(PNR_CPUS) $(ROUTER_COMMAND) -threads $(PNR_THREADS)
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
EQUIV = tools/equiv.sh

# Synthesis stamp
synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1)))

$(LEVELS:%=$(BUILD)/%/synth.inputs): $(BUILD)/%/synth.inputs: FORCE
	$(call stamp,gatesyn --version,tools/synth.tcl constraints/$*.sdc $(DESIGN_$*) $(call synth_files,$*),,$(@D)/synth.v)

# Synthesis of a level (gatesyn)
$(LEVELS:%=$(BUILD)/%/synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(@D)
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl $(DESIGN_$*) constraints/$*.sdc $(@D) "$(BOXES_$*)" \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@if grep 'SDC-002\] [^ ]*\.sdc:' $(@D)/synth.log; then \
	  echo "synthesis: a constraint of constraints/$*.sdc could not be applied"; rm -f $@; exit 1; fi
	awk -f tools/cell_summary.awk $(@D)/synth_cells.txt > $(@D)/synth_summary.txt
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	@cp $< $(@D)/synth.built
