// Census port registers, raster counting and the frame and row rules of the pixel path.
module census_input
    import road_refiner_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  config_t     cfg,

    // CENSUS PORT
    input  logic        census_valid,
    input  logic        census_line_start,
    input  logic        census_frame_start,
    input  logic [31:0] census_left,
    input  logic [31:0] census_right,

    // MAP PART
    input  logic        map_init_done,
    input  logic        prior_busy,
    input  logic        pass_busy,
    input  logic        warp_done,

    // ROW SETUP
    input  logic        setup_busy,
    input  logic        setup_target_valid,
    input  logic        setup_target_new_frame,
    input  logic [10:0] setup_target_row,
    output logic        setup_request,
    output logic        next_row_new_frame,
    output logic [10:0] next_row,

    // PIXEL IN ITS SAMPLING CYCLE
    output logic        pixel_accept,
    output logic        pixel_line_start,

    // PIXEL
    output logic        pixel_valid,
    output logic [10:0] pixel_column,
    output logic        pixel_beyond,
    output logic        pixel_prepared,
    output logic        pixel_roi,
    output logic        pixel_fused,
    output logic        pixel_frame_end,
    output logic [31:0] pixel_left,
    output logic [31:0] pixel_right,

    // STATUS EVENTS
    output logic        event_pixel_too_soon,
    output logic        event_line_length,
    output logic        event_line_blanking,
    output logic        event_short_frame,
    output logic        event_long_frame,
    output logic        event_map_overrun
);

    localparam logic [10:0] LAST_COUNT = '1;

    // PORT REGISTERS
    logic        port_valid;
    logic        port_previous;
    logic        port_line_start;
    logic        port_frame_start;
    logic [31:0] port_left;
    logic [31:0] port_right;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid       <= 1'b0;
            port_previous    <= 1'b0;
            port_line_start  <= 1'b0;
            port_frame_start <= 1'b0;
        end else begin
            port_valid       <= census_valid;
            port_previous    <= port_valid;
            port_line_start  <= census_line_start;
            port_frame_start <= census_frame_start;
        end
    end

    // The words are read only under accept, which needs port_valid, loaded from the
    // same pin at the same edge.
    logic port_clk;

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (census_valid),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_left  <= census_left;
        port_right <= census_right;
    end

    // ACCEPTANCE
    logic accept;
    logic too_soon;
    logic frame_start;
    logic line_start;

    assign accept      = port_valid & ~port_previous;
    assign too_soon    = port_valid & port_previous;
    assign frame_start = accept & port_frame_start;
    assign line_start  = accept & (port_line_start | port_frame_start);

    assign pixel_accept     = accept;
    assign pixel_line_start = line_start;

    // RASTER STATE
    logic [10:0] column;
    logic [10:0] row;
    logic        in_frame;
    logic        seen_frame;
    logic        row_eligible;
    logic        prepared;
    logic        fresh;
    logic        fused;
    logic        pass_pending;
    logic        init_done_previous;

    // COUNTING
    logic [10:0] column_next;
    logic [10:0] row_next;
    logic        beyond;
    logic        last_pixel;
    logic        frame_end_normal;
    logic        in_frame_next;
    logic        row_eligible_next;

    assign column_next = line_start ? 11'd0 : (column == LAST_COUNT) ? column : column + 11'd1;

    always_comb begin
        row_next = row;
        if (frame_start) begin
            row_next = 11'd0;
        end else if (line_start && row != LAST_COUNT) begin
            row_next = row + 11'd1;
        end
    end

    assign beyond            = column_next >= cfg.frame_width;
    assign last_pixel        = accept & (column_next == cfg.frame_width - 11'd1);
    assign frame_end_normal  = in_frame & last_pixel & (row_next == cfg.frame_height - 11'd1);
    assign in_frame_next     = frame_start | (in_frame & ~frame_end_normal);
    assign row_eligible_next = line_start ? (in_frame_next & (row_next < cfg.frame_height)) : row_eligible;

    // ROW SETUP REQUESTS
    // Row 0 is set up again after the initialisation and after a warp, but only
    // outside a frame.
    logic init_rise;
    logic request_now;
    logic blanking;

    assign init_rise   = map_init_done & ~init_done_previous;
    assign request_now = last_pixel | (~in_frame & (init_rise | warp_done));
    assign blanking    = line_start & (setup_busy | request_now);

    // PREPARED ROW
    // A frame start inside a frame finds factors made for another frame, even when
    // they were made for row 0, so its row is unprepared.
    logic target_matches;
    logic prepared_next;

    always_comb begin
        if (frame_start) begin
            target_matches = ~in_frame & setup_target_new_frame;
        end else begin
            target_matches = in_frame & ~setup_target_new_frame & (setup_target_row == row_next);
        end
    end

    assign prepared_next = line_start ? (~blanking & setup_target_valid & target_matches) : prepared;

    // FUSED FRAME
    // A frame is fresh if it started with no convert or warp running or about to run,
    // and no warp finished after its start. A start in the cycle of the warp end counts
    // as after it, as for the row 0 setup that the warp end requests.
    logic fresh_next;
    logic decision;
    logic fuse_ready;
    logic fused_next;
    logic frame_end_now;

    assign fresh_next = frame_start ? (~in_frame & ~(prior_busy & ~warp_done & map_init_done) & ~pass_pending)
                                    : (fresh & ~warp_done);
    assign decision   = line_start & row_eligible_next & (row_next == cfg.roi_first_row);
    assign fuse_ready = cfg.fuse_enable & map_init_done & fresh_next;

    always_comb begin
        fused_next = fused;
        if (decision) begin
            fused_next = fuse_ready & ~pass_busy;
        end else if (frame_start) begin
            fused_next = 1'b0;
        end
    end

    assign frame_end_now = frame_end_normal | (frame_start & in_frame);

    // REGION OF INTEREST
    logic roi_row;
    logic roi_column;

    assign roi_row    = (row_next >= cfg.roi_first_row) & (row_next <= cfg.roi_last_row);
    assign roi_column = (column_next >= cfg.roi_first_column) & (column_next <= cfg.roi_last_column);

    // ACCEPT CLOCK
    // Raster state, pixel registers and the next row all load on accept alone.
    logic accept_clk;

    clock_gate u_accept_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (accept_clk)
    );

    // STATE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh              <= 1'b0;
            pass_pending       <= 1'b0;
            init_done_previous <= 1'b0;
        end else begin
            init_done_previous <= map_init_done;
            fresh              <= fresh_next;
            if (prior_busy) begin
                pass_pending <= 1'b0;
            end else if (frame_end_now) begin
                pass_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge accept_clk or negedge rst_n) begin
        if (!rst_n) begin
            column       <= LAST_COUNT;
            row          <= LAST_COUNT;
            in_frame     <= 1'b0;
            seen_frame   <= 1'b0;
            row_eligible <= 1'b0;
            prepared     <= 1'b0;
            fused        <= 1'b0;
        end else begin
            column       <= column_next;
            row          <= row_next;
            in_frame     <= in_frame_next;
            seen_frame   <= seen_frame | frame_start;
            row_eligible <= row_eligible_next;
            prepared     <= prepared_next;
            fused        <= fused_next;
        end
    end

    // PIXEL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= accept;
        end
    end

    always_ff @(posedge accept_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_beyond    <= 1'b1;
            pixel_prepared  <= 1'b0;
            pixel_roi       <= 1'b0;
            pixel_fused     <= 1'b0;
            pixel_frame_end <= 1'b0;
        end else begin
            pixel_beyond    <= beyond;
            pixel_prepared  <= prepared_next;
            pixel_roi       <= row_eligible_next & roi_row & roi_column;
            pixel_fused     <= fused_next;
            pixel_frame_end <= frame_end_now;
        end
    end

    always_ff @(posedge accept_clk) begin
        pixel_left  <= port_left;
        pixel_right <= port_right;
    end

    assign pixel_column = column;

    // SETUP REQUEST REGISTERS
    // The target follows the raster, so a request that waits for a running setup
    // prepares the row that comes next when it starts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_request <= 1'b0;
        end else begin
            setup_request <= request_now;
        end
    end

    always_ff @(posedge accept_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_row_new_frame <= 1'b1;
            next_row           <= 11'd0;
        end else begin
            next_row_new_frame <= ~in_frame_next;
            next_row           <= in_frame_next ? row_next + 11'd1 : 11'd0;
        end
    end

    // EVENT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pixel_too_soon <= 1'b0;
            event_line_length    <= 1'b0;
            event_line_blanking  <= 1'b0;
            event_short_frame    <= 1'b0;
            event_long_frame     <= 1'b0;
            event_map_overrun    <= 1'b0;
        end else begin
            event_pixel_too_soon <= too_soon;
            event_line_length    <= (line_start & (column < cfg.frame_width - 11'd1)) | (accept & beyond);
            event_line_blanking  <= blanking;
            event_short_frame    <= frame_start & in_frame;
            event_long_frame     <= line_start & ~frame_start & seen_frame & ~row_eligible_next;
            event_map_overrun    <= decision & fuse_ready & pass_busy;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (test_mode) accept |-> port_left == $past(census_left) && port_right == $past(census_right));

endmodule
