include = "signoff/road_refiner.limits.toml"
design = "design.json"

# The layout is built at the 163.2 MHz grade's period (signoff/road_refiner_163.toml)
# and signed off here at 136 MHz as well.
[files]
synth = "build/synth/road_refiner.v"
def = "build/flow/final.def"
gds = "build/flow/road_refiner.gds"

# CORNERS
# The three of the kit at the nominal 1.2 V supply, and the three of the stress screen
# at 1.5 V (doc/stress_screen.rst): hold is judged at 1.65 V, -40 C and setup at 1.35 V,
# 125 C, in shift and capture only.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "slow_1p35V_125C"
role = "slow"

[[corner]]
name = "typ_1p50V_25C"
role = "typical"

[[corner]]
name = "fast_1p65V_m40C"
role = "fast"

# The kit characterizes its SRAMs up to 1.32 V. At the stress corners each takes its
# view of the same role at the nominal supply, with the derate of the stress
# constraints (constraints/stress.sdc); in test mode the macros are deselected.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib.slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib.typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"
lib.slow_1p35V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib.typ_1p50V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast_1p65V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib.slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"
lib.slow_1p35V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typ_1p50V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast_1p65V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

# GOALS
# Targets of the area and power recovery, beside the specification's goals in the
# limits file.
# 38,000 standard cells as placed, with the spare plan's 1,074 cells apart (756 spare
# gates and flip-flops, 267 tie cells, 51 scan_en taps).
[[goal]]
figure = "placed_cells"
max = 39074

[[goal]]
figure = "power_mw"
max = 20.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C", "slow_1p35V_125C", "typ_1p50V_25C", "fast_1p65V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C", "slow_1p35V_125C", "typ_1p50V_25C", "fast_1p65V_m40C"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement, so the synthesized netlist has neither. With scan_en low every scan flop takes its functional input, and with test_mode low every group clock mux passes core_clk, so a flop that the flow moves to the mux of the strip it was placed in keeps its clock. The RTL ties the scan outputs low."

# FRAME-TAG BENCH
# The locked testbench fails any tag bit in map_tdata, so the frame-tag cases run on a copy
# that allows bits 61..58 and still compares every beat with the model's. The copy is made
# by scripts/derive_tag_bench.py, and make check-tag-bench-derived compares it. Sign-off
# runs an extra bench in coverage and mutants only, so make check-bench runs these cases too.
[[extra_bench]]
top = "frame_tag_tb"
files = ["tb/frame_tag_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=frame_tag_on,frame_tag_skipped", "+test=frame_tag_cut,frame_tag_midpacket"]

# POWER
# The six taps of each rail on TopMetal2, at 1/6, 1/2 and 5/6 of the north and south
# edges of the 2516.0 x 1797.1 um die, are the only feeds (the centres of the supply
# pins that flow/power_grid.tcl draws there).
[power]
corner = "typ_1p20V_25C"
sources.VDD = [["TopMetal2", 409.34, 5.0], ["TopMetal2", 1248.0, 5.0], ["TopMetal2", 2086.66, 5.0],
               ["TopMetal2", 409.34, 1792.1], ["TopMetal2", 1248.0, 1792.1], ["TopMetal2", 2086.66, 1792.1]]
sources.VSS = [["TopMetal2", 429.34, 5.0], ["TopMetal2", 1268.0, 5.0], ["TopMetal2", 2106.66, 5.0],
               ["TopMetal2", 429.34, 1792.1], ["TopMetal2", 1268.0, 1792.1], ["TopMetal2", 2106.66, 1792.1]]

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out too.
[decks]
extra_rules = false

# CROSSINGS
# Test modes first: in capture the reset synchronizers are bypassed.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "With test_mode high the reset synchronizers are bypassed and each reset pin reaches its registers directly. The tester holds both resets steady around every capture edge, and capture.sdc bounds the wire with set_max_delay."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two stages of u_core_reset_sync on core_clk."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two stages of u_ring_reset_sync on ring_clk."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["mbist"]
reason = "Memory BIST runs with test_mode low, so both resets pass their synchronizers as in functional mode."

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_functional_reset_sync.second_stage"]
to = ["u_ring_crossing.u_handshake_reset_sync.first_stage", "u_ring_crossing.u_handshake_reset_sync.second_stage"]
reason = "The ring-side halves of the configuration and commit handshakes reset with the crossing's core side, on the functional reset. It is asserted asynchronously and released into ring_clk through the two stages of u_ring_crossing.u_handshake_reset_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.config_request", "u_ring_crossing.config_acknowledge", "u_ring_crossing.ego_request", "u_ring_crossing.ego_acknowledge", "u_ring_crossing.status_request", "u_ring_crossing.status_acknowledge", "u_ring_crossing.core_ready"]
reason = "Each handshake toggle and the core's ready flag crosses through a two-stage bit_sync: u_config_request_sync, u_ego_request_sync and u_status_acknowledge_sync into core_clk, u_config_acknowledge_sync, u_ego_acknowledge_sync, u_status_request_sync and u_core_ready_sync into ring_clk."

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_en_sync.first_stage"]
reason = "mbist_en comes from the SoC without a clock and enters core_clk through the two stages of u_mbist_en_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.config_hold"]
to = ["u_ring_crossing.cfg"]
reason = "config_hold resets with the ring-side half of the handshake (u_handshake_reset_sync, from the core reset), while the core takes nothing. The ring side reloads it only after the core has acknowledged the last copy, and the core takes it through the clock gate u_config_gate, enabled by config_take from u_config_request_sync, while the hold is steady. The handshake resets with the core side alone, so a ring reset changes neither the hold nor its request, and an assertion in ring_crossing.sv checks that the hold is stable at every take."

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.ego_hold", "u_ring_crossing.commit_marker"]
to = ["u_ring_crossing.ego", "u_ring_crossing.ego_commit", "u_ring_crossing.u_ego_gate.u_gate.GATE"]
reason = "ego_hold loads and commit_marker sets only with a new ego_request, and the marker clears only once the core has acknowledged the request or while the core is not ready, when the core takes nothing. The core reads them on ego_take, which follows from u_ego_request_sync once the request has settled. The clock gate of the core's ego copy opens on ego_take with commit_marker, so the marker reaches the gate's latch only while it is steady. The ring reset resets neither, and an assertion in ring_crossing.sv checks both at every take."

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.status_hold"]
to = ["u_ring_registers.status"]
reason = "The core loads status_hold only with a new status_request, and the ring side reads it on status_take, which follows from u_status_request_sync."
