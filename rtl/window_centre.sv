// Lateral cell, search window base and penalty operands of each pixel.
module window_centre
    import road_refiner_pkg::*;
#(
    parameter int WINDOW = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  config_t            cfg,

    // PIXEL IN ITS SAMPLING CYCLE
    input  logic               pixel_accept,
    input  logic               pixel_line_start,

    // PIXEL
    input  logic               pixel_valid,
    input  logic               pixel_beyond,
    input  logic               pixel_prepared,
    input  logic               pixel_roi,
    input  logic               pixel_fused,
    input  logic               pixel_frame_end,

    // ROW FACTORS
    input  logic [11:0]        flat_disparity,
    input  logic [19:0]        lateral_scale,
    input  logic [31:0]        lateral_origin,
    input  logic               row_map,
    input  logic               row_with_prior,

    // ROW PRIOR CACHE
    output logic [3:0]         cache_index,
    input  logic [11:0]        cache_centre,
    input  logic [15:0]        cache_weight,

    // WINDOW
    output logic               window_valid,
    output logic [7:0]         window_base,
    output logic               window_road,
    output logic               window_fuse,
    output logic               window_frame_end,
    output logic [3:0]         window_cell,

    // PENALTY OPERANDS, FAR HALF THEN NEAR HALF
    output logic [15:0]        penalty_weight,     // W
    output logic signed [24:0] penalty_linear,     // W x offset
    output logic [26:0]        penalty_constant    // (W x offset^2) >> 5
);

    localparam int LANES         = WINDOW / 2;
    localparam int HALF_SPAN     = 16 * LANES;     // 1/16 px between the two halves
    localparam int LAST_BASE     = 256 - WINDOW;
    localparam int OFFSET_WIDTH  = $clog2(HALF_SPAN) + 1;

    // LATERAL POSITION
    // x = (u - CENTRE_COLUMN) * s is kept as a running sum along the row.
    logic signed [31:0] lateral;
    logic               lateral_clk;

    clock_gate u_lateral_gate (
        .clk       (clk),
        .enable    (pixel_accept),
        .scan_en   (scan_en),
        .gated_clk (lateral_clk)
    );

    always_ff @(posedge lateral_clk or negedge rst_n) begin
        if (!rst_n) begin
            lateral <= '0;
        end else begin
            lateral <= pixel_line_start ? lateral_origin : lateral + 32'(lateral_scale);
        end
    end

    // CELL AND CENTRE
    logic                           in_cell;
    logic [3:0]                     lateral_cell;
    logic                           use_prior;
    logic [11:0]                    centre;
    logic [15:0]                    weight;
    logic [7:0]                     coarse;
    logic [7:0]                     base;
    logic signed [OFFSET_WIDTH-1:0] offset;

    assign in_cell      = (lateral[31:19] == '0) | (lateral[31:19] == '1);
    assign lateral_cell = {~lateral[19], lateral[18:16]};
    assign cache_index  = lateral_cell;
    assign use_prior    = pixel_prepared & row_with_prior & row_map & ~pixel_beyond & in_cell;
    assign centre       = use_prior ? cache_centre : flat_disparity;
    assign weight       = (use_prior & cfg.prior_enable) ? cache_weight : 16'd0;
    assign coarse       = centre[11:4];

    always_comb begin
        if (coarse < 8'(LANES)) begin
            base = 8'd0;
        end else if (coarse - 8'(LANES) > 8'(LAST_BASE)) begin
            base = 8'(LAST_BASE);
        end else begin
            base = coarse - 8'(LANES);
        end
    end

    // Offset of the far half's first candidate from the centre, in 1/16 px.
    assign offset = OFFSET_WIDTH'(signed'({1'b0, centre}) - signed'({1'b0, base, 4'd0}) - 13'(HALF_SPAN));

    // WINDOW REGISTERS
    logic                           window_stage3;
    logic                           window_stage4;
    logic                           window_stage5;
    logic                           window_stage6;
    logic [15:0]                    window_weight;
    logic signed [OFFSET_WIDTH-1:0] window_offset;
    logic                           window_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid  <= 1'b0;
            window_stage3 <= 1'b0;
            window_stage4 <= 1'b0;
            window_stage5 <= 1'b0;
            window_stage6 <= 1'b0;
        end else begin
            window_valid  <= pixel_valid;
            window_stage3 <= window_valid;
            window_stage4 <= window_stage3;
            window_stage5 <= window_stage4;
            window_stage6 <= window_stage5;
        end
    end

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (pixel_valid),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_road      <= 1'b0;
            window_fuse      <= 1'b0;
            window_frame_end <= 1'b0;
            window_cell      <= 4'd0;
        end else begin
            window_road      <= use_prior & pixel_roi;
            window_fuse      <= use_prior & pixel_roi & pixel_fused;
            window_frame_end <= pixel_frame_end;
            window_cell      <= lateral_cell;
        end
    end

    always_ff @(posedge window_clk) begin
        window_base   <= base;
        window_weight <= weight;
        window_offset <= offset;
    end

    // PENALTY OPERANDS
    // One multiplier forms W x offset and then (W x offset) x offset, one cycle
    // each; pixels two cycles apart never overlap on it.
    logic [15:0]                    held_weight;
    logic signed [OFFSET_WIDTH-1:0] held_offset;
    logic signed [23:0]             linear_far;
    logic signed [24:0]             multiplicand;
    logic signed [32:0]             product;
    logic                           held_clk;
    logic                           linear_clk;

    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (window_stage3),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_weight <= window_weight;
        held_offset <= window_offset;
    end

    assign multiplicand = window_stage5 ? 25'(linear_far) : signed'({9'd0, held_weight});
    assign product      = multiplicand * held_offset;

    // W x offset is formed in stage 4 and read in stage 5 alone.
    clock_gate u_linear_gate (
        .clk       (clk),
        .enable    (window_stage4),
        .scan_en   (scan_en),
        .gated_clk (linear_clk)
    );

    always_ff @(posedge linear_clk) begin
        linear_far <= product[23:0];
    end

    // The near half's offset is larger by HALF_SPAN = 16 LANES, so its operands follow from
    // the far half's: W o0 = W o1 + 16 LANES W and (W o0^2) >> 5 = ((W o1^2) >> 5)
    // + LANES W o1 + 8 LANES^2 W, exactly, as the added terms are multiples of 32.
    logic [26:0] constant_near;
    logic        weight_clk;
    logic        operand_clk;

    assign constant_near = 27'(signed'({2'd0, penalty_constant})
                         + 29'(penalty_linear) * 29'(LANES)
                         + signed'({13'd0, penalty_weight}) * 29'(8 * LANES * LANES));

    // The weight must not load again in stage 6, where held_weight may already belong
    // to the next pixel, so it has a gate of its own.
    clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (window_stage5),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (window_stage5 | window_stage6),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge weight_clk) begin
        penalty_weight <= held_weight;
    end

    always_ff @(posedge operand_clk) begin
        if (window_stage5) begin
            penalty_linear   <= 25'(linear_far);
            penalty_constant <= 27'(product >>> 5);
        end else begin
            penalty_linear   <= penalty_linear + signed'({9'd0, penalty_weight}) * 25'(HALF_SPAN);
            penalty_constant <= constant_near;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (test_mode) window_stage5 |-> linear_far == $past(product[23:0]));

endmodule
