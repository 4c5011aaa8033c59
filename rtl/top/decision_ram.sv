// =============================================================================
// decision_ram.sv : decision store and its port arbiter
// =============================================================================

module decision_ram (
    input  logic        clk,
    input  logic        write_request,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        check_request,
    input  logic [6:0]  check_address,
    output logic        check_grant,
    input  logic        stream_request,
    input  logic [6:0]  stream_address,
    output logic        stream_grant,
    output logic [63:0] read_data
);

    logic       chip_enable;
    logic [6:0] address;

    // Packer first, then the syndrome check, then the output streamer
    assign check_grant  = check_request & ~write_request;
    assign stream_grant = stream_request & ~write_request & ~check_request;
    assign chip_enable  = write_request | check_request | stream_request;

    always_comb begin
        if (write_request) begin
            address = write_address;
        end else if (check_request) begin
            address = check_address;
        end else begin
            address = stream_address;
        end
    end

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_request),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
