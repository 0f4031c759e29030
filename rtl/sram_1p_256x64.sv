// Single-port 256x64 map-bank SRAM with its read data registered next to the macro.
module sram_1p_256x64 (
    input  logic        clk,
    input  logic        test_mode,     // holds the macro deselected in scan
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout,          // registered, one cycle after the macro output
    // BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_din
);

    logic [63:0] macro_dout;
    logic        functional;

    assign functional = ~test_mode;

    // MACRO
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men & functional),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & functional),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ FLAG
    // The flag takes the requests ahead of the test-mode deselect, so scan capture
    // observes the functional select logic. Both pin sets count, whatever bist_en selects.
    logic read_taken;

    always_ff @(posedge clk) begin
        read_taken <= (men & ren) | (bist_men & bist_ren);
    end

    // READ REGISTER
    logic read_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_taken),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        dout <= macro_dout;
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (test_mode) $changed(macro_dout) |=> dout == $past(macro_dout));

endmodule
