Branch coverage of the bench
============================

The coverage step of the sign-off command counts both arms of every if and
?: and every case item of the RTL, over the twelve runs of the bench. The
function run of release 1.1 reached 676 of 697 branches (96.99%), against
97.07% in release 1.0. The function run ``fn13`` of release 1.2 (commit
b8d2b22, ``signoff run --only lock,design,bench,coverage,mutants``)
reaches 693 of 699 (99.14%), and lines 1,601 of 1,606 (99.69%). The count
grew by two branches with the held flags of ``map_stream``.

Of the 21 branches that release 1.1 left uncovered, 15 are now reached and
six are not reachable from the ports. ``map_fields`` reaches the five field
writes of ``ring_registers`` (lines 88 and 100 to 103), with copies that
drop a write or send it to the wrong field failing the case. The table
below gives the other 16. Each case that reaches a branch checks what it
does: an RTL copy with the branch's action changed fails the case.

New cases
---------

Cycles are the core cycles that the testbench reports for the case, and
seconds the wall time of the case alone in the bench's Verilator build.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - stimulus
     - cycles
     - seconds
   * - ``mbist_abort``
     - ``+test=mbist,mbist_fault,bist_in_pass,mbist_abort``
     - a one-cycle pulse of ``mbist_en``, seen by the controller only in
       ENTER, then a BIST dropped 2,000 cycles into RUN, three rows after
       each exit
     - 10,152
     - 0.11
   * - ``window_far_edge``
     - ``+test=penalty,window_far_edge``
     - ``HORIZON_ROW`` 0 and ``ROW_GAIN`` 65535, single-pixel lines down to
       row 254, then rows 254 to 256 of 256 pixels, so that rows 255 and 256
       are prepared with a coarse centre of 254 and 255
     - 6,342
     - 0.08
   * - ``map_saturation``
     - ``+test=map_edges,map_saturation``
     - two fused frames of one road row (range cell 5) with 8 m camera
       height, ``INV_HEIGHT`` and ``DISP_PRECISION`` at 65535 and no
       process noise, each lateral cell matched at one chosen candidate, and
       the second packet read up to beat 100
     - 219,867
     - 2.18
   * - ``setup_pending``
     - ``+test=protocol,setup_pending,pixel_burst``
     - rows of 12 pixels, row 5 starting 2 cycles after the end of row 4,
       so that the end of row 5 falls inside the setup of row 5
     - 6,623
     - 0.07
   * - ``short_frame_setup``
     - ``+test=frame_length,short_frame_setup``
     - rows of 16 pixels, a frame start 54 cycles after the end of row 3,
       rows 0 to 3 of the next frame cut to 4 pixels, and rows 0 to 5 of a
       third frame after the warp, while the packet streams
     - 127,380
     - 1.24

``map_saturation`` needs two whole passes, because the prior Pm of the
second convert only comes from the first warp, and the second frame may
only be fused once the first clear has finished. Its right codes step by
exactly 12 bits from column to column, so both neighbours of a match cost
the same and every accepted disparity is a whole pixel. The frame-2
``DISP_PRECISION`` of 63250 was found by a search over the model's own
functions. With it the height sum of cell 89 stops within one measurement
of 2^31, and the prior Pm of the cell then carries the convert past
2^31 - 1 for any count of at least 22 measurements.

Outcome per branch
------------------

.. list-table::
   :header-rows: 1

   * - branch
     - outcome
   * - ``map_stream.sv:107`` (104 in release 1.1), ``stale_from`` when a
       data beat is taken in the cycle of the cut
     - Not reachable by a case with a predictable outcome. The take must
       fall in the exact cycle of the pass start, which the specification
       places only within 64 cycles after the frame's last pixel, and the
       model raises Ambiguous for a take within two cycles of a cut
       (``runs/mutants.rst``).
   * - ``frame_pass.sv:130``, else of ``fusion_idle`` in DRAIN
     - Not reachable. ``frame_end`` leaves ``result_output`` in the same
       cycle as the ``fuse_valid`` of the pixel that carries it, and fusion
       is idle again six cycles after a ``fuse_valid`` (``input_first``,
       ``input_second``, ``measure_valid`` with its one wait,
       ``sum_pending``). The drain holds the pass for 16 cycles. No
       measurement follows a frame end: later rows are not road-eligible, a
       pixel beyond the line is never accepted, and a frame that starts
       before the pass finds ``pass_pending`` or ``prior_busy`` set and is
       not fresh, so it is not fused.
   * - ``map_convert.sv:105``, total height above 2^31 - 1
     - ``map_saturation``, cell 89 in the second convert
   * - ``map_convert.sv:107``, total height below -2^31
     - ``map_saturation``, cell 88 in the second convert, whose window is
       clamped at disparity 0 by its prior mean of -6.6 m
   * - ``map_fusion.sv:214``, overflow keeps the old word
     - ``map_saturation``, cells 86 to 89 at the precision limit in frame 1
       and cells 88 and 89 at the height-sum limit in frame 2
   * - ``map_warp.sv:293``, Pmn above 2^23 - 1
     - ``map_saturation``, cell 86 in the first warp
   * - ``map_warp.sv:295``, Pmn below -2^23
     - ``map_saturation``, cells 87 and 88 in the first warp. Cell 87 takes
       no measurement in frame 2, so the second convert shows its Pm.
   * - ``mbist_controller.sv:91``, ``mbist_en`` low in ENTER
     - ``mbist_abort``, first drop
   * - ``mbist_controller.sv:115``, LEAVE without a completed test
     - ``mbist_abort``, both drops
   * - ``mbist_controller.sv:130``, default state
     - Not reachable. The 3-bit state is reset to IDLE and only ever
       assigned one of the five named states. The RTL has no scan chain,
       and test mode is left through a core reset.
   * - ``row_setup.sv:250``, default step in INVERSE
     - Not reachable. INVERSE is entered with step 0 (set by
       ``start_now`` and at the end of FACTORS, and kept in WAIT_INVERSE)
       and sets it back to 0 at step 7, so steps 8 to 31 never meet phase
       INVERSE.
   * - ``row_setup.sv:489``, request while a setup runs
     - ``setup_pending``
   * - ``row_setup.sv:500``, INVERSE straight from FACTORS
     - Not reachable. The divider starts when ``product_kind`` is FLAT,
       in the cycle of FACTORS step 3, and runs 21 steps, so its done pulse
       comes seven cycles after FACTORS ends at step 18.
       ``inverse_ready`` is cleared at every ``start_now``, and no divider
       runs across a start, because a setup only reaches FINISH through
       INVERSE, which it enters on the done pulse.
   * - ``row_setup.sv:530``, prior read refused in CELLS
     - ``short_frame_setup``, the row 4 setup refused at cell 13 by the
       drain of the short frame (see below)
   * - ``row_setup.sv:542``, default phase
     - Not reachable. Phase codes 6 and 7 are never assigned.
   * - ``window_centre.sv:96``, window held at the last base
     - ``window_far_edge``, rows 255 and 256

RTL copies with the action changed
----------------------------------

Each copy is the RTL with one line changed. Every copy fails its case on
the first check that the change reaches. The copies marked in the last
column are standing checks in ``check-bench-bad`` (``scripts/bench.mk``),
with their patches in the case folders; the others were run once and are
not kept.

.. list-table::
   :header-rows: 1

   * - branch
     - copy
     - change
     - failure
     - standing
   * - ``mbist_controller.sv:91``
     - ``enter_drop_completes``
     - ``completed <= 1'b1``
     - ``mbist_done rose outside memory BIST``
     - yes
   * - ``mbist_controller.sv:115``
     - ``leave_keeps_hold``
     - ``bist_hold <= 1'b1``
     - ``0 of 768 results came``
     - no
   * - ``window_centre.sv:96``
     - ``far_base``
     - ``base = 8'(LAST_BASE - 1)``
     - ``result 510 expected 0000ffd0 (mask ffffffff) got 0000ffcc``
     - yes
   * - ``map_fusion.sv:214``
     - ``fusion_overflow_written``
     - the overflow select tied low
     - ``beat 86 expected 00056000000012089 got 00056000081ef8000``
     - yes
   * - ``map_convert.sv:105``
     - ``convert_high_wraps``
     - ``total_height = total_height_wide[31:0]``
     - ``beat 1113 expected 00059000000012aa9 got 000590000000d814e``
     - no
   * - ``map_convert.sv:107``
     - ``convert_low_wraps``
     - ``total_height = total_height_wide[31:0]``
     - ``beat 1112 expected 00058000000108000 got 00058000000012720``
     - no
   * - ``map_warp.sv:293``
     - ``warp_high_wraps``
     - ``weighted_mean = weighted_mean_wide[23:0]``
     - ``beat 1110 expected 00056000000091998 got 0005600000016e7c4``
     - no
   * - ``map_warp.sv:295``
     - ``warp_low_wraps``
     - ``weighted_mean = weighted_mean_wide[23:0]``
     - ``beat 1111 expected 000570000000cd2e7 got 000570000000cd4f3``
     - no
   * - ``row_setup.sv:489``
     - ``pending_dropped``
     - ``pending <= 1'b0``
     - ``result 72 expected 0cb4fc00 (mask ffffffff) got 00004800``
     - yes
   * - ``row_setup.sv:530``
     - ``refused_kept_with_prior``
     - ``row_with_prior <= 1'b1``
     - ``result 80 expected 00003800 (mask ffffffff) got 18acfc00``
     - yes

A first version of ``map_saturation`` left the Pm of every negative cell
to a second convert that saturated anyway, and ``warp_low_wraps`` passed.
Cell 87 was added for that reason.

A setup that waits
------------------

``row_setup`` sets ``pending`` when a request meets a running setup and
starts the waiting setup as the running one finishes, for the row that
comes next at that moment. The model used to refuse any two setups closer
than 96 cycles. It now takes a row end that surely falls within 32 cycles
of the start of a setup asked by the row end before it. The second setup
then starts 32 to 96 cycles after the first, and any pixel before that
start raises Ambiguous. A trace of the phases in ``setup_pending`` shows the
shortest setup of the RTL busy for 34 cycles after its request (19 FACTORS
steps, the wait for the divider, 8 INVERSE steps), so a row end up to 34
cycles after the one before it finds the setup running. Every earlier case
regenerates bit for bit.

Refused prior read in CELLS
---------------------------

``row_setup.sv:530`` is reached when the prior banks turn busy while a
setup with prior is reading its cells. ``prior_busy`` rises with the drain,
at edge n + 18 for a frame-ending pixel sampled at edge n (the edge of its
result), and stays high until the warp has finished. A setup with prior of
a map row reads in the 48 cycles that end 81 cycles after the edge of its
row end: cell 0 in INVERSE steps 5 to 7, then three reads for each of cells
1 to 15 in CELLS. A trace over the gap from the last pixel of a row to a
short frame start gives:

.. list-table::
   :header-rows: 1

   * - gap (cycles)
     - first refused read
     - row set up
   * - 2 to 15
     - INVERSE step 5, before any read
     - without prior
   * - 16 and 17
     - INVERSE step 6 or 7
     - without prior
   * - 18 to 62
     - CELLS, cells 1 to 15 (line 530)
     - without prior
   * - 63 and more
     - none
     - with prior

The setup finishes in the cycle after a refusal in CELLS. Its factors stay
in place, and the next row that matches its target is prepared by it.

The model now starts the refusal 18 cycles after the frame end. A setup
whose last read surely comes after that point is made a
setup without prior, one whose last read surely comes before keeps its
prior, and within 4 cycles either way the model raises Ambiguous (gaps of
59 to 67 cycles). A line start surely meets a setup for 32 cycles after its
row end, and for 81 cycles if the setup runs with prior on a map row. A row
after a short line whose setup was made for another row is matched as an
unprepared row, without the road flag and without prior. Every earlier
case regenerates bit for bit. Cases built with gaps of 2 to 58 and 68 to 80
cycles all pass on the RTL.

``short_frame_setup`` (``camera_128`` at 16 columns and 8 rows) starts a
frame 54 cycles after the last pixel of row 3, so the drain refuses the
read of cell 13 of the row 4 setup once cells 0 to 11 are loaded. The
frame start itself is blanked. Rows 0 to 3 of the new frame are short, so
its row 4 is prepared by the refused setup and is matched around its
flat-road disparity without prior and without the road flag. The rest of
that frame runs without prior during the pass, and its end sets
``PASS_SKIPPED``. Rows 0 to 5 of a third frame, after the warp, use the
warped prior while the packet of the pass streams.

The copy ``refused_kept_with_prior`` keeps the row as one with prior, and
row 4 then carries the road flag and the cell from the loaded cache
entries. The other action of the branch, the early finish, is not checked.
It ends ``setup_busy`` up to 47 cycles before a setup that reads all 16
cells would (11 cycles in this case), and only a line start in that window could tell them apart.
The specification bounds a setup only by 96 cycles, so no case may rely on
that window.
