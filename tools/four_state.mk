SIMULATION_TOOL := poppy
SIMULATION_THREADS := 4
SIMULATION_SEED ?= 1

# Kit cells run in zero delay without their specify blocks, which hold only zero delays
# and timing checks. The SRAM models need FUNCTIONAL for their behavioral core.
# Poppy keeps a flop behind clock buffers from taking its neighbour's new output on the
# same edge. Icarus does not with these models, so the scan shift can't move to it as is.
SIMULATION_OPTIONS := --threads $(SIMULATION_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL

# $(call simulate,FILE_LIST,TOP,LOG,INCLUDE_FOLDER) runs in four states from X and exits
# 1 on $error, $fatal or a failed assertion.
simulate = $(SIMULATION_TOOL) sim $(SIMULATION_OPTIONS) -I $(4) -f $(1) --top $(2) --seed $(SIMULATION_SEED) > $(3) 2>&1

# $(call assertion_failed,FILE) matches the simulator's report of a failed assertion in an
# RTL file of that name.
assertion_failed = $(1):[0-9]+: \[ProcAssertFail\]
