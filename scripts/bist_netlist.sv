module bist_port_counter (
    input logic clk,
    input logic bist_en,
    input logic men,
    input logic wen,
    input logic ren
);

    int reads = 0;
    int writes = 0;
    int unknown = 0;

    always @(posedge clk) begin
        if (bist_en === 1'b1 && men === 1'b1) begin
            if (wen === 1'b1) writes++;
            else if (ren === 1'b1) reads++;
        end
        if (bist_en === 1'b1 && $isunknown({men, wen, ren})) unknown++;
    end

endmodule

module bist_netlist_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_PERIOD   = 7.352ns;
    localparam realtime RING_PERIOD   = 40ns;
    localparam realtime RING_PHASE    = 11.13ns;
    localparam int      RESET_CYCLES  = 8;
    localparam int      IDLE_CYCLES   = 50;
    localparam int      DONE_LIMIT    = 20_000;    // core cycles from mbist_en to mbist_done
    localparam int      MACRO_COUNT   = 16;
    // March C- over 256 words, once on a solid and once on a checkerboard background:
    // five reads and five writes of every word each time.
    localparam int      PORT_ACCESSES = 2 * 5 * 256;

    // DESIGN
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        result_valid;
    logic [31:0] result_data;
    logic        map_tvalid;
    logic [63:0] map_tdata;
    logic        map_tlast;
    logic        map_tuser;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        mbist_en = 1'b0;
    logic        mbist_done;
    logic        mbist_fail;
    logic [15:0] scan_out;

    road_refiner dut (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .census_valid       (1'b0),
        .census_line_start  (1'b0),
        .census_frame_start (1'b0),
        .census_left        (32'd0),
        .census_right       (32'd0),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .map_tvalid         (map_tvalid),
        .map_tready         (1'b1),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .ring_in_valid      (1'b0),
        .ring_in_data       (16'd0),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .mbist_en           (mbist_en),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_clk0          (1'b0),
        .scan_clk1          (1'b0),
        .scan_clk2          (1'b0),
        .scan_clk3          (1'b0),
        .scan_in            (16'h0000),
        .scan_out           (scan_out)
    );

    // SRAM PORTS
    `include "bist_ports.svh"

    int failures = 0;

    function automatic void check_port(input string name, input int reads, input int writes, input int unknown);
        if (reads != PORT_ACCESSES || writes != PORT_ACCESSES || unknown != 0) begin
            failures++;
            $error("%s took %0d BIST reads and %0d writes with %0d unknown controls, expected %0d of each",
                   name, reads, writes, unknown, PORT_ACCESSES);
        end
    endfunction

    // CLOCKS
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // FAIL FLAG
    bit watching = 1'b0;
    bit fail_seen = 1'b0;

    always @(negedge core_clk) begin
        if (watching && mbist_fail !== 1'b0 && !fail_seen) begin
            fail_seen = 1'b1;
            failures++;
            $error("mbist_fail rose to %b at %.1f ns", mbist_fail, $realtime);
        end
    end

    // RUN
    initial begin
        int cycles;

        if (MACROS != MACRO_COUNT)
            $fatal(1, "the netlist has %0d SRAM macros, expected %0d", MACROS, MACRO_COUNT);

        // Resets fall after time 0 so that the registers see the edge.
        #1ns;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge core_clk);
        watching = 1'b1;

        #(CORE_PERIOD / 3) mbist_en = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < DONE_LIMIT) begin
            @(posedge core_clk);
            cycles++;
        end
        if (mbist_done !== 1'b1) begin
            failures++;
            $error("mbist_done is %b after %0d core cycles", mbist_done, DONE_LIMIT);
        end else begin
            $display("mbist_done rose %0d core cycles after mbist_en, mbist_fail %b", cycles, mbist_fail);
        end
        repeat (4) @(posedge core_clk);
        check_port_counts();

        if (failures == 0)
            $display("BIST PASS: %0d macros, every port %0d reads and %0d writes", MACROS, PORT_ACCESSES, PORT_ACCESSES);
        else
            $error("BIST FAIL: %0d faults", failures);
        $finish;
    end

endmodule
