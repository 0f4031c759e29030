module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    `include "scan_chains.svh"

    localparam realtime SHIFT_PERIOD = 40ns;
    localparam realtime GROUP_STEP   = 10ns;      // rising edges at 0, 10, 20 and 30 ns
    localparam realtime STROBE       = 5ns;       // compare and drive this long after an edge
    localparam int      GROUPS       = 4;
    localparam int      REPORT_LIMIT = 20;

    // STREAM
    // Each chain takes a walking one (one shift later on each next chain), an alternating
    // pattern, one load for each bit of the flop positions and a second walking one,
    // which brings the last load out.
    localparam int SEGMENT    = LONGEST + 16;
    localparam int LOADS      = $clog2(LONGEST + 1);
    localparam int LOAD_START = 2 * SEGMENT;
    localparam int TAIL_START = LOAD_START + LOADS * LONGEST;
    localparam int SHIFTS     = TAIL_START + SEGMENT;

    // After a load, the flop at a position (1 next to scan_in) holds that bit of its
    // position, inverted by a bit of the chain number, so that flops swapped within or
    // between chains hold the wrong value in some load.
    function automatic logic load_bit(input int load, input int chain, input int position);
        return position[load] ^ chain[load % 4];
    endfunction

    function automatic logic stream_bit(input int chain, input int shift);
        if (shift < SEGMENT)
            return shift == 4 + chain;
        if (shift < LOAD_START)
            return (shift + chain) % 2;
        if (shift < TAIL_START)
            return load_bit((shift - LOAD_START) / LONGEST, chain, LONGEST - (shift - LOAD_START) % LONGEST);
        return shift - TAIL_START == 4 + chain;
    endfunction

    // DESIGN
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [3:0]  scan_clk = '0;
    logic        result_valid;
    logic [31:0] result_data;
    logic        map_tvalid;
    logic [63:0] map_tdata;
    logic        map_tlast;
    logic        map_tuser;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        mbist_done;
    logic        mbist_fail;

    road_refiner dut (
        .core_clk           (1'b0),
        .core_rst_n         (1'b1),
        .ring_clk           (1'b0),
        .ring_rst_n         (1'b1),
        .census_valid       (1'b0),
        .census_line_start  (1'b0),
        .census_frame_start (1'b0),
        .census_left        (32'd0),
        .census_right       (32'd0),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .map_tvalid         (map_tvalid),
        .map_tready         (1'b0),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser),
        .ring_in_valid      (1'b0),
        .ring_in_data       (16'd0),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .mbist_en           (1'b0),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .test_mode          (1'b1),
        .scan_en            (1'b1),
        .scan_clk0          (scan_clk[0]),
        .scan_clk1          (scan_clk[1]),
        .scan_clk2          (scan_clk[2]),
        .scan_clk3          (scan_clk[3]),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // CHECKS
    int output_errors [CHAINS];
    int flop_errors = 0;
    int flops_checked = 0;
    int reports = 0;

    function automatic void note(input string message);
        reports++;
        if (reports <= REPORT_LIMIT)
            $error("%s", message);
    endfunction

    function automatic void check_flop(input int load, input int chain, input int position, input bit inverted,
                                       input logic value, input string name);
        logic expected;
        expected = load_bit(load, chain, position) ^ inverted;
        flops_checked++;
        if (value !== expected) begin
            flop_errors++;
            note($sformatf("load %0d: %s, chain %0d position %0d, holds %b, expected %b",
                           load, name, chain, position, value, expected));
        end
    endfunction

    function automatic void check_output(input int chain, input int shift);
        logic expected;
        if (shift < LENGTH[chain] - 1)
            return;
        expected = stream_bit(chain, shift - LENGTH[chain] + 1) ^ OUT_INVERTED[chain];
        if (scan_out[chain] !== expected) begin
            output_errors[chain]++;
            note($sformatf("scan_out[%0d] is %b after shift %0d, expected %b (length %0d)",
                           chain, scan_out[chain], shift + 1, expected, LENGTH[chain]));
        end
    endfunction

    // SRAM SELECTS
    // In test mode every SRAM stays deselected, whatever the chains shift through.
    wire [47:0] sram_selects = {
        dut.\u_line_bank0.u_macro .A_MEN, dut.\u_line_bank0.u_macro .B_MEN, dut.\u_line_bank0.u_macro .A_BIST_MEN, dut.\u_line_bank0.u_macro .B_BIST_MEN,
        dut.\u_line_bank1.u_macro .A_MEN, dut.\u_line_bank1.u_macro .B_MEN, dut.\u_line_bank1.u_macro .A_BIST_MEN, dut.\u_line_bank1.u_macro .B_BIST_MEN,
        dut.\u_line_bank2.u_macro .A_MEN, dut.\u_line_bank2.u_macro .B_MEN, dut.\u_line_bank2.u_macro .A_BIST_MEN, dut.\u_line_bank2.u_macro .B_BIST_MEN,
        dut.\u_line_bank3.u_macro .A_MEN, dut.\u_line_bank3.u_macro .B_MEN, dut.\u_line_bank3.u_macro .A_BIST_MEN, dut.\u_line_bank3.u_macro .B_BIST_MEN,
        dut.\u_line_bank4.u_macro .A_MEN, dut.\u_line_bank4.u_macro .B_MEN, dut.\u_line_bank4.u_macro .A_BIST_MEN, dut.\u_line_bank4.u_macro .B_BIST_MEN,
        dut.\u_line_bank5.u_macro .A_MEN, dut.\u_line_bank5.u_macro .B_MEN, dut.\u_line_bank5.u_macro .A_BIST_MEN, dut.\u_line_bank5.u_macro .B_BIST_MEN,
        dut.\u_line_bank6.u_macro .A_MEN, dut.\u_line_bank6.u_macro .B_MEN, dut.\u_line_bank6.u_macro .A_BIST_MEN, dut.\u_line_bank6.u_macro .B_BIST_MEN,
        dut.\u_line_bank7.u_macro .A_MEN, dut.\u_line_bank7.u_macro .B_MEN, dut.\u_line_bank7.u_macro .A_BIST_MEN, dut.\u_line_bank7.u_macro .B_BIST_MEN,
        dut.\u_prior_bank0.u_macro .A_MEN, dut.\u_prior_bank0.u_macro .A_BIST_MEN,
        dut.\u_prior_bank1.u_macro .A_MEN, dut.\u_prior_bank1.u_macro .A_BIST_MEN,
        dut.\u_prior_bank2.u_macro .A_MEN, dut.\u_prior_bank2.u_macro .A_BIST_MEN,
        dut.\u_prior_bank3.u_macro .A_MEN, dut.\u_prior_bank3.u_macro .A_BIST_MEN,
        dut.\u_current_bank0.u_macro .A_MEN, dut.\u_current_bank0.u_macro .A_BIST_MEN,
        dut.\u_current_bank1.u_macro .A_MEN, dut.\u_current_bank1.u_macro .A_BIST_MEN,
        dut.\u_current_bank2.u_macro .A_MEN, dut.\u_current_bank2.u_macro .A_BIST_MEN,
        dut.\u_current_bank3.u_macro .A_MEN, dut.\u_current_bank3.u_macro .A_BIST_MEN
    };
    int select_errors = 0;

    function automatic void check_selects(input int shift);
        if (sram_selects !== '0) begin
            select_errors++;
            note($sformatf("shift %0d: SRAM selects %h in test mode, expected all 0", shift, sram_selects));
        end
    endfunction

    // SHIFT
    initial begin
        int total;

        if (CHAINS != $bits(scan_in))
            $fatal(1, "the chain description has %0d chains, the design %0d", CHAINS, $bits(scan_in));
        foreach (output_errors[chain]) output_errors[chain] = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = stream_bit(chain, 0);
        #(SHIFT_PERIOD);

        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int group = 0; group < GROUPS; group++) begin
                scan_clk[group] = 1'b1;
                scan_clk[group] <= #(SHIFT_PERIOD / 2) 1'b0;
                #(STROBE);
                check_selects(shift);
                for (int chain = group * CHAINS / GROUPS; chain < (group + 1) * CHAINS / GROUPS; chain++) begin
                    check_output(chain, shift);
                    scan_in[chain] = stream_bit(chain, shift + 1);
                end
                if (group == GROUPS - 1 && shift >= LOAD_START && shift < TAIL_START && (shift - LOAD_START) % LONGEST == LONGEST - 1)
                    check_flops((shift - LOAD_START) / LONGEST);
                #(GROUP_STEP - STROBE);
            end
        end

        total = 0;
        foreach (output_errors[chain]) begin
            total += output_errors[chain];
            if (output_errors[chain] != 0)
                $display("chain %0d: %0d wrong scan_out samples", chain, output_errors[chain]);
        end
        if (total == 0 && flop_errors == 0 && select_errors == 0 && flops_checked == flops_expected())
            $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d flop values in %0d loads, 16 SRAMs deselected",
                     CHAINS, SHIFTS, flops_checked, LOADS);
        else
            $error("SCAN SHIFT FAIL: %0d wrong scan_out samples, %0d of %0d flop values wrong, %0d strobes with an SRAM selected",
                   total, flop_errors, flops_checked, select_errors);
        $finish;
    end

    function automatic int flops_expected();
        int count = 0;
        foreach (LENGTH[chain]) count += LENGTH[chain];
        return count * LOADS;
    endfunction

endmodule
