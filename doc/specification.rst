Road-height refiner specification
==================================

The road-height refiner (``road_refiner``) takes the rectified left and
right census codes of one stereo pair, matches each pixel over a window of
12 disparities centred on the disparity that a road-height map predicts,
and sends the refined disparity to the dense matcher. Matches that are
accepted are fused into a map of 16 lateral by 64 range cells. At frame end
the map is converted to a posterior, warped by the vehicle's ego-motion to
become the next frame's prior, and streamed to the active-suspension host.

The block is hardened flat in IHP SG13G2 as one level with 16 SRAM macros.
Ports, registers and the outcome of colliding requests are given in
``doc/interface.rst``. This document holds the function, the number
formats, the clocking and modes, the floorplan and the budgets.

Notation
--------

We write ``uI.F`` for an unsigned fixed-point number with I integer and F
fraction bits, and ``sI.F`` for a two's complement one, sign included in I.
The raw integer of a quantity ``x`` is written ``x_raw``, so a ``u3.13``
height of 1.2 m has ``x_raw = 9830``. All arithmetic below is exact integer
arithmetic on raw values. ``a >> n`` is an arithmetic shift right, which
rounds toward minus infinity. ``floor(a / b)`` is integer division of a
non-negative ``a`` by a positive ``b``. ``sat_u(n, x)`` clamps ``x`` to
``[0, 2^n - 1]`` and ``sat_s(n, x)`` clamps it to ``[-2^(n-1), 2^(n-1) - 1]``.
Every intermediate is wide enough to hold its exact value; nothing wraps.

Clocks, modes and names
-----------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source port
     - period
     - modes
     - notes
   * - ``core_clk``
     - ``core_clk``
     - 7.352 ns (136 MHz), 6.127 ns (163.2 MHz) in the 30 frames/s grade
     - func, mbist
     - twice the raster pixel rate of 68 MHz (25 frames/s) or 81.6 MHz
       (30 frames/s)
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz)
     - func, mbist
     - asynchronous to ``core_clk``
   * - ``scan_clk0`` .. ``scan_clk3``
     - ``scan_clk0`` .. ``scan_clk3``
     - 40 ns
     - shift
     - rising edges at 0, 10, 20 and 30 ns
   * - ``capture_clk``
     - ``scan_clk0``
     - 40 ns
     - capture
     - rising at 0 ns, the capture clock of every group and of the ring

Uncertainty is 0.22 ns for setup on ``core_clk``, 1.2 ns for setup on the
25 MHz clocks and 0.05 ns for hold. Timing is signed off for setup and
hold at slow_1p08V_125C and fast_1p32V_m40C with 5% OCV.

The block comes in two speed grades on one layout. The 30 frames/s grade
takes the same 1920 x 1200 cameras and raster format, so every figure in
cycles stays as it is (latency 18 cycles, two cycles a pixel, the frame pass
within 154,000 cycles), and ports, register map and port budgets in ns are
those of the 25 frames/s grade. Its constraints bound the resets and the ring
crossings at its core period, 6.127 ns. The BIST outputs, the test-mode reset
and the scan outputs keep 7.352 ns in both grades. The layout is built at
6.127 ns (``doc/speed_grade.rst``) and signed off at both periods.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what runs
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - normal operation
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, resets inactive
     - group g shifts on ``scan_clk``\ g
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` free, ``scan_clk1`` .. ``3`` = 0
     - every group and the ring capture on ``scan_clk0`` (``capture_clk``)
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 1
     - March C- on every port of all 16 macros at the grade's core clock

With ``test_mode`` = 1 a clock mux at the root of each group's tree selects
that group's test clock ``group_test_clk[g]``, and a mux at the
``ring_clk`` root selects ``group_test_clk[2]``, because the ring logic
lies in the strip of group 2. Group 0's test clock is ``scan_clk0``. For
groups 1 to 3 a scan clock mux in front of the root passes the group's own
scan clock while ``scan_en`` is high and ``scan_clk0`` while it is low, so
the groups shift on staggered edges and capture on one clock. Both
reset synchronizers are bypassed so that the reset pins act directly, and
every SRAM is held deselected (``MEN`` = 0 and ``BIST_MEN`` = 0). The clock
muxes, the clock gates (sg13g2_slgcp_1 with its test enable on
``scan_en``), the reset synchronizers and the bit synchronizers are
instantiated only through the wrappers ``clock_mux``, ``clock_gate``,
``reset_sync`` and ``bit_sync``.

Because ``scan_en`` selects a clock, it changes only while all four scan
clocks are low, at least 5 ns after the last falling edge and at least
10 ns before the next rising edge. The rule covers every change while
``test_mode`` is 1, the rise at the entry to test mode and the fall at the
exit included. While the chains shift two of the staggered clocks are high
at any time, so the tester stops the clocks around each switch, with all
four low for at least 15 ns. The delay from the ``scan_en`` pin to the
three scan clock mux selects is at most 5 ns at the slow corner, and the
mean clock arrivals of the four groups in capture lie within 0.10 ns of
each other at the fast corner and 0.15 ns at the slow corner. The tester
may pulse ``scan_clk1`` .. ``3`` in capture or hold them low, and the
scan clock pins need no skew limit between them.

Test mode may be entered at any time, and everything in flight is lost. In
shift and capture every flop of the core and of the ring is clocked by a
scan clock and takes what the chains or its own logic give it, so no
functional state survives test mode. The RTL's assertions on the pipeline,
which rest on the functional clocking and the pixel spacing, are disabled
while ``test_mode`` is 1. Test mode is left through both resets:

1. Stop the scan clocks low.
2. Assert ``core_rst_n`` and ``ring_rst_n`` while ``test_mode`` is still 1.
3. Drive ``test_mode`` and ``scan_en`` low. The clock muxes switch back to
   ``core_clk`` and ``ring_clk`` while every flop with a reset is held, and
   the reset synchronizers, which the resets have cleared, take over from
   the bypass without a pulse.
4. Release the resets after at least 4 ``ring_clk`` and 16 ``core_clk``
   cycles with ``test_mode`` at 0.

The block then starts as after power-up. The registers hold their
defaults and must be written again, and the core takes the configuration
and runs the initialisation, which rewrites both map sets.

Top-level instances
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_core_clock_mux0`` .. ``3``
     - ``clock_mux``
     - roots of the four group trees of ``core_clk``, ``group_test_clk[g]``
       in test mode
   * - ``u_scan_clock_mux1`` .. ``3``
     - ``clock_mux``
     - ``group_test_clk[g]``: ``scan_clk``\ g with ``scan_en`` high,
       ``scan_clk0`` with it low
   * - ``u_ring_clock_mux``
     - ``clock_mux``
     - root of ``ring_clk``, ``group_test_clk[2]`` in test mode
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``reset_sync``
     - asynchronous assertion, release on the second edge
   * - ``u_mbist_en_sync``
     - ``bit_sync``
     - ``mbist_en`` into ``core_clk``
   * - ``u_line_bank0`` .. ``7``
     - ``sram_2p_256x32``
     - census line buffer
   * - ``u_prior_bank0`` .. ``3``
     - ``sram_1p_256x64``
     - prior map set
   * - ``u_current_bank0`` .. ``3``
     - ``sram_1p_256x64``
     - current map set

In the RTL each unit takes the ``core_clk`` group of the strip that the
floorplan plans for it. After global placement the flow moves each flop's
clock pin to the mux of the strip that it was placed in. In functional mode
every mux passes ``core_clk``, so the function does not change.

Clock gating
~~~~~~~~~~~~

A register group that loads under a single enable takes a gated clock
instead of a recirculation mux. The RTL has 95 clock gates, each a
``clock_gate`` with ``scan_en`` on its test enable, placed in the module of
its registers. Of the 5,914 registers of the synthesized netlist, 5,123
(86.6%) are behind a gate, against 2,730 of 5,890 (46.3%) in release 1.0.

A pixel sampled at edge n is in stage k in the cycle that starts at edge
n + k, as the RTL comments count them (``pixel_valid`` marks stage 1,
``window_valid`` stage 2 and ``stage[k]`` stage k). A group whose enable is
high in stage k loads at edge n + k + 1. Every pipeline enable is a stage or
valid bit of the pixel itself, a small function of such bits or the
``census_valid`` pin, so it is high before each edge that must load its
group, also for the first pixel after a gap.

.. list-table:: Gated groups added to release 1.0
   :header-rows: 1
   :widths: 24 36 8 24 8

   * - gate
     - registers
     - bits
     - enable
     - stage
   * - ``u_census_input.u_port_gate``
     - ``port_left``, ``port_right``
     - 64
     - ``census_valid`` (pin)
     - −1
   * - ``u_census_input.u_accept_gate``
     - raster state, pixel registers, ``next_row``, ``next_row_new_frame``
     - 108
     - ``accept``
     - 0
   * - ``u_window_centre.u_lateral_gate``
     - ``lateral``
     - 32
     - ``pixel_accept``
     - 0
   * - ``u_window_centre.u_window_gate``
     - ``window_base`` .. ``window_cell``
     - 39
     - ``pixel_valid``
     - 1
   * - ``u_census_line_buffer.u_window_gate``
     - ``held_reach``, ``write_address``, ``write_data``
     - 53
     - ``window_valid``
     - 2
   * - ``u_census_line_buffer.u_group_gate``
     - ``line_b_addr[0:7]``, ``rotation``
     - 67
     - ``window_valid | near_stage``
     - 2, 3
   * - ``u_window_rotator.u_left_early_gate``
     - ``left_early``
     - 32
     - ``window_valid``
     - 2
   * - ``u_window_centre.u_held_gate``
     - ``held_weight``, ``held_offset``
     - 24
     - ``window_stage3``
     - 3
   * - ``u_winner_select.u_tag4_gate``
     - ``tag4``
     - 15
     - ``stage[3]``
     - 3
   * - ``u_window_centre.u_linear_gate``
     - ``linear_far``
     - 24
     - ``window_stage4``
     - 4
   * - ``u_window_rotator.u_left_gate``
     - ``left``
     - 32
     - ``stage4``
     - 4
   * - ``u_window_centre.u_weight_gate``
     - ``penalty_weight``
     - 16
     - ``window_stage5``
     - 5
   * - ``u_window_centre.u_operand_gate``
     - ``penalty_linear``, ``penalty_constant``
     - 52
     - ``window_stage5 | window_stage6``
     - 5, 6
   * - ``u_winner_select.u_tag6_gate``
     - ``tag6``
     - 15
     - ``stage[5]``
     - 5
   * - ``u_window_rotator.u_distance_gate``
     - ``distance[0:7]``, ``rotation``
     - 51
     - ``|read_valid``
     - 5, 6
   * - ``u_lane_gate``
     - ``cost`` of ``g_lane[0:5]``
     - 54
     - ``lane_clock_enable`` = ``stage[6] | stage[7]``
     - 6, 7
   * - ``u_winner_select.u_stage7_gate``
     - ``tag8``, ``far_least``, ``far_index``
     - 27
     - ``stage[7]``
     - 7
   * - ``u_winner_select.u_near_gate``
     - ``near_costs``
     - 54
     - ``stage[7] | stage[8]``
     - 7, 8
   * - ``u_winner_select.u_stage8_gate``
     - ``far_costs``, ``least``, ``least_index``
     - 67
     - ``stage[8]``
     - 8
   * - ``u_winner_select.u_stage9_gate``
     - ``tag10``, ``runner_half``, ``left_cost``, ``right_cost``
     - 51
     - ``stage[9]``
     - 9
   * - ``u_winner_select.u_winner_gate``
     - ``winner_disparity`` .. ``winner_cell``
     - 25
     - ``stage[10]``
     - 10
   * - ``u_result_output.u_outcome13_gate``, ``u_outcome15_gate``
     - ``outcome13``, ``outcome15``
     - 25 + 25
     - ``stage[12]``, ``stage[14]``
     - 12, 14
   * - ``u_result_output.u_result_gate``
     - ``result_data``
     - 32
     - ``stage[16]``
     - 16
   * - ``u_map_fusion.u_input_gate``
     - ``input_cell``, ``input_offset``, ``input_k``, ``input_w``
     - 75
     - ``fuse_valid``
     - f
   * - ``u_map_fusion.u_measure_gate``
     - ``measure_cell``, ``measure_w``
     - 42
     - ``input_second``
     - f + 2
   * - ``u_map_fusion.u_wait_gate``
     - ``weighted_hold``
     - 34
     - ``measure_valid & phase_odd & ~input_second``
     - odd wait
   * - ``u_map_fusion.u_sum_gate``
     - ``sum_word``, ``sum_cell``
     - 74
     - ``add_now``
     - add
   * - ``u_a_read_gate``, ``u_b_read_gate`` of ``u_line_bank0`` .. ``7``
     - ``a_dout``, ``b_dout``
     - 16 x 32
     - ``a_read_taken``, ``b_read_taken``
     - read + 1
   * - ``u_read_gate`` of the eight map banks
     - ``dout``
     - 8 x 64
     - ``read_taken``
     - read + 1
   * - ``u_ring_crossing.u_ego_gate``
     - ``ego``
     - 64
     - ``ego_take & commit_marker``
     - ego take
   * - ``u_frame_pass.u_motion_gate``
     - ``motion``
     - 64
     - ``state == START``
     - pass start
   * - ``u_row_setup.u_cache_write_gate``
     - ``cache_write_index``, ``cache_write_centre``, ``cache_write_weight``
     - 32
     - ``product_kind == WEIGHT_HIGH``
     - row setup

In ``map_fusion`` stage f is the cycle in which ``fuse_valid`` is high.
The gated registers there keep the conditions of the old if-chain. Of the
new groups 493 bits have an asynchronous reset, which they keep. The reset
acts without a clock, and every such enable comes from a register that the
same reset clears.

Groups with different enables never share a gate, even where the stages
look close. ``penalty_weight`` under the gate of ``penalty_linear`` would
load again in stage 6 and take the ``held_weight`` of the next pixel, and
``tag8`` would be overwritten before stage 9 under the gate of ``tag4``.
The lanes take the stage pair and not a distance valid, because they must
hold the invalid cost 511 of a window with no bank in range.

The stage and valid bits, the one-cycle pulses, the phase and handshake
flops of ``map_fusion`` and the read flags stay on the free clock. Their
hold value is not a plain enable, and gating them would need a second
enable to clear them. ``rotation_delayed`` and ``read_rotation`` of the
line buffer are 3 bits each and stay free too. ``ego`` is read by the core
only after ``ego_commit``, and its enable is the same qualified term as
that flag's input, so the marker from the ring side is steady whenever the
gate can open.

SRAM read flags
^^^^^^^^^^^^^^^

Each wrapper registers its macro output on a clock gated by the read flag
of the port. The kit model changes ``DOUT`` only at an edge with ``MEN``
and ``REN`` high, with a nonblocking assignment, and the map store never
reads and writes one port in one cycle. A read register loaded in the
cycle after each read therefore equals the macro output of the cycle
before, from the port's first read on. Before that read, after power-up or
a scan pattern, it may differ. No reader sees this, because each takes the
data two edges after its own read, and gate-level checks must not compare
``dout`` with the macro before the first read.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - term
     - definition
   * - ``functional``
     - ``~test_mode``, high in functional mode and memory BIST. It gates
       ``MEN`` and ``BIST_MEN`` at the macro pins and nothing else.
   * - ``a_read_taken``
     - flop without reset, D = ``(a_men & a_ren) | (a_bist_men & a_bist_ren)``
       of the wrapper's request inputs, ahead of the deselect
   * - ``b_read_taken``
     - the same for port B
   * - ``read_taken``
     - ``(men & ren) | (bist_men & bist_ren)`` in ``sram_1p_256x64``

The flags take both pin sets whatever ``bist_en`` selects, so a change of
``BIST_EN`` cannot drop a read, and an extra load only takes an unchanged
output again. Because they sample the requests ahead of the deselect, scan
capture observes the functional select logic of every port. Port A of the
line banks is read only by BIST, so its registers are clocked only then.

Hazards
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - hazard
     - handling
     - covered by
   * - scan shift
     - ``scan_en`` on SCE opens every gate. The strip cut of the flow moves
       a gate with all its flops as one lump, and an SRAM with the gate of
       its read registers, and chooses its three boundaries so that the
       groups stay within the chain balance.
     - ``make check-chains`` and ``check-scan`` on the netlist, the
       floorplan check of the chains
   * - scan capture
     - Each gate follows its enable, which comes from scannable flops or
       the ``census_valid`` pin, never from a macro or a latch. The read
       flags observe the functional requests.
     - bench case ``test_mode`` with the assertions, sign-off ``slack`` in
       capture
   * - memory BIST entry and exit
     - ``bist_hold`` resets the core, so the pipeline gates close. BIST
       reads set the read flags, and the collar compares the data two
       cycles after its read as before.
     - ``mbist`` and ``mbist_fault`` with the wrapper assertions, ``make
       check-bist`` on the netlist
   * - core reset in mid-row
     - The reset clears every stage bit and valid at once, so every
       pipeline gate closes at the next edge except the port-word gate,
       which follows the pin, and the wrapper gates, which follow the
       requests. The port
       words are read only under ``accept``, which the reset clears.
     - ``core_reset`` with the assertions
   * - ring reset in mid-row
     - No pipeline enable depends on the ring domain or on ``cfg``.
     - ``ring_reset``
   * - first pixel after a gap, row start while a gate closes
     - Each enable belongs to the pixel itself. An enable of 1, 0, 1 gives
       whole clock pulses, because the latch takes it while the clock is low.
     - ``workload``, ``protocol``, ``random``, ``roi_row0``, ``penalty``
       with the assertions
   * - window with no bank in range
     - The lanes load in stages 6 and 7 whatever the distance valids.
     - lane assertion, reached at the first pixels of every row
   * - gated edge against the macro output in simulation
     - ``DOUT`` changes in the nonblocking region, after the gated edge.
     - wrapper assertions in every run
   * - function at the ports
     - Stages and latency are unchanged.
     - every bench run, ``make equivalence``

The checks below sit in the RTL next to the registers and run in every
bench run. Each holds for a free register too, and each was seen to fail on
a copy of the RTL with one enable wired wrong.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - assertion
   * - ``sram_2p_256x32``, ``sram_1p_256x64``
     - ``$changed(a_macro_dout) |=> a_dout == $past(a_macro_dout)``, and the
       same for port B and ``dout``
   * - ``census_input``
     - ``accept |-> port_left == $past(census_left) && port_right == $past(census_right)``
   * - ``census_line_buffer``
     - ``near_stage |-> held_reach == $past(reach)``, the write word under
       ``write_enable``, ``line_b_addr[b]`` under ``bank_read[b]`` and
       ``rotation`` under ``bank_read != 0``
   * - ``window_centre``
     - ``window_stage5 |-> linear_far == $past(product[23:0])``
   * - ``window_rotator``
     - ``distance[b]`` under ``distance_valid[b]``, ``rotation`` under
       ``distance_valid != 0``
   * - ``road_refiner`` (``g_lane``)
     - ``lane_cost_read |-> lane_cost[k] == $past(lane_cost_next[k])``, where
       ``lane_cost_read`` is ``stage[7] | stage[8]`` and ``lane_cost_next``
       the input of the lane's cost register
   * - ``winner_select``
     - ``far_least`` and ``far_index`` in stage 8, ``near_costs`` and
       ``far_costs`` in stage 9, ``runner_half`` and both neighbour costs
       in stage 10, each against ``$past`` of its input

Raster and pixel slots
----------------------

The raster is 2200 by 1236 pixel slots per frame, with 1920 by 1200 active.
A pixel slot is two ``core_clk`` cycles. A pixel is presented by holding
``census_valid`` high for one cycle, with ``census_left`` and
``census_right``; ``census_line_start`` marks the first pixel of a row and
``census_frame_start`` the first pixel of a frame (a frame start is also a
line start). Pixels may come at any spacing of two cycles or more. The
block has no flow control on this port.

``census_input`` counts the column from the line start (0 to
``FRAME_WIDTH`` - 1) and the row from the frame start. After a core reset
and before the first line start the column counts as beyond the line. The
block is **in a frame** from a frame start until the last pixel (column
``FRAME_WIDTH`` - 1) of row ``FRAME_HEIGHT`` - 1, or until the next frame
start. Rows 0 to ``FRAME_HEIGHT`` - 1 of a frame are **road-eligible**.

Protocol errors set a status bit and are otherwise handled as follows:

- A pixel presented one cycle after another is dropped with its line and
  frame start. It is not counted and gets no result (``PIXEL_TOO_SOON``).
- A line start before column ``FRAME_WIDTH`` - 1 has been reached ends the
  row early, and a pixel at column ``FRAME_WIDTH`` or beyond is matched as
  **beyond the line** (``LINE_LENGTH``). A line start compares the column
  with ``FRAME_WIDTH`` as the core holds it then. A pixel beyond the line is
  not written to the line buffer, and every candidate takes the invalid
  cost.
- A line start that arrives while the row setup is still running
  (``LINE_BLANKING``) starts a row whose factors are unspecified. Its
  pixels are neither road nor fused; only their flags are specified.
- A frame start before the last pixel of row ``FRAME_HEIGHT`` - 1 ends the
  frame and starts its frame pass at once (``SHORT_FRAME``).
- A line start of a row that is not road-eligible, after the frame has
  ended or past row ``FRAME_HEIGHT`` - 1 of a frame whose last row was
  short, sets ``LONG_FRAME``. Before the first frame start after a core
  reset or memory BIST, none does.

Every pixel that is not dropped gets exactly one result. A pixel is too
soon when a pixel was presented in the cycle before it, taken or
dropped, so of pixels in consecutive cycles only the first is taken. A
pixel ignored in a core reset leaves no trace. After a
short line the next row has no setup of its own and is matched as an
unprepared row. Before the first row setup after a reset the factors are
unspecified, so only the flags of such pixels are specified.

Result latency
~~~~~~~~~~~~~~

A pixel whose ``census_valid`` is sampled at rising edge n has its result
on ``result_valid`` and ``result_data`` sampled at edge n + 18, for every
pixel. The dense matcher delays its own pixels by the same amount, so the
latency is constant and at most 20. ``result_valid`` is high for exactly one
cycle for each pixel.

Row setup
---------

``row_setup`` computes the plane factors of the next row in the line
blanking. It starts when the last pixel of a row (column ``FRAME_WIDTH`` -
1) has been sampled, and finishes within 96 cycles, so a horizontal blanking
of 96 cycles (48 slots, against 280 in the raster) is the shortest that the
block accepts. The **next row** is the current row + 1 while in a frame,
else row 0. The setup that the last pixel of row ``FRAME_HEIGHT`` - 1 starts
prepares row 0. The row count stops at 2047. In a frame whose last
road-eligible row was short and that no frame start follows, the setup at
the end of row 2047 or of any later row prepares row 0, and every row after
row 2047 is unprepared. Row ends that come while a setup is still running,
which only a too short line blanking allows, leave one setup waiting. It
starts when the running one finishes and prepares the next row as it is
then: with several such row ends, the rows between are never prepared. A
write that reaches the core while a setup runs may apply to some of that
row's factors and not to others.

A setup runs in one of two kinds:

- **with prior**: when the prior banks are free and the map has been
  initialised. It loads ``row_prior_cache``.
- **without prior**: while the prior banks are held by a frame pass, or
  before the first initialisation has finished. It does not touch the
  prior banks.

A frame pass holds the prior banks from the start of its drain, 18 cycles
after the pixel that ends the frame (the cycle of that pixel's result),
until its warp has finished. A setup with prior whose reads are not done
when the drain starts, as after a short frame start during the setup,
finishes without prior. One whose reads are done keeps the prior of the
frame that has just ended.

Setups for row 0 also run once the initialisation after a reset or BIST
has finished, and once a warp has finished, in each case only when the
block is not in a frame. A frame start that arrives while in a frame (a
short frame) finds factors prepared for another row: such a row is
**unprepared**. An unprepared row and every row prepared without prior is
matched around its prepared flat-road disparity with no prior penalty and
is neither road nor fused. A prepared row keeps its factors until the next
setup finishes.

Ego-motion pitch
~~~~~~~~~~~~~~~~

The pitch used by row setup is the pitch of the ego-motion set latched at
the last frame pass start (zero after reset). Row 0 of the frame after a
pass therefore sees the new prior and the new pitch.

Factors of row v
~~~~~~~~~~~~~~~~

Registers are named in capitals and described in ``doc/interface.rst``;
``p_raw`` is the latched ``EGO_PITCH`` (``s1.15`` radians).

1. Horizon row, ``s13.4`` rows:
   ``vh_raw = HORIZON_ROW_raw - ((FOCAL_LENGTH_raw * p_raw) >> 11)``.
2. Row offset: ``dv_raw = 16 * v - vh_raw``.
3. Flat-road disparity ``d0``, ``u8.4`` pixels:
   ``d0_raw = 0`` if ``dv_raw <= 0``, else
   ``sat_u(12, (ROW_GAIN_raw * dv_raw) >> 16)``.
4. The row is a **sky row** if ``d0_raw < 16`` (flat-road disparity below
   one pixel). A sky row has no other factors and is not a map row.
5. Inverse disparity, ``u0.20`` per pixel:
   ``inv_raw = floor(2^24 / d0_raw)`` (at most 2^20). This is the row's one
   iterative reciprocal.
6. Disparity-to-height factor ``k`` (metres per pixel of disparity),
   ``u4.16``: ``k_raw = sat_u(20, (CAMERA_HEIGHT_raw * inv_raw) >> 17)``.
7. Height-to-disparity gain ``g`` (pixels per metre), ``u10.8``:
   ``g_raw = sat_u(18, (d0_raw * INV_HEIGHT_raw) >> 10)``.
8. Range position, ``s.8`` cells:
   ``z_raw = ((RANGE_GAIN_raw * inv_raw) >> 16) - RANGE_OFFSET_raw``.
   The range cell is ``r = z_raw >> 8``. The row is a **map row** if it is
   not a sky row and ``0 <= r <= 63``.
9. Lateral scale, ``u4.16`` cells per pixel:
   ``s_raw = sat_u(20, (LATERAL_GAIN_raw * inv_raw) >> 16)``.
10. Measurement precision ``w`` (per square metre of height), ``u22.10``:
    ``w_raw = sat_u(32, (DISP_PRECISION_raw * g_raw * g_raw) >> 14)``.
11. Penalty gain ``kk`` (cost per pixel squared per unit of precision),
    ``u8.24``: ``kk_raw = sat_u(32, (PRIOR_GAIN_raw * k_raw * k_raw) >> 20)``.

A setup with prior of a map row then loads the 16 prior cells of range
cell r (mean and precision) into ``row_prior_cache``, one cell every three
cycles, in the 48 cycles that end 81 cycles after the row end.

Pixel path
----------

Cell and window centre
~~~~~~~~~~~~~~~~~~~~~~

For a pixel at column u of a prepared map row:

- Lateral position: ``x = (u - CENTRE_COLUMN_raw) * s_raw`` (exact, signed),
  with ``CENTRE_COLUMN`` as the row's setup took it, and
  ``l = (x >> 16) + 8``. The pixel **lies in a cell** if ``0 <= l <= 15``.
  Its cell index is ``cell = 16 * r + l``.
- For a pixel in a cell of a row prepared with prior, with prior mean
  ``m_raw`` (``s3.12`` m) and precision ``P_raw`` (``u20.4``) from the
  cache:

  - ``centre_raw = clamp(d0_raw + ((g_raw * m_raw) >> 16), 0, 4095)``, in
    ``u8.4`` pixels;
  - ``weight_raw = sat_u(16, (P_raw * kk_raw) >> 20)`` in ``u8.8`` cost per
    pixel squared, or 0 when ``PRIOR_ENABLE`` is clear.

- Any other pixel (sky row, not in a cell, beyond the line, unprepared row,
  row prepared without prior) has ``centre_raw = d0_raw`` of its prepared
  factors and ``weight_raw = 0``.

Candidates and costs
~~~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW`` = 12 candidates (the plan allows 12 to 16; 12
brings the block nearest its planned size, see the run records). With
``ci = centre_raw >> 4`` and
``base = clamp(ci - WINDOW/2, 0, 256 - WINDOW)``. Candidate j (0 to
``WINDOW`` - 1) has disparity ``d_j = base + j`` and compares the pixel's
left code with the right code of column ``u - d_j`` of the same row.

- ``hamming_j`` is the number of differing bits of the two codes (0 to 32).
- ``penalty_j = min(255, (weight_raw * (16 * d_j - centre_raw)^2) >> 16)``.
- ``cost_j = hamming_j + penalty_j`` (0 to 287), or the **invalid cost**
  511 when ``u - d_j < 0`` or the pixel is beyond the line.

``LANES`` = ``WINDOW``/2 = 6 cost lanes score the far half of the window
(candidates 6 to 11) in one cycle and the near half (0 to 5) in the next,
from two reads of 6 adjacent columns of the line buffer, so the rate of one
pixel every second cycle holds.

Winner, refinement and uniqueness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``jmin`` is the candidate with the least cost; among equal costs the
  lowest j wins. ``cmin = cost_jmin``.
- The runner-up ``c2`` is the least cost over candidates with
  ``|j - jmin| >= 2``. A match that falls between two integer disparities
  therefore has its second-best neighbour excluded.
- A minimum at either edge (``jmin`` = 0 or ``WINDOW`` - 1) is not
  refined and is not unique. Otherwise, with ``a = cost_(jmin-1)``,
  ``b = cost_(jmin+1)``, ``num = a - b``, ``den = a - 2 cmin + b``
  (never negative):

  - ``q = 0`` if ``den = 0``; else ``q = 2`` if ``4 |num| >= 3 den``,
    ``q = 1`` if ``4 |num| >= den``, else ``q = 0``;
  - the refined disparity in quarter pixels is
    ``dq = 4 (base + jmin) + sign(num) * q``.

  At the edges ``dq = 4 (base + jmin)``.
- The match is **unique** if it is not at an edge and
  ``c2 - cmin >= UNIQUENESS_MARGIN_raw``.
- The match is **accepted** if it is unique and
  ``cmin <= MAX_COST_raw``.

Result word
~~~~~~~~~~~

See ``doc/interface.rst``. It carries ``dq``, ``min(cmin, 63)``, the unique
and road flags and the cell index. A pixel is **road** if it lies in a cell
of a prepared map row with prior, in a road-eligible row, inside the region
of interest (``ROI_FIRST_ROW`` to ``ROI_LAST_ROW``, ``ROI_FIRST_COLUMN`` to
``ROI_LAST_COLUMN``, inclusive). A pixel beyond the line is never road.

Fusion
------

The map is held in disparity-linear height, ``h_s = (d - d0) k``, in which
the search centre ``d0 + g h_s`` is exact. The metric height
``h = H h_s / (H + h_s)`` for camera height H is formed only on output.

A road pixel whose match is accepted, in a frame that is being fused, gives
a measurement:

- ``hs_raw = ((dq * 4 - d0_raw) * k_raw) >> 8``, in ``s3.12`` m (the
  product of ``u.4`` pixels and ``u4.16`` is ``.20``).
- If ``|hs_raw| > HEIGHT_GATE_raw`` the measurement is dropped.
- ``wh_raw = (w_raw * hs_raw) >> 15``, in ``s24.7``.
- The cell's current word holds ``W`` (``u22.10``, precision sum) and
  ``S`` (``s24.7``, weighted height sum). The measurement adds ``w_raw`` to
  ``W`` and ``wh_raw`` to ``S``. If the new ``W`` would exceed 2^32 - 1, or
  the new ``S`` would leave the signed 32-bit range, the cell is left as it
  was.

A cell takes a measurement at most every second cycle. Pixel n reads its
cell on an even cycle 2n, registers the data at 2n+1, adds at 2n+2 and
writes at 2n+3 (cycles counted in the fusion unit's own even/odd phase; a
measurement waits one cycle to align). Pixel n+1 reads at 2n+2, before that
write, so a one-entry forward from the sum register replaces the read data
when both pixels hit the same cell. The loop from sum to sum closes in two
cycles.

A frame is **fused** if, when the first pixel of row ``ROI_FIRST_ROW``
arrives, ``FUSE_ENABLE`` is set, the map has been initialised, the frame
began after the last warp had finished, and the last clear has finished.
If only the clear is missing, the frame is matched against the new prior,
not fused, and ``MAP_OVERRUN`` is set. The decision is taken at each first
pixel of row ``ROI_FIRST_ROW`` as the core holds it, so a write of
``ROI_FIRST_ROW`` during a frame may decide the frame again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - set
     - macros
     - organisation
   * - census line
     - 8 x RM_IHPSG13_2P_256x32_c2_bm_bist, ``u_line_bank0..7``
     - right code of column c in bank c mod 8 at address c div 8; 240 of
       256 words used
   * - prior map
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist, ``u_prior_bank0..3``
     - cell (r, l) in bank ``2 r[0] + l[0]`` at address ``{r[5:1], l[3:1]}``
   * - current map
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist, ``u_current_bank0..3``
     - same mapping

Every macro is reached through ``sram_2p_256x32`` or ``sram_1p_256x64``,
which tie ``DLY`` to 1, tie ``BM`` and ``BIST_BM`` high (every write is a
whole word), join ``CLK`` and ``BIST_CLK`` to one clock, and register the
read data in the first flop after the pin, on a clock gated by the read
flag of the port. Read data is therefore usable two edges after the read
address is sampled. The parity banks give the warp
its four bilinear neighbours in one cycle.

.. list-table:: Map words
   :header-rows: 1

   * - word
     - bits 63..48
     - bits 47..24
     - bits 23..0
   * - prior
     - mean ``m`` (``s3.12`` m)
     - precision ``P`` (``u20.4`` per m²)
     - ``Pm`` = precision x mean (``s21.2``)

.. list-table::
   :header-rows: 1

   * - word
     - bits 63..32
     - bits 31..0
   * - current, during the frame
     - ``W`` (``u22.10``)
     - ``S`` (``s24.7``)
   * - current, after convert
     - mean in bits 63..48 (``s3.12`` m), bits 47..32 zero
     - variance ``V`` (``u8.24`` m²)

Line buffer
~~~~~~~~~~~

The right code of column c is written through port A. Each pixel reads two
groups of ``LANES`` adjacent columns through port B, the far half first:
columns ``u - base - (WINDOW - 1)`` to ``u - base - LANES`` for candidates
``LANES`` to ``WINDOW`` - 1, then ``u - base - (LANES - 1)`` to
``u - base`` for candidates 0 to ``LANES`` - 1. The pixel's own write goes
with the far read, and every read column lies at or left of the pixel's own
column, so a port B read never meets a port A write of the same address in
one cycle. Columns below 0 are not read. The Hamming distance of each bank's
word to the left code is counted right behind the wrapper register, and
``window_rotator`` aligns the distances to the lanes by ``(u - base) mod 8``.

Frame pass
----------

When the last road-eligible row has drained (at most 64 cycles after the
last pixel of the frame) or a short frame has ended, ``frame_pass`` latches
the ego-motion and runs, in order, convert, warp, and stream with clear.
Convert and warp never wait for the host. Each of the three steps takes 40
cycles per cell, in cell order 0 to 1023 (``cell = 16 r + l``), so convert
and warp take 81,920 cycles and the pass 122,880 cycles with the host at
full rate. One radix-2 divider serves all three steps (3072 divisions).
The warp takes its per-frame terms at its start. It reads ``RANGE_OFFSET``,
``INITIAL_VARIANCE`` and ``PROCESS_NOISE``, and the stream reads
``CAMERA_HEIGHT``, as they work through the cells, so a write of one of
these during a pass applies from some cell on.

The pass latches the committed ego-motion set if one reached the core since
the last pass start, else zero motion (pitch included), and sets
``NO_MOTION``. A frame that ends
while a convert or warp is still running starts no pass
(``PASS_SKIPPED``); its commit stays for the next pass. A frame that ends
before the initialisation after a core reset or memory BIST has finished
starts no pass either (``PASS_SKIPPED``). Its frame end counts for the tag,
and its commit waits.

The stream holds at most two beats that have been read but not taken (its
output register and skid buffer), and reads no further cell while both are
full. If the stream of the last pass is still running when a new pass
starts, it stops: no further cell is read, and the beats already held are
sent without clearing their cells. Cells whose beat had not been taken then
keep their old posterior and are **stale**. If cell 1023 had not yet been
read, the packet is cut (``STREAM_CUT``), and one closing beat with
``map_tlast`` = 1 and ``map_tuser`` = 1 follows the held beats, whose
``map_tdata`` is 0 except for the frame tag. A packet whose beat 1023 is
held is whole, so it gets no closing beat and sets no ``STREAM_CUT``.

A host that stalls through two pass starts sees every packet. The next
stream starts behind the waiting beats of the cut packet and reads only
into the room that they leave, so its packet may hold no data beat at all.
When it is cut in turn, its held beats are again sent without clearing
their cells, and its own closing beat queues behind the first. Up to 15
closing beats can wait, and a cut beyond that adds none.

Convert
~~~~~~~

For each cell, from its prior word and current word, with ``W = S = 0`` for
a stale cell:

- ``Pt_raw = sat_u(32, (P_raw << 6) + W_raw)`` (``u22.10``)
- ``St_raw = sat_s(32, (Pm_raw << 5) + S_raw)`` (``s24.7``)
- ``V_raw = min(2^32 - 1, floor(2^34 / Pt_raw))``, or 2^32 - 1 if
  ``Pt_raw`` = 0 (``u8.24`` m²; the division)
- ``mean_raw = sat_s(16, (St_raw * V_raw) >> 19)`` (``s3.12`` m)

The posterior (mean, V) replaces the current word. After convert no cell is
stale.

Warp
~~~~

The per-frame terms are formed from the latched ego-motion, with yaw
``psi``, forward travel ``F`` and lateral travel ``L``:

- ``tf_raw = (F_raw * INV_CELL_LENGTH_raw) >> 12`` and
  ``tl_raw = (L_raw * INV_CELL_WIDTH_raw) >> 12`` (``s.8`` cells);
- ``yz_raw = (psi_raw * INV_CELL_ASPECT_raw) >> 12`` and
  ``yl_raw = (psi_raw * CELL_ASPECT_raw) >> 12`` (``s.15``).

For each new prior cell (r, l):

- ``zc_raw = 256 r + RANGE_OFFSET_raw + 128`` and
  ``xc_raw = 256 l - 1920`` (cell centres in ``.8`` cells; lateral 0 lies
  between cells 7 and 8);
- source position ``rs_raw = 256 r + tf_raw - ((yz_raw * xc_raw) >> 15)``
  and ``ls_raw = 256 l + tl_raw + ((yl_raw * zc_raw) >> 15)``;
- ``r0 = rs_raw >> 8``, ``fr = rs_raw & 255``, ``l0 = ls_raw >> 8``,
  ``fl = ls_raw & 255``;
- the four neighbours ``(r0 + i, l0 + j)``, i and j in {0, 1}, each take
  the posterior (mean, V) of that cell, or the flat road (mean 0,
  ``V_raw = INITIAL_VARIANCE_raw << 12``) if it lies outside r 0 to 63 or
  l 0 to 15, so the map never wraps;
- weights ``w11 = fr fl``, ``w10 = 256 fr - w11``, ``w01 = 256 fl - w11``,
  ``w00 = 65536 - 256 fr - 256 fl + w11`` (``wij`` weighs neighbour
  ``(r0 + i, l0 + j)``);
- ``mi_raw = (sum wij * mean_ij) >> 16`` and
  ``vi_raw = (sum wij * V_ij) >> 16``;
- ``vn_raw = sat_u(32, vi_raw + (PROCESS_NOISE_raw << 4))``;
- ``Pn_raw = min(2^24 - 1, floor(2^28 / vn_raw))``, or 2^24 - 1 if
  ``vn_raw`` = 0 (``u20.4``; the division);
- ``Pmn_raw = sat_s(24, (Pn_raw * mi_raw) >> 14)``;
- the prior word (``mi_raw``, ``Pn_raw``, ``Pmn_raw``) is written.

A positive forward travel moves the road towards the camera, so a new cell
takes the old cell further out.

Stream and clear
~~~~~~~~~~~~~~~~

For each cell in order, from its posterior (mean, V), with
``H_raw = CAMERA_HEIGHT_raw`` (``u3.13``):

- ``den = H_raw + 2 mean_raw`` (``.13`` m); if ``den < 1024`` (under
  0.125 m) it is taken as 1024;
- ``a_raw = sat_u(18, floor(H_raw * 2^14 / den))`` (``u4.14``; the
  division);
- ``h_raw = sat_s(16, (mean_raw * a_raw) >> 14)`` (``s3.12`` m);
- ``vh_raw = sat_u(32, (((V_raw * a_raw) >> 14) * a_raw) >> 14)``
  (``u8.24`` m²);
- the beat (``doc/interface.rst``) is sent, and once it is taken the cell's
  current word is zeroed.

The host may stall the stream. The clear has finished when the beat of cell
1023 has been taken.

Frame tag
~~~~~~~~~

A frame that ends during a convert or warp starts no pass and sends no
packet (``PASS_SKIPPED``), so the packets alone do not tell the host which
frame each one belongs to. With ``FRAME_TAG`` set, every beat of a packet
carries in ``map_tdata`` bits 61..58 a 4-bit tag that numbers the frame end
which started its pass, and a skipped frame shows as a gap in the tags.

- The core counts frame ends modulo 16. The count is 0 after a core reset,
  and so also after memory BIST and test mode, which leave the core as a
  core reset does. Every frame end adds one, whether it starts a pass or
  raises ``PASS_SKIPPED``. A frame end is the end of the last road-eligible
  row or a short frame start, as above.
- A frame end that starts a pass gives the pass the count that includes
  this frame end as its tag, if ``FRAME_TAG`` is set in the core when the
  frame end reaches the pass with the last pixel's result, 18 cycles after
  the frame end, else 0. The first frame end after a core reset gives tag 1
  and the sixteenth gives tag 0.
- A pass keeps its tag for every beat of its packet. ``FRAME_TAG`` reaches
  the core by the configuration transfer (``doc/interface.rst``,
  Crossings), and a write that arrives while a packet is sent changes
  nothing in that packet, since a beat must not change while it waits.
  The new value applies from the next frame end that starts a pass.
- The closing beat of a cut packet carries the tag of the packet that it
  closes.
- With ``FRAME_TAG`` clear, bits 61..58 are 0 in every beat, as in release
  1.5. Bits 63..62 are always 0.

For example, frame ends 1 to 3 after a core reset, of which the second
comes during the convert of the first pass, give two packets with tags 1
and 3, and ``PASS_SKIPPED`` is set.

The stream keeps a single closing-beat tag, not one for each of the up to
15 closing beats that can wait, which would take 60 flops. A closing beat
waits from its cut until it enters the output register or the skid buffer,
and the tag is loaded at a cut only while no closing beat waits. This is a
limit of the tag: when the host stalls through more than one cut, so that
several closing beats wait at once, every one of them carries the tag of
the first packet cut while none waited. The host then still sees one
closing beat for each cut packet, in order, but cannot read from the tags
which packet each one closes. If passes 1, 2 and 3 have tags 1, 2 and 3
and the host stalls from the packet of pass 1 through the starts of passes
2 and 3, both closing beats carry tag 1, and the packet of pass 3 carries
tag 3.

Initialisation
~~~~~~~~~~~~~~

After a core reset, once the first configuration transfer has arrived, and
after leaving memory BIST, the block writes the flat road into every prior
cell (mean 0, ``P_raw = 2^24 - 1`` if ``INITIAL_VARIANCE_raw`` is 0, else
``min(2^24 - 1, floor(2^16 / INITIAL_VARIANCE_raw))``, ``Pm`` = 0) and
zeroes every current cell, in 256 cycles. No cell is stale afterwards and
no stream is running.

Timing of the vertical blanking
-------------------------------

Vertical blanking is 36 lines, or 158,400 cycles. The first road row is set
by the region of interest and may be row 0, so convert, warp and the clear
must end within 35 lines (154,000 cycles), leaving one line for the row 0
setup. The pass takes 122,880 cycles plus at most 64 to start, with 31,000
cycles to spare.

Memory BIST
-----------

Memory BIST is entered and left only through ``mbist_controller``. It takes
``mbist_en`` through ``bit_sync``, holds the functional core idle as in a
core reset with every ``MEN`` low, and drives each macro's ``BIST_EN`` from
a ``core_clk`` flop, with one cycle of ``MEN`` = ``BIST_MEN`` = 0 before and
after each change, as the SRAM datasheet requires.

The test is March C- with 256 words:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). It runs
twice on each port, first with a solid background (0 is all zeros) and then
with a column checkerboard (0 is ``...0101`` in the even and odd bits), so
that neighbouring bits of a word differ. Each port's write data comes from
two background bits, one for the even and one for the odd bits. Port A of
every macro is tested, then port B of the line banks; all macros run
together. ``mbist_collar`` compares each read two cycles after its address.

``mbist_done`` rises when every port has finished, and ``mbist_fail`` is
set if any comparison failed. Both stay static until the next BIST entry or
core reset. If ``mbist_en`` falls before the test ends, the test stops and
``mbist_done`` stays low. A core reset with ``mbist_en`` high stops the
test, and a new run starts after the release. On exit the core behaves as
after a core reset: it holds the default configuration until its first
transfer after the hold, which carries the registers as they are then, and
runs the initialisation.

Register ring
-------------

The ring slave and the registers run on ``ring_clk`` and are described in
``doc/interface.rst``. ``REVISION`` (0x03) lets software read the revision
of the metal masks, and so tell a metal revision of the block from the
masks it was first made with. Each of its four bits is taken from one cell
of a pair of tie cells, an sg13g2_tiehi and an sg13g2_tielo placed side by
side (``u_ring_registers.u_revision``). A change in Metal1 or above can then
move a bit to the other cell of its pair without touching the base layers.
Release 1.5 read 0. The metal revision that adds the frame tag reads 1. The
value is ``REVISION_VALUE`` in ``road_refiner_pkg``, which a metal revision
changes along with the masks, so that the RTL and the layout agree.

The base of both speed grades (release 1.7) has the frame tag in its RTL and
reads 1 as well. Software takes 1 to mean that the frame tag is there, as it
is on release 1.6. ``REVISION`` does not tell the two grades apart, since
both come from one layout. A metal revision of this base counts on from 1.

Floorplan
---------

The data flows west to east: census in, line buffer and lanes in the west,
winner in the centre, result out in the east, and the map memories in the
east next to the map stream. The die is 2501.0 x 1786.4 um (4.468 mm2,
1.4:1). ``flow/settings.tcl`` solves it from the routed cell area of the
last layout, with 0.5% in hand, so that cells and SRAMs take 52% of the core
less the keep-out, and grows it until the whole rows and sites of the core
hold that area (51.8% routed, run r36). Every position below follows from
the die, the macro sizes and the channel widths by query.

- Line buffer column at the west edge, x 20 to 723, y 23 to 1422: four
  face-to-face pairs, the lower macro MX with its pins up and the upper
  macro R0 with its pins down, around a 60 um channel that holds the read
  registers, write data and BIST collars.
- Map column at the east edge, x 1722 to 2507 (the macro is 784.48 um
  wide), y 23 to 1483: four pairs around 110 um channels in the same way,
  current banks in the two lower pairs nearest the map stream pins. At
  100 um the gcell rows that straddle the edges of the prior pair's SRAMs
  overflowed (run r16).
- Rows keep 8 um, one gcell of the global route, from every macro edge.
- No macro is rotated by 90 degrees. Every macro sits on the placement
  grid, with 20 um between back-to-back macros.
- The keep-out is 160 x 160 um, centred 30% of the die width in from the
  west edge and 250 um below the north edge (x 670.3 to 830.3, y 1456.4
  to 1616.4).
  It has a placement blockage and routing blockages on Metal1 to TopMetal1,
  so only TopMetal2 crosses it. It lies just above the line buffer column,
  beside the census input registers.
- The lanes, rotator and winner lie east of the line buffer column at
  mid-height, the row setup and fusion in the centre, the frame pass west
  of the map column, the ring slave and clock roots at the south centre.
- Scan groups are four vertical strips, west to east, whose bounds are
  chosen so that each holds a quarter of the flops. A clock gate moves
  between groups with all its flops, and an SRAM with the gate of its read
  registers, so the cut picks its boundaries over these lumps and the
  single flops together. The core side of the ring crossing is held in the
  ring's group 2. Each group's clock mux sits at the strip's centre.
  Chains are stitched by location inside their group.

Power
-----

Metal1 rails, TopMetal1 vertical straps (3 um at a 30 um pitch) and
TopMetal2 horizontal straps (20 um at a 90 um pitch). Metal5 straps run only
over the SRAMs, where they cross each SRAM's Metal4 supply pins; in the core
they would leave the rails no room for their via stacks. The
block's supply pins are six taps per rail on TopMetal2, at 1/6, 1/2 and 5/6
of the north and south edges, and nothing else. Static IR must stay within
2% per rail at 1.25 times the heavier of two loads, the functional workload
or shift with every flop toggling. Static drop is linear in current, so the
sign-off limit on the functional workload is 2% / 1.25 = 1.6%. Shift power
and both drops at 1.25 times their load are computed by our own script. Its
functional load is the heavier of two: an estimate with the inputs toggling
on 0.1 of the ``core_clk`` cycles, and the activity of the workload case
simulated on the final netlist over one row at the full pixel rate, since
the workload keeps that rate only within rows.

Budgets
-------

- SRAM read: clock to data is about 5.3 ns at the slow corner, so with
  0.22 ns uncertainty, 5% derate and a scan flop's setup about 1.2 ns
  remains for the wire to the first flop and the clock skew between macro
  and flop. The wrappers register the read data at once, and placement
  keeps most of those registers in the channels between facing macros.
  Global placement may fill a map channel only to a capped density, since
  every wire of a cell in the channel leaves by its west mouth.
- SRAM write hold: the data pins need about 1.0 ns of hold at the slow
  corner and 0.4 ns at the fast one, and the address pins 0.85 and
  0.34 ns. Delay cells scale less than that from fast to slow, so hold is
  repaired with both corners loaded. Write data is delayed once before it
  fans out to the banks (the line buffer's 32 bits go to all 8 banks), and
  each port's BIST data comes from two background bits, to keep hold
  buffers within their budget.
- Area: the plan counted about 32,000 cells of about 22 um² on average
  with scan flops (0.70 mm²) plus 1.52 mm² of macros. Synthesis of WINDOW
  12 with the clock gates of the pixel pipeline, the map pass and the ring
  registers gives 28,735 cells with 5,918 registers, and the routed design
  of r36 places 37,491 standard cells of 0.693 mm² (18.5 um² on average).
  The placed count is the design's size, and the plan's figure is
  corrected to it:

  .. list-table::
     :header-rows: 1

     * - class
       - cells
       - area (um²)
     * - combinational logic
       - 21,519
       - 210,245
     * - registers (scan flops)
       - 5,918
       - 376,771
     * - clock gates and clock muxes
       - 154
       - 4,663
     * - tie cells
       - 648
       - 4,703
     * - clock-tree buffers
       - 1,352
       - 25,895
     * - setup and electrical repair buffers
       - 6,286
       - 52,612
     * - hold buffers
       - 1,614
       - 17,984
     * - antenna diodes
       - 0
       - 0

  Fill and the 16 macros are not counted. ``make cell-count`` writes this
  table from a DEF, and fails on more than 700 tie cells and buffers on
  constant nets together (r36: 648 and none).

  The 8,756 cells added after synthesis have three causes. The cell
  library allows a fanout of 8, which the constraints and sign-off
  enforce, so every wider net gets a buffer tree. The flow builds these trees
  itself, clustered by location with the fewest buffers that the limit
  allows, and holds that of ``scan_en`` (6,067 loads, 868 buffers) from the
  repairs, which rebuild the others for slew (793 buffers on the three core
  reset nets). Every clock tree has leaves of 8 sinks or fewer (1,141
  buffers behind the 146 clock gates). Second, the repair buffers long and late nets, 1,012 of them on
  the SRAM inputs, whose columns run 1,700 um against the pins' slew limit
  of 0.595 ns. Third, hold repair adds 1,614 cells, 769 of them at the SRAM
  pins, whose hold times at the fast corner are 0.29 to 0.41 ns. The SRAMs read
  their clock early through taps of their own (below), which also cuts
  that number. Each
  tie cell serves up to 8 tied pins, runs along an SRAM's edge or reset pins
  of neighbouring registers without a reset. The hold figure of the scan
  budget below counts every delay cell and the buffers in hold chains as
  well.
- Scan: 16 chains within 10 flops of each other, 4 per group, none crossing
  groups. Shift skew within a group 0.6 ns, between the clock pins of the
  group's flops; the SRAM clock pins, which no shift path reaches, are
  clocked early through their taps and are not part of it.
- SRAM clocks: each pair of macros across a channel has a tap buffer fed
  from beside the root of its group's tree, and all four clock pins of both
  macros hang on it. At the slow corner each macro's clock leads the
  earliest of its read registers (``a_dout``, ``b_dout``, ``dout``) within
  the window of ``doc/speed_grade.rst``, which gives the 5.4 ns read its
  cycle at 6.127 ns. Hold buffers below 10% of cell area, counting the SRAM hold
  repair.
- Signals use Metal1 to Metal5 only.
