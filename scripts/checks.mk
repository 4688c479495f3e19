# The project's own checks of what sign-off does not measure, per level and across the hierarchy

CHECK_CPUS ?= 12-13
CHECK_LEVELS := lane gate engine
PARTITION_LEVELS := lane gate
export SIM_CPUS := $(CHECK_CPUS)

.PHONY: checks check-slvt check-outline check-targets $(CHECK_LEVELS:%=checks-%) \
  $(CHECK_LEVELS:%=check-scan-%) $(CHECK_LEVELS:%=check-reset-%) $(CHECK_LEVELS:%=check-timing-%) \
  $(CHECK_LEVELS:%=check-hold-%) $(PARTITION_LEVELS:%=check-sram-%)

# Every check, each run whatever the others gave
define run_checks
	@failed=; for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed: $(1)"
endef

checks:
	$(call run_checks,$(CHECK_LEVELS:%=checks-%) check-slvt check-outline check-targets)

checks-lane checks-gate:
	$(call run_checks,check-scan-$(@:checks-%=%) check-reset-$(@:checks-%=%) check-timing-$(@:checks-%=%) \
	  check-hold-$(@:checks-%=%) check-sram-$(@:checks-%=%))

checks-engine:
	$(call run_checks,check-scan-engine check-reset-engine check-timing-engine check-hold-engine)

# Scan shift through every chain, the top through the partitions' too
$(CHECK_LEVELS:%=check-scan-%): check-scan-%:
	BUILD=$(BUILD) scripts/check_scan_shift.sh $*

# Control outputs known after reset: RTL, synthesis and the latest layout netlist
$(CHECK_LEVELS:%=check-reset-%): check-reset-%:
	@status=0; for source in rtl synth $$(for name in final placed; do \
	  [ -s $(BUILD)/$*/$$name.v ] && echo $$name && break; done); do \
	  BUILD=$(BUILD) scripts/check_reset_x.sh $* $$source || status=1; done; exit $$status

# Flat timing, skew, SRAM clock gates, net_clk reach and slew, in the router's timer
$(CHECK_LEVELS:%=check-timing-%): PNR_CPUS = $(CHECK_CPUS)
$(CHECK_LEVELS:%=check-timing-%): PNR_THREADS = 2
$(CHECK_LEVELS:%=check-timing-%): check-timing-%:
	BUILD=$(BUILD) ROUTER="$(ROUTER)" PNR_THREADS=$(PNR_THREADS) scripts/check_timing.sh $*

check-slvt:
	BUILD=$(BUILD) scripts/check_slvt.sh

$(CHECK_LEVELS:%=check-hold-%): check-hold-%:
	BUILD=$(BUILD) scripts/check_hold_area.sh $*

# SRAM clock lead and SRAM-input hold at FF, with the SDC's hold uncertainty and with the ECO's 10 ps
$(PARTITION_LEVELS:%=check-sram-%): PNR_CPUS = $(CHECK_CPUS)
$(PARTITION_LEVELS:%=check-sram-%): PNR_THREADS = 2
$(PARTITION_LEVELS:%=check-sram-%): check-sram-%:
	BUILD=$(BUILD) ROUTER="$(ROUTER)" PNR_THREADS=$(PNR_THREADS) scripts/check_sram_hold.sh $*

# Floorplan and scan targets first, from the flow's own check, then outline and channels
check-outline: PNR_CPUS = $(CHECK_CPUS)
check-outline: PNR_THREADS = 2
check-outline:
	@status=0; for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level PNR_CPUS=$(PNR_CPUS) scripts/check_floorplan.sh || status=1; done; \
	BUILD=$(BUILD) $(ROUTER) scripts/check_outline.tcl > $(BUILD)/engine/check_outline.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|  channel)' $(BUILD)/engine/check_outline.log; \
	grep -q -E '^(PASS|FAIL)' $(BUILD)/engine/check_outline.log || { tail -5 $(BUILD)/engine/check_outline.log; status=1; }; \
	exit $$status

check-targets:
	BUILD=$(BUILD) scripts/check_targets.sh

# ECO revision
# The same checks on the ECO's final files under $(BUILD)/eco, timed with the eco constraints, with
# their outputs beside them. A missing ECO file fails its check. RTL and synthesis are the same in
# both revisions, so their reset runs are left to the base's checks.
ECO_CHECKS := $(CHECK_LEVELS:%=checks-%-eco) check-slvt-eco check-outline-eco check-targets-eco

.PHONY: checks-eco $(ECO_CHECKS) $(CHECK_LEVELS:%=check-scan-%-eco) $(CHECK_LEVELS:%=check-reset-%-eco) \
  $(CHECK_LEVELS:%=check-timing-%-eco) $(CHECK_LEVELS:%=check-hold-%-eco) $(PARTITION_LEVELS:%=check-sram-%-eco)

checks-eco:
	$(call run_checks,$(ECO_CHECKS))

checks-lane-eco checks-gate-eco:
	$(call run_checks,$(foreach check,scan reset timing hold sram,check-$(check)-$(@:checks-%-eco=%)-eco))

checks-engine-eco:
	$(call run_checks,check-scan-engine-eco check-reset-engine-eco check-timing-engine-eco check-hold-engine-eco)

$(CHECK_LEVELS:%=check-scan-%-eco): check-scan-%-eco:
	BUILD=$(BUILD) REVISION=eco scripts/check_scan_shift.sh $*

$(CHECK_LEVELS:%=check-reset-%-eco): check-reset-%-eco:
	@echo "note: reset_x $* eco judges the ECO's netlists, and check-reset-$* the RTL and synthesis of both revisions"
	BUILD=$(BUILD) REVISION=eco scripts/check_reset_x.sh $* final

$(CHECK_LEVELS:%=check-timing-%-eco): PNR_CPUS = $(CHECK_CPUS)
$(CHECK_LEVELS:%=check-timing-%-eco): PNR_THREADS = 2
$(CHECK_LEVELS:%=check-timing-%-eco): check-timing-%-eco:
	BUILD=$(BUILD) REVISION=eco ROUTER="$(ROUTER)" PNR_THREADS=$(PNR_THREADS) scripts/check_timing.sh $*

check-slvt-eco:
	BUILD=$(BUILD) REVISION=eco scripts/check_slvt.sh

$(CHECK_LEVELS:%=check-hold-%-eco): check-hold-%-eco:
	BUILD=$(BUILD) REVISION=eco scripts/check_hold_area.sh $*

$(PARTITION_LEVELS:%=check-sram-%-eco): PNR_CPUS = $(CHECK_CPUS)
$(PARTITION_LEVELS:%=check-sram-%-eco): PNR_THREADS = 2
$(PARTITION_LEVELS:%=check-sram-%-eco): check-sram-%-eco:
	BUILD=$(BUILD) REVISION=eco ROUTER="$(ROUTER)" PNR_THREADS=$(PNR_THREADS) scripts/check_sram_hold.sh $*

# Floorplan and scan targets on each ECO's final DEF, with the base's floorplan log and chains, then
# the outline and channels of the ECO'd top
check-outline-eco: PNR_CPUS = $(CHECK_CPUS)
check-outline-eco: PNR_THREADS = 2
check-outline-eco:
	@status=0; for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/eco/$$level BASE_DIR=$(BUILD)/$$level CHECK_DEF=$(BUILD)/eco/$$level/final.def \
	  REVISION=eco PNR_CPUS=$(PNR_CPUS) scripts/check_floorplan.sh || status=1; done; \
	mkdir -p $(BUILD)/eco/engine; \
	BUILD=$(BUILD) REVISION=eco $(ROUTER) scripts/check_outline.tcl > $(BUILD)/eco/engine/check_outline.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|note|  channel)' $(BUILD)/eco/engine/check_outline.log; \
	grep -q -E '^(PASS|FAIL)' $(BUILD)/eco/engine/check_outline.log || { tail -5 $(BUILD)/eco/engine/check_outline.log; status=1; }; \
	exit $$status

# Stacked drop from the ECO's sign-off reports in $(BUILD)/signoff/LEVEL_eco
check-targets-eco:
	BUILD=$(BUILD) REVISION=eco scripts/check_targets.sh
