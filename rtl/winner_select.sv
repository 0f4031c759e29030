// Least cost, runner-up, quarter-pixel refinement and uniqueness over the window.
module winner_select
    import road_refiner_pkg::*;
#(
    parameter int WINDOW = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  config_t     cfg,

    // LANES, FAR HALF THEN NEAR HALF
    input  logic [8:0]  lane_cost [WINDOW/2],
    output logic        lane_clock_enable,     // the lanes load in stages 6 and 7
    output logic        lane_cost_read,        // and are read in stages 7 and 8

    // WINDOW, HELD THROUGH THE CYCLE AFTER
    input  logic        window_valid,
    input  logic [7:0]  window_base,
    input  logic        window_road,
    input  logic        window_fuse,
    input  logic        window_frame_end,
    input  logic [3:0]  window_cell,

    // WINNER, HELD THROUGH THE CYCLE AFTER
    output logic        winner_valid,
    output logic [9:0]  winner_disparity,      // u8.2 px
    output logic [5:0]  winner_cost,
    output logic        winner_unique,
    output logic        winner_accepted,
    output logic        winner_road,
    output logic        winner_fuse,
    output logic        winner_frame_end,
    output logic [3:0]  winner_cell
);

    localparam int         LANES      = WINDOW / 2;
    localparam logic [8:0] COST_LIMIT = 9'd511;

    typedef struct packed {
        logic [7:0] base;
        logic       road;
        logic       fuse;
        logic       frame_end;
        logic [3:0] lateral_cell;
    } tag_t;

    // STAGES
    // window_valid marks stage 2; the far costs are in the lanes at stage 7, the near at 8.
    logic [10:3] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[9:3], window_valid};
        end
    end

    assign lane_clock_enable = stage[6] | stage[7];
    assign lane_cost_read    = stage[7] | stage[8];

    // CLOCK GATES
    // Each group has the gate of its own stage enable. A gate shared across stages
    // would load a group again while the next pixel is two stages behind.
    logic tag4_clk;
    logic tag6_clk;
    logic stage7_clk;
    logic near_clk;
    logic stage8_clk;
    logic stage9_clk;
    logic winner_clk;

    clock_gate u_tag4_gate (
        .clk       (clk),
        .enable    (stage[3]),
        .scan_en   (scan_en),
        .gated_clk (tag4_clk)
    );

    clock_gate u_tag6_gate (
        .clk       (clk),
        .enable    (stage[5]),
        .scan_en   (scan_en),
        .gated_clk (tag6_clk)
    );

    clock_gate u_stage7_gate (
        .clk       (clk),
        .enable    (stage[7]),
        .scan_en   (scan_en),
        .gated_clk (stage7_clk)
    );

    clock_gate u_near_gate (
        .clk       (clk),
        .enable    (stage[7] | stage[8]),
        .scan_en   (scan_en),
        .gated_clk (near_clk)
    );

    clock_gate u_stage8_gate (
        .clk       (clk),
        .enable    (stage[8]),
        .scan_en   (scan_en),
        .gated_clk (stage8_clk)
    );

    clock_gate u_stage9_gate (
        .clk       (clk),
        .enable    (stage[9]),
        .scan_en   (scan_en),
        .gated_clk (stage9_clk)
    );

    clock_gate u_winner_gate (
        .clk       (clk),
        .enable    (stage[10]),
        .scan_en   (scan_en),
        .gated_clk (winner_clk)
    );

    // TAG
    tag_t tag_window;
    tag_t tag4;
    tag_t tag6;
    tag_t tag8;
    tag_t tag10;

    assign tag_window = '{
        base:         window_base,
        road:         window_road,
        fuse:         window_fuse,
        frame_end:    window_frame_end,
        lateral_cell: window_cell
    };

    always_ff @(posedge tag4_clk) begin
        tag4 <= tag_window;
    end

    always_ff @(posedge tag6_clk) begin
        tag6 <= tag4;
    end

    always_ff @(posedge stage7_clk) begin
        tag8 <= tag6;
    end

    always_ff @(posedge stage9_clk) begin
        tag10 <= tag8;
    end

    // LEAST OF A HALF
    // One tree serves both halves, a cycle apart. Among equal costs the lower index wins.
    logic [7:0][8:0] half_costs;
    logic [8:0]      half_least;
    logic [2:0]      half_index;

    always_comb begin
        half_costs = {8{COST_LIMIT}};
        for (int lane = 0; lane < LANES; lane++) begin
            half_costs[lane] = lane_cost[lane];
        end
    end

    always_comb begin
        logic [3:0][8:0] level1_cost;
        logic [3:0][2:0] level1_index;
        logic [1:0][8:0] level2_cost;
        logic [1:0][2:0] level2_index;
        for (int pair = 0; pair < 4; pair++) begin
            if (half_costs[2 * pair] <= half_costs[2 * pair + 1]) begin
                level1_cost[pair]  = half_costs[2 * pair];
                level1_index[pair] = 3'(2 * pair);
            end else begin
                level1_cost[pair]  = half_costs[2 * pair + 1];
                level1_index[pair] = 3'(2 * pair + 1);
            end
        end
        for (int pair = 0; pair < 2; pair++) begin
            if (level1_cost[2 * pair] <= level1_cost[2 * pair + 1]) begin
                level2_cost[pair]  = level1_cost[2 * pair];
                level2_index[pair] = level1_index[2 * pair];
            end else begin
                level2_cost[pair]  = level1_cost[2 * pair + 1];
                level2_index[pair] = level1_index[2 * pair + 1];
            end
        end
        if (level2_cost[0] <= level2_cost[1]) begin
            half_least = level2_cost[0];
            half_index = level2_index[0];
        end else begin
            half_least = level2_cost[1];
            half_index = level2_index[1];
        end
    end

    // LEAST OF THE WINDOW
    logic [7:0][8:0] far_costs;
    logic [7:0][8:0] near_costs;
    logic [8:0]      far_least;
    logic [2:0]      far_index;
    logic [8:0]      least;
    logic [3:0]      least_index;

    // The halves pass through two registers, so both are held in stage 9, the far
    // half's least in stage 8.
    always_ff @(posedge near_clk) begin
        near_costs <= half_costs;
    end

    always_ff @(posedge stage7_clk) begin
        far_least <= half_least;
        far_index <= half_index;
    end

    always_ff @(posedge stage8_clk) begin
        far_costs <= near_costs;
        if (half_least <= far_least) begin
            least       <= half_least;
            least_index <= 4'(half_index);
        end else begin
            least       <= far_least;
            least_index <= 4'(far_index) + 4'(LANES);
        end
    end

    // RUNNER-UP AND NEIGHBOURS
    // The runner-up leaves out the winner and both its neighbours. Each half of the
    // masked window is reduced in stage 9 and the two halves meet in stage 10.
    logic [15:0][8:0] window_costs;
    logic [15:0][8:0] masked_costs;
    logic [1:0][8:0]  runner_half;
    logic [1:0][8:0]  runner_half_next;
    logic [8:0]       runner_up;
    logic [8:0]       left_cost;
    logic [8:0]       right_cost;

    always_comb begin
        window_costs = {16{COST_LIMIT}};
        for (int lane = 0; lane < LANES; lane++) begin
            window_costs[lane]         = near_costs[lane];
            window_costs[lane + LANES] = far_costs[lane];
        end
        for (int candidate = 0; candidate < 16; candidate++) begin
            if (4'(candidate) == least_index || 4'(candidate) == least_index - 4'd1
                || 4'(candidate) == least_index + 4'd1) begin
                masked_costs[candidate] = COST_LIMIT;
            end else begin
                masked_costs[candidate] = window_costs[candidate];
            end
        end
    end

    always_comb begin
        logic [7:0][8:0] level1;
        logic [3:0][8:0] level2;
        for (int pair = 0; pair < 8; pair++) begin
            level1[pair] = (masked_costs[2 * pair] <= masked_costs[2 * pair + 1])
                         ? masked_costs[2 * pair] : masked_costs[2 * pair + 1];
        end
        for (int pair = 0; pair < 4; pair++) begin
            level2[pair] = (level1[2 * pair] <= level1[2 * pair + 1]) ? level1[2 * pair] : level1[2 * pair + 1];
        end
        for (int half = 0; half < 2; half++) begin
            runner_half_next[half] = (level2[2 * half] <= level2[2 * half + 1])
                                   ? level2[2 * half] : level2[2 * half + 1];
        end
    end

    always_ff @(posedge stage9_clk) begin
        runner_half <= runner_half_next;
        left_cost   <= window_costs[least_index - 4'd1];
        right_cost  <= window_costs[least_index + 4'd1];
    end

    assign runner_up = (runner_half[0] <= runner_half[1]) ? runner_half[0] : runner_half[1];

    // REFINEMENT AND UNIQUENESS
    logic              edge_minimum;
    logic signed [9:0] difference;             // a - b
    logic [10:0]       curvature;              // a - 2 cmin + b
    logic [10:0]       difference_magnitude;
    logic [1:0]        step;
    logic [9:0]        whole_disparity;
    logic [9:0]        disparity;
    logic              unique_match;

    assign edge_minimum         = (least_index == 4'd0) || (least_index == 4'(WINDOW - 1));
    assign difference           = signed'({1'b0, left_cost}) - signed'({1'b0, right_cost});
    assign curvature            = 11'(left_cost) + 11'(right_cost) - {1'b0, least, 1'b0};
    assign difference_magnitude = (difference < 0) ? 11'(-difference) : 11'(difference);

    always_comb begin
        if (curvature == 11'd0) begin
            step = 2'd0;
        end else if ({difference_magnitude, 2'd0} >= 13'(curvature) * 13'd3) begin
            step = 2'd2;
        end else if ({difference_magnitude, 2'd0} >= 13'(curvature)) begin
            step = 2'd1;
        end else begin
            step = 2'd0;
        end
    end

    assign whole_disparity = {tag10.base + 8'(least_index), 2'd0};

    always_comb begin
        if (edge_minimum) begin
            disparity = whole_disparity;
        end else if (difference < 0) begin
            disparity = whole_disparity - 10'(step);
        end else begin
            disparity = whole_disparity + 10'(step);
        end
    end

    assign unique_match = ~edge_minimum & ((runner_up - least) >= cfg.uniqueness_margin);

    // WINNER REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= stage[10];
        end
    end

    always_ff @(posedge winner_clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_disparity <= 10'd0;
            winner_cost      <= 6'd0;
            winner_unique    <= 1'b0;
            winner_accepted  <= 1'b0;
            winner_road      <= 1'b0;
            winner_fuse      <= 1'b0;
            winner_frame_end <= 1'b0;
            winner_cell      <= 4'd0;
        end else begin
            winner_disparity <= disparity;
            winner_cost      <= (least > 9'd63) ? 6'd63 : least[5:0];
            winner_unique    <= unique_match;
            winner_accepted  <= unique_match & (least <= cfg.max_cost);
            winner_road      <= tag10.road;
            winner_fuse      <= tag10.fuse;
            winner_frame_end <= tag10.frame_end;
            winner_cell      <= tag10.lateral_cell;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (test_mode) stage[8] |-> far_least == $past(half_least) && far_index == $past(half_index));
    assert property (@(posedge clk) disable iff (test_mode) stage[9] |-> near_costs == $past(half_costs) && far_costs == $past(half_costs, 2));
    assert property (@(posedge clk) disable iff (test_mode) stage[10] |-> runner_half == $past(runner_half_next));
    assert property (@(posedge clk) disable iff (test_mode) stage[10] |-> left_cost == $past(window_costs[least_index - 4'd1])
                                              && right_cost == $past(window_costs[least_index + 4'd1]));

endmodule
