// Port control of the eight right-code line banks: one write and two group reads per pixel.
module census_line_buffer #(
    parameter int WINDOW = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // WINDOW
    input  logic        window_valid,
    input  logic [7:0]  window_base,

    // PIXEL, HELD THROUGH THE WINDOW CYCLE
    input  logic [10:0] pixel_column,
    input  logic        pixel_beyond,
    input  logic [31:0] pixel_right,

    // LINE BANKS
    output logic        line_a_men  [8],
    output logic        line_a_wen  [8],
    output logic [7:0]  line_a_addr [8],
    output logic [31:0] line_a_din  [8],
    output logic        line_b_men  [8],
    output logic        line_b_ren  [8],
    output logic [7:0]  line_b_addr [8],

    // READ DATA ALIGNMENT, IN THE CYCLE THE BANK OUTPUT HOLDS THE DATA
    output logic [7:0]  read_valid,
    output logic [2:0]  read_rotation
);

    localparam int LANES = WINDOW / 2;

    // GROUP START COLUMNS
    // The far group (candidates LANES to WINDOW-1) is read first and the near group a
    // cycle later. A pixel's write goes with its far read, so at two cycles per pixel
    // a write never meets a read of its word in one cycle, and a new row's first write comes
    // after the last read of the row before.
    logic signed [12:0] reach;                 // column u - base of candidate 0
    logic signed [12:0] held_reach;
    logic               near_stage;
    logic signed [12:0] first_column;
    logic               group_valid;
    logic [2:0]         group_rotation;

    assign reach = signed'({2'd0, pixel_column}) - signed'({5'd0, window_base});

    always_comb begin
        if (near_stage) begin
            first_column   = held_reach - 13'(LANES - 1);
            group_valid    = 1'b1;
            group_rotation = held_reach[2:0];
        end else begin
            first_column   = reach - 13'(2 * LANES - 1);
            group_valid    = window_valid & ~pixel_beyond;
            group_rotation = 3'(reach - 13'(LANES));
        end
    end

    // BANK ADDRESSES
    // Bank b holds the group's column that is b modulo 8, at address column / 8, which
    // equals (first + 7 - b) / 8 rounded down.
    logic [7:0]         read_enable;
    logic signed [9:0]  bank_address [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_address
        logic in_group;

        if (LANES < 8) begin : g_partial
            logic [2:0] position;

            assign position = 3'(bank) - first_column[2:0];
            assign in_group = position < 3'(LANES);
        end else begin : g_full
            assign in_group = 1'b1;
        end

        assign bank_address[bank] = 10'((first_column + 13'(7 - bank)) >>> 3);
        assign read_enable[bank]  = group_valid & in_group & (bank_address[bank] >= 0);
    end

    // PORT REGISTERS
    logic [7:0]  write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic [7:0]  bank_read;
    logic [7:0]  read_enable_delayed;
    logic [2:0]  rotation;
    logic [2:0]  rotation_delayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_stage          <= 1'b0;
            write_enable        <= 8'd0;
            bank_read           <= 8'd0;
            read_enable_delayed <= 8'd0;
            read_valid          <= 8'd0;
        end else begin
            near_stage          <= window_valid & ~pixel_beyond;
            write_enable        <= (window_valid & ~pixel_beyond) ? 8'(1 << pixel_column[2:0]) : 8'd0;
            bank_read           <= read_enable;
            read_enable_delayed <= bank_read;
            read_valid          <= read_enable_delayed;
        end
    end

    // The reach and the write word are read in stage 3, the read addresses and the
    // rotation of each group in stages 3 and 4.
    logic window_clk;
    logic group_clk;

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_valid),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    clock_gate u_group_gate (
        .clk       (clk),
        .enable    (window_valid | near_stage),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    always_ff @(posedge window_clk) begin
        held_reach    <= reach;
        write_address <= pixel_column[10:3];
        write_data    <= pixel_right;
    end

    always_ff @(posedge group_clk) begin
        rotation <= group_rotation;
        for (int bank = 0; bank < 8; bank++) begin
            line_b_addr[bank] <= bank_address[bank][7:0];
        end
    end

    always_ff @(posedge clk) begin
        rotation_delayed <= rotation;
        read_rotation    <= rotation_delayed;
    end

    // BANK PORTS
    // The write data and address are one register each, fanned out to all banks.
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_ports
        assign line_a_men[bank]  = write_enable[bank];
        assign line_a_wen[bank]  = write_enable[bank];
        assign line_a_addr[bank] = write_address;
        assign line_a_din[bank]  = write_data;
        assign line_b_men[bank]  = bank_read[bank];
        assign line_b_ren[bank]  = bank_read[bank];

        assert property (@(posedge clk) disable iff (test_mode) !(write_enable[bank] && bank_read[bank] && write_address == line_b_addr[bank]));
        assert property (@(posedge clk) disable iff (test_mode) bank_read[bank] |-> line_b_addr[bank] == $past(bank_address[bank][7:0]));
    end

    // CHECKS
    // The schedule above rests on pixels being two or more cycles apart.
    assert property (@(posedge clk) disable iff (test_mode) window_valid |=> !window_valid);

    assert property (@(posedge clk) disable iff (test_mode) near_stage |-> held_reach == $past(reach));
    assert property (@(posedge clk) disable iff (test_mode) write_enable != 0 |-> write_address == $past(pixel_column[10:3]) && write_data == $past(pixel_right));
    assert property (@(posedge clk) disable iff (test_mode) bank_read != 0 |-> rotation == $past(group_rotation));

endmodule
