// Temporal stereo road-height refiner: census matching around a road-map prior, with map fusion and streaming.
module road_refiner #(
    parameter int WINDOW = 12
) (
    // CLOCKS AND RESETS
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // CENSUS IN
    input  logic        census_valid,
    input  logic        census_line_start,
    input  logic        census_frame_start,
    input  logic [31:0] census_left,
    input  logic [31:0] census_right,

    // RESULT OUT
    output logic        result_valid,
    output logic [31:0] result_data,

    // MAP STREAM
    output logic        map_tvalid,
    input  logic        map_tready,
    output logic [63:0] map_tdata,
    output logic        map_tlast,
    output logic        map_tuser,

    // REGISTER RING
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // MEMORY BIST
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail,

    // SCAN
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_clk0,
    input  logic        scan_clk1,
    input  logic        scan_clk2,
    input  logic        scan_clk3,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    import road_refiner_pkg::*;

    localparam int LANES = WINDOW / 2;

    // CLOCK ROOTS
    // In test mode every group captures on scan_clk0 and shifts on its own scan clock.
    // scan_en selects between them, so the tester changes it only while all four scan
    // clocks are low.
    logic [3:0] group_test_clk;
    logic [3:0] core_group_clk;
    logic       ring_root_clk;

    assign group_test_clk[0] = scan_clk0;

    clock_mux u_scan_clock_mux1 (
        .functional_clk (scan_clk0),
        .test_clk       (scan_clk1),
        .test_mode      (scan_en),
        .clk            (group_test_clk[1])
    );

    clock_mux u_scan_clock_mux2 (
        .functional_clk (scan_clk0),
        .test_clk       (scan_clk2),
        .test_mode      (scan_en),
        .clk            (group_test_clk[2])
    );

    clock_mux u_scan_clock_mux3 (
        .functional_clk (scan_clk0),
        .test_clk       (scan_clk3),
        .test_mode      (scan_en),
        .clk            (group_test_clk[3])
    );

    clock_mux u_core_clock_mux0 (
        .functional_clk (core_clk),
        .test_clk       (group_test_clk[0]),
        .test_mode      (test_mode),
        .clk            (core_group_clk[0])
    );

    clock_mux u_core_clock_mux1 (
        .functional_clk (core_clk),
        .test_clk       (group_test_clk[1]),
        .test_mode      (test_mode),
        .clk            (core_group_clk[1])
    );

    clock_mux u_core_clock_mux2 (
        .functional_clk (core_clk),
        .test_clk       (group_test_clk[2]),
        .test_mode      (test_mode),
        .clk            (core_group_clk[2])
    );

    clock_mux u_core_clock_mux3 (
        .functional_clk (core_clk),
        .test_clk       (group_test_clk[3]),
        .test_mode      (test_mode),
        .clk            (core_group_clk[3])
    );

    clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk),
        .test_clk       (group_test_clk[2]),
        .test_mode      (test_mode),
        .clk            (ring_root_clk)
    );

    // CLOCK SELECTION CHECKS
    // Each samples on the fall of a pin, so the group clock it reads is the level just
    // before that fall.
    logic scan_clocks_low;
    assign scan_clocks_low = !scan_clk0 && !scan_clk1 && !scan_clk2 && !scan_clk3;

    assert property (@(negedge scan_clk1) test_mode && scan_en |-> core_group_clk[1])
        else $error("group 1 clock low at a fall of scan_clk1 in shift");
    assert property (@(negedge scan_clk2) test_mode && scan_en |-> core_group_clk[2] && ring_root_clk)
        else $error("group 2 or ring clock low at a fall of scan_clk2 in shift");
    assert property (@(negedge scan_clk3) test_mode && scan_en |-> core_group_clk[3])
        else $error("group 3 clock low at a fall of scan_clk3 in shift");
    assert property (@(negedge scan_clk0) test_mode && !scan_en |-> &core_group_clk && ring_root_clk)
        else $error("a group or ring clock low at a fall of scan_clk0 in capture");
    assert property (@(negedge core_clk) test_mode && scan_clocks_low |-> !core_group_clk)
        else $error("core_clk passed a group clock mux in test mode");
    assert property (@(negedge ring_clk) test_mode && scan_clocks_low |-> !ring_root_clk)
        else $error("ring_clk passed the ring clock mux in test mode");

    // RESETS
    logic core_reset_n;
    logic ring_reset_n;
    logic functional_rst_n;
    logic mbist_en_sync;
    logic bist_hold;

    reset_sync u_core_reset_sync (
        .clk        (core_group_clk[2]),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_reset_n)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_root_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ring_reset_n)
    );

    bit_sync u_mbist_en_sync (
        .clk      (core_group_clk[2]),
        .rst_n    (core_reset_n),
        .async_in (mbist_en),
        .sync_out (mbist_en_sync)
    );

    // The BIST hold takes the functional core into reset and releases it on an edge of its own;
    // a core reset acts directly, so pixels are taken from the third edge after its release.
    // In test mode the hold flop cannot disturb the chains while they shift.
    logic hold_request_n;
    logic hold_release_n;

    assign hold_request_n = test_mode | ~bist_hold;

    reset_sync u_functional_reset_sync (
        .clk        (core_group_clk[2]),
        .rst_n      (hold_request_n),
        .test_mode  (test_mode),
        .sync_rst_n (hold_release_n)
    );

    assign functional_rst_n = core_reset_n & hold_release_n;

    // REGISTER RING
    logic                   register_write;
    logic [7:0]             register_address;
    logic [15:0]            register_write_data;
    logic [15:0]            register_read_data;
    config_t                configuration;
    ego_motion_t            ego_shadow;
    logic                   commit_request;
    logic                   commit_pending;
    logic [STATUS_BITS-1:0] status_events;

    ring_slave u_ring_slave (
        .clk                 (ring_root_clk),
        .rst_n               (ring_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    ring_registers u_ring_registers (
        .clk                 (ring_root_clk),
        .rst_n               (ring_reset_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .configuration       (configuration),
        .ego_shadow          (ego_shadow),
        .commit_request      (commit_request),
        .commit_pending      (commit_pending),
        .core_events         (status_events)
    );

    // CROSSING
    config_t     cfg;
    logic        cfg_valid;
    ego_motion_t ego;
    logic        ego_commit;
    logic        event_pixel_too_soon;
    logic        event_line_length;
    logic        event_line_blanking;
    logic        event_short_frame;
    logic        event_long_frame;
    logic        event_map_overrun;
    logic        event_stream_cut;
    logic        event_no_motion;
    logic        event_pass_skipped;

    ring_crossing u_ring_crossing (
        .ring_clk             (ring_root_clk),
        .ring_rst_n           (ring_reset_n),
        .configuration        (configuration),
        .ego_shadow           (ego_shadow),
        .commit_request       (commit_request),
        .commit_pending       (commit_pending),
        .status_events        (status_events),
        .core_clk             (core_group_clk[2]),
        .core_rst_n           (functional_rst_n),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .cfg                  (cfg),
        .cfg_valid            (cfg_valid),
        .ego                  (ego),
        .ego_commit           (ego_commit),
        .event_pixel_too_soon (event_pixel_too_soon),
        .event_line_length    (event_line_length),
        .event_line_blanking  (event_line_blanking),
        .event_short_frame    (event_short_frame),
        .event_long_frame     (event_long_frame),
        .event_map_overrun    (event_map_overrun),
        .event_stream_cut     (event_stream_cut),
        .event_no_motion      (event_no_motion),
        .event_pass_skipped   (event_pass_skipped)
    );

    // PIXEL PATH SIGNALS
    logic               map_init_done;
    logic               prior_busy;
    logic               pass_busy;
    logic               warp_done;
    logic [15:0]        row_pitch;
    logic               frame_end;
    logic               fuse_valid;
    logic [9:0]         fuse_cell;
    logic [9:0]         fuse_dq;
    logic               cache_rd_en;
    logic [8:0]         cache_rd_addr;
    logic [63:0]        cache_rd_even;
    logic [63:0]        cache_rd_odd;
    logic               setup_busy;
    logic               setup_target_valid;
    logic               setup_target_new_frame;
    logic [10:0]        setup_target_row;
    logic               setup_request;
    logic               next_row_new_frame;
    logic [10:0]        next_row;
    logic               pixel_accept;
    logic               pixel_line_start;
    logic               pixel_valid;
    logic [10:0]        pixel_column;
    logic               pixel_beyond;
    logic               pixel_prepared;
    logic               pixel_roi;
    logic               pixel_fused;
    logic               pixel_frame_end;
    logic [31:0]        pixel_left;
    logic [31:0]        pixel_right;
    logic               cache_write;
    logic [3:0]         cache_write_index;
    logic [11:0]        cache_write_centre;
    logic [15:0]        cache_write_weight;
    logic [3:0]         cache_index;
    logic [11:0]        cache_centre;
    logic [15:0]        cache_weight;
    logic [11:0]        flat_disparity;
    logic [19:0]        height_factor;
    logic [31:0]        precision;
    logic [19:0]        lateral_scale;
    logic [31:0]        lateral_origin;
    logic [5:0]         range_cell;
    logic               row_map;
    logic               row_with_prior;
    logic               window_valid;
    logic [7:0]         window_base;
    logic               window_road;
    logic               window_fuse;
    logic               window_frame_end;
    logic [3:0]         window_cell;
    logic [15:0]        penalty_weight;
    logic signed [24:0] penalty_linear;
    logic [26:0]        penalty_constant;
    logic [7:0]         read_valid;
    logic [2:0]         read_rotation;
    logic [5:0]         lane_distance [LANES];
    logic               lane_valid [LANES];
    logic [8:0]         lane_cost [LANES];
    logic [8:0]         lane_cost_next [LANES];
    logic               lane_clock_enable;
    logic               lane_cost_read;
    logic               winner_valid;
    logic [9:0]         winner_disparity;
    logic [5:0]         winner_cost;
    logic               winner_unique;
    logic               winner_accepted;
    logic               winner_road;
    logic               winner_fuse;
    logic               winner_frame_end;
    logic [3:0]         winner_cell;

    // LINE BANK SIGNALS
    logic               line_a_men  [8];
    logic               line_a_wen  [8];
    logic [7:0]         line_a_addr [8];
    logic [31:0]        line_a_din  [8];
    logic [31:0]        line_a_dout [8];
    logic               line_b_men  [8];
    logic               line_b_ren  [8];
    logic [7:0]         line_b_addr [8];
    logic [31:0]        line_b_dout [8];

    // CENSUS INPUT (GROUP 0)
    census_input u_census_input (
        .clk                     (core_group_clk[0]),
        .rst_n                   (functional_rst_n),
        .scan_en                 (scan_en),
        .test_mode               (test_mode),
        .cfg                     (cfg),
        .census_valid            (census_valid),
        .census_line_start       (census_line_start),
        .census_frame_start      (census_frame_start),
        .census_left             (census_left),
        .census_right            (census_right),
        .map_init_done           (map_init_done),
        .prior_busy              (prior_busy),
        .pass_busy               (pass_busy),
        .warp_done               (warp_done),
        .setup_busy              (setup_busy),
        .setup_target_valid      (setup_target_valid),
        .setup_target_new_frame  (setup_target_new_frame),
        .setup_target_row        (setup_target_row),
        .setup_request           (setup_request),
        .next_row_new_frame      (next_row_new_frame),
        .next_row                (next_row),
        .pixel_accept            (pixel_accept),
        .pixel_line_start        (pixel_line_start),
        .pixel_valid             (pixel_valid),
        .pixel_column            (pixel_column),
        .pixel_beyond            (pixel_beyond),
        .pixel_prepared          (pixel_prepared),
        .pixel_roi               (pixel_roi),
        .pixel_fused             (pixel_fused),
        .pixel_frame_end         (pixel_frame_end),
        .pixel_left              (pixel_left),
        .pixel_right             (pixel_right),
        .event_pixel_too_soon    (event_pixel_too_soon),
        .event_line_length       (event_line_length),
        .event_line_blanking     (event_line_blanking),
        .event_short_frame       (event_short_frame),
        .event_long_frame        (event_long_frame),
        .event_map_overrun       (event_map_overrun)
    );

    // ROW SETUP AND PRIOR CACHE (GROUP 1)
    row_setup u_row_setup (
        .clk                      (core_group_clk[1]),
        .rst_n                    (functional_rst_n),
        .cfg                      (cfg),
        .row_pitch                (row_pitch),
        .map_init_done            (map_init_done),
        .prior_busy               (prior_busy),
        .setup_request            (setup_request),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .next_row_new_frame       (next_row_new_frame),
        .next_row                 (next_row),
        .setup_busy               (setup_busy),
        .setup_target_valid       (setup_target_valid),
        .setup_target_new_frame   (setup_target_new_frame),
        .setup_target_row         (setup_target_row),
        .cache_rd_en              (cache_rd_en),
        .cache_rd_addr            (cache_rd_addr),
        .cache_rd_even            (cache_rd_even),
        .cache_rd_odd             (cache_rd_odd),
        .cache_write              (cache_write),
        .cache_write_index        (cache_write_index),
        .cache_write_centre       (cache_write_centre),
        .cache_write_weight       (cache_write_weight),
        .flat_disparity           (flat_disparity),
        .height_factor            (height_factor),
        .precision                (precision),
        .lateral_scale            (lateral_scale),
        .lateral_origin           (lateral_origin),
        .range_cell               (range_cell),
        .row_map                  (row_map),
        .row_with_prior           (row_with_prior)
    );

    row_prior_cache u_row_prior_cache (
        .clk                (core_group_clk[1]),
        .scan_en            (scan_en),
        .write_enable       (cache_write),
        .write_index        (cache_write_index),
        .write_centre       (cache_write_centre),
        .write_weight       (cache_write_weight),
        .read_index         (cache_index),
        .read_centre        (cache_centre),
        .read_weight        (cache_weight)
    );

    // WINDOW CENTRE (GROUP 1)
    window_centre #(
        .WINDOW (WINDOW)
    ) u_window_centre (
        .clk              (core_group_clk[1]),
        .rst_n            (functional_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .cfg              (cfg),
        .pixel_accept     (pixel_accept),
        .pixel_line_start (pixel_line_start),
        .pixel_valid      (pixel_valid),
        .pixel_beyond     (pixel_beyond),
        .pixel_prepared   (pixel_prepared),
        .pixel_roi        (pixel_roi),
        .pixel_fused      (pixel_fused),
        .pixel_frame_end  (pixel_frame_end),
        .flat_disparity   (flat_disparity),
        .lateral_scale    (lateral_scale),
        .lateral_origin   (lateral_origin),
        .row_map          (row_map),
        .row_with_prior   (row_with_prior),
        .cache_index      (cache_index),
        .cache_centre     (cache_centre),
        .cache_weight     (cache_weight),
        .window_valid     (window_valid),
        .window_base      (window_base),
        .window_road      (window_road),
        .window_fuse      (window_fuse),
        .window_frame_end (window_frame_end),
        .window_cell      (window_cell),
        .penalty_weight   (penalty_weight),
        .penalty_linear   (penalty_linear),
        .penalty_constant (penalty_constant)
    );

    // LINE BUFFER, ROTATOR AND LANES (GROUP 0)
    census_line_buffer #(
        .WINDOW (WINDOW)
    ) u_census_line_buffer (
        .clk           (core_group_clk[0]),
        .rst_n         (functional_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .window_valid  (window_valid),
        .window_base   (window_base),
        .pixel_column  (pixel_column),
        .pixel_beyond  (pixel_beyond),
        .pixel_right   (pixel_right),
        .line_a_men    (line_a_men),
        .line_a_wen    (line_a_wen),
        .line_a_addr   (line_a_addr),
        .line_a_din    (line_a_din),
        .line_b_men    (line_b_men),
        .line_b_ren    (line_b_ren),
        .line_b_addr   (line_b_addr),
        .read_valid    (read_valid),
        .read_rotation (read_rotation)
    );

    window_rotator #(
        .WINDOW (WINDOW)
    ) u_window_rotator (
        .clk           (core_group_clk[0]),
        .rst_n         (functional_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .window_valid  (window_valid),
        .pixel_left    (pixel_left),
        .line_b_dout   (line_b_dout),
        .read_valid    (read_valid),
        .read_rotation (read_rotation),
        .lane_distance (lane_distance),
        .lane_valid    (lane_valid)
    );

    // The lanes load the far half in stage 6 and the near half in stage 7. The enable is
    // the stage pair and not a distance valid, because the lanes must take the invalid
    // cost of a window with no bank in range too.
    logic lane_clk;

    clock_gate u_lane_gate (
        .clk       (core_group_clk[0]),
        .enable    (lane_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cost_lane #(
            .LANE (lane)
        ) u_cost_lane (
            .clk              (lane_clk),
            .distance         (lane_distance[lane]),
            .distance_valid   (lane_valid[lane]),
            .penalty_weight   (penalty_weight),
            .penalty_linear   (penalty_linear),
            .penalty_constant (penalty_constant),
            .cost_next        (lane_cost_next[lane]),
            .cost             (lane_cost[lane])
        );

        assert property (@(posedge core_group_clk[0]) lane_cost_read |-> lane_cost[lane] == $past(lane_cost_next[lane]));
    end

    // WINNER AND RESULT (GROUP 1)
    winner_select #(
        .WINDOW (WINDOW)
    ) u_winner_select (
        .clk               (core_group_clk[1]),
        .rst_n             (functional_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .cfg               (cfg),
        .lane_cost         (lane_cost),
        .lane_clock_enable (lane_clock_enable),
        .lane_cost_read    (lane_cost_read),
        .window_valid      (window_valid),
        .window_base       (window_base),
        .window_road       (window_road),
        .window_fuse       (window_fuse),
        .window_frame_end  (window_frame_end),
        .window_cell       (window_cell),
        .winner_valid      (winner_valid),
        .winner_disparity  (winner_disparity),
        .winner_cost       (winner_cost),
        .winner_unique     (winner_unique),
        .winner_accepted   (winner_accepted),
        .winner_road       (winner_road),
        .winner_fuse       (winner_fuse),
        .winner_frame_end  (winner_frame_end),
        .winner_cell       (winner_cell)
    );

    result_output u_result_output (
        .clk              (core_group_clk[1]),
        .rst_n            (functional_rst_n),
        .scan_en          (scan_en),
        .winner_valid     (winner_valid),
        .winner_disparity (winner_disparity),
        .winner_cost      (winner_cost),
        .winner_unique    (winner_unique),
        .winner_accepted  (winner_accepted),
        .winner_road      (winner_road),
        .winner_fuse      (winner_fuse),
        .winner_frame_end (winner_frame_end),
        .winner_cell      (winner_cell),
        .range_cell       (range_cell),
        .result_valid     (result_valid),
        .result_data      (result_data),
        .fuse_valid       (fuse_valid),
        .fuse_cell        (fuse_cell),
        .fuse_dq          (fuse_dq),
        .frame_end        (frame_end)
    );

    // MAP PATH SIGNALS
    logic               fusion_read;
    logic [9:0]         fusion_read_cell;
    logic               fusion_write;
    logic [9:0]         fusion_write_cell;
    logic [63:0]        fusion_write_word;
    logic               fusion_idle;
    logic signed [32:0] fusion_multiply_a;
    logic signed [18:0] fusion_multiply_b;
    logic signed [51:0] product;
    logic               init_write;
    logic [7:0]         init_address;
    logic [63:0]        init_prior_word;
    logic               convert_read;
    logic               convert_write;
    logic [9:0]         convert_cell;
    logic [63:0]        convert_write_word;
    logic               warp_read;
    logic [7:0]         warp_read_address [4];
    logic               warp_write;
    logic [9:0]         warp_write_cell;
    logic [63:0]        warp_write_word;
    logic               stream_read;
    logic [9:0]         stream_read_cell;
    logic               stream_clear;
    logic [9:0]         stream_clear_cell;

    // MAP BANK SIGNALS
    logic               prior_men  [4];
    logic               prior_wen  [4];
    logic               prior_ren  [4];
    logic [7:0]         prior_addr [4];
    logic [63:0]        prior_din  [4];
    logic [63:0]        prior_dout [4];
    logic               current_men  [4];
    logic               current_wen  [4];
    logic               current_ren  [4];
    logic [7:0]         current_addr [4];
    logic [63:0]        current_din  [4];
    logic [63:0]        current_dout [4];
    logic [63:0]        prior_read_word;
    logic [63:0]        current_read_word;

    // FUSION (GROUP 2)
    map_fusion u_map_fusion (
        .clk               (core_group_clk[2]),
        .rst_n             (functional_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .cfg               (cfg),
        .fuse_valid        (fuse_valid),
        .fuse_cell         (fuse_cell),
        .fuse_dq           (fuse_dq),
        .fuse_d0           (flat_disparity),
        .fuse_k            (height_factor),
        .fuse_w            (precision),
        .multiply_a        (fusion_multiply_a),
        .multiply_b        (fusion_multiply_b),
        .product           (product),
        .fusion_read       (fusion_read),
        .fusion_read_cell  (fusion_read_cell),
        .fusion_write      (fusion_write),
        .fusion_write_cell (fusion_write_cell),
        .fusion_write_word (fusion_write_word),
        .current_read_word (current_read_word),
        .fusion_idle       (fusion_idle)
    );

    // FRAME PASS (GROUP 3)
    frame_pass u_frame_pass (
        .clk                (core_group_clk[3]),
        .rst_n              (functional_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .cfg                (cfg),
        .cfg_valid          (cfg_valid),
        .ego                (ego),
        .ego_commit         (ego_commit),
        .frame_end          (frame_end),
        .map_init_done      (map_init_done),
        .prior_busy         (prior_busy),
        .pass_busy          (pass_busy),
        .warp_done          (warp_done),
        .row_pitch          (row_pitch),
        .event_stream_cut   (event_stream_cut),
        .event_no_motion    (event_no_motion),
        .event_pass_skipped (event_pass_skipped),
        .fusion_idle        (fusion_idle),
        .fusion_multiply_a  (fusion_multiply_a),
        .fusion_multiply_b  (fusion_multiply_b),
        .product            (product),
        .map_tvalid         (map_tvalid),
        .map_tready         (map_tready),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .init_write         (init_write),
        .init_address       (init_address),
        .init_prior_word    (init_prior_word),
        .convert_read       (convert_read),
        .convert_write      (convert_write),
        .convert_cell       (convert_cell),
        .convert_write_word (convert_write_word),
        .warp_read          (warp_read),
        .warp_read_address  (warp_read_address),
        .warp_write         (warp_write),
        .warp_write_cell    (warp_write_cell),
        .warp_write_word    (warp_write_word),
        .stream_read        (stream_read),
        .stream_read_cell   (stream_read_cell),
        .stream_clear       (stream_clear),
        .stream_clear_cell  (stream_clear_cell),
        .prior_read_word    (prior_read_word),
        .current_read_word  (current_read_word),
        .current_dout       (current_dout)
    );

    // MAP STORE (GROUP 3)
    map_store u_map_store (
        .clk                (core_group_clk[3]),
        .rst_n              (functional_rst_n),
        .test_mode          (test_mode),
        .cache_rd_en        (cache_rd_en),
        .cache_rd_addr      (cache_rd_addr),
        .cache_rd_even      (cache_rd_even),
        .cache_rd_odd       (cache_rd_odd),
        .prior_read_word    (prior_read_word),
        .current_read_word  (current_read_word),
        .fusion_read        (fusion_read),
        .fusion_read_cell   (fusion_read_cell),
        .fusion_write       (fusion_write),
        .fusion_write_cell  (fusion_write_cell),
        .fusion_write_word  (fusion_write_word),
        .init_write         (init_write),
        .init_address       (init_address),
        .init_prior_word    (init_prior_word),
        .convert_read       (convert_read),
        .convert_write      (convert_write),
        .convert_cell       (convert_cell),
        .convert_write_word (convert_write_word),
        .warp_read          (warp_read),
        .warp_read_address  (warp_read_address),
        .warp_write         (warp_write),
        .warp_write_cell    (warp_write_cell),
        .warp_write_word    (warp_write_word),
        .stream_read        (stream_read),
        .stream_read_cell   (stream_read_cell),
        .stream_clear       (stream_clear),
        .stream_clear_cell  (stream_clear_cell),
        .prior_men          (prior_men),
        .prior_wen          (prior_wen),
        .prior_ren          (prior_ren),
        .prior_addr         (prior_addr),
        .prior_din          (prior_din),
        .prior_dout         (prior_dout),
        .current_men        (current_men),
        .current_wen        (current_wen),
        .current_ren        (current_ren),
        .current_addr       (current_addr),
        .current_din        (current_din),
        .current_dout       (current_dout)
    );

    // MEMORY BIST
    localparam int COLLARS = 16;

    logic               collar_clock_enable;
    logic               bist_enable;
    logic               bist_port;
    logic               bist_read;
    logic               bist_write;
    logic [7:0]         bist_address;
    logic               bist_data_even;
    logic               bist_data_odd;
    logic [COLLARS-1:0] collar_mismatch;

    mbist_controller #(
        .COLLARS (COLLARS)
    ) u_mbist_controller (
        .clk                 (core_group_clk[2]),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .mbist_en_sync       (mbist_en_sync),
        .bist_hold           (bist_hold),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail),
        .collar_clock_enable (collar_clock_enable),
        .bist_enable         (bist_enable),
        .bist_port           (bist_port),
        .bist_read           (bist_read),
        .bist_write          (bist_write),
        .bist_address        (bist_address),
        .bist_data_even      (bist_data_even),
        .bist_data_odd       (bist_data_odd),
        .collar_mismatch     (collar_mismatch)
    );

    // LINE BANKS AND THEIR COLLARS (GROUP 0)
    logic                 line_bist_en   [8];
    logic [1:0]           line_bist_men  [8];
    logic [1:0]           line_bist_wen  [8];
    logic [1:0]           line_bist_ren  [8];
    logic [1:0][7:0]      line_bist_addr [8];
    logic [1:0][31:0]     line_bist_din  [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_line
        mbist_collar #(
            .WIDTH (32),
            .PORTS (2)
        ) u_line_collar (
            .clk            (core_group_clk[0]),
            .rst_n          (core_reset_n),
            .scan_en        (scan_en),
            .test_mode      (test_mode),
            .clock_enable   (collar_clock_enable),
            .bist_enable    (bist_enable),
            .bist_port      (bist_port),
            .bist_read      (bist_read),
            .bist_write     (bist_write),
            .bist_address   (bist_address),
            .bist_data_even (bist_data_even),
            .bist_data_odd  (bist_data_odd),
            .mismatch       (collar_mismatch[bank]),
            .bist_en        (line_bist_en[bank]),
            .bist_men       (line_bist_men[bank]),
            .bist_wen       (line_bist_wen[bank]),
            .bist_ren       (line_bist_ren[bank]),
            .bist_addr      (line_bist_addr[bank]),
            .bist_din       (line_bist_din[bank]),
            .dout           ({line_b_dout[bank], line_a_dout[bank]})
        );
    end


    sram_2p_256x32 u_line_bank0 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[0]),
        .a_wen       (line_a_wen[0]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[0]),
        .a_din       (line_a_din[0]),
        .a_dout      (line_a_dout[0]),
        .b_men       (line_b_men[0]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[0]),
        .b_addr      (line_b_addr[0]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[0]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[0]),
        .a_bist_men  (line_bist_men[0][0]),
        .a_bist_wen  (line_bist_wen[0][0]),
        .a_bist_ren  (line_bist_ren[0][0]),
        .a_bist_addr (line_bist_addr[0][0]),
        .a_bist_din  (line_bist_din[0][0]),
        .b_bist_men  (line_bist_men[0][1]),
        .b_bist_wen  (line_bist_wen[0][1]),
        .b_bist_ren  (line_bist_ren[0][1]),
        .b_bist_addr (line_bist_addr[0][1]),
        .b_bist_din  (line_bist_din[0][1])
    );

    sram_2p_256x32 u_line_bank1 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[1]),
        .a_wen       (line_a_wen[1]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[1]),
        .a_din       (line_a_din[1]),
        .a_dout      (line_a_dout[1]),
        .b_men       (line_b_men[1]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[1]),
        .b_addr      (line_b_addr[1]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[1]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[1]),
        .a_bist_men  (line_bist_men[1][0]),
        .a_bist_wen  (line_bist_wen[1][0]),
        .a_bist_ren  (line_bist_ren[1][0]),
        .a_bist_addr (line_bist_addr[1][0]),
        .a_bist_din  (line_bist_din[1][0]),
        .b_bist_men  (line_bist_men[1][1]),
        .b_bist_wen  (line_bist_wen[1][1]),
        .b_bist_ren  (line_bist_ren[1][1]),
        .b_bist_addr (line_bist_addr[1][1]),
        .b_bist_din  (line_bist_din[1][1])
    );

    sram_2p_256x32 u_line_bank2 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[2]),
        .a_wen       (line_a_wen[2]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[2]),
        .a_din       (line_a_din[2]),
        .a_dout      (line_a_dout[2]),
        .b_men       (line_b_men[2]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[2]),
        .b_addr      (line_b_addr[2]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[2]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[2]),
        .a_bist_men  (line_bist_men[2][0]),
        .a_bist_wen  (line_bist_wen[2][0]),
        .a_bist_ren  (line_bist_ren[2][0]),
        .a_bist_addr (line_bist_addr[2][0]),
        .a_bist_din  (line_bist_din[2][0]),
        .b_bist_men  (line_bist_men[2][1]),
        .b_bist_wen  (line_bist_wen[2][1]),
        .b_bist_ren  (line_bist_ren[2][1]),
        .b_bist_addr (line_bist_addr[2][1]),
        .b_bist_din  (line_bist_din[2][1])
    );

    sram_2p_256x32 u_line_bank3 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[3]),
        .a_wen       (line_a_wen[3]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[3]),
        .a_din       (line_a_din[3]),
        .a_dout      (line_a_dout[3]),
        .b_men       (line_b_men[3]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[3]),
        .b_addr      (line_b_addr[3]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[3]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[3]),
        .a_bist_men  (line_bist_men[3][0]),
        .a_bist_wen  (line_bist_wen[3][0]),
        .a_bist_ren  (line_bist_ren[3][0]),
        .a_bist_addr (line_bist_addr[3][0]),
        .a_bist_din  (line_bist_din[3][0]),
        .b_bist_men  (line_bist_men[3][1]),
        .b_bist_wen  (line_bist_wen[3][1]),
        .b_bist_ren  (line_bist_ren[3][1]),
        .b_bist_addr (line_bist_addr[3][1]),
        .b_bist_din  (line_bist_din[3][1])
    );

    sram_2p_256x32 u_line_bank4 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[4]),
        .a_wen       (line_a_wen[4]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[4]),
        .a_din       (line_a_din[4]),
        .a_dout      (line_a_dout[4]),
        .b_men       (line_b_men[4]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[4]),
        .b_addr      (line_b_addr[4]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[4]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[4]),
        .a_bist_men  (line_bist_men[4][0]),
        .a_bist_wen  (line_bist_wen[4][0]),
        .a_bist_ren  (line_bist_ren[4][0]),
        .a_bist_addr (line_bist_addr[4][0]),
        .a_bist_din  (line_bist_din[4][0]),
        .b_bist_men  (line_bist_men[4][1]),
        .b_bist_wen  (line_bist_wen[4][1]),
        .b_bist_ren  (line_bist_ren[4][1]),
        .b_bist_addr (line_bist_addr[4][1]),
        .b_bist_din  (line_bist_din[4][1])
    );

    sram_2p_256x32 u_line_bank5 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[5]),
        .a_wen       (line_a_wen[5]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[5]),
        .a_din       (line_a_din[5]),
        .a_dout      (line_a_dout[5]),
        .b_men       (line_b_men[5]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[5]),
        .b_addr      (line_b_addr[5]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[5]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[5]),
        .a_bist_men  (line_bist_men[5][0]),
        .a_bist_wen  (line_bist_wen[5][0]),
        .a_bist_ren  (line_bist_ren[5][0]),
        .a_bist_addr (line_bist_addr[5][0]),
        .a_bist_din  (line_bist_din[5][0]),
        .b_bist_men  (line_bist_men[5][1]),
        .b_bist_wen  (line_bist_wen[5][1]),
        .b_bist_ren  (line_bist_ren[5][1]),
        .b_bist_addr (line_bist_addr[5][1]),
        .b_bist_din  (line_bist_din[5][1])
    );

    sram_2p_256x32 u_line_bank6 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[6]),
        .a_wen       (line_a_wen[6]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[6]),
        .a_din       (line_a_din[6]),
        .a_dout      (line_a_dout[6]),
        .b_men       (line_b_men[6]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[6]),
        .b_addr      (line_b_addr[6]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[6]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[6]),
        .a_bist_men  (line_bist_men[6][0]),
        .a_bist_wen  (line_bist_wen[6][0]),
        .a_bist_ren  (line_bist_ren[6][0]),
        .a_bist_addr (line_bist_addr[6][0]),
        .a_bist_din  (line_bist_din[6][0]),
        .b_bist_men  (line_bist_men[6][1]),
        .b_bist_wen  (line_bist_wen[6][1]),
        .b_bist_ren  (line_bist_ren[6][1]),
        .b_bist_addr (line_bist_addr[6][1]),
        .b_bist_din  (line_bist_din[6][1])
    );

    sram_2p_256x32 u_line_bank7 (
        .clk         (core_group_clk[0]),
        .test_mode   (test_mode),
        .a_men       (line_a_men[7]),
        .a_wen       (line_a_wen[7]),
        .a_ren       (1'b0),
        .a_addr      (line_a_addr[7]),
        .a_din       (line_a_din[7]),
        .a_dout      (line_a_dout[7]),
        .b_men       (line_b_men[7]),
        .b_wen       (1'b0),
        .b_ren       (line_b_ren[7]),
        .b_addr      (line_b_addr[7]),
        .b_din       (32'd0),
        .b_dout      (line_b_dout[7]),
        .scan_en     (scan_en),
        .bist_en     (line_bist_en[7]),
        .a_bist_men  (line_bist_men[7][0]),
        .a_bist_wen  (line_bist_wen[7][0]),
        .a_bist_ren  (line_bist_ren[7][0]),
        .a_bist_addr (line_bist_addr[7][0]),
        .a_bist_din  (line_bist_din[7][0]),
        .b_bist_men  (line_bist_men[7][1]),
        .b_bist_wen  (line_bist_wen[7][1]),
        .b_bist_ren  (line_bist_ren[7][1]),
        .b_bist_addr (line_bist_addr[7][1]),
        .b_bist_din  (line_bist_din[7][1])
    );

    // MAP BANKS AND THEIR COLLARS (GROUP 3)
    logic                 map_bist_en   [8];
    logic [0:0]           map_bist_men  [8];
    logic [0:0]           map_bist_wen  [8];
    logic [0:0]           map_bist_ren  [8];
    logic [0:0][7:0]      map_bist_addr [8];
    logic [0:0][63:0]     map_bist_din  [8];
    logic [63:0]          map_dout      [8];

    for (genvar bank = 0; bank < 4; bank++) begin : g_map_dout
        assign map_dout[bank]     = prior_dout[bank];
        assign map_dout[bank + 4] = current_dout[bank];
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_map
        mbist_collar #(
            .WIDTH (64),
            .PORTS (1)
        ) u_map_collar (
            .clk            (core_group_clk[3]),
            .rst_n          (core_reset_n),
            .scan_en        (scan_en),
            .test_mode      (test_mode),
            .clock_enable   (collar_clock_enable),
            .bist_enable    (bist_enable),
            .bist_port      (bist_port),
            .bist_read      (bist_read),
            .bist_write     (bist_write),
            .bist_address   (bist_address),
            .bist_data_even (bist_data_even),
            .bist_data_odd  (bist_data_odd),
            .mismatch       (collar_mismatch[8 + bank]),
            .bist_en        (map_bist_en[bank]),
            .bist_men       (map_bist_men[bank]),
            .bist_wen       (map_bist_wen[bank]),
            .bist_ren       (map_bist_ren[bank]),
            .bist_addr      (map_bist_addr[bank]),
            .bist_din       (map_bist_din[bank]),
            .dout           (map_dout[bank])
        );
    end

    sram_1p_256x64 u_prior_bank0 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (prior_men[0]),
        .wen       (prior_wen[0]),
        .ren       (prior_ren[0]),
        .addr      (prior_addr[0]),
        .din       (prior_din[0]),
        .dout      (prior_dout[0]),
        .bist_en   (map_bist_en[0]),
        .bist_men  (map_bist_men[0][0]),
        .bist_wen  (map_bist_wen[0][0]),
        .bist_ren  (map_bist_ren[0][0]),
        .bist_addr (map_bist_addr[0][0]),
        .bist_din  (map_bist_din[0][0])
    );

    sram_1p_256x64 u_prior_bank1 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (prior_men[1]),
        .wen       (prior_wen[1]),
        .ren       (prior_ren[1]),
        .addr      (prior_addr[1]),
        .din       (prior_din[1]),
        .dout      (prior_dout[1]),
        .bist_en   (map_bist_en[1]),
        .bist_men  (map_bist_men[1][0]),
        .bist_wen  (map_bist_wen[1][0]),
        .bist_ren  (map_bist_ren[1][0]),
        .bist_addr (map_bist_addr[1][0]),
        .bist_din  (map_bist_din[1][0])
    );

    sram_1p_256x64 u_prior_bank2 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (prior_men[2]),
        .wen       (prior_wen[2]),
        .ren       (prior_ren[2]),
        .addr      (prior_addr[2]),
        .din       (prior_din[2]),
        .dout      (prior_dout[2]),
        .bist_en   (map_bist_en[2]),
        .bist_men  (map_bist_men[2][0]),
        .bist_wen  (map_bist_wen[2][0]),
        .bist_ren  (map_bist_ren[2][0]),
        .bist_addr (map_bist_addr[2][0]),
        .bist_din  (map_bist_din[2][0])
    );

    sram_1p_256x64 u_prior_bank3 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (prior_men[3]),
        .wen       (prior_wen[3]),
        .ren       (prior_ren[3]),
        .addr      (prior_addr[3]),
        .din       (prior_din[3]),
        .dout      (prior_dout[3]),
        .bist_en   (map_bist_en[3]),
        .bist_men  (map_bist_men[3][0]),
        .bist_wen  (map_bist_wen[3][0]),
        .bist_ren  (map_bist_ren[3][0]),
        .bist_addr (map_bist_addr[3][0]),
        .bist_din  (map_bist_din[3][0])
    );

    sram_1p_256x64 u_current_bank0 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (current_men[0]),
        .wen       (current_wen[0]),
        .ren       (current_ren[0]),
        .addr      (current_addr[0]),
        .din       (current_din[0]),
        .dout      (current_dout[0]),
        .bist_en   (map_bist_en[4]),
        .bist_men  (map_bist_men[4][0]),
        .bist_wen  (map_bist_wen[4][0]),
        .bist_ren  (map_bist_ren[4][0]),
        .bist_addr (map_bist_addr[4][0]),
        .bist_din  (map_bist_din[4][0])
    );

    sram_1p_256x64 u_current_bank1 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (current_men[1]),
        .wen       (current_wen[1]),
        .ren       (current_ren[1]),
        .addr      (current_addr[1]),
        .din       (current_din[1]),
        .dout      (current_dout[1]),
        .bist_en   (map_bist_en[5]),
        .bist_men  (map_bist_men[5][0]),
        .bist_wen  (map_bist_wen[5][0]),
        .bist_ren  (map_bist_ren[5][0]),
        .bist_addr (map_bist_addr[5][0]),
        .bist_din  (map_bist_din[5][0])
    );

    sram_1p_256x64 u_current_bank2 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (current_men[2]),
        .wen       (current_wen[2]),
        .ren       (current_ren[2]),
        .addr      (current_addr[2]),
        .din       (current_din[2]),
        .dout      (current_dout[2]),
        .bist_en   (map_bist_en[6]),
        .bist_men  (map_bist_men[6][0]),
        .bist_wen  (map_bist_wen[6][0]),
        .bist_ren  (map_bist_ren[6][0]),
        .bist_addr (map_bist_addr[6][0]),
        .bist_din  (map_bist_din[6][0])
    );

    sram_1p_256x64 u_current_bank3 (
        .clk       (core_group_clk[3]),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (current_men[3]),
        .wen       (current_wen[3]),
        .ren       (current_ren[3]),
        .addr      (current_addr[3]),
        .din       (current_din[3]),
        .dout      (current_dout[3]),
        .bist_en   (map_bist_en[7]),
        .bist_men  (map_bist_men[7][0]),
        .bist_wen  (map_bist_wen[7][0]),
        .bist_ren  (map_bist_ren[7][0]),
        .bist_addr (map_bist_addr[7][0]),
        .bist_din  (map_bist_din[7][0])
    );

    // SCAN
    // Chains are stitched by the flow after placement; until then the outputs stay low.
    assign scan_out = '0;

endmodule
