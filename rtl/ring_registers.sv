// Ring-side registers: configuration, ego-motion shadow, commit request and sticky status.
module ring_registers
    import road_refiner_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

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

    // CONFIGURATION AND EGO-MOTION SHADOW
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configuration <= CONFIG_DEFAULT;
            ego_shadow <= '0;
        end else if (register_write) begin
            case (register_address)
                ADDRESS_CONTROL: begin
                    configuration.fuse_enable <= data[0];
                    configuration.prior_enable <= data[1];
                end
                ADDRESS_FRAME_WIDTH:       configuration.frame_width <= data[10:0];
                ADDRESS_FRAME_HEIGHT:      configuration.frame_height <= data[10:0];
                ADDRESS_ROI_FIRST_ROW:     configuration.roi_first_row <= data[10:0];
                ADDRESS_ROI_LAST_ROW:      configuration.roi_last_row <= data[10:0];
                ADDRESS_ROI_FIRST_COLUMN:  configuration.roi_first_column <= data[10:0];
                ADDRESS_ROI_LAST_COLUMN:   configuration.roi_last_column <= data[10:0];
                ADDRESS_HORIZON_ROW:       configuration.horizon_row <= data;
                ADDRESS_FOCAL_LENGTH:      configuration.focal_length <= data;
                ADDRESS_ROW_GAIN:          configuration.row_gain <= data;
                ADDRESS_CAMERA_HEIGHT:     configuration.camera_height <= data;
                ADDRESS_INV_HEIGHT:        configuration.inv_height <= data;
                ADDRESS_RANGE_GAIN:        configuration.range_gain <= data;
                ADDRESS_RANGE_OFFSET:      configuration.range_offset <= data;
                ADDRESS_CENTRE_COLUMN:     configuration.centre_column <= data[10:0];
                ADDRESS_LATERAL_GAIN:      configuration.lateral_gain <= data;
                ADDRESS_DISP_PRECISION:    configuration.disp_precision <= data;
                ADDRESS_PRIOR_GAIN:        configuration.prior_gain <= data;
                ADDRESS_PROCESS_NOISE:     configuration.process_noise <= data;
                ADDRESS_INITIAL_VARIANCE:  configuration.initial_variance <= data;
                ADDRESS_UNIQUENESS_MARGIN: configuration.uniqueness_margin <= data[8:0];
                ADDRESS_MAX_COST:          configuration.max_cost <= data[8:0];
                ADDRESS_HEIGHT_GATE:       configuration.height_gate <= data;
                ADDRESS_INV_CELL_LENGTH:   configuration.inv_cell_length <= data;
                ADDRESS_INV_CELL_WIDTH:    configuration.inv_cell_width <= data;
                ADDRESS_CELL_ASPECT:       configuration.cell_aspect <= data;
                ADDRESS_INV_CELL_ASPECT:   configuration.inv_cell_aspect <= data;
                ADDRESS_EGO_YAW:           ego_shadow.yaw <= data;
                ADDRESS_EGO_PITCH:         ego_shadow.pitch <= data;
                ADDRESS_EGO_FORWARD:       ego_shadow.forward <= data;
                ADDRESS_EGO_LATERAL:       ego_shadow.lateral <= data;
                default: ;
            endcase
        end
    end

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

    // READ
    always_comb begin
        register_read_data = '0;
        case (register_address)
            ADDRESS_IDENT:             register_read_data = IDENT_VALUE;
            ADDRESS_CONTROL:           register_read_data[1:0] = {configuration.prior_enable, configuration.fuse_enable};
            ADDRESS_STATUS:            register_read_data[STATUS_BITS-1:0] = status;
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

        loads: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
            register_write && (written('0, register_address, '1) & MASK) != '0
            |=> ({configuration, ego_shadow} & MASK) == $past(written({configuration, ego_shadow}, register_address, data) & MASK));
        holds: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
            !(register_write && (written('0, register_address, '1) & MASK) != '0)
            |=> $stable({configuration, ego_shadow} & MASK));
    end

endmodule
