# METAL-ONLY ECO
# A metal-only change keeps every instance and every layer below Metal1 of the base
# release. Both checks compare a change against the base, and check-eco-bad passes only
# when each of them fails on a moved and on an added cell.
BASE_DEF ?= build/handoff/$(TOP).def
BASE_GDS ?= build/handoff/$(TOP).gds
ECO_DEF ?= $(FLOW_DIR)/final.def
ECO_GDS ?= $(FLOW_DIR)/$(TOP).gds
ECO_CHECK_DIR := build/eco_checks
ECO_FAULT_DIR := $(ECO_CHECK_DIR)/faults
XOR_THREADS := 4

# KIT LAYERS
# The merge takes the views of flow/finish.tcl.
LAYER_MAP := $(PLATFORM)/sg13g2.map
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_GDS := $(call kit_view,gds/sg13g2_stdcell.gds) \
           $(call kit_view,gds/$(LINE_SRAM).gds) \
           $(call kit_view,gds/$(MAP_SRAM).gds)

merge_gds = klayout -zz -r flow/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
    -rd lef_files="$(KIT_LEF)" -rd kit_gds="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP)
base_layers = $(PYTHON_EXE) scripts/base_layers.py $(1) $(2) --layer-map $(LAYER_MAP) \
    --layer-properties $(LAYER_PROPERTIES) --threads $(XOR_THREADS) $(BASE_LAYERS_FLAGS)
same_instances = python3 scripts/same_instances.py $(1) $(2)

.PHONY: check-base-layers check-same-instances check-eco-bad

check-base-layers:
	@start=$$(date +%s); $(call base_layers,$(BASE_GDS),$(ECO_GDS)) || exit 1; \
	echo "check-base-layers: $$(( $$(date +%s) - start )) s"

check-same-instances:
	@start=$$(date +%s); $(call same_instances,$(BASE_DEF),$(ECO_DEF)) || exit 1; \
	echo "check-same-instances: $$(( $$(date +%s) - start )) s"

# FAULTS
$(ECO_FAULT_DIR)/faults.txt $(ECO_FAULT_DIR)/moved.def $(ECO_FAULT_DIR)/added.def &: $(BASE_DEF) tests/cases/metal_eco/make_faults.py
	python3 tests/cases/metal_eco/make_faults.py $(BASE_DEF) $(ECO_FAULT_DIR)

$(ECO_FAULT_DIR)/%.gds: $(ECO_FAULT_DIR)/%.def flow/merge_gds.py
	$(call merge_gds,$<,$@) > $(ECO_FAULT_DIR)/$*_merge.log 2>&1 || { cat $(ECO_FAULT_DIR)/$*_merge.log; exit 1; }

# Each check must exit 1, the code of a difference, and name the faulty cell. The XOR
# must find Activ changed, and only within 40 um of the cell's origin, which is more
# than the widest cell of the kit.
check-eco-bad: $(ECO_FAULT_DIR)/moved.gds $(ECO_FAULT_DIR)/added.gds
	@grep -v '^#' $(ECO_FAULT_DIR)/faults.txt | while read -r fault name x y; do \
	    run=$(ECO_FAULT_DIR)/$$fault; start=$$(date +%s); \
	    case $$fault in moved) expect="changed $$name (location)" ;; *) expect="added $$name:" ;; esac; \
	    $(call same_instances,$(BASE_DEF),$$run.def) > $$run.instances.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q -F "  $$expect" $$run.instances.log; then \
	        cat $$run.instances.log; echo "FAIL $$run: the instance check did not report '$$expect' (exit $$status)"; exit 1; \
	    fi; \
	    echo "ok   $$run: instances rejected, $$(grep -m 1 -F "  $$expect" $$run.instances.log | sed 's/^ *//')"; \
	    $(call base_layers,$(BASE_GDS),$$run.gds) > $$run.layers.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! awk -v x=$$x -v y=$$y -F '[(),;]' \
	            '/^  Activ.drawing differs within/ { found = $$2 > x - 40 && $$4 < x + 40 && $$3 > y - 40 && $$5 < y + 40 } \
	             END { exit !found }' $$run.layers.log; then \
	        cat $$run.layers.log; echo "FAIL $$run: the XOR did not find the $$fault $$name (exit $$status)"; exit 1; \
	    fi; \
	    echo "ok   $$run: layers rejected, $$(grep -m 1 '^  Activ.drawing differs' $$run.layers.log | sed 's/^ *//')"; \
	    echo "     $$(grep '^FAIL' $$run.layers.log) ($$(( $$(date +%s) - start )) s for both)"; \
	done
