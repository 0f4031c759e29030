// Two-port 256x32 line-bank SRAM with its read data registered next to the macro.
module sram_2p_256x32 (
    input  logic        clk,
    input  logic        test_mode,     // holds the macro deselected in scan
    input  logic        scan_en,
    // PORT A
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout,        // registered, one cycle after the macro output
    // PORT B
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout,
    // BIST
    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [7:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [7:0]  b_bist_addr,
    input  logic [31:0] b_bist_din
);

    logic [31:0] a_macro_dout;
    logic [31:0] b_macro_dout;
    logic        functional;

    assign functional = ~test_mode;

    // MACRO
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men & functional),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men & functional),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men & functional),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men & functional),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // READ FLAGS
    // The flags take the requests ahead of the test-mode deselect, so scan capture
    // observes the functional select logic. A flag set in capture only reloads an
    // unchanged macro output. Both pin sets count, whatever bist_en selects.
    logic a_read_taken;
    logic b_read_taken;

    always_ff @(posedge clk) begin
        a_read_taken <= (a_men & a_ren) | (a_bist_men & a_bist_ren);
        b_read_taken <= (b_men & b_ren) | (b_bist_men & b_bist_ren);
    end

    // READ REGISTERS
    // The macro output changes only at a read edge, so a register loaded in the cycle
    // after each read equals the macro output of the cycle before from the first read on.
    logic a_read_clk;
    logic b_read_clk;

    clock_gate u_a_read_gate (
        .clk       (clk),
        .enable    (a_read_taken),
        .scan_en   (scan_en),
        .gated_clk (a_read_clk)
    );

    clock_gate u_b_read_gate (
        .clk       (clk),
        .enable    (b_read_taken),
        .scan_en   (scan_en),
        .gated_clk (b_read_clk)
    );

    always_ff @(posedge a_read_clk) begin
        a_dout <= a_macro_dout;
    end

    always_ff @(posedge b_read_clk) begin
        b_dout <= b_macro_dout;
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (test_mode) $changed(a_macro_dout) |=> a_dout == $past(a_macro_dout));
    assert property (@(posedge clk) disable iff (test_mode) $changed(b_macro_dout) |=> b_dout == $past(b_macro_dout));

endmodule
