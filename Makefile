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
export THREADS

export FLOW_HOME BUILD_DIR RTL_FILES
export SDC_FILE = $(LAYOUT_SDC)
export NETLIST = $(BUILD_DIR)/synth/tess_expander.v

CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_SETUP = flow/setup.tcl $(CONSTRAINTS)
CHECK_LOG = python3 scripts/check_log.py tools/log_faults.txt

# A stage whose log shows a fault leaves no result behind
.DELETE_ON_ERROR:

.PHONY: synth floorplan scan power pins place report congestion ci-flow check-floorplan check-floorplan-bad signoff-early versions clean-flow
.PHONY: scan-stitch cts grt route eco final gds layout ir picture report-final signoff signoff-partial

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
$(eval $(call stage,scan_stitch,$(BUILD_DIR)/place.odb))
$(eval $(call stage,cts,$(BUILD_DIR)/scan_stitch.odb))
$(eval $(call stage,grt,$(BUILD_DIR)/cts.odb))
$(eval $(call stage,route,$(BUILD_DIR)/grt.odb))
$(eval $(call stage,eco,$(BUILD_DIR)/route.odb))
$(eval $(call stage,final,$(BUILD_DIR)/eco.odb))

# Every layout stage loads both corners
# Stages behind the clock tree repair and time at both corners. A target's variables
# reach the targets it is made from, so a whole build gave the stages before the tree
# both corners too, while 'make place' alone gave them the slow one: every stage now
# has both, and a stage gives the same database whichever target asks for it.
LAYOUT_STAGES = floorplan scan_swap power pins place scan_stitch cts grt route eco final
$(foreach stage,$(LAYOUT_STAGES),$(eval $(BUILD_DIR)/$(stage).odb: export CORNERS = slow fast))
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/eco.odb: $(ROUTED_REPAIR_TCL)
$(BUILD_DIR)/final.odb: $(ROUTE_MEND_TCL)

scan-stitch: $(BUILD_DIR)/scan_stitch.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/timing_%.txt: $(BUILD_DIR)/place.odb flow/report.tcl
	MODE=$* $(PIN) $(LAYOUT) flow/report.tcl > $(BUILD_DIR)/report_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/report_$*.log; exit 1)
	$(CHECK_LOG) $(BUILD_DIR)/report_$*.log
	@head -1 $@

$(BUILD_DIR)/congestion.log: $(BUILD_DIR)/place.odb flow/congestion.tcl
	$(PIN) $(LAYOUT) flow/congestion.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
	$(CHECK_LOG) $@

congestion: $(BUILD_DIR)/congestion.log

# Stream the final layout with the cells' own layouts
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb scripts/gds_merge.py
	@echo "layout: GDS"
	$(PIN) $(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --allow-empty fakeram $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/gds.log; exit 1)
	@tail -2 $(BUILD_DIR)/gds.log

gds: $(BUILD_DIR)/final.gds
layout: gds

# Static drop at the bumps, at the typical corner
$(BUILD_DIR)/ir.log: $(BUILD_DIR)/final.odb flow/ir.tcl
	STAGE=final CORNERS=typical $(PIN) $(LAYOUT) flow/ir.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
	@grep -E 'Net  |Total power|Worstcase IR drop|Percentage drop' $@

ir: $(BUILD_DIR)/ir.log

# Picture of the final layout for the README
doc/layout.png: $(BUILD_DIR)/final.odb scripts/layout_picture.py
	$(PIN) $(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/final.def $@ $(GDS_LEFS)

picture: doc/layout.png

# Routing demand of the global route against its tracks, with the router's overflow marked
# The stages are not made from here, so the guides are written again on every call.
.PHONY: congestion-picture
congestion-picture:
	@test -f $(BUILD_DIR)/grt.odb || (echo "congestion-picture: no database $(BUILD_DIR)/grt.odb"; exit 1)
	@log=$$(STAGE=grt $(PIN) $(LAYOUT) flow/guides.tcl 2>&1) || { echo "$$log" | tail -20; exit 1; }; echo "$$log" | tail -1
	$(PIN) $(PYTHON_EXE) scripts/congestion_picture.py $(BUILD_DIR)/grt.guide $(BUILD_DIR)/grt.def $(BUILD_DIR)/congestion.png \
	  $(GDS_LEFS) $(addprefix --report ,$(wildcard $(BUILD_DIR)/grt_congestion.rpt $(BUILD_DIR)/grt_congestion_incremental.rpt))

# Hold buffers of the final layout by cause, and how many came after the clock tree stage
.PHONY: hold-buffers
hold-buffers: $(BUILD_DIR)/final.odb scripts/hold_buffers.py
	$(PIN) python3 scripts/hold_buffers.py $(BUILD_DIR)/final.def --earlier $(BUILD_DIR)/cts.def $(addprefix --lef ,$(GDS_LEFS))

# Final timing by mode, at both corners on extracted wires
$(BUILD_DIR)/final_timing_%.txt: $(BUILD_DIR)/final.odb flow/report.tcl
	STAGE=final CORNERS="slow fast" MODE=$* $(PIN) $(LAYOUT) flow/report.tcl > $(BUILD_DIR)/final_report_$*.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/final_report_$*.log; exit 1)
	@head -3 $@

report-final: $(foreach mode,$(MODES),$(BUILD_DIR)/final_timing_$(mode).txt)

# Hand-off views: abstract, timing view and parasitics at each corner, netlist, and constraints by mode
# Each corner and mode is written in a session of its own.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/tess_expander_slow.lib $(HANDOFF_DIR)/tess_expander_fast.lib \
  $(foreach mode,mbist shift capture,$(HANDOFF_DIR)/tess_expander_$(mode).sdc)
.PHONY: handoff

$(HANDOFF_DIR)/tess_expander_%.lib: $(BUILD_DIR)/final.odb flow/handoff.tcl $(FLOW_SETUP)
	@mkdir -p $(HANDOFF_DIR)
	CORNERS=$* MODE=func $(PIN) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/$*.log; exit 1)
	$(CHECK_LOG) $(HANDOFF_DIR)/$*.log

$(HANDOFF_DIR)/tess_expander_%.sdc: $(BUILD_DIR)/final.odb flow/handoff.tcl $(FLOW_SETUP)
	@mkdir -p $(HANDOFF_DIR)
	CORNERS=slow MODE=$* $(PIN) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/$*.log; exit 1)
	$(CHECK_LOG) $(HANDOFF_DIR)/$*.log

handoff: $(BUILD_DIR)/final.gds $(HANDOFF_VIEWS)
	@ls $(HANDOFF_DIR)/tess_expander* $(BUILD_DIR)/final.gds

# Read the views back at each corner in a fresh session, as the integrating level reads them
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff_check
HANDOFF_CHECK = HANDOFF_FAULTS=tools/handoff_faults.txt MODES="$(MODES)" $(PIN) $(LAYOUT) flow/handoff_check.tcl
HANDOFF_CHECK_LINES = grep -E '^(FAIL|  (found|stopped):|handoff_check:)'
.PHONY: handoff-check handoff-check-bad

handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for corner in slow fast; do \
	  log=$(HANDOFF_CHECK_DIR)/$$corner.log; \
	  if HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=$$corner $(HANDOFF_CHECK) > $$log 2>&1; then $(HANDOFF_CHECK_LINES) $$log; \
	  else status=1; $(HANDOFF_CHECK_LINES) $$log; grep -qE '^handoff_check: [0-9]+ checks failed' $$log || tail -20 $$log; fi; \
	done; exit $$status

# Take one loaded net out of the slow parasitics, add a port that does not exist to the
# mbist constraints and rename tdo in the slow timing view, which the check must each reject
handoff-check-bad: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_CHECK_DIR)/bad
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad
	ln -s $(abspath $(wildcard $(HANDOFF_DIR)/tess_expander*)) $(HANDOFF_CHECK_DIR)/bad/
	rm $(HANDOFF_CHECK_DIR)/bad/tess_expander_slow.spef $(HANDOFF_CHECK_DIR)/bad/tess_expander_mbist.sdc \
	  $(HANDOFF_CHECK_DIR)/bad/tess_expander_slow.lib
	awk '/^\*D_NET/ { held = ""; pins = 0; holding = 1 } \
	  holding { held = held $$0 "\n"; if (/^\*[IP] /) pins++; \
	    if (/^\*END/) { holding = 0; if (!dropped && pins > 1) dropped = 1; else printf "%s", held }; next } \
	  { print }' $(HANDOFF_DIR)/tess_expander_slow.spef > $(HANDOFF_CHECK_DIR)/bad/tess_expander_slow.spef
	{ cat $(HANDOFF_DIR)/tess_expander_mbist.sdc; echo 'set_input_delay 100 -clock [get_clocks clk] [get_ports hs_spare]'; } \
	  > $(HANDOFF_CHECK_DIR)/bad/tess_expander_mbist.sdc
	sed 's/pin("tdo")/pin("tdo_out")/' $(HANDOFF_DIR)/tess_expander_slow.lib > $(HANDOFF_CHECK_DIR)/bad/tess_expander_slow.lib
	@! cmp -s $(HANDOFF_DIR)/tess_expander_slow.lib $(HANDOFF_CHECK_DIR)/bad/tess_expander_slow.lib
	$(EXPECT_FAIL) 'FAIL the timing view has the' 'tdo_out' 'FAIL constraints of mbist' 'hs_spare' \
	  'FAIL every driver with a load has parasitics at slow (1 without' -- \
	  env HANDOFF_DIR=$(HANDOFF_CHECK_DIR)/bad CORNERS=slow $(HANDOFF_CHECK)

# Sign-off of the slack and limits alone, between layouts
signoff-partial: $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff_partial

# Everything from synthesis to GDS, then the project's own checks and the whole sign-off
# Both run to the end, so that one failure does not hide the other's.
SIGNOFF_ARGS ?=
signoff: $(BUILD_DIR)/final.gds report-final ir handoff
	@while read -r line; do grep -qxF "$$line" $(SIGNOFF_CONFIG) \
	  || { echo "signoff: the [power] sources in $(SIGNOFF_CONFIG) differ from $(BUILD_DIR)/power_sources.toml"; exit 1; }; \
	  done < $(BUILD_DIR)/power_sources.toml
	@status=0; \
	$(MAKE) dft || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Placed design against the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/place.def

# The check must reject a floorplan that breaks its rules, and a die of 1.6:1 over the area goal
check-floorplan-bad:
	$(EXPECT_FAIL) 'FAIL die aspect' 'is placed R0 or MY (E)' 'cells inside the' -- \
	  python3 scripts/check_floorplan.py tests/cases/bad_floorplan.def
	$(EXPECT_FAIL) 'FAIL die area' -- python3 scripts/check_floorplan.py tests/cases/bad_die_area.def

# Abstract of the hand-off against the final die, and one whose size is not the die's
.PHONY: check-abstract check-abstract-bad
check-abstract: $(HANDOFF_VIEWS)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/final.def $(HANDOFF_DIR)/tess_expander.lef

check-abstract-bad:
	$(EXPECT_FAIL) 'FAIL abstract size' -- \
	  python3 scripts/check_floorplan.py tests/cases/bad_die_area.def tests/cases/bad_abstract.lef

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

# Equivalence of the placed netlist with the RTL
include tools/equiv.mk

# Reference model and its tests
.PHONY: model ci ci-signoff

model:
	cd model && python3 test_model.py

# Lock, design description and bench in sign-off, as CI runs them
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff_ci

# Mutant survivor miters: each mutant must differ from the RTL at its module's outputs,
# and an unchanged copy must not, as tests/proofs/expected.txt lists
PROOF_BUILD = build/proofs
.PHONY: proofs

proofs:
	@mkdir -p $(PROOF_BUILD)/src
	@status=0; \
	while read survivor module mutant copy; do \
	  case "$$survivor" in ''|'#'*) continue ;; esac; \
	  python3 tests/proofs/mutate.py $$survivor $(PROOF_BUILD)/src/$$survivor.sv || exit 1; \
	  python3 tests/proofs/mutate.py copy-$$module $(PROOF_BUILD)/src/copy-$$module.sv || exit 1; \
	  for task in mutant copy; do \
	    want=$$mutant; [ $$task = copy ] && want=$$copy; \
	    echo "proofs: running $$survivor $$task"; \
	    (cd tests/proofs && $(PIN) sby -f --prefix ../../$(PROOF_BUILD)/$$survivor $$survivor.sby $$task < /dev/null > /dev/null); \
	    got=$$(cut -d' ' -f1 $(PROOF_BUILD)/$${survivor}_$$task/status 2>/dev/null); \
	    echo "proofs: $$survivor $$task: $${got:-ERROR}, expected $$want"; \
	    [ "$$got" = "$$want" ] || status=1; \
	  done; \
	done < tests/proofs/expected.txt; \
	exit $$status

# Next state of the connectivity unit's 384 index slices in a netlist, against the RTL's
# definition. It stood in for the rtl check's registers item until that check passed on the
# slots' packed ports (run record route-8), and stays as a quick check of the slices in CI.
SLICE_CHECK = python3 scripts/index_slice_check.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_DRAWS ?= 4000
.PHONY: index-slice-check ci-index-slice

index-slice-check:
	@test -f $(BUILD_DIR)/final.v || (echo "index-slice-check: no netlist $(BUILD_DIR)/final.v"; exit 1)
	$(SLICE_CHECK) --draws $(SLICE_DRAWS) $(BUILD_DIR)/final.v
	$(EXPECT_FAIL) 'INDEX SLICE CHECK FAIL' -- $(SLICE_CHECK) --draws 50 --bad $(BUILD_DIR)/final.v

# The same on the placed netlist, as CI runs it
ci-index-slice: $(BUILD_DIR)/place.v
	$(SLICE_CHECK) --draws 1000 $(BUILD_DIR)/place.v
	$(EXPECT_FAIL) 'INDEX SLICE CHECK FAIL' -- $(SLICE_CHECK) --draws 50 --bad $(BUILD_DIR)/place.v

# Each excerpt holds one fault, in the singular, that the log check must stop
.PHONY: log-check-bad

log-check-bad:
	@for log in tools/bad_logs/*.log; do \
	  $(EXPECT_FAIL) 'check_log: 1 faulty lines' -- $(CHECK_LOG) $$log || exit 1; \
	done

# Everything that CI runs, in the order that fails soonest
ci: log-check-bad model wrapper-test wrapper-test-bad ci-signoff bench-starts bench-starts-bad ci-flow equiv ci-index-slice signoff-early
	@echo "ci: passed"

# Production test and the implementation figures that sign-off does not measure
DFT_DIR ?= build/dft
DFT_STAGE ?= final
DFT_CPUS ?= 8-11
DFT_PIN = taskset -c $(DFT_CPUS)
DFT_RUN = $(DFT_DIR)/$(DFT_STAGE)
DFT_NETLIST = $(DFT_RUN)/tess_expander.v
SCAN_CHAINS = $(BUILD_DIR)/scan_chains.txt
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
CLOCK_MODES = func shift
CLOCK_REPORTS = $(foreach mode,$(CLOCK_MODES),$(DFT_RUN)/clock_$(mode).txt)
# Flip one bit of one word of one bank for the faulty memory test
FAULT_MACRO = u_reuse2
FAULT_MODEL = fakeram_256x64
FAULT_WORD = 5
FAULT_BIT = 3
NETLIST_BENCH = $(DFT_NETLIST) $(DFT_RUN)/cells.v $(SIM_FILE_LIST) $(DFT_RUN)/cells.v.f
EXPECT_FAIL = python3 scripts/expect_fail.py

.PHONY: dft scan-chains scan-shift scan-shift-bad bist-tap bist-tap-fault bist-tap-bad reset-x reset-x-bad
.PHONY: clock-report check-implementation check-implementation-bad dft-layout

# Write the stage's netlist and the models of its cells and macros
# These targets take the layout as it stands and never start its stages, so the
# netlist is written again on every call and replaced only when it changed.
$(DFT_NETLIST): dft-layout flow/stage_netlist.tcl
	@mkdir -p $(DFT_RUN)
	STAGE=$(DFT_STAGE) STAGE_NETLIST=$@.new $(DFT_PIN) $(LAYOUT) flow/stage_netlist.tcl > $(DFT_RUN)/netlist.log 2>&1 \
	  || (tail -20 $(DFT_RUN)/netlist.log; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "netlist: $(DFT_STAGE) changed"; fi

dft-layout:
	@test -f $(BUILD_DIR)/$(DFT_STAGE).odb || (echo "dft: no database $(BUILD_DIR)/$(DFT_STAGE).odb"; exit 1)
	@test -f $(SCAN_CHAINS) || (echo "dft: no chain list $(SCAN_CHAINS)"; exit 1)

$(DFT_RUN)/cells.v: $(DFT_NETLIST) scripts/cell_models.py
	python3 scripts/cell_models.py $(DFT_NETLIST) -o $@

$(DFT_DIR)/macros.sv: $(MACRO_MODELS) scripts/macro_models.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/macro_models.py $(MACRO_MODELS) -o $@

$(DFT_DIR)/macros_fault.sv: $(MACRO_MODELS) scripts/macro_models.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/macro_models.py $(MACRO_MODELS) -o $@ --fault $(FAULT_MACRO) $(FAULT_WORD) $(FAULT_BIT) --fault-model $(FAULT_MODEL)

# Trace the chains against the layout's list
$(DFT_RUN)/scan_chains.svh: $(DFT_NETLIST) scripts/scan_chains.py scripts/netlist.py dft-layout
	$(DFT_PIN) python3 scripts/scan_chains.py $(DFT_NETLIST) --list $(SCAN_CHAINS) -o $@ > $(DFT_RUN)/scan_chains.log 2>&1 \
	  || (grep -v '^pass' $(DFT_RUN)/scan_chains.log | head -40; exit 1)
	@grep -E '^chain|lengths|enables' $(DFT_RUN)/scan_chains.log

scan-chains: $(DFT_RUN)/scan_chains.svh

# Shift through every chain
scan-shift: $(DFT_RUN)/scan_chains.svh $(DFT_RUN)/cells.v $(DFT_DIR)/macros.sv tb/scan_shift_tb.sv
	$(DFT_PIN) $(SIMULATE_NETLIST) scan_shift_tb $(SIM_INCLUDE)$(DFT_RUN) tb/scan_shift_tb.sv $(NETLIST_BENCH) \
	  $(DFT_DIR)/macros.sv > $(DFT_RUN)/scan_shift.log 2>&1 || (tail -30 $(DFT_RUN)/scan_shift.log; exit 1)
	@grep -E '^(pass|FAIL) chain|^SCAN SHIFT' $(DFT_RUN)/scan_shift.log
	@tail -1 $(DFT_RUN)/scan_shift.log | grep -q 'SCAN SHIFT PASS'

# Cut a flop out of chain 5, which the trace and the shift must reject, and
# the lockup latch between the clocks out of chain 0, which the trace must reject
scan-shift-bad: $(DFT_RUN)/scan_chains.svh $(DFT_RUN)/cells.v $(DFT_DIR)/macros.sv scripts/scan_break.py
	@mkdir -p $(DFT_RUN)/bad
	$(DFT_PIN) python3 scripts/scan_break.py $(DFT_NETLIST) $(DFT_RUN)/bad/lockup.v --chain 0 --lockup
	$(EXPECT_FAIL) 'clock changes without a lockup latch' -- \
	  $(DFT_PIN) python3 scripts/scan_chains.py $(DFT_RUN)/bad/lockup.v --list $(SCAN_CHAINS)
	$(DFT_PIN) python3 scripts/scan_break.py $(DFT_NETLIST) $(DFT_RUN)/bad/tess_expander.v --chain 5 --position 100
	$(EXPECT_FAIL) 'FAIL 1 scan flops on no chain' 'FAIL chain 5 as listed' -- \
	  $(DFT_PIN) python3 scripts/scan_chains.py $(DFT_RUN)/bad/tess_expander.v --list $(SCAN_CHAINS)
	$(EXPECT_FAIL) 'FAIL chain 5:' 'SCAN SHIFT FAIL' -- \
	  $(DFT_PIN) $(SIMULATE_NETLIST) scan_shift_tb $(SIM_INCLUDE)$(DFT_RUN) tb/scan_shift_tb.sv $(DFT_RUN)/bad/tess_expander.v \
	  $(DFT_RUN)/cells.v $(SIM_FILE_LIST) $(DFT_RUN)/cells.v.f $(DFT_DIR)/macros.sv

# Run the memory test through the TAP, clean and with a faulty bank
BIST_BENCH = tb/bist_tap_tb.sv tb/tb_tap_master.sv $(NETLIST_BENCH)

bist-tap: $(DFT_RUN)/cells.v $(DFT_DIR)/macros.sv tb/bist_tap_tb.sv
	$(DFT_PIN) $(SIMULATE_NETLIST) bist_tap_tb $(BIST_BENCH) $(DFT_DIR)/macros.sv > $(DFT_RUN)/bist_tap.log 2>&1 \
	  || (tail -30 $(DFT_RUN)/bist_tap.log; exit 1)
	@grep -E 'bist_tap_tb|FAIL|BIST TAP' $(DFT_RUN)/bist_tap.log
	@tail -1 $(DFT_RUN)/bist_tap.log | grep -q 'BIST TAP PASS'

bist-tap-fault: $(DFT_RUN)/cells.v $(DFT_DIR)/macros_fault.sv tb/bist_tap_tb.sv
	$(DFT_PIN) $(SIMULATE_NETLIST) bist_tap_tb $(BIST_BENCH) $(DFT_DIR)/macros_fault.sv +fault=$(FAULT_MACRO) \
	  > $(DFT_RUN)/bist_tap_fault.log 2>&1 || (tail -30 $(DFT_RUN)/bist_tap_fault.log; exit 1)
	@grep -E 'bist_tap_tb|macro fault|FAIL|BIST TAP' $(DFT_RUN)/bist_tap_fault.log
	@tail -1 $(DFT_RUN)/bist_tap_fault.log | grep -q 'BIST TAP PASS'

# Expect a clean result from the faulty bank, which must fail
bist-tap-bad: $(DFT_RUN)/cells.v $(DFT_DIR)/macros_fault.sv tb/bist_tap_tb.sv
	$(EXPECT_FAIL) 'FAIL status 0001000001, expected 0000000001' 'BIST TAP FAIL' -- \
	  $(DFT_PIN) $(SIMULATE_NETLIST) bist_tap_tb $(BIST_BENCH) $(DFT_DIR)/macros_fault.sv

# Check the RTL's control outputs after reset, with TCK stopped
RESET_X_BENCH = $(MACRO_MODELS) $(DFT_DIR)/rtl_cells.v $(SIM_FILE_LIST) $(DFT_DIR)/rtl_cells.v.f tb/reset_x_tb.sv

$(DFT_DIR)/rtl_cells.v: $(RTL_FILES) scripts/cell_models.py
	@mkdir -p $(DFT_DIR)
	python3 scripts/cell_models.py $(RTL_FILES) -o $@

reset-x: $(DFT_DIR)/rtl_cells.v tb/reset_x_tb.sv
	$(DFT_PIN) $(SIMULATE_RTL) reset_x_tb $(RTL_FILES) $(RESET_X_BENCH) > $(DFT_DIR)/reset_x.log 2>&1 \
	  || (tail -30 $(DFT_DIR)/reset_x.log; exit 1)
	@grep -E 'reset_x_tb|pass|FAIL|RESET X' $(DFT_DIR)/reset_x.log
	@tail -1 $(DFT_DIR)/reset_x.log | grep -q 'RESET X PASS'

# Take the asynchronous clear off tdo, which must then stay unknown
reset-x-bad: $(DFT_DIR)/rtl_cells.v tb/reset_x_tb.sv
	@mkdir -p $(DFT_DIR)/bad_rtl
	sed '/negedge tck or negedge trst_n/,/end else/ s/tdo <= 1.b0;/tdo <= tdo;/' rtl/jtag_tap.sv > $(DFT_DIR)/bad_rtl/jtag_tap.sv
	@! cmp -s rtl/jtag_tap.sv $(DFT_DIR)/bad_rtl/jtag_tap.sv
	$(EXPECT_FAIL) 'FAIL tdo unknown' 'RESET X FAIL' -- \
	  $(DFT_PIN) $(SIMULATE_RTL) reset_x_tb $(filter-out rtl/jtag_tap.sv,$(RTL_FILES)) $(DFT_DIR)/bad_rtl/jtag_tap.sv $(RESET_X_BENCH)

# Run the bench on the RTL from drawn and all-ones start states
# Data registers without a reset start at these values, and the bench must not see them.
STARTS_DIR ?= build/starts
START_SEEDS ?= 1 2 3
START_JOBS ?= 4
BENCH_STARTS = --simulate "$(SIMULATE_RTL_SINGLE)" --start "ones=$(call sim_start_ones,tess_expander)" \
  $(foreach seed,$(START_SEEDS),--start "random$(seed)=$(call sim_start_random,$(seed),tess_expander)") \
  --files="$(DFT_DIR)/rtl_cells.v $(SIM_FILE_LIST) $(DFT_DIR)/rtl_cells.v.f" --jobs $(START_JOBS)
.PHONY: bench-starts bench-starts-bad

bench-starts: $(DFT_DIR)/rtl_cells.v
	python3 scripts/bench_starts.py $(BENCH_STARTS) --out $(STARTS_DIR)

# Leave the patch input's main valid flag without a reset, which the drawn starts must catch
bench-starts-bad: $(DFT_DIR)/rtl_cells.v
	@mkdir -p $(STARTS_DIR)/bad_rtl
	sed "/if (rst) begin/,/end else begin/ { /main_valid <= 1'b0;/d }" rtl/patch_input.sv > $(STARTS_DIR)/bad_rtl/patch_input.sv
	@! cmp -s rtl/patch_input.sv $(STARTS_DIR)/bad_rtl/patch_input.sv
	$(EXPECT_FAIL) 'FAIL ones +test=workload' 'BENCH STARTS FAIL' -- python3 scripts/bench_starts.py $(BENCH_STARTS) \
	  --rtl $(patsubst rtl/patch_input.sv,$(STARTS_DIR)/bad_rtl/patch_input.sv,$(RTL_FILES)) \
	  --tests +test=workload --out $(STARTS_DIR)/bad

# Check each macro wrapper on its own, in test mode and with test mode low
WRAPPER_DIR ?= build/wrapper
WRAPPER_RTL = rtl/sram_patch.sv rtl/sram_reuse.sv rtl/sram_index.sv
WRAPPER_BENCH = rtl/clock_gate.sv $(MACRO_MODELS) $(WRAPPER_DIR)/rtl_cells.v $(SIM_FILE_LIST) $(WRAPPER_DIR)/rtl_cells.v.f \
  tb/sram_wrapper_tb.sv

.PHONY: wrapper-test wrapper-test-bad

$(WRAPPER_DIR)/rtl_cells.v: rtl/clock_gate.sv scripts/cell_models.py
	@mkdir -p $(WRAPPER_DIR)
	python3 scripts/cell_models.py rtl/clock_gate.sv -o $@

wrapper-test: $(WRAPPER_DIR)/rtl_cells.v tb/sram_wrapper_tb.sv
	$(DFT_PIN) $(SIMULATE_RTL) sram_wrapper_tb $(WRAPPER_RTL) $(WRAPPER_BENCH) > $(WRAPPER_DIR)/wrapper_test.log 2>&1 \
	  || (tail -30 $(WRAPPER_DIR)/wrapper_test.log; exit 1)
	@grep -E 'sram_wrapper_tb|FAIL|WRAPPER TEST' $(WRAPPER_DIR)/wrapper_test.log
	@tail -1 $(WRAPPER_DIR)/wrapper_test.log | grep -q 'WRAPPER TEST PASS'

# Swap the enable terms of the reuse-cache pattern, which the testbench must catch
wrapper-test-bad: $(WRAPPER_DIR)/rtl_cells.v tb/sram_wrapper_tb.sv
	@mkdir -p $(WRAPPER_DIR)/bad_rtl
	sed 's/? we : ce)/? ce : we)/' rtl/sram_reuse.sv > $(WRAPPER_DIR)/bad_rtl/sram_reuse.sv
	@! cmp -s rtl/sram_reuse.sv $(WRAPPER_DIR)/bad_rtl/sram_reuse.sv
	$(EXPECT_FAIL) 'FAIL sram_reuse test mode' 'WRAPPER TEST FAIL' -- \
	  $(DFT_PIN) $(SIMULATE_RTL) sram_wrapper_tb $(filter-out rtl/sram_reuse.sv,$(WRAPPER_RTL)) $(WRAPPER_DIR)/bad_rtl/sram_reuse.sv \
	  $(WRAPPER_BENCH)

# Report the clock trees by mode
$(DFT_RUN)/clock_%.txt: dft-layout flow/clock_report.tcl
	@mkdir -p $(DFT_RUN)
	MODE=$* CLOCK_STAGE=$(DFT_STAGE) CLOCK_REPORT=$@ $(DFT_PIN) $(LAYOUT) flow/clock_report.tcl > $(DFT_RUN)/clock_$*.log 2>&1 \
	  || (tail -20 $(DFT_RUN)/clock_$*.log; exit 1)

clock-report: $(CLOCK_REPORTS)

# Measure utilization, Vt mix, chains and clocks, then check pins and macros
check-implementation: $(CLOCK_REPORTS)
	$(DFT_PIN) python3 scripts/check_implementation.py $(BUILD_DIR)/$(DFT_STAGE).def --chains $(SCAN_CHAINS) --clocks $(CLOCK_REPORTS)
	$(DFT_PIN) python3 scripts/check_floorplan.py $(BUILD_DIR)/$(DFT_STAGE).def

# Reject a database that misses each target
check-implementation-bad:
	$(EXPECT_FAIL) 'FAIL utilization' 'FAIL SLVT' 'FAIL chain lengths' 'on no chain' 'no tree' 'tck has latency' -- \
	  python3 scripts/check_implementation.py tests/cases/bad_implementation.def --chains tests/cases/bad_scan_chains.txt \
	  --clocks tests/cases/bad_clock_report.txt

dft: scan-chains scan-shift scan-shift-bad bist-tap bist-tap-fault bist-tap-bad reset-x reset-x-bad check-implementation \
  check-implementation-bad check-floorplan-bad scan-capture scan-capture-bad
	@echo "dft: passed"

# Capture with the write data of one index buffer bit stuck at each value, which
# the test-mode read data must bring to a register
CAPTURE_MACRO = u_index0.u_macro
CAPTURE_BIT = 17
CAPTURE_PATTERNS = 64
CAPTURE_BENCH = scan_capture_tb $(SIM_INCLUDE)$(DFT_RUN) tb/scan_capture_tb.sv $(NETLIST_BENCH) $(DFT_DIR)/macros.sv \
  +patterns=$(CAPTURE_PATTERNS)
CAPTURE_INPUTS = $(DFT_RUN)/scan_chains.svh $(DFT_RUN)/capture_fault.svh $(DFT_RUN)/cells.v $(DFT_DIR)/macros.sv tb/scan_capture_tb.sv

.PHONY: scan-capture scan-capture-bad

$(DFT_RUN)/capture_fault.svh: $(DFT_NETLIST) scripts/capture_fault.py scripts/scan_chains.py scripts/netlist.py
	$(DFT_PIN) python3 scripts/capture_fault.py $(DFT_NETLIST) --macro $(CAPTURE_MACRO) --bit $(CAPTURE_BIT) -o $@ \
	  > $(DFT_RUN)/capture_fault.log 2>&1 || (tail -20 $(DFT_RUN)/capture_fault.log; exit 1)
	@grep -E 'wd_in|fault site|seen at' $(DFT_RUN)/capture_fault.log

scan-capture: $(CAPTURE_INPUTS)
	$(DFT_PIN) $(SIMULATE_NETLIST) $(CAPTURE_BENCH) > $(DFT_RUN)/scan_capture.log 2>&1 || (tail -30 $(DFT_RUN)/scan_capture.log; exit 1)
	@grep -E 'chains, longest|fault on|[1-9][0-9]* differ|^  chain|^(pass|FAIL)|^SCAN CAPTURE' $(DFT_RUN)/scan_capture.log
	@tail -1 $(DFT_RUN)/scan_capture.log | grep -q 'SCAN CAPTURE PASS'

# Hold test_mode low in capture, where the macros give unknown read data, so the
# fault must go undetected
scan-capture-bad: $(CAPTURE_INPUTS)
	$(EXPECT_FAIL) 'FAIL stuck at 0 not detected' 'FAIL stuck at 1 not detected' 'SCAN CAPTURE FAIL' -- \
	  $(DFT_PIN) $(SIMULATE_NETLIST) $(CAPTURE_BENCH) +capture_test_mode=0

# Capture the same bit of every macro's write data, and tell whether test mode is needed
# A site that is also caught with test_mode low reaches its observers through other logic,
# so it says nothing about that macro's test-mode pattern.
CAPTURE_MACROS = u_index0 u_index1 u_store_lo u_store_hi u_reuse0 u_reuse1 u_reuse2 u_reuse3
.PHONY: scan-capture-macros
scan-capture-macros: dft-layout
	@for macro in $(CAPTURE_MACROS); do \
	  rm -f $(DFT_RUN)/capture_fault.svh; \
	  $(MAKE) --no-print-directory CAPTURE_MACRO=$$macro.u_macro scan-capture > $(DFT_RUN)/capture_$$macro.log 2>&1 \
	    || { tail -20 $(DFT_RUN)/capture_$$macro.log; echo "scan-capture-macros: $$macro failed"; exit 1; }; \
	  grep -E 'fault on|^pass' $(DFT_RUN)/capture_$$macro.log; \
	  if $(MAKE) --no-print-directory CAPTURE_MACRO=$$macro.u_macro scan-capture-bad >> $(DFT_RUN)/capture_$$macro.log 2>&1; then \
	    echo "scan-capture-macros: $$macro caught only in test mode"; \
	  else \
	    echo "scan-capture-macros: $$macro also caught with test_mode low, not through its pattern"; \
	  fi; \
	done; rm -f $(DFT_RUN)/capture_fault.svh

# Figures of the integration notes, from the final layout, its views and its whole sign-off
SIGNOFF_DIR ?= build/signoff/tess_expander
NOTES_DIR ?= build/notes_work
ENGINE_COPIES = 8
IR_SCALE = 1.25
SIGNOFF_FIGURES = --report $(SIGNOFF_DIR)/report.json --def $(BUILD_DIR)/final.def
POWER_SPLIT = CORNERS=typical POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl $(PIN) $(LAYOUT) flow/power_split.tcl
.PHONY: integration-figures bump-table ir-budget power-split view-figures bench-figures integration-figures-bad

bump-table:
	python3 scripts/bump_table.py $(BUILD_DIR)/bumps.csv --ir-script flow/ir.tcl

ir-budget:
	python3 scripts/ir_budget.py $(SIGNOFF_FIGURES) --ir-dir $(SIGNOFF_DIR)/ir --limits signoff/tess_expander.limits.toml \
	  --scale $(IR_SCALE)

# Split the window's power with sign-off's parasitics, and total it once more on the router's own extraction
power-split:
	@test -f $(BUILD_DIR)/final.odb || (echo "power-split: no database $(BUILD_DIR)/final.odb"; exit 1)
	@mkdir -p $(NOTES_DIR)
	POWER_SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef $(POWER_SPLIT) > $(NOTES_DIR)/power_split.log 2>&1 \
	  || (tail -20 $(NOTES_DIR)/power_split.log; exit 1)
	POWER_SPEF= $(POWER_SPLIT) > $(NOTES_DIR)/power_split_extracted.log 2>&1 || (tail -20 $(NOTES_DIR)/power_split_extracted.log; exit 1)
	python3 scripts/power_table.py $(NOTES_DIR)/power_split.log --extracted $(NOTES_DIR)/power_split_extracted.log \
	  $(SIGNOFF_FIGURES) --copies $(ENGINE_COPIES)

view-figures:
	python3 scripts/view_figures.py --lef $(HANDOFF_DIR)/tess_expander.lef --lib slow=$(HANDOFF_DIR)/tess_expander_slow.lib \
	  --lib fast=$(HANDOFF_DIR)/tess_expander_fast.lib

bench-figures:
	python3 scripts/signoff_report.py $(SIGNOFF_FIGURES) bench_small_patch_cycles

# Idle power: the final netlist runs the bench's register test, whose first 500 ns
# after the resets configure the block and read its registers with no patch sent
IDLE_FROM_NS = 120
IDLE_TO_NS = 490
IDLE_BENCH = $(filter tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"))
.PHONY: idle-power

idle-power: $(DFT_RUN)/cells.v $(DFT_DIR)/macros.sv
	@mkdir -p $(NOTES_DIR)
	$(DFT_PIN) $(SIMULATE_NETLIST) tess_tb $(IDLE_BENCH) $(NETLIST_BENCH) $(DFT_DIR)/macros.sv +test=apb \
	  $(call sim_dump,$(NOTES_DIR)/idle.vcd,$(shell echo $$(( $(IDLE_TO_NS) * 1000 + 10000 )))) > $(NOTES_DIR)/idle_sim.log 2>&1 || true
	@grep -q 'apb: seed' $(NOTES_DIR)/idle_sim.log || (tail -20 $(NOTES_DIR)/idle_sim.log; echo "idle-power: the simulation did not start"; exit 1)
	@echo "idle-power: $$(grep -c 'BENCH ERROR' $(NOTES_DIR)/idle_sim.log) port-timing messages of the bench in the zero-delay netlist run"
	CORNERS=typical IDLE_VCD=$(NOTES_DIR)/idle.vcd IDLE_FROM_NS=$(IDLE_FROM_NS) IDLE_TO_NS=$(IDLE_TO_NS) \
	  POWER_SPEF=$(wildcard $(SIGNOFF_DIR)/parasitics/TT.spef) $(PIN) $(LAYOUT) flow/idle_power.tcl \
	  > $(NOTES_DIR)/idle_power.log 2>&1 || (tail -20 $(NOTES_DIR)/idle_power.log; exit 1)
	@grep -E 'idle_power:|^Total|^Sequential|^Combinational|^Clock|^Macro' $(NOTES_DIR)/idle_power.log

# Area and power by unit and cell class, and each register bank's slack
# The power column needs sign-off's activity and parasitics of the same layout.
.PHONY: area-breakdown bank-slack gating-estimate
BREAKDOWN_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

area-breakdown:
	@test -f $(BUILD_DIR)/final.v || (echo "area-breakdown: no netlist $(BUILD_DIR)/final.v"; exit 1)
	@mkdir -p $(NOTES_DIR)
	@if test -f $(SIGNOFF_DIR)/activity/activity.tcl; then \
	  POWER_SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef POWER_INSTANCES=$(NOTES_DIR)/power_cells.txt $(POWER_SPLIT) \
	    > $(NOTES_DIR)/power_cells.log 2>&1 || (tail -20 $(NOTES_DIR)/power_cells.log; exit 1); \
	  python3 scripts/area_breakdown.py $(BUILD_DIR)/final.v --lef $(BREAKDOWN_LEFS) --power $(NOTES_DIR)/power_cells.txt \
	    --out $(NOTES_DIR)/breakdown.txt; \
	else \
	  echo "area-breakdown: no activity in $(SIGNOFF_DIR), area only"; \
	  python3 scripts/area_breakdown.py $(BUILD_DIR)/final.v --lef $(BREAKDOWN_LEFS) --out $(NOTES_DIR)/breakdown.txt; \
	fi

$(BUILD_DIR)/bank_slack.txt: $(BUILD_DIR)/final.odb flow/bank_slack.tcl
	BANK_SLACK=$@ $(PIN) $(LAYOUT) flow/bank_slack.tcl > $(BUILD_DIR)/bank_slack.log 2>&1 || (tail -20 $(BUILD_DIR)/bank_slack.log; exit 1)

bank-slack: $(BUILD_DIR)/bank_slack.txt
	@grep ' ENA gate ' $< | sort -g -k4 | head -5

gating-estimate: $(BUILD_DIR)/bank_slack.txt
	python3 scripts/gating_estimate.py $<

integration-figures: bump-table ir-budget power-split view-figures bench-figures

# Reject a sign-off report of another layout, a bump list without VSS and a split far from sign-off's power
integration-figures-bad:
	$(EXPECT_FAIL) 'was made on another layout' -- \
	  python3 scripts/signoff_report.py --report tests/cases/stale_signoff_report.json --def tests/cases/power_layout.def power_mw
	$(EXPECT_FAIL) 'FAIL no VSS bump' -- python3 scripts/bump_table.py tests/cases/bad_bumps.csv --ir-script flow/ir.tcl
	$(EXPECT_FAIL) 'FAIL the split is more than 1% away' -- \
	  python3 scripts/power_table.py tests/cases/power_split_groups.txt --extracted tests/cases/power_split_groups.txt \
	  --report tests/cases/bad_power_report.json --def tests/cases/power_layout.def --copies $(ENGINE_COPIES)
