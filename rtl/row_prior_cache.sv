// Search centre and penalty weight of the 16 lateral cells of the current range cell.
module row_prior_cache (
    input  logic        clk,
    input  logic        scan_en,

    // WRITE
    input  logic        write_enable,
    input  logic [3:0]  write_index,
    input  logic [11:0] write_centre,         // u8.4 px
    input  logic [15:0] write_weight,         // u8.8

    // READ
    input  logic [3:0]  read_index,
    output logic [11:0] read_centre,
    output logic [15:0] read_weight
);

    logic [27:0] entries [16];                // centre and weight

    // ENTRIES
    // Each entry is written once per row, so it takes a gated clock instead of an
    // enable on every bit. Entries are read only for rows whose setup wrote them,
    // so they need no reset.
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        logic        entry_clk;
        logic [27:0] entry_value;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (write_enable && write_index == 4'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= {write_centre, write_weight};
        end

        assign entries[entry] = entry_value;
    end

    assign {read_centre, read_weight} = entries[read_index];

endmodule
