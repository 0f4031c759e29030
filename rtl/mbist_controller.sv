// March C- memory BIST sequencer that holds the core and fences every change of the macros' BIST_EN.
module mbist_controller #(
    parameter int COLLARS = 16
) (
    input  logic               clk,
    input  logic               rst_n,            // core reset, not the functional one
    input  logic               scan_en,
    input  logic               test_mode,

    // MODE
    input  logic               mbist_en_sync,
    output logic               bist_hold,
    output logic               mbist_done,
    output logic               mbist_fail,

    // TO THE COLLARS
    output logic               collar_clock_enable,
    output logic               bist_enable,
    output logic               bist_port,        // 0 port A of every macro, 1 port B of the line banks
    output logic               bist_read,
    output logic               bist_write,
    output logic [7:0]         bist_address,
    output logic               bist_data_even,
    output logic               bist_data_odd,
    input  logic [COLLARS-1:0] collar_mismatch
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        RUN,
        LEAVE,
        FINISHED
    } state_t;

    // March C- elements
    localparam logic [2:0] ELEMENT_UP_W0      = 3'd0;
    localparam logic [2:0] ELEMENT_UP_R0_W1   = 3'd1;
    localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
    localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
    localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
    localparam logic [2:0] ELEMENT_UP_R0      = 3'd5;

    state_t     state;
    logic [2:0] fence_count;
    logic       completed;             // the sequence ran to its end
    logic       issue;
    logic       sequence_last;
    logic       sequencer_clk;
    logic       sequencer_enable;

    // Sequencer
    logic       port;
    logic       background;            // 0 solid, 1 column checkerboard
    logic [2:0] element;
    logic [7:0] address_count;
    logic       step;
    logic       two_steps;
    logic       down;
    logic       operation_write;
    logic       value;
    logic       last_step;
    logic       last_address;
    logic       last_element;

    // CONTROL
    assign issue = state == RUN && mbist_en_sync;
    assign sequence_last = issue && last_step && last_address && last_element && background && port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            fence_count <= '0;
            completed <= 1'b0;
            bist_hold <= 1'b0;
            bist_enable <= 1'b0;
            collar_clock_enable <= 1'b0;
            mbist_done <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (mbist_en_sync) begin
                        state <= ENTER;
                        fence_count <= '0;
                        bist_hold <= 1'b1;
                        collar_clock_enable <= 1'b1;
                        mbist_done <= 1'b0;
                    end
                end
                ENTER: begin
                    fence_count <= fence_count + 3'd1;
                    if (!mbist_en_sync) begin
                        state <= LEAVE;
                        fence_count <= '0;
                        completed <= 1'b0;
                    end else if (fence_count == 3'd1) begin
                        bist_enable <= 1'b1;
                    end else if (fence_count == 3'd3) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (!mbist_en_sync || sequence_last) begin
                        state <= LEAVE;
                        fence_count <= '0;
                        completed <= sequence_last;
                    end
                end
                LEAVE: begin
                    fence_count <= fence_count + 3'd1;
                    if (fence_count == 3'd2) begin
                        bist_enable <= 1'b0;
                    end
                    if (fence_count == 3'd5) begin
                        collar_clock_enable <= 1'b0;
                        if (completed) begin
                            state <= FINISHED;
                            mbist_done <= 1'b1;
                        end else begin
                            state <= IDLE;
                            bist_hold <= 1'b0;
                        end
                    end
                end
                FINISHED: begin
                    if (!mbist_en_sync) begin
                        state <= IDLE;
                        bist_hold <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // RESULT
    // The last compare reaches collar_mismatch four cycles after its read leaves here, inside LEAVE.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_fail <= 1'b0;
        end else if (state == IDLE && mbist_en_sync) begin
            mbist_fail <= 1'b0;
        end else if (state == RUN || state == LEAVE) begin
            mbist_fail <= mbist_fail | (|collar_mismatch);
        end
    end

    // SEQUENCER CLOCK
    assign sequencer_enable = state == ENTER || state == RUN || state == LEAVE;

    clock_gate u_sequencer_gate (
        .clk       (clk),
        .enable    (sequencer_enable),
        .scan_en   (scan_en),
        .gated_clk (sequencer_clk)
    );

    // OPERATION DECODE
    // A value of 0 is the background itself: zeros when solid, ...0101 when checkerboard.
    always_comb begin
        two_steps = 1'b1;
        down = 1'b0;
        operation_write = step;
        value = step;
        case (element)
            ELEMENT_UP_W0: begin
                two_steps = 1'b0;
                operation_write = 1'b1;
                value = 1'b0;
            end
            ELEMENT_UP_R0_W1: ;
            ELEMENT_UP_R1_W0: begin
                value = ~step;
            end
            ELEMENT_DOWN_R0_W1: begin
                down = 1'b1;
            end
            ELEMENT_DOWN_R1_W0: begin
                down = 1'b1;
                value = ~step;
            end
            default: begin                         // ELEMENT_UP_R0
                two_steps = 1'b0;
                operation_write = 1'b0;
                value = 1'b0;
            end
        endcase
    end

    assign last_step = ~two_steps | step;
    assign last_address = &address_count;
    assign last_element = element == ELEMENT_UP_R0;

    // SEQUENCE
    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            port <= 1'b0;
            background <= 1'b0;
            element <= ELEMENT_UP_W0;
            address_count <= '0;
            step <= 1'b0;
        end else if (state == ENTER) begin
            port <= 1'b0;
            background <= 1'b0;
            element <= ELEMENT_UP_W0;
            address_count <= '0;
            step <= 1'b0;
        end else if (issue) begin
            step <= two_steps & ~step;
            if (last_step) begin
                address_count <= address_count + 8'd1;
            end
            if (last_step && last_address) begin
                element <= last_element ? ELEMENT_UP_W0 : element + 3'd1;
            end
            if (last_step && last_address && last_element) begin
                background <= ~background;
            end
            if (last_step && last_address && last_element && background) begin
                port <= ~port;
            end
        end
    end

    // BROADCAST
    always_ff @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read <= 1'b0;
            bist_write <= 1'b0;
            bist_port <= 1'b0;
            bist_address <= '0;
            bist_data_even <= 1'b0;
            bist_data_odd <= 1'b0;
        end else begin
            bist_read <= issue & ~operation_write;
            bist_write <= issue & operation_write;
            if (issue) begin
                bist_port <= port;
                bist_address <= address_count ^ {8{down}};      // down elements run from 255 to 0
                bist_data_even <= value ^ background;
                bist_data_odd <= value;
            end
        end
    end

    // BIST_EN FENCE
    // The collars pass a change of bist_enable to the macros one cycle later, and the
    // functional MEN are low from the cycle after bist_hold rises until the cycle after
    // it falls. The hold must cover each change, looked at two cycles later, with a
    // cycle to spare on either side.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        $past(bist_enable, 2) != $past(bist_enable, 3) |->
            $past(bist_hold, 3) && $past(bist_hold, 2) && $past(bist_hold) && bist_hold);

endmodule
