// Written by scripts/base_rtl.py from rtl/road_refiner_pkg.sv of commit 2e5f1c7; do not edit.
// Shared sizes and register structures of the road-height refiner.
package road_refiner_pkg;

    // MAP GEOMETRY
    localparam int RANGE_CELLS   = 64;
    localparam int LATERAL_CELLS = 16;
    localparam int MAP_CELLS     = RANGE_CELLS * LATERAL_CELLS;
    localparam int PASS_CYCLES_PER_CELL = 40;

    // RING
    localparam logic [5:0] RING_NODE = 6'h21;
    localparam logic [15:0] IDENT_VALUE = 16'h5248;
    localparam logic [3:0]  REVISION_VALUE = 4'd0;   // changed only by a metal revision

    // STATUS BITS
    localparam int STATUS_PIXEL_TOO_SOON = 0;
    localparam int STATUS_LINE_LENGTH    = 1;
    localparam int STATUS_LINE_BLANKING  = 2;
    localparam int STATUS_SHORT_FRAME    = 3;
    localparam int STATUS_LONG_FRAME     = 4;
    localparam int STATUS_MAP_OVERRUN    = 5;
    localparam int STATUS_STREAM_CUT     = 6;
    localparam int STATUS_NO_MOTION      = 7;
    localparam int STATUS_COMMIT_DROPPED = 8;
    localparam int STATUS_PASS_SKIPPED   = 9;
    localparam int STATUS_BITS           = 10;

    // CONFIGURATION AS SEEN BY THE CORE
    typedef struct packed {
        logic        fuse_enable;
        logic        prior_enable;
        logic [10:0] frame_width;
        logic [10:0] frame_height;
        logic [10:0] roi_first_row;
        logic [10:0] roi_last_row;
        logic [10:0] roi_first_column;
        logic [10:0] roi_last_column;
        logic [15:0] horizon_row;          // u12.4
        logic [15:0] focal_length;         // u16
        logic [15:0] row_gain;             // u0.16
        logic [15:0] camera_height;        // u3.13
        logic [15:0] inv_height;           // u2.14
        logic [15:0] range_gain;           // u12.4
        logic [15:0] range_offset;         // u8.8
        logic [10:0] centre_column;
        logic [15:0] lateral_gain;         // u4.12
        logic [15:0] disp_precision;       // u8.8
        logic [15:0] prior_gain;           // u4.12
        logic [15:0] process_noise;        // u0.20
        logic [15:0] initial_variance;     // u4.12
        logic [8:0]  uniqueness_margin;
        logic [8:0]  max_cost;
        logic [15:0] height_gate;          // u4.12
        logic [15:0] inv_cell_length;      // u4.12
        logic [15:0] inv_cell_width;       // u4.12
        logic [15:0] cell_aspect;          // u4.12
        logic [15:0] inv_cell_aspect;      // u4.12
    } config_t;

    localparam config_t CONFIG_DEFAULT = '{
        fuse_enable:       1'b1,
        prior_enable:      1'b1,
        frame_width:       11'd1920,
        frame_height:      11'd1200,
        roi_first_row:     11'd0,
        roi_last_row:      11'd1199,
        roi_first_column:  11'd0,
        roi_last_column:   11'd1919,
        horizon_row:       16'd8960,
        focal_length:      16'd1400,
        row_gain:          16'd16384,
        camera_height:     16'd9830,
        inv_height:        16'd13653,
        range_gain:        16'd6720,
        range_offset:      16'd1024,
        centre_column:     11'd960,
        lateral_gain:      16'd2458,
        disp_precision:    16'd1024,
        prior_gain:        16'd4096,
        process_noise:     16'd105,
        initial_variance:  16'd41,
        uniqueness_margin: 9'd3,
        max_cost:          9'd20,
        height_gate:       16'd1229,
        inv_cell_length:   16'd4096,
        inv_cell_width:    16'd8192,
        cell_aspect:       16'd8192,
        inv_cell_aspect:   16'd2048
    };

    // EGO-MOTION SET
    typedef struct packed {
        logic [15:0] yaw;                  // s1.15 rad
        logic [15:0] pitch;                // s1.15 rad
        logic [15:0] forward;              // s8.8 m
        logic [15:0] lateral;              // s8.8 m
    } ego_motion_t;

endpackage
