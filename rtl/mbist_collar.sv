// Memory BIST collar of one macro that drives its BIST pins from the controller and compares its read data.
module mbist_collar #(
    parameter int WIDTH = 64,
    parameter int PORTS = 1                             // 2 for a two-port line bank
) (
    input  logic                        clk,
    input  logic                        rst_n,          // core reset, not the functional one
    input  logic                        scan_en,
    input  logic                        test_mode,

    // FROM THE CONTROLLER
    input  logic                        clock_enable,
    input  logic                        bist_enable,
    input  logic                        bist_port,
    input  logic                        bist_read,
    input  logic                        bist_write,
    input  logic [7:0]                  bist_address,
    input  logic                        bist_data_even,
    input  logic                        bist_data_odd,
    output logic                        mismatch,

    // MACRO
    output logic                        bist_en,
    output logic [PORTS-1:0]            bist_men,
    output logic [PORTS-1:0]            bist_wen,
    output logic [PORTS-1:0]            bist_ren,
    output logic [PORTS-1:0][7:0]       bist_addr,
    output logic [PORTS-1:0][WIDTH-1:0] bist_din,
    input  logic [PORTS-1:0][WIDTH-1:0] dout            // the wrapper's registered read data
);

    logic                   collar_clk;
    logic                   access;
    logic [PORTS-1:0]       port_selected;
    logic                   write_enable;
    logic                   read_enable;
    logic [7:0]             address;
    logic [PORTS-1:0]       background_even;
    logic [PORTS-1:0]       background_odd;
    logic [PORTS-1:0]       compare_first;
    logic [PORTS-1:0]       compare_second;
    logic                   expected_even_first;
    logic                   expected_odd_first;
    logic                   expected_even_second;
    logic                   expected_odd_second;
    logic [PORTS-1:0]       port_mismatch;

    // CLOCK
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (collar_clk)
    );

    // PIN REGISTERS
    assign access = bist_read | bist_write;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_selected[p] = bist_port == 1'(p);
        end
    end

    always_ff @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_men <= '0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
            address <= '0;
            background_even <= '0;
            background_odd <= '0;
        end else begin
            bist_en <= bist_enable;
            bist_men <= {PORTS{access}} & port_selected;
            write_enable <= bist_write;
            read_enable <= bist_read;
            if (access) begin
                address <= bist_address;
            end
            for (int p = 0; p < PORTS; p++) begin
                if (access && port_selected[p]) begin
                    background_even[p] <= bist_data_even;
                    background_odd[p] <= bist_data_odd;
                end
            end
        end
    end

    // PINS
    // Each port's write data fans out from its two background flops only, so that the
    // hold repair on the data pins sits on two nets per port.
    assign bist_wen = {PORTS{write_enable}};
    assign bist_ren = {PORTS{read_enable}};

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        assign bist_addr[p] = address;
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            assign bist_din[p][i] = i % 2 == 1 ? background_odd[p] : background_even[p];
        end
    end

    // COMPARE
    // A read leaves the pin registers at cycle t, the macro samples it at t+1, the wrapper
    // registers the data at t+2 and the compare is registered at t+3. For a read the
    // background flops hold the expected value, and only one port runs at a time.
    always_ff @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_first <= '0;
            compare_second <= '0;
            expected_even_first <= 1'b0;
            expected_odd_first <= 1'b0;
            expected_even_second <= 1'b0;
            expected_odd_second <= 1'b0;
            mismatch <= 1'b0;
        end else begin
            compare_first <= bist_men & {PORTS{read_enable}};
            compare_second <= compare_first;
            expected_even_first <= |(background_even & bist_men);
            expected_odd_first <= |(background_odd & bist_men);
            expected_even_second <= expected_even_first;
            expected_odd_second <= expected_odd_first;
            mismatch <= |port_mismatch;
        end
    end

    // The even bits and the odd bits each hold one expected value, so each group must
    // read all ones or all zeros.
    for (genvar p = 0; p < PORTS; p++) begin : g_compare
        logic [WIDTH/2-1:0] even_bits;
        logic [WIDTH/2-1:0] odd_bits;
        logic               even_matches;
        logic               odd_matches;
        for (genvar i = 0; i < WIDTH / 2; i++) begin : g_split
            assign even_bits[i] = dout[p][2 * i];
            assign odd_bits[i] = dout[p][2 * i + 1];
        end
        assign even_matches = expected_even_second ? &even_bits : ~|even_bits;
        assign odd_matches = expected_odd_second ? &odd_bits : ~|odd_bits;
        assign port_mismatch[p] = compare_second[p] & ~(even_matches & odd_matches);
    end

    // BIST_EN FENCE
    // The macro must see no access in the cycle before and the cycle after BIST_EN changes.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        $changed(bist_en) |-> bist_men == '0 && $past(bist_men) == '0);

endmodule
