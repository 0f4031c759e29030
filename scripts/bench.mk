# TESTBENCH RUNS ON RTL AND TESTBENCH COPIES
# check-bench runs the two cases that lean on the testbench's own SRAM models in the simulator, and the frame-tag
# cases. check-bench-bad runs cases on copies of the RTL or of the testbench with one fault each, and each copy
# must fail with the message that its fault should cause. Both need the kit models and the run macros of
# scripts/checks.mk.
BENCH_DIR ?= $(RTL_CHECK_DIR)/bench
BENCH_TB := tb/road_refiner_tb.sv
BENCH_MODELS := $(CELL_MODELS) $(SRAM_CORES)
BENCH_CASES := test_mode mbist_fault frame_tag_wrap

# The locked testbench fails every tag bit, so the frame-tag cases and their faults run on the testbench derived
# from it, which allows map_tdata bits 61..58. frame_tag_wrap, whose packets all carry tag 0, runs on the locked
# testbench with BENCH_CASES.
TAG_BENCH ?= tb/frame_tag_tb.sv
TAG_BENCH_DERIVED := $(BENCH_DIR)/derived/frame_tag_tb.sv
TAG_CASES := frame_tag_on frame_tag_skipped frame_tag_cut frame_tag_midpacket
case_bench = $(if $(filter $(TAG_CASES),$(1)),$(TAG_BENCH),$(BENCH_TB))
case_top = $(if $(filter $(TAG_CASES),$(1)),frame_tag_tb,road_refiner_tb)
BENCH_PATCHES := tests/cases/test_mode/current_bank2_select.patch tests/cases/mbist_fault/map_collar6_write_enable.patch \
                 tests/cases/mbist_fault/last_compare_dropped.patch tests/cases/second_cut/closing_beat_counted.patch \
                 tests/cases/second_cut_held/held_flag_single.patch \
                 tests/cases/reset_in_pass/port_valid_unreset.patch tests/cases/bist_in_pass/warp_running_kept.patch \
                 tests/cases/map_fields/config_write_late.patch tests/cases/map_fields/field_gate_crossed.patch \
                 tests/cases/mbist_abort/enter_drop_completed.patch \
                 tests/cases/window_far_edge/far_base_moved.patch tests/cases/map_saturation/overflow_written.patch \
                 tests/cases/setup_pending/pending_dropped.patch tests/cases/pixel_burst/gap_from_taken.patch \
                 tests/cases/short_frame_setup/refused_kept_with_prior.patch tests/cases/scan_exit/scan_lead_short.patch \
                 tests/cases/scan_exit/core_bypass_kept.patch tests/cases/scan_exit/ring_bypass_kept.patch \
                 tests/cases/scan_exit/scan_clock_mux1_swapped.patch \
                 tests/cases/ego_motion/arithmetic_gate_open.patch tests/cases/ego_motion/height_gate_open.patch \
                 tests/cases/short_frame_row0/short_start_prepared.patch tests/cases/revision/revision_zero.patch \
                 tests/cases/frame_tag_on/count_after_frame_end.patch tests/cases/frame_tag_on/count_kept_in_reset.patch \
                 tests/cases/frame_tag_skipped/skipped_not_counted.patch tests/cases/frame_tag_cut/closing_tag_running.patch \
                 tests/cases/frame_tag_cut/closing_tag_every_cut.patch tests/cases/frame_tag_midpacket/tag_per_beat.patch \
                 tests/cases/frame_tag_wrap/count_skips_zero.patch \
                 tests/cases/last_beat_held/last_read_cut.patch tests/cases/warp_end_frame/warp_end_unfresh.patch \
                 tests/cases/warp_end_fused/warp_end_unfused.patch tests/cases/test_mode_after_pixel/window_rule_in_test.patch \
                 tests/cases/core_reset_config/config_request_ring_reset.patch \
                 tests/cases/commit_in_reset/ready_sync_ring_reset.patch tests/cases/commit_in_reset/crossing_core_reset.patch \
                 tests/cases/ring_reset_takes/hold_ring_reset.patch \
                 tests/cases/centre_column_row/centre_column_at_line_start.patch \
                 tests/cases/frame_in_init/frame_end_in_init_served.patch \
                 tests/cases/status_core_reset/status_outside_bist_hold.patch

# Map bank current 2 selected in test mode, map collar 6 writing on its reads, and the compares in LEAVE dropped.
# Since the ring fields are gated they load the ring word in every shift cycle, and the test-mode bursts of the case
# then reach no line bank. The gate-level scan check holds every SRAM select low.
TEST_MODE_SHOWS := u_current_bank2[^ ]* selected in test mode
MBIST_FAULT_SHOWS := mbist_fail expected 1 got 0
# A second closing beat counted as a data beat clears cell 0 after the next convert
SECOND_CUT_SHOWS := beat 4 expected 0000000029d960000 got 00000000000000000
# One flag for every queued beat, cleared by the first closing beat, lets a held beat of the second cut packet
# clear cell 0
SECOND_CUT_HELD_SHOWS := beat 5 expected 0000000029d960000 got 00000000000000000
# Port valid out of reset one edge early, a warp left running by the BIST hold, and configuration writes two ring
# cycles late, which put back-to-back packets into the next field
RESET_IN_PASS_SHOWS := result 2560 came 17 cycles after the oldest outstanding pixel
BIST_IN_PASS_SHOWS := beat 49 expected 000310000075bffbd got 0003100000889ffae
MAP_FIELDS_SHOWS := ring word expected 313b \(mask ffff\) got 0a3d
# The gate of cell_aspect opened by the address of inv_cell_aspect, which the field rules of ring_registers
# catch
FIELD_GATE_SHOWS := field at address 1c (missed its write|changed with no write)
# A BIST dropped in ENTER that ends as completed, the far window clamp one base short, a fusion sum written past
# its limit, and a row end that meets a running setup dropped
MBIST_ABORT_SHOWS := mbist_done rose outside memory BIST
WINDOW_FAR_EDGE_SHOWS := result 510 expected 0000ffd0 \(mask ffffffff\) got 0000ffcc
MAP_SATURATION_SHOWS := beat 86 expected 00056000000012089 got 00056000081ef8000
SETUP_PENDING_SHOWS := result 72 expected 0cb4fc00 \(mask ffffffff\) got 00004800
# The gap counted from the last pixel taken, which takes every second pixel of a run
PIXEL_BURST_SHOWS := result 257 came 16 cycles after the oldest outstanding pixel
# A setup whose prior reads the drain refused, kept as a setup with prior
SHORT_FRAME_SETUP_SHOWS := result 80 expected 00003800 \(mask ffffffff\) got 18acfc00
# A frame start in row 0 taking the factors made for the next frame's row 0
SHORT_FRAME_ROW0_SHOWS := result 136 expected 00004800 \(mask ffffffff\) got 18acfc00
# The revision of the first masks, which the case must tell from the metal revision
REVISION_ZERO_SHOWS := ring word expected 0001 \(mask ffff\) got 0000
# The frame tag taken from the count before its own frame end, a count that a core reset leaves as it was, frame
# ends counted only when they start a pass, and FRAME_TAG applied to each beat at its push
TAG_COUNT_EARLY_SHOWS := beat 64 expected 004000002902e0000 got 000000002902e0000
TAG_COUNT_KEPT_SHOWS := beat 64 expected 004000002902e0000 got 008000002902e0000
TAG_SKIPPED_SHOWS := beat 1024 expected 03c00000296d10000 got 00800000296d10000
TAG_PER_BEAT_SHOWS := beat 300 expected 0012c0002902e0000 got 0052c0002902e0000
# A count that goes from 15 to 1 and keeps 0 for untagged packets, which tags the packet of frame end 16 with 1
TAG_WRAP_SHOWS := beat 1024 expected 00000000296d10000 got 00400000296d10000
# A closing beat with the tag of the packet being read, and a closing-beat tag loaded at every cut. Either gives
# the first of two waiting closing beats the tag of packet 2.
CLOSING_TAG_SHOWS := beat 2 expected 30400000000000000 got 30800000000000000
# A testbench copy that raises scan_en 5 ns before the first shift edge, and the bypass of the core or the ring
# reset synchronizer selected by a flop on scan_clk2, which keeps it after the exit
SCAN_LEAD_SHOWS := scan_en window: scan clocks 0001 rose 5.000 ns after scan_en changed
CORE_BYPASS_SHOWS := result 128 came with no pixel outstanding
RING_BYPASS_SHOWS := unexpected ring word e100
# The scan clock mux of group 1 with its inputs swapped, which shifts group 1 on scan_clk0
SCAN_MUX_SWAPPED_SHOWS := group 1 clock low at a fall of scan_clk1 in shift
# The arithmetic gate and the convert height gate left open in functional mode, caught by the rules on the
# registers behind them. The ports show nothing of the first.
ARITHMETIC_GATE_SHOWS := $(call assertion_failed,frame_pass.sv)
HEIGHT_GATE_SHOWS := $(call assertion_failed,map_convert.sv)
# A pass start that cuts a packet whose beat 1023 is already held, a frame start in the cycle of the warp end
# taken as before the warp, and the line buffer's pixel-spacing rule left on in test mode
LAST_READ_CUT_SHOWS := ring word expected 00a0 \(mask ffff\) got 00e0
WARP_END_UNFRESH_SHOWS := ring word expected 00e4 \(mask fffd\) got 00c4
WARP_END_UNFUSED_SHOWS := beat 1335 expected 0013700008898ffa8 got 001370000e5cfffb4
WINDOW_RULE_SHOWS := $(call assertion_failed,census_line_buffer.sv)
# The crossing's configuration handshake reset by the ring alone, which leaves the hold that the core takes after
# its reset loaded before it; the ring's view of the core reset to ready by a ring reset, and the crossing's core
# side outside the BIST hold, either of which lets a commit into a core that cannot take it; and the hold reset by
# the ring while the core may take it
CONFIG_REQUEST_SHOWS := result 568 expected 18872c09 \(mask ffffffff\) got 18874808
READY_SYNC_SHOWS := command 127: ring word expected 0100 \(mask ffff\) got 0000
CROSSING_RESET_SHOWS := command 15: ring word expected 0001 \(mask ffff\) got 0000
HOLD_RESET_SHOWS := config_hold changed while the core took it
# CENTRE_COLUMN read at the line start rather than by the row setup, a frame end in the initialisation kept for a
# pass once it has finished and raising no PASS_SKIPPED, and the core side of the status handshake outside the BIST
# hold, which keeps the last set through it and sends it again after the next ring reset
CENTRE_COLUMN_SHOWS := result 80 expected 10b4fc00 \(mask ffffffff\) got 10bcfc00
FRAME_IN_INIT_SHOWS := command 17: ring word expected 020a \(mask ffff\) got 008a
STATUS_CORE_RESET_SHOWS := command 26: ring word expected 0000 \(mask ffff\) got 0001

.PHONY: check-bench check-bench-bad check-tag-bench-derived

# DERIVED TESTBENCH
check-tag-bench-derived: scripts/derive_tag_bench.py $(BENCH_TB) $(TAG_BENCH)
	@mkdir -p $(dir $(TAG_BENCH_DERIVED))
	@python3 scripts/derive_tag_bench.py $(BENCH_TB) $(TAG_BENCH_DERIVED)
	@if ! cmp -s $(TAG_BENCH_DERIVED) $(TAG_BENCH); then \
	    diff $(TAG_BENCH_DERIVED) $(TAG_BENCH) | head -20; \
	    echo "FAIL $(TAG_BENCH) differs from $(TAG_BENCH_DERIVED), derived from $(BENCH_TB)"; exit 1; \
	fi
	@echo "ok   $(TAG_BENCH): as derived from $(BENCH_TB)"

# CASE RUNS
# $(call bench_runs,CASES,TESTBENCH,TOP)
define bench_runs
	@for name in $(1); do \
	    run=$(BENCH_DIR)/$$name; \
	    $(call file_list,$$run,$(BENCH_MODELS) $(CHECK_RTL) $(2) +test=$$name); \
	    $(call expect_pass,$$run,$(3),BENCH PASS); \
	done
endef

check-bench: check-tag-bench-derived $(CHECK_RTL) $(BENCH_TB) $(TAG_BENCH) $(BENCH_MODELS) \
             $(foreach name,$(BENCH_CASES) $(TAG_CASES),tests/cases/$(name)/stimulus.hex)
	$(call bench_runs,$(BENCH_CASES),$(BENCH_TB),road_refiner_tb)
	$(call bench_runs,$(TAG_CASES),$(TAG_BENCH),frame_tag_tb)

# $(call bench_fault,CASE,PATCH,MESSAGE), run in a folder named after the patch on the testbench of the case
bench_bad = $(BENCH_DIR)_bad/$(basename $(notdir $(1)))

define bench_fault
	@rm -rf $(call bench_bad,$(2)) && mkdir -p $(call bench_bad,$(2))/copy
	@cp --parents $(CHECK_RTL) $(call bench_bad,$(2))/copy
	@patch -s -p1 -d $(call bench_bad,$(2))/copy < $(2)
	@$(call file_list,$(call bench_bad,$(2)),$(BENCH_MODELS) $(addprefix $(call bench_bad,$(2))/copy/,$(CHECK_RTL)) $(call case_bench,$(1)) +test=$(1))
	@$(call expect_failure,$(call bench_bad,$(2)),$(call case_top,$(1)),$(3))
endef

# $(call bench_tb_fault,CASE,PATCH,MESSAGE), the patch applied to a copy of the testbench
define bench_tb_fault
	@rm -rf $(call bench_bad,$(2)) && mkdir -p $(call bench_bad,$(2))/copy
	@cp --parents $(BENCH_TB) $(call bench_bad,$(2))/copy
	@patch -s -p1 -d $(call bench_bad,$(2))/copy < $(2)
	@$(call file_list,$(call bench_bad,$(2)),$(BENCH_MODELS) $(CHECK_RTL) $(call bench_bad,$(2))/copy/$(BENCH_TB) +test=$(1))
	@$(call expect_failure,$(call bench_bad,$(2)),road_refiner_tb,$(3))
endef

check-bench-bad: check-tag-bench-derived $(CHECK_RTL) $(BENCH_TB) $(TAG_BENCH) $(BENCH_MODELS) $(BENCH_PATCHES)
	$(call bench_fault,test_mode,tests/cases/test_mode/current_bank2_select.patch,$(TEST_MODE_SHOWS))
	$(call bench_fault,mbist_fault,tests/cases/mbist_fault/map_collar6_write_enable.patch,$(MBIST_FAULT_SHOWS))
	$(call bench_fault,mbist_fault,tests/cases/mbist_fault/last_compare_dropped.patch,$(MBIST_FAULT_SHOWS))
	$(call bench_fault,second_cut,tests/cases/second_cut/closing_beat_counted.patch,$(SECOND_CUT_SHOWS))
	$(call bench_fault,second_cut_held,tests/cases/second_cut_held/held_flag_single.patch,$(SECOND_CUT_HELD_SHOWS))
	$(call bench_fault,reset_in_pass,tests/cases/reset_in_pass/port_valid_unreset.patch,$(RESET_IN_PASS_SHOWS))
	$(call bench_fault,bist_in_pass,tests/cases/bist_in_pass/warp_running_kept.patch,$(BIST_IN_PASS_SHOWS))
	$(call bench_fault,map_fields,tests/cases/map_fields/config_write_late.patch,$(MAP_FIELDS_SHOWS))
	$(call bench_fault,map_fields,tests/cases/map_fields/field_gate_crossed.patch,$(FIELD_GATE_SHOWS))
	$(call bench_fault,mbist_abort,tests/cases/mbist_abort/enter_drop_completed.patch,$(MBIST_ABORT_SHOWS))
	$(call bench_fault,window_far_edge,tests/cases/window_far_edge/far_base_moved.patch,$(WINDOW_FAR_EDGE_SHOWS))
	$(call bench_fault,map_saturation,tests/cases/map_saturation/overflow_written.patch,$(MAP_SATURATION_SHOWS))
	$(call bench_fault,setup_pending,tests/cases/setup_pending/pending_dropped.patch,$(SETUP_PENDING_SHOWS))
	$(call bench_fault,pixel_burst,tests/cases/pixel_burst/gap_from_taken.patch,$(PIXEL_BURST_SHOWS))
	$(call bench_fault,short_frame_setup,tests/cases/short_frame_setup/refused_kept_with_prior.patch,$(SHORT_FRAME_SETUP_SHOWS))
	$(call bench_tb_fault,scan_exit,tests/cases/scan_exit/scan_lead_short.patch,$(SCAN_LEAD_SHOWS))
	$(call bench_fault,scan_exit,tests/cases/scan_exit/core_bypass_kept.patch,$(CORE_BYPASS_SHOWS))
	$(call bench_fault,scan_exit,tests/cases/scan_exit/ring_bypass_kept.patch,$(RING_BYPASS_SHOWS))
	$(call bench_fault,scan_exit,tests/cases/scan_exit/scan_clock_mux1_swapped.patch,$(SCAN_MUX_SWAPPED_SHOWS))
	$(call bench_fault,ego_motion,tests/cases/ego_motion/arithmetic_gate_open.patch,$(ARITHMETIC_GATE_SHOWS))
	$(call bench_fault,ego_motion,tests/cases/ego_motion/height_gate_open.patch,$(HEIGHT_GATE_SHOWS))
	$(call bench_fault,short_frame_row0,tests/cases/short_frame_row0/short_start_prepared.patch,$(SHORT_FRAME_ROW0_SHOWS))
	$(call bench_fault,revision,tests/cases/revision/revision_zero.patch,$(REVISION_ZERO_SHOWS))
	$(call bench_fault,frame_tag_on,tests/cases/frame_tag_on/count_after_frame_end.patch,$(TAG_COUNT_EARLY_SHOWS))
	$(call bench_fault,frame_tag_on,tests/cases/frame_tag_on/count_kept_in_reset.patch,$(TAG_COUNT_KEPT_SHOWS))
	$(call bench_fault,frame_tag_skipped,tests/cases/frame_tag_skipped/skipped_not_counted.patch,$(TAG_SKIPPED_SHOWS))
	$(call bench_fault,frame_tag_cut,tests/cases/frame_tag_cut/closing_tag_running.patch,$(CLOSING_TAG_SHOWS))
	$(call bench_fault,frame_tag_cut,tests/cases/frame_tag_cut/closing_tag_every_cut.patch,$(CLOSING_TAG_SHOWS))
	$(call bench_fault,frame_tag_midpacket,tests/cases/frame_tag_midpacket/tag_per_beat.patch,$(TAG_PER_BEAT_SHOWS))
	$(call bench_fault,frame_tag_wrap,tests/cases/frame_tag_wrap/count_skips_zero.patch,$(TAG_WRAP_SHOWS))
	$(call bench_fault,last_beat_held,tests/cases/last_beat_held/last_read_cut.patch,$(LAST_READ_CUT_SHOWS))
	$(call bench_fault,warp_end_frame,tests/cases/warp_end_frame/warp_end_unfresh.patch,$(WARP_END_UNFRESH_SHOWS))
	$(call bench_fault,warp_end_fused,tests/cases/warp_end_fused/warp_end_unfused.patch,$(WARP_END_UNFUSED_SHOWS))
	$(call bench_fault,test_mode_after_pixel,tests/cases/test_mode_after_pixel/window_rule_in_test.patch,$(WINDOW_RULE_SHOWS))
	$(call bench_fault,core_reset_config,tests/cases/core_reset_config/config_request_ring_reset.patch,$(CONFIG_REQUEST_SHOWS))
	$(call bench_fault,commit_in_reset,tests/cases/commit_in_reset/ready_sync_ring_reset.patch,$(READY_SYNC_SHOWS))
	$(call bench_fault,commit_in_reset,tests/cases/commit_in_reset/crossing_core_reset.patch,$(CROSSING_RESET_SHOWS))
	$(call bench_fault,ring_reset_takes,tests/cases/ring_reset_takes/hold_ring_reset.patch,$(HOLD_RESET_SHOWS))
	$(call bench_fault,centre_column_row,tests/cases/centre_column_row/centre_column_at_line_start.patch,$(CENTRE_COLUMN_SHOWS))
	$(call bench_fault,frame_in_init,tests/cases/frame_in_init/frame_end_in_init_served.patch,$(FRAME_IN_INIT_SHOWS))
	$(call bench_fault,status_core_reset,tests/cases/status_core_reset/status_outside_bist_hold.patch,$(STATUS_CORE_RESET_SHOWS))
