# CLOCK TREE AND ROUTING
# Stages after detailed placement, with the same content stamps as the ones before.
BACKEND_SCRIPTS := $(FLOW_SCRIPTS) $(SDC)

.PHONY: clock-tree route finish eco

clock-tree: $(FLOW_DIR)/clock_tree.odb
route: $(FLOW_DIR)/detail_route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.def

$(FLOW_DIR)/clock_tree.inputs: $(FLOW_DIR)/detail_place.odb flow/clock_tree.tcl $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/clock_tree.odb: $(FLOW_DIR)/clock_tree.inputs
	$(call run_stage,clock_tree)

$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/clock_tree.odb flow/global_route.tcl $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.inputs
	$(call run_stage,global_route)

$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/global_route.odb flow/detail_route.tcl $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/detail_route.inputs
	$(call run_stage,detail_route)

$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/detail_route.odb flow/eco.tcl $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call run_stage,eco)

# FINISH
# Fill, the final database, DEF and netlist, and the GDS merged from the kit's cells and
# SRAMs.
$(FLOW_DIR)/finish.inputs: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/merge_gds.py $(BACKEND_SCRIPTS) FORCE
	$(call inputs_stamp,$(TOP) $(LAYOUT_VERSION))
$(FLOW_DIR)/final.def: $(FLOW_DIR)/finish.inputs
	$(call run_stage,finish)
$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.def
