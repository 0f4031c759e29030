EQUIVALENCE_STAGE ?= detail_place
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
EQUIVALENCE_CLOCKS := core_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
comma := ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(1)))]

# The scan outputs, which the RTL ties low and the layout drives from the chains, are
# taken off every design of the proof.
without_scan_outputs = perl -0pe 's/,\s*\bscan_out\b(\s*[,)])/$$1/; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $$1scan_out;/' $(1) > $(2)

# Words 1 and 2 are the golden and the candidate netlists in in/, word 3 the job's name,
# word 4 the lines that set how registers are compared.
define equivalence_job
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/$(1)', 'in/reference.v.boxes']" \
	    "  - ['in/$(2)', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: $(call quoted_list,$(SLOW_LIBERTY))" \
	    $(4) \
	    "clock: $(call quoted_list,$(EQUIVALENCE_CLOCKS))" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "budget_wall_s: 3600" \
	    "threads: 4" \
	    "report_json: '$(3).json'" \
	    "log_file: '$(3).log'" > $(EQUIVALENCE_DIR)/$(3).yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config $(3).yaml > $(3).out 2>&1; \
	    status=$$?; echo "$(3): $$(grep -h 'Verdict' $(3).out | sed 's/.*Verdict: //')"; exit $$status
endef

.PHONY: equivalence

# The layout's netlist is proved against the RTL in two steps: the RTL against the
# synthesized netlist, with registers free and the stages of synthesis as hints, then
# that netlist against the layout's, register by register. In one step, with registers
# free, the proof had not ended after 30 minutes. scan_en and test_mode are held at 0,
# because the flow moves flops between the group clock muxes, which select different
# scan clocks in test mode. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with the inputs one below.
equivalence: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@$(SYNTHESIS_TOOL) ref --top $(TOP) $(patsubst %,--lib %,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@$(call without_scan_outputs,$(NETLIST),$(EQUIVALENCE_DIR)/in/synthesis.v)
	@$(call without_scan_outputs,$(FLOW_DIR)/$(EQUIVALENCE_STAGE).v,$(EQUIVALENCE_DIR)/in/layout.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,reference.v,synthesis.v,synthesis,"mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']")
	$(call equivalence_job,synthesis.v,layout.v,layout,"registers: paired")
