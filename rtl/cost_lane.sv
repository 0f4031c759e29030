// Cost of one candidate per cycle: Hamming distance plus prior penalty, or the invalid cost.
module cost_lane #(
    parameter int LANE = 0
) (
    input  logic               clk,

    // DISTANCE
    input  logic [5:0]         distance,
    input  logic               distance_valid,

    // PENALTY OPERANDS OF THE HALF IN WORK
    input  logic [15:0]        penalty_weight,
    input  logic signed [24:0] penalty_linear,
    input  logic [26:0]        penalty_constant,

    output logic [8:0]         cost_next,
    output logic [8:0]         cost
);

    localparam logic [8:0] INVALID_COST = 9'd511;

    // PENALTY
    // (W (16 k - o)^2) >> 5 = 8 k^2 W - k (W o) + ((W o^2) >> 5) holds exactly because the
    // first two terms are integers, so the lane needs only constant multiples.
    logic signed [28:0] scaled;
    logic [7:0]         penalty;

    assign scaled = signed'({13'd0, penalty_weight}) * 29'(8 * LANE * LANE)
                  - 29'(penalty_linear) * 29'(LANE)
                  + signed'({2'd0, penalty_constant});

    assign penalty = (scaled >= 29'sd522240) ? 8'd255 : 8'(scaled >>> 11);

    // COST
    assign cost_next = distance_valid ? 9'(distance) + 9'(penalty) : INVALID_COST;

    always_ff @(posedge clk) begin
        cost <= cost_next;
    end

endmodule
