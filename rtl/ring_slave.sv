// Register ring slave that passes every word on one ring cycle later and answers the requests to this node.
module ring_slave
    import road_refiner_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // RING
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    // REGISTER ACCESS
    output logic        register_write,
    output logic [7:0]  register_address,
    output logic [15:0] register_write_data,
    input  logic [15:0] register_read_data
);

    localparam logic [1:0] COMMAND_WRITE    = 2'b01;
    localparam logic [1:0] COMMAND_READ     = 2'b10;
    localparam logic [1:0] COMMAND_RESPONSE = 2'b11;

    logic        data_expected;            // the next valid word is a data word
    logic        write_hit;
    logic        read_hit;
    logic        header_valid;
    logic        data_valid;
    logic        node_hit;
    logic        header_write;
    logic        header_read;
    logic [15:0] out_data;

    // HEADER DECODE
    assign header_valid = ring_in_valid & ~data_expected;
    assign data_valid = ring_in_valid & data_expected;
    assign node_hit = ring_in_data[13:8] == RING_NODE;
    assign header_write = node_hit && ring_in_data[15:14] == COMMAND_WRITE;
    assign header_read = node_hit && ring_in_data[15:14] == COMMAND_READ;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_expected <= 1'b0;
            write_hit <= 1'b0;
            read_hit <= 1'b0;
            register_address <= '0;
        end else begin
            if (ring_in_valid) begin
                data_expected <= ~data_expected;
            end
            if (header_valid) begin
                write_hit <= header_write;
                read_hit <= header_read;
                register_address <= ring_in_data[7:0];
            end
        end
    end

    // REGISTER ACCESS
    assign register_write = data_valid & write_hit;
    assign register_write_data = ring_in_data;

    // OUTGOING WORD
    always_comb begin
        out_data = ring_in_data;
        if (header_valid && (header_write || header_read)) begin
            out_data[15:14] = COMMAND_RESPONSE;
        end
        if (data_valid && read_hit) begin
            out_data = register_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= out_data;
        end
    end

endmodule
