# Build of kalsilite-lstm: synthesis, layout, equivalence and sign-off

BUILD ?= build
LEVELS := lane gate engine
SIGNOFF_CPUS ?= 4
SIGNOFF_ARGS ?=
CI_CHECKS ?= lock,design,bench,mutants,coverage

# Levels
DESIGN_lane := designs/lane.json
DESIGN_gate := designs/gate.json
DESIGN_engine := design.json
TOP_lane := lstm_lane
TOP_gate := lstm_gate
TOP_engine := lstm_engine
CLOCKS_lane := core_clk
CLOCKS_gate := core_clk
CLOCKS_engine := core_clk net_clk
BOXES_engine := lstm_lane lstm_gate

.SECONDEXPANSION:
.DEFAULT_GOAL := synth

# Content stamps
# An output is redone when the content of its inputs changes, not their dates. Its stamp lists
# the tool's version, the thread count and the sums of every input, and the record (.built) is
# the stamp that the output was last made from. While the two agree the stamp takes the output's
# date, so a fresh checkout, a copied build tree or a touched file rebuild nothing. Stamps are
# written while make expands the recipe, under make -n as well, so a dry run lists exactly the
# steps that a run would redo. A file that is missing is left out of the sums.
# ADOPT=1 records the present stamp of every output that exists, which takes over a tree built
# before the stamps (or one whose inputs are known to match) without rebuilding it.
# $(call stamp,HEADER COMMAND,SOURCES,BUILD FILES,OUTPUT)
define stamp
+$(shell mkdir -p $(@D); \
  { $(1); sha1sum $(2); $(if $(3),(cd $(BUILD) && sha1sum $(patsubst $(BUILD)/%,%,$(3)));) } > $@.new 2> /dev/null; \
  mv $@.new $@; record=$(basename $@).built; \
  if [ -n "$(ADOPT)" ] && [ -e $(4) ]; then cp $@ $$record; fi; \
  if [ -e $(4) ] && cmp -s $@ $$record; then touch -r $(4) $@; fi)
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/layout.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/handoff.mk

.PHONY: synth ci vectors-ci slvt-ci signoff $(foreach level,$(LEVELS),synth-$(level) equiv-$(level) early-$(level) check-$(level) signoff-$(level))

# Synthesis
synth: $(foreach level,$(LEVELS),synth-$(level))
$(LEVELS:%=synth-%): synth-%: $(BUILD)/%/synth.v ;

# Equivalence of a netlist with the RTL, by default the synthesized one
$(LEVELS:%=equiv-%): equiv-%: $(BUILD)/%/synth.v
	$(EQUIV) $(BUILD)/$*/synth.files $(TOP_$*) $(or $(NETLIST),$(BUILD)/$*/synth.v) \
	  $(BUILD)/$*/stages $(BUILD)/$*/equiv "$(CLOCKS_$*)" "$(BOXES_$*)"

# Sign-off
# early-LEVEL judges the constraints on EARLY_INPUT, by default the synthesized netlist.
$(LEVELS:%=early-%): early-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_CPUS) --out $(BUILD)/signoff/$*.early \
	  --early $(or $(EARLY_INPUT),$(BUILD)/$*/synth.v)

$(LEVELS:%=check-%): check-%:
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_CPUS) --out $(BUILD)/signoff/$*.ci --only $(CI_CHECKS)

# Layout of every level to its GDS and views
.PHONY: layout
layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/abstract/routed)

# Whole sign-off of both revisions
# Every level of the base is laid out first (lane and gate side by side under make -j), then each
# level's sign-off runs alone, for memory, and the project's checks follow. The ECO revision comes
# next on the base's routed databases: the ECO of every level, its sign-off, the macro check and
# the project's checks at the ECO's targets. The partitions go first in each revision, because the
# top's check of levels needs their passing runs on the same GDS and RTL. Every step goes on after
# a failure, and the top's run never repeats a partition's. Alone, make signoff-engine first runs
# the partitions' sign-off if their reports are missing.
PARTITION_REPORTS := $(BUILD)/signoff/lane/report.json $(BUILD)/signoff/gate/report.json
SIGNOFF_STEPS := $(LEVELS:%=signoff-%) checks eco $(LEVELS:%=eco-signoff-%) eco-check-macros checks-eco

signoff:
	$(MAKE) layout $(LEVELS:%=%-routed-picture)
	@failed=; for target in $(SIGNOFF_STEPS); do \
	  $(MAKE) $(PARTITION_REPORTS:%=-o %) $(ECO_PARTITION_REPORTS:%=-o %) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

$(LEVELS:%=signoff-%): signoff-%: $(BUILD)/%/final.gds $(BUILD)/%/abstract/routed
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_CPUS) --out $(BUILD)/signoff/$* $(SIGNOFF_ARGS)

signoff-engine: $(PARTITION_REPORTS)

$(PARTITION_REPORTS): $(BUILD)/signoff/%/report.json:
	$(MAKE) signoff-$*

# Continuous integration
# The three levels' testbench, mutant and coverage runs go side by side. Beside them, the bench
# vectors are checked against the model and the lane runs through global placement, whose stages
# stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. Its placed netlist is proved equal to the RTL, and every level's constraints
# and SLVT share are judged. The two groups share no files, so they run at the same time, each
# one step after another. Every step runs, also after a failure, so that one run shows all that
# is wrong.
CI_CHECK_STEPS := "-j 3 --output-sync=target $(LEVELS:%=check-%)"
CI_FLOW_STEPS := vectors-ci lane-gpl "equiv-lane NETLIST=$(BUILD)/lane/placed.v" \
  "early-lane EARLY_INPUT=$(BUILD)/lane/placed.def" early-gate early-engine lane-check-floorplan slvt-ci

ci_group = for step in $(1); do $(MAKE) $$step || echo " [$$step]" >> $(BUILD)/ci.failed; done

ci:
	@mkdir -p $(BUILD); rm -f $(BUILD)/ci.failed; \
	$(call ci_group,$(CI_CHECK_STEPS)) & $(call ci_group,$(CI_FLOW_STEPS)); wait; \
	if [ -s $(BUILD)/ci.failed ]; then echo "CI failed:$$(tr -d '\n' < $(BUILD)/ci.failed)"; exit 1; fi; \
	echo "CI passed"

# The committed bench vectors must be what the model writes now
vectors-ci:
	rm -rf $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors > /dev/null
	diff -r -q $(BUILD)/vectors tests/cases/bench

slvt-ci:
	scripts/check_vt.sh $(BUILD)/lane/placed.v
	scripts/check_vt.sh $(BUILD)/gate/synth.v
	scripts/check_vt.sh $(BUILD)/engine/synth.v
