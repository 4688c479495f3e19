# Tool commands and the rules that run them

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ASAP7_LIB

# Threads stay pinned, so parallel runs on a shared machine don't compete
SYNTH_CPUS ?= 4-7
EQUIV_CPUS ?= $(SYNTH_CPUS)
export EQUIV_CPUS
PNR_THREADS ?= 4
PNR_CPUS ?= 8-11
ROUTER = taskset -c $(PNR_CPUS) laypnr -no_splash -threads $(PNR_THREADS) -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
EQUIV = tools/equiv.sh

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates, so a fresh checkout
# or a touched file rebuilds nothing that is already there. The stamp is rewritten only when the
# sums differ, and make then sees it as new.
.PHONY: FORCE
FORCE:

$(LEVELS:%=$(BUILD)/%/synth.inputs): $(BUILD)/%/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; sha1sum tools/synth.tcl constraints/$*.sdc $(DESIGN_$*) \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$*)); \
	  } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of a level (gatesyn)
$(LEVELS:%=$(BUILD)/%/synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(@D)
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl $(DESIGN_$*) constraints/$*.sdc $(@D) "$(BOXES_$*)" \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@if grep 'SDC-002\] [^ ]*\.sdc:' $(@D)/synth.log; then \
	  echo "synthesis: a constraint of constraints/$*.sdc could not be applied"; rm -f $@; exit 1; fi
	awk -f tools/cell_summary.awk $(@D)/synth_cells.txt > $(@D)/synth_summary.txt
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log
