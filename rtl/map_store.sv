// Functional ports of the eight map banks and the arbitration between their users.
module map_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // PRIOR CACHE READS
    input  logic        cache_rd_en,
    input  logic [8:0]  cache_rd_addr,          // {r, l[3:1]}
    output logic [63:0] cache_rd_even,
    output logic [63:0] cache_rd_odd,

    // READ DATA
    output logic [63:0] prior_read_word,
    output logic [63:0] current_read_word,

    // FUSION
    input  logic        fusion_read,
    input  logic [9:0]  fusion_read_cell,
    input  logic        fusion_write,
    input  logic [9:0]  fusion_write_cell,
    input  logic [63:0] fusion_write_word,

    // INITIALISATION
    input  logic        init_write,
    input  logic [7:0]  init_address,
    input  logic [63:0] init_prior_word,

    // CONVERT
    input  logic        convert_read,
    input  logic        convert_write,
    input  logic [9:0]  convert_cell,
    input  logic [63:0] convert_write_word,

    // WARP
    input  logic        warp_read,
    input  logic [7:0]  warp_read_address [4],
    input  logic        warp_write,
    input  logic [9:0]  warp_write_cell,
    input  logic [63:0] warp_write_word,

    // STREAM AND CLEAR
    input  logic        stream_read,
    input  logic [9:0]  stream_read_cell,
    input  logic        stream_clear,
    input  logic [9:0]  stream_clear_cell,

    // PRIOR BANKS
    output logic        prior_men [4],
    output logic        prior_wen [4],
    output logic        prior_ren [4],
    output logic [7:0]  prior_addr [4],
    output logic [63:0] prior_din [4],
    input  logic [63:0] prior_dout [4],

    // CURRENT BANKS
    output logic        current_men [4],
    output logic        current_wen [4],
    output logic        current_ren [4],
    output logic [7:0]  current_addr [4],
    output logic [63:0] current_din [4],
    input  logic [63:0] current_dout [4]
);

    // CELL DECODE
    function automatic logic [1:0] bank_of(input logic [9:0] cell_index);
        return {cell_index[4], cell_index[0]};
    endfunction

    function automatic logic [7:0] address_of(input logic [9:0] cell_index);
        return {cell_index[9:5], cell_index[3:1]};
    endfunction

    // WRITE DATA
    // Each set takes at most one write word per cycle, which is shared by its
    // four banks so that the write hold repair sits before the fan-out.
    logic [63:0] prior_write_word;
    logic [63:0] current_write_word;

    assign prior_write_word = init_write ? init_prior_word : warp_write_word;

    always_comb begin
        if (init_write) begin
            current_write_word = '0;
        end else if (convert_write) begin
            current_write_word = convert_write_word;
        end else if (stream_clear) begin
            current_write_word = '0;
        end else begin
            current_write_word = fusion_write_word;
        end
    end

    // PRIOR BANKS
    for (genvar bank = 0; bank < 4; bank++) begin : g_prior
        always_comb begin
            prior_men[bank]  = 1'b1;
            prior_wen[bank]  = 1'b0;
            prior_ren[bank]  = 1'b0;
            prior_addr[bank] = '0;
            if (init_write) begin
                prior_wen[bank]  = 1'b1;
                prior_addr[bank] = init_address;
            end else if (warp_write && bank_of(warp_write_cell) == 2'(bank)) begin
                prior_wen[bank]  = 1'b1;
                prior_addr[bank] = address_of(warp_write_cell);
            end else if (convert_read && bank_of(convert_cell) == 2'(bank)) begin
                prior_ren[bank]  = 1'b1;
                prior_addr[bank] = address_of(convert_cell);
            end else if (cache_rd_en && cache_rd_addr[3] == bank[1]) begin
                prior_ren[bank]  = 1'b1;
                prior_addr[bank] = {cache_rd_addr[8:4], cache_rd_addr[2:0]};
            end else begin
                prior_men[bank] = 1'b0;
            end
        end

        assign prior_din[bank] = prior_write_word;
    end

    // CURRENT BANKS
    for (genvar bank = 0; bank < 4; bank++) begin : g_current
        always_comb begin
            current_men[bank]  = 1'b1;
            current_wen[bank]  = 1'b0;
            current_ren[bank]  = 1'b0;
            current_addr[bank] = '0;
            if (init_write) begin
                current_wen[bank]  = 1'b1;
                current_addr[bank] = init_address;
            end else if (convert_write && bank_of(convert_cell) == 2'(bank)) begin
                current_wen[bank]  = 1'b1;
                current_addr[bank] = address_of(convert_cell);
            end else if (convert_read && bank_of(convert_cell) == 2'(bank)) begin
                current_ren[bank]  = 1'b1;
                current_addr[bank] = address_of(convert_cell);
            end else if (warp_read) begin
                current_ren[bank]  = 1'b1;
                current_addr[bank] = warp_read_address[bank];
            end else if (stream_clear && bank_of(stream_clear_cell) == 2'(bank)) begin
                current_wen[bank]  = 1'b1;
                current_addr[bank] = address_of(stream_clear_cell);
            end else if (stream_read && bank_of(stream_read_cell) == 2'(bank)) begin
                current_ren[bank]  = 1'b1;
                current_addr[bank] = address_of(stream_read_cell);
            end else if (fusion_write && bank_of(fusion_write_cell) == 2'(bank)) begin
                current_wen[bank]  = 1'b1;
                current_addr[bank] = address_of(fusion_write_cell);
            end else if (fusion_read && bank_of(fusion_read_cell) == 2'(bank)) begin
                current_ren[bank]  = 1'b1;
                current_addr[bank] = address_of(fusion_read_cell);
            end else begin
                current_men[bank] = 1'b0;
            end
        end

        assign current_din[bank] = current_write_word;
    end

    // READ DATA
    // A single-cell read of fusion, convert or stream gets its word two cycles
    // later from the bank that it addressed.
    logic [1:0] read_bank [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank[0] <= '0;
            read_bank[1] <= '0;
        end else begin
            if (convert_read) begin
                read_bank[0] <= bank_of(convert_cell);
            end else if (stream_read) begin
                read_bank[0] <= bank_of(stream_read_cell);
            end else begin
                read_bank[0] <= bank_of(fusion_read_cell);
            end
            read_bank[1] <= read_bank[0];
        end
    end

    assign prior_read_word   = prior_dout[read_bank[1]];
    assign current_read_word = current_dout[read_bank[1]];

    // CACHE READ DATA
    logic [1:0] cache_pair;                      // r[0] of the reads one and two cycles ago

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_pair <= '0;
        end else begin
            cache_pair <= {cache_pair[0], cache_rd_addr[3]};
        end
    end

    assign cache_rd_even = cache_pair[1] ? prior_dout[2] : prior_dout[0];
    assign cache_rd_odd  = cache_pair[1] ? prior_dout[3] : prior_dout[1];

    // RULES
    // The frame sequence keeps every set to one user per cycle, so the
    // priorities above never drop a request and the shared write word is safe.
    assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        $onehot0({init_write, warp_write, convert_read, cache_rd_en}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        $onehot0({init_write, convert_read | convert_write, warp_read,
                  stream_read | stream_clear, fusion_read | fusion_write}));
    assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !(convert_read && convert_write) && !(stream_read && stream_clear) && !(fusion_read && fusion_write));

endmodule
