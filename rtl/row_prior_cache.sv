// Search centre and penalty weight of the 16 lateral cells of the current range cell.
module row_prior_cache (
    input  logic        clk,

    // WRITE
    input  logic        write_centre,
    input  logic        write_weight,
    input  logic [3:0]  write_index,
    input  logic [11:0] write_centre_value,   // u8.4 px
    input  logic [15:0] write_weight_value,   // u8.8

    // READ
    input  logic [3:0]  read_index,
    output logic [11:0] read_centre,
    output logic [15:0] read_weight
);

    logic [11:0] centre [16];
    logic [15:0] weight [16];

    // ENTRIES
    // Entries are read only for rows whose setup wrote them, so they need no reset.
    always_ff @(posedge clk) begin
        if (write_centre) begin
            centre[write_index] <= write_centre_value;
        end
        if (write_weight) begin
            weight[write_index] <= write_weight_value;
        end
    end

    assign read_centre = centre[read_index];
    assign read_weight = weight[read_index];

endmodule
