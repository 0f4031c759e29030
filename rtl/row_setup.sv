// Plane factors of the next row and the per-cell search centre and penalty weight, on one shared multiplier.
module row_setup
    import road_refiner_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  config_t     cfg,
    input  logic [15:0] row_pitch,             // s1.15 rad
    input  logic        map_init_done,
    input  logic        prior_busy,

    // REQUESTS
    input  logic        setup_request,
    input  logic        next_row_new_frame,    // the row after the current one starts a frame
    input  logic [10:0] next_row,
    output logic        setup_busy,
    output logic        setup_target_valid,
    output logic        setup_target_new_frame,
    output logic [10:0] setup_target_row,

    // PRIOR READS
    output logic        cache_rd_en,
    output logic [8:0]  cache_rd_addr,
    input  logic [63:0] cache_rd_even,
    input  logic [63:0] cache_rd_odd,

    // ROW PRIOR CACHE WRITES
    output logic        cache_write,
    output logic [3:0]  cache_write_index,
    output logic [11:0] cache_write_centre,
    output logic [15:0] cache_write_weight,

    // ROW FACTORS
    output logic [11:0] flat_disparity,        // d0, u8.4
    output logic [19:0] height_factor,         // k, u4.16
    output logic [31:0] precision,             // w, u22.10
    output logic [19:0] lateral_scale,         // s, u4.16
    output logic [31:0] lateral_origin,        // x at column 0, s.16
    output logic [5:0]  range_cell,
    output logic        row_map,
    output logic        row_with_prior
);

    // SEQUENCE
    typedef enum logic [2:0] {
        IDLE,
        FACTORS,
        WAIT_INVERSE,
        INVERSE,
        CELLS,
        FINISH
    } phase_t;

    // Two-pass products take the low part first, so the operand (g^2 or k^2) can wait
    // in the partial register that the low product then replaces.
    typedef enum logic [4:0] {
        NONE,
        PITCH,
        FLAT,
        GAIN,
        GAIN_SQUARE_LOW,
        GAIN_SQUARE_HIGH,
        PRECISION_LOW,
        PRECISION_HIGH,
        RANGE,
        HEIGHT,
        LATERAL,
        FACTOR_SQUARE_LOW,
        FACTOR_SQUARE_HIGH,
        ORIGIN,
        PENALTY_LOW,
        PENALTY_HIGH,
        CENTRE,
        WEIGHT_LOW,
        WEIGHT_HIGH
    } kind_t;

    localparam logic [4:0] LAST_FACTOR_STEP  = 5'd18;
    localparam logic [4:0] FIRST_READ_STEP   = 5'd5;
    localparam logic [4:0] LAST_INVERSE_STEP = 5'd7;

    phase_t      phase;
    logic [4:0]  step;
    logic [3:0]  work_cell;
    logic [1:0]  pass;
    logic        pending;
    logic        inverse_ready;
    logic        cells_wanted;

    // DATAPATH CLOCK
    // The datapath registers hold still between setups, which take some 90 of the
    // 4400 cycles of a row.
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (setup_busy),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    // WORKING VALUES
    logic signed [21:0] row_offset;            // dv, s.4 rows
    logic [11:0]        flat_working;          // d0 of the row in setup
    logic [17:0]        height_gain;           // g, u10.8
    logic [31:0]        penalty_gain;          // kk, u8.24
    logic [39:0]        partial;               // low product, g^2 or k^2
    logic [11:0]        centre_held;

    // SHARED MULTIPLIER
    logic signed [24:0] operand_a;
    logic signed [16:0] operand_b;
    kind_t              kind;
    kind_t              ahead_kind;            // kind of the next step, if the setup carries on
    logic signed [41:0] product;
    kind_t              product_kind;
    logic [3:0]         product_cell;

    // DIVIDER
    logic        divider_start;
    logic        divider_busy;
    logic        divider_done;
    logic [20:0] inverse_disparity;            // u0.20

    // PRIOR READS
    // Each pass reads its cell three cycles ahead, only while the prior banks are free;
    // a refused read turns the row into one without prior. The read data arrives from
    // the far side of the die, so it is registered before it meets the multiplier.
    logic       read_slot;
    logic [3:0] read_cell;
    logic       read_refused;
    logic [1:0] read_odd;                      // l[0] of the reads in flight

    always_comb begin
        read_slot = 1'b0;
        read_cell = work_cell + 4'd1;
        if (phase == INVERSE && step >= FIRST_READ_STEP) begin
            read_slot = row_map & map_init_done;
            read_cell = 4'd0;
        end else if (phase == CELLS) begin
            read_slot = (work_cell != 4'd15);
        end
    end

    assign cache_rd_en   = read_slot & ~prior_busy;
    assign cache_rd_addr = {range_cell, read_cell[3:1]};
    assign read_refused  = read_slot & prior_busy;

    logic [63:0] prior_word;

    assign prior_word = read_odd[1] ? cache_rd_odd : cache_rd_even;

    always_ff @(posedge datapath_clk) begin
        read_odd <= {read_odd[0], read_cell[0]};
    end

    // ISSUE
    function automatic kind_t kind_at(phase_t at_phase, logic [4:0] at_step, logic [1:0] at_pass);
        kind_t issued;
        issued = NONE;
        case (at_phase)
            FACTORS: begin
                case (at_step)
                    5'd0:    issued = PITCH;
                    5'd2:    issued = FLAT;
                    5'd12:   issued = GAIN;
                    5'd14:   issued = GAIN_SQUARE_LOW;
                    5'd15:   issued = GAIN_SQUARE_HIGH;
                    5'd17:   issued = PRECISION_LOW;
                    5'd18:   issued = PRECISION_HIGH;
                    default: issued = NONE;
                endcase
            end
            INVERSE: begin
                case (at_step)
                    5'd0:    issued = RANGE;
                    5'd1:    issued = HEIGHT;
                    5'd2:    issued = LATERAL;
                    5'd3:    issued = FACTOR_SQUARE_LOW;
                    5'd4:    issued = FACTOR_SQUARE_HIGH;
                    5'd5:    issued = ORIGIN;
                    5'd6:    issued = PENALTY_LOW;
                    5'd7:    issued = PENALTY_HIGH;
                    default: issued = NONE;
                endcase
            end
            CELLS: begin
                case (at_pass)
                    2'd0:    issued = CENTRE;
                    2'd1:    issued = WEIGHT_LOW;
                    default: issued = WEIGHT_HIGH;
                endcase
            end
            default: begin
            end
        endcase
        return issued;
    endfunction

    assign kind = kind_at(phase, step, pass);

    // OPERAND SOURCES
    // One flag for each source of an operand. The partial register is taken in four
    // slices, named after the kinds that use them.
    typedef struct packed {
        logic focal_length;
        logic row_offset;
        logic inv_height;
        logic height_gain;
        logic precision_low;                   // partial[13:0]
        logic precision_high;                  // partial[35:14]
        logic inverse_disparity;
        logic height_factor;
        logic lateral_scale;
        logic penalty_low;                     // partial[19:0]
        logic penalty_high;                    // partial[39:20]
        logic prior_precision;
    } source_a_t;

    typedef struct packed {
        logic row_pitch;
        logic row_gain;
        logic flat_working;
        logic gain_low;                        // height_gain[15:0]
        logic gain_high;                       // height_gain[17:16]
        logic disp_precision;
        logic range_gain;
        logic camera_height;
        logic lateral_gain;
        logic factor_low;                      // height_factor[15:0]
        logic factor_high;                     // height_factor[19:16]
        logic centre_column;
        logic prior_gain;
        logic prior_mean;
        logic penalty_gain_low;                // penalty_gain[15:0]
        logic penalty_gain_high;               // penalty_gain[31:16]
    } source_b_t;

    typedef struct packed {
        source_a_t a;
        source_b_t b;
    } select_t;

    function automatic select_t select_for(kind_t issued);
        select_t chosen;
        chosen = '0;
        case (issued)
            PITCH:              begin chosen.a.focal_length      = 1'b1; chosen.b.row_pitch         = 1'b1; end
            FLAT:               begin chosen.a.row_offset        = 1'b1; chosen.b.row_gain          = 1'b1; end
            GAIN:               begin chosen.a.inv_height        = 1'b1; chosen.b.flat_working      = 1'b1; end
            GAIN_SQUARE_LOW:    begin chosen.a.height_gain       = 1'b1; chosen.b.gain_low          = 1'b1; end
            GAIN_SQUARE_HIGH:   begin chosen.a.height_gain       = 1'b1; chosen.b.gain_high         = 1'b1; end
            PRECISION_LOW:      begin chosen.a.precision_low     = 1'b1; chosen.b.disp_precision    = 1'b1; end
            PRECISION_HIGH:     begin chosen.a.precision_high    = 1'b1; chosen.b.disp_precision    = 1'b1; end
            RANGE:              begin chosen.a.inverse_disparity = 1'b1; chosen.b.range_gain        = 1'b1; end
            HEIGHT:             begin chosen.a.inverse_disparity = 1'b1; chosen.b.camera_height     = 1'b1; end
            LATERAL:            begin chosen.a.inverse_disparity = 1'b1; chosen.b.lateral_gain      = 1'b1; end
            FACTOR_SQUARE_LOW:  begin chosen.a.height_factor     = 1'b1; chosen.b.factor_low        = 1'b1; end
            FACTOR_SQUARE_HIGH: begin chosen.a.height_factor     = 1'b1; chosen.b.factor_high       = 1'b1; end
            ORIGIN:             begin chosen.a.lateral_scale     = 1'b1; chosen.b.centre_column     = 1'b1; end
            PENALTY_LOW:        begin chosen.a.penalty_low       = 1'b1; chosen.b.prior_gain        = 1'b1; end
            PENALTY_HIGH:       begin chosen.a.penalty_high      = 1'b1; chosen.b.prior_gain        = 1'b1; end
            CENTRE:             begin chosen.a.height_gain       = 1'b1; chosen.b.prior_mean        = 1'b1; end
            WEIGHT_LOW:         begin chosen.a.prior_precision   = 1'b1; chosen.b.penalty_gain_low  = 1'b1; end
            WEIGHT_HIGH:        begin chosen.a.prior_precision   = 1'b1; chosen.b.penalty_gain_high = 1'b1; end
            default: begin
            end
        endcase
        return chosen;
    endfunction

    // The kind of the next step, on the guess that the setup carries on. The guess misses
    // only before a cycle that issues nothing (WAIT_INVERSE, FINISH or IDLE).
    always_comb begin
        case (phase)
            IDLE, FINISH: ahead_kind = kind_at(FACTORS, 5'd0, 2'd0);
            FACTORS:      ahead_kind = (step == LAST_FACTOR_STEP) ? kind_at(INVERSE, 5'd0, 2'd0)
                                                                  : kind_at(FACTORS, step + 5'd1, 2'd0);
            WAIT_INVERSE: ahead_kind = kind_at(INVERSE, 5'd0, 2'd0);
            INVERSE:      ahead_kind = (step == LAST_INVERSE_STEP) ? kind_at(CELLS, 5'd0, 2'd0)
                                                                   : kind_at(INVERSE, step + 5'd1, 2'd0);
            CELLS:        ahead_kind = kind_at(CELLS, 5'd0, (pass == 2'd2) ? 2'd0 : pass + 2'd1);
            default:      ahead_kind = NONE;
        endcase
    end

    always_ff @(posedge datapath_clk) begin
        product <= operand_a * operand_b;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_kind <= NONE;
            product_cell <= 4'd0;
        end else begin
            product_kind <= kind;
            product_cell <= work_cell;
        end
    end

    // RESULT FORMS
    // One adder joins the two halves of every two-pass product.
    logic               square_high;
    logic [40:0]        sum;
    logic signed [21:0] offset_value;
    logic [11:0]        flat_value;
    logic [17:0]        gain_value;
    logic [31:0]        sum_saturated;
    logic signed [22:0] range_value;
    logic [19:0]        height_value;
    logic [19:0]        lateral_value;
    logic signed [18:0] centre_sum;
    logic [11:0]        centre_value;
    logic [15:0]        weight_value;
    logic               sky;

    assign square_high = (product_kind == GAIN_SQUARE_HIGH) || (product_kind == FACTOR_SQUARE_HIGH);

    always_comb begin
        logic [40:0] partial_term;
        case (product_kind)
            PRECISION_HIGH: partial_term = 41'(partial[39:14]);
            PENALTY_HIGH:   partial_term = 41'(partial[39:20]);
            WEIGHT_HIGH:    partial_term = 41'(partial[39:16]);
            default:        partial_term = 41'(partial);
        endcase
        sum = (square_high ? {1'b0, product[23:0], 16'd0} : 41'(product[39:0])) + partial_term;
    end

    always_comb begin
        if (product < 0) begin
            flat_value = 12'd0;
        end else if (product[41:28] != '0) begin
            flat_value = '1;
        end else begin
            flat_value = product[27:16];
        end
    end

    assign offset_value  = signed'({7'd0, setup_target_row, 4'd0}) - signed'({6'd0, cfg.horizon_row})
                         + 22'(product >>> 11);
    assign gain_value    = (product[41:28] != '0) ? '1 : product[27:10];
    assign sum_saturated = (sum[40:32] != '0) ? '1 : sum[31:0];
    assign range_value   = signed'({1'b0, product[37:16]}) - signed'({7'd0, cfg.range_offset});
    assign height_value  = (product[41:37] != '0) ? '1 : product[36:17];
    assign lateral_value = (product[41:36] != '0) ? '1 : product[35:16];
    assign centre_sum    = signed'({7'd0, flat_working}) + 19'(product >>> 16);
    assign weight_value  = (sum[40:20] != '0) ? '1 : sum[19:4];
    assign sky           = flat_working < 12'd16;

    always_comb begin
        if (centre_sum < 0) begin
            centre_value = 12'd0;
        end else if (centre_sum > 19'sd4095) begin
            centre_value = '1;
        end else begin
            centre_value = centre_sum[11:0];
        end
    end

    assign divider_start = (product_kind == FLAT);

    // The quotient stays put until the next start, so it serves as the row's inverse disparity.
    serial_divider #(
        .NUMERATOR_WIDTH   (25),
        .DENOMINATOR_WIDTH (12),
        .QUOTIENT_WIDTH    (21)
    ) u_divider (
        .clk         (datapath_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (divider_start),
        .numerator   (25'h100_0000),
        .denominator (flat_value),
        .busy        (divider_busy),
        .done        (divider_done),
        .quotient    (inverse_disparity)
    );

    // NEXT VALUES
    logic signed [21:0] row_offset_next;
    logic [17:0]        height_gain_next;
    logic [39:0]        partial_next;
    logic [31:0]        penalty_gain_next;
    logic [19:0]        height_factor_next;

    always_comb begin
        row_offset_next    = row_offset;
        height_gain_next   = height_gain;
        partial_next       = partial;
        penalty_gain_next  = penalty_gain;
        height_factor_next = height_factor;
        case (product_kind)
            PITCH: begin
                row_offset_next = offset_value;
            end
            GAIN: begin
                height_gain_next = gain_value;
            end
            GAIN_SQUARE_LOW, PRECISION_LOW, FACTOR_SQUARE_LOW, PENALTY_LOW, WEIGHT_LOW: begin
                partial_next = product[39:0];
            end
            GAIN_SQUARE_HIGH, FACTOR_SQUARE_HIGH: begin
                partial_next = sum[39:0];
            end
            HEIGHT: begin
                height_factor_next = height_value;
            end
            PENALTY_HIGH: begin
                penalty_gain_next = sum_saturated;
            end
            default: begin
            end
        endcase
    end

    // OPERAND REGISTERS
    // The operands of a step are loaded in the cycle before it from the next values of
    // their sources, so that no select sits in front of the multiplier. The configuration
    // and the pitch are sampled in that earlier cycle, which the specification allows: a
    // configuration write reaches the core at no set cycle, and the pitch changes only at
    // a frame pass start.
    select_t ahead;

    assign ahead = select_for(ahead_kind);

    always_ff @(posedge datapath_clk) begin
        operand_a <= ({25{ahead.a.focal_length}}      & 25'(cfg.focal_length))
                   | ({25{ahead.a.row_offset}}        & 25'(row_offset_next))
                   | ({25{ahead.a.inv_height}}        & 25'(cfg.inv_height))
                   | ({25{ahead.a.height_gain}}       & 25'(height_gain_next))
                   | ({25{ahead.a.precision_low}}     & 25'(partial_next[13:0]))
                   | ({25{ahead.a.precision_high}}    & 25'(partial_next[35:14]))
                   | ({25{ahead.a.inverse_disparity}} & 25'(inverse_disparity))
                   | ({25{ahead.a.height_factor}}     & 25'(height_factor_next))
                   | ({25{ahead.a.lateral_scale}}     & 25'(lateral_scale))
                   | ({25{ahead.a.penalty_low}}       & 25'(partial_next[19:0]))
                   | ({25{ahead.a.penalty_high}}      & 25'(partial_next[39:20]))
                   | ({25{ahead.a.prior_precision}}   & 25'(prior_word[47:24]));
        operand_b <= ({17{ahead.b.row_pitch}}         & 17'(signed'(row_pitch)))
                   | ({17{ahead.b.row_gain}}          & 17'(cfg.row_gain))
                   | ({17{ahead.b.flat_working}}      & 17'(flat_working))
                   | ({17{ahead.b.gain_low}}          & 17'(height_gain_next[15:0]))
                   | ({17{ahead.b.gain_high}}         & 17'(height_gain_next[17:16]))
                   | ({17{ahead.b.disp_precision}}    & 17'(cfg.disp_precision))
                   | ({17{ahead.b.range_gain}}        & 17'(cfg.range_gain))
                   | ({17{ahead.b.camera_height}}     & 17'(cfg.camera_height))
                   | ({17{ahead.b.lateral_gain}}      & 17'(cfg.lateral_gain))
                   | ({17{ahead.b.factor_low}}        & 17'(height_factor_next[15:0]))
                   | ({17{ahead.b.factor_high}}       & 17'(height_factor_next[19:16]))
                   | ({17{ahead.b.centre_column}}     & 17'(cfg.centre_column))
                   | ({17{ahead.b.prior_gain}}        & 17'(cfg.prior_gain))
                   | ({17{ahead.b.prior_mean}}        & 17'(signed'(prior_word[63:48])))
                   | ({17{ahead.b.penalty_gain_low}}  & 17'(penalty_gain_next[15:0]))
                   | ({17{ahead.b.penalty_gain_high}} & 17'(penalty_gain_next[31:16]));
    end

    // WORKING REGISTERS
    always_ff @(posedge datapath_clk) begin
        row_offset   <= row_offset_next;
        height_gain  <= height_gain_next;
        partial      <= partial_next;
        penalty_gain <= penalty_gain_next;
        case (product_kind)
            FLAT: begin
                flat_working <= flat_value;
            end
            CENTRE: begin
                centre_held <= centre_value;
            end
            default: begin
            end
        endcase
    end

    // ROW FACTOR REGISTERS
    // The precision is written 22 edges and the others 30 or more edges after the
    // row's last pixel, when its last result has been taken. The flat-road disparity
    // also serves pixels beyond the line and unprepared rows, so it changes only when
    // the setup ends.
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            flat_disparity <= 12'd0;
            height_factor  <= 20'd0;
            precision      <= 32'd0;
            lateral_scale  <= 20'd0;
            lateral_origin <= 32'd0;
            range_cell     <= 6'd0;
            row_map        <= 1'b0;
        end else begin
            if (phase == FINISH) begin
                flat_disparity <= flat_working;
            end
            height_factor <= height_factor_next;
            case (product_kind)
                PRECISION_HIGH: begin
                    precision <= sum_saturated;
                end
                RANGE: begin
                    range_cell <= range_value[13:8];
                    row_map    <= ~sky & (range_value >= 0) & (range_value < 23'sd16384);
                end
                LATERAL: begin
                    lateral_scale <= lateral_value;
                end
                ORIGIN: begin
                    lateral_origin <= -product[31:0];
                end
                default: begin
                end
            endcase
        end
    end

    // CACHE WRITES
    // The write is registered on the free clock, so the last entry is written in the
    // cycle after the setup ends; a pixel reads the cache no earlier than one cycle
    // after its line start is checked against the setup.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_write <= 1'b0;
        end else begin
            cache_write <= (product_kind == WEIGHT_HIGH);
        end
    end

    // The cache reads the write word only under cache_write, so the word loads with it.
    logic cache_write_clk;

    clock_gate u_cache_write_gate (
        .clk       (clk),
        .enable    (product_kind == WEIGHT_HIGH),
        .scan_en   (scan_en),
        .gated_clk (cache_write_clk)
    );

    always_ff @(posedge cache_write_clk) begin
        cache_write_index  <= product_cell;
        cache_write_centre <= centre_held;
        cache_write_weight <= weight_value;
    end

    // SEQUENCER
    logic start_now;

    assign start_now = (phase == IDLE && setup_request) || (phase == FINISH && (pending || setup_request));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase                  <= IDLE;
            step                   <= 5'd0;
            work_cell              <= 4'd0;
            pass                   <= 2'd0;
            pending                <= 1'b0;
            inverse_ready          <= 1'b0;
            cells_wanted           <= 1'b0;
            row_with_prior         <= 1'b0;
            setup_target_valid     <= 1'b0;
            setup_target_new_frame <= 1'b0;
            setup_target_row       <= 11'd0;
        end else begin
            if (divider_done) begin
                inverse_ready <= 1'b1;
            end

            if (setup_request && phase != IDLE && phase != FINISH) begin
                pending <= 1'b1;
            end

            case (phase)
                IDLE: begin
                end
                FACTORS: begin
                    step <= step + 5'd1;
                    if (step == LAST_FACTOR_STEP) begin
                        step  <= 5'd0;
                        phase <= (inverse_ready || divider_done) ? INVERSE : WAIT_INVERSE;
                    end
                end
                WAIT_INVERSE: begin
                    if (divider_done) begin
                        phase <= INVERSE;
                    end
                end
                INVERSE: begin
                    step <= step + 5'd1;
                    if (step == FIRST_READ_STEP) begin
                        cells_wanted   <= read_slot & ~prior_busy;
                        row_with_prior <= read_slot & ~prior_busy;
                    end
                    if (step == LAST_INVERSE_STEP) begin
                        step      <= 5'd0;
                        work_cell <= 4'd0;
                        pass      <= 2'd0;
                        phase     <= (cells_wanted && !read_refused) ? CELLS : FINISH;
                        if (read_refused) begin
                            row_with_prior <= 1'b0;
                        end
                    end
                end
                CELLS: begin
                    pass <= pass + 2'd1;
                    if (pass == 2'd2) begin
                        pass      <= 2'd0;
                        work_cell <= work_cell + 4'd1;
                    end
                    if (read_refused) begin
                        row_with_prior <= 1'b0;
                        phase          <= FINISH;
                    end else if (pass == 2'd2 && work_cell == 4'd15) begin
                        phase <= FINISH;
                    end
                end
                FINISH: begin
                    setup_target_valid <= 1'b1;
                    phase              <= IDLE;
                    pending            <= 1'b0;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase

            if (start_now) begin
                phase                  <= FACTORS;
                step                   <= 5'd0;
                inverse_ready          <= 1'b0;
                row_with_prior         <= 1'b0;
                setup_target_new_frame <= next_row_new_frame;
                setup_target_row       <= next_row_new_frame ? 11'd0 : next_row;
            end
        end
    end

    assign setup_busy = (phase != IDLE) | setup_request;

    // CHECKS
    // The inverse disparity is read from the divider output after its done pulse.
    assert property (@(posedge clk) disable iff (test_mode) (phase == INVERSE) |-> !divider_busy);

    // The operands of every cycle that issues a product were loaded for its kind, so a
    // missed guess of the step ahead never reaches a product that is used.
    assert property (@(posedge clk) disable iff (test_mode) (kind != NONE) |-> ($past(ahead_kind) == kind));

endmodule
