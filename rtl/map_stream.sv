// Metric height and variance of every posterior cell out on the map stream, with the clear behind it.
module map_stream
    import road_refiner_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  config_t            cfg,
    input  logic               start,
    input  logic               pass_start,
    input  logic [3:0]         pass_tag,
    output logic               running,
    output logic               running_next,
    output logic               cut,

    // STALE CELLS AFTER A CUT
    output logic               stale_valid,
    output logic [9:0]         stale_from,

    // MAP STORE
    output logic               stream_read,
    output logic [9:0]         stream_read_cell,
    output logic               stream_clear,
    output logic [9:0]         stream_clear_cell,
    input  logic [63:0]        current_read_word,

    // SHARED DIVIDER
    output logic               divide_start,
    output logic [29:0]        divide_numerator,
    output logic [17:0]        divide_denominator,
    input  logic [31:0]        quotient,

    // SHARED MULTIPLIER
    output logic signed [32:0] multiply_a,
    output logic signed [18:0] multiply_b,
    output logic               accumulate_load,
    output logic               accumulate_add,
    input  logic signed [51:0] product,
    input  logic signed [51:0] accumulator,

    // MAP STREAM
    output logic               map_tvalid,
    input  logic               map_tready,
    output logic [63:0]        map_tdata,
    output logic               map_tlast,
    output logic               map_tuser
);

    // CLOCK GATE
    logic clock_enable;
    logic gated_clk;
    logic skid_valid;
    logic close_pending;
    logic clear_valid;
    logic [3:0] close_count;                   // closing beats not yet pushed

    assign close_pending = |close_count;
    assign clock_enable  = start | running | map_tvalid | skid_valid | close_pending | clear_valid;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // BEAT TAKEN
    logic        take;
    logic        map_held;                     // output beat belongs to a stopped packet
    logic        eligible_take;
    logic        last_waiting;
    logic [10:0] taken_count;
    logic [9:0]  taken_next;
    (* keep *) logic [10:0] taken_plus;        // ends the increment before map_tready selects

    assign take          = map_tvalid & map_tready;
    assign eligible_take = take & ~map_tuser & ~map_held;
    assign last_waiting  = map_tvalid & map_tlast & ~map_tuser & ~map_held;

    // The count is incremented ahead of the take, so map_tready only selects. Without the
    // kept net, synthesis folds the take into the increment as its carry-in, which put
    // map_tready at the head of an 11-bit carry chain (-0.24 ns at 6.127 ns).
    assign taken_plus = taken_count + 1'b1;
    assign taken_next = taken_plus[9:0];

    // A pass start stops the stream unless its last beat is already taken. Its held
    // beats then clear no cell. The packet is cut, with a closing beat, only if cell 1023
    // has not been read, since a packet whose last beat is held is already whole.
    logic stop;
    logic last_read;

    assign stop = pass_start && running && !taken_count[10] && !(last_waiting && map_tready);
    assign cut  = stop && !last_read;

    // CELL TASKS
    localparam int LAST_TASK_CYCLE = PASS_CYCLES_PER_CELL - 1;

    logic       task_active;
    logic [5:0] task_cycle;
    logic [9:0] cell_index;
    logic       room;
    logic       close_push;
    logic       task_push;

    assign room       = ~skid_valid;
    assign close_push = close_pending & room;
    assign task_push  = task_active && task_cycle == 6'(LAST_TASK_CYCLE) && room && !close_pending;
    assign last_read  = !task_active || (task_push && cell_index == 10'(MAP_CELLS - 1));

    // The pass registers its multiplier select from running_next, which must
    // follow the running branches below.
    assign running_next = stop ? 1'b0 : start ? 1'b1 : (clear_valid && taken_count[10]) ? 1'b0 : running;

    // A stop only ends the tasks and records the first stale cell. The counters in
    // the next block ignore it, which keeps map_tready off their paths.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            task_active <= 1'b0;
            stale_valid <= 1'b0;
            stale_from  <= '0;
        end else if (stop) begin
            running     <= 1'b0;
            task_active <= 1'b0;
            stale_valid <= 1'b1;
            stale_from  <= eligible_take ? taken_next : taken_count[9:0];
        end else if (start) begin
            running     <= 1'b1;
            task_active <= 1'b1;
            stale_valid <= 1'b0;
        end else begin
            if (task_push && cell_index == 10'(MAP_CELLS - 1)) begin
                task_active <= 1'b0;
            end
            if (clear_valid && taken_count[10]) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            task_cycle  <= '0;
            taken_count <= '0;
        end else if (start) begin
            task_cycle  <= '0;
            taken_count <= '0;
        end else begin
            if (task_active) begin
                if (task_cycle == 6'd0) begin
                    if (stream_read) begin
                        task_cycle <= 6'd1;
                    end
                end else if (task_cycle == 6'(LAST_TASK_CYCLE)) begin
                    if (task_push) begin
                        task_cycle <= '0;
                    end
                end else begin
                    task_cycle <= task_cycle + 1'b1;
                end
            end
            if (eligible_take) begin
                taken_count <= taken_plus;
            end
        end
    end

    logic cell_enable;
    logic cell_clk;

    assign cell_enable = start | task_push;

    clock_gate u_cell_gate (
        .clk       (gated_clk),
        .enable    (cell_enable),
        .scan_en   (scan_en),
        .gated_clk (cell_clk)
    );

    always_ff @(posedge cell_clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_index <= '0;
        end else begin
            cell_index <= start ? 10'd0 : cell_index + 1'b1;
        end
    end

    // READ
    // A cell is read only while the output and skid registers have room for its
    // beat, and never in the cycle of a clear write, which owns its bank.
    assign stream_read      = task_active && task_cycle == 6'd0 && room && !clear_valid;
    assign stream_read_cell = cell_index;

    // POSTERIOR
    logic signed [15:0] mean_register;
    logic [31:0]        variance_register;
    logic signed [18:0] height_denominator;     // H + 2 mean, .13 m

    assign height_denominator = $signed({3'b000, cfg.camera_height})
                              + $signed({{2{current_read_word[63]}}, current_read_word[63:48], 1'b0});

    logic posterior_clk;

    clock_gate u_posterior_gate (
        .clk       (gated_clk),
        .enable    (task_cycle == 6'd2),
        .scan_en   (scan_en),
        .gated_clk (posterior_clk)
    );

    always_ff @(posedge posterior_clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_register     <= '0;
            variance_register <= '0;
        end else begin
            mean_register     <= current_read_word[63:48];
            variance_register <= current_read_word[31:0];
        end
    end

    // SCALE
    // a = H 2^14 / den runs from task cycle 2 and is ready at cycle 35.
    logic [17:0] scale;                         // a, u4.14

    assign divide_start       = task_active && task_cycle == 6'd2;
    assign divide_numerator   = {cfg.camera_height, 14'h0000};
    assign divide_denominator = (height_denominator < 19'sd1024) ? 18'd1024 : height_denominator[17:0];
    assign scale              = (quotient[31:18] != '0) ? 18'h3FFFF : quotient[17:0];

    // METRIC VARIANCE AND HEIGHT
    // (V a >> 14) a is formed in two parts split at bit 14 of V a >> 14. The low
    // part times a goes first, then the high part times a plus the low product
    // shifted down by 14.
    logic [21:0] variance_high;
    logic        variance_clk;

    clock_gate u_variance_gate (
        .clk       (gated_clk),
        .enable    (task_cycle == 6'd36),
        .scan_en   (scan_en),
        .gated_clk (variance_clk)
    );

    always_ff @(posedge variance_clk or negedge rst_n) begin
        if (!rst_n) begin
            variance_high <= '0;
        end else begin
            variance_high <= product[49:28];
        end
    end

    // The operand of each task cycle is decoded a cycle early on the free clock,
    // which leaves one AND-OR in front of the pass multiplier.
    logic select_variance;                      // task cycle 35
    logic select_low_part;                      // task cycle 36
    logic select_high_part;                     // task cycle 37
    logic select_mean;                          // any other task cycle

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_variance  <= 1'b0;
            select_low_part  <= 1'b0;
            select_high_part <= 1'b0;
            select_mean      <= 1'b1;
        end else if (start) begin
            select_variance  <= 1'b0;
            select_low_part  <= 1'b0;
            select_high_part <= 1'b0;
            select_mean      <= 1'b1;
        end else if (task_active) begin
            select_variance  <= task_cycle == 6'd34;
            select_low_part  <= task_cycle == 6'd35;
            select_high_part <= task_cycle == 6'd36;
            select_mean      <= !(task_cycle >= 6'd34 && task_cycle <= 6'd36);
        end else begin
            select_variance  <= task_cycle == 6'd35;
            select_low_part  <= task_cycle == 6'd36;
            select_high_part <= task_cycle == 6'd37;
            select_mean      <= !(task_cycle >= 6'd35 && task_cycle <= 6'd37);
        end
    end

    assign multiply_a = ({33{select_variance}} & 33'(variance_register))
                      | ({33{select_low_part}} & 33'(product[27:14]))
                      | ({33{select_high_part}} & 33'(variance_high))
                      | ({33{select_mean}} & {{17{mean_register[15]}}, mean_register});

    assign multiply_b      = 19'(scale);
    assign accumulate_load = task_active && task_cycle == 6'd37;
    assign accumulate_add  = task_active && task_cycle == 6'd38;

    logic signed [19:0] height_wide;
    logic signed [15:0] height;                 // s3.12 m
    logic [31:0]        height_variance;        // u8.24 m2

    assign height_wide     = product[33:14];
    assign height_variance = (accumulator[51:32] != '0) ? 32'hFFFF_FFFF : accumulator[31:0];

    always_comb begin
        if (height_wide > 20'sd32767) begin
            height = 16'sh7FFF;
        end else if (height_wide < -20'sd32768) begin
            height = -16'sh8000;
        end else begin
            height = height_wide[15:0];
        end
    end

    // TAGS
    logic [3:0] packet_tag;
    logic [3:0] closing_tag;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_tag <= '0;
        end else if (start) begin
            packet_tag <= pass_tag;
        end
    end

    // OUTPUT AND SKID REGISTERS
    logic        push;
    logic [63:0] push_data;
    logic        push_last;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        skid_user;
    logic        skid_held;

    assign push      = close_push | task_push;
    assign push_data = close_push ? {2'b00, closing_tag, 58'd0}
                                  : {2'b00, packet_tag, cell_index, height_variance, height};
    assign push_last = close_push | (cell_index == 10'(MAP_CELLS - 1));

    // HELD BEATS
    // Every beat queued at a stop belongs to the stopped packet and clears no cell.
    // The flag travels with its beat, since a second cut can come before the first
    // cut's beats have left.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_held  <= 1'b0;
            skid_held <= 1'b0;
        end else if (stop) begin
            map_held  <= 1'b1;
            skid_held <= 1'b1;
        end else begin
            if (take) begin
                map_held <= skid_valid & skid_held;
            end else if (push && !map_tvalid) begin
                map_held <= 1'b0;
            end
            if (push && map_tvalid) begin
                skid_held <= 1'b0;
            end
        end
    end

    logic output_enable;
    logic output_clk;
    logic skid_clk;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_tvalid <= 1'b0;
        end else if (take) begin
            if (!skid_valid && !push) begin
                map_tvalid <= 1'b0;
            end
        end else if (push && !map_tvalid) begin
            map_tvalid <= 1'b1;
        end
    end

    assign output_enable = take ? (skid_valid | push) : (push & ~map_tvalid);

    clock_gate u_output_gate (
        .clk       (gated_clk),
        .enable    (output_enable),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_tdata <= '0;
            map_tlast <= 1'b0;
            map_tuser <= 1'b0;
        end else if (take && skid_valid) begin
            map_tdata <= skid_data;
            map_tlast <= skid_last;
            map_tuser <= skid_user;
        end else begin
            map_tdata <= push_data;
            map_tlast <= push_last;
            map_tuser <= close_push;
        end
    end

    // The skid register takes every push behind a full output register, also
    // one that the output takes at once, so that map_tready only sets its flag.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid ? !take : (push && map_tvalid && !take);
        end
    end

    clock_gate u_skid_gate (
        .clk       (gated_clk),
        .enable    (push & map_tvalid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
            skid_last <= 1'b0;
            skid_user <= 1'b0;
        end else begin
            skid_data <= push_data;
            skid_last <= push_last;
            skid_user <= close_push;
        end
    end

    // CLOSING BEATS
    // Each cut packet gets its own closing beat, so a host that stalls through
    // several cuts still sees one packet a pass. The count stops at 15. Both
    // counts are kept as nets so that a cut, which map_tready decides, only selects.
    (* keep *) logic [3:0] close_left;
    (* keep *) logic [3:0] close_added;

    assign close_left  = close_count - 4'(close_push);
    assign close_added = close_left + 4'(!(&close_count));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            close_count <= '0;
        end else begin
            close_count <= cut ? close_added : close_left;
        end
    end

    // Only one closing tag is kept. A cut while closing beats wait leaves it as it
    // is, so every waiting closing beat carries the tag of the first cut packet.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            closing_tag <= '0;
        end else if (cut && !close_pending) begin
            closing_tag <= packet_tag;
        end
    end

    // CLEAR
    logic clear_clk;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_valid <= 1'b0;
        end else begin
            clear_valid <= eligible_take;
        end
    end

    clock_gate u_clear_gate (
        .clk       (gated_clk),
        .enable    (eligible_take),
        .scan_en   (scan_en),
        .gated_clk (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_clear_cell <= '0;
        end else begin
            stream_clear_cell <= map_tdata[57:48];
        end
    end

    assign stream_clear = clear_valid;

    // RULES
    // A waiting beat may change in scan shift, where every gate is open.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        map_tvalid && !map_tready |=> map_tvalid && $stable(map_tdata) && $stable(map_tlast) && $stable(map_tuser));

    // Each gated group loads at exactly the edges of its former enable, seen on
    // the free clock through the unit gate's enable.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && cell_enable |=> cell_index == $past(start ? 10'd0 : cell_index + 1'b1));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && cell_enable) |=> $stable(cell_index));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && task_cycle == 6'd2
        |=> mean_register == $past(current_read_word[63:48]) && variance_register == $past(current_read_word[31:0]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && task_cycle == 6'd2) |=> $stable(mean_register) && $stable(variance_register));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && task_cycle == 6'd36 |=> variance_high == $past(product[49:28]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && task_cycle == 6'd36) |=> $stable(variance_high));

    // The early decodes hold from any state, also one loaded by scan.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        1'b1 |=> running == $past(running_next));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        1'b1 |=> {select_variance, select_low_part, select_high_part, select_mean}
                 == {task_cycle == 6'd35, task_cycle == 6'd36, task_cycle == 6'd37,
                     !(task_cycle >= 6'd35 && task_cycle <= 6'd37)});
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && output_enable
        |=> {map_tdata, map_tlast, map_tuser}
            == $past(take && skid_valid ? {skid_data, skid_last, skid_user} : {push_data, push_last, close_push}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && output_enable) |=> $stable({map_tdata, map_tlast, map_tuser}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && push && map_tvalid |=> {skid_data, skid_last, skid_user} == $past({push_data, push_last, close_push}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && push && map_tvalid) |=> $stable({skid_data, skid_last, skid_user}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && eligible_take |=> stream_clear_cell == $past(map_tdata[57:48]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && eligible_take) |=> $stable(stream_clear_cell));

    // The tags hold on the unit gate, so each load must find it open.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        start |=> packet_tag == $past(pass_tag));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        cut && !close_pending |=> closing_tag == $past(packet_tag));

endmodule
