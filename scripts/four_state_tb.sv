module four_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_PERIOD  = 7.352ns;
    localparam realtime RING_PERIOD  = 40ns;
    localparam realtime RING_PHASE   = 11.13ns;   // no ring edge meets a core edge
    localparam int      RESET_CYCLES = 8;         // ring cycles with both resets low
    localparam int      CHECK_CYCLES = 4000;      // core cycles checked after the release
    localparam int      REPORT_LIMIT = 20;

    // DESIGN
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        census_valid = 1'b0;
    logic        census_line_start = 1'b0;
    logic        census_frame_start = 1'b0;
    logic [31:0] census_left = '0;
    logic [31:0] census_right = '0;
    logic        result_valid;
    logic [31:0] result_data;
    logic        map_tvalid;
    logic        map_tready = 1'b1;
    logic [63:0] map_tdata;
    logic        map_tlast;
    logic        map_tuser;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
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
        .census_valid       (census_valid),
        .census_line_start  (census_line_start),
        .census_frame_start (census_frame_start),
        .census_left        (census_left),
        .census_right       (census_right),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .map_tvalid         (map_tvalid),
        .map_tready         (map_tready),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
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

    // CLOCKS
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // CHECKS
    bit checking = 1'b0;
    int unknown = 0;

    function automatic void report(input string name, input logic value);
        unknown++;
        if (unknown <= REPORT_LIMIT)
            $error("%s is %b at %.1f ns, after the reset sequence", name, value, $realtime);
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(result_valid)) report("result_valid", result_valid);
            if ($isunknown(map_tvalid)) report("map_tvalid", map_tvalid);
            if ($isunknown(map_tlast)) report("map_tlast", map_tlast);
            if ($isunknown(map_tuser)) report("map_tuser", map_tuser);
            if ($isunknown(mbist_done)) report("mbist_done", mbist_done);
            if ($isunknown(mbist_fail)) report("mbist_fail", mbist_fail);
        end
    end

    always @(negedge ring_clk) begin
        if (checking && $isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
    end

    // RESET SEQUENCE
    // Both resets fall at 1 ns, ahead of the first clock edge, because a value given in a
    // declaration makes no edge at time 0 and registers would reset only on their clock.
    // They rise apart, each away from the edges of its own clock.
    initial begin
        #1ns;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
        checking = 1'b1;

        repeat (CHECK_CYCLES) @(posedge core_clk);
        if (unknown == 0)
            $display("FOUR STATE PASS: control outputs known for %0d core cycles after reset", CHECK_CYCLES);
        else
            $error("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown);
        $finish;
    end

endmodule
