// Result word and fusion measurement of each pixel, sampled 18 edges after its census sample.
module result_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WINNER, HELD THROUGH THE CYCLE AFTER
    input  logic        winner_valid,
    input  logic [9:0]  winner_disparity,
    input  logic [5:0]  winner_cost,
    input  logic        winner_unique,
    input  logic        winner_accepted,
    input  logic        winner_road,
    input  logic        winner_fuse,
    input  logic        winner_frame_end,
    input  logic [3:0]  winner_cell,

    // ROW FACTORS
    input  logic [5:0]  range_cell,

    // RESULT PORT
    output logic        result_valid,
    output logic [31:0] result_data,

    // MAP PART
    output logic        fuse_valid,
    output logic [9:0]  fuse_cell,
    output logic [9:0]  fuse_dq,
    output logic        frame_end
);

    typedef struct packed {
        logic [9:0] disparity;
        logic [5:0] cost;
        logic       unique_match;
        logic       accepted;
        logic       road;
        logic       fuse;
        logic       frame_end;
        logic [3:0] lateral_cell;
    } outcome_t;

    // STAGES
    // winner_valid marks stage 11. The result register is loaded at the end of stage 16,
    // so the census sample at edge n is followed by its result sampled at edge n + 18.
    logic [16:12] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[15:12], winner_valid};
        end
    end

    // LATENCY PADDING
    // Two holding registers, each kept two cycles, bring the winner from stage 11 to 15.
    outcome_t outcome_winner;
    outcome_t outcome13;
    outcome_t outcome15;

    assign outcome_winner = '{
        disparity:    winner_disparity,
        cost:         winner_cost,
        unique_match: winner_unique,
        accepted:     winner_accepted,
        road:         winner_road,
        fuse:         winner_fuse,
        frame_end:    winner_frame_end,
        lateral_cell: winner_cell
    };

    logic outcome13_clk;
    logic outcome15_clk;
    logic result_clk;

    clock_gate u_outcome13_gate (
        .clk       (clk),
        .enable    (stage[12]),
        .scan_en   (scan_en),
        .gated_clk (outcome13_clk)
    );

    clock_gate u_outcome15_gate (
        .clk       (clk),
        .enable    (stage[14]),
        .scan_en   (scan_en),
        .gated_clk (outcome15_clk)
    );

    always_ff @(posedge outcome13_clk) begin
        outcome13 <= outcome_winner;
    end

    always_ff @(posedge outcome15_clk) begin
        outcome15 <= outcome13;
    end

    // RESULT WORD
    logic [9:0] cell_index;

    assign cell_index = outcome15.road ? {range_cell, outcome15.lateral_cell} : 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            fuse_valid   <= 1'b0;
            frame_end    <= 1'b0;
        end else begin
            result_valid <= stage[16];
            fuse_valid   <= stage[16] & outcome15.fuse & outcome15.accepted;
            frame_end    <= stage[16] & outcome15.frame_end;
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (stage[16]),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data <= 32'd0;
        end else begin
            result_data <= {3'd0, cell_index, outcome15.road, outcome15.accepted,
                            outcome15.unique_match, outcome15.cost, outcome15.disparity};
        end
    end

    assign fuse_cell = result_data[28:19];
    assign fuse_dq   = result_data[9:0];

endmodule
