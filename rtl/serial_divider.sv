// Radix-2 restoring divider with a saturated quotient.
module serial_divider #(
    parameter int NUMERATOR_WIDTH   = 40,
    parameter int DENOMINATOR_WIDTH = 32,
    parameter int QUOTIENT_WIDTH    = 32,
    parameter bit CLOCK_GATES       = 1'b0   // gates on the operand registers
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         start,
    input  logic [NUMERATOR_WIDTH-1:0]   numerator,
    input  logic [DENOMINATOR_WIDTH-1:0] denominator,
    output logic                         busy,
    output logic                         done,
    output logic [QUOTIENT_WIDTH-1:0]    quotient
);

    // SIZES
    localparam int EXTENDED_WIDTH  = (NUMERATOR_WIDTH > QUOTIENT_WIDTH) ? NUMERATOR_WIDTH : QUOTIENT_WIDTH;
    localparam int HIGH_WIDTH      = EXTENDED_WIDTH - QUOTIENT_WIDTH + 1;
    localparam int REMAINDER_WIDTH = (HIGH_WIDTH > DENOMINATOR_WIDTH) ? HIGH_WIDTH : DENOMINATOR_WIDTH;
    localparam int COUNT_WIDTH     = $clog2(QUOTIENT_WIDTH + 1);
    localparam logic [COUNT_WIDTH-1:0] LAST_STEP = COUNT_WIDTH'(QUOTIENT_WIDTH);

    logic [EXTENDED_WIDTH:0]        extended_numerator;
    logic [REMAINDER_WIDTH-1:0]     remainder;
    logic [REMAINDER_WIDTH-1:0]     divisor;
    logic [COUNT_WIDTH-1:0]         step;
    logic                           saturate;
    logic [REMAINDER_WIDTH:0]       shifted;
    logic [REMAINDER_WIDTH+1:0]     difference;
    logic                           fits;
    logic                           quotient_too_large;
    logic                           saturating;

    // OPERAND SPLIT
    // The numerator bits above the quotient start the remainder, and the
    // quotient register first holds the lower bits that are shifted in.
    assign extended_numerator = (EXTENDED_WIDTH + 1)'(numerator);

    // STEP
    assign shifted    = {remainder, quotient[QUOTIENT_WIDTH-1]};
    assign difference = {1'b0, shifted} - {2'b00, divisor};
    assign fits       = ~difference[REMAINDER_WIDTH+1];

    // A quotient of 2^QUOTIENT_WIDTH or more shows as a starting remainder at
    // or above the divisor, which also covers a zero divisor.
    assign quotient_too_large = (remainder >= divisor);
    assign saturating         = (step == '0) ? quotient_too_large : saturate;

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            done     <= 1'b0;
            step     <= '0;
            saturate <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy     <= 1'b1;
                step     <= '0;
                saturate <= 1'b0;
            end else if (busy) begin
                step     <= step + 1'b1;
                saturate <= saturating;
                if (step == LAST_STEP - 1'b1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // DATAPATH
    logic [QUOTIENT_WIDTH-1:0] quotient_step;

    assign quotient_step = (step == LAST_STEP - 1'b1 && saturating) ? '1 : {quotient[QUOTIENT_WIDTH-2:0], fits};

    if (CLOCK_GATES) begin : g_gated
        logic divisor_clk;
        logic datapath_clk;

        clock_gate u_divisor_gate (
            .clk       (clk),
            .enable    (start),
            .scan_en   (scan_en),
            .gated_clk (divisor_clk)
        );

        clock_gate u_datapath_gate (
            .clk       (clk),
            .enable    (start | busy),
            .scan_en   (scan_en),
            .gated_clk (datapath_clk)
        );

        always_ff @(posedge divisor_clk or negedge rst_n) begin
            if (!rst_n) begin
                divisor <= '0;
            end else begin
                divisor <= REMAINDER_WIDTH'(denominator);
            end
        end

        always_ff @(posedge datapath_clk or negedge rst_n) begin
            if (!rst_n) begin
                remainder <= '0;
                quotient  <= '0;
            end else if (start) begin
                remainder <= REMAINDER_WIDTH'(extended_numerator[EXTENDED_WIDTH:QUOTIENT_WIDTH]);
                quotient  <= extended_numerator[QUOTIENT_WIDTH-1:0];
            end else begin
                remainder <= fits ? difference[REMAINDER_WIDTH-1:0] : shifted[REMAINDER_WIDTH-1:0];
                quotient  <= quotient_step;
            end
        end
    end else begin : g_free
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                remainder <= '0;
                divisor   <= '0;
                quotient  <= '0;
            end else if (start) begin
                remainder <= REMAINDER_WIDTH'(extended_numerator[EXTENDED_WIDTH:QUOTIENT_WIDTH]);
                divisor   <= REMAINDER_WIDTH'(denominator);
                quotient  <= extended_numerator[QUOTIENT_WIDTH-1:0];
            end else if (busy) begin
                remainder <= fits ? difference[REMAINDER_WIDTH-1:0] : shifted[REMAINDER_WIDTH-1:0];
                quotient  <= quotient_step;
            end
        end
    end

endmodule
