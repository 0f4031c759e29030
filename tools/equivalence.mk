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
	    "log_file: '$(3).log'" > $(or $(5),$(EQUIVALENCE_DIR))/$(3).yaml
	cd $$(realpath $(or $(5),$(EQUIVALENCE_DIR))) && $(EQUIVALENCE_TOOL) --config $(3).yaml > $(3).out 2>&1; \
	    status=$$?; echo "$(3): $$(grep -h 'Verdict' $(3).out | sed 's/.*Verdict: //')"; \
	    $(if $(6),test $$status -eq $(6) || { echo "FAIL $(3): exit $$status where $(6) is expected"; exit 1; },exit $$status)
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
	    --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(LAYOUT_RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@$(call without_scan_outputs,$(NETLIST),$(EQUIVALENCE_DIR)/in/synthesis.v)
	@$(call without_scan_outputs,$(FLOW_DIR)/$(EQUIVALENCE_STAGE).v,$(EQUIVALENCE_DIR)/in/layout.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,reference.v,synthesis.v,synthesis,"mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']")
	$(call equivalence_job,synthesis.v,layout.v,layout,"registers: paired")

# The metal ECO's netlist against the RTL it carries, in the same two jobs: the RTL
# against its own synthesis, then that against the ECO's netlist with each spare flop
# that the change takes renamed to its register (eco/frame_tag_registers.csv). The twin
# ending in -bad compares the base's synthesis, of release 1.5's RTL, with the ECO's
# netlist after reset, registers free, and passes only on NOT-EQUIVALENT.
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_REGISTERS := eco/frame_tag_registers.csv
renamed_registers = python3 scripts/rename_registers.py $(1) $(ECO_REGISTERS) $(ECO_SYNTH_DIR)/registers.tsv $(2)

.PHONY: equivalence-eco equivalence-eco-bad

equivalence-eco: $(ECO_DIR)/final.v $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_REGISTERS)
	@rm -rf $(ECO_EQUIVALENCE_DIR)
	@mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	@$(SYNTHESIS_TOOL) ref --top $(TOP) $(patsubst %,--lib %,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(ECO_EQUIVALENCE_DIR)/in/findings.txt -o $(ECO_EQUIVALENCE_DIR)/in/reference.v $(RTL) \
	    > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	@$(call without_scan_outputs,$(ECO_SYNTH_DIR)/$(TOP).v,$(ECO_EQUIVALENCE_DIR)/in/synthesis.v)
	@$(call renamed_registers,$(ECO_DIR)/final.v,$(ECO_EQUIVALENCE_DIR)/renamed.v)
	@$(call without_scan_outputs,$(ECO_EQUIVALENCE_DIR)/renamed.v,$(ECO_EQUIVALENCE_DIR)/in/layout.v)
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,reference.v,synthesis.v,synthesis,"mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']",$(ECO_EQUIVALENCE_DIR))
	$(call equivalence_job,synthesis.v,layout.v,layout,"registers: paired",$(ECO_EQUIVALENCE_DIR))

equivalence-eco-bad: $(ECO_DIR)/final.v $(NETLIST)
	@rm -rf $(ECO_EQUIVALENCE_DIR)_bad
	@mkdir -p $(ECO_EQUIVALENCE_DIR)_bad/in
	@$(SYNTHESIS_TOOL) ref --top $(TOP) $(patsubst %,--lib %,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(ECO_EQUIVALENCE_DIR)_bad/in/findings.txt -o $(ECO_EQUIVALENCE_DIR)_bad/in/reference.v $(LAYOUT_RTL) \
	    > $(ECO_EQUIVALENCE_DIR)_bad/reference.log 2>&1 || { tail -20 $(ECO_EQUIVALENCE_DIR)_bad/reference.log; exit 1; }
	@$(call without_scan_outputs,$(NETLIST),$(ECO_EQUIVALENCE_DIR)_bad/in/synthesis.v)
	@$(call without_scan_outputs,$(ECO_DIR)/final.v,$(ECO_EQUIVALENCE_DIR)_bad/in/layout.v)
	$(call equivalence_job,synthesis.v,layout.v,release15,"mode: reset" "reset: {core_rst_n: 0$(comma) ring_rst_n: 0}" "reset_cycles: 4",$(ECO_EQUIVALENCE_DIR)_bad,1)
