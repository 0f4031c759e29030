// Temporal stereo road-height refiner: census matching around a road-map prior, with map fusion and streaming.
module road_refiner #(
    parameter int WINDOW = 16
) (
    // CLOCKS AND RESETS
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // CENSUS IN
    input  logic        census_valid,
    input  logic        census_line_start,
    input  logic        census_frame_start,
    input  logic [31:0] census_left,
    input  logic [31:0] census_right,

    // RESULT OUT
    output logic        result_valid,
    output logic [31:0] result_data,

    // MAP STREAM
    output logic        map_tvalid,
    input  logic        map_tready,
    output logic [63:0] map_tdata,
    output logic        map_tlast,
    output logic        map_tuser,

    // REGISTER RING
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // MEMORY BIST
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail,

    // SCAN
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_clk0,
    input  logic        scan_clk1,
    input  logic        scan_clk2,
    input  logic        scan_clk3,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

endmodule
