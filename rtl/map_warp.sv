// Bilinear warp of the posterior map by the frame's ego-motion into the next prior.
module map_warp
    import road_refiner_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               test_mode,
    input  config_t            cfg,
    input  ego_motion_t        motion,          // latched at the pass start
    input  logic               start,
    output logic               done,

    // MAP STORE
    output logic               warp_read,
    output logic [7:0]         warp_read_address [4],
    output logic               warp_write,
    output logic [9:0]         warp_write_cell,
    output logic [63:0]        warp_write_word,
    input  logic [63:0]        current_dout [4],

    // SHARED DIVIDER
    output logic               divide_start,
    output logic [31:0]        divide_denominator,
    input  logic [31:0]        quotient,

    // SHARED MULTIPLIER
    output logic signed [32:0] multiply_a,
    output logic signed [18:0] multiply_b,
    output logic               accumulate_load,
    output logic               accumulate_add,
    input  logic signed [51:0] product,
    input  logic signed [51:0] accumulator
);

    // CLOCK GATE
    logic running;
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = start | running | done;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // SLOT SEQUENCE
    // A first, shorter slot without a cell forms the frame terms and the head
    // of cell 0. In slot k the divider works on cell k while the head of cell
    // k+1 runs.
    localparam int LAST_SLOT_CYCLE  = PASS_CYCLES_PER_CELL - 1;
    localparam int FIRST_SLOT_CYCLE = 14;

    logic [5:0] slot_cycle;
    logic [9:0] cell_index;
    logic       prologue;
    logic       last_write;
    logic       cell_enable;
    logic       cell_clk;

    assign last_write  = !prologue && slot_cycle == 6'd35 && cell_index == 10'(MAP_CELLS - 1);
    assign cell_enable = start | (running && !prologue && slot_cycle == 6'(LAST_SLOT_CYCLE));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            prologue   <= 1'b0;
            done       <= 1'b0;
            slot_cycle <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running    <= 1'b1;
                prologue   <= 1'b1;
                slot_cycle <= 6'(FIRST_SLOT_CYCLE);
            end else if (running) begin
                if (last_write) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
                if (slot_cycle == 6'(LAST_SLOT_CYCLE)) begin
                    slot_cycle <= '0;
                    prologue   <= 1'b0;
                end else begin
                    slot_cycle <= slot_cycle + 1'b1;
                end
            end
        end
    end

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

    // FRAME TERMS
    logic signed [19:0] forward_cells;          // tf, s.8 cells
    logic signed [19:0] lateral_cells;          // tl, s.8 cells
    logic signed [19:0] yaw_range;              // yz, s.15
    logic signed [19:0] yaw_lateral;            // yl, s.15
    logic [3:0]         frame_enable;           // forward, lateral, yaw range, yaw lateral
    logic [3:0]         frame_clk;

    assign frame_enable[0] = prologue && slot_cycle == 6'd16;
    assign frame_enable[1] = prologue && slot_cycle == 6'd17;
    assign frame_enable[2] = prologue && slot_cycle == 6'd18;
    assign frame_enable[3] = prologue && slot_cycle == 6'd19;

    clock_gate u_forward_gate (
        .clk       (gated_clk),
        .enable    (frame_enable[0]),
        .scan_en   (scan_en),
        .gated_clk (frame_clk[0])
    );

    clock_gate u_lateral_gate (
        .clk       (gated_clk),
        .enable    (frame_enable[1]),
        .scan_en   (scan_en),
        .gated_clk (frame_clk[1])
    );

    clock_gate u_yaw_range_gate (
        .clk       (gated_clk),
        .enable    (frame_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (frame_clk[2])
    );

    clock_gate u_yaw_lateral_gate (
        .clk       (gated_clk),
        .enable    (frame_enable[3]),
        .scan_en   (scan_en),
        .gated_clk (frame_clk[3])
    );

    always_ff @(posedge frame_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            forward_cells <= '0;
        end else begin
            forward_cells <= product[31:12];
        end
    end

    always_ff @(posedge frame_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            lateral_cells <= '0;
        end else begin
            lateral_cells <= product[31:12];
        end
    end

    always_ff @(posedge frame_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            yaw_range <= '0;
        end else begin
            yaw_range <= product[31:12];
        end
    end

    always_ff @(posedge frame_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            yaw_lateral <= '0;
        end else begin
            yaw_lateral <= product[31:12];
        end
    end

    // SOURCE POSITION OF THE HEAD CELL
    logic [9:0]         head_cell;
    logic signed [18:0] lateral_centre;         // xc, .8 cells
    logic signed [18:0] range_centre;           // zc, .8 cells
    logic signed [21:0] range_position;         // rs, s.8 cells
    logic signed [23:0] lateral_position;       // ls, s.8 cells
    logic [15:0]        corner_weight;          // w11 = fr fl
    logic signed [21:0] range_next;
    logic signed [23:0] lateral_next;
    logic [2:0]         position_clk;           // range, lateral, corner weight

    assign head_cell      = prologue ? 10'd0 : cell_index + 1'b1;
    assign lateral_centre = $signed({7'b0000000, head_cell[3:0], 8'b00000000}) - 19'sd1920;
    assign range_centre   = $signed({1'b0, 2'b00, head_cell[9:4], 8'b00000000})
                          + $signed({3'b000, cfg.range_offset}) + 19'sd128;

    assign range_next   = $signed({8'b00000000, head_cell[9:4], 8'b00000000})
                        + 22'(forward_cells) - product[36:15];
    assign lateral_next = $signed({12'b000000000000, head_cell[3:0], 8'b00000000})
                        + 24'(lateral_cells) + product[38:15];

    clock_gate u_range_gate (
        .clk       (gated_clk),
        .enable    (slot_cycle == 6'd22),
        .scan_en   (scan_en),
        .gated_clk (position_clk[0])
    );

    clock_gate u_lateral_position_gate (
        .clk       (gated_clk),
        .enable    (slot_cycle == 6'd23),
        .scan_en   (scan_en),
        .gated_clk (position_clk[1])
    );

    clock_gate u_corner_gate (
        .clk       (gated_clk),
        .enable    (slot_cycle == 6'd26),
        .scan_en   (scan_en),
        .gated_clk (position_clk[2])
    );

    always_ff @(posedge position_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            range_position <= '0;
        end else begin
            range_position <= range_next;
        end
    end

    always_ff @(posedge position_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            lateral_position <= '0;
        end else begin
            lateral_position <= lateral_next;
        end
    end

    always_ff @(posedge position_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            corner_weight <= '0;
        end else begin
            corner_weight <= product[15:0];
        end
    end

    // NEIGHBOURS
    // Neighbours outside the map take the flat road, so the map never wraps.
    logic signed [13:0] row [2];
    logic signed [15:0] column [2];
    logic [1:0]         row_inside;
    logic [1:0]         column_inside;
    logic [7:0]         fraction_range;         // fr
    logic [7:0]         fraction_lateral;       // fl

    assign row[0]           = range_position[21:8];
    assign row[1]           = range_position[21:8] + 14'sd1;
    assign column[0]        = lateral_position[23:8];
    assign column[1]        = lateral_position[23:8] + 16'sd1;
    assign fraction_range   = range_position[7:0];
    assign fraction_lateral = lateral_position[7:0];

    for (genvar i = 0; i < 2; i++) begin : g_inside
        assign row_inside[i]    = (row[i][13:6] == '0);
        assign column_inside[i] = (column[i][15:4] == '0);
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_address
        localparam int BANK_ROW    = bank / 2;
        localparam int BANK_COLUMN = bank % 2;

        logic row_step;
        logic column_step;

        assign row_step                = row[0][0] ^ 1'(BANK_ROW);
        assign column_step             = column[0][0] ^ 1'(BANK_COLUMN);
        assign warp_read_address[bank] = {row[row_step][5:1], column[column_step][3:1]};
    end

    // Each cycle of a product step reads all four banks again, so the step
    // takes its neighbour straight from the bank registers.
    assign warp_read = running && (slot_cycle >= 6'd32 || slot_cycle <= 6'd1);

    // WEIGHTS AND NEIGHBOUR DATA
    logic [1:0]         step;                   // neighbour (step[1], step[0])
    logic [63:0]        neighbour_word;
    logic               neighbour_inside;
    logic signed [15:0] neighbour_mean;
    logic [31:0]        neighbour_variance;
    logic [16:0]        weight;

    assign step               = slot_cycle[5] ? 2'(slot_cycle - 6'd34) : slot_cycle[1:0];
    assign neighbour_word     = current_dout[{row[0][0] ^ step[1], column[0][0] ^ step[0]}];
    assign neighbour_inside   = row_inside[step[1]] & column_inside[step[0]];
    assign neighbour_mean     = neighbour_inside ? $signed(neighbour_word[63:48]) : 16'sd0;
    assign neighbour_variance = neighbour_inside ? neighbour_word[31:0] : {4'h0, cfg.initial_variance, 12'h000};

    always_comb begin
        case (step)
            2'd0:    weight = 17'h10000 - {1'b0, fraction_range, 8'h00} - {1'b0, fraction_lateral, 8'h00} + {1'b0, corner_weight};
            2'd1:    weight = {1'b0, fraction_lateral, 8'h00} - {1'b0, corner_weight};
            2'd2:    weight = {1'b0, fraction_range, 8'h00} - {1'b0, corner_weight};
            default: weight = {1'b0, corner_weight};
        endcase
    end

    // INTERPOLATED MEAN
    logic signed [15:0] mean_interpolated;      // mi, s3.12 m
    logic               mean_clk;

    clock_gate u_mean_gate (
        .clk       (gated_clk),
        .enable    (slot_cycle == 6'd6),
        .scan_en   (scan_en),
        .gated_clk (mean_clk)
    );

    always_ff @(posedge mean_clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_interpolated <= '0;
        end else begin
            mean_interpolated <= accumulator[31:16];
        end
    end

    // PRECISION
    logic [36:0] variance_wide;

    assign variance_wide      = 37'(accumulator[51:16]) + {17'h00000, cfg.process_noise, 4'h0};
    assign divide_start       = running && slot_cycle == 6'd0;
    assign divide_denominator = (variance_wide[36:32] != '0) ? 32'hFFFF_FFFF : variance_wide[31:0];

    logic [23:0] precision;                     // Pn, u20.4

    assign precision = (quotient[31:24] != '0) ? 24'hFF_FFFF : quotient[23:0];

    // MULTIPLIER SCHEDULE
    // Operands are registered here, one cycle ahead of their product, to keep
    // the neighbour and weight selection off the multiplier path.
    logic signed [32:0] operand_a;
    logic signed [18:0] operand_b;

    always_comb begin
        operand_a = 33'(neighbour_variance);
        operand_b = 19'(weight);
        if (slot_cycle <= 6'd3) begin
            operand_a = 33'(neighbour_mean);
        end else if (prologue && slot_cycle == 6'd14) begin
            operand_a = 33'($signed(motion.forward));
            operand_b = 19'(cfg.inv_cell_length);
        end else if (prologue && slot_cycle == 6'd15) begin
            operand_a = 33'($signed(motion.lateral));
            operand_b = 19'(cfg.inv_cell_width);
        end else if (prologue && slot_cycle == 6'd16) begin
            operand_a = 33'($signed(motion.yaw));
            operand_b = 19'(cfg.inv_cell_aspect);
        end else if (prologue && slot_cycle == 6'd17) begin
            operand_a = 33'($signed(motion.yaw));
            operand_b = 19'(cfg.cell_aspect);
        end else if (slot_cycle == 6'd20) begin
            operand_a = 33'(yaw_range);
            operand_b = lateral_centre;
        end else if (slot_cycle == 6'd21) begin
            operand_a = 33'(yaw_lateral);
            operand_b = range_centre;
        end else if (slot_cycle == 6'd24) begin
            operand_a = 33'(fraction_range);
            operand_b = 19'(fraction_lateral);
        end else if (slot_cycle == 6'd33) begin
            operand_a = 33'(precision);
            operand_b = 19'(mean_interpolated);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_a <= '0;
            multiply_b <= '0;
        end else begin
            multiply_a <= operand_a;
            multiply_b <= operand_b;
        end
    end

    assign accumulate_load = running && (slot_cycle == 6'd36 || slot_cycle == 6'd2);
    assign accumulate_add  = running && ((slot_cycle >= 6'd37 && slot_cycle <= 6'd39)
                                      || (slot_cycle >= 6'd3 && slot_cycle <= 6'd5));

    // PRIOR WORD
    logic signed [25:0] weighted_mean_wide;
    logic signed [23:0] weighted_mean;          // Pmn, s21.2

    assign weighted_mean_wide = product[39:14];
    always_comb begin
        if (weighted_mean_wide > 26'sh07F_FFFF) begin
            weighted_mean = 24'sh7F_FFFF;
        end else if (weighted_mean_wide < -26'sh080_0000) begin
            weighted_mean = -24'sh80_0000;
        end else begin
            weighted_mean = weighted_mean_wide[23:0];
        end
    end

    assign warp_write      = running && !prologue && slot_cycle == 6'd35;
    assign warp_write_cell = cell_index;
    assign warp_write_word = {mean_interpolated, precision, weighted_mean};

    // RULES
    // Each gated group loads at exactly the edges of its former enable, seen on
    // the free clock through the unit gate's enable.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && cell_enable |=> cell_index == $past(start ? 10'd0 : cell_index + 1'b1));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && cell_enable) |=> $stable(cell_index));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && frame_enable[0] |=> forward_cells == $past(product[31:12]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && frame_enable[0]) |=> $stable(forward_cells));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && frame_enable[1] |=> lateral_cells == $past(product[31:12]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && frame_enable[1]) |=> $stable(lateral_cells));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && frame_enable[2] |=> yaw_range == $past(product[31:12]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && frame_enable[2]) |=> $stable(yaw_range));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && frame_enable[3] |=> yaw_lateral == $past(product[31:12]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && frame_enable[3]) |=> $stable(yaw_lateral));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && slot_cycle == 6'd22 |=> range_position == $past(range_next));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && slot_cycle == 6'd22) |=> $stable(range_position));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && slot_cycle == 6'd23 |=> lateral_position == $past(lateral_next));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && slot_cycle == 6'd23) |=> $stable(lateral_position));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && slot_cycle == 6'd26 |=> corner_weight == $past(product[15:0]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && slot_cycle == 6'd26) |=> $stable(corner_weight));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        clock_enable && slot_cycle == 6'd6 |=> mean_interpolated == $past(accumulator[31:16]));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n || scan_en)
        !(clock_enable && slot_cycle == 6'd6) |=> $stable(mean_interpolated));

endmodule
