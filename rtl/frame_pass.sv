// Map initialisation and the frame pass sequence, with the divider and multiplier they share.
module frame_pass
    import road_refiner_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  config_t            cfg,
    input  logic               cfg_valid,
    input  ego_motion_t        ego,
    input  logic               ego_commit,
    input  logic               frame_end,

    // PIXEL PART
    output logic               map_init_done,
    output logic               prior_busy,
    output logic               pass_busy,
    output logic               warp_done,
    output logic [15:0]        row_pitch,

    // EVENTS
    output logic               event_stream_cut,
    output logic               event_no_motion,
    output logic               event_pass_skipped,

    // FUSION
    input  logic               fusion_idle,
    input  logic signed [32:0] fusion_multiply_a,
    input  logic signed [18:0] fusion_multiply_b,
    output logic signed [51:0] product,

    // MAP STREAM
    output logic               map_tvalid,
    input  logic               map_tready,
    output logic [63:0]        map_tdata,
    output logic               map_tlast,
    output logic               map_tuser,

    // MAP STORE
    output logic               init_write,
    output logic [7:0]         init_address,
    output logic [63:0]        init_prior_word,
    output logic               convert_read,
    output logic               convert_write,
    output logic [9:0]         convert_cell,
    output logic [63:0]        convert_write_word,
    output logic               warp_read,
    output logic [7:0]         warp_read_address [4],
    output logic               warp_write,
    output logic [9:0]         warp_write_cell,
    output logic [63:0]        warp_write_word,
    output logic               stream_read,
    output logic [9:0]         stream_read_cell,
    output logic               stream_clear,
    output logic [9:0]         stream_clear_cell,
    input  logic [63:0]        prior_read_word,
    input  logic [63:0]        current_read_word,
    input  logic [63:0]        current_dout [4]
);

    // SEQUENCE
    typedef enum logic [2:0] {
        WAIT_CONFIG,
        INIT_DIVIDE,
        INIT_WRITE,
        IDLE,
        DRAIN,
        START,
        CONVERT,
        WARP
    } pass_state_t;

    // The frame end leaves the pixel pipeline with the frame's last measurement.
    // The wait leaves room for measurements that trail it, and fusion_idle then
    // covers the fusion stages themselves.
    localparam int DRAIN_CYCLES = 16;

    pass_state_t state;
    logic [4:0]  drain_count;
    logic        convert_start;
    logic        convert_done;
    logic        warp_start;
    logic        stream_start;
    logic        stream_running;
    logic        stream_running_next;
    logic        stream_cut;
    logic        divider_busy;
    logic        divider_done;
    logic [31:0] quotient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= WAIT_CONFIG;
            drain_count   <= '0;
            map_init_done <= 1'b0;
            convert_start <= 1'b0;
            warp_start    <= 1'b0;
            stream_start  <= 1'b0;
        end else begin
            convert_start <= 1'b0;
            warp_start    <= 1'b0;
            stream_start  <= 1'b0;
            case (state)
                WAIT_CONFIG: begin
                    if (cfg_valid) begin
                        state <= INIT_DIVIDE;
                    end
                end
                INIT_DIVIDE: begin
                    if (divider_done) begin
                        state <= INIT_WRITE;
                    end
                end
                INIT_WRITE: begin
                    if (init_address == 8'hFF) begin
                        state         <= IDLE;
                        map_init_done <= 1'b1;
                    end
                end
                IDLE: begin
                    if (frame_end) begin
                        state       <= DRAIN;
                        drain_count <= 5'(DRAIN_CYCLES - 1);
                    end
                end
                DRAIN: begin
                    if (drain_count != '0) begin
                        drain_count <= drain_count - 1'b1;
                    end else if (fusion_idle) begin
                        state <= START;
                    end
                end
                START: begin
                    state         <= CONVERT;
                    convert_start <= 1'b1;
                end
                CONVERT: begin
                    if (convert_done) begin
                        state      <= WARP;
                        warp_start <= 1'b1;
                    end
                end
                default: begin
                    if (warp_done) begin
                        state        <= IDLE;
                        stream_start <= 1'b1;
                    end
                end
            endcase
        end
    end

    logic init_clk;

    clock_gate u_init_gate (
        .clk       (clk),
        .enable    (state == INIT_WRITE),
        .scan_en   (scan_en),
        .gated_clk (init_clk)
    );

    always_ff @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_address <= '0;
        end else begin
            init_address <= init_address + 1'b1;
        end
    end

    assign prior_busy = (state == INIT_DIVIDE) || (state == INIT_WRITE) || (state == DRAIN)
                     || (state == START) || (state == CONVERT) || (state == WARP);
    assign pass_busy  = (state != WAIT_CONFIG && state != IDLE) || stream_start || stream_running;

    // EGO-MOTION
    logic        motion_committed;              // a commit arrived since the last pass start
    ego_motion_t motion;
    logic        motion_clk;

    assign row_pitch = motion.pitch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            motion_committed <= 1'b0;
        end else if (state == START) begin
            motion_committed <= 1'b0;
        end else if (ego_commit) begin
            motion_committed <= 1'b1;
        end
    end

    clock_gate u_motion_gate (
        .clk       (clk),
        .enable    (state == START),
        .scan_en   (scan_en),
        .gated_clk (motion_clk)
    );

    always_ff @(posedge motion_clk or negedge rst_n) begin
        if (!rst_n) begin
            motion <= '0;
        end else begin
            motion <= (motion_committed || ego_commit) ? ego : '0;
        end
    end

    // FRAME TAG
    // Every frame end counts, also one that a running pass skips. A pass takes the count
    // at the frame end that starts it and hands it to its packet at stream_start, by
    // which time later frame ends may have been counted.
    logic [3:0] frame_end_count;
    logic [3:0] frame_end_count_next;
    logic [3:0] pass_tag;

    assign frame_end_count_next = frame_end_count + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end_count <= '0;
        end else if (frame_end) begin
            frame_end_count <= frame_end_count_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_tag <= '0;
        end else if (frame_end && state == IDLE) begin
            pass_tag <= cfg.frame_tag ? frame_end_count_next : 4'd0;
        end
    end

    // EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_stream_cut   <= 1'b0;
            event_no_motion    <= 1'b0;
            event_pass_skipped <= 1'b0;
        end else begin
            event_stream_cut   <= stream_cut;
            event_no_motion    <= (state == START) && !motion_committed && !ego_commit;
            event_pass_skipped <= frame_end && state != IDLE;
        end
    end

    // INITIALISATION
    // The flat-road precision min(2^24 - 1, 2^16 / INITIAL_VARIANCE) comes from
    // the divider before the 256 write cycles and is held in its quotient.
    assign init_write      = (state == INIT_WRITE);
    assign init_prior_word = {16'h0000, (quotient[31:24] != '0) ? 24'hFF_FFFF : quotient[23:0], 24'h00_0000};

    // SHARED ARITHMETIC CLOCK
    logic arithmetic_enable;
    logic arithmetic_clk;

    assign arithmetic_enable = (state != WAIT_CONFIG && state != IDLE) || (state == WAIT_CONFIG && cfg_valid)
                            || stream_start || stream_running || !fusion_idle;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (arithmetic_enable),
        .scan_en   (scan_en),
        .gated_clk (arithmetic_clk)
    );

    // PASS STEPS
    logic               convert_divide_start;
    logic [31:0]        convert_denominator;
    logic signed [32:0] convert_multiply_a;
    logic signed [18:0] convert_multiply_b;
    logic               convert_load;
    logic               convert_add;
    logic               warp_divide_start;
    logic [31:0]        warp_denominator;
    logic signed [32:0] warp_multiply_a;
    logic signed [18:0] warp_multiply_b;
    logic               warp_load;
    logic               warp_add;
    logic               stream_divide_start;
    logic [29:0]        stream_numerator;
    logic [17:0]        stream_denominator;
    logic signed [32:0] stream_multiply_a;
    logic signed [18:0] stream_multiply_b;
    logic               stream_load;
    logic               stream_add;
    logic               stale_valid;
    logic [9:0]         stale_from;
    logic signed [51:0] accumulator;

    map_convert u_map_convert (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .start              (convert_start),
        .done               (convert_done),
        .stale_valid        (stale_valid),
        .stale_from         (stale_from),
        .convert_read       (convert_read),
        .convert_write      (convert_write),
        .convert_cell       (convert_cell),
        .convert_write_word (convert_write_word),
        .prior_read_word    (prior_read_word),
        .current_read_word  (current_read_word),
        .divide_start       (convert_divide_start),
        .divide_denominator (convert_denominator),
        .quotient           (quotient),
        .multiply_a         (convert_multiply_a),
        .multiply_b         (convert_multiply_b),
        .accumulate_load    (convert_load),
        .accumulate_add     (convert_add),
        .accumulator        (accumulator)
    );

    map_warp u_map_warp (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .cfg                (cfg),
        .motion             (motion),
        .start              (warp_start),
        .done               (warp_done),
        .warp_read          (warp_read),
        .warp_read_address  (warp_read_address),
        .warp_write         (warp_write),
        .warp_write_cell    (warp_write_cell),
        .warp_write_word    (warp_write_word),
        .current_dout       (current_dout),
        .divide_start       (warp_divide_start),
        .divide_denominator (warp_denominator),
        .quotient           (quotient),
        .multiply_a         (warp_multiply_a),
        .multiply_b         (warp_multiply_b),
        .accumulate_load    (warp_load),
        .accumulate_add     (warp_add),
        .product            (product),
        .accumulator        (accumulator)
    );

    map_stream u_map_stream (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .cfg                (cfg),
        .start              (stream_start),
        .pass_start         (state == START),
        .pass_tag           (pass_tag),
        .running            (stream_running),
        .running_next       (stream_running_next),
        .cut                (stream_cut),
        .stale_valid        (stale_valid),
        .stale_from         (stale_from),
        .stream_read        (stream_read),
        .stream_read_cell   (stream_read_cell),
        .stream_clear       (stream_clear),
        .stream_clear_cell  (stream_clear_cell),
        .current_read_word  (current_read_word),
        .divide_start       (stream_divide_start),
        .divide_numerator   (stream_numerator),
        .divide_denominator (stream_denominator),
        .quotient           (quotient),
        .multiply_a         (stream_multiply_a),
        .multiply_b         (stream_multiply_b),
        .accumulate_load    (stream_load),
        .accumulate_add     (stream_add),
        .product            (product),
        .accumulator        (accumulator),
        .map_tvalid         (map_tvalid),
        .map_tready         (map_tready),
        .map_tdata          (map_tdata),
        .map_tlast          (map_tlast),
        .map_tuser          (map_tuser)
    );

    // DIVIDER
    logic        divide_start;
    logic [39:0] divide_numerator;
    logic [31:0] divide_denominator;

    always_comb begin
        case (state)
            WAIT_CONFIG, INIT_DIVIDE: begin
                divide_start       = (state == WAIT_CONFIG) && cfg_valid;
                divide_numerator   = 40'h00_0001_0000;
                divide_denominator = {16'h0000, cfg.initial_variance};
            end
            CONVERT: begin
                divide_start       = convert_divide_start;
                divide_numerator   = 40'h04_0000_0000;
                divide_denominator = convert_denominator;
            end
            WARP: begin
                divide_start       = warp_divide_start;
                divide_numerator   = 40'h00_1000_0000;
                divide_denominator = warp_denominator;
            end
            default: begin
                divide_start       = stream_divide_start;
                divide_numerator   = 40'(stream_numerator);
                divide_denominator = 32'(stream_denominator);
            end
        endcase
    end

    serial_divider #(
        .NUMERATOR_WIDTH   (40),
        .DENOMINATOR_WIDTH (32),
        .QUOTIENT_WIDTH    (32),
        .CLOCK_GATES       (1'b1)
    ) u_serial_divider (
        .clk         (arithmetic_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (divide_start),
        .numerator   (divide_numerator),
        .denominator (divide_denominator),
        .busy        (divider_busy),
        .done        (divider_done),
        .quotient    (quotient)
    );

    // MULTIPLIER AND ACCUMULATOR
    // Fusion runs only in frames that no pass step overlaps, so it borrows the
    // multiplier whenever no step holds it.
    logic signed [32:0] multiply_a;
    logic signed [18:0] multiply_b;
    logic               accumulate_load;
    logic               accumulate_add;
    logic signed [51:0] accumulator_shifted;
    logic signed [51:0] accumulator_convert;
    logic signed [51:0] accumulator_stream;
    logic               accumulator_clk;

    // OWNER SELECT
    // The owner is registered from the next state and the stream's next running
    // flag, so that no state decode sits in front of the multiplier. The selects
    // are one-hot and sit behind the arithmetic gate with product, which keeps
    // the clock tree from launching them later than product captures. While the
    // gate is shut the owner is fusion, and a select loaded at the edge before
    // it shut already names fusion, so each select is right whenever product
    // loads. select_fusion resets high for the first opening after reset.
    logic convert_next;
    logic warp_next;
    logic select_convert;
    logic select_warp;
    logic select_stream;
    logic select_fusion;

    assign convert_next = (state == START) || (state == CONVERT && !convert_done);
    assign warp_next    = (state == CONVERT && convert_done) || (state == WARP && !warp_done);

    always_ff @(posedge arithmetic_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_convert <= 1'b0;
            select_warp    <= 1'b0;
            select_stream  <= 1'b0;
            select_fusion  <= 1'b1;
        end else begin
            select_convert <= convert_next;
            select_warp    <= warp_next;
            select_stream  <= stream_running_next && !convert_next && !warp_next;
            select_fusion  <= !stream_running_next && !convert_next && !warp_next;
        end
    end

    // The shifts are formed apart from the AND-OR below, which is unsigned and
    // would turn them into logical shifts.
    assign accumulator_convert = accumulator >>> 16;
    assign accumulator_stream  = accumulator >>> 14;

    assign multiply_a = ({33{select_convert}} & convert_multiply_a) | ({33{select_warp}} & warp_multiply_a)
                      | ({33{select_stream}} & stream_multiply_a) | ({33{select_fusion}} & fusion_multiply_a);
    assign multiply_b = ({19{select_convert}} & convert_multiply_b) | ({19{select_warp}} & warp_multiply_b)
                      | ({19{select_stream}} & stream_multiply_b) | ({19{select_fusion}} & fusion_multiply_b);

    assign accumulate_load = (select_convert & convert_load) | (select_warp & warp_load) | (select_stream & stream_load);
    assign accumulate_add  = (select_convert & convert_add) | (select_warp & warp_add) | (select_stream & stream_add);

    assign accumulator_shifted = ({52{select_convert}} & accumulator_convert) | ({52{select_stream}} & accumulator_stream)
                               | ({52{select_warp | select_fusion}} & accumulator);

    always_ff @(posedge arithmetic_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= multiply_a * multiply_b;
        end
    end

    clock_gate u_accumulator_gate (
        .clk       (arithmetic_clk),
        .enable    (accumulate_load | accumulate_add),
        .scan_en   (scan_en),
        .gated_clk (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulate_load ? product : product + accumulator_shifted;
        end
    end

    // RULES
    // Only the first convert division after a cut may restart a division of
    // the stream. Every other step starts its divisions on an idle divider.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n) divide_start && divider_busy |-> state == CONVERT);
    assert property (@(posedge clk) disable iff (test_mode || !rst_n) !fusion_idle |-> !(state == CONVERT || state == WARP || stream_running));

    // The selects name the owner at every edge that loads product: after an
    // open gate from any state, and at an opening after a shut gate.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        arithmetic_enable |=> select_convert == (state == CONVERT) && select_warp == (state == WARP)
                              && select_stream == (stream_running && state != CONVERT && state != WARP)
                              && select_fusion == !(stream_running || state == CONVERT || state == WARP));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !arithmetic_enable |=> !arithmetic_enable
                               || select_fusion && !select_convert && !select_warp && !select_stream
                                  && !(stream_running || state == CONVERT || state == WARP));

    // Each gated group loads at exactly the edges of its former enable, seen on
    // the free clock through the arithmetic gate's enable. The divider is also
    // row_setup's, so its groups are checked here. divide_start stays high while
    // the BIST hold keeps the divider in reset, and the simulator checks an
    // attempt begun in reset after the release, so rst_n is in the condition.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !arithmetic_enable |=> $stable(product));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        state == INIT_WRITE |=> init_address == $past(init_address + 1'b1));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        state != INIT_WRITE |=> $stable(init_address));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        arithmetic_enable && (accumulate_load || accumulate_add)
        |=> accumulator == $past(accumulate_load ? product : product + accumulator_shifted));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(arithmetic_enable && (accumulate_load || accumulate_add)) |=> $stable(accumulator));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        rst_n && arithmetic_enable && divide_start |=> u_serial_divider.divisor == $past(divide_denominator));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(arithmetic_enable && divide_start) |=> $stable(u_serial_divider.divisor));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        rst_n && arithmetic_enable && (divide_start || divider_busy)
        |=> u_serial_divider.remainder == $past(divide_start ? 32'(divide_numerator[39:32])
                                                : u_serial_divider.fits ? u_serial_divider.difference[31:0]
                                                : u_serial_divider.shifted[31:0])
            && quotient == $past(divide_start ? divide_numerator[31:0] : u_serial_divider.quotient_step));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(arithmetic_enable && (divide_start || divider_busy))
        |=> $stable(u_serial_divider.remainder) && $stable(quotient));

endmodule
