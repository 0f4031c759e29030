DESIGN_JSON ?= design.json
TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# The layout is built from the RTL at the 163.2 MHz grade's period and signed off at both
# rates. Release 1.6's layout (release 1.5's base with its metal ECO) is built from its
# own commit, 7ff20ba.
LAYOUT_JSON ?= $(DESIGN_JSON)
LAYOUT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_JSON)"))["files"]))')

include tools/tools.mk

# Synthesis reads the views that sign-off reads: technology, cells and some SRAMs from
# the flow platform's copy of the IHP kit, the other SRAMs from the kit itself.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1) $(SRAM_KIT)/$(1)))
# SRAM timing views come from the kit first, whose map SRAM view has the output load
# limit that sign-off reads.
sram_view = $(firstword $(wildcard $(SRAM_KIT)/$(1) $(PLATFORM)/$(1)))
LINE_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
MAP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBERTY := $(call kit_view,lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
                $(call sram_view,lib/$(LINE_SRAM)_slow_1p08V_125C.lib) \
                $(call sram_view,lib/$(MAP_SRAM)_slow_1p08V_125C.lib)
KIT_LEF := $(call kit_view,lef/sg13g2_tech.lef) \
           $(call kit_view,lef/sg13g2_stdcell.lef) \
           $(call kit_view,lef/$(LINE_SRAM).lef) \
           $(call kit_view,lef/$(MAP_SRAM).lef)
# Scan flops come in at scan insertion, and clock gates only where the RTL places them.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*

SDC := $(wildcard constraints/*.sdc)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
# The layout that the hand-off views, IR, layout metrics and cell counts read: the
# base's stage folder by default, the metal ECO's at sign-off.
LAYOUT_DIR ?= $(FLOW_DIR)
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SCRIPTS := flow/stage.tcl flow/settings.tcl tools/layout_hooks.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow check-constraints check-floorplan check-floorplan-bad FORCE

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each
# .inputs file holds their hashes and is rewritten only when these differ.
define inputs_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	DESIGN_TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) $(RUN_LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# SYNTHESIS
# Synthesis times the functional mode alone. With the scan clocks of the flow's own
# constraints on the same registers it relaxed the whole core clock.
SYNTH_SDC ?= constraints/func_163.sdc
# The flow's own constraints, with the period of the grade that the layout is built for.
FLOW_SDC ?= constraints/flow_163.sdc

synth: $(NETLIST)

$(SYNTH_DIR)/synth.inputs: $(LAYOUT_RTL) $(SDC) tools/synthesize.tcl tools/tools.mk $(LAYOUT_JSON) FORCE
	$(call inputs_stamp,$(TOP) $(SYNTH_SDC) $(SLOW_LIBERTY) $(KIT_LEF) $(SYNTH_DONT_USE) $(SYNTHESIS_VERSION))

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "synth: started $$(date +%T)"
	@start=$$(date +%s); \
	$(RUN_SYNTHESIS) top $(TOP) out $(SYNTH_DIR) sdc $(SYNTH_SDC) files "$(LAYOUT_RTL)" \
	    liberty "$(SLOW_LIBERTY)" lef "$(KIT_LEF)" dont_use "$(SYNTH_DONT_USE)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s"
	@$(call synthesis_summary,$(SYNTH_DIR)/synth.log)

# FLOORPLAN
floorplan: $(FLOW_DIR)/power_grid.odb

$(FLOW_DIR)/floorplan.inputs: $(NETLIST) $(SDC) flow/floorplan.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan)

$(FLOW_DIR)/scan_insert.inputs: $(FLOW_DIR)/floorplan.odb $(SDC) flow/scan_insert.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/scan_insert.odb: $(FLOW_DIR)/scan_insert.inputs
	$(call run_stage,scan_insert)

$(FLOW_DIR)/power_grid.inputs: $(FLOW_DIR)/scan_insert.odb $(SDC) flow/power_grid.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/power_grid.odb: $(FLOW_DIR)/power_grid.inputs
	$(call run_stage,power_grid)

# PLACEMENT
place: $(FLOW_DIR)/detail_place.odb

$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/power_grid.odb $(SDC) flow/global_place.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call run_stage,global_place)

$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/global_place.odb $(SDC) flow/scan_stitch.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.inputs
	$(call run_stage,scan_stitch)

$(FLOW_DIR)/detail_place.inputs: $(FLOW_DIR)/scan_stitch.odb $(SDC) flow/detail_place.tcl flow/fanout_trees.tcl flow/spare_cells.tcl $(FLOW_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/detail_place.inputs
	$(call run_stage,detail_place)

# PICTURE
PICTURE_STAGE ?= detail_place

.PHONY: picture

picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def
	PICTURE_STAGE=$(PICTURE_STAGE) FLOW_DIR=$(LAYOUT_DIR) DESIGN_TOP=$(TOP) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	    > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Cells, SRAMs, the keep-out and the spare clusters of a stage, without wires or grid.
PYTHON_EXE ?= python3

.PHONY: floorplan-picture

floorplan-picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $(LAYOUT_DIR)/$(PICTURE_STAGE)_floorplan.png --lef $(KIT_LEF)

include flow/backend.mk

# METAL ECO
# The frame tag of the RTL made on the final database of the base in metal alone: the
# change file moves pins of spares, revision ties and the cells they meet, and only the
# nets it touches are routed again. The RTL is synthesized apart, as the reference of the
# equivalence checks.
ECO_DIR := build/eco
ECO_CHANGE := eco/frame_tag.tcl
USED_SPARES_ECO := eco/frame_tag_spares.csv
ECO_SYNTH_DIR := build/synth_eco
BASE_RELEASE := 2e5f1c7
BASE_CHECKSUM := eco/base_release.sha256

.PHONY: eco synth-eco base-rtl check-base-rtl check-base-release

eco: $(ECO_DIR)/final.def

$(ECO_DIR)/eco.inputs: $(FLOW_DIR)/final.def flow/metal_eco.tcl scripts/splice_nets.py $(ECO_CHANGE) $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(ECO_DIR)/final.def: $(ECO_DIR)/eco.inputs
	@echo "metal_eco: started $$(date +%T)"
	@start=$$(date +%s); \
	ECO_CHANGE=$(ECO_CHANGE) DESIGN_TOP=$(TOP) $(RUN_LAYOUT) flow/metal_eco.tcl > $(ECO_DIR)/metal_eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/metal_eco.log; exit 1; }; \
	echo "metal_eco: $$(( $$(date +%s) - start )) s"
$(ECO_DIR)/$(TOP).gds $(ECO_DIR)/final.v: $(ECO_DIR)/final.def

synth-eco: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/synth.inputs: $(RTL) $(SDC) tools/synthesize.tcl tools/tools.mk $(DESIGN_JSON) FORCE
	$(call inputs_stamp,$(TOP) $(SYNTH_SDC) $(SLOW_LIBERTY) $(KIT_LEF) $(SYNTH_DONT_USE) $(SYNTHESIS_VERSION))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/synth.inputs
	$(RUN_SYNTHESIS) top $(TOP) out $(ECO_SYNTH_DIR) sdc $(SYNTH_SDC) files "$(RTL)" \
	    liberty "$(SLOW_LIBERTY)" lef "$(KIT_LEF)" dont_use "$(SYNTH_DONT_USE)" \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# The RTL files of the base that the frame tag changed, as release 1.5 has them, and the
# file list of the base. check-base-rtl writes them again and compares; check-base-release
# compares the base's final DEF with the checksum of release 1.5's.
BASE_CHANGED := frame_pass.sv map_stream.sv ring_registers.sv road_refiner_pkg.sv

base-rtl:
	python3 scripts/base_rtl.py $(BASE_RELEASE) base $(BASE_CHANGED)

check-base-rtl:
	@rm -rf build/base_rtl && python3 scripts/base_rtl.py $(BASE_RELEASE) build/base_rtl $(BASE_CHANGED) > /dev/null
	@diff -r build/base_rtl/rtl base/rtl && diff build/base_rtl/design_base.json base/design_base.json \
	    && echo "ok   base/: as written from $(BASE_RELEASE)" \
	    || { echo "FAIL base/ differs from release $(BASE_RELEASE)"; exit 1; }

check-base-release: $(FLOW_DIR)/final.def $(BASE_CHECKSUM)
	@if [ "$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(BASE_CHECKSUM))" ]; then \
	    echo "ok   $(FLOW_DIR)/final.def: release 1.5's base, bit for bit"; \
	else echo "FAIL $(FLOW_DIR)/final.def is not release 1.5's base ($$(cut -d' ' -f1 $(BASE_CHECKSUM)))"; exit 1; fi

include tools/equivalence.mk

# CHECKS
CHECK_STAGE ?= detail_place
CHECK_MODES := func shift capture mbist flow func_163 mbist_163 flow_163

# The spares that a metal ECO has wired into the logic, as a CSV of instance, cluster and
# cell. The own checks judge them as design logic. Leave it empty for a layout without one.
USED_SPARES ?=

.PHONY: check-constraints check-floorplan check-floorplan-bad ci-flow

check-constraints: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(FLOW_DIR)/check_constraints_$$mode.log; \
	    CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=constraints/$$mode.sdc DESIGN_TOP=$(TOP) \
	        $(RUN_LAYOUT) flow/check_constraints.tcl > $$log 2>&1 || { tail -40 $$log; failed=1; }; \
	    grep -h 'names match nothing' $$log; \
	done; exit $$failed

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb $(USED_SPARES)
	@CHECK_DB=$(FLOW_DIR)/$(CHECK_STAGE).odb CHECK_CHAINS=1 USED_SPARES=$(USED_SPARES) DESIGN_TOP=$(TOP) \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL) |FLOORPLAN CHECK' $(FLOW_DIR)/check_floorplan.log; exit $$status

# The check must reject a placed design with a turned SRAM, a cell in the keep-out, a
# pin on the wrong side and an open supply pin.
check-floorplan-bad: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@FAULT_STAGE=$(CHECK_STAGE) DESIGN_TOP=$(TOP) $(RUN_LAYOUT) tests/cases/floorplan_faults.tcl \
	    > $(FLOW_DIR)/floorplan_faults.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan_faults.log; exit 1; }
	@CHECK_DB=$(FLOW_DIR)/floorplan_faults.odb CHECK_CHAINS=1 DESIGN_TOP=$(TOP) \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_faults.log 2>&1; \
	    status=$$?; grep -E '^FAIL |FLOORPLAN CHECK' $(FLOW_DIR)/check_floorplan_faults.log; \
	    if [ $$status -eq 0 ]; then echo "the floorplan check passed a faulty design"; exit 1; fi; \
	    for fault in 'turned R90' 'no cell in the keep-out' 'not west' 'every supply pin'; do \
	        grep -q "^FAIL .*$$fault" $(FLOW_DIR)/check_floorplan_faults.log || { echo "missed: $$fault"; exit 1; }; \
	    done; echo "the floorplan check rejected all four faults"

ci-flow: place
	$(MAKE) -k check-constraints check-floorplan equivalence

include scripts/checks.mk
include scripts/stress.mk
include scripts/bench.mk
include scripts/metrics.mk
include scripts/eco_checks.mk

# CELL COUNT
# The placed cells of a stage by class, fill, decap and macros apart. A cell of no
# class fails the count, and so do more tie cells and buffers on constant nets than the
# specification's 700. The twin ending in -bad shows both on a renamed buffer and on
# 800 fill cells turned into tie cells.
CELL_COUNT_DEF = $(LAYOUT_DIR)/$(METRICS_STAGE).def
CELL_COUNT_DIR := build/metrics
TIE_LIMIT := 700
cell_count = python3 scripts/cell_count.py $(1) $(2) --lef $(KIT_LEF) --tie-limit $(TIE_LIMIT) \
    $(if $(USED_SPARES),--used-spares $(USED_SPARES))

.PHONY: cell-count cell-count-bad

cell-count: $(CELL_COUNT_DEF) scripts/cell_count.py $(USED_SPARES)
	@mkdir -p $(CELL_COUNT_DIR)
	@$(call cell_count,$(CELL_COUNT_DEF),$(CELL_COUNT_DIR)/cell_count.rpt)

cell-count-bad: $(CELL_COUNT_DEF) scripts/cell_count.py $(USED_SPARES)
	@mkdir -p $(CELL_COUNT_DIR)/faults
	@sed -E '0,/^ *- hold[0-9]+ /s//- stray_buffer /' $(CELL_COUNT_DEF) > $(CELL_COUNT_DIR)/faults/stray_buffer.def
	@awk '/^ *- FILLER_/ && turned < 800 { sub(/sg13g2_fill_[0-9]+/, "sg13g2_tiehi"); turned++ } { print }' \
	    $(CELL_COUNT_DEF) > $(CELL_COUNT_DIR)/faults/extra_ties.def
	@failed=0; for case in "stray_buffer:unclassified: stray_buffer" "extra_ties:tie cells and buffers on constant nets, over"; do \
	    fault=$${case%%:*}; message=$${case#*:}; log=$(CELL_COUNT_DIR)/faults/$$fault.log; \
	    if $(call cell_count,$(CELL_COUNT_DIR)/faults/$$fault.def,$(CELL_COUNT_DIR)/faults/$$fault.rpt) > $$log 2>&1; then \
	        echo "FAIL cell-count-bad: $$fault was counted"; failed=1; \
	    elif ! grep -q "$$message" $$log; then \
	        tail -5 $$log; echo "FAIL cell-count-bad: no message on $$fault"; failed=1; \
	    else echo "ok   $$fault: rejected, $$(tail -1 $$log)"; fi; \
	done; exit $$failed

# SPARE CELLS
# The spare clusters of a stage against their plan: places, mix, ties and held pins,
# with their reach over the logic. The twin ending in -bad shows the check reject each
# fault of tests/cases/spare_cells/faults.csv on copies of that DEF.
SPARE_DIR := build/spare_cells
SPARE_FAULT_DIR = $(SPARE_DIR)/used_faults
spare_cells = python3 scripts/spare_cells.py $(1) --lef $(KIT_LEF)$(if $(2), --used-spares $(2))

.PHONY: check-spares check-spares-bad

check-spares: $(CELL_COUNT_DEF) scripts/spare_cells.py flow/settings.tcl $(USED_SPARES)
	@mkdir -p $(SPARE_DIR)
	$(call spare_cells,$(CELL_COUNT_DEF),$(USED_SPARES)) --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --csv $(SPARE_DIR)/clusters.csv

# The faults of the CSV are made on spares of the ring cluster, which an ECO may have
# used, so a layout with a list is shown instead with two faulty copies of that list: one
# without its first spare and one that names a cell that is not a spare.
check-spares-bad: $(CELL_COUNT_DEF) scripts/spare_cells.py flow/settings.tcl tests/cases/spare_cells/faults.csv $(USED_SPARES)
	@mkdir -p $(SPARE_DIR)
ifeq ($(USED_SPARES),)
	python3 tests/cases/spare_cells/run_faults.py $(CELL_COUNT_DEF) $(SPARE_DIR)/faults --spared --lef $(KIT_LEF)
else
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@awk -v dropped=$(SPARE_FAULT_DIR)/dropped.csv '!/^#/ && rows++ == 1 { print > dropped; next } { print }' \
	    $(USED_SPARES) > $(SPARE_FAULT_DIR)/missing.csv
	@{ cat $(USED_SPARES); echo; echo spare_grid_9_9_nand2_1_0,grid_9_9,sg13g2_nand2_1; } > $(SPARE_FAULT_DIR)/stranger.csv
	@test -s $(SPARE_FAULT_DIR)/dropped.csv || { echo "FAIL check-spares-bad: $(USED_SPARES) lists no spare to leave out"; exit 1; }
	@dropped=$$(cut -d, -f1 $(SPARE_FAULT_DIR)/dropped.csv); failed=0; \
	for case in "missing:$$dropped is off its ties" "stranger:spare_grid_9_9_nand2_1_0 is listed as used but is not a spare cell"; do \
	    fault=$${case%%:*}; message="FAIL spare used: $${case#*:}"; log=$(SPARE_FAULT_DIR)/$$fault.log; \
	    if $(call spare_cells,$(CELL_COUNT_DEF),$(SPARE_FAULT_DIR)/$$fault.csv) > $$log 2>&1; then \
	        echo "FAIL check-spares-bad: the check passed $(SPARE_FAULT_DIR)/$$fault.csv"; failed=1; \
	    elif ! grep -q "^$$message" $$log; then \
	        tail -5 $$log; echo "FAIL check-spares-bad: no message like '$$message'"; failed=1; \
	    else echo "ok   $$fault: rejected, $$(grep -m1 "^$$message" $$log)"; fi; \
	done; exit $$failed
endif

# CELL CAUSES
# The inserted cells of a stage by the net they serve: repair buffers by the class of
# their root net, hold buffers by the groups they sit between, clock-tree buffers by
# root. A cell that cannot be traced fails, which the -bad twin shows on a DEF with the
# input of one repair buffer cut.
cell_causes = python3 scripts/cell_causes.py $(1) $(2) --lef $(KIT_LEF)

.PHONY: cell-causes cell-causes-bad

cell-causes: $(CELL_COUNT_DEF) scripts/cell_causes.py scripts/cell_count.py
	@mkdir -p $(CELL_COUNT_DIR)
	@$(call cell_causes,$(CELL_COUNT_DEF),$(CELL_COUNT_DIR)/cell_causes.rpt) > $(CELL_COUNT_DIR)/cell_causes.log 2>&1 \
	    || { tail -5 $(CELL_COUNT_DIR)/cell_causes.log; exit 1; }
	@sed -n '/^Repair buffers by/,/^.fewest/p;/^Hold buffers by cause/,/^Hold buffers between/p' $(CELL_COUNT_DIR)/cell_causes.rpt | grep -v '^Hold buffers between'

cell-causes-bad: $(CELL_COUNT_DEF) scripts/cell_causes.py scripts/cell_count.py
	@mkdir -p $(CELL_COUNT_DIR)/faults
	@name=$$(grep -m1 -o '^ *- rebuffer[0-9]* ' $(CELL_COUNT_DEF) | tr -d ' -'); \
	    sed "0,/( $$name A )/s///" $(CELL_COUNT_DEF) > $(CELL_COUNT_DIR)/faults/cut_buffer.def
	@if $(call cell_causes,$(CELL_COUNT_DIR)/faults/cut_buffer.def,$(CELL_COUNT_DIR)/faults/cut_buffer.rpt) \
	        > $(CELL_COUNT_DIR)/faults/cut_buffer.log 2>&1; then \
	    echo "FAIL cell-causes-bad: a cut buffer was traced"; exit 1; \
	elif ! grep -q "has no root" $(CELL_COUNT_DIR)/faults/cut_buffer.log; then \
	    tail -5 $(CELL_COUNT_DIR)/faults/cut_buffer.log; echo "FAIL cell-causes-bad: no message on the cut buffer"; exit 1; \
	else echo "ok   cut_buffer: rejected, $$(tail -1 $(CELL_COUNT_DIR)/faults/cut_buffer.log)"; fi

# HAND-OFF VIEWS
# GDS, the routed database and its DEF, abstract, timing views at every corner, netlist,
# parasitics and the constraints of each mode at each of its corners, with the chain
# description and the IR reports of both loads, in one folder for chip integration. The
# last two come from the final netlist and DEF. The stress corners time shift and
# capture alone. The parasitics of each corner are sign-off's own extraction, and the
# constraints take each clock's reference register from sign-off's constraints as read,
# so sign-off runs first.
HANDOFF_CORNERS := slow fast
HANDOFF_STRESS_CORNERS := stress_slow stress_fast
HANDOFF_MODES := func shift capture mbist
HANDOFF_STRESS_MODES := shift capture
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS))) \
                 $(foreach mode,$(HANDOFF_STRESS_MODES),$(addprefix $(mode)_,$(HANDOFF_STRESS_CORNERS)))
HANDOFF_LOGS = $(HANDOFF_DIR)_logs
HANDOFF_JOBS ?= 3
SIGNOFF_TIMING ?= build/signoff/$(TOP)/timing
SIGNOFF_PARASITICS = $(dir $(SIGNOFF_TIMING))parasitics
FINAL_CHECKS := CHECK_NETLIST=$(LAYOUT_DIR)/final.v METRICS_STAGE=final
HANDOFF_SDC = $(foreach case,$(HANDOFF_CASES),constraints/$(case).sdc)
case_mode = $(firstword $(subst _, ,$(1)))
case_corner = $(patsubst $(call case_mode,$(1))_%,%,$(1))

# handoff_constraints CASE FOLDER LOG [SOURCE]
handoff_constraints = HANDOFF_MODE=$(call case_mode,$(1)) HANDOFF_CORNER=$(call case_corner,$(1)) HANDOFF_DIR=$(2) \
    $(if $(4),HANDOFF_SOURCE=$(4)) FLOW_DIR=$(LAYOUT_DIR) SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
    SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) DESIGN_TOP=$(TOP) sta -no_splash -exit flow/handoff_constraints.tcl > $(3) 2>&1

.PHONY: handoff check-handoff-constraints check-handoff-constraints-bad

handoff: $(LAYOUT_DIR)/final.def flow/handoff.tcl flow/handoff_constraints.tcl
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS) $(HANDOFF_STRESS_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(LAYOUT_DIR) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) \
	        DESIGN_TOP=$(TOP) $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 || { tail -30 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/constraints/$(case).sdc)
	cp $(LAYOUT_DIR)/$(TOP).gds $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	$(MAKE) check-handoff-constraints
	$(MAKE) handoff-chains check-ir check-ir-stress $(FINAL_CHECKS)
	cp $(METRICS_DIR)/ir_func.rpt $(METRICS_DIR)/ir_shift.rpt $(METRICS_DIR)/ir_stress.rpt $(METRICS_DIR)/ir_stress_fast.rpt $(HANDOFF_DIR)/
	@for view in $(TOP).gds $(TOP).odb $(TOP).def $(TOP).lef $(TOP).v \
	        $(foreach corner,$(HANDOFF_CORNERS) $(HANDOFF_STRESS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	        $(TOP)_scan_chains.csv ir_func.rpt ir_shift.rpt ir_stress.rpt ir_stress_fast.rpt $(HANDOFF_SDC); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "hand-off view $$view is missing"; exit 1; }; \
	done; ls $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

$(HANDOFF_DIR)/constraints/%.sdc:
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_constraints,$*,$(HANDOFF_DIR),$(HANDOFF_LOGS)/constraints_$*.log,$(if $(HANDOFF_GRADE),constraints/$(call case_mode,$*)_$(HANDOFF_GRADE).sdc)) \
	    || { tail -30 $(HANDOFF_LOGS)/constraints_$*.log; exit 1; }
	@grep -h '^reference \|^wrote ' $(HANDOFF_LOGS)/constraints_$*.log

# HAND-OFF CONSTRAINTS
# Each written file is read on the hand-off netlist, Liberty and parasitics by a timer
# that has none of the sign-off procs. It passes when it reads without an error or
# warning, every name matches, no endpoint is left unconstrained, and the worst setup
# and hold slack of every port is within the tolerance of what sign-off's constraints of
# that mode and corner give, timed in a session of their own on the hand-off netlist and
# sign-off's parasitics. The check fails where sign-off's constraints, parasitics or
# report are missing. How far each port is from sign-off's own report is logged and
# judges nothing.
HANDOFF_SLACK_TOLERANCE := 0.001

# handoff_check SDC CASE LOG PORTS [FOLDER]
handoff_check = CHECK_SDC=$(1) CHECK_MODE=$(call case_mode,$(2)) CHECK_CORNER=$(call case_corner,$(2)) \
    CHECK_SIGNOFF_PORTS=$(HANDOFF_LOGS)/signoff_ports_$(2).txt CHECK_PORTS=$(4) \
    CHECK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) HANDOFF_DIR=$(or $(5),$(HANDOFF_DIR)) DESIGN_TOP=$(TOP) \
    sta -no_splash -exit scripts/check_handoff_constraints.tcl > $(3) 2>&1

# signoff_ports CASE FILE LOG [PARASITICS]
signoff_ports = CHECK_SIGNOFF=1 CHECK_MODE=$(call case_mode,$(1)) CHECK_CORNER=$(call case_corner,$(1)) CHECK_SIGNOFF_PORTS=$(2) \
    SIGNOFF_TIMING=$(SIGNOFF_TIMING) SIGNOFF_PARASITICS=$(or $(4),$(SIGNOFF_PARASITICS)) HANDOFF_DIR=$(HANDOFF_DIR) DESIGN_TOP=$(TOP) \
    sta -no_splash -exit scripts/check_handoff_constraints.tcl > $(3) 2>&1

$(HANDOFF_LOGS)/signoff_ports_%.txt:
	@$(call signoff_ports,$*,$@,$(HANDOFF_LOGS)/signoff_ports_$*.log) || { tail -5 $(HANDOFF_LOGS)/signoff_ports_$*.log; exit 1; }

# The log is kept whatever the outcome, and its PASS line alone passes the file.
$(HANDOFF_LOGS)/check_%.log: $(HANDOFF_LOGS)/signoff_ports_%.txt
	@$(call handoff_check,$(HANDOFF_DIR)/constraints/$*.sdc,$*,$@.new,$(HANDOFF_LOGS)/ports_$*.txt); mv $@.new $@

check-handoff-constraints:
	@test -s $(HANDOFF_DIR)/$(TOP).v || { echo "no hand-off views in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS) && rm -f $(HANDOFF_LOGS)/signoff_ports_*.txt $(HANDOFF_LOGS)/check_*.log
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) \
	    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_LOGS)/signoff_ports_$(case).txt $(HANDOFF_LOGS)/check_$(case).log) || true
	@failed=0; for case in $(HANDOFF_CASES); do \
	    log=$(HANDOFF_LOGS)/check_$$case.log; \
	    if grep -q '^PASS ' $$log 2>/dev/null; then grep -h '^PASS ' $$log; continue; fi; \
	    echo "FAIL $$case"; failed=1; \
	    if [ -s $$log ]; then grep -A20 '^FAIL ' $$log || tail -5 $$log; else tail -5 $(HANDOFF_LOGS)/signoff_ports_$$case.log; fi; \
	done; exit $$failed

# The check must reject a file that sources the sign-off procs, one with a port name
# that matches nothing, one that leaves a port unconstrained, a hand-off folder with the
# flow's extraction in place of sign-off's, and every file of release 1.3. That
# release's writer (commit 0c58cf5, run here on the same layout) took each output's
# clock arrival at the reference register from the wrong side, and the register and its
# arrivals from the router's timer. It must also stop where sign-off's parasitics are
# missing. The writer itself must refuse capture sources with a second clock or a hold
# uncertainty between two clocks.
HANDOFF_FAULTS = $(HANDOFF_LOGS)/faults
HANDOFF_RELEASE := 0c58cf5
HANDOFF_RELEASE_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))

$(HANDOFF_FAULTS)/%.log: $(HANDOFF_FAULTS)/%.sdc
	@$(call handoff_check,$<,$(basename $*),$@.new,$(HANDOFF_FAULTS)/$*.ports); mv $@.new $@

$(HANDOFF_FAULTS)/func_slow.flow_spef.log:
	@$(call handoff_check,$(HANDOFF_DIR)/constraints/func_slow.sdc,func_slow,$@.new,$(HANDOFF_FAULTS)/func_slow.flow_spef.ports,$(HANDOFF_FAULTS)/flow_spef); \
	    mv $@.new $@

check-handoff-constraints-bad:
	@test -s $(HANDOFF_DIR)/constraints/func_slow.sdc || { echo "no hand-off constraints in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@for case in $(HANDOFF_RELEASE_CASES); do test -s $(HANDOFF_LOGS)/signoff_ports_$$case.txt \
	    || { echo "no port slacks of sign-off for $$case in $(HANDOFF_LOGS), run make check-handoff-constraints"; exit 1; }; done
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/release/constraints $(HANDOFF_FAULTS)/flow_spef $(HANDOFF_FAULTS)/no_parasitics
	@ln -s $(abspath $(HANDOFF_DIR))/$(TOP).v $(HANDOFF_FAULTS)/flow_spef/$(TOP).v
	@ln -s $(abspath $(LAYOUT_DIR))/final_slow.spef $(HANDOFF_FAULTS)/flow_spef/$(TOP)_slow.spef
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/constraints/func_slow.sdc; } > $(HANDOFF_FAULTS)/func_slow.sources_procs.sdc
	@sed 's/{census_left\[0\]}/{census_left[64]}/' $(HANDOFF_DIR)/constraints/func_slow.sdc > $(HANDOFF_FAULTS)/func_slow.renamed_port.sdc
	@grep -v '{census_left\[0\]}' $(HANDOFF_DIR)/constraints/func_slow.sdc > $(HANDOFF_FAULTS)/func_slow.dropped_port.sdc
	@git show $(HANDOFF_RELEASE):flow/handoff_constraints.tcl \
	    | sed -e 's|\[file dirname \[info script\]\] settings.tcl|flow settings.tcl|' -e 's|\$$stage_folder|$$::env(FLOW_DIR)|g' \
	    > $(HANDOFF_FAULTS)/release/handoff_constraints.tcl
	@for case in $(HANDOFF_RELEASE_CASES); do \
	    log=$(HANDOFF_FAULTS)/release/constraints_$$case.log; \
	    HANDOFF_MODE=$${case%%_*} HANDOFF_CORNER=$${case#*_} HANDOFF_DIR=$(HANDOFF_FAULTS)/release FLOW_DIR=$(LAYOUT_DIR) DESIGN_TOP=$(TOP) \
	        $(RUN_LAYOUT) $(HANDOFF_FAULTS)/release/handoff_constraints.tcl > $$log 2>&1 || { tail -10 $$log; exit 1; }; \
	    cp $(HANDOFF_FAULTS)/release/constraints/$$case.sdc $(HANDOFF_FAULTS)/$$case.release13.sdc; \
	done
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix $(HANDOFF_FAULTS)/func_slow.,sources_procs.log renamed_port.log dropped_port.log flow_spef.log) \
	    $(foreach case,$(HANDOFF_RELEASE_CASES),$(HANDOFF_FAULTS)/$(case).release13.log)
	@failed=0; for case in "func_slow.sources_procs:sources /opt/signoff/sdc.tcl" "func_slow.renamed_port:port 'census_left\[64\]' not found" \
	        "func_slow.dropped_port:There is 1 unconstrained endpoint" "func_slow.flow_spef:port slacks differ from sign-off's" \
	        $(foreach case,$(HANDOFF_RELEASE_CASES),"$(case).release13:port slacks differ from sign-off's"); do \
	    fault=$${case%%:*}; message=$${case#*:}; log=$(HANDOFF_FAULTS)/$$fault.log; \
	    if grep -q '^PASS ' $$log; then echo "FAIL $$fault: the check passed it"; failed=1; \
	    elif ! grep -q "^  .*$$message" $$log; then tail -10 $$log; echo "FAIL $$fault: no message like '$$message'"; failed=1; \
	    else shown=$$(grep -m1 "^  .*$$message" $$log | sed 's/^ *//'); \
	        case $$fault in *.release13|*.flow_spef) shown="$$shown, largest $$(grep -m1 -A1 "^  .*$$message" $$log | sed -n '2s/^ *//p')";; esac; \
	        echo "ok   $$fault: rejected, $$shown"; fi; \
	done; \
	log=$(HANDOFF_FAULTS)/no_parasitics.log; \
	if $(call signoff_ports,func_slow,$(HANDOFF_FAULTS)/no_parasitics.txt,$$log,$(HANDOFF_FAULTS)/no_parasitics); then \
	    echo "FAIL no_parasitics: the check ran without sign-off's parasitics"; failed=1; \
	elif ! grep -q "no sign-off output .*\.spef" $$log; then tail -10 $$log; echo "FAIL no_parasitics: no message like 'no sign-off output'"; failed=1; \
	else echo "ok   no_parasitics: rejected, $$(grep -m1 -o "no sign-off output .*\.spef" $$log)"; fi; \
	for case in "capture_second_clock:defines 2 clocks, capture has one" \
	        "capture_pin_skew:holds a hold uncertainty between two clocks"; do \
	    fault=$${case%%:*}; message=$${case#*:}; log=$(HANDOFF_FAULTS)/$$fault.log; \
	    mkdir -p $(HANDOFF_FAULTS)/$$fault/constraints; \
	    $(call handoff_constraints,capture_slow,$(HANDOFF_FAULTS)/$$fault,$$log,tests/cases/handoff_constraints/$$fault.sdc); status=$$?; \
	    if [ $$status -eq 0 ]; then echo "FAIL $$fault: the writer passed it"; failed=1; \
	    elif ! grep -q "$$message" $$log; then tail -10 $$log; echo "FAIL $$fault: no message like '$$message'"; failed=1; \
	    else echo "ok   $$fault: rejected, $$(grep -m1 -o "[^ ]* $$message.*" $$log | cut -c1-160)"; fi; \
	done; exit $$failed

# CONTINUOUS INTEGRATION
# The function checks at 136 MHz, the flow through placement with its checks and the
# equivalence proof, and the early sign-off run of the 163.2 MHz grade on the placed DEF.
SIGNOFF_CONFIG := signoff/road_refiner.toml
GRADE_CONFIG := signoff/road_refiner_163.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-function ci-early signoff

ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/generate_cases.py --check > build/generate_check.log

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early: $(FLOW_DIR)/detail_place.def
	signoff run $(GRADE_CONFIG) --early $(FLOW_DIR)/detail_place.def --out $(CI_OUT)/early

# SIGN-OFF
# The layout from synthesis to GDS, the sign-off command on it, then the project's own
# scripts and the hand-off views, which run the IR check for their reports, and the
# power of the full-rate row from that check's report.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Both grades are signed off on the one layout, the faster first. The own checks judge
# the layout and its final netlist. Those whose figures follow the clock run at both
# rates: the workload activity, IR and the full-rate row's power (judged at 136 MHz,
# reported at 163.2 MHz), and the hand-off constraints of each grade against its own
# sign-off run.
GRADE_163 := METRICS_DIR=build/metrics_163 WORKLOAD_ROOT=build/activity_163 WORKLOAD_PERIOD=6.127 \
    IR_FUNC_SDC=constraints/func_163.sdc
GRADE_163_HANDOFF := HANDOFF_GRADE=163 HANDOFF_MODES="func mbist" HANDOFF_STRESS_MODES= HANDOFF_DIR=build/handoff_163 \
    SIGNOFF_TIMING=build/signoff/$(TOP)_163/timing

.PHONY: handoff-163 check-ir-163

handoff-163: $(LAYOUT_DIR)/final.def
	@test -s $(HANDOFF_DIR)/$(TOP).v || { echo "no hand-off views in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf build/handoff_163 build/handoff_163_logs && mkdir -p build/handoff_163/constraints
	@cp $(filter-out $(HANDOFF_DIR)/constraints,$(wildcard $(HANDOFF_DIR)/*)) build/handoff_163/
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(GRADE_163_HANDOFF) \
	    $(foreach mode,func mbist,$(foreach corner,$(HANDOFF_CORNERS),build/handoff_163/constraints/$(mode)_$(corner).sdc))
	$(MAKE) check-handoff-constraints $(GRADE_163_HANDOFF)

check-ir-163:
	$(MAKE) check-ir $(FINAL_CHECKS) $(GRADE_163) IR_LOADS=func
	$(MAKE) check-row-power $(FINAL_CHECKS) $(GRADE_163) ROW_POWER_FLAGS=--report-only

signoff: $(FLOW_DIR)/final.def $(NETLIST)
	@status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks check-stress-set check-quiescent check-layout-metrics check-capture-clocking cell-count cell-causes \
	    check-spares check-bench $(FINAL_CHECKS) || status=1; \
	$(MAKE) handoff $(FINAL_CHECKS) || status=1; \
	$(MAKE) handoff-163 $(FINAL_CHECKS) || status=1; \
	$(MAKE) check-row-power $(FINAL_CHECKS) || status=1; \
	$(MAKE) check-ir-163 || status=1; \
	exit $$status
