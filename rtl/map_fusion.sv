// Read-add-write of accepted road measurements into the current map set.
module map_fusion
    import road_refiner_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  config_t            cfg,

    // MEASUREMENTS
    input  logic               fuse_valid,
    input  logic [9:0]         fuse_cell,
    input  logic [9:0]         fuse_dq,           // u8.2
    input  logic [11:0]        fuse_d0,           // u8.4
    input  logic [19:0]        fuse_k,            // u4.16
    input  logic [31:0]        fuse_w,            // u22.10

    // SHARED MULTIPLIER
    output logic signed [32:0] multiply_a,
    output logic signed [18:0] multiply_b,
    input  logic signed [51:0] product,

    // CURRENT SET
    output logic               fusion_read,
    output logic [9:0]         fusion_read_cell,
    output logic               fusion_write,
    output logic [9:0]         fusion_write_cell,
    output logic [63:0]        fusion_write_word,
    input  logic [63:0]        current_read_word,

    output logic               fusion_idle
);

    // PHASE
    logic phase_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_odd <= 1'b0;
        end else begin
            phase_odd <= ~phase_odd;
        end
    end

    // INPUT STAGE
    logic               input_first;
    logic               input_second;
    logic               input_late;
    logic [9:0]         input_cell;
    logic signed [12:0] input_offset;          // 4 dq - d0, u.4 pixels
    logic [19:0]        input_k;
    logic [31:0]        input_w;

    logic               input_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_first  <= 1'b0;
            input_second <= 1'b0;
            input_late   <= 1'b0;
        end else begin
            input_first  <= fuse_valid;
            input_second <= input_first;
            input_late   <= input_first & phase_odd;
        end
    end

    clock_gate u_input_gate (
        .clk       (clk),
        .enable    (fuse_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_cell   <= '0;
            input_offset <= '0;
            input_k      <= '0;
            input_w      <= '0;
        end else begin
            input_cell   <= fuse_cell;
            input_offset <= $signed({1'b0, fuse_dq, 2'b00}) - $signed({1'b0, fuse_d0});
            input_k      <= fuse_k;
            input_w      <= fuse_w;
        end
    end

    // HEIGHT AND GATE
    // The first cycle forms hs = ((4 dq - d0) k) >> 8 and the second w hs, both
    // on the pass multiplier, which is free whenever a frame is fused.
    logic signed [24:0] height;                // s3.12 m, before the gate
    logic               height_passes;
    logic signed [24:0] height_gate;

    assign height        = product[32:8];
    assign height_gate   = 25'(cfg.height_gate);
    assign height_passes = (height <= height_gate) && (height >= -height_gate);

    assign multiply_a = input_second ? $signed({1'b0, input_w}) : $signed(33'(input_k));
    assign multiply_b = input_second ? 19'($signed(height[16:0])) : 19'(input_offset);

    // CELL READ
    // A measurement reads on the first even cycle after its input stage.
    assign fusion_read      = (input_first & ~phase_odd) | (input_second & input_late);
    assign fusion_read_cell = input_cell;

    // MEASUREMENT STAGE
    logic               measure_valid;
    logic               measure_waited;
    logic [9:0]         measure_cell;
    logic [31:0]        measure_w;
    logic signed [33:0] weighted_hold;         // w hs >> 15, s24.7
    logic signed [33:0] weighted_height;
    logic               measure_clk;
    logic               wait_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_valid  <= 1'b0;
            measure_waited <= 1'b0;
        end else if (input_second) begin
            measure_valid  <= height_passes;
            measure_waited <= 1'b0;
        end else if (measure_valid && phase_odd) begin
            measure_waited <= 1'b1;
        end else begin
            measure_valid <= 1'b0;
        end
    end

    clock_gate u_measure_gate (
        .clk       (clk),
        .enable    (input_second),
        .scan_en   (scan_en),
        .gated_clk (measure_clk)
    );

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_cell <= '0;
            measure_w    <= '0;
        end else begin
            measure_cell <= input_cell;
            measure_w    <= input_w;
        end
    end

    // A measurement that meets an odd cycle keeps its product for the add.
    clock_gate u_wait_gate (
        .clk       (clk),
        .enable    (measure_valid & phase_odd & ~input_second),
        .scan_en   (scan_en),
        .gated_clk (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge rst_n) begin
        if (!rst_n) begin
            weighted_hold <= '0;
        end else begin
            weighted_hold <= product[48:15];
        end
    end

    assign weighted_height = measure_waited ? weighted_hold : product[48:15];

    // ADD
    logic               add_now;
    logic [63:0]        sum_word;
    logic [9:0]         sum_cell;
    logic               sum_pending;
    logic               sum_fresh;
    logic               forward;
    logic [63:0]        old_word;
    logic [32:0]        new_precision;
    logic signed [34:0] new_height_sum;
    logic               overflow;
    logic               sum_clk;

    assign add_now        = measure_valid & ~phase_odd;
    assign forward        = sum_fresh && (sum_cell == measure_cell);
    assign old_word       = forward ? sum_word : current_read_word;
    assign new_precision  = {1'b0, old_word[63:32]} + {1'b0, measure_w};
    assign new_height_sum = 35'($signed(old_word[31:0])) + 35'(weighted_height);
    assign overflow       = new_precision[32]
                          | (new_height_sum > 35'sh0_7FFF_FFFF)
                          | (new_height_sum < -35'sh0_8000_0000);

    // SUM AND WRITE
    // The sum register stays the forward source for the even cycle after its
    // write, when the next measurement adds with data read before that write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pending <= 1'b0;
            sum_fresh   <= 1'b0;
        end else begin
            sum_pending <= add_now;
            sum_fresh   <= sum_pending;
        end
    end

    clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (add_now),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_word <= '0;
            sum_cell <= '0;
        end else begin
            sum_word <= overflow ? old_word : {new_precision[31:0], new_height_sum[31:0]};
            sum_cell <= measure_cell;
        end
    end

    assign fusion_write      = sum_pending;
    assign fusion_write_cell = sum_cell;
    assign fusion_write_word = sum_word;

    assign fusion_idle = ~(input_first | input_second | measure_valid | sum_pending);

    // RULES
    // The pixel part sends at most one measurement every second cycle.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n) !(fuse_valid && input_first));

endmodule
