Design review
=============

The plan was reviewed twice before design work, and the plan for the clock
gating of the pixel pipeline once, each time on the requirements and the
plan alone, by working concrete cases through it. Each fault below came with
a failing case; the plan and the specification were fixed as stated. The
last column names the bench case (``+test=NAME``;
``ring_reset`` and ``test_mode`` share a run, as do ``mbist`` and
``mbist_fault``) or the layout run that covers it, with the run whose
figures it gives.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - With ``map_tready`` low for 80,000 cycles, a pass that converted and
       streamed in one step started the warp after the latest first road
       row, so row 0 loaded an unwarped prior and fused into posterior data.
     - high
     - Convert, warp, then stream and clear. Convert and warp never wait for
       the host. A frame is fused only if the clear ended before its first
       road row, else ``MAP_OVERRUN``; a stream still running at the next
       pass is closed with an error beat.
     - ``backpressure``
   * - The current set was never initialised: frame 1 fused onto random
       sums, and after BIST every word was 0 and both reciprocals divided by
       zero; a mid-frame core reset left partial sums.
     - high
     - The initialisation writes the flat prior and zeroes the current set
       after every core reset and after BIST.
     - ``core_reset``, ``mbist``; sign-off gate-level simulation of every
       bench run on the r12 netlist, with SRAM models that preset no
       contents
   * - ``mbist_en`` rising in mid-traffic switched ``BIST_EN`` while port B
       of every line bank was reading, against the datasheet's idle cycle,
       and gave a false fail; on exit the pipeline drove ``MEN`` at once.
     - high
     - ``mbist_en`` through ``bit_sync``; core held as in reset with every
       ``MEN`` low; ``BIST_EN`` from a flop with an idle cycle each side; the
       initialisation on exit.
     - ``mbist`` (RTL assertion on the idle cycles)
   * - SRAM write hold was planned at the fast corner only, but the data
       pins need 1.0 ns at the slow corner; a repair sized at fast left about
       -0.12 ns at slow on some 1,500 pins.
     - high
     - Hold at both corners, repaired with both loaded; ``BM`` tied high;
       write data delayed once before its fan-out; BIST data from two
       background bits per port.
     - sign-off hold at slow and fast in every mode (r12: +0.091 ns);
       hold-buffer area script (r12: 5.9% of cell area)
   * - The penalty weight 1/(g² var) needed a divide every second cycle, and
       the posterior mean needed two multiplies, so a cell with no matches
       fell towards 0 every frame (0.08 m became 0.016 m).
     - high
     - Prior word holds mean, precision and precision x mean; the cache
       keeps mean and precision; weight = precision x k².
     - ``penalty``
   * - At 0.8 m per frame cell (62, l) sampled r = 63.6, and r = 64 aliased
       to cell (0, l), so the far row took the near row's height; l = 16
       wrapped to 0 likewise.
     - high
     - Neighbours outside the map are the flat road with the initial
       variance.
     - ``map_edges``
   * - A 1199-line frame or a reset released mid-frame never reached row
       1199, so no pass ran; a 1201-line frame fused row 1200 during the
       pass.
     - medium
     - Height register; only rows 0 to height-1 of a frame that began with
       a frame start are fused; an early frame start ends the frame and
       starts the pass (``SHORT_FRAME``).
     - ``frame_length``, ``core_reset``
   * - Ring flops stitched into a group's chains stayed on ``ring_clk`` in
       shift, so the chain stopped at the first ring flop.
     - medium
     - A ``clock_mux`` at the ``ring_clk`` root selects the scan clock of
       its strip; the ring reset synchronizer is bypassed in test mode.
     - ``test_mode`` (scan clocks through the muxes, every SRAM deselected,
       exit through both resets); gate-level shift simulation through all
       16 chains; skew script for
       group 2 (r12: 0.123 ns at slow)
   * - The streamed height was the linearised ``(d - d0) H / d0``, so a
       0.10 m bump read 0.109 m at H = 1.2 m.
     - medium
     - The map keeps disparity-linear height and converts mean and variance
       to metric height on output.
     - ``map_edges`` (bumps and dips of 0.10 and 0.15 m)
   * - Row setup ran in the blanking after the last row, about 150,000
       cycles before the warp finished, so a first road row at 0 used the
       old prior and pitch.
     - medium
     - The setup of row 0 runs when the warp finishes, with the new frame's
       pitch.
     - ``roi_row0``
   * - The map column, x 1676 to 2460, was narrower than its 784.48 um
       macro.
     - low
     - The column starts at x 1675.
     - CI floorplan check (macros inside the core, on grid, not overlapping)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - After a stream stalled past the next frame end, convert read the old
       posteriors of uncleared cells as measurement sums (P could even be
       negative), and the warp carried the error on.
     - high
     - Cells not cleared at the cut are stale; convert takes W = S = 0 for
       them.
     - ``backpressure``
   * - After a short frame, rows arriving during convert and warp read the
       prior banks while the warp rewrote them, and row 0 was set up in the
       middle of row 16.
     - high
     - Rows set up while convert or warp run are matched around the flat
       road with no penalty, without reading the prior, and are not fused;
       after the warp the next row that actually comes is set up with
       prior.
     - ``frame_length``
   * - Pixels left of the map at long range truncated to l = 8 to 15, so the
       left verge was fused into the right half of the road; at the horizon
       k = 1/g does not exist.
     - high
     - r and l are computed without truncation; pixels outside the map, in
       sky rows (flat-road disparity under one pixel) and in rows outside
       the range cells get a result around the flat road, no penalty, no
       road flag and no fusion.
     - ``roi_row0``
   * - Two equal costs at disparities 20 and 21 (true 20.5) made the
       runner-up equal to the minimum, so the uniqueness test rejected a
       clear match.
     - medium
     - The runner-up is taken over candidates at least two positions from
       the winner; ties go to the lowest disparity.
     - ``penalty``
   * - Capture timed one clock arriving at the four scan clock pins at once,
       so a 0.3 ns pin skew from separate tester channels would turn a
       group-to-group hold slack of zero into a 0.25 ns failure.
     - medium
     - Each scan clock pin has its own capture clock, with 0.3 ns of pin
       skew added to the hold uncertainty between groups; chip integration
       keeps the pins within 0.3 ns. Replaced since by the capture clocking
       plan, in which every group captures on ``scan_clk0`` and no pin skew
       enters capture (see Capture clocking review).
     - sign-off hold in capture (r12: +0.103 ns); now sign-off
       ``hold/capture/fast`` and ``make check-capture-clocking``
   * - With one background bit per port, March C- wrote only all-zero and
       all-one words, so a short between bits 3 and 4 of a word passed.
     - medium
     - March C- runs twice per port, with a solid and a column
       checkerboard background, so neighbouring bits differ.
     - ``mbist``, and ``mbist_fault`` with a stuck bit in each macro in
       turn; gate-level BIST on the r12 netlist, which passes on all
       16 macros and fails with a stuck bit

Clock gating review
-------------------

The bench was locked during this change, so a case that no run reaches is
marked as not covered and gets its bench run after the release.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The read flags took ``functional & ((men & ren) | (bist_men &
       bist_ren))``. With ``b_men & b_ren`` stuck at 0 in
       ``u_line_bank3`` the flag's D was 0 in scan capture and the term was
       idle in BIST, so the die passed sort, and ``distance[3]`` was then
       built from stale data.
     - medium
     - The macros are deselected in test mode at their pins only. Each flag
       takes ``(men & ren) | (bist_men & bist_ren)`` of the wrapper's
       request inputs, ahead of the deselect, so scan capture observes the
       functional select logic.
     - RTL wrapper assertion in every bench run. A copy with the functional
       term dropped from ``b_read_taken`` failed all 12 runs on
       ``u_line_bank0`` at the first pixel. The silicon fault is observed by
       the flag's scan flop, but pattern generation is not part of this
       project, so it is not covered here.
   * - The lane assertion ``lane_valid[k] |-> lane_clock_enable`` did not
       elaborate on the old RTL and passed with the lane gate on the
       distance valids, where a window with no bank in range kept the last
       pixel's costs instead of 511.
     - medium
     - The lanes are checked against their own input.
       ``lane_cost_read |-> lane_cost[k] == $past(lane_cost_next[k])`` in
       ``g_lane``, with ``lane_cost_read`` = ``stage[7] | stage[8]`` from
       ``winner_select`` and ``lane_cost_next`` the D of the cost register.
     - lane assertion in every bench run. The first pixels of each row have
       no bank in range for the far half, and a copy with the lane gate on
       the OR of the lane valids failed all 12 runs there.
   * - The workload result of 20.2 to 20.9 mW is 0.70 mW wide, but the net
       savings differ by 0.40 mW, so no single baseline gives both ends,
       and the 20.0 mW target is not in the requirements.
     - low
     - The estimate is withdrawn. The power of sign-off on the gated layout
       replaces it.
     - sign-off ``power`` on r17, on the bench's workload, against 29.9 mW
       for release 1.0 (``runs/recovery.rst``)
   * - The workload duty of 3.9% is a tenth of the specified pixel rate
       (57.6 Mpixel/s, 42% of the 136 MHz cycles).
     - low
     - At the specified rate the saving is about 0.85 x 5.2 + 0.15 x 9.4 =
       5.8 mW, against 9.0 to 9.4 mW for the bench workload. The workload
       figure holds for the bench alone.
     - sign-off ``power`` on the workload only. No bench run has the full
       rate, so the 5.8 mW is not covered.
   * - The first ``census_input`` row of the free registers named 12
       one-bit registers but gave 13 bits, so the table added to 119.
     - low
     - The row has 12 bits and the table 118. In the synthesized netlist
       791 registers of the whole block stay on a free clock.
     - ``make synth`` register report (``build/synth/registers.tsv``)
   * - The estimate of about 800 fewer cells counted each of some 390
       merged cells as removed. The firm removals give about 500.
     - low
     - The measured figure replaces it. Synthesis gives 30,900 cells
       against 32,542 for release 1.0, 1,642 fewer. The placed count
       follows with the next layout.
     - ``make synth`` (FLOW-040 line), ``make cell-count`` after layout
   * - The plan said every gate but the wrappers' closes at a core reset,
       but the port-word gate follows ``census_valid``, which the reset
       does not clear.
     - low
     - The specification names the port-word gate as an exception. Its
       words are read only under ``accept``, which the reset clears.
     - ``core_reset`` with the ``accept`` assertion of ``census_input``
   * - After a scan pattern, power-up or a random start, ``dout`` kept its
       own bits until the port's first read, against the plan's claim that
       it always equals today's value.
     - low
     - The claim holds from the port's first read on. The wrapper
       assertion checks a load after each change of the macro output, so
       it makes no claim before the first read, and gate-level checks must
       not compare ``dout`` with the macro before it.
     - wrapper assertions in ``test_mode`` (capture, then exit through the
       resets); sign-off ``gatesim`` from random starts, not run in this
       change
   * - ``functional`` was not defined. As "functional mode" it is 0 in
       BIST, and every collar would compare stale data.
     - low
     - ``functional`` is ``~test_mode``, high in memory BIST, and gates only
       ``MEN`` and ``BIST_MEN`` at the macro pins. The flags no longer use it.
     - ``mbist``, ``mbist_fault``. A copy without the BIST term in
       ``a_read_taken`` failed the ``mbist`` run at the wrapper assertion.
   * - If the kit model drove ``DOUT`` with a blocking assignment, the gated
       ``b_dout`` would take the stage-4 word instead of the stage-3 word.
     - low
     - The model assigns ``DOUT`` nonblocking and changes it only with
       ``MEN`` and ``REN`` high, so the gated edge takes the word of the
       read before.
     - wrapper assertions in every bench run, on the sign-off simulator and
       in four-state on the project's simulator (all 14 cases)
   * - No case accesses the block in the first cycle after a reset ends.
     - low
     - None in the RTL. Worked through, a pixel in the first cycle after
       the core reset loads the port words under the pin and is accepted.
     - ``reset_in_pass``: after each of its two core resets, pixels sampled
       on the first and second edges after the release are ignored and the
       one on the third edge is taken as a frame start, followed by a frame
       checked against the model. ``map_fields``: after each of two ring
       resets, a read and a write on the first edges after the release are
       ignored and the words on the third edge are taken, followed by frames
       and their packets. A copy whose ``port_valid`` has no reset failed
       ``reset_in_pass`` (``check-bench-bad``).
   * - Chain balance with the new lumps was still to be shown. After
       synthesis 791 flops remain outside a gate, and the flow's second
       strip cut left chains of 355 to 384 flops, with 1,533 flops in group
       2 and 1,423 in group 3.
     - medium
     - The strip cut takes the three boundaries in x order that leave every
       group nearest a quarter, then moves the smallest fitting sinks
       across a boundary, and an SRAM keeps the gate of its read registers.
     - scan stitching of r17: chains of 364 to 373 flops (spread 9, limit
       10), and the floorplan check of the chains

Map pass and ring gating review
-------------------------------

A second gating plan put 51 gates on the enable registers of the map pass
(convert, warp, stream, the divider and the accumulator) and of the ring
registers, 1,019 bits in all. It was reviewed in the same way. It was not
built in release 1.1, because its two medium faults needed new bench
stimulus while the bench was locked, and its gain is small: about 920 to
1,500 cells and 1.1 mW on the bench workload, 0.4 mW on a full frame.
Release 1.2 adds the bench cases of the second finding and answers the
first in the plan, ``doc/plan_map_pass_gating.rst``, which is still not
built. A second review of that plan follows this table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Ring data hold at the fast corner was 0.209 ns with the mux. The plan
       took off only the mux, but the gate also moves the clock of all 431
       ring bits, which can take the rest and call for up to 431 hold cells.
     - medium
     - The ring gates need the tree's latency at their flops before the
       plan's hold figure stands. Answered in the plan from r17 at the fast
       corner: the worst ``ring_in_data`` path holds 0.177 ns with the mux,
       the 95 gates of r17 put their flops −0.011 to +0.079 ns from their
       free neighbours, and at the worst offset no path fails. The tree
       stage checks each ring gate's latency.
     - sign-off ``slack`` on r36, the layout of the built plan (``so36``
       and the release run), and the flow's own timing of r36 on extracted
       wires: the worst ``ring_in_data`` hold at the fast corner is
       0.207 ns, with no hold cell on the path
       (``doc/plan_map_pass_gating.rst``, Built)
   * - No bench case writes ``inv_height``, ``inv_cell_length``,
       ``inv_cell_width``, ``cell_aspect`` or ``inv_cell_aspect``, none writes
       two gated fields in consecutive data words, and no reset or BIST
       entry falls in convert or warp, so a wrong enable there survives.
     - medium
     - Bench cases for these come first.
     - ``map_fields``: the five fields written back to back from the third
       ring edge after a release, each changing 222 to 405 beats of the
       packet, and copies with a field write dropped, sent to its
       neighbour or landing two ring cycles late all failed.
       ``reset_in_pass`` and ``bist_in_pass``: a core reset and a BIST
       entry near cell 500 of the warp and of the convert, each followed by
       a frame checked against the model. Copies whose convert or warp
       ``running`` has no reset failed both (``check-bench-bad``).
   * - Six low faults: the gate count (51, not 52), two power sums, the
       clock share of the pass (0.70 is the pass alone), the cell saving
       (90 fields that reset to 1 need an inverter back) and the core reset
       text on ``cfg_valid``.
     - low
     - Corrected in the plan's figures above.
     - the built RTL (commit 6876430): 154 clock gates and muxes in
       ``make cell-count`` on r36, the 95 gates of release 1.1, these 51
       and the 8 clock muxes; bench 20 of 20 on it

Map pass and ring gating, second review
---------------------------------------

We reviewed the plan for 51 clock gates on the map pass and ring registers
against the RTL (with the held flags and closing-beat count of
``map_stream``), the clock gating section of the specification and the r17
layout. Each group's enable was worked against its load condition in
``func``, shift, capture and mbist, at a core reset and a BIST entry in the
convert and the warp, for two gated ring fields in consecutive data words
and for a ring reset during a configuration copy. No enable differs from
today's load condition in any of these cases. We timed r17 again at the
fast corner with the flow's extraction. The worst ``ring_in_data`` hold path
(``ring_in_data[8]`` to ``cell_aspect[8]``) has 0.177 ns, 0.094 ns of it in
the mux cells, and 0.181 ns in shift and capture. The latency table, the
range of the 95 gate offsets (−0.011 to +0.079 ns) and the sweep of the
plan came out the same within 0.002 ns. We then put the 51 gates into the
placed r17 database and ran the flow's tree step on it and on the unchanged
database. The ring gates' leaves landed within −0.007 and +0.012 ns of the
``ring_slave`` leaves, the ``ring_in_data`` hold paths moved by −0.025 to
+0.018 ns, the second-level gates' leaves landed within −0.035 and
+0.045 ns of their parent's free leaves at the slow corner, and the tree
gained 61 cells. The plan's answer to the ring hold finding stands, and no
hold cell is expected. The power figures match the r17 sign-off to 0.1 uW
(1,662.8 uW on the 1,019 bits). The faults below are all low, and each is
corrected in the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Nested gates at the slow corner. Setup out of ``quotient`` and
       ``remainder`` to ``product`` is 0.275 ns today, out of
       ``height_register`` 0.328 ns and out of the convert ``cell_index`` to
       the map bank address pins 0.345 ns, and a gate takes 0.16 to 0.24 ns
       from CLK to GCLK at that corner. The plan accepts second-level leaves
       within 0.2 ns of their group, which would let ``quotient`` to
       ``product`` fall to about 0.07 ns, under the 0.10 ns goal. The trial
       tree stayed within +0.045 ns, so only the bound is at fault.
     - low
     - Plan changed. The clock tree stage stops if a second-level gate's
       leaves are more than 0.15 ns later than the free leaves of its parent
       gate at the slow corner, and the trial layout must show 0.10 ns of
       setup at slow out of those groups.
     - Latency check of each second-level gate in the clock tree stage,
       sign-off ``slack`` and ``goals`` (``setup_slack_ns``) on the trial
       layout.
   * - Ring port reference outside ``func``. In shift and capture the ring
       ports refer to ``scan_clk2``, which also clocks the 571 registers of
       core group 2, so the reference follows only 431 of 1,489 sinks. At
       the +0.079 ns offset capture keeps 0.030 ns on its worst
       ``ring_in_data`` path and 4 paths on 3 bits fall under 0.04 ns,
       where the plan gave 0.041 ns. The tree-stage check took the mean of
       all 431 gated leaves, which can hide one late field, since r17's
       gates differ by 0.09 ns among themselves. ``-balance_levels`` changes
       nothing in our tree builder, which balances gated branches anyway.
     - low
     - Plan changed. The check is made for each ring gate, the trial bar of
       0.04 ns applies in ``func``, shift and capture, and the option is
       kept only for other tree builders.
     - Latency check of each ring gate in the clock tree stage, the trial
       layout's ``ring_in_data`` paths at the fast corner in three modes,
       sign-off ``slack``.
   * - The plan's free ``map_stream`` registers are those before the
       correction. ``close_pending`` is now a wire on ``close_count`` and
       ``clear_blocked`` is gone, while ``map_held``, ``skid_held``,
       ``close_count``, ``skid_valid`` and ``clear_valid`` were missing (18
       bits, not 12). The cut was said to go through ``close_pending``.
     - low
     - Plan changed to the corrected names in the free-register table and
       the pass start hazard. The gated enables already use
       ``eligible_take`` with ``map_held``, as in the RTL.
     - ``second_cut``, ``second_cut_held``, ``second_cut_stalled``,
       ``backpressure`` with the group assertions.
   * - The coverage table described cases that the bench does not hold.
       ``map_fields`` reads back ``inv_height`` alone and shows the four
       warp fields through the second streamed map. ``reset_in_pass`` and
       ``bist_in_pass`` act near cell 500 of the warp and of the convert,
       not at convert slot cycle 2 and warp prologue slot cycle 17. Working
       those two cycles through shows no enable that a reset treats
       differently, because every enable is a decode that the reset clears
       (``divide_start`` under BIST is held as today). The ring reset text
       put the first write in the second ring cycle, but the first header
       is taken at the third edge after release.
     - low
     - Plan changed to describe the cases as they are. No new case is
       needed.
     - ``map_fields``, ``reset_in_pass``, ``bist_in_pass``, ``ring_reset``
       with the group assertions.
   * - Small and second-level gates were miscounted. Nine ring gates (9 and
       11 flops) are also below r17's smallest gated branch of 15, beside
       the five frame pass gates, and the gate of ``init_address`` is on the
       free clock, so 20 gates are second level, not 21. The proof fallback
       named four changed modules where seven change (``road_refiner``
       wires the new ``scan_en`` of ``ring_registers``).
     - low
     - Plan changed.
     - Clock tree stage report, ``make cell-count``, ``equiv`` with the
       latch model.
   * - RTL simulation in test mode. ``map_tdata``, ``map_tlast`` and
       ``map_tuser`` are ports and now load in shift. A test-mode run
       entered while a beat waits would fail the stream rule
       ``map_tvalid && !map_tready |=> $stable(map_tdata)``, which is
       disabled only under reset. The ``test_mode`` case enters with the
       stream idle, so nothing fails today.
     - low
     - Plan changed. The rule is disabled under ``scan_en`` as the new
       assertions are, in the same RTL change.
     - ``scan_exit``, which enters test mode with ``map_tready`` low and
       cell 16 waiting in ``map_tdata``. A copy of today's RTL that rotates
       ``map_tdata`` under ``scan_en`` fails the rule there.
   * - Power and cells. The arithmetic gate is open in 0.714 of the
       workload frame in r17's activity, not 0.700, because fusion opens it
       for about 2,400 cycles of its own (about 10 uW more gain). The 89th
       bit with a lone ``a22oi_1`` is ``lateral_position[22]`` of
       ``map_warp``. The 88 bits that reset to 1 are all ring bits. The
       64-bit ``u_ring_crossing.ego_hold`` (59.8 uW, enable
       ``commit_request``) loads as rarely as ``ego_shadow`` and was left out
       without a word. The trial tree also put the clock pins of current
       map banks 2 and 3 0.10 ns later and left 35 more SRAM pins (mostly
       their data pins) under the hold margin before repair, which the plan
       did not foresee.
     - low
     - Plan changed. The share text, the cell paragraph (with the trial's
       61 tree cells and hold endpoints) and a line on ``ego_hold`` under
       work outside the plan.
     - Sign-off ``power`` and ``goals``, ``make cell-count`` on the trial
       layout.

Capture clocking review
-----------------------

The capture clocking plan (``doc/plan_capture_clocking.rst``) puts every
group and the ring on ``scan_clk0`` in capture through a new mux per group,
selected by ``scan_en``. We reviewed it before it was built, against the
specification, the notes, the constraints, the hand-off script, the RTL and
the bench's ``test_mode`` case, and timed its figures on r17's routed
database. The switch itself holds. The bench stops all four pins for a scan
period, ``scan_en`` falls 10 ns after the last fall and 20 ns before the
first capture edge, and that edge comes 50 ns after group 3's last shift
edge. Capture with pixels, the exit through both resets (the bypassed
synchronizers were cleared by the pins, so no release pulse), BIST entry
with ``test_mode`` low and the skew within a group in shift hold as well,
and no chain needs a lockup latch. The hold figures repeat (worst 0.093,
0.230 and 0.165 ns, on 1,074 cross-group endpoints by our count against the
plan's 1,031), and the sign-off search for crossings takes a free scan
enable port as 0, so the ``related_clocks`` entry can go. The faults below
were fixed in the plan. The last column names what covers each of them in
the built design: the RTL assertions of ``road_refiner`` (quoted by their
messages), the bench cases, our checks with the copy or layout each must
reject, and the sign-off items.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - At the entry to test mode the bench raises ``test_mode`` and
       ``scan_en`` 5 ns before the first shift edge (``SCAN_LEAD``). With
       the planned RTL the new muxes of groups 1 to 3 leave ``scan_clk0`` at
       that moment, and a select that takes the allowed 5 ns can pass the
       start of the first ``scan_clk0`` pulse to those groups and then cut
       it short. The plan's window covered only the switches, and its bench
       check would either fail the ``test_mode`` run at the entry or skip it.
     - medium
     - The window covers every change of ``scan_en`` in test mode, the rise
       at the entry and the fall at the exit included. ``SCAN_LEAD`` becomes
       20 ns, and the bench check also applies in the step in which
       ``test_mode`` rises or falls. Plan changed (Switching, Testbench,
       interface notes).
     - bench window check in the ``ring_reset``, ``test_mode``,
       ``scan_exit`` run; ``make check-bench-bad`` rejects the testbench
       copy ``scan_exit/scan_lead_short.patch`` (``SCAN_LEAD`` 5 ns) with
       "scan_en window: scan clocks 0001 rose 5.000 ns after scan_en
       changed"
   * - ``capture.sdc`` gives ``scan_en`` 16 ns after the capture edge, so
       sign-off allows its tree about 23 ns before the next edge. Under the
       window the earliest change is 25 ns after a rise (fall at 20 ns plus
       5 ns) and the latest 10 ns before the next one, which leaves about
       9 ns, so a ``scan_en`` tree of 12 ns would pass sign-off and fail on
       the tester. On r17 the latest of the 6,009 scan enables
       (``u_map_store.read_bank[1][1]``) is reached 4.60 ns after the pin at
       the slow corner.
     - medium
     - ``scan_en`` takes ``-max 30.0`` from ``capture_clk`` (40 ns less
       10 ns) in capture, which leaves 5.8 ns on r17. The port table gives
       the window for ``scan_en`` in place of 16 ns, and the hand-off
       capture files carry the 30 ns. Plan changed (Constraints, Hand-off,
       interface notes).
     - ``scan_en`` at ``-max 30.0`` in ``constraints/capture.sdc``; sign-off
       ``setup/capture/slow`` on the ``scan_en`` paths and the port limits
       of the ``sdc`` check; ``capture_slow.sdc`` written by
       ``make handoff`` and read back by ``make check-handoff-constraints``
   * - The 5 ns limit from ``scan_en`` to the three selects and the group
       means within 0.10 ns (fast) and 0.15 ns (slow) had no check that
       fails. The timer infers no check on a mux select (a data input on
       the S pin of sg13g2_mux2_2 gives no path), sign-off has no figure
       per group, and ``scripts/layout_metrics.tcl`` only prints the capture
       spread. A trunk left like today's pin trunks (group 3 0.28 ns after
       group 1, fast) or a select reached after 8 ns would pass. The plan
       also named a sign-off skew check in shift, which is the 0.6 ns limit
       of the same script.
     - medium
     - ``scripts/layout_metrics.tcl`` fails above both limits in capture,
       on the tree stage and on the final layout. On r17 the ``scan_en``
       loads next to the root muxes are reached in 1.53 to 2.78 ns (slow).
       Plan changed (Switching, Tree balance, Cases).
     - ``make check-capture-clocking`` on the tree stage and on the final
       layout (selects at slow, group means at slow and fast), which
       ``make check-capture-clocking-bad`` shows failing on
       ``tests/cases/layout_metrics/capture_faults.tcl``; the same lines in
       ``make check-layout-metrics``, whose shift parts judge the skew
       within each group and fail on ``faults.tcl``. The first layout
       fails the group means at the slow corner (plan, First layout). r36,
       balanced by measurement, passes on the final layout at both corners
       (0.085 and 0.021 ns), and on the tree stage fails the fast corner on
       placement estimates (0.167 ns; plan, Balanced by measurement).
   * - The plan stopped ``core_clk`` in test mode in the bench, with a pulse
       in step with each capture pulse, to serve the fallback too. The
       interface lets the SoC run ``core_clk`` through test mode, and the
       ``test_mode`` run is the only one that shows the roots blocking a
       running ``core_clk`` and switching back to it under reset. Stopped,
       every exit would switch between two low inputs.
     - medium
     - ``core_clk`` keeps running freely in test mode. An assertion in
       ``road_refiner`` checks that on each fall of ``core_clk`` with
       ``test_mode`` high and the scan clocks low every group clock was
       low, and ``ring_root_clk`` likewise on ``ring_clk``. The fallback's
       bench change comes with the fallback. Plan changed (Testbench, Risks).
     - RTL assertions "core_clk passed a group clock mux in test mode" and
       "ring_clk passed the ring clock mux in test mode" in the
       ``ring_reset``, ``test_mode``, ``scan_exit`` run
   * - Nothing checks that groups 1 to 3 and the ring still shift on their
       own pins. A new mux with its inputs swapped or its select tied low
       puts them on ``scan_clk0`` in shift. Shift timing still sees one
       clock per group, the gate-level shift check strobes each group 5 ns
       after its own edge and so 15 to 35 ns after the ``scan_clk0`` edge
       that really shifted it, and the bench may not reach inside the
       design. A select tied low also passes capture, so the stagger that
       keeps the groups' shift current apart would be lost unseen.
     - medium
     - Assertions in ``road_refiner``, added with the RTL change, sample on
       the fall of each pin. In shift ``core_group_clk[g]`` is high before
       ``scan_clk``\ g falls (g = 1 to 3, and ``ring_root_clk`` with
       ``scan_clk2``), and in capture every group clock and
       ``ring_root_clk`` are high before ``scan_clk0`` falls. Both hold on
       today's RTL, because the bench pulses the four pins together in
       capture. Plan changed (Testbench).
     - RTL assertions "group g clock low at a fall of scan_clkg in shift"
       (g = 1 and 3, and group 2 with the ring) and "a group or ring clock
       low at a fall of scan_clk0 in capture" in the ``ring_reset``,
       ``test_mode``, ``scan_exit`` run; ``make check-bench-bad`` rejects
       ``scan_exit/scan_clock_mux1_swapped.patch`` with the first of them.
       A select tied low gives the same failure, and no RTL copy of it is
       run. On the netlist, the chain description traces each flop's shift
       clock and stops on a clock mux selected by anything but ``scan_en``
       or ``test_mode``; ``make check-chains-bad`` rejects a copy with the
       select of ``u_scan_clock_mux1`` tied high.
   * - The plan claimed the exit "in either order" and BIST entry after a
       test-mode exit as covered by ``test_mode``, ``mbist`` and
       ``mbist_fault``. The ``test_mode`` run ends inside a capture burst
       (period 319 is position 73 of a round of 82), so ``scan_en`` is
       already low at the exit, and every BIST case enters from functional
       mode.
     - low
     - A case ``scan_exit``: test mode with 20 periods, shift 32 and burst
       48, so it ends in shift with ``scan_en`` high. With the scan clocks
       low both resets fall, ``test_mode`` falls 10 ns later and
       ``scan_en`` 20 ns after it. The resets are released as in
       ``test_mode`` (4 ring and 16 core cycles), the registers are written,
       BIST runs, and one frame follows. Checks: the frame and its beats
       match the model, ``mbist_done`` rises with ``mbist_fail`` 0, and the
       window check and the clock assertions stay quiet. The bench has its
       twelve runs, so the case joins ``ring_reset`` and ``test_mode``.
       Plan changed (Testbench, Cases).
     - ``scan_exit`` in the ``ring_reset``, ``test_mode``, ``scan_exit``
       run; ``make check-bench-bad`` rejects the copies
       ``scan_exit/core_bypass_kept.patch`` and
       ``scan_exit/ring_bypass_kept.patch``
   * - The third hold-repair model times capture on ``core_clk`` with
       ``test_mode`` at 0, where the ring runs on ``ring_clk`` and its paths
       to and from the core side of the crossing are asynchronous. Those
       paths capture on one clock in the plan and are not in its 1,281
       cells.
     - low
     - Noted in the plan. The ring tree reaches its registers 0.015 ns
       after group 2 at the fast corner on r17, which helps hold into the
       core, so few cells are expected. The count comes from the new
       layout.
     - sign-off ``hold/capture/fast`` and ``hold/capture/slow`` (0.089 and
       0.169 ns on the first layout with the scan clock muxes); ``make
       cell-count`` for the hold buffers of the whole layout (1,545 there),
       which does not split out the ring paths
   * - The lists of changes missed several lines. The port table kept
       ``scan_en`` at 16 ns of the group's clock, the notes kept "16 ns of
       its group's test clock" for capture, and the specification's mode
       table, its entry for ``u_ring_clock_mux``, the 0.35 ns in its
       uncertainty rule and its hold figures were not listed. The plan said
       only ``road_refiner`` changes and named no constraint, script or
       sign-off file.
     - low
     - Capture ports have 16 ns of ``scan_clk0``, shift ports 16 ns of
       their group's clock. The specification lines and the files outside
       the RTL (``capture.sdc``, ``flow.sdc``, ``layout_metrics.tcl``,
       ``handoff_constraints.tcl``, ``road_refiner.toml``) are listed. Plan
       changed (RTL change, interface notes).
     - sign-off ``sdc`` (the limits file gives every port 16 ns in shift
       and capture); ``make handoff`` fails a capture file with more than
       one clock or a hold uncertainty between two clocks, and
       ``make check-handoff-constraints`` reads the files back

Stress screen review
--------------------

The stress screen plan (``doc/stress_screen.rst``) was reviewed on the
requirements, the plan, the SHOVE reference and the kit's views and process
specification alone. The plan was then rewritten as stated below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - Counting pins driven to both levels is a toggle criterion. Four
       states of a four-input NAND with one input low each drive every pin
       to both levels and never turn on its NMOS stack, and 24 random loads
       miss such a stack with a probability of 0.21.
     - high
     - Two figures: pins driven to both levels, and pins held at each level
       in a held state in which flipping the pin changes the cell's output
       (the reference's stress condition, section 4).
     - ``make check-stress-set``, both figures on the final netlist
   * - With every hold after a capture, the clock pins of all flops, every
       clock-tree buffer input and every ``SCE`` pin sit at one level in
       every held state; the functional inputs are not defined at all.
     - high
     - Each load is held after shift with the scan clocks parked high and
       ``scan_en`` high, and after capture with every clock low; one hold
       with both resets asserted; the functional inputs alternate between
       loads. Pins that test mode holds constant are listed by cause.
     - ``make check-stress-set`` (held-state figures and the uncovered pins
       by cause)
   * - At the 10% window of the nominal supply, the low end (1.35 V) needs
       18 times the stress time of 1.50 V (41 s against 2.3 s a load), and
       the high end reaches the kit's 1.65 V rating of the thin-oxide
       devices.
     - high
     - The tester holds 1.50 V within 2% (1.47 to 1.53 V). Timing at 1.35 V
       and 1.65 V bounds the window.
     - plan; sign-off setup and hold in shift and capture at
       ``slow_1p35V_125C`` and ``fast_1p65V_m40C``
   * - The plan took the oxide from the compact models (2.24 and 1.97 nm),
       but the kit's process specification gives measured thicknesses of
       2.45 nm (PMOS) and 2.65 nm (NMOS), which move equation 2 to 1.47 and
       1.59 V. The stress time of equation 1 then ranges from 2.3 s to
       270 s a load at 1.50 V, yet the plan fixed it at 2.3 s.
     - medium
     - The supply is argued from the measured thicknesses and the 1.65 V
       rating. The stress time per held state is a parameter of the test
       program, with its range stated.
     - plan
   * - IDDQ in a single all-zero state cannot see a damaged oxide whose gate
       sits at 0, about half of them.
     - medium
     - IDDQ before and after the stress in two states, the chains loaded
       with all zeros and with all ones, each judged on its own.
     - ``make check-quiescent`` (both states)
   * - The quiescent state was not defined: the SRAMs' read data is unknown
       after power-up since test mode never reads them, a load of all ones
       puts the BIST controller in no defined state, and the functional
       inputs had no level.
     - medium
     - Memory BIST runs first and leaves the read data known; the BIST state
       flops are loaded with the idle code in both states; the functional
       inputs are low. The run fails on any net at X or Z.
     - ``make check-quiescent`` and ``make check-quiescent-bad``
   * - Static IR from the typical 1.50 V view reads up to about 15% below
       the current at 1.65 V, whose internal energy is 1.33 to 1.44 times
       as large.
     - low
     - Shift IR at the stress supply is judged from the fast 1.65 V view.
     - ``make check-ir-stress``
   * - Only hold at 1.65 V and setup at 1.35 V were listed, and a path at
       zero hold slack at 1.32 V goes to about -14 ps at 1.65 V, since
       delays shrink and the uncertainty stays.
     - low
     - Both checks at both stress corners in sign-off; hold cells counted
       on the layout that meets them.
     - sign-off ``hold/shift/fast_1p65V_m40C`` and
       ``hold/capture/fast_1p65V_m40C``; ``make cell-causes``
   * - The SRAM derate of 0.665 did not follow from the stated cell range,
       a flop's clock-to-output shrinks to 0.692, and keeping the 1.32 V
       hold checks is optimistic for the negative ones (BIST enables,
       -0.136 ns).
     - low
     - Derate 0.65, below the flop's 0.657 with the 5%. The SRAM views
       time their input checks only while a memory enable is high, so in
       shift and capture no SRAM input check is timed at any corner, and
       the derate acts on the read data outputs alone.
     - ``constraints/stress.sdc``; an own timing run of r38 in shift at
       ``fast_1p65V_m40C`` finds no timed path to the SRAM input pins
       and timed paths from their read data outputs

Revision register and frame tag
-------------------------------

Release 1.5 adds the ``REVISION`` register, and the metal revision after it
adds the frame tag and reads 1 there. The rows below give their reasons and
their checks in the form of the tables above.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - No register changes with the metal masks, so software cannot tell a
       metal revision of the block from the masks it was first made with.
     - low
     - ``REVISION`` (0x03, read-only, 4 bits). Each bit is taken from one
       cell of a pair of tie cells placed side by side, so a change in
       Metal1 or above selects the other level without touching the base
       layers. Release 1.5 reads 0, and the metal revision that adds the
       frame tag reads 1.
     - ``revision`` in the ``roi_row0``, ``revision`` run: ``REVISION``
       read as 1 after reset and after a write of 0xFFFF, ``IDENT`` and
       ``CONTROL`` read around it, and a write of 0xFFFF with ``CONTROL``
       at 0. ``make check-bench-bad`` rejects
       ``revision/revision_zero.patch``, which sets the value 0 of release
       1.5, with "ring word expected 0001 (mask ffff) got 0000".
   * - A frame end that comes during a convert or warp starts no pass and
       sends no packet (``PASS_SKIPPED``), so the host cannot tell from the
       packets which frame each one belongs to.
     - medium
     - ``FRAME_TAG`` (``CONTROL`` bit 2). With it set, every beat of a
       packet carries in ``map_tdata`` bits 61..58 the count of frame ends
       since the core reset, modulo 16, taken at the frame end that started
       its pass, so a skipped frame shows as a gap in the tags. The closing
       beat of a cut packet carries the tag of the packet it closes, within
       the limit of the single closing-beat tag (specification, Frame tag).
     - ``frame_tag_on``, ``frame_tag_skipped``, ``frame_tag_cut`` and
       ``frame_tag_midpacket`` on the derived testbench ``frame_tag_tb``
       (next row), whose full compare with the model's beats checks the tag
       bits. ``make check-tag-bench-derived`` keeps that testbench in step
       with the locked one. ``make check-bench-bad`` rejects six faulty
       copies of the RTL on it: ``count_after_frame_end`` and
       ``count_kept_in_reset`` at beat 64 of ``frame_tag_on``,
       ``skipped_not_counted`` at beat 1024 of ``frame_tag_skipped``,
       ``closing_tag_running`` and ``closing_tag_every_cut`` at beat 2 of
       ``frame_tag_cut``, and ``tag_per_beat`` at beat 300 of
       ``frame_tag_midpacket``. ``frame_tag_wrap`` runs on the design's own
       testbench: ``FRAME_TAG`` is set in the pass of frame end 1, frame
       ends 2 to 15 are skipped, and the packet of frame end 16 carries tag
       0, so the own testbench alone reaches the tagged arm (branches
       99.244%). It rejects ``count_skips_zero``, a count that goes from 15
       to 1, at beat 1024.
   * - The locked testbench fails every data beat whose ``map_tdata`` bits
       63..58 are not 0 and every closing beat whose ``map_tdata`` is not 0,
       so each tagged packet fails there, although its full compare with
       the model's beats would pass.
     - low
     - The testbench stays locked. ``scripts/derive_tag_bench.py`` writes
       ``tb/frame_tag_tb.sv`` from it with the module renamed
       ``frame_tag_tb`` and only these two checks changed. A data beat must
       still have bits 63..62 at 0 and its cell index right, and a closing
       beat must have every bit but 61..58 at 0 and ``map_tlast`` high. The
       script fails when the module line or either check is not found
       exactly once in the locked testbench. The four frame-tag cases move
       from the design's bench runs to the two runs of ``frame_tag_tb``,
       an ``[[extra_bench]]`` of ``signoff/road_refiner.toml``, and
       ``revision`` stays in the design's runs.
     - ``make check-tag-bench-derived``, which regenerates the testbench
       in the build folder and fails on a hand-edited copy, and sign-off
       ``lock`` on the unchanged locked testbench. ``make check-bench`` runs
       the four cases on ``frame_tag_tb``. Sign-off runs an extra bench in
       its coverage and mutant checks only, not in its bench check and not
       at a release.

Spare cells review
------------------

The spare-cell plan (``doc/spare_cells.rst``) was reviewed with the flow
that builds it (``flow/spare_cells.tcl`` and the SPARE CELLS settings), its
checks and r40, the first layout with spares, for the late changes that a
block like this gets: register-map fixes, an extra status or control bit, a
counter and a mux on an output. We ran ``scripts/spare_cells.py``, its 14
fault cases and the cell count on a copy of r40's final DEF, read the
placement status and ``dont_touch`` of the spares in r40's final database,
compared the spares in r40's DEFs from the clock tree to the final stage,
and counted with a script of our own the clock, reset and ``scan_en`` leaf
nets around each spare flop and the design's tie-high cells. On r40 the
spare check passes every rule and rejects all 14 faults, the cell count
passes with 37,342 cells, and the floorplan check finds 92 spare flops off
the chains. The quiescent runs of r40 pass with the spares in the netlist
(11.778 and 12.061 uW), and the spare check puts the spares' leakage at
0.150 uW at the typical corner. The stress-set figures are those of the run
on r40's final netlist. The sign-off run of r40 (so40) was still running,
and only its antenna step is quoted. No trial ECO was made, so no figure
below comes from a used spare.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - After a metal ECO a used spare keeps its ``spare_`` name. The spare
       check then fails it (an input off its tie net, an output connected,
       the mix), the floorplan check and the chain description fail a used
       spare flop because no tie cell drives its pins, the cell count keeps
       it apart from the design's classes, and the stress-set check leaves
       its pins out of the figure that the pass mark judges. That mark
       depends on the exclusion. On r40 the full set drives 95.57% of the
       input pins (89,703 of 93,863), 533 pins above the 95.0% mark, and
       94.14% with the 1,426 held spare pins counted.
     - high
     - Each ECO comes with a list of the spares it uses, and all five
       scripts read it. A listed spare is judged and counted as design
       logic, and the spare check keeps its rules for the rest of the mix,
       so an unlisted spare on a signal net still fails. The plan states
       how much of the stress-set margin an ECO may use.
     - ``USED_SPARES`` (``eco/frame_tag_spares.csv``) in the five scripts.
       On the ECO layout e1 (``runs/metal_eco.rst``) each passes with the
       list of 61 used spares; on an ECO'd copy of r41 each failed without
       it. ``make check-spares-bad`` with a list rejects a list that misses
       one used spare and one naming a cell that is no spare. The stress
       set of e1 counts the used spares as logic: 95.64%.
   * - An ECO flop has no scan connection that works. Every ``scan_en``
       leaf is full. On r40, 754 of the 759 nets that reach register
       ``SCE`` pins have 8 loads, the fanout limit that the constraints and
       sign-off enforce. For 88 of the 92 spare flops the nearest
       register's ``SCE`` net is full, and the nearest register on a net
       with a free load lies 645 um away on average and 1,804 um at most.
       The other choices of the plan leave the flop off the chains. Its
       state at capture is then whatever its ``D`` held at the last shift
       edge, which pattern generation cannot set, and the logic behind it
       loses its coverage. The plan names no chain for a stitched flop.
     - high
     - An ECO flop is stitched into a chain of the group whose shift clock
       reaches it, beside a flop of the same strip, and its ``SCE`` comes
       from a spare ``buf_2`` that splits the nearest ``scan_en`` leaf, or
       the flow leaves one free load on a ``scan_en`` leaf beside each
       cluster. The chain description and the hand-off chain file are
       written again after the ECO.
     - r40, own count of the leaf nets on the final DEF. The chain rules on
       an ECO layout are those of ``make check-floorplan`` (r40: 16 chains
       of 368 to 371 flops, spread 3 of at most 10) once used spares are
       listed. A free ``scan_en`` load near each cluster is not covered
       yet, and a rule of the spare check would cover it.
   * - A new sink on a clock or reset leaf can break the fanout limit, and
       what it does to the tree is not measured. On r40, 386 of the 920
       nets that reach register clock pins have 8 sinks, and so do 262 of
       the 577 reset nets that no tie cell drives. For 44 of the 92 spare
       flops the nearest register's clock leaf is full. A clock leaf of any
       domain with a free sink lies 76.3 um away on average and 340.3 um at
       most, and a reset net with a free load 123.1 um and 489.6 um. The
       ring cluster is well placed, with an ungated ``ring_clk`` leaf with
       room within 58.7 um of its flops and a ring reset net with room
       within 78.3 um. But 431 of the 471 ring registers sit behind their
       register's own clock gate and the mix holds no clock gate, so a new
       ring register takes a spare mux and one of the 10 ungated leaves.
     - medium
     - The plan gives the order for a spare flop's clock and reset: a leaf
       of its domain with a free sink, else a spare ``buf_2`` that splits
       a leaf. It names the skew and capture-balance limits that an ECO
       layout must meet.
     - r40, own count on the final DEF. The 19 flops of e1 hang on
       existing leaves, and ``make check-layout-metrics`` and ``make
       check-capture-clocking`` pass on its final DEF (shift skew at most
       0.378 ns of 0.6 ns, capture spread 0.098/0.060 ns of 0.15/0.10 ns).
       A leaf split by a spare ``buf_2`` has not been tried.
   * - The mix serves a new bit or a decode fix, but not a new register,
       and it holds no constant 1. A cluster has only ``sg13g2_tielo``, so
       a pin that must be high (``RESET_B`` of a flop without reset, the
       spare input of an ``o21ai_1`` used as a NOR or of an ``xor2_1`` used
       as an inverter) needs a design tie-high. On r40, 589 of the 606
       design ``sg13g2_tiehi`` cells already drive 8 loads, and the nearest
       one with room lies 309.5 um from a cluster's centre at the median
       and 685.9 um at most (``grid_6_4``). The two muxes of a cluster are
       the hold-or-load of its two flops, so a mux on an output takes one
       of them. A register is 16 bits wide, the ring cluster holds 4 flops,
       and a ring register has a median of 8 spare flops within 350 um. A
       counter needs an ``xor2_1`` a bit, and a cluster holds one.
     - medium
     - A third mux is added to each cluster, so a select stays free beside
       the hold muxes of the two flops. A 1 comes from an unused inverting
       spare (``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``)
       whose inputs stay on the tie net, as the plan states, so no tie-high
       is added.
     - r40, own count on the final DEF. The mix rule of ``make
       check-spares`` on r42 covers the third mux (PASS, 46 of each single
       cell, 138 of the mux and 92 of the flop). The 1 from an inverting
       spare is in the plan only, and no ECO has used one yet
   * - The revision change holds in the layout, but nothing shows it. On
       r40 each bit's ``u_low`` drives only ``A2`` of a
       ``sg13g2_a22oi_1`` of the read mux, its ``u_high`` abuts it with an
       output net of no load, and both are FIRM and ``dont_touch``. Moving
       that ``A2`` to the other cell changes Metal1 and above only. The
       revision rule of the spare check looks only at the abutment and the
       status. It does not check that one cell of each pair drives the read
       mux and the other nothing, and no run reads 1 from a netlist with a
       bit moved. ``REVISION_VALUE`` in the RTL must change with the masks,
       or the equivalence check fails.
     - medium
     - A script moves bit 0 on r40's final DEF and netlist, and the RTL is
       set to ``REVISION_VALUE`` 1. The gate-level ``revision`` case must
       read 1, the equivalence checker must pass it against that RTL, and
       the layers below Metal1 of the two GDS must be equal. The spare
       check adds the rule on the pair's loads.
     - e1, the metal ECO of r42, moves bit 0 to its ``TIEHI``. Its
       netlist is equivalent to the RTL with ``REVISION_VALUE`` 1 and not
       to release 1.5's (``make equivalence-eco``, ``equivalence-eco-bad``),
       the gate-level ``revision`` case reads 1 on it (sign-off's gatesim,
       so16), and the layers below Metal1 equal r42's (``make
       check-base-layers``). The rule on the pair's loads is not in the
       spare check.
   * - A metal ECO cannot add an antenna diode, which is a base-layer cell,
       and the clusters hold none. r40 has no antenna diode and the antenna
       step of so40 reports no violation, but an ECO net runs from its
       logic to a spare and back, up to about twice the worst reach of
       327.4 um, and only a change of layer can then cure it.
     - medium
     - One ``sg13g2_antennanp`` in each cluster (two in an anchor), its pin
       tied low like every other spare input until an ECO connects it to a
       long new net.
     - the mix rule of the spare check on r42 (PASS, 46 diodes, each pin on
       a tie net by the inputs rule), and the antenna step of so40 for the
       base layout (0 net violations). The ECO layout e1 passes the
       antenna step of so16 with its 154 rerouted nets, and used no
       diode.
   * - The plan says the spares and revision ties are FIXED, but
       ``flow/spare_cells.tcl`` places them FIRM. In r40's final database
       the 736 spares and ties and the 8 revision ties are FIRM and
       ``dont_touch``, and the 184 tie nets ``dont_touch``. The DEF writes
       FIRM as FIXED, so the spare check's status rule passes either way
       and a step that treated FIRM apart would go unseen. In r40 nothing
       moved. The spares have the same cell, place and orientation in the
       clock-tree, global-route, detailed-route, ECO and final DEFs, and
       every cluster lies exactly as the flow laid it out.
     - low
     - The plan now says that spares, their ties and the revision ties are
       placed FIRM and ``dont_touch``, which the DEF writes as FIXED. A
       check on the final database (``scripts/check_floorplan.tcl`` reads
       it) would fail on one of them that is not FIRM or not
       ``dont_touch``, and on a spare tie net that is not ``dont_touch``.
     - r40, own reading of the final database and of the stage DEFs. The
       database check is not covered yet.
   * - No ECO path has been timed. The worst reach is 327.4 um on r40, a
       path through a spare goes out to its cluster and back, and for
       about half the spare flops the nearest clock leaf is full (above).
       The plan gives no slack budget for such paths.
     - low
     - A trial ECO of r40 times at the slow and fast corners a path from
       the farthest logic of ``grid_0_4`` through one of its spare gates
       and its spare flop on a split leaf. The plan keeps the slack found
       as the budget of an ECO.
     - not covered as planned. The ECO e1 gives one measure instead: its
       worst setup path at sign-off (so16) is +0.118 ns against r42's
       +0.179 ns, on a path beside a rerouted net, and hold is unchanged
       at +0.026 ns. No budget is kept in the plan

Speed grade review
------------------

The plan of the 163.2 MHz grade (``doc/speed_grade.rst``) was reviewed with
its path record and tables, the specification, the grade's constraints and
limits, the SRAM taps of ``flow/clock_tree.tcl``, the lead check of
``scripts/layout_metrics.tcl``, the SRAM Liberty views and the RTL that the
cures would change. We timed g1's clock-tree and final databases and g0's
clock-tree database ourselves with ``constraints/func_163.sdc`` at the slow and
fast corners, and g1's final database also in shift and capture at the fast
and stress corners, on the flow's extraction scaled by 1.12 and 0.88 (final)
or on placement estimates (tree), and built no layout and ran no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - The upper lead bound of 1.40 ns does not protect the input side. On
       g1 final at the slow corner ``u_prior_bank3`` keeps +0.056 ns at
       ``A_ADDR[6]`` (from ``u_frame_pass.state[1]``) with a lead of
       1.085 ns, so a lead of 1.40 ns gives -0.26 ns. ``u_prior_bank2``,
       ``u_line_bank0`` and ``1``, ``u_current_bank0`` and
       ``u_prior_bank0`` would miss too (-0.16 to -0.02 ns). With the long
       net of ``u_current_bank1`` repaired, the largest lead that keeps
       every macro at the 0.10 ns goal is 1.04 ns. The plan's +0.62 ns
       belongs to ``u_current_bank1`` at a lead of 1.065 ns, not 1.24 ns,
       and routing then took 0.5 to 1.0 ns from the input side of each map
       and line bank (``u_prior_bank3`` +0.762 to +0.056 ns).
     - high
     - Judge the input side by its slack and not by a fixed lead. The lead
       check reports for each macro the worst setup at its input pins at
       the slow corner and fails below the goal. The plan derives the upper
       bound on the routed layout as the least, over the macros, of that
       slack plus the lead less 0.10 ns, and a macro that misses takes its
       tap one level down its group's tree.
     - A layout-metric line per macro on the final database, with g1 final
       as the first case. ``check-layout-metrics-bad`` adds a macro clocked
       from its group's clock mux, which must fail, since only the lower
       bound has been seen to fail so far.
   * - The far half's penalty cannot be formed a cycle early as described.
       Its constant ``(W o^2) >> 5`` is ``product >>> 5`` of
       ``window_centre``'s stage-5 multiplier, loaded at the same edge as
       the other operands. Forming the 8-bit penalty from it puts that
       multiplier (4.97 ns of data from ``window_stage5`` into
       ``penalty_constant[22]``, +0.340 ns on g1 final) and the lane's
       three-operand sum and saturation (about 3.5 ns of the 5.33 ns path
       from ``penalty_constant[1]`` to ``g_lane[3].u_cost_lane.cost[7]``)
       into one cycle of 6.127 ns.
     - high
     - Form early only what registered values give. The near half's
       penalty follows in stage 6 from the far half's registered operands
       with the lane factor k - LANES, and is held as 8 bits. For the far
       half the lane holds the partial sum ``8 k^2 W - k (W o)``, formed in
       stage 5 from ``held_weight`` and ``linear_far``, so that the cost
       cycle adds two operands before the saturation. The plan counts the
       flops this adds in the 16 lanes.
     - An assertion beside the one in ``road_refiner`` that a taken cost
       equals the distance plus the penalty of today's formula on
       ``penalty_weight``, ``penalty_linear`` and ``penalty_constant`` in
       every cycle with ``lane_cost_read`` high. Bench cases
       ``penalty``, ``window_far_edge``, ``pixel_burst`` and ``random``,
       with pixels two, three and more cycles apart. The ``lanes`` family
       on the next run.
   * - The lower bound of 0.40 ns rests on a read budget that the plan's own
       figures do not give and on 0.05 ns of wire. With 5.67 ns of clock to
       output, 0.37 ns of setup and 0.22 ns of uncertainty the read needs
       0.13 ns, not 0.03 ns. On g1 final six of the 1,024 read data nets
       pass a repair buffer, three of them since the tree.
       ``u_prior_bank1``'s ``A_DOUT[17]`` runs through ``rebuffer12897``
       (``sg13g2_buf_1``, 0.247 ns), and its read keeps +0.900 ns at a lead
       of 1.233 ns, so at 0.40 ns it would keep +0.07 ns, under the goal.
       The budget also holds only at the taps' clock slew (0.058 to
       0.075 ns). In g0 the functional clock pins reached 0.595 ns
       (``u_line_bank0``, at the pin's limit of 0.5952 ns), which costs the
       read up to 0.17 ns more.
     - medium
     - Derive the bound at the worst clock slew and load that the flow
       allows, and judge the read by its slack. The lead check reports the
       worst read setup slack and the worst clock slew at the macro's pins
       at the slow corner, and fails below the goal or above a slew limit
       (0.15 ns is enough for the taps). The read data nets are kept from
       repair, or their registers are placed at the pins.
     - Metric lines per macro on the final database (g1 final: read slack
       +0.854 to +1.197 ns, clock slew at most 0.075 ns). A fault with a
       0.5 ns buffer on one read data net must fail.
   * - The lead check compares the mean late arrival of the read registers
       with the latest late arrival at the macro, which is neither pair
       that timing uses. Read setup pairs the earliest register, early
       derated, with the latest pin. On g1 final at the slow corner that
       lead is 0.707 to 0.979 ns where the check reports 0.987 to 1.245 ns,
       and common path pessimism gives back only 0.11 to 0.13 ns. A
       macro's registers spread by up to 0.075 ns today, and the tree's
       skew bound allows 0.2 ns. Read hold pairs the latest register with
       the earliest pin, and the input side depends on the registers that
       launch into the macro (``u_frame_pass.state``,
       ``u_census_line_buffer.write_address``), not on the read registers.
     - medium
     - Keep the lead as information and judge the slacks of the two rows
       above. Where a lead is judged, the lower bound takes the earliest
       early register against the latest late pin, and the fast bound the
       latest late register against the earliest early pin.
     - The metric's lines on g1 final against ``report_checks`` of the
       same paths.
   * - The flow keeps 0.1 ns of extra hold at the SRAM pins through an
       uncertainty on ``*u_macro/A_CLK`` and ``B_CLK`` alone, while the
       checks at the BIST pins refer to ``A_BIST_CLK`` and ``B_BIST_CLK``.
       With every clock pin on the tap, the BIST pins now have the least
       hold at the macros. On g1 final at the fast corner they keep
       +0.112 ns (``u_prior_bank3``) against +0.128 ns at the functional
       pins, without the margin meant for sign-off's extraction.
     - medium
     - The plan adds ``A_BIST_CLK`` and ``B_BIST_CLK`` to the SRAM HOLD
       pins of ``constraints/flow.sdc``.
     - Hold at the fast corner on the BIST pins of the next final database,
       in the flow and at sign-off.
   * - A select decoded a cycle early keeps every cycle only if it is the
       decode of the next state, and the plan's assertion misses what a
       lagging select breaks. ``stream_running`` is ``map_stream``'s own
       register, so a stream cut followed at once by a fusion measurement
       would multiply fusion's operands under the stream's select. A select
       register on ``arithmetic_clk``, like ``product``, misses the state
       changes made while the gate is closed (``IDLE``, ``WAIT_CONFIG``).
       The same select also chooses ``accumulate_load``,
       ``accumulate_add`` and ``accumulator_shifted``, so a lagging cycle
       loads the accumulator as well, which an assertion on the product
       would not see.
     - medium
     - Register each select from the next state on the free clock, reset to
       the decode of the reset state, with the next value of
       ``stream_running`` taken from ``map_stream``. Prove that it never
       lags rather than that a lagged product is unused. An assertion in
       ``frame_pass`` and ``row_setup`` states that each select register
       equals the decode of the live state (``kind`` in ``row_setup``) in
       every cycle, disabled in reset and in scan.
     - The assertions in every bench run, with ``backpressure`` and
       ``second_cut`` (fusion after a cut), ``frame_length``,
       ``short_frame_setup`` and ``setup_pending``. The two multiplier
       families on the next run.
   * - Registered operands cost cycles that the plan does not allow for.
       Fusion's second product takes ``height = product[32:8]`` in the
       very next cycle. In ``row_setup``, FACTORS step 17 reads ``partial``
       written from step 15's sum at the step-17 edge, and INVERSE step 3
       reads ``height_factor`` written at the step-3 edge. Each needs
       forwarding or an extra cycle, and a row setup must end within 96
       cycles (the specification's shortest line blanking), which the plan
       does not name. On g1 final the frame multiplier's other start
       points keep only +0.175 ns (``u_map_convert.slot_cycle``), +0.184 ns
       (``u_map_stream.task_cycle``) and +0.226 ns
       (``u_map_fusion.input_second``), and 0.51 ns of the state path is
       skew between scan groups (launch 2.769 ns, capture 2.217 ns,
       0.046 ns of common path credit), which no change of the plan removes.
     - medium
     - Fusion keeps its operands unregistered behind a registered select,
       and row setup forwards the results to its dependent steps. The plan
       keeps row setup's 96 cycles, gives the slack expected after the cure
       and says how the skew between groups is recovered.
     - An assertion in ``row_setup`` that ``FINISH`` follows
       ``start_now`` within 96 cycles, with ``protocol`` and
       ``setup_pending``. The frame pass cycles of ``workload`` (122,943,
       goal 154,000). The multiplier families on the next run.
   * - The family table leaves out two families that fail on g1 final,
       ``line_buffer`` (3 endpoints, -0.183 ns, -0.430 ns after detailed
       routing) and ``census_input`` (-0.092 ns), and two that sit under
       the 0.10 ns goal, ``row_setup`` (+0.060 ns) and ``frame_pass``
       (+0.052 ns). ``window_centre`` (+0.103 ns) is the family that the
       lane cure would load. Two worst paths are misnamed. After the tree
       the SRAM input side's ran from ``u_map_convert.slot_cycle[0]`` to
       ``u_current_bank1.u_macro/A_MEN``, and the lanes' final one starts
       at ``penalty_constant[1]`` and ends in ``g_lane[3]``.
     - medium
     - Add the four families with their figures and cures, and take each
       worst path from the table of its stage.
     - ``runs/paths163/g1_final.tsv`` and ``g1_detail_route.tsv``, and the
       same tables on the next run.
   * - Neither sign-off that the plan names can run.
       ``signoff/road_refiner_163.toml`` does not exist, and
       ``signoff/road_refiner.toml`` names the ECO layout's files and a
       frozen base (a metal-only change on release 1.5's base), which a new
       layout cannot meet.
     - medium
     - Write ``road_refiner_163.toml`` with ``func_163.sdc``,
       ``mbist_163.sdc`` and the grade's limits, and a configuration for
       7.352 ns on the same files without the frozen base, and name both in
       the plan.
     - Both sign-off runs on the grade's final layout.
   * - The cell count is compared with the wrong figure. The sign-off goal
       of 38,000 counts the cells placed with the spares
       (``runs/spare_base.rst``, release 1.6: 37,040). g1 places 38,959
       cells without and 39,830 with its 871 spare cells and ties, which
       is 1,830 over the goal, not 959.
     - medium
     - State the count with spares and how many cells the cures must give
       back.
     - ``make cell-count`` on the next final layout.
   * - The plan does not say at which rate the row power is judged. Its
       limit of 43.78 mW is 15% under release 1.0's 51.51 mW at 136 MHz,
       and release 1.6 read 37.88 mW. At 163.2 MHz the switching power of
       the same row grows with the clock by 1.2, to about 45.5 mW, over
       the limit.
     - medium
     - Judge the row power and the functional IR at 136 MHz
       (``IR_FUNC_SDC=constraints/func.sdc``), where the limit was set, and
       report 163.2 MHz beside them, or give the grade its own limit with
       the reason.
     - ``make check-row-power`` on the grade's final layout at both rates.
   * - The fast window is not derived. Its upper bound quotes 1.87 ns of
       clock to output, but the fast views give 1.849 ns at least (map
       SRAM, falling output), or 1.757 ns with the early derate. g1 final
       keeps +1.257 to +1.424 ns of read hold at leads of 0.39 to 0.53 ns,
       so 0.60 ns binds nothing. The read does not need the lower bound of
       0.15 ns, and at that lead the macro pins' hold of g1 final
       (+0.112 ns at ``u_prior_bank3``, lead 0.415 ns) would fall to about
       -0.15 ns before repair.
     - low
     - Derive the fast bounds from the read hold and the hold at the macro
       pins, or show the fast lead as information, since it follows the
       slow one (0.38 to 0.46 of it on g1 final).
     - Read and input hold at the fast corner on the final database.
   * - The taps do matter in shift and capture. The read registers load in
       capture (``read_taken`` takes the functional requests), and the path
       from the macro output to them is timed in both modes, its hold
       reduced by the lead. On g1 final it keeps +0.814 ns at 1.65 V
       (``u_prior_bank0``, with the SRAM early derate of 0.65) and
       +1.257 ns at the fast corner. The capture group means count the SRAM
       clock pins as well.
     - low
     - State these paths and their hold in the plan, and drop the claim
       that no shift path joins an SRAM.
     - Hold of shift and capture at the stress corners on the final
       database, in the flow's stress scenes and at sign-off.
   * - ``mbist`` cannot show anything that ``func`` does not. The two
       constraint sets differ only in the constant on ``mbist_en``, which
       ends at ``u_mbist_en_sync``, so g0's func and mbist tables agree
       line for line, and g1 has no mbist table. The views have no arc from
       the BIST clocks to ``DOUT``, so the BIST read is timed from
       ``A_CLK``. That is right in g1 only because all four pins share a
       tap. In g0 the BIST clocks reached the four macros we read 0.39 to
       0.61 ns after ``A_CLK``.
     - low
     - Say that mbist timing equals func timing by construction, and have
       the lead check fail a macro whose clock pins are not on one net.
     - The lead check on the final database.
   * - The costs of the schedule are stated the wrong way round. The
       +0.446 and +0.620 ns are the worst functional pins
       (``u_prior_bank0/A_ADDR[6]`` in g0, ``u_current_bank1/A_MEN`` in
       g1). In g0 the functional clock pins already sat up the tree and the
       BIST clocks on leaves, so the taps moved the BIST clocks 0.66 to
       0.91 ns earlier at the four macros we read. The BIST pins' setup fell
       from 3.9 to 4.5 ns to 3.0 to 3.7 ns, and their hold at the slow
       corner rose from -0.69 to +0.25 ns. The functional clocks moved only
       0.05 to 0.52 ns, and the sharper clock raises their setup (the
       address table gives -1.27 ns at a clock slew of 0.595 ns and
       -0.74 ns at 0.008 ns).
     - low
     - Restate the costs from the two trees.
     - g0 and g1 clock-tree databases timed with ``func_163.sdc``.
   * - The taps do not shorten the clock nets. They sit at the macros and
       hang on the group roots, whose nets grew from 0.09 to 0.53 pF
       (group 3) and from 0.17 to 0.40 pF (group 0) at the tree, and the
       tap nets hold 0.04 to 0.05 pF each. A clock power estimate at
       default activity (slow corner, tree stage) gives 4.90 mW for g0 and
       4.80 mW for g1, so the total did not rise. At 7.352 ns the core_clk
       paths, crossings and resets gain 1.225 ns, but the ring_clk paths
       and the fixed 7.352 ns bounds do not. The specification's budgets
       and the lead check's comments still place the SRAM clock pins up to
       four levels up the tree.
     - low
     - Give the root nets' growth as the power cost, name what gains at
       7.352 ns, and update the specification's SRAM and scan budgets for
       the taps.
     - Workload power on the final layout at both rates.

The constraints bound the crossings and resets at one core period and the
BIST outputs, scan outputs and test-mode resets at 7.352 ns, as the grade's
limits ask, and we found no port without a budget. We did not check the
record's cell classes (1,516 logic cells, 1,734 repair buffers) or any
workload power, and the stress corners were timed on g1's final database
only.

What the speed grade review changed, in the order of its table:

- The taps are fed from beside the group roots, which took the leads down by
  about 0.3 ns, and the upper bound of the lead is 1.0 ns (commit 08b53d6, run
  ``g1b``). On ``g2b`` the input side keeps +0.146 ns on the flow's extraction and
  sign-off's worst setup, +0.135 ns, is an input of ``u_prior_bank2``.
- The far half's penalty is not formed a cycle early. The lane cure that was
  measured moves the operand pipeline a stage earlier instead, and it is not in the
  layout, since ``g2b`` closes the lanes at +0.160 ns without it.
- The lead is measured as setup sees it (earliest read register, early derate,
  against the latest macro pin, late derate), with windows of 0 to 1.0 ns (slow)
  and 0 to 0.6 ns (fast), and the BIST clock pins keep the flow's SRAM hold margin.
- The multiplier cures keep every cycle, with the selects on the arithmetic clock
  and assertions on the live decode in every cycle that loads ``product``, and the
  operands of the row setup loaded from the next step's kind with forwarding.
- ``runs/speed_grade_paths.rst`` tables every family, the line buffer and census
  input included, over g0 to g2b.
- Both sign-off configurations point at the new base, and the placed-cell goal is
  38,000 standard cells with the spare cells written beside it, as the release's
  target counts them (``g2b``: 37,187 and 1,074).
- The row target is judged at 136 MHz (38.21 mW) and the 163.2 MHz figure
  (45.73 mW) is reported beside it.

