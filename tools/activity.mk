# WORKLOAD ACTIVITY
# Poppy writes a SAIF of every net below the scope from the given tick to the end of the
# run. It does not descend into cells in celldefine, as the kit's are, so the file holds
# the nets of a flat netlist and none of its cell pins.
SIMULATION_VERSION = $(shell $(SIMULATION_TOOL) --version)

# $(call simulate_tops,FILE_LIST,TOPS,ARGUMENTS,LOG)
simulate_tops = $(SIMULATION_TOOL) sim $(SIMULATION_OPTIONS) -f $(1) $(addprefix --top ,$(2)) \
    --seed $(SIMULATION_SEED) $(3) > $(4) 2>&1

# $(call activity_options,FILE,SCOPE,FIRST_TICK) with the scope's parts split by /
activity_options = --activity $(1) --activity-scope $(subst /,.,$(2)) --activity-from $(3)
