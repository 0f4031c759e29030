Design review
=============

The plan was reviewed twice before design work, each time on the
requirements and the plan alone, by working concrete cases through it. Each
fault below came with a failing case; the plan and the specification were
fixed as stated. The last column names the bench case (``+test=NAME``;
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
