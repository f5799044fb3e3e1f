# Equivalence of the placed netlist with the RTL

# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with the inputs one folder below.
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
EQUIV_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
EQUIV_LIBS += $(foreach macro,$(EQUIV_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv

$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb flow/netlist.tcl
	$(PIN) $(LAYOUT) flow/netlist.tcl > $(BUILD_DIR)/netlist.log 2>&1 || (tail -20 $(BUILD_DIR)/netlist.log; exit 1)

equiv: $(BUILD_DIR)/place.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL"
	gatesyn ref --top tess_expander $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	cp $(BUILD_DIR)/place.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py $(EQUIV_DIR) $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: placed netlist against the RTL"
	cd $(EQUIV_DIR) && $(PIN) eqcheck --config job.yaml > check.log 2>&1; status=$$?; tail -15 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED (exit $$status)"; exit 1; fi
	@echo "equivalence: proved"
