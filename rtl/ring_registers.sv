// Ring-side registers: configuration, ego-motion shadow, commit request and sticky status.
module ring_registers
    import road_refiner_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   test_mode,

    // REGISTER ACCESS
    input  logic                   register_write,
    input  logic [7:0]             register_address,
    input  logic [15:0]            register_write_data,
    output logic [15:0]            register_read_data,

    // TO THE CROSSING
    output config_t                configuration,
    output ego_motion_t            ego_shadow,
    output logic                   commit_request,
    input  logic                   commit_pending,
    input  logic [STATUS_BITS-1:0] core_events         // one ring cycle per reported set
);

    // ADDRESS MAP
    localparam logic [7:0] ADDRESS_IDENT             = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL           = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS            = 8'h02;
    localparam logic [7:0] ADDRESS_REVISION          = 8'h03;
    localparam logic [7:0] ADDRESS_FRAME_WIDTH       = 8'h04;
    localparam logic [7:0] ADDRESS_FRAME_HEIGHT      = 8'h05;
    localparam logic [7:0] ADDRESS_ROI_FIRST_ROW     = 8'h06;
    localparam logic [7:0] ADDRESS_ROI_LAST_ROW      = 8'h07;
    localparam logic [7:0] ADDRESS_ROI_FIRST_COLUMN  = 8'h08;
    localparam logic [7:0] ADDRESS_ROI_LAST_COLUMN   = 8'h09;
    localparam logic [7:0] ADDRESS_HORIZON_ROW       = 8'h0A;
    localparam logic [7:0] ADDRESS_FOCAL_LENGTH      = 8'h0B;
    localparam logic [7:0] ADDRESS_ROW_GAIN          = 8'h0C;
    localparam logic [7:0] ADDRESS_CAMERA_HEIGHT     = 8'h0D;
    localparam logic [7:0] ADDRESS_INV_HEIGHT        = 8'h0E;
    localparam logic [7:0] ADDRESS_RANGE_GAIN        = 8'h0F;
    localparam logic [7:0] ADDRESS_RANGE_OFFSET      = 8'h10;
    localparam logic [7:0] ADDRESS_CENTRE_COLUMN     = 8'h11;
    localparam logic [7:0] ADDRESS_LATERAL_GAIN      = 8'h12;
    localparam logic [7:0] ADDRESS_DISP_PRECISION    = 8'h13;
    localparam logic [7:0] ADDRESS_PRIOR_GAIN        = 8'h14;
    localparam logic [7:0] ADDRESS_PROCESS_NOISE     = 8'h15;
    localparam logic [7:0] ADDRESS_INITIAL_VARIANCE  = 8'h16;
    localparam logic [7:0] ADDRESS_UNIQUENESS_MARGIN = 8'h17;
    localparam logic [7:0] ADDRESS_MAX_COST          = 8'h18;
    localparam logic [7:0] ADDRESS_HEIGHT_GATE       = 8'h19;
    localparam logic [7:0] ADDRESS_INV_CELL_LENGTH   = 8'h1A;
    localparam logic [7:0] ADDRESS_INV_CELL_WIDTH    = 8'h1B;
    localparam logic [7:0] ADDRESS_CELL_ASPECT       = 8'h1C;
    localparam logic [7:0] ADDRESS_INV_CELL_ASPECT   = 8'h1D;
    localparam logic [7:0] ADDRESS_EGO_YAW           = 8'h20;
    localparam logic [7:0] ADDRESS_EGO_PITCH         = 8'h21;
    localparam logic [7:0] ADDRESS_EGO_FORWARD       = 8'h22;
    localparam logic [7:0] ADDRESS_EGO_LATERAL       = 8'h23;
    localparam logic [7:0] ADDRESS_EGO_COMMIT        = 8'h24;

    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] status_clear;
    logic [STATUS_BITS-1:0] status_set;
    logic                   commit_write;
    logic                   commit_dropped;
    logic [15:0]            data;

    assign data = register_write_data;

    // CONTROL
    // The control bits stay on the free clock, too few for a gate of their own.
    logic fuse_enable;
    logic prior_enable;
    logic frame_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fuse_enable  <= CONFIG_DEFAULT.fuse_enable;
            prior_enable <= CONFIG_DEFAULT.prior_enable;
        end else if (register_write && register_address == ADDRESS_CONTROL) begin
            fuse_enable  <= data[0];
            prior_enable <= data[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag <= CONFIG_DEFAULT.frame_tag;
        end else if (register_write && register_address == ADDRESS_CONTROL) begin
            frame_tag <= data[2];
        end
    end

    // GATED FIELDS
    // Each field has its own gate, opened by a write to its address, and takes the data
    // word with no hold mux.
    logic [10:0] frame_width;
    logic [10:0] frame_height;
    logic [10:0] roi_first_row;
    logic [10:0] roi_last_row;
    logic [10:0] roi_first_column;
    logic [10:0] roi_last_column;
    logic [15:0] horizon_row;
    logic [15:0] focal_length;
    logic [15:0] row_gain;
    logic [15:0] camera_height;
    logic [15:0] inv_height;
    logic [15:0] range_gain;
    logic [15:0] range_offset;
    logic [10:0] centre_column;
    logic [15:0] lateral_gain;
    logic [15:0] disp_precision;
    logic [15:0] prior_gain;
    logic [15:0] process_noise;
    logic [15:0] initial_variance;
    logic [8:0]  uniqueness_margin;
    logic [8:0]  max_cost;
    logic [15:0] height_gate;
    logic [15:0] inv_cell_length;
    logic [15:0] inv_cell_width;
    logic [15:0] cell_aspect;
    logic [15:0] inv_cell_aspect;
    logic [15:0] ego_yaw;
    logic [15:0] ego_pitch;
    logic [15:0] ego_forward;
    logic [15:0] ego_lateral;

    logic frame_width_clk;

    clock_gate u_frame_width_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_FRAME_WIDTH),
        .scan_en   (scan_en),
        .gated_clk (frame_width_clk)
    );

    always_ff @(posedge frame_width_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_width <= CONFIG_DEFAULT.frame_width;
        end else begin
            frame_width <= data[10:0];
        end
    end

    logic frame_height_clk;

    clock_gate u_frame_height_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_FRAME_HEIGHT),
        .scan_en   (scan_en),
        .gated_clk (frame_height_clk)
    );

    always_ff @(posedge frame_height_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_height <= CONFIG_DEFAULT.frame_height;
        end else begin
            frame_height <= data[10:0];
        end
    end

    logic roi_first_row_clk;

    clock_gate u_roi_first_row_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_ROI_FIRST_ROW),
        .scan_en   (scan_en),
        .gated_clk (roi_first_row_clk)
    );

    always_ff @(posedge roi_first_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_first_row <= CONFIG_DEFAULT.roi_first_row;
        end else begin
            roi_first_row <= data[10:0];
        end
    end

    logic roi_last_row_clk;

    clock_gate u_roi_last_row_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_ROI_LAST_ROW),
        .scan_en   (scan_en),
        .gated_clk (roi_last_row_clk)
    );

    always_ff @(posedge roi_last_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_last_row <= CONFIG_DEFAULT.roi_last_row;
        end else begin
            roi_last_row <= data[10:0];
        end
    end

    logic roi_first_column_clk;

    clock_gate u_roi_first_column_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_ROI_FIRST_COLUMN),
        .scan_en   (scan_en),
        .gated_clk (roi_first_column_clk)
    );

    always_ff @(posedge roi_first_column_clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_first_column <= CONFIG_DEFAULT.roi_first_column;
        end else begin
            roi_first_column <= data[10:0];
        end
    end

    logic roi_last_column_clk;

    clock_gate u_roi_last_column_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_ROI_LAST_COLUMN),
        .scan_en   (scan_en),
        .gated_clk (roi_last_column_clk)
    );

    always_ff @(posedge roi_last_column_clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_last_column <= CONFIG_DEFAULT.roi_last_column;
        end else begin
            roi_last_column <= data[10:0];
        end
    end

    logic horizon_row_clk;

    clock_gate u_horizon_row_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_HORIZON_ROW),
        .scan_en   (scan_en),
        .gated_clk (horizon_row_clk)
    );

    always_ff @(posedge horizon_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            horizon_row <= CONFIG_DEFAULT.horizon_row;
        end else begin
            horizon_row <= data;
        end
    end

    logic focal_length_clk;

    clock_gate u_focal_length_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_FOCAL_LENGTH),
        .scan_en   (scan_en),
        .gated_clk (focal_length_clk)
    );

    always_ff @(posedge focal_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            focal_length <= CONFIG_DEFAULT.focal_length;
        end else begin
            focal_length <= data;
        end
    end

    logic row_gain_clk;

    clock_gate u_row_gain_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_ROW_GAIN),
        .scan_en   (scan_en),
        .gated_clk (row_gain_clk)
    );

    always_ff @(posedge row_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_gain <= CONFIG_DEFAULT.row_gain;
        end else begin
            row_gain <= data;
        end
    end

    logic camera_height_clk;

    clock_gate u_camera_height_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_CAMERA_HEIGHT),
        .scan_en   (scan_en),
        .gated_clk (camera_height_clk)
    );

    always_ff @(posedge camera_height_clk or negedge rst_n) begin
        if (!rst_n) begin
            camera_height <= CONFIG_DEFAULT.camera_height;
        end else begin
            camera_height <= data;
        end
    end

    logic inv_height_clk;

    clock_gate u_inv_height_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_INV_HEIGHT),
        .scan_en   (scan_en),
        .gated_clk (inv_height_clk)
    );

    always_ff @(posedge inv_height_clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_height <= CONFIG_DEFAULT.inv_height;
        end else begin
            inv_height <= data;
        end
    end

    logic range_gain_clk;

    clock_gate u_range_gain_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_RANGE_GAIN),
        .scan_en   (scan_en),
        .gated_clk (range_gain_clk)
    );

    always_ff @(posedge range_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_gain <= CONFIG_DEFAULT.range_gain;
        end else begin
            range_gain <= data;
        end
    end

    logic range_offset_clk;

    clock_gate u_range_offset_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_RANGE_OFFSET),
        .scan_en   (scan_en),
        .gated_clk (range_offset_clk)
    );

    always_ff @(posedge range_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_offset <= CONFIG_DEFAULT.range_offset;
        end else begin
            range_offset <= data;
        end
    end

    logic centre_column_clk;

    clock_gate u_centre_column_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_CENTRE_COLUMN),
        .scan_en   (scan_en),
        .gated_clk (centre_column_clk)
    );

    always_ff @(posedge centre_column_clk or negedge rst_n) begin
        if (!rst_n) begin
            centre_column <= CONFIG_DEFAULT.centre_column;
        end else begin
            centre_column <= data[10:0];
        end
    end

    logic lateral_gain_clk;

    clock_gate u_lateral_gain_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_LATERAL_GAIN),
        .scan_en   (scan_en),
        .gated_clk (lateral_gain_clk)
    );

    always_ff @(posedge lateral_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            lateral_gain <= CONFIG_DEFAULT.lateral_gain;
        end else begin
            lateral_gain <= data;
        end
    end

    logic disp_precision_clk;

    clock_gate u_disp_precision_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_DISP_PRECISION),
        .scan_en   (scan_en),
        .gated_clk (disp_precision_clk)
    );

    always_ff @(posedge disp_precision_clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_precision <= CONFIG_DEFAULT.disp_precision;
        end else begin
            disp_precision <= data;
        end
    end

    logic prior_gain_clk;

    clock_gate u_prior_gain_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_PRIOR_GAIN),
        .scan_en   (scan_en),
        .gated_clk (prior_gain_clk)
    );

    always_ff @(posedge prior_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            prior_gain <= CONFIG_DEFAULT.prior_gain;
        end else begin
            prior_gain <= data;
        end
    end

    logic process_noise_clk;

    clock_gate u_process_noise_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_PROCESS_NOISE),
        .scan_en   (scan_en),
        .gated_clk (process_noise_clk)
    );

    always_ff @(posedge process_noise_clk or negedge rst_n) begin
        if (!rst_n) begin
            process_noise <= CONFIG_DEFAULT.process_noise;
        end else begin
            process_noise <= data;
        end
    end

    logic initial_variance_clk;

    clock_gate u_initial_variance_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_INITIAL_VARIANCE),
        .scan_en   (scan_en),
        .gated_clk (initial_variance_clk)
    );

    always_ff @(posedge initial_variance_clk or negedge rst_n) begin
        if (!rst_n) begin
            initial_variance <= CONFIG_DEFAULT.initial_variance;
        end else begin
            initial_variance <= data;
        end
    end

    logic uniqueness_margin_clk;

    clock_gate u_uniqueness_margin_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_UNIQUENESS_MARGIN),
        .scan_en   (scan_en),
        .gated_clk (uniqueness_margin_clk)
    );

    always_ff @(posedge uniqueness_margin_clk or negedge rst_n) begin
        if (!rst_n) begin
            uniqueness_margin <= CONFIG_DEFAULT.uniqueness_margin;
        end else begin
            uniqueness_margin <= data[8:0];
        end
    end

    logic max_cost_clk;

    clock_gate u_max_cost_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_MAX_COST),
        .scan_en   (scan_en),
        .gated_clk (max_cost_clk)
    );

    always_ff @(posedge max_cost_clk or negedge rst_n) begin
        if (!rst_n) begin
            max_cost <= CONFIG_DEFAULT.max_cost;
        end else begin
            max_cost <= data[8:0];
        end
    end

    logic height_gate_clk;

    clock_gate u_height_gate_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_HEIGHT_GATE),
        .scan_en   (scan_en),
        .gated_clk (height_gate_clk)
    );

    always_ff @(posedge height_gate_clk or negedge rst_n) begin
        if (!rst_n) begin
            height_gate <= CONFIG_DEFAULT.height_gate;
        end else begin
            height_gate <= data;
        end
    end

    logic inv_cell_length_clk;

    clock_gate u_inv_cell_length_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_INV_CELL_LENGTH),
        .scan_en   (scan_en),
        .gated_clk (inv_cell_length_clk)
    );

    always_ff @(posedge inv_cell_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_cell_length <= CONFIG_DEFAULT.inv_cell_length;
        end else begin
            inv_cell_length <= data;
        end
    end

    logic inv_cell_width_clk;

    clock_gate u_inv_cell_width_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_INV_CELL_WIDTH),
        .scan_en   (scan_en),
        .gated_clk (inv_cell_width_clk)
    );

    always_ff @(posedge inv_cell_width_clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_cell_width <= CONFIG_DEFAULT.inv_cell_width;
        end else begin
            inv_cell_width <= data;
        end
    end

    logic cell_aspect_clk;

    clock_gate u_cell_aspect_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_CELL_ASPECT),
        .scan_en   (scan_en),
        .gated_clk (cell_aspect_clk)
    );

    always_ff @(posedge cell_aspect_clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_aspect <= CONFIG_DEFAULT.cell_aspect;
        end else begin
            cell_aspect <= data;
        end
    end

    logic inv_cell_aspect_clk;

    clock_gate u_inv_cell_aspect_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_INV_CELL_ASPECT),
        .scan_en   (scan_en),
        .gated_clk (inv_cell_aspect_clk)
    );

    always_ff @(posedge inv_cell_aspect_clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_cell_aspect <= CONFIG_DEFAULT.inv_cell_aspect;
        end else begin
            inv_cell_aspect <= data;
        end
    end

    logic ego_yaw_clk;

    clock_gate u_ego_yaw_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_EGO_YAW),
        .scan_en   (scan_en),
        .gated_clk (ego_yaw_clk)
    );

    always_ff @(posedge ego_yaw_clk or negedge rst_n) begin
        if (!rst_n) begin
            ego_yaw <= '0;
        end else begin
            ego_yaw <= data;
        end
    end

    logic ego_pitch_clk;

    clock_gate u_ego_pitch_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_EGO_PITCH),
        .scan_en   (scan_en),
        .gated_clk (ego_pitch_clk)
    );

    always_ff @(posedge ego_pitch_clk or negedge rst_n) begin
        if (!rst_n) begin
            ego_pitch <= '0;
        end else begin
            ego_pitch <= data;
        end
    end

    logic ego_forward_clk;

    clock_gate u_ego_forward_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_EGO_FORWARD),
        .scan_en   (scan_en),
        .gated_clk (ego_forward_clk)
    );

    always_ff @(posedge ego_forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            ego_forward <= '0;
        end else begin
            ego_forward <= data;
        end
    end

    logic ego_lateral_clk;

    clock_gate u_ego_lateral_gate (
        .clk       (clk),
        .enable    (register_write && register_address == ADDRESS_EGO_LATERAL),
        .scan_en   (scan_en),
        .gated_clk (ego_lateral_clk)
    );

    always_ff @(posedge ego_lateral_clk or negedge rst_n) begin
        if (!rst_n) begin
            ego_lateral <= '0;
        end else begin
            ego_lateral <= data;
        end
    end

    // TO THE CROSSING
    assign configuration = '{
        frame_tag:         frame_tag,
        fuse_enable:       fuse_enable,
        prior_enable:      prior_enable,
        frame_width:       frame_width,
        frame_height:      frame_height,
        roi_first_row:     roi_first_row,
        roi_last_row:      roi_last_row,
        roi_first_column:  roi_first_column,
        roi_last_column:   roi_last_column,
        horizon_row:       horizon_row,
        focal_length:      focal_length,
        row_gain:          row_gain,
        camera_height:     camera_height,
        inv_height:        inv_height,
        range_gain:        range_gain,
        range_offset:      range_offset,
        centre_column:     centre_column,
        lateral_gain:      lateral_gain,
        disp_precision:    disp_precision,
        prior_gain:        prior_gain,
        process_noise:     process_noise,
        initial_variance:  initial_variance,
        uniqueness_margin: uniqueness_margin,
        max_cost:          max_cost,
        height_gate:       height_gate,
        inv_cell_length:   inv_cell_length,
        inv_cell_width:    inv_cell_width,
        cell_aspect:       cell_aspect,
        inv_cell_aspect:   inv_cell_aspect
    };

    assign ego_shadow = '{
        yaw:     ego_yaw,
        pitch:   ego_pitch,
        forward: ego_forward,
        lateral: ego_lateral
    };

    // COMMIT
    assign commit_write = register_write && register_address == ADDRESS_EGO_COMMIT && data[0];
    assign commit_request = commit_write & ~commit_pending;
    assign commit_dropped = commit_write & commit_pending;

    // STATUS
    // An event and a write of 1 in the same cycle leave the bit set.
    always_comb begin
        status_clear = '0;
        if (register_write && register_address == ADDRESS_STATUS) begin
            status_clear = data[STATUS_BITS-1:0];
        end
        status_set = core_events;
        status_set[STATUS_COMMIT_DROPPED] = commit_dropped;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // REVISION
    logic [3:0] revision;

    revision_ties #(.VALUE(REVISION_VALUE)) u_revision (
        .revision (revision)
    );

    // READ
    always_comb begin
        register_read_data = '0;
        case (register_address)
            ADDRESS_IDENT:             register_read_data = IDENT_VALUE;
            ADDRESS_CONTROL:           register_read_data[2:0] = {configuration.frame_tag, configuration.prior_enable,
                                                                  configuration.fuse_enable};
            ADDRESS_STATUS:            register_read_data[STATUS_BITS-1:0] = status;
            ADDRESS_REVISION:          register_read_data[3:0] = revision;
            ADDRESS_FRAME_WIDTH:       register_read_data[10:0] = configuration.frame_width;
            ADDRESS_FRAME_HEIGHT:      register_read_data[10:0] = configuration.frame_height;
            ADDRESS_ROI_FIRST_ROW:     register_read_data[10:0] = configuration.roi_first_row;
            ADDRESS_ROI_LAST_ROW:      register_read_data[10:0] = configuration.roi_last_row;
            ADDRESS_ROI_FIRST_COLUMN:  register_read_data[10:0] = configuration.roi_first_column;
            ADDRESS_ROI_LAST_COLUMN:   register_read_data[10:0] = configuration.roi_last_column;
            ADDRESS_HORIZON_ROW:       register_read_data = configuration.horizon_row;
            ADDRESS_FOCAL_LENGTH:      register_read_data = configuration.focal_length;
            ADDRESS_ROW_GAIN:          register_read_data = configuration.row_gain;
            ADDRESS_CAMERA_HEIGHT:     register_read_data = configuration.camera_height;
            ADDRESS_INV_HEIGHT:        register_read_data = configuration.inv_height;
            ADDRESS_RANGE_GAIN:        register_read_data = configuration.range_gain;
            ADDRESS_RANGE_OFFSET:      register_read_data = configuration.range_offset;
            ADDRESS_CENTRE_COLUMN:     register_read_data[10:0] = configuration.centre_column;
            ADDRESS_LATERAL_GAIN:      register_read_data = configuration.lateral_gain;
            ADDRESS_DISP_PRECISION:    register_read_data = configuration.disp_precision;
            ADDRESS_PRIOR_GAIN:        register_read_data = configuration.prior_gain;
            ADDRESS_PROCESS_NOISE:     register_read_data = configuration.process_noise;
            ADDRESS_INITIAL_VARIANCE:  register_read_data = configuration.initial_variance;
            ADDRESS_UNIQUENESS_MARGIN: register_read_data[8:0] = configuration.uniqueness_margin;
            ADDRESS_MAX_COST:          register_read_data[8:0] = configuration.max_cost;
            ADDRESS_HEIGHT_GATE:       register_read_data = configuration.height_gate;
            ADDRESS_INV_CELL_LENGTH:   register_read_data = configuration.inv_cell_length;
            ADDRESS_INV_CELL_WIDTH:    register_read_data = configuration.inv_cell_width;
            ADDRESS_CELL_ASPECT:       register_read_data = configuration.cell_aspect;
            ADDRESS_INV_CELL_ASPECT:   register_read_data = configuration.inv_cell_aspect;
            ADDRESS_EGO_YAW:           register_read_data = ego_shadow.yaw;
            ADDRESS_EGO_PITCH:         register_read_data = ego_shadow.pitch;
            ADDRESS_EGO_FORWARD:       register_read_data = ego_shadow.forward;
            ADDRESS_EGO_LATERAL:       register_read_data = ego_shadow.lateral;
            ADDRESS_EGO_COMMIT:        register_read_data[0] = commit_pending;
            default: ;
        endcase
    end

    // FIELD RULES
    // Each of the 30 gated fields must load as the shared register with one case
    // statement did, so the reference keeps that case statement and the rules run on the
    // free clock. The masks come from the same function, written with a word of ones and
    // a word of zeros.
    typedef struct packed {
        config_t     configuration;
        ego_motion_t ego_shadow;
    } ring_fields_t;

    function automatic ring_fields_t written(input ring_fields_t fields, input logic [7:0] address,
                                             input logic [15:0] word);
        written = fields;
        case (address)
            ADDRESS_CONTROL: begin
                written.configuration.fuse_enable = word[0];
                written.configuration.prior_enable = word[1];
                written.configuration.frame_tag = word[2];
            end
            ADDRESS_FRAME_WIDTH:       written.configuration.frame_width = word[10:0];
            ADDRESS_FRAME_HEIGHT:      written.configuration.frame_height = word[10:0];
            ADDRESS_ROI_FIRST_ROW:     written.configuration.roi_first_row = word[10:0];
            ADDRESS_ROI_LAST_ROW:      written.configuration.roi_last_row = word[10:0];
            ADDRESS_ROI_FIRST_COLUMN:  written.configuration.roi_first_column = word[10:0];
            ADDRESS_ROI_LAST_COLUMN:   written.configuration.roi_last_column = word[10:0];
            ADDRESS_HORIZON_ROW:       written.configuration.horizon_row = word;
            ADDRESS_FOCAL_LENGTH:      written.configuration.focal_length = word;
            ADDRESS_ROW_GAIN:          written.configuration.row_gain = word;
            ADDRESS_CAMERA_HEIGHT:     written.configuration.camera_height = word;
            ADDRESS_INV_HEIGHT:        written.configuration.inv_height = word;
            ADDRESS_RANGE_GAIN:        written.configuration.range_gain = word;
            ADDRESS_RANGE_OFFSET:      written.configuration.range_offset = word;
            ADDRESS_CENTRE_COLUMN:     written.configuration.centre_column = word[10:0];
            ADDRESS_LATERAL_GAIN:      written.configuration.lateral_gain = word;
            ADDRESS_DISP_PRECISION:    written.configuration.disp_precision = word;
            ADDRESS_PRIOR_GAIN:        written.configuration.prior_gain = word;
            ADDRESS_PROCESS_NOISE:     written.configuration.process_noise = word;
            ADDRESS_INITIAL_VARIANCE:  written.configuration.initial_variance = word;
            ADDRESS_UNIQUENESS_MARGIN: written.configuration.uniqueness_margin = word[8:0];
            ADDRESS_MAX_COST:          written.configuration.max_cost = word[8:0];
            ADDRESS_HEIGHT_GATE:       written.configuration.height_gate = word;
            ADDRESS_INV_CELL_LENGTH:   written.configuration.inv_cell_length = word;
            ADDRESS_INV_CELL_WIDTH:    written.configuration.inv_cell_width = word;
            ADDRESS_CELL_ASPECT:       written.configuration.cell_aspect = word;
            ADDRESS_INV_CELL_ASPECT:   written.configuration.inv_cell_aspect = word;
            ADDRESS_EGO_YAW:           written.ego_shadow.yaw = word;
            ADDRESS_EGO_PITCH:         written.ego_shadow.pitch = word;
            ADDRESS_EGO_FORWARD:       written.ego_shadow.forward = word;
            ADDRESS_EGO_LATERAL:       written.ego_shadow.lateral = word;
            default: ;
        endcase
    endfunction

    // Fields 0 to 25 sit at FRAME_WIDTH to INV_CELL_ASPECT, 26 to 29 at EGO_YAW to EGO_LATERAL.
    for (genvar field = 0; field < 30; field++) begin : g_field_rules
        localparam logic [7:0] ADDRESS = field < 26 ? ADDRESS_FRAME_WIDTH + 8'(field) : ADDRESS_EGO_YAW + 8'(field - 26);
        localparam ring_fields_t MASK = written('0, ADDRESS, '1) ^ written('0, ADDRESS, '0);

        loads: assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
            register_write && (written('0, register_address, '1) & MASK) != '0
            |=> ({configuration, ego_shadow} & MASK) == $past(written({configuration, ego_shadow}, register_address, data) & MASK))
        else $error("field at address %h missed its write", ADDRESS);
        holds: assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
            !(register_write && (written('0, register_address, '1) & MASK) != '0)
            |=> $stable({configuration, ego_shadow} & MASK))
        else $error("field at address %h changed with no write", ADDRESS);
    end

endmodule
