// SRAM WATCH
// The testbench stands in for the kit's wrappers of the two macros, which with FUNCTIONAL set only pass the pins
// to the kit's behavioural cores. Its own wrappers add a check of the selects in test mode and a stuck bit in the
// storage array, and find each macro by its instance name, so they work alike on the RTL and on a netlist.
package sram_watch;

    localparam int MACROS = 16;                  // line banks 0-7, prior banks 8-11, current banks 12-15

    bit         test_mode = 1'b0;                // as driven on the pin
    int         selections = 0;                  // accesses in test mode
    bit  [15:0] found = '0;
    bit  [15:0] stuck = '0;
    logic [7:0] stuck_address [MACROS];
    int         stuck_bit [MACROS];
    bit         stuck_value [MACROS];

    // An instance name holds u_line_bank6, u_prior_bank0 or u_current_bank2, with or without the netlist's prefix.
    function automatic int macro_number(input string path);
        string names [3];
        int    firsts [3];
        int    length;
        int    digit;

        names = '{"u_line_bank", "u_prior_bank", "u_current_bank"};
        firsts = '{0, 8, 12};
        for (int kind = 0; kind < 3; kind++) begin
            length = names[kind].len();
            for (int i = 0; i + length < path.len(); i++) begin
                digit = int'(path.getc(i + length)) - 48;
                if (path.substr(i, i + length - 1) == names[kind] && digit >= 0 && digit < (kind == 0 ? 8 : 4))
                    return firsts[kind] + digit;
            end
        end
        return -1;
    endfunction

endpackage

module road_refiner_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // SIZES AND LIMITS
    localparam int     STIMULUS_DEPTH = 1 << 18;
    localparam int     RESULT_DEPTH   = 1 << 18;
    localparam int     BEAT_DEPTH     = 1 << 16;
    localparam longint LATENCY        = 18;
    localparam int     MAP_CELLS      = 1024;
    localparam int     ERROR_LIMIT    = 20;
    localparam longint RUN_LIMIT      = 8_000_000;    // core cycles
    localparam int     MBIST_LIMIT    = 50_000;
    localparam int     BEAT_LIMIT     = 400_000;
    localparam int     END_LIMIT      = 400_000;
    localparam longint QUIET_CYCLES   = 1_000;
    localparam int     RING_LIMIT     = 64;           // ring cycles
    localparam int     RING_SETTLE    = 8;            // ring cycles
    localparam int     SCAN_EXIT      = 4;            // core cycles with both resets low after test mode

    // The first ring edge falls at 11.13 ns, so no ring edge ever meets a core edge of the 7.352 ns clock
    // and the phase between the two clocks walks through the whole core period.
    localparam realtime RING_PERIOD = 40ns;
    localparam realtime RING_PHASE  = 11.13ns;

    // In shift the four scan clocks rise 10 ns apart, in capture together.
    localparam realtime SCAN_PERIOD = 40ns;
    localparam realtime SCAN_STEP   = 10ns;
    localparam realtime SCAN_LEAD   = 20ns;          // test_mode and scan_en before the first shift edge
    localparam realtime SCAN_LAG    = 20ns;          // scan_en after test_mode at an exit from shift

    // COMMANDS
    localparam logic [7:0] COMMAND_END          = 8'h00;
    localparam logic [7:0] COMMAND_WAIT         = 8'h01;
    localparam logic [7:0] COMMAND_PIXEL        = 8'h02;
    localparam logic [7:0] COMMAND_RING_WRITE   = 8'h03;
    localparam logic [7:0] COMMAND_RING_READ    = 8'h04;
    localparam logic [7:0] COMMAND_TREADY       = 8'h05;
    localparam logic [7:0] COMMAND_CORE_RESET   = 8'h06;
    localparam logic [7:0] COMMAND_RING_RESET   = 8'h07;
    localparam logic [7:0] COMMAND_MBIST        = 8'h08;
    localparam logic [7:0] COMMAND_WAIT_MBIST   = 8'h09;
    localparam logic [7:0] COMMAND_WAIT_BEATS   = 8'h0A;
    localparam logic [7:0] COMMAND_RING_RAW     = 8'h0B;
    localparam logic [7:0] COMMAND_RING_EXPECT  = 8'h0C;
    localparam logic [7:0] COMMAND_FIGURE_START = 8'h0D;
    localparam logic [7:0] COMMAND_FIGURE_STOP  = 8'h0E;
    localparam logic [7:0] COMMAND_TEST_MODE    = 8'h0F;
    localparam logic [7:0] COMMAND_SRAM_FAULT   = 8'h10;
    localparam logic [7:0] CLEAR_FAULTS         = 8'hFF;

    // RING FORMAT
    localparam logic [1:0] RING_WRITE    = 2'b01;
    localparam logic [1:0] RING_READ     = 2'b10;
    localparam logic [1:0] RING_RESPONSE = 2'b11;
    localparam logic [5:0] RING_NODE     = 6'h21;
    localparam logic [7:0] FRAME_WIDTH_ADDRESS  = 8'h04;
    localparam logic [7:0] FRAME_HEIGHT_ADDRESS = 8'h05;
    localparam int FRAME_WIDTH_RESET  = 1920;
    localparam int FRAME_HEIGHT_RESET = 1200;

    typedef struct packed {
        logic [15:0] value;
        logic [15:0] mask;
        longint      due;                        // ring edge of its return, -1 for any
    } ring_expectation_t;

    typedef struct packed {
        logic [15:0] value;
        longint      edge_seen;
    } ring_word_t;

    // DUT PORTS
    logic        core_clk;
    logic        core_rst_n;
    logic        ring_clk;
    logic        ring_rst_n;
    logic        census_valid;
    logic        census_line_start;
    logic        census_frame_start;
    logic [31:0] census_left;
    logic [31:0] census_right;
    logic        result_valid;
    logic [31:0] result_data;
    logic        map_tvalid;
    logic        map_tready;
    logic [63:0] map_tdata;
    logic        map_tlast;
    logic        map_tuser;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        mbist_en;
    logic        mbist_done;
    logic        mbist_fail;
    logic        test_mode;
    logic        scan_en;
    logic        scan_clk0;
    logic        scan_clk1;
    logic        scan_clk2;
    logic        scan_clk3;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    road_refiner dut (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .census_valid       (census_valid),
        .census_line_start  (census_line_start),
        .census_frame_start (census_frame_start),
        .census_left        (census_left),
        .census_right       (census_right),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .map_tvalid         (map_tvalid),
        .map_tready         (map_tready),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .mbist_en           (mbist_en),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_clk0          (scan_clk0),
        .scan_clk1          (scan_clk1),
        .scan_clk2          (scan_clk2),
        .scan_clk3          (scan_clk3),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // TEST CASE
    string        case_names [$];                // +test=NAME or NAME,NAME run one after another
    string        case_name = "";
    longint       case_first_edge = 0;
    logic [127:0] stimulus [STIMULUS_DEPTH];
    logic [63:0]  expected_results [RESULT_DEPTH];
    logic [65:0]  expected_beats [BEAT_DEPTH];
    int           command_count = 0;
    int           result_count = 0;
    int           beat_count = 0;
    int           command_index = 0;

    // TIME
    realtime core_period = 7.352ns;
    longint  core_edge = 0;                      // rising edges of core_clk so far
    longint  ring_edge = 0;
    realtime core_slot = -1.0;                   // drive point not used yet
    realtime ring_slot = -1.0;
    longint  core_slot_cycle = 0;
    longint  ring_slot_cycle = 0;
    bit      core_checks_on = 1'b0;
    bit      ring_checks_on = 1'b0;
    longint  core_ignore_until = 0;              // pixels sampled up to this edge are ignored

    // PIXELS AND RESULTS
    longint pixel_edges [$];
    longint last_presented_cycle = -2;
    int     pixels_presented = 0;
    int     pixels_taken = 0;
    int     result_index = 0;
    longint latency_max = -1;

    // MAP STREAM
    logic [1:0]  tready_mode = 2'd0;
    logic [31:0] tready_state = 32'd0;
    bit          tready_changed = 1'b0;
    bit          stream_hold = 1'b0;
    logic [65:0] held_beat = '0;
    int          bist_quiet = 0;                // samples left without the handshake rule
    int          beat_index = 0;
    int          beats_taken = 0;
    int          packet_beats = 0;
    bit          packet_stalled = 1'b0;
    bit          packet_open = 1'b0;
    longint      packet_first_edge = 0;         // first edge with its first beat offered
    int          packets = 0;
    int          cut_packets = 0;

    // MEMORY BIST
    int   bist_high = 0;                        // samples in a row with mbist_en high
    bit   done_held = 1'b0;
    logic fail_held = 1'b0;

    // FRAMES
    int     frame_width = FRAME_WIDTH_RESET;
    int     frame_height = FRAME_HEIGHT_RESET;
    bit     in_frame = 1'b0;
    bit     line_seen = 1'b0;
    int     row = 0;
    int     column = 0;
    longint last_pixel_edge = 0;
    longint frame_ends [$];
    longint frame_pass_max = -1;

    // WORKLOAD WINDOW
    longint window_start = -1;
    longint window_stop = -1;
    int     window_results = 0;

    // RING
    ring_expectation_t ring_expected [$];
    ring_word_t        ring_unclaimed [$];
    longint            ring_last_drive = -2;     // ring cycle of the last valid word driven
    int                ring_transfers = 0;
    int                ring_words = 0;

    int failures = 0;
    bit finished = 1'b0;

    // REPORTING
    task automatic fail(input string message);
        failures++;
        $error("case %s, command %0d: %s", case_name, command_index, message);
        if (failures >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", failures);
            finish_run();
        end
    endtask

    task automatic case_summary();
        $display("case %s: %0d commands, %0d pixels presented, %0d taken, %0d of %0d results, %0d of %0d beats",
                 case_name, command_index, pixels_presented, pixels_taken, result_index, result_count, beat_index, beat_count);
        $display("case %s: %0d packets (%0d cut), %0d ring transfers, %0d ring words, %0d core cycles, %0d errors",
                 case_name, packets, cut_packets, ring_transfers, ring_words, core_edge - case_first_edge, failures);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        failures += sram_watch::selections;
        case_summary();
        if (window_stop > window_start && window_start >= 0 && window_results > 0)
            $display("FIGURE cycles_per_pixel %0.3f", real'(window_stop - window_start - 1) / window_results);
        if (latency_max >= 0)
            $display("FIGURE latency_cycles %0d", latency_max);
        if (frame_pass_max >= 0)
            $display("FIGURE frame_pass_cycles %0d", frame_pass_max);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // CYCLES
    // Edges are placed at absolute times, so that a long wait is one delay and never drifts from the clock.
    // Commands drive the core inputs at 0.2 of the period after a rising edge, map_tready changes at 0.1 and
    // the outputs are read at the falling edge. On the ring the inputs change at 0.45 of the period and the
    // outputs are read just before the next rising edge.
    function automatic realtime core_edge_time(input longint edge_number);
        return core_period * (real'(edge_number) - 0.5);
    endfunction

    function automatic realtime core_slot_time(input longint cycle);
        return core_edge_time(cycle) + core_period * 0.2;
    endfunction

    function automatic realtime ring_edge_time(input longint edge_number);
        return RING_PHASE + RING_PERIOD * (real'(edge_number) - 1.0);
    endfunction

    function automatic realtime ring_slot_time(input longint cycle);
        return ring_edge_time(cycle) + RING_PERIOD * 0.45;
    endfunction

    task automatic to_core_slot(input longint cycle);
        #(core_slot_time(cycle) - $realtime);
        core_slot_cycle = cycle;
        core_slot = $realtime;
    endtask

    task automatic core_slot_ready();
        if ($realtime != core_slot)
            to_core_slot(core_slot_time(core_edge) > $realtime ? core_edge : core_edge + 1);
    endtask

    task automatic next_core_cycle();
        if ($realtime != core_slot)
            core_slot_ready();
        else
            to_core_slot(core_slot_cycle + 1);
    endtask

    task automatic wait_core_cycles(input longint cycles);
        if (cycles > 0)
            to_core_slot(core_slot_cycle + cycles);
    endtask

    task automatic to_ring_slot(input longint cycle);
        #(ring_slot_time(cycle) - $realtime);
        ring_slot_cycle = cycle;
        ring_slot = $realtime;
    endtask

    task automatic next_ring_cycle();
        if ($realtime != ring_slot)
            to_ring_slot(ring_slot_time(ring_edge) > $realtime ? ring_edge : ring_edge + 1);
        else
            to_ring_slot(ring_slot_cycle + 1);
    endtask

    task automatic ring_slot_ready();
        if ($realtime != ring_slot)
            next_ring_cycle();
    endtask

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state;
        next = next ^ (next << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    task automatic drive_tready();
        if (tready_mode == 2'd0) begin
            map_tready = 1'b1;
        end else if (tready_mode == 2'd2) begin
            tready_state = xorshift(tready_state);
            map_tready = tready_state[0];
        end else begin
            map_tready = 1'b0;
        end
    endtask

    // The step at 0.1 of the period is only taken when map_tready can change, to save a wake-up per cycle.
    task automatic run_core_cycles();
        forever begin
            #(core_edge_time(core_edge + 1) - $realtime);
            core_clk = 1'b1;
            core_edge++;
            if (tready_mode == 2'd2 || tready_changed) begin
                #(core_period * 0.1);
                drive_tready();
                tready_changed = 1'b0;
                #(core_period * 0.4);
            end else begin
                #(core_period * 0.5);
            end
            core_clk = 1'b0;
            if (core_checks_on)
                check_core();
            if (core_edge > RUN_LIMIT) begin
                fail($sformatf("run watchdog: no end after %0d core cycles", RUN_LIMIT));
                finish_run();
            end
        end
    endtask

    task automatic run_ring_cycles();
        forever begin
            #(ring_edge_time(ring_edge + 1) - $realtime);
            if (ring_checks_on)
                check_ring();
            ring_clk = 1'b1;
            ring_edge++;
            #(RING_PERIOD * 0.5);
            ring_clk = 1'b0;
        end
    endtask

    // FRAME TRACKING
    task automatic forget_frames();
        in_frame = 1'b0;
        line_seen = 1'b0;
        frame_ends.delete();
    endtask

    task automatic track_frame(input longint edge_sampled, input logic frame_start, input logic line_start);
        if (frame_start) begin
            if (in_frame)
                frame_ends.push_back(last_pixel_edge);
            in_frame = 1'b1;
            line_seen = 1'b1;
            row = 0;
            column = 0;
        end else if (line_start) begin
            line_seen = 1'b1;
            row++;
            column = 0;
        end else if (line_seen) begin
            column++;
        end

        if (in_frame && row == frame_height - 1 && column == frame_width - 1) begin
            frame_ends.push_back(edge_sampled);
            in_frame = 1'b0;
        end
        last_pixel_edge = edge_sampled;
    endtask

    // A pixel one cycle after another, or on the first two edges after a core reset, is dropped by the block
    // and never queued. A pixel on those two edges finds the port flops in reset, so the one after it is
    // not too soon. Pixels ignored during memory BIST are queued and fall out unanswered.
    task automatic note_pixel(input logic frame_start, input logic line_start);
        longint edge_sampled;
        bit     too_soon;

        edge_sampled = core_edge + 1;
        too_soon = (last_presented_cycle == core_edge - 1 && last_presented_cycle >= core_ignore_until);
        last_presented_cycle = core_edge;
        pixels_presented++;
        if (too_soon || edge_sampled <= core_ignore_until)
            return;

        pixels_taken++;
        pixel_edges.push_back(edge_sampled);
        if (mbist_en !== 1'b1)
            track_frame(edge_sampled, frame_start, line_start);
    endtask

    // RESULT CHECKS
    task automatic check_result(input longint edge_sampled);
        logic [63:0] expected;

        if (pixel_edges.size() == 0) begin
            fail($sformatf("result %0d came with no pixel outstanding", result_index));
        end else if (pixel_edges[0] > edge_sampled - LATENCY) begin
            fail($sformatf("result %0d came %0d cycles after the oldest outstanding pixel, expected %0d",
                           result_index, edge_sampled - pixel_edges[0], LATENCY));
            if (edge_sampled - pixel_edges[0] > latency_max)
                latency_max = edge_sampled - pixel_edges[0];
        end else begin
            while (pixel_edges.size() > 0 && pixel_edges[0] < edge_sampled - LATENCY)
                void'(pixel_edges.pop_front());
            if (pixel_edges.size() > 0 && pixel_edges[0] == edge_sampled - LATENCY) begin
                void'(pixel_edges.pop_front());
                if (latency_max < LATENCY)
                    latency_max = LATENCY;
                if (window_start >= 0 && edge_sampled - LATENCY - 1 > window_start
                    && (window_stop < 0 || edge_sampled - LATENCY - 1 < window_stop))
                    window_results++;
            end else begin
                fail($sformatf("result %0d came with no pixel sampled %0d cycles before", result_index, LATENCY));
            end
        end

        if (result_data[31:29] != 3'd0)
            fail($sformatf("result %0d has reserved bits set: %h", result_index, result_data));
        if (!result_data[18] && result_data[28:19] != 10'd0)
            fail($sformatf("result %0d has a cell index without the road flag: %h", result_index, result_data));
        if (result_data[17] && !result_data[16])
            fail($sformatf("result %0d is accepted but not unique: %h", result_index, result_data));

        if (result_index >= result_count) begin
            fail($sformatf("result %0d is extra: got %h", result_index, result_data));
        end else begin
            expected = expected_results[result_index + 1];
            if (((result_data ^ expected[31:0]) & expected[63:32]) != 32'd0)
                fail($sformatf("result %0d expected %h (mask %h) got %h", result_index, expected[31:0], expected[63:32], result_data));
        end
        result_index++;
    endtask

    // MAP STREAM CHECKS
    task automatic forget_packet();
        stream_hold = 1'b0;
        packet_beats = 0;
        packet_stalled = 1'b0;
        packet_open = 1'b0;
    endtask

    // A pass is paired with the oldest frame end before its first beat. Frame ends that come while a
    // convert or warp runs start no pass, so the later ones before that beat are dropped with it.
    // The next stream cannot start its first cell while the held beats of a stalled cut packet wait,
    // so such a stall also counts against the packet after it.
    task automatic close_packet(input longint edge_taken, input logic cut);
        packets++;
        if (cut)
            cut_packets++;
        if (frame_ends.size() > 0 && frame_ends[0] < packet_first_edge) begin
            if (!cut && !packet_stalled && edge_taken - frame_ends[0] > frame_pass_max)
                frame_pass_max = edge_taken - frame_ends[0];
            while (frame_ends.size() > 0 && frame_ends[0] < packet_first_edge)
                void'(frame_ends.pop_front());
        end
        packet_beats = 0;
        packet_stalled = cut && packet_stalled;
        packet_open = 1'b0;
    endtask

    task automatic take_beat(input longint edge_taken);
        logic [65:0] beat;

        beat = {map_tuser, map_tlast, map_tdata};
        if (beat_index >= beat_count)
            fail($sformatf("beat %0d is extra: got %h", beat_index, beat));
        else if (beat !== expected_beats[beat_index + 1])
            fail($sformatf("beat %0d expected %h got %h", beat_index, expected_beats[beat_index + 1], beat));

        if (map_tuser) begin
            if (map_tdata != 64'd0 || !map_tlast)
                fail($sformatf("beat %0d closes a cut packet but is %h", beat_index, beat));
        end else begin
            if (map_tdata[57:48] != packet_beats[9:0] || map_tdata[63:58] != 6'd0)
                fail($sformatf("beat %0d is beat %0d of its packet but carries %h", beat_index, packet_beats, map_tdata));
            if (map_tlast != (packet_beats == MAP_CELLS - 1))
                fail($sformatf("beat %0d is beat %0d of its packet with map_tlast %b", beat_index, packet_beats, map_tlast));
        end
        beat_index++;
        beats_taken++;
        packet_beats++;
        if (map_tlast)
            close_packet(edge_taken, map_tuser);
    endtask

    // Entry to memory BIST abandons the packet two or three cycles after mbist_en rises, so the
    // handshake rule is not applied while mbist_en is high and for a few cycles after.
    task automatic check_stream(input longint edge_sampled);
        if (mbist_en === 1'b1)
            bist_quiet = 4;
        else if (bist_quiet > 0)
            bist_quiet--;

        if (stream_hold && bist_quiet == 0) begin
            if (map_tvalid !== 1'b1)
                fail($sformatf("map_tvalid fell before beat %0d was taken", beat_index));
            else if ({map_tuser, map_tlast, map_tdata} !== held_beat)
                fail($sformatf("beat %0d changed from %h to %h before it was taken", beat_index, held_beat, {map_tuser, map_tlast, map_tdata}));
        end

        if (map_tvalid && $isunknown({map_tuser, map_tlast, map_tdata}))
            fail($sformatf("beat %0d is unknown: %h", beat_index, {map_tuser, map_tlast, map_tdata}));
        if (map_tvalid && !packet_open) begin
            packet_open = 1'b1;
            packet_first_edge = edge_sampled;
        end
        if (map_tvalid && !map_tready)
            packet_stalled = 1'b1;
        if (map_tvalid && map_tready)
            take_beat(edge_sampled);
        stream_hold = map_tvalid && !map_tready;
        held_beat = {map_tuser, map_tlast, map_tdata};
    endtask

    // MEMORY BIST CHECKS
    // The core is held from the synchronised rise of mbist_en, so the checks on a new entry wait four cycles.
    task automatic check_bist();
        if (bist_high > 4 && (result_valid || map_tvalid))
            fail($sformatf("result_valid %b map_tvalid %b in memory BIST", result_valid, map_tvalid));

        if (done_held) begin
            if (mbist_done !== 1'b1 || mbist_fail !== fail_held)
                fail($sformatf("mbist_done %b mbist_fail %b changed after done with mbist_fail %b", mbist_done, mbist_fail, fail_held));
        end else if (mbist_done && bist_high == 0 && mbist_en !== 1'b1) begin
            fail("mbist_done rose outside memory BIST");
        end else if (mbist_done && bist_high > 4) begin
            done_held = 1'b1;
            fail_held = mbist_fail;
        end

        if (mbist_en === 1'b1)
            bist_high++;
        else
            bist_high = 0;
    endtask

    // CORE MONITOR
    task automatic check_core();
        longint edge_sampled;

        edge_sampled = core_edge + 1;
        if ($isunknown({result_valid, map_tvalid, mbist_done, mbist_fail})) begin
            fail($sformatf("unknown control output: result_valid %b map_tvalid %b mbist_done %b mbist_fail %b",
                           result_valid, map_tvalid, mbist_done, mbist_fail));
            return;
        end

        if (core_rst_n === 1'b0) begin
            if (result_valid || map_tvalid || mbist_done || mbist_fail)
                fail($sformatf("outputs high in core reset: result_valid %b map_tvalid %b mbist_done %b mbist_fail %b",
                               result_valid, map_tvalid, mbist_done, mbist_fail));
            forget_packet();
            done_held = 1'b0;
            return;
        end

        if (result_valid) begin
            if ($isunknown(result_data))
                fail($sformatf("result %0d is unknown: %h", result_index, result_data));
            check_result(edge_sampled);
        end
        check_stream(edge_sampled);
        check_bist();
    endtask

    // RING MONITOR
    function automatic string ring_expectation_text(input ring_expectation_t expectation);
        return $sformatf("%h (mask %h)", expectation.value, expectation.mask);
    endfunction

    task automatic match_ring_word(input ring_expectation_t expectation, input ring_word_t word);
        if (((word.value ^ expectation.value) & expectation.mask) != 16'd0)
            fail($sformatf("ring word expected %s got %h", ring_expectation_text(expectation), word.value));
        else if (expectation.due >= 0 && word.edge_seen != expectation.due)
            fail($sformatf("ring word %h came back in ring cycle %0d, expected %0d", word.value, word.edge_seen, expectation.due));
    endtask

    task automatic check_ring();
        ring_word_t word;

        if ($isunknown(ring_out_valid)) begin
            fail("ring_out_valid is unknown");
        end else if (ring_rst_n === 1'b0) begin
            if (ring_out_valid)
                fail("ring_out_valid is high in ring reset");
        end else if (ring_out_valid) begin
            ring_words++;
            word.value = ring_out_data;
            word.edge_seen = ring_edge;
            if ($isunknown(ring_out_data))
                fail($sformatf("ring word is unknown: %h", ring_out_data));
            else if (ring_expected.size() > 0)
                match_ring_word(ring_expected.pop_front(), word);
            else
                ring_unclaimed.push_back(word);
        end
    endtask

    task automatic expect_ring_word(input logic [15:0] value, input logic [15:0] mask, input longint due);
        ring_expectation_t expectation;

        expectation.value = value;
        expectation.mask = mask;
        expectation.due = due;
        ring_expected.push_back(expectation);
    endtask

    task automatic wait_ring_words(input int limit);
        int cycles;

        cycles = 0;
        while (ring_expected.size() > 0) begin
            if (cycles == limit) begin
                foreach (ring_expected[i])
                    fail($sformatf("ring word %s never came back", ring_expectation_text(ring_expected[i])));
                ring_expected.delete();
                break;
            end
            next_ring_cycle();
            cycles++;
        end
    endtask

    task automatic settle_ring();
        while (ring_edge < ring_last_drive + 2)
            next_ring_cycle();
        wait_ring_words(RING_SETTLE);
        foreach (ring_unclaimed[i])
            fail($sformatf("unexpected ring word %h", ring_unclaimed[i].value));
        ring_unclaimed.delete();
    endtask

    // A word driven in ring cycle c is sampled at edge c + 1 and must be read back in cycle c + 1.
    task automatic ring_transfer(input logic [1:0] command, input logic [7:0] address, input logic [15:0] data,
                                 input logic [15:0] returned_data, input logic [15:0] mask);
        settle_ring();
        ring_slot_ready();
        ring_in_valid = 1'b1;
        ring_in_data = {command, RING_NODE, address};
        ring_last_drive = ring_edge + 1;
        expect_ring_word({RING_RESPONSE, RING_NODE, address}, 16'hFFFF, ring_edge + 1);
        next_ring_cycle();
        ring_in_data = data;
        expect_ring_word(returned_data, mask, ring_edge + 1);
        next_ring_cycle();
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        wait_ring_words(RING_LIMIT);
        ring_transfers++;
    endtask

    // TEST MODE
    // Stretches of shift on the staggered scan clocks alternate with bursts of capture pulses on all four together,
    // with a quiet period between them in which scan_en changes. Pixels come only in the first part of each burst:
    // with one edge for all groups the core runs as in functional mode, and its own assertions, which the skewed
    // shift clocks would break, still hold. Each burst starts a line, so that every line bank would be written and
    // read if test mode did not deselect it. The command leaves test mode with both resets low, which the
    // RING_RESET and CORE_RESET commands that follow release. Outputs are not checked in between.
    localparam int BURST_DRAIN = 24;              // capture pulses without pixels at the end of a burst

    task automatic set_scan_clocks(input logic [3:0] level);
        {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = level;
    endtask

    task automatic run_test_mode(input int periods, input int shift_length, input int burst_length);
        logic [3:0]  level;
        logic [31:0] noise;
        realtime     start;
        int          round;
        int          position;
        int          next;

        settle_ring();
        core_slot_ready();
        core_checks_on = 1'b0;
        ring_checks_on = 1'b0;
        pixel_edges.delete();
        forget_frames();
        forget_packet();

        test_mode = 1'b1;
        sram_watch::test_mode = 1'b1;
        scan_en = 1'b1;
        level = 4'd0;
        noise = 32'h5CA1_0001;
        round = shift_length + burst_length + 2;
        start = $realtime + SCAN_LEAD;
        for (int period = 0; period <= periods; period++) begin
            position = period % round;
            for (int step = 0; step < 4; step++) begin
                #(start + SCAN_PERIOD * period + SCAN_STEP * step - $realtime);
                if (period < periods && position > shift_length && position <= shift_length + burst_length) begin
                    if (step == 0)
                        level = 4'hF;
                    else if (step == 2)
                        level = 4'h0;
                end else begin
                    level[(step + 2) % 4] = 1'b0;
                    if (period < periods && position < shift_length)
                        level[step] = 1'b1;
                    else if (period < periods && step == 2)
                        scan_en = position != shift_length;
                end
                set_scan_clocks(level);

                // Inputs for the next period's rising edges
                if (step == 2) begin
                    noise = xorshift(noise);
                    scan_in = noise[15:0];
                    next = (period + 1) % round - shift_length - 1;
                    census_valid = period + 1 < periods && next >= 0 && next < burst_length - BURST_DRAIN && next % 2 == 0;
                    census_line_start = census_valid && next == 0;
                    census_frame_start = 1'b0;
                    census_left = noise;
                    census_right = xorshift(noise ^ 32'h0F0F_0F0F);
                end
            end
        end

        // Resets first, then test_mode, so that the clock muxes switch under reset. A scan_en still high from
        // shift falls after test_mode.
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(SCAN_STEP);
        sram_watch::test_mode = 1'b0;
        test_mode = 1'b0;
        if (scan_en)
            #(SCAN_LAG);
        scan_en = 1'b0;
        scan_in = 16'd0;
        census_valid = 1'b0;
        census_line_start = 1'b0;
        census_left = 32'd0;
        census_right = 32'd0;
        frame_width = FRAME_WIDTH_RESET;
        frame_height = FRAME_HEIGHT_RESET;
        ring_expected.delete();
        ring_unclaimed.delete();
        done_held = 1'b0;
        core_slot_ready();
        wait_core_cycles(SCAN_EXIT);
        core_checks_on = 1'b1;
        ring_checks_on = 1'b1;
    endtask

    // SCAN ENABLE WINDOW
    // A tester may change scan_en in test mode only with all four scan clocks low, at least 5 ns after the last
    // fall and 10 ns before the next rise, so that it can switch clocks inside the block without a glitch. The
    // rule also holds in the step in which test_mode rises or falls. A change in the step of a scan clock edge
    // counts as too close.
    localparam realtime WINDOW_AFTER_FALL  = 5ns;
    localparam realtime WINDOW_BEFORE_RISE = 10ns;

    task automatic watch_scan_window();
        logic [3:0] clocks;
        logic [3:0] previous_clocks;
        logic       previous_scan_en;
        logic       previous_test_mode;
        realtime    last_fall;
        realtime    scan_en_moved;
        realtime    test_mode_moved;
        realtime    checked;                     // last scan_en change under the rule
        bit         rise_pending;

        previous_clocks = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};
        previous_scan_en = scan_en;
        previous_test_mode = test_mode;
        last_fall = -WINDOW_AFTER_FALL;
        scan_en_moved = -1.0;
        test_mode_moved = -1.0;
        checked = -1.0;
        rise_pending = 1'b0;
        forever begin
            @(scan_clk0 or scan_clk1 or scan_clk2 or scan_clk3 or scan_en or test_mode);
            clocks = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};
            if (scan_en !== previous_scan_en)
                scan_en_moved = $realtime;
            if (test_mode !== previous_test_mode)
                test_mode_moved = $realtime;
            if ((previous_clocks & ~clocks) != 4'd0)
                last_fall = $realtime;

            if (scan_en_moved == $realtime && checked != $realtime
                && (test_mode === 1'b1 || test_mode_moved == $realtime)) begin
                checked = $realtime;
                rise_pending = 1'b1;
                if ((previous_clocks | clocks) !== 4'd0)
                    fail($sformatf("scan_en window: scan_en changed to %b with scan clocks %b", scan_en,
                                   previous_clocks | clocks));
                else if ($realtime - last_fall < WINDOW_AFTER_FALL)
                    fail($sformatf("scan_en window: scan_en changed to %b %0.3f ns after a scan clock fell, %0.0f ns needed",
                                   scan_en, $realtime - last_fall, WINDOW_AFTER_FALL));
            end

            if (rise_pending && (~previous_clocks & clocks) != 4'd0) begin
                rise_pending = 1'b0;
                if ($realtime - checked < WINDOW_BEFORE_RISE)
                    fail($sformatf("scan_en window: scan clocks %b rose %0.3f ns after scan_en changed, %0.0f ns needed",
                                   clocks, $realtime - checked, WINDOW_BEFORE_RISE));
            end

            previous_clocks = clocks;
            previous_scan_en = scan_en;
            previous_test_mode = test_mode;
        end
    endtask

    task automatic sram_fault(input logic [31:0] fields);
        int macro;

        macro = int'(fields[31:24]);
        if (fields[31:24] == CLEAR_FAULTS) begin
            sram_watch::stuck = '0;
        end else if (macro >= sram_watch::MACROS || int'(fields[13:8]) >= (macro < 8 ? 32 : 64)) begin
            fail($sformatf("no bit %0d in SRAM macro %0d", fields[13:8], macro));
        end else begin
            sram_watch::stuck_address[macro] = fields[23:16];
            sram_watch::stuck_bit[macro] = int'(fields[13:8]);
            sram_watch::stuck_value[macro] = fields[0];
            sram_watch::stuck[macro] = 1'b1;
        end
    endtask

    // COMMANDS
    task automatic run_command(input logic [127:0] command);
        int count;

        case (command[127:120])
            COMMAND_WAIT: begin
                core_slot_ready();
                wait_core_cycles(longint'(command[31:0]));
            end

            COMMAND_PIXEL: begin
                core_slot_ready();
                census_valid = 1'b1;
                census_frame_start = command[65];
                census_line_start = command[64];
                census_left = command[63:32];
                census_right = command[31:0];
                note_pixel(command[65], command[64]);
                next_core_cycle();
                census_valid = 1'b0;
                census_frame_start = 1'b0;
                census_line_start = 1'b0;
            end

            COMMAND_RING_WRITE: begin
                ring_transfer(RING_WRITE, command[23:16], command[15:0], command[15:0], 16'hFFFF);
                if (command[23:16] == FRAME_WIDTH_ADDRESS)
                    frame_width = int'(command[10:0]);
                if (command[23:16] == FRAME_HEIGHT_ADDRESS)
                    frame_height = int'(command[10:0]);
            end

            COMMAND_RING_READ:
                ring_transfer(RING_READ, command[23:16], 16'd0, command[15:0], command[47:32]);

            COMMAND_TREADY: begin
                core_slot_ready();
                if (command[1:0] == 2'd3)
                    fail("TREADY mode 3 is not defined");
                tready_mode = command[1:0];
                tready_state = command[63:32];
                tready_changed = 1'b1;
                next_core_cycle();
            end

            COMMAND_CORE_RESET: begin
                core_slot_ready();
                core_rst_n = 1'b0;
                pixel_edges.delete();
                forget_frames();
                forget_packet();
                wait_core_cycles(longint'(command[31:0]));
                core_rst_n = 1'b1;
                core_ignore_until = core_edge + 2;
            end

            // No settling first, so that a reset can cut a word on its way back.
            COMMAND_RING_RESET: begin
                ring_slot_ready();
                ring_rst_n = 1'b0;
                frame_width = FRAME_WIDTH_RESET;
                frame_height = FRAME_HEIGHT_RESET;
                repeat (command[31:0])
                    next_ring_cycle();
                ring_rst_n = 1'b1;
            end

            COMMAND_MBIST: begin
                core_slot_ready();
                if (command[0] && mbist_en !== 1'b1) begin
                    forget_frames();
                    done_held = 1'b0;
                end
                if (!command[0] && mbist_en === 1'b1)
                    forget_packet();
                mbist_en = command[0];
                next_core_cycle();
            end

            COMMAND_WAIT_MBIST: begin
                core_slot_ready();
                count = 0;
                while ((mbist_done !== 1'b1 || (mbist_en === 1'b1 && bist_high <= 4)) && count < MBIST_LIMIT) begin
                    next_core_cycle();
                    count++;
                end
                if (mbist_done !== 1'b1)
                    fail($sformatf("mbist_done not high after %0d cycles", MBIST_LIMIT));
                else if (mbist_fail !== command[0])
                    fail($sformatf("mbist_fail expected %b got %b", command[0], mbist_fail));
            end

            COMMAND_WAIT_BEATS: begin
                core_slot_ready();
                count = 0;
                while (beats_taken < int'(command[31:0]) && count < BEAT_LIMIT) begin
                    next_core_cycle();
                    count++;
                end
                if (beats_taken < int'(command[31:0]))
                    fail($sformatf("%0d beats taken after %0d cycles, expected %0d", beats_taken, BEAT_LIMIT, command[31:0]));
            end

            COMMAND_RING_RAW: begin
                ring_slot_ready();
                ring_in_valid = command[16];
                ring_in_data = command[15:0];
                if (command[16])
                    ring_last_drive = ring_edge;
                next_ring_cycle();
                ring_in_valid = 1'b0;
                ring_in_data = 16'd0;
            end

            // Takes no time, so that raw words and their checks can alternate on consecutive ring cycles.
            COMMAND_RING_EXPECT: begin
                if (ring_unclaimed.size() > 0)
                    match_ring_word('{value: command[15:0], mask: 16'hFFFF, due: -1}, ring_unclaimed.pop_front());
                else
                    expect_ring_word(command[15:0], 16'hFFFF, -1);
            end

            COMMAND_FIGURE_START: begin
                core_slot_ready();
                window_start = core_edge;
                window_stop = -1;
                window_results = 0;
                next_core_cycle();
            end

            COMMAND_FIGURE_STOP: begin
                core_slot_ready();
                window_stop = core_edge;
                next_core_cycle();
            end

            COMMAND_TEST_MODE:
                run_test_mode(int'(command[15:0]), int'(command[23:16]), int'(command[31:24]));

            COMMAND_SRAM_FAULT: begin
                core_slot_ready();
                sram_fault(command[31:0]);
                next_core_cycle();
            end

            default: begin
                fail($sformatf("unknown command %h", command));
                finish_run();
            end
        endcase
    endtask

    task automatic end_case();
        int count;

        core_slot_ready();
        count = 0;
        while ((result_index < result_count || beat_index < beat_count) && count < END_LIMIT) begin
            next_core_cycle();
            count++;
        end
        if (result_index < result_count)
            fail($sformatf("%0d of %0d results came", result_index, result_count));
        if (beat_index < beat_count)
            fail($sformatf("%0d of %0d beats were taken", beat_index, beat_count));

        wait_core_cycles(QUIET_CYCLES);
        settle_ring();
    endtask

    // LOADING
    function automatic bit readable(input string path);
        int file;

        file = $fopen(path, "r");
        if (file == 0)
            return 1'b0;
        $fclose(file);
        return 1'b1;
    endfunction

    task automatic read_options();
        string list;
        real   period_ns;
        int    first;

        if (!$value$plusargs("test=%s", list) || list.len() == 0) begin
            fail("no +test=NAME given");
            finish_run();
            return;
        end
        first = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.getc(i) == ",") begin
                if (i > first)
                    case_names.push_back(list.substr(first, i - 1));
                first = i + 1;
            end
        end

        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns <= 0.0) begin
                fail($sformatf("+period_ns=%f is not a period", period_ns));
                finish_run();
                return;
            end
            core_period = period_ns * 1ns;
        end
    endtask

    task automatic load_case(input string name);
        string folder;

        case_name = name;
        case_first_edge = core_edge;
        command_index = 0;
        result_index = 0;
        beat_index = 0;
        beats_taken = 0;
        pixels_presented = 0;
        pixels_taken = 0;
        packets = 0;
        cut_packets = 0;
        ring_transfers = 0;
        ring_words = 0;

        folder = {"tests/cases/", case_name, "/"};
        if (!readable({folder, "stimulus.hex"}) || !readable({folder, "expected_results.hex"})
            || !readable({folder, "expected_beats.hex"})) begin
            fail($sformatf("%s lacks stimulus.hex, expected_results.hex or expected_beats.hex", folder));
            finish_run();
            return;
        end
        $readmemh({folder, "stimulus.hex"}, stimulus);
        $readmemh({folder, "expected_results.hex"}, expected_results);
        $readmemh({folder, "expected_beats.hex"}, expected_beats);

        if ($isunknown(stimulus[0]) || stimulus[0] >= 128'(STIMULUS_DEPTH) || $isunknown(expected_results[0])
            || expected_results[0] >= 64'(RESULT_DEPTH) || $isunknown(expected_beats[0]) || expected_beats[0] >= 66'(BEAT_DEPTH)) begin
            fail($sformatf("%s has an unreadable count or more entries than the bench holds", folder));
            finish_run();
            return;
        end
        command_count = int'(stimulus[0]);
        result_count = int'(expected_results[0]);
        beat_count = int'(expected_beats[0]);
        $display("case %s: %0d commands, %0d results and %0d beats expected, core_clk %0.3f ns, ring_clk %0.3f ns",
                 case_name, command_count, result_count, beat_count, core_period, RING_PERIOD);
    endtask

    // Each case starts from its own ring and core resets. The state that the block keeps across them, such as
    // mbist_done after a BIST, stays tracked.
    task automatic run_case();
        for (command_index = 1; command_index <= command_count && !finished; command_index++) begin
            if ($isunknown(stimulus[command_index])) begin
                fail($sformatf("command %0d is unknown", command_index));
                finish_run();
            end else if (stimulus[command_index][127:120] == COMMAND_END) begin
                break;
            end else begin
                run_command(stimulus[command_index]);
            end
        end
        if (command_index > command_count)
            fail("the stimulus has no END");
        if (!finished)
            end_case();
    endtask

    // RUN
    initial begin
        core_clk = 1'b0;
        ring_clk = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        census_valid = 1'b0;
        census_line_start = 1'b0;
        census_frame_start = 1'b0;
        census_left = 32'd0;
        census_right = 32'd0;
        map_tready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        mbist_en = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_clk0 = 1'b0;
        scan_clk1 = 1'b0;
        scan_clk2 = 1'b0;
        scan_clk3 = 1'b0;
        scan_in = 16'd0;

        read_options();
        if (!finished)
            load_case(case_names[0]);
        if (finished)
            $finish;

        fork
            run_core_cycles();
            run_ring_cycles();
            watch_scan_window();
        join_none

        // Both resets are held over several edges of their clocks and released between edges, the ring first.
        // The ring ignores words on the first two edges after its release, so two ring cycles pass before any command.
        repeat (6)
            next_ring_cycle();
        ring_rst_n = 1'b1;
        ring_checks_on = 1'b1;
        repeat (2)
            next_ring_cycle();
        repeat (8)
            next_core_cycle();
        core_rst_n = 1'b1;
        core_ignore_until = core_edge + 2;
        core_checks_on = 1'b1;
        if (sram_watch::found != '1)
            fail($sformatf("the testbench's SRAM models found the macros %b of 16 by name", sram_watch::found));

        foreach (case_names[i]) begin
            if (i > 0 && !finished) begin
                case_summary();
                core_slot_ready();
                load_case(case_names[i]);
            end
            if (!finished)
                run_case();
        end
        finish_run();
    end

endmodule

// KIT MACROS
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    int number = -1;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_2P_behavioral_bm_bist (.*);

    initial begin
        number = sram_watch::macro_number($sformatf("%m"));
        if (number >= 0)
            sram_watch::found[number] = 1'b1;
    end

    // DESELECTED IN TEST MODE
    always @(posedge A_CLK)
        if (sram_watch::test_mode)
            assert (!(A_MEN || A_BIST_MEN || B_MEN || B_BIST_MEN))
            else begin
                sram_watch::selections++;
                $error("%m selected in test mode: A_MEN %b A_BIST_MEN %b B_MEN %b B_BIST_MEN %b",
                       A_MEN, A_BIST_MEN, B_MEN, B_BIST_MEN);
            end

    // STUCK BIT
    // Written again at every falling edge, after the core's own writes, so that every read returns it.
    always @(negedge A_CLK)
        if (number >= 0 && sram_watch::stuck[number])
            i_SRAM_2P_behavioral_bm_bist.mem_arr[sram_watch::stuck_address[number]][sram_watch::stuck_bit[number]]
                = sram_watch::stuck_value[number];

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    int number = -1;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (64),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_1P_behavioral_bm_bist (.*);

    initial begin
        number = sram_watch::macro_number($sformatf("%m"));
        if (number >= 0)
            sram_watch::found[number] = 1'b1;
    end

    // DESELECTED IN TEST MODE
    always @(posedge A_CLK)
        if (sram_watch::test_mode)
            assert (!(A_MEN || A_BIST_MEN))
            else begin
                sram_watch::selections++;
                $error("%m selected in test mode: A_MEN %b A_BIST_MEN %b", A_MEN, A_BIST_MEN);
            end

    // STUCK BIT
    always @(negedge A_CLK)
        if (number >= 0 && sram_watch::stuck[number])
            i_SRAM_1P_behavioral_bm_bist.memory[sram_watch::stuck_address[number]][sram_watch::stuck_bit[number]]
                = sram_watch::stuck_value[number];

endmodule
