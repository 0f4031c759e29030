include tools/four_state.mk

# GATE-LEVEL CHECKS
# Each check has a twin ending in -bad, which passes only when the check fails on the
# faulty inputs from tests/cases.
CHECK_NETLIST ?= build/flow/detail_place.v
CHECK_RTL ?= $(RTL)
CHECK_DIR := build/checks/$(notdir $(basename $(CHECK_NETLIST)))
RTL_CHECK_DIR := build/checks/rtl
HANDOFF_DIR ?= build/handoff
CHAIN_DESCRIPTION := $(CHECK_DIR)/scan_chains.csv
SRAM_COUNT := 16

# KIT MODELS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODEL := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CELL_MODEL)
SRAM_WRAPPERS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SRAM_CORES := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS := $(CELL_MODELS) $(SRAM_CORES) $(SRAM_WRAPPERS)

# RUNS
# A run passes only on exit 0 with the testbench's own pass line in its log, so a
# missing file, a crash or a run cut short fails. A faulty input must fail with the
# message that its fault should cause.
file_list = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f

define expect_pass
start=$$(date +%s); $(call simulate,$(1)/files.f,$(2),$(1)/simulation.log,$(1)); status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1)/simulation.log; then \
    tail -20 $(1)/simulation.log; echo "FAIL $(1): exit $$status, see $(1)/simulation.log"; exit 1; \
fi; \
echo "ok   $(1): $$(grep -h '^$(3)' $(1)/simulation.log) ($$(( $$(date +%s) - start )) s)"
endef

define expect_failure
start=$$(date +%s); $(call simulate,$(1)/files.f,$(2),$(1)/simulation.log,$(1)); status=$$?; \
if [ $$status -eq 0 ]; then echo "FAIL $(1): the faulty input passed"; exit 1; fi; \
if ! grep -q -E "$(3)" $(1)/simulation.log; then \
    tail -20 $(1)/simulation.log; echo "FAIL $(1): exit $$status without a message like '$(3)'"; exit 1; \
fi; \
echo "ok   $(1): rejected, $$(grep -h -m 1 -E "$(3)" $(1)/simulation.log) ($$(( $$(date +%s) - start )) s)"
endef

.PHONY: checks checks-bad chain-description check-chains handoff-chains check-chains-bad check-scan \
        check-scan-bad check-four-state check-four-state-bad check-bist check-bist-bad

checks: check-chains check-scan check-four-state check-bist
checks-bad: check-chains-bad check-scan-bad check-four-state-bad check-bist-bad

# CHAIN DESCRIPTION
# Spare flops that an ECO uses (USED_SPARES) are traced like the others, and may stay
# off the chains with SCE held low.
chain-description check-chains: $(CHAIN_DESCRIPTION)

$(CHAIN_DESCRIPTION): $(CHECK_NETLIST) scripts/chain_description.py $(CELL_MODEL) $(SRAM_WRAPPERS) $(USED_SPARES)
	@mkdir -p $(@D)
	@python3 scripts/chain_description.py $(CHECK_NETLIST) $@ --models $(CELL_MODEL) $(SRAM_WRAPPERS) \
	    $(if $(USED_SPARES),--used-spares $(USED_SPARES))

handoff-chains: $(CHAIN_DESCRIPTION)
	@mkdir -p $(HANDOFF_DIR)
	cp $(CHAIN_DESCRIPTION) $(HANDOFF_DIR)/$(TOP)_scan_chains.csv

check-chains-bad: $(CHAIN_DESCRIPTION) tests/cases/chain_description/faults.csv tests/cases/scan_shift/break_chain.py
	@mkdir -p $(CHECK_DIR)/chains_bad
	@tail -n +2 tests/cases/chain_description/faults.csv | while IFS=, read -r fault chain position other shows; do \
	    run=$(CHECK_DIR)/chains_bad/$$fault; \
	    python3 tests/cases/scan_shift/break_chain.py $(CHECK_NETLIST) $(CHAIN_DESCRIPTION) $$run.v --fault $$fault \
	        --chain $$chain --position $$position $${other:+--other $$other} > $$run.log 2>&1 || { cat $$run.log; exit 1; }; \
	    if python3 scripts/chain_description.py $$run.v $$run.csv --models $(CELL_MODEL) $(SRAM_WRAPPERS) >> $$run.log 2>&1; then \
	        echo "FAIL $$run: the chain description passed a netlist with a $$fault"; exit 1; \
	    fi; \
	    grep -q -E "$$shows" $$run.log || { cat $$run.log; echo "FAIL $$run: no message like '$$shows'"; exit 1; }; \
	    echo "ok   $$run: rejected, $$(grep -h -m 1 -E "$$shows" $$run.log)"; \
	done

# SCAN SHIFT
# The testbench takes its chain table from the description. A faulty netlist is shifted
# against the description of the good one, as a tester would use it.
SCAN_DIR := $(CHECK_DIR)/scan_shift

check-scan: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) scripts/scan_shift.py scripts/scan_shift.sv $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py $(CHAIN_DESCRIPTION) $(SCAN_DIR)/scan_chains.svh
	@$(call file_list,$(SCAN_DIR),$(KIT_MODELS) $(CHECK_NETLIST) scripts/scan_shift.sv)
	@$(call expect_pass,$(SCAN_DIR),scan_shift_tb,SCAN SHIFT PASS)

check-scan-bad: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) scripts/scan_shift.py scripts/scan_shift.sv $(KIT_MODELS) \
                tests/cases/scan_shift/faults.csv tests/cases/scan_shift/break_chain.py
	@tail -n +2 tests/cases/scan_shift/faults.csv | while IFS=, read -r fault chain position other shows; do \
	    run=$(SCAN_DIR)_bad/$$fault; \
	    mkdir -p $$run; \
	    python3 tests/cases/scan_shift/break_chain.py $(CHECK_NETLIST) $(CHAIN_DESCRIPTION) $$run/netlist.v --fault $$fault \
	        $${chain:+--chain $$chain} $${position:+--position $$position} $${other:+--other $$other} \
	        > $$run/fault.log 2>&1 || { cat $$run/fault.log; exit 1; }; \
	    python3 scripts/scan_shift.py $(CHAIN_DESCRIPTION) $$run/scan_chains.svh >> $$run/fault.log 2>&1 || { cat $$run/fault.log; exit 1; }; \
	    $(call file_list,$$run,$(KIT_MODELS) $$run/netlist.v scripts/scan_shift.sv); \
	    $(call expect_failure,$$run,scan_shift_tb,$$shows); \
	done

# FOUR-STATE RESET
# From X, after the reset sequence in functional mode, no control output may be unknown.
# The faulty inputs are an RTL copy and a netlist copy with the reset of mbist_done removed.
FOUR_STATE_SHOWS := mbist_done is x
FOUR_STATE_FLOP := u_mbist_controller.mbist_done$$_DFFE_PP0P_

check-four-state: $(CHECK_RTL) $(CHECK_NETLIST) scripts/four_state_tb.sv $(KIT_MODELS)
	@$(call file_list,$(RTL_CHECK_DIR)/four_state,$(KIT_MODELS) $(CHECK_RTL) scripts/four_state_tb.sv)
	@$(call expect_pass,$(RTL_CHECK_DIR)/four_state,four_state_tb,FOUR STATE PASS)
	@$(call file_list,$(CHECK_DIR)/four_state,$(KIT_MODELS) $(CHECK_NETLIST) scripts/four_state_tb.sv)
	@$(call expect_pass,$(CHECK_DIR)/four_state,four_state_tb,FOUR STATE PASS)

check-four-state-bad: $(CHECK_RTL) $(CHECK_NETLIST) scripts/four_state_tb.sv $(KIT_MODELS) \
                      tests/cases/four_state/mbist_done_reset.patch tests/cases/four_state/drop_reset.py
	@rm -rf $(RTL_CHECK_DIR)/four_state_bad
	@mkdir -p $(RTL_CHECK_DIR)/four_state_bad/copy
	@cp --parents $(CHECK_RTL) $(RTL_CHECK_DIR)/four_state_bad/copy
	@patch -s -p1 -d $(RTL_CHECK_DIR)/four_state_bad/copy < tests/cases/four_state/mbist_done_reset.patch
	@$(call file_list,$(RTL_CHECK_DIR)/four_state_bad,$(KIT_MODELS) $(addprefix $(RTL_CHECK_DIR)/four_state_bad/copy/,$(CHECK_RTL)) scripts/four_state_tb.sv)
	@$(call expect_failure,$(RTL_CHECK_DIR)/four_state_bad,four_state_tb,$(FOUR_STATE_SHOWS))
	@mkdir -p $(CHECK_DIR)/four_state_bad
	@python3 tests/cases/four_state/drop_reset.py $(CHECK_NETLIST) $(CHECK_DIR)/four_state_bad/netlist.v --flop '$(FOUR_STATE_FLOP)' \
	    > $(CHECK_DIR)/four_state_bad/fault.log 2>&1 || { cat $(CHECK_DIR)/four_state_bad/fault.log; exit 1; }
	@$(call file_list,$(CHECK_DIR)/four_state_bad,$(KIT_MODELS) $(CHECK_DIR)/four_state_bad/netlist.v scripts/four_state_tb.sv)
	@$(call expect_failure,$(CHECK_DIR)/four_state_bad,four_state_tb,$(FOUR_STATE_SHOWS))

# MEMORY BIST
# Counters on every SRAM port take the testbench's measure of the March; a stuck output
# bit comes from a wrapper around the kit's model of that one macro.
BIST_DIR := $(CHECK_DIR)/bist

check-bist: $(CHECK_NETLIST) scripts/bist_netlist.py scripts/bist_netlist.sv $(KIT_MODELS)
	@mkdir -p $(BIST_DIR)
	@python3 scripts/bist_netlist.py monitors $(CHECK_NETLIST) $(BIST_DIR)/bist_ports.svh --macros $(SRAM_COUNT)
	@$(call file_list,$(BIST_DIR),$(KIT_MODELS) $(CHECK_NETLIST) scripts/bist_netlist.sv)
	@$(call expect_pass,$(BIST_DIR),bist_netlist_tb,BIST PASS)

check-bist-bad: $(CHECK_NETLIST) scripts/bist_netlist.py scripts/bist_netlist.sv $(KIT_MODELS) tests/cases/bist_netlist/stuck_bits.csv
	@tail -n +2 tests/cases/bist_netlist/stuck_bits.csv | while IFS=, read -r instance port bit value; do \
	    run=$(BIST_DIR)_bad/$${instance%%.*}; \
	    mkdir -p $$run; \
	    python3 scripts/bist_netlist.py stuck $(CHECK_NETLIST) $$run/netlist.v $$run/stuck_model.v --models $(SRAM_WRAPPERS) \
	        --instance $$instance --port $$port --bit $$bit --value $$value > $$run/fault.log 2>&1 || { cat $$run/fault.log; exit 1; }; \
	    python3 scripts/bist_netlist.py monitors $$run/netlist.v $$run/bist_ports.svh --macros $(SRAM_COUNT) >> $$run/fault.log 2>&1 \
	        || { cat $$run/fault.log; exit 1; }; \
	    $(call file_list,$$run,$(KIT_MODELS) $$run/stuck_model.v $$run/netlist.v scripts/bist_netlist.sv); \
	    $(call expect_failure,$$run,bist_netlist_tb,mbist_fail rose to 1); \
	done
