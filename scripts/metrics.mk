include scripts/workload_activity.mk

# LAYOUT METRICS
# Static IR drop at 1.25 times each load, utilization, clock trees and hold buffers, read
# by openroad from the DEF of a flow stage. Each check has a twin ending in -bad, which
# passes only when the check fails on the faulty layouts that tests/cases makes.
METRICS_STAGE ?= detail_place
METRICS_DIR := build/metrics
FAULT_DIR := $(METRICS_DIR)/faults
METRICS_DEF := $(METRICS_DIR)/$(METRICS_STAGE).def
METRICS_MODES := func shift capture
METRICS_CORNERS := slow fast
IR_LOADS := func shift
# A VCD or SAIF of the workload bench run (+test=workload) and the scope of the design
# in it. The final stage takes the workload activity of its own netlist, and its
# functional load is judged on the heavier of that and the estimate. Other stages have
# the estimate alone unless a file is given.
IR_ACTIVITY ?= $(if $(filter final,$(METRICS_STAGE)),$(call workload_activity,$(LAYOUT_DIR)/final.v))
IR_ACTIVITY_SCOPE ?= $(WORKLOAD_SCOPE)

.PHONY: metrics metrics-bad check-ir check-ir-bad check-ir-stress check-ir-stress-bad check-layout-metrics check-layout-metrics-bad \
        check-row-power check-row-power-bad check-capture-clocking check-capture-clocking-bad

metrics: check-ir check-layout-metrics
metrics-bad: check-ir-bad check-layout-metrics-bad check-capture-clocking-bad

# Every session of a check reads this copy, so that a stage written again meanwhile
# does not mix two layouts in one report. The copy follows the content of the stage,
# since the base and the ECO both have a final stage of older or newer date.
$(METRICS_DEF): $(LAYOUT_DIR)/$(METRICS_STAGE).def FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# RUNS
# ir_run DEF FOLDER LOAD ACTIVITY SCOPE and metrics_run DEF PART LOG
IR_FUNC_SDC ?=
ir_run = DESIGN_TOP=$(TOP) METRICS_DEF=$(1) METRICS_DIR=$(2) IR_LOAD=$(3) IR_ACTIVITY='$(4)' IR_FUNC_SDC=$(IR_FUNC_SDC) \
    IR_ACTIVITY_SCOPE='$(5)' openroad -exit scripts/ir_drop.tcl > $(2)/ir_$(3).log 2>&1
metrics_run = DESIGN_TOP=$(TOP) METRICS_DEF=$(1) METRICS_PART="$(2)" openroad -exit scripts/layout_metrics.tcl > $(3) 2>&1
make_fault = mkdir -p $(FAULT_DIR)/$(2) && DESIGN_TOP=$(TOP) FAULT_SOURCE=$(METRICS_DEF) FAULT_DEF=$(FAULT_DIR)/$(2)/$(2).def \
    openroad -exit tests/cases/$(1)/$(2).tcl > $(FAULT_DIR)/$(2)/fault.log 2>&1 || { tail -20 $(FAULT_DIR)/$(2)/fault.log; \
    echo "FAIL $(2): the faulty layout was not made"; exit 1; }

# A faulty layout passes the test only when its run exits non-zero with each message.
define expect_rejection
if [ $(1) -eq 0 ]; then echo "FAIL $(2): the faulty layout passed"; exit 1; fi; \
for message in $(4); do \
    grep -q -E "$$message" $(3) || { tail -10 $(3); echo "FAIL $(2): no message like '$$message' in $(3)"; exit 1; }; \
done; \
echo "ok   $(2): rejected"
endef

# IR DROP
# A load passes on exit 0 with a PASS line for each rail. A source that the solver could
# not put on the grid (PSM-0071 to 0073) fails it as well.
check-ir: $(METRICS_DEF) $(filter $(WORKLOAD_ROOT)/%,$(IR_ACTIVITY))
	@failed=0; for load in $(IR_LOADS); do \
	    log=$(METRICS_DIR)/ir_$$load.log; rm -f $(METRICS_DIR)/ir_$$load.rpt; \
	    $(call ir_run,$(METRICS_DEF),$(METRICS_DIR),$$load,$(IR_ACTIVITY),$(IR_ACTIVITY_SCOPE)); status=$$?; \
	    grep -h -E '^(PASS|FAIL) IR' $$log; \
	    if grep -q -E 'PSM-007[123]' $$log; then echo "FAIL IR $$load: a tap lies on no node of the grid, see $$log"; status=1; fi; \
	    if [ $$status -ne 0 ] || [ $$(grep -c '^PASS IR' $$log) -ne 2 ]; then \
	        grep -q '^FAIL IR' $$log || { tail -5 $$log; echo "FAIL IR $$load: no result, see $$log"; }; \
	        failed=1; \
	    fi; \
	done; echo "reports: $(METRICS_DIR)/ir_func.rpt $(METRICS_DIR)/ir_shift.rpt"; exit $$failed

# The check must fail on a grid left with one TopMetal1 strap in eight, stop when a VDD
# tap is missing, and fail on a workload activity that is empty or written for another
# scope. The grid faults run on the estimate alone.
check-ir-bad: $(METRICS_DEF) tests/cases/ir_drop/bench_scope.saif
	@$(call make_fault,ir_drop,thin_grid)
	@$(call ir_run,$(FAULT_DIR)/thin_grid/thin_grid.def,$(FAULT_DIR)/thin_grid,func); status=$$?; \
	    grep -h '^FAIL IR' $(FAULT_DIR)/thin_grid/ir_func.log; \
	    $(call expect_rejection,$$status,thin_grid,$(FAULT_DIR)/thin_grid/ir_func.log,'^FAIL IR func')
	@$(call make_fault,ir_drop,missing_tap)
	@$(call ir_run,$(FAULT_DIR)/missing_tap/missing_tap.def,$(FAULT_DIR)/missing_tap,func); status=$$?; \
	    if grep -q '^PASS IR' $(FAULT_DIR)/missing_tap/ir_func.log; then status=0; fi; \
	    grep -h -o 'no VDD tap.*' $(FAULT_DIR)/missing_tap/ir_func.log; \
	    $(call expect_rejection,$$status,missing_tap,$(FAULT_DIR)/missing_tap/ir_func.log,'no VDD tap on TopMetal2')
	@mkdir -p $(FAULT_DIR)/empty_activity && : > $(FAULT_DIR)/empty_activity/workload.saif
	@$(call ir_run,$(METRICS_DEF),$(FAULT_DIR)/empty_activity,func,$(FAULT_DIR)/empty_activity/workload.saif,$(WORKLOAD_SCOPE)); status=$$?; \
	    grep -h '^FAIL IR' $(FAULT_DIR)/empty_activity/ir_func.log; \
	    $(call expect_rejection,$$status,empty_activity,$(FAULT_DIR)/empty_activity/ir_func.log,'^FAIL IR func: the workload activity .* is empty')
	@mkdir -p $(FAULT_DIR)/bench_scope
	@$(call ir_run,$(METRICS_DEF),$(FAULT_DIR)/bench_scope,func,tests/cases/ir_drop/bench_scope.saif,$(WORKLOAD_SCOPE)); status=$$?; \
	    grep -h '^FAIL IR' $(FAULT_DIR)/bench_scope/ir_func.log; \
	    $(call expect_rejection,$$status,bench_scope,$(FAULT_DIR)/bench_scope/ir_func.log,'^FAIL IR func: the workload activity .* annotates 0\.[0-9]% of the pins')

# STRESS SUPPLY
# The shift load at the 1.5 V of the wafer-sort stress screen, judged like check-ir on
# the typical view at 1.50 V and on the fast view at 1.65 V.
check-ir-stress: $(METRICS_DEF)
	@failed=0; for load in stress stress_fast; do \
	    log=$(METRICS_DIR)/ir_$$load.log; rm -f $(METRICS_DIR)/ir_$$load.rpt; \
	    $(call ir_run,$(METRICS_DEF),$(METRICS_DIR),$$load); status=$$?; \
	    grep -h -E '^(PASS|FAIL|info) IR' $$log; \
	    result=PASS; \
	    if grep -q -E 'PSM-007[123]' $$log; then echo "FAIL IR $$load: a tap lies on no node of the grid, see $$log"; status=1; fi; \
	    if [ $$status -ne 0 ] || [ $$(grep -c "^$$result IR" $$log) -ne 2 ]; then \
	        grep -q '^FAIL IR' $$log || { tail -5 $$log; echo "FAIL IR $$load: no result, see $$log"; }; \
	        failed=1; \
	    fi; \
	done; echo "reports: $(METRICS_DIR)/ir_stress.rpt $(METRICS_DIR)/ir_stress_fast.rpt"; exit $$failed

# The stress load must fail on the grid with one TopMetal1 strap in eight and stop when
# a VDD tap is missing.
check-ir-stress-bad: $(METRICS_DEF)
	@$(call make_fault,ir_drop,thin_grid)
	@$(call ir_run,$(FAULT_DIR)/thin_grid/thin_grid.def,$(FAULT_DIR)/thin_grid,stress); status=$$?; \
	    grep -h '^FAIL IR' $(FAULT_DIR)/thin_grid/ir_stress.log; \
	    $(call expect_rejection,$$status,thin_grid stress,$(FAULT_DIR)/thin_grid/ir_stress.log,'^FAIL IR stress (VDD|VSS): ')
	@$(call make_fault,ir_drop,missing_tap)
	@$(call ir_run,$(FAULT_DIR)/missing_tap/missing_tap.def,$(FAULT_DIR)/missing_tap,stress); status=$$?; \
	    if grep -q '^PASS IR' $(FAULT_DIR)/missing_tap/ir_stress.log; then status=0; fi; \
	    grep -h -o 'no VDD tap.*' $(FAULT_DIR)/missing_tap/ir_stress.log; \
	    $(call expect_rejection,$$status,missing_tap stress,$(FAULT_DIR)/missing_tap/ir_stress.log,'no VDD tap on TopMetal2')

# UTILIZATION, CLOCK TREES AND HOLD BUFFERS
# One session for the area figures, and one for each mode and corner, since each reads
# its own constraints and Liberty.
check-layout-metrics: $(METRICS_DEF)
	@report=$(METRICS_DIR)/layout_metrics.rpt; failed=0; \
	echo "Layout metrics of $(LAYOUT_DIR)/$(METRICS_STAGE).def" > $$report; \
	for part in area $(foreach mode,$(METRICS_MODES),$(foreach corner,$(METRICS_CORNERS),$(mode):$(corner))); do \
	    name=$$(echo $$part | tr : _); log=$(METRICS_DIR)/layout_metrics_$$name.log; \
	    $(call metrics_run,$(METRICS_DEF),$$(echo $$part | tr : ' '),$$log); status=$$?; \
	    grep -h -E '^(PASS|FAIL|info) ' $$log | tee -a $$report; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS ' $$log; then \
	        grep -q '^FAIL ' $$log || { tail -5 $$log; echo "FAIL $$part: no result, see $$log" | tee -a $$report; }; \
	        failed=1; \
	    fi; \
	done; echo "report: $$report"; exit $$failed

# The check must report hold cells over their budget, utilization over its target, a
# skewed flop in scan group 1 and an SRAM clocked as late as its read registers.
check-layout-metrics-bad: $(METRICS_DEF)
	@$(call make_fault,layout_metrics,faults)
	@status=0; log=$(FAULT_DIR)/faults/layout_metrics.log; : > $$log; \
	for part in area 'shift slow' 'func slow'; do \
	    $(call metrics_run,$(FAULT_DIR)/faults/faults.def,$$part,$$log.part) || status=1; \
	    cat $$log.part >> $$log; \
	done; rm -f $$log.part; \
	grep -h -E '^FAIL (utilization|hold|shift slow group 1|func slow SRAM clock u_line_bank0)' $$log; \
	$(call expect_rejection,$$status,layout_metrics faults,$$log,'^FAIL utilization' '^FAIL hold buffers' '^FAIL shift slow group 1 ' '^FAIL func slow SRAM clock u_line_bank0:')

# CAPTURE CLOCK
# The capture parts of the layout metrics, with the two limits of the single capture
# clock: the scan clock mux selects within 5 ns of the scan_en pin at the slow corner,
# and the group means within 0.15 ns (slow) and 0.10 ns (fast). check-layout-metrics
# judges them too, among its other figures.
CAPTURE_CLOCKING_SHOWS := '^PASS capture slow scan clock selects' '^PASS capture slow between groups' '^PASS capture fast between groups'

check-capture-clocking: $(METRICS_DEF)
	@report=$(METRICS_DIR)/capture_clocking.rpt; failed=0; \
	echo "Capture clocking of $(LAYOUT_DIR)/$(METRICS_STAGE).def" > $$report; \
	for corner in $(METRICS_CORNERS); do \
	    log=$(METRICS_DIR)/layout_metrics_capture_$$corner.log; \
	    $(call metrics_run,$(METRICS_DEF),capture $$corner,$$log) || failed=1; \
	    grep -h -E '^(PASS|FAIL|info) capture' $$log | tee -a $$report; \
	done; \
	for message in $(CAPTURE_CLOCKING_SHOWS); do \
	    grep -q -E "$$message" $$report || { echo "FAIL no line like '$$message', see $(METRICS_DIR)/layout_metrics_capture_*.log" | tee -a $$report; failed=1; }; \
	done; echo "report: $$report"; exit $$failed

# The check must report a select of group 1 behind twelve delay cells and group 3
# behind two, at both corners.
check-capture-clocking-bad: $(METRICS_DEF)
	@$(call make_fault,layout_metrics,capture_faults)
	@status=0; log=$(FAULT_DIR)/capture_faults/capture_clocking.log; : > $$log; \
	for corner in $(METRICS_CORNERS); do \
	    $(call metrics_run,$(FAULT_DIR)/capture_faults/capture_faults.def,capture $$corner,$$log.part) || status=1; \
	    cat $$log.part >> $$log; \
	done; rm -f $$log.part; \
	grep -h -E '^FAIL capture' $$log; \
	$(call expect_rejection,$$status,capture_faults,$$log,'^FAIL capture slow scan clock selects: latest [0-9.]+ ns after the scan_en pin. at u_scan_clock_mux1' \
	    '^FAIL capture slow between groups' '^FAIL capture fast between groups')

# ROW POWER
# The power of the workload's full-rate row, as the functional IR report gives it, must
# lie at least 15% under release 1.0's on the same window. Release 1.0 read 45.89 mW
# without its wires; rebuilt and read with them, as every layout is now, it gives
# 51.51 mW (runs/row_baselines.rst). The twin ending in -bad must reject a copy of the
# report that carries release 1.0's figure.
ROW_POWER_BEFORE_MW := 51.51
ROW_POWER_CUT := 0.15
row_power = python3 scripts/row_power.py $(1) --before-mw $(ROW_POWER_BEFORE_MW) --cut $(ROW_POWER_CUT) $(ROW_POWER_FLAGS)

check-row-power:
	@test -s $(METRICS_DIR)/ir_func.rpt || { echo "FAIL row power: no $(METRICS_DIR)/ir_func.rpt, run make check-ir METRICS_STAGE=final"; exit 1; }
	@$(call row_power,$(METRICS_DIR)/ir_func.rpt)

check-row-power-bad:
	@test -s $(METRICS_DIR)/ir_func.rpt || { echo "FAIL row power: no $(METRICS_DIR)/ir_func.rpt, run make check-ir METRICS_STAGE=final"; exit 1; }
	@mkdir -p $(FAULT_DIR)/row_power
	@awk '/^Workload$$/ { workload = 1 } workload && /^power / { sub(/[0-9.]+ mW,/, "$(ROW_POWER_BEFORE_MW) mW,"); workload = 0 } { print }' \
	    $(METRICS_DIR)/ir_func.rpt > $(FAULT_DIR)/row_power/ir_func.rpt
	@$(call row_power,$(FAULT_DIR)/row_power/ir_func.rpt) > $(FAULT_DIR)/row_power/row_power.log 2>&1; status=$$?; \
	    cat $(FAULT_DIR)/row_power/row_power.log; \
	    $(call expect_rejection,$$status,row_power,$(FAULT_DIR)/row_power/row_power.log,'^FAIL row power: $(ROW_POWER_BEFORE_MW) mW')
