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
       keeps the pins within 0.3 ns.
     - sign-off hold in capture (r12: +0.103 ns)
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
     - not covered. A pixel in the first released cycle of ``core_reset``
       and a ring access in the first ring cycle of ``ring_reset`` come
       after this release.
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
built in this release, because its two medium faults need new bench
stimulus while the bench is locked, and its gain is small: about 920 to
1,500 cells and 1.1 mW on the bench workload, 0.4 mW on a full frame.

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
       plan's hold figure stands.
     - not built
   * - No bench case writes ``inv_height``, ``inv_cell_length``,
       ``inv_cell_width``, ``cell_aspect`` or ``inv_cell_aspect``, none writes
       two gated fields in consecutive data words, and no reset or BIST
       entry falls in convert or warp, so a wrong enable there survives.
     - medium
     - Bench cases for these come first.
     - not built; the cases come after this release
   * - Six low faults: the gate count (51, not 52), two power sums, the
       clock share of the pass (0.70 is the pass alone), the cell saving
       (90 fields that reset to 1 need an inverter back) and the core reset
       text on ``cfg_valid``.
     - low
     - Corrected in the plan's figures above.
     - not built
