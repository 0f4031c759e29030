include tools/activity.mk

# WORKLOAD ACTIVITY
# The toggles of a flow netlist in the workload bench run, for the functional IR load.
# The window is one row of a frame at the full pixel rate (WORKLOAD_ROW empty takes every
# row of the frame), from its first pixel to the result of its last. A first run must end
# in BENCH PASS and finds the window's edges and tick, the second writes the nets of the
# window, and saif_pins.py puts them on the cell pins.
WORKLOAD_ROOT := build/activity
WORKLOAD_BENCH := tb/road_refiner_tb.sv
WORKLOAD_TOPS := road_refiner_tb workload_window
WORKLOAD_SCOPE := road_refiner_tb/dut
WORKLOAD_CASE := workload
WORKLOAD_FRAME ?= 2
WORKLOAD_ROW ?= 9
WORKLOAD_PERIOD ?=
WORKLOAD_WINDOW := +test=$(WORKLOAD_CASE) +window_frame=$(WORKLOAD_FRAME) $(if $(WORKLOAD_ROW),+window_row=$(WORKLOAD_ROW)) \
                   $(if $(WORKLOAD_PERIOD),+period_ns=$(WORKLOAD_PERIOD))
WORKLOAD_SOURCES := $(WORKLOAD_BENCH) $(wildcard tests/cases/$(WORKLOAD_CASE)/*.hex) scripts/workload_window.sv \
                    scripts/saif_pins.py scripts/chain_description.py $(KIT_MODELS) tools/activity.mk tools/four_state.mk
workload_activity = $(WORKLOAD_ROOT)/$(notdir $(basename $(1)))/workload.saif

.PHONY: workload-activity

workload-activity: $(call workload_activity,$(CHECK_NETLIST))
	@cat $(<D)/window.txt

.PRECIOUS: $(WORKLOAD_ROOT)/%/workload.inputs

$(WORKLOAD_ROOT)/%/workload.inputs: $(LAYOUT_DIR)/%.v $(WORKLOAD_SOURCES) FORCE
	$(call inputs_stamp,$(WORKLOAD_WINDOW) $(WORKLOAD_SCOPE) $(SIMULATION_OPTIONS) $(SIMULATION_SEED) $(SIMULATION_VERSION))

$(WORKLOAD_ROOT)/%/workload.saif: $(WORKLOAD_ROOT)/%/workload.inputs
	@echo "workload activity of $(LAYOUT_DIR)/$*.v: started $$(date +%T)"
	@rm -f $(@D)/window.txt $(@D)/nets.saif
	@printf '%s\n' $(KIT_MODELS) $(LAYOUT_DIR)/$*.v $(WORKLOAD_BENCH) scripts/workload_window.sv > $(@D)/files.f
	@start=$$(date +%s); \
	$(call simulate_tops,$(@D)/files.f,$(WORKLOAD_TOPS),$(WORKLOAD_WINDOW),$(@D)/survey.log); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/survey.log || ! grep -q '^WINDOW first' $(@D)/survey.log; then \
	    tail -20 $(@D)/survey.log; echo "FAIL workload activity: the survey run did not pass, see $(@D)/survey.log"; exit 1; \
	fi; \
	grep -h -E '^(WINDOW|DUTY) ' $(@D)/survey.log > $(@D)/window.txt; \
	set -- $$(sed -n 's/^WINDOW first \([0-9]*\) stop \([0-9]*\) pixels \([0-9]*\) from \([0-9]*\) to .*/\1 \2 \3 \4/p' $(@D)/window.txt); \
	echo "survey: $$(( $$(date +%s) - start )) s, window from edge $$1 to $$2"; \
	$(call simulate_tops,$(@D)/files.f,$(WORKLOAD_TOPS),$(WORKLOAD_WINDOW) +window_first=$$1 +window_stop=$$2 +window_pixels=$$3 \
	    $(call activity_options,$(@D)/nets.saif,$(WORKLOAD_SCOPE),$$4),$(@D)/window.log); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^WINDOW ends' $(@D)/window.log || [ ! -s $(@D)/nets.saif ]; then \
	    tail -20 $(@D)/window.log; echo "FAIL workload activity: the window run did not pass, see $(@D)/window.log"; exit 1; \
	fi; \
	python3 scripts/saif_pins.py $(LAYOUT_DIR)/$*.v $(@D)/nets.saif $@.part --scope $(WORKLOAD_SCOPE) \
	    --models $(CELL_MODEL) $(SRAM_WRAPPERS) > $(@D)/pins.log 2>&1 || { cat $(@D)/pins.log; exit 1; }; \
	mv $@.part $@; \
	echo "workload activity: $$(( $$(date +%s) - start )) s, $$(cat $(@D)/pins.log)"
