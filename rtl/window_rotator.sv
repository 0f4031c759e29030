// Hamming distance of the left code to each bank's right code, aligned to the cost lanes.
module window_rotator #(
    parameter int WINDOW = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // PIXEL, LEFT CODE HELD THROUGH THE WINDOW CYCLE
    input  logic        window_valid,
    input  logic [31:0] pixel_left,

    // LINE BANK READ DATA, REGISTERED IN THE WRAPPERS
    input  logic [31:0] line_b_dout [8],
    input  logic [7:0]  read_valid,
    input  logic [2:0]  read_rotation,

    // LANES
    output logic [5:0]  lane_distance [WINDOW/2],
    output logic        lane_valid    [WINDOW/2]
);

    localparam int LANES = WINDOW / 2;

    // LEFT CODE
    // Two holding registers bring the left code to the far and near read data.
    logic        stage3;
    logic        stage4;
    logic [31:0] left_early;
    logic [31:0] left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3 <= 1'b0;
            stage4 <= 1'b0;
        end else begin
            stage3 <= window_valid;
            stage4 <= stage3;
        end
    end

    logic        left_early_clk;
    logic        left_clk;

    clock_gate u_left_early_gate (
        .clk       (clk),
        .enable    (window_valid),
        .scan_en   (scan_en),
        .gated_clk (left_early_clk)
    );

    clock_gate u_left_gate (
        .clk       (clk),
        .enable    (stage4),
        .scan_en   (scan_en),
        .gated_clk (left_clk)
    );

    always_ff @(posedge left_early_clk) begin
        left_early <= pixel_left;
    end

    always_ff @(posedge left_clk) begin
        left <= left_early;
    end

    // BANK DISTANCES
    // The distance is counted before the alignment so that 48 bits, not 256, travel
    // from the line banks to the lanes; the count is the only logic after the bank register.
    logic [5:0] distance [8];
    logic [7:0] distance_valid;
    logic [2:0] rotation;
    logic       distance_clk;

    // Distances and rotation are read only through distance_valid, a cycle after read_valid.
    clock_gate u_distance_gate (
        .clk       (clk),
        .enable    (|read_valid),
        .scan_en   (scan_en),
        .gated_clk (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            distance[bank] <= count_ones(left ^ line_b_dout[bank]);
        end
        rotation <= read_rotation;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 8'd0;
        end else begin
            distance_valid <= read_valid;
        end
    end

    function automatic logic [5:0] count_ones(input logic [31:0] bits);
        logic [5:0] count;
        count = 6'd0;
        for (int index = 0; index < 32; index++) begin
            count = count + 6'(bits[index]);
        end
        return count;
    endfunction

    // ALIGNMENT
    // Lane k scores the column u - base - k of each group, held in bank (rotation - k) mod 8.
    // The valid is masked rather than indexed, so that a rotation not yet loaded after a
    // reset gives no valid lane in four-state simulation either.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0] bank;

        assign bank                = rotation - 3'(lane);
        assign lane_distance[lane] = distance[bank];
        assign lane_valid[lane]    = |(distance_valid & (8'd1 << bank));
    end

    // CHECKS
    for (genvar bank = 0; bank < 8; bank++) begin : g_check
        assert property (@(posedge clk) disable iff (test_mode) distance_valid[bank] |-> distance[bank] == $past(count_ones(left ^ line_b_dout[bank])));
    end

    assert property (@(posedge clk) disable iff (test_mode) distance_valid != 0 |-> rotation == $past(read_rotation));

endmodule
