# TESTBENCH RUNS ON THE SRAM WATCH
# The two cases that lean on the testbench's own SRAM models, in the simulator on the RTL and on RTL copies with
# one fault each. A copy must fail with the message that its fault should cause. Both need the kit models and
# the run macros of scripts/checks.mk.
BENCH_DIR ?= $(RTL_CHECK_DIR)/bench
BENCH_TB := tb/road_refiner_tb.sv
BENCH_MODELS := $(CELL_MODELS) $(SRAM_CORES)
BENCH_CASES := test_mode mbist_fault
BENCH_PATCHES := tests/cases/test_mode/line_bank6_select.patch tests/cases/mbist_fault/map_collar6_write_enable.patch \
                 tests/cases/mbist_fault/last_compare_dropped.patch

# Line bank 6 selected in test mode, map collar 6 writing on its reads, and the compares in LEAVE dropped
TEST_MODE_SHOWS := u_line_bank6[^ ]* selected in test mode
MBIST_FAULT_SHOWS := mbist_fail expected 1 got 0

.PHONY: check-bench check-bench-bad

check-bench: $(CHECK_RTL) $(BENCH_TB) $(BENCH_MODELS) $(foreach name,$(BENCH_CASES),tests/cases/$(name)/stimulus.hex)
	@for name in $(BENCH_CASES); do \
	    run=$(BENCH_DIR)/$$name; \
	    $(call file_list,$$run,$(BENCH_MODELS) $(CHECK_RTL) $(BENCH_TB) +test=$$name); \
	    $(call expect_pass,$$run,road_refiner_tb,BENCH PASS); \
	done

# $(call bench_fault,CASE,PATCH,MESSAGE), run in a folder named after the patch
bench_bad = $(BENCH_DIR)_bad/$(basename $(notdir $(1)))

define bench_fault
	@rm -rf $(call bench_bad,$(2)) && mkdir -p $(call bench_bad,$(2))/copy
	@cp --parents $(CHECK_RTL) $(call bench_bad,$(2))/copy
	@patch -s -p1 -d $(call bench_bad,$(2))/copy < $(2)
	@$(call file_list,$(call bench_bad,$(2)),$(BENCH_MODELS) $(addprefix $(call bench_bad,$(2))/copy/,$(CHECK_RTL)) $(BENCH_TB) +test=$(1))
	@$(call expect_failure,$(call bench_bad,$(2)),road_refiner_tb,$(3))
endef

check-bench-bad: $(CHECK_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_PATCHES)
	$(call bench_fault,test_mode,tests/cases/test_mode/line_bank6_select.patch,$(TEST_MODE_SHOWS))
	$(call bench_fault,mbist_fault,tests/cases/mbist_fault/map_collar6_write_enable.patch,$(MBIST_FAULT_SHOWS))
	$(call bench_fault,mbist_fault,tests/cases/mbist_fault/last_compare_dropped.patch,$(MBIST_FAULT_SHOWS))
