// Conversion of every map cell from information form to posterior mean and variance.
module map_convert
    import road_refiner_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  logic               start,
    output logic               done,

    // STALE CELLS AFTER A CUT
    input  logic               stale_valid,
    input  logic [9:0]         stale_from,

    // MAP STORE
    output logic               convert_read,
    output logic               convert_write,
    output logic [9:0]         convert_cell,
    output logic [63:0]        convert_write_word,
    input  logic [63:0]        prior_read_word,
    input  logic [63:0]        current_read_word,

    // SHARED DIVIDER
    output logic               divide_start,
    output logic [31:0]        divide_denominator,
    input  logic [31:0]        quotient,

    // SHARED MULTIPLIER
    output logic signed [32:0] multiply_a,
    output logic signed [18:0] multiply_b,
    output logic               accumulate_load,
    output logic               accumulate_add,
    input  logic signed [51:0] accumulator
);

    // CLOCK GATE
    logic running;
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = start | running | done;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // SLOT SEQUENCE
    localparam int LAST_SLOT_CYCLE = PASS_CYCLES_PER_CELL - 1;

    logic [5:0] slot_cycle;
    logic [9:0] cell_index;
    logic       last_cell;
    logic       cell_enable;
    logic       cell_clk;

    assign last_cell   = (cell_index == 10'(MAP_CELLS - 1));
    assign cell_enable = start | (running && slot_cycle == 6'(LAST_SLOT_CYCLE));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            done       <= 1'b0;
            slot_cycle <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running    <= 1'b1;
                slot_cycle <= '0;
            end else if (running) begin
                if (slot_cycle == 6'(LAST_SLOT_CYCLE)) begin
                    slot_cycle <= '0;
                    if (last_cell) begin
                        running <= 1'b0;
                        done    <= 1'b1;
                    end
                end else begin
                    slot_cycle <= slot_cycle + 1'b1;
                end
            end
        end
    end

    clock_gate u_cell_gate (
        .clk       (gated_clk),
        .enable    (cell_enable),
        .scan_en   (scan_en),
        .gated_clk (cell_clk)
    );

    always_ff @(posedge cell_clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_index <= '0;
        end else begin
            cell_index <= start ? 10'd0 : cell_index + 1'b1;
        end
    end

    // READ
    assign convert_cell = cell_index;
    assign convert_read = running && slot_cycle == 6'd0;

    // INFORMATION SUMS
    logic               stale;
    logic [31:0]        precision_sum;          // W, u22.10
    logic signed [31:0] height_sum;             // S, s24.7
    logic [32:0]        total_precision_wide;
    logic [31:0]        total_precision;        // Pt, u22.10
    logic signed [33:0] total_height_wide;
    logic signed [31:0] total_height;           // St, s24.7

    assign stale         = stale_valid && cell_index >= stale_from;
    assign precision_sum = stale ? 32'd0 : current_read_word[63:32];
    assign height_sum    = stale ? 32'sd0 : $signed(current_read_word[31:0]);

    assign total_precision_wide = {3'b000, prior_read_word[47:24], 6'b000000} + {1'b0, precision_sum};
    assign total_precision      = total_precision_wide[32] ? 32'hFFFF_FFFF : total_precision_wide[31:0];

    assign total_height_wide = 34'($signed({prior_read_word[23:0], 5'b00000})) + 34'(height_sum);
    always_comb begin
        if (total_height_wide > 34'sh0_7FFF_FFFF) begin
            total_height = 32'sh7FFF_FFFF;
        end else if (total_height_wide < -34'sh0_8000_0000) begin
            total_height = -32'sh8000_0000;
        end else begin
            total_height = total_height_wide[31:0];
        end
    end

    logic signed [31:0] height_register;
    logic               height_clk;

    clock_gate u_height_gate (
        .clk       (gated_clk),
        .enable    (slot_cycle == 6'd2),
        .scan_en   (scan_en),
        .gated_clk (height_clk)
    );

    always_ff @(posedge height_clk or negedge rst_n) begin
        if (!rst_n) begin
            height_register <= '0;
        end else begin
            height_register <= total_height;
        end
    end

    // VARIANCE
    // V = floor(2^34 / Pt) runs from slot cycle 2 and is ready at cycle 35.
    assign divide_start       = running && slot_cycle == 6'd2;
    assign divide_denominator = total_precision;

    // MEAN
    // St V is formed from the two halves of V. The low product goes first, then
    // the high product plus the low one shifted down by 16.
    // The high half is chosen by a decode made a cycle early on the free clock,
    // which keeps the slot decode away from the pass multiplier.
    logic high_half;                            // slot cycle 36

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_half <= 1'b0;
        end else begin
            high_half <= !start && (running ? slot_cycle == 6'd35 : slot_cycle == 6'd36);
        end
    end

    assign multiply_a      = 33'(height_register);
    assign multiply_b      = high_half ? $signed({3'b000, quotient[31:16]}) : $signed({3'b000, quotient[15:0]});
    assign accumulate_load = running && slot_cycle == 6'd36;
    assign accumulate_add  = running && slot_cycle == 6'd37;

    logic signed [48:0] mean_wide;
    logic signed [15:0] mean;

    assign mean_wide = accumulator[51:3];
    always_comb begin
        if (mean_wide > 49'sd32767) begin
            mean = 16'sh7FFF;
        end else if (mean_wide < -49'sd32768) begin
            mean = -16'sh8000;
        end else begin
            mean = mean_wide[15:0];
        end
    end

    // WRITE
    assign convert_write      = running && slot_cycle == 6'd38;
    assign convert_write_word = {mean, 16'h0000, quotient};

    // RULES
    // Each gated group loads at exactly the edges of its former enable, seen on
    // the free clock through the unit gate's enable.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && cell_enable |=> cell_index == $past(start ? 10'd0 : cell_index + 1'b1));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && cell_enable) |=> $stable(cell_index));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && slot_cycle == 6'd2 |=> height_register == $past(total_height));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && slot_cycle == 6'd2) |=> $stable(height_register));

    // The early decode holds from any state, also one loaded by scan.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        1'b1 |=> high_half == (slot_cycle == 6'd36));

endmodule
