include tools/activity.mk

# STRESS SET AND QUIESCENT STATES
# Every run starts with memory BIST and enters test mode. The stress set is then shifted
# and captured on a netlist, and the activity of its window tells which cell input pins
# it drove to 0 and to 1, while the values of every net in its held states tell which
# pins it held at each level and stressed. A quiescent run loads the chains for one of
# the two IDDQ states, which must be steady and known with the SRAMs deselected and the
# BIST idle, and sums its leakage from the typical Liberty.
STRESS_DIR ?= $(CHECK_DIR)/stress
QUIESCENT_DIR ?= $(CHECK_DIR)/quiescent
STRESS_SCOPE := stress_set_tb/dut
STRESS_RANDOM_LOADS ?= 24
STRESS_SOURCES := scripts/stress_set.sv scripts/liberty.py scripts/saif_pins.py scripts/chain_description.py \
                  $(KIT_MODELS) tools/activity.mk tools/four_state.mk
STRESS_MODELS := $(CELL_MODEL) $(SRAM_WRAPPERS)
TYPICAL_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYPICAL_LIBERTY := $(SRAM_KIT)/lib/$(LINE_SRAM)_typ_1p20V_25C.lib $(SRAM_KIT)/lib/$(MAP_SRAM)_typ_1p20V_25C.lib

# Ports held by test mode, for the causes of the pins that the set leaves at one level.
# The pass mark lies below the 95.54% of r37. The faulty input keeps group 1 on the held
# core clock, so that a quarter of the flops never shift.
TEST_PORTS := test_mode mbist_en core_clk ring_clk
STRESS_MINIMUM ?= 95.0
STRESS_BAD_PIN := u_core_clock_mux1.u_mux/S

# The quiescent checks. The BIST controller is idle in IDLE, the first value of state_t,
# and the quiescent loads put that code into its state flops.
CLOCK_PORTS := core_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
SRAM_SELECTS := A_MEN B_MEN A_BIST_MEN B_BIST_MEN
BIST_STATE := u_mbist_controller.state
BIST_IDLE := 0
QUIESCENT_STATES := 0 1

longest_chain = $$(awk -F, 'NR > 1 && $$6 + 0 > longest { longest = $$6 + 0 } END { print longest + 0 }' $(CHAIN_DESCRIPTION))

# $(call set_flops,FILE) writes the chain and position of each BIST state flop, with the
# bit of the idle code that it takes, for the testbench.
define set_flops
awk -F, -v register='$(BIST_STATE)' -v code=$(BIST_IDLE) ' \
    NR > 1 && index($$9, register "[") == 1 { \
        bit = substr($$9, length(register) + 2) + 0; count++; \
        chains = chains separator $$1; positions = positions separator $$8; \
        values = values separator int(code / 2 ^ bit) % 2; separator = ", " } \
    END { if (!count) exit 1; \
        printf "// written by scripts/stress.mk from %s\n", FILENAME; \
        printf "localparam int SET_FLOPS = %d;\n", count; \
        printf "localparam int SET_CHAIN [SET_FLOPS] = %c{%s};\n", 39, chains; \
        printf "localparam int SET_POSITION [SET_FLOPS] = %c{%s};\n", 39, positions; \
        printf "localparam bit SET_VALUE [SET_FLOPS] = %c{%s};\n", 39, values }' \
    $(CHAIN_DESCRIPTION) > $(1) || { echo "FAIL: no flops of $(BIST_STATE) in $(CHAIN_DESCRIPTION)"; exit 1; }
endef

stress_probes = python3 scripts/stress_pins.py probes $(1) $(2) --models $(STRESS_MODELS) --liberty $(TYPICAL_LIBERTY)

# $(call stress_run,FOLDER,NETLIST,PLUSARGS,PASS_LINE[,PROBES]) plans the window, then
# runs the testbench with the activity of that window in FOLDER/activity.saif. With
# PROBES set, the held states and the values of every net in them are written too. The
# run passes on exit 0 with its pass line and a written activity.
define stress_run
$(call file_list,$(1),$(KIT_MODELS) $(2) scripts/stress_set.sv); \
start=$$(date +%s); shifts=$(longest_chain); \
if [ "$$shifts" -lt 1 ]; then echo "FAIL $(1): no chain length in $(CHAIN_DESCRIPTION)"; exit 1; fi; \
$(call set_flops,$(1)/stress_chains.svh); \
$(if $(5),$(call stress_probes,$(2),$(1)/stress_probes.svh) > $(1)/probes.log 2>&1 || { cat $(1)/probes.log; exit 1; };) \
arguments="-I $(1) +shifts=$$shifts $(3) $(if $(5),-DSTRESS_PROBES +held_states=$(1)/held_states.csv +held_values=$(1)/held_values.txt)"; \
$(call simulate_tops,$(1)/files.f,stress_set_tb,$$arguments +plan,$(1)/plan.log); \
from=$$(sed -n 's/^WINDOW from \([0-9][0-9]*\) ticks$$/\1/p' $(1)/plan.log); \
if [ -z "$$from" ]; then tail -20 $(1)/plan.log; echo "FAIL $(1): no window in $(1)/plan.log"; exit 1; fi; \
rm -f $(1)/activity.saif $(1)/held_states.csv $(1)/held_values.txt; \
$(call simulate_tops,$(1)/files.f,stress_set_tb,$$arguments +window_from=$$from \
    $(call activity_options,$(1)/activity.saif,$(STRESS_SCOPE),$$from),$(1)/simulation.log); status=$$?; \
if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(1)/simulation.log || [ ! -s $(1)/activity.saif ]; then \
    tail -20 $(1)/simulation.log; echo "FAIL $(1): exit $$status, see $(1)/simulation.log"; exit 1; \
fi; \
echo "ok   $(1): $$(grep -h '^BIST' $(1)/simulation.log | cut -d: -f1); $$(grep -h '^$(4)' $(1)/simulation.log) ($$(( $$(date +%s) - start )) s)"
endef

# $(call bist_passed,FOLDER) fails a run of the good netlist whose memory BIST failed.
bist_passed = grep -q '^BIST PASS' $(1)/simulation.log || { grep -h '^BIST' $(1)/simulation.log; echo "FAIL $(1): memory BIST did not pass"; exit 1; }

# The spares that an ECO uses (USED_SPARES) count as logic, and the chain description
# that every run takes is written with them.
stress_pins = python3 scripts/stress_pins.py count $(1) $(2) --runs $(3) --scope $(STRESS_SCOPE) \
    --models $(STRESS_MODELS) --liberty $(TYPICAL_LIBERTY) --test-ports $(TEST_PORTS) --minimum $(STRESS_MINIMUM) \
    $(if $(USED_SPARES),--used-spares $(USED_SPARES))

quiescent_state = python3 scripts/quiescent_state.py $(1) $(2)/activity.saif $(2) --scope $(STRESS_SCOPE) \
    --models $(STRESS_MODELS) --liberty $(TYPICAL_LIBERTY) --macro-liberty $(SRAM_TYPICAL_LIBERTY) \
    --clock-ports $(CLOCK_PORTS) --select-pins $(SRAM_SELECTS) --bist-state $(BIST_STATE) --bist-idle $(BIST_IDLE)

.PHONY: check-stress-set check-stress-set-bad check-quiescent check-quiescent-bad

# STRESS SET
# One run of the six fixed loads and one of the whole set, so that the summary shows
# what the random loads add. Pins are counted on the activity of the whole window and on
# the values of every net in each held state, and their causes are given on the whole
# set.
check-stress-set: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) $(STRESS_SOURCES) scripts/stress_pins.py $(TYPICAL_LIBERTY) $(USED_SPARES)
	@$(call stress_run,$(STRESS_DIR)/fixed,$(CHECK_NETLIST),+random_loads=0,STRESS SET DONE,probes); \
	$(call bist_passed,$(STRESS_DIR)/fixed)
	@$(call stress_run,$(STRESS_DIR)/full,$(CHECK_NETLIST),+random_loads=$(STRESS_RANDOM_LOADS),STRESS SET DONE,probes); \
	$(call bist_passed,$(STRESS_DIR)/full)
	@start=$$(date +%s); \
	$(call stress_pins,$(CHECK_NETLIST),$(STRESS_DIR),fixed=$(STRESS_DIR)/fixed full=$(STRESS_DIR)/full) \
	    > $(STRESS_DIR)/pins.log 2>&1; status=$$?; \
	cat $(STRESS_DIR)/pins.log; \
	if [ $$status -ne 0 ] || ! grep -q '^STRESS PINS DONE' $(STRESS_DIR)/pins.log; then \
	    echo "FAIL $(STRESS_DIR): exit $$status, see $(STRESS_DIR)/pins.log"; exit 1; \
	fi; \
	echo "ok   $(STRESS_DIR): pins counted ($$(( $$(date +%s) - start )) s), causes in $(STRESS_DIR)/uncovered_pins.csv and unstressed_pins.csv"

# The faulty netlist must fall below the pass mark, and a copy of its held values in
# which one net changes during a held state must be refused.
check-stress-set-bad: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) $(STRESS_SOURCES) scripts/stress_pins.py $(TYPICAL_LIBERTY) \
                      tests/cases/quiescent/pin_fault.py
	@mkdir -p $(STRESS_DIR)_bad
	@python3 tests/cases/quiescent/pin_fault.py $(CHECK_NETLIST) $(STRESS_DIR)_bad/netlist.v --fault low --pin '$(STRESS_BAD_PIN)' \
	    > $(STRESS_DIR)_bad/fault.log 2>&1 || { cat $(STRESS_DIR)_bad/fault.log; exit 1; }
	@$(call stress_run,$(STRESS_DIR)_bad,$(STRESS_DIR)_bad/netlist.v,+random_loads=$(STRESS_RANDOM_LOADS),STRESS SET DONE,probes)
	@if $(call stress_pins,$(STRESS_DIR)_bad/netlist.v,$(STRESS_DIR)_bad,full=$(STRESS_DIR)_bad) \
	    > $(STRESS_DIR)_bad/pins.log 2>&1; then \
	    echo "FAIL $(STRESS_DIR)_bad: the pin count passed a netlist with $(STRESS_BAD_PIN) tied low"; exit 1; \
	fi; \
	if ! grep -q '^STRESS PINS FAIL' $(STRESS_DIR)_bad/pins.log; then \
	    tail -20 $(STRESS_DIR)_bad/pins.log; echo "FAIL $(STRESS_DIR)_bad: no message like 'STRESS PINS FAIL'"; exit 1; \
	fi; \
	echo "ok   $(STRESS_DIR)_bad: rejected, $$(grep -h '^STRESS PINS FAIL' $(STRESS_DIR)_bad/pins.log)"
	@mkdir -p $(STRESS_DIR)_bad/changed && ln -sf ../activity.saif ../held_states.csv $(STRESS_DIR)_bad/changed/
	@awk '!changed && $$2 == "end" { $$3 = ($$3 ~ /^0/ ? "1" : "0") substr($$3, 2); changed = 1 } { print }' $(STRESS_DIR)_bad/held_values.txt \
	    > $(STRESS_DIR)_bad/changed/held_values.txt
	@if $(call stress_pins,$(STRESS_DIR)_bad/netlist.v,$(STRESS_DIR)_bad/changed,changed=$(STRESS_DIR)_bad/changed) \
	    > $(STRESS_DIR)_bad/changed/pins.log 2>&1; then \
	    echo "FAIL $(STRESS_DIR)_bad/changed: the pin count passed a held state that is not steady"; exit 1; \
	fi; \
	if ! grep -q 'is not steady' $(STRESS_DIR)_bad/changed/pins.log; then \
	    tail -20 $(STRESS_DIR)_bad/changed/pins.log; echo "FAIL $(STRESS_DIR)_bad/changed: no message like 'is not steady'"; exit 1; \
	fi; \
	echo "ok   $(STRESS_DIR)_bad/changed: rejected, $$(grep -h 'is not steady' $(STRESS_DIR)_bad/changed/pins.log)"

# QUIESCENT STATES
# Each state is entered after memory BIST and test mode entry with one load, and
# checked and summed on its own.
check-quiescent: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) $(STRESS_SOURCES) scripts/stress_pins.py scripts/quiescent_state.py \
                 $(TYPICAL_LIBERTY) $(SRAM_TYPICAL_LIBERTY) $(USED_SPARES)
	@mkdir -p $(QUIESCENT_DIR) && echo "# written by scripts/stress.mk from $(CHECK_NETLIST)" > $(QUIESCENT_DIR)/summary.txt
	@for value in $(QUIESCENT_STATES); do \
	    run=$(QUIESCENT_DIR)/load$$value; \
	    $(call stress_run,$$run,$(CHECK_NETLIST),+quiescent=$$value,QUIESCENT held); \
	    $(call bist_passed,$$run); \
	    start=$$(date +%s); \
	    $(call quiescent_state,$(CHECK_NETLIST),$$run) > $$run/state.log 2>&1; status=$$?; \
	    cat $$run/state.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^QUIESCENT PASS' $$run/state.log; then \
	        echo "FAIL $$run: exit $$status, see $$run/state.log"; exit 1; \
	    fi; \
	    echo "ok   $$run: state checked ($$(( $$(date +%s) - start )) s)"; \
	    { echo "chains loaded with $$value: $$(grep -h '^QUIESCENT PASS' $$run/state.log)"; \
	      grep -h -e '^leakage by' -e '^  standard cells' -e '^  SRAM macros' $$run/summary.txt | sed 's/^/  /'; } >> $(QUIESCENT_DIR)/summary.txt; \
	done

# Each row gives a faulty netlist, or none, and the testbench's arguments for its state.
check-quiescent-bad: $(CHAIN_DESCRIPTION) $(CHECK_NETLIST) $(STRESS_SOURCES) scripts/stress_pins.py scripts/quiescent_state.py \
                     $(TYPICAL_LIBERTY) $(SRAM_TYPICAL_LIBERTY) tests/cases/quiescent/faults.csv tests/cases/quiescent/pin_fault.py
	@tail -n +2 tests/cases/quiescent/faults.csv | while IFS=, read -r fault pin state shows; do \
	    run=$(QUIESCENT_DIR)_bad/$$fault-$$(echo "$$pin$$state" | tr -c 'A-Za-z0-9_\n' '_'); \
	    mkdir -p $$run; netlist=$(CHECK_NETLIST); change="$$state"; \
	    if [ "$$fault" != none ]; then \
	        netlist=$$run/netlist.v; change="$$pin $$fault"; \
	        python3 tests/cases/quiescent/pin_fault.py $(CHECK_NETLIST) $$netlist --fault $$fault --pin "$$pin" \
	            > $$run/fault.log 2>&1 || { cat $$run/fault.log; exit 1; }; \
	    fi; \
	    $(call stress_run,$$run,$$netlist,$$state,QUIESCENT held); \
	    if $(call quiescent_state,$$netlist,$$run) > $$run/state.log 2>&1; then \
	        echo "FAIL $$run: the quiescent check passed a state with $$change"; exit 1; \
	    fi; \
	    if ! grep -q -E "$$shows" $$run/summary.txt; then \
	        tail -20 $$run/state.log; echo "FAIL $$run: no message like '$$shows'"; exit 1; \
	    fi; \
	    echo "ok   $$run: rejected, $$(grep -h -m 1 -E "$$shows" $$run/summary.txt); $$(grep -h '^QUIESCENT FAIL' $$run/state.log)"; \
	done
