# tess_expander implementation

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/flow
RTL_FILES ?= rtl/tess_pkg.sv $(filter-out rtl/tess_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_SDC ?= constraints/flow.sdc
MODES = func mbist shift capture
SIGNOFF_CONFIG ?= signoff/tess_expander.toml

# Each job runs on its own four cores
CPUS ?= 0-3
PIN = taskset -c $(CPUS)

export FLOW_HOME BUILD_DIR RTL_FILES
export SDC_FILE = $(LAYOUT_SDC)
export NETLIST = $(BUILD_DIR)/synth/tess_expander.v

CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SETUP = flow/setup.tcl $(CONSTRAINTS)
CHECK_LOG = python3 scripts/check_log.py tools/log_faults.txt

# A stage whose log shows a fault leaves no result behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan scan power pins place report congestion ci-flow check-floorplan check-floorplan-bad signoff-early versions clean-flow

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan_swap.odb
power: $(BUILD_DIR)/power.odb
pins: $(BUILD_DIR)/pins.odb
place: $(BUILD_DIR)/place.odb
report: $(foreach mode,$(MODES),$(BUILD_DIR)/timing_$(mode).txt)

$(NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	@mkdir -p $(BUILD_DIR)/synth
	@echo "synthesis: $(words $(RTL_FILES)) files"
	$(PIN) $(SYNTHESIZE) $(BUILD_DIR)/synth $(LAYOUT_SDC) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	$(CHECK_LOG) $(BUILD_DIR)/synth.log
	@cat $(BUILD_DIR)/synth/area.txt

# Layout stages, each from the database of the one before
define stage
$(BUILD_DIR)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_SETUP)
	@echo "layout: $(1)"
	$(PIN) $(LAYOUT) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1).log; exit 1)
	$(CHECK_LOG) $(BUILD_DIR)/$(1).log
endef
$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,scan_swap,$(BUILD_DIR)/floorplan.odb))
$(eval $(call stage,power,$(BUILD_DIR)/scan_swap.odb))
$(eval $(call stage,pins,$(BUILD_DIR)/power.odb))
$(eval $(call stage,place,$(BUILD_DIR)/pins.odb))

$(BUILD_DIR)/timing_%.txt: $(BUILD_DIR)/place.odb flow/report.tcl
	MODE=$* $(PIN) $(LAYOUT) flow/report.tcl > $(BUILD_DIR)/report_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/report_$*.log; exit 1)
	$(CHECK_LOG) $(BUILD_DIR)/report_$*.log
	@head -1 $@

$(BUILD_DIR)/congestion.log: $(BUILD_DIR)/place.odb flow/congestion.tcl
	$(PIN) $(LAYOUT) flow/congestion.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
	$(CHECK_LOG) $@

congestion: $(BUILD_DIR)/congestion.log

# Placed design against the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/place.def

# The check must reject a floorplan that breaks its rules
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def; then \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	else echo "check-floorplan-bad: the bad floorplan was rejected, as it must be"; fi

# Constraints and taps of the placed design
signoff-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def

# Layout through global placement, as CI runs it
ci-flow: report congestion check-floorplan check-floorplan-bad
	@echo "ci-flow: passed"

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD_DIR)
