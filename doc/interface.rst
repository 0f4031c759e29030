Road-height refiner interface
=============================

This note gives what is seen at the ports and registers of
``road_refiner``. The function behind them is in
``doc/specification.rst``.

Ports
-----

All functional ports are sampled or launched on the rising edge of their
clock. Outside the block every input is driven by an sg13g2_buf_4 and every
output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - budget outside the block
   * - ``core_clk``
     - in
     - 1
     - 
     - south centre
     - 136 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south centre
     - low asserts at once, released through a synchronizer
   * - ``ring_clk``
     - in
     - 1
     - 
     - south centre
     - 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south centre
     - as ``core_rst_n``
   * - ``census_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 3.3 ns
   * - ``census_line_start``
     - in
     - 1
     - ``core_clk``
     - west
     - 3.3 ns
   * - ``census_frame_start``
     - in
     - 1
     - ``core_clk``
     - west
     - 3.3 ns
   * - ``census_left``
     - in
     - 32
     - ``core_clk``
     - west
     - 3.3 ns
   * - ``census_right``
     - in
     - 32
     - ``core_clk``
     - west
     - 3.3 ns
   * - ``result_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 2.9 ns
   * - ``result_data``
     - out
     - 32
     - ``core_clk``
     - east
     - 2.9 ns
   * - ``map_tvalid``, ``map_tdata``, ``map_tlast``, ``map_tuser``
     - out
     - 1, 64, 1, 1
     - ``core_clk``
     - south
     - 3.7 ns
   * - ``map_tready``
     - in
     - 1
     - ``core_clk``
     - south
     - 3.7 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - south
     - 20 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - south
     - 20 ns
   * - ``mbist_en``
     - in
     - 1
     - async
     - north
     - static for the whole of a BIST run
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ``core_clk``
     - north
     - static after done
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, scan
     - north
     - changed only with all scan clocks low, 5 ns after the last fall and
       10 ns before the next rise
   * - ``scan_clk0`` .. ``scan_clk3``
     - in
     - 1 each
     - 
     - north, above each group
     - 25 MHz; ``scan_clk0`` is the capture clock of every group, and
       ``scan_clk1`` .. ``3`` are shift clocks only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``\ (c/4)
     - north, above each group
     - 16 ns

Every scan and functional port takes a budget of 16 ns of its group's
shift clock in shift and 16 ns of ``scan_clk0`` in capture.

With ``scan_en`` high, chain c shifts on ``scan_clk`` c/4, and the four
shift clocks rise 10 ns apart. With ``scan_en`` low, every group and the
ring capture on ``scan_clk0``, and the tester may pulse ``scan_clk1`` ..
``3`` or hold them low. ``scan_en`` selects the clock of groups 1 to 3, so
it changes only while all four scan clocks are low, at least 5 ns after the
last falling edge and at least 10 ns before the next rising edge. This
holds at the entry to test mode and at the exit too. While the chains
shift, two clocks are always high, so the clocks stop around each switch,
with all four low for at least 15 ns.

Scan chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to
group c/4. Outside scan, ``scan_out[c]`` follows the last flop of its chain
and carries no meaning. The chains are described in the hand-off file
written by the flow.

While ``test_mode`` is 1 the functional outputs follow whatever the flops
hold and carry no meaning, pixels and ring words are not taken as traffic,
and no SRAM is selected. Raising ``test_mode`` abandons the map packet, the
pixels in flight and any ring transfer. Test mode is left with
``core_rst_n`` and ``ring_rst_n`` low before ``test_mode`` falls, as
``doc/specification.rst`` requires (Clocks, modes and names). The block then
starts as after power-up: the registers hold their defaults, ``STATUS`` is
0, and frames that reach their first road row before the initialisation
ends are not fused.

Census in
---------

A pixel is one cycle with ``census_valid`` high. Pixels may come every
second cycle or more slowly. ``census_line_start`` and
``census_frame_start`` are read only with ``census_valid``; a frame start
is also a line start. There is no back-pressure. The handling of a pixel
that comes too soon, of lines and frames of the wrong length, and of a too
short line blanking is in ``doc/specification.rst`` (Raster and pixel
slots).

Result out
----------

Each pixel that is not dropped gives one cycle of ``result_valid`` 18 cycles
after its ``census_valid`` was sampled, in input order.

.. list-table:: ``result_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9..0
     - ``disparity``
     - refined disparity ``dq`` in quarter pixels (``u8.2``)
   * - 15..10
     - ``cost``
     - least cost ``cmin``, saturated at 63
   * - 16
     - ``unique``
     - not at a window edge and passed the uniqueness test
   * - 17
     - ``accepted``
     - unique and ``cmin`` at most ``MAX_COST``
   * - 18
     - ``road``
     - the pixel lies in a map cell of a road-eligible row inside the
       region of interest, prepared with prior
   * - 28..19
     - ``cell``
     - cell index ``16 r + l`` when ``road`` is set, else 0
   * - 31..29
     - 
     - 0

Map stream
----------

The map stream is AXI4-Stream without ``TKEEP`` or ``TSTRB``. A beat is
taken when ``map_tvalid`` and ``map_tready`` are both high at a rising
edge. Once ``map_tvalid`` is high it stays high, with its data unchanged,
until the beat is taken, except in a core reset or on entry to memory BIST,
which abandon the packet. One packet of 1024 beats is sent for each frame
pass, in cell order, with ``map_tlast`` on cell 1023 and ``map_tuser`` low.

.. list-table:: ``map_tdata``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15..0
     - ``height``
     - metric height of the posterior mean (``s3.12`` m)
   * - 47..16
     - ``variance``
     - ``V a^2`` (``u8.24`` m²) of the posterior variance ``V``, with
       ``a = H / (H + mean)`` (``doc/specification.rst``, Stream and
       clear). The first-order variance of ``height`` is this times ``a^2``.
   * - 57..48
     - ``cell``
     - cell index ``16 r + l``
   * - 61..58
     - ``tag``
     - frame tag of the pass, 0 while ``FRAME_TAG`` is clear
   * - 63..62
     - 
     - 0

A packet whose beat 1023 has not been read when the next frame pass starts
is cut. It ends with one closing beat with ``map_tlast`` = 1 and
``map_tuser`` = 1, after the beats already read. Its
``map_tdata`` is 0 except for the tag in bits 61..58. Every pass gives one
packet, also when the host stalls through up to 15 cuts: a packet that was
cut before it could read a cell is its closing beat alone.

The tag numbers the frame end that started the pass, counted modulo 16 from
the last core reset, so a frame that started no pass shows as a gap. The
closing beat of a cut packet carries the tag of the packet that it closes,
except when the closing beats of more than one cut wait at once, which all
carry one tag. ``doc/specification.rst`` (Frame tag) gives the rules.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A word is valid in a cycle
with ``ring_in_valid`` high. Valid words alternate between a header and a
data word, starting with a header after a ring reset; other cycles may
come between them. Every valid word leaves on ``ring_out_valid`` and
``ring_out_data`` one cycle after it arrived, changed only as below.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 15..14
     - ``command``
     - 01 write, 10 read, 11 response, 00 none
   * - 13..8
     - ``node``
     - ``6'h21`` addresses this block
   * - 7..0
     - ``address``
     - register address

A write or read whose node is ``6'h21`` is carried out and its header leaves
with command 11. For a write, the data word leaves unchanged. For a read,
the data word leaves with the register's value, read in the cycle in which
the data word arrives. Every other header and its data word pass unchanged.

Registers
~~~~~~~~~

Registers are 16 bits wide and live in the ``ring_clk`` domain. Bits that
are not listed read 0 and ignore writes. A read of an unused address returns
0, and a write to it or to a read-only register does nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - format
     - meaning
   * - 0x00
     - ``IDENT``
     - RO
     - 0x5248
     - 
     - block identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - bits
     - bit 0 ``FUSE_ENABLE``, bit 1 ``PRIOR_ENABLE``, bit 2 ``FRAME_TAG``
   * - 0x02
     - ``STATUS``
     - R/W1C
     - 0
     - bits
     - sticky event bits, below; writing 1 clears a bit
   * - 0x03
     - ``REVISION``
     - RO
     - 1
     - bits 3..0
     - revision of the metal masks, set by tie cells
   * - 0x04
     - ``FRAME_WIDTH``
     - RW
     - 1920
     - u11
     - active columns, 16 to 1920
   * - 0x05
     - ``FRAME_HEIGHT``
     - RW
     - 1200
     - u11
     - road-eligible rows, 1 to 2047
   * - 0x06
     - ``ROI_FIRST_ROW``
     - RW
     - 0
     - u11
     - first fused row
   * - 0x07
     - ``ROI_LAST_ROW``
     - RW
     - 1199
     - u11
     - last fused row
   * - 0x08
     - ``ROI_FIRST_COLUMN``
     - RW
     - 0
     - u11
     - first fused column
   * - 0x09
     - ``ROI_LAST_COLUMN``
     - RW
     - 1919
     - u11
     - last fused column
   * - 0x0A
     - ``HORIZON_ROW``
     - RW
     - 8960
     - u12.4 rows
     - horizon row at zero pitch (560.0)
   * - 0x0B
     - ``FOCAL_LENGTH``
     - RW
     - 1400
     - u16 pixels
     - focal length, for the pitch
   * - 0x0C
     - ``ROW_GAIN``
     - RW
     - 16384
     - u0.16
     - baseline over camera height, B/H (0.25)
   * - 0x0D
     - ``CAMERA_HEIGHT``
     - RW
     - 9830
     - u3.13 m
     - camera height H (1.2 m)
   * - 0x0E
     - ``INV_HEIGHT``
     - RW
     - 13653
     - u2.14 per m
     - 1/H
   * - 0x0F
     - ``RANGE_GAIN``
     - RW
     - 6720
     - u12.4
     - focal length x baseline / cell length (420)
   * - 0x10
     - ``RANGE_OFFSET``
     - RW
     - 1024
     - u8.8 cells
     - near edge of range cell 0 over the cell length (4.0)
   * - 0x11
     - ``CENTRE_COLUMN``
     - RW
     - 960
     - u11
     - column of the lateral origin
   * - 0x12
     - ``LATERAL_GAIN``
     - RW
     - 2458
     - u4.12
     - baseline / cell width (0.6)
   * - 0x13
     - ``DISP_PRECISION``
     - RW
     - 1024
     - u8.8 per px²
     - inverse disparity variance of a match (4.0)
   * - 0x14
     - ``PRIOR_GAIN``
     - RW
     - 4096
     - u4.12
     - weight of the prior penalty (1.0)
   * - 0x15
     - ``PROCESS_NOISE``
     - RW
     - 105
     - u0.20 m² (16 bits)
     - variance added to every cell per frame (1e-4 m²)
   * - 0x16
     - ``INITIAL_VARIANCE``
     - RW
     - 41
     - u4.12 m²
     - variance of the flat road (0.01 m²)
   * - 0x17
     - ``UNIQUENESS_MARGIN``
     - RW
     - 3
     - u9
     - least gap from the minimum to the runner-up
   * - 0x18
     - ``MAX_COST``
     - RW
     - 20
     - u9
     - largest accepted least cost
   * - 0x19
     - ``HEIGHT_GATE``
     - RW
     - 1229
     - u4.12 m
     - largest fused height (0.3 m)
   * - 0x1A
     - ``INV_CELL_LENGTH``
     - RW
     - 4096
     - u4.12 per m
     - 1 / cell length (1 m cells)
   * - 0x1B
     - ``INV_CELL_WIDTH``
     - RW
     - 8192
     - u4.12 per m
     - 1 / cell width (0.5 m cells)
   * - 0x1C
     - ``CELL_ASPECT``
     - RW
     - 8192
     - u4.12
     - cell length / cell width
   * - 0x1D
     - ``INV_CELL_ASPECT``
     - RW
     - 2048
     - u4.12
     - cell width / cell length
   * - 0x20
     - ``EGO_YAW``
     - RW
     - 0
     - s1.15 rad
     - shadow: yaw of the current frame
   * - 0x21
     - ``EGO_PITCH``
     - RW
     - 0
     - s1.15 rad
     - shadow: pitch for the next frame
   * - 0x22
     - ``EGO_FORWARD``
     - RW
     - 0
     - s8.8 m
     - shadow: forward travel
   * - 0x23
     - ``EGO_LATERAL``
     - RW
     - 0
     - s8.8 m
     - shadow: lateral travel
   * - 0x24
     - ``EGO_COMMIT``
     - W, R
     - 0
     - bit 0
     - write 1 to commit the shadow set; reads 1 while a commit is
       pending

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``PIXEL_TOO_SOON``
     - a pixel came one cycle after another and was dropped
   * - 1
     - ``LINE_LENGTH``
     - a line was shorter than ``FRAME_WIDTH`` or a pixel was beyond it
   * - 2
     - ``LINE_BLANKING``
     - a line started while the row setup was running
   * - 3
     - ``SHORT_FRAME``
     - a frame start ended a frame early
   * - 4
     - ``LONG_FRAME``
     - a line started a row that is not road-eligible, after the first
       frame start since a core reset or memory BIST
   * - 5
     - ``MAP_OVERRUN``
     - a frame was not fused because the clear had not finished
   * - 6
     - ``STREAM_CUT``
     - a map packet was closed early with an error beat
   * - 7
     - ``NO_MOTION``
     - a frame pass found no committed ego-motion and used zero motion
   * - 8
     - ``COMMIT_DROPPED``
     - a commit was written while another was pending, and was dropped
   * - 9
     - ``PASS_SKIPPED``
     - a frame ended while the initialisation, a convert or a warp was
       running

Bits 0 to 7 and 9 are reported by the core and reach ``STATUS`` within
about 10 ring cycles of their event. A bit that is cleared in the same cycle
as an event sets it stays set.

Crossings
~~~~~~~~~

Configuration registers (0x01 and 0x04 to 0x1D) reach the core by a
continuous transfer: the ring side copies them all into a hold register,
and the core takes the copy once it has been synchronised, about every 3
ring cycles. A write therefore takes effect in the core within 1 us. Pixel
and frame rules use the new value at once. A write that reaches the core in
a pixel's 18 cycles of flight may apply to that pixel for some rules and not
for others. Row factors, ``CENTRE_COLUMN`` among them, change at the next
row setup.

The ego-motion registers are a shadow set. Writing 1 to ``EGO_COMMIT``
copies the shadow into a commit hold register and sends it to the core,
where it becomes the committed set. While the core runs, a commit reaches it
and ``EGO_COMMIT`` reads 0 again within 1 us. The pass at the end of a frame
uses the committed set if one reached the core since the last pass start,
else zero motion.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` low
     - Every ``core_clk`` flop returns to its reset value at once, and a
       commit in flight is lost. While the core is in reset, and until it
       has ended its wait after the release, ``EGO_COMMIT`` reads 1 and a
       new commit is dropped with ``COMMIT_DROPPED``:
       ``result_valid``, ``map_tvalid``, ``mbist_done`` and ``mbist_fail``
       fall, pixels are ignored, a map packet is abandoned, and the frame
       state returns to before the first line start, with the count of
       frame ends for the frame tag at 0. The map contents are kept but are
       overwritten by the initialisation. A core reset or the BIST hold may
       lose events raised in the 10 ring cycles before it.
   * - ``core_rst_n`` released
     - Pixels sampled on the first two ``core_clk`` edges after the release
       are ignored; a pixel on the third edge is taken (its column counts
       as beyond the line until a line start). After a wait of 32 cycles
       the core takes the next configuration transfer, which carries the
       registers as they are after the release, and then runs the
       initialisation (256 cycles). Until that transfer it works with the
       default configuration. The ring sees the core ready about three
       ring cycles after the wait.
       Frames that reach their first road row before it ends are not fused.
   * - ``ring_rst_n`` low
     - Every register returns to its default, ``ring_out_valid`` falls and
       ring words are ignored. A packet in flight is lost. The
       configuration transfer runs on while the ring is in reset, so the
       core takes the default configuration at the next transfer and a
       frame in progress may see a change of configuration. A commit in
       flight is delivered.
   * - ``ring_rst_n`` released
     - Words sampled on the first two ``ring_clk`` edges after the release
       are ignored and not forwarded, and a word on the third edge is taken
       as a header. Events in flight at the reset are lost, events raised
       during it show after the release, and an event already reported may
       show again.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - line-bank write (port A) and read (port B) of one bank
     - They never address one word in the same cycle: a pixel reads only
       columns whose writes are already done. Order of different words is
       free.
   * - two pixels in consecutive slots on one current cell
     - The second reads the cell before the first writes it; the sum is
       forwarded, so the cell gets both measurements, as in sequence.
   * - a measurement that would overflow a cell
     - The cell is left unchanged and the measurement is lost.
   * - frame pass and the next frame
     - Convert and warp never wait. Rows set up from the start of the
       pass's drain until the warp ends are matched without prior and are
       not fused. A frame is fused only if the clear
       ended before its first road row (else ``MAP_OVERRUN``). A stream
       still running at the next pass stops, and its uncleared cells count
       as holding no measurement. Its packet is cut (``STREAM_CUT``) only
       if beat 1023 has not yet been read.
   * - a frame that ends during convert or warp
     - It starts no pass (``PASS_SKIPPED``); its commit waits for the next
       pass.
   * - ring write to the ego-motion shadow while a commit is pending
     - The write is taken; the pending commit carries the values of the
       moment of its ``EGO_COMMIT`` write, and the new value goes with the
       next commit.
   * - ``EGO_COMMIT`` while a commit is pending
     - The second commit is dropped and ``COMMIT_DROPPED`` is set.
   * - two commits in one frame
     - The later one is used.
   * - a commit and the end of the frame
     - A commit that reaches the core before the pass latches the
       ego-motion belongs to this frame, a later one to the next.
   * - ``STATUS`` write 1 and an event on the same bit
     - The bit stays set.
   * - memory BIST and functional traffic
     - From the synchronised rise of ``mbist_en`` the core is held as in a
       core reset (pixels ignored, no results, the map packet abandoned,
       every ``MEN`` low, ``EGO_COMMIT`` reading 1 and a new commit
       dropped with ``COMMIT_DROPPED``) until the BIST has been left. The hold ends
       within 12 ``core_clk`` cycles of the fall of ``mbist_en``. The core
       then starts as after a core reset: pixels are taken from the third
       edge after the hold is released, and frames that reach their first
       road row before the initialisation ends are not fused. The ring and
       its registers keep working.
   * - configuration write and a frame in progress
     - The core takes the new value at the next transfer; row factors
       change at the next row setup.
   * - ``FRAME_TAG`` write and a packet in progress
     - The packet keeps the tag that its pass took. The new value applies
       from the next frame end that starts a pass.
   * - ``FRAME_TAG`` write and a frame end
     - The pass takes ``FRAME_TAG`` as the core holds it 18 cycles after the
       frame end. A write that arrives less than 1 us before then may or may
       not be there.
