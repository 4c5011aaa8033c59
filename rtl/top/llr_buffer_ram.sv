// =============================================================================
// llr_buffer_ram.sv : one half of an LLR frame buffer
// =============================================================================

module llr_buffer_ram (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic       chip_enable;
    logic [7:0] address;

    // The writer and the feeder never own the same buffer
    assign chip_enable = write_enable | read_enable;
    assign address     = write_enable ? write_address : read_address;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((write_enable && read_enable) !== 1'b1)
                else $error("LLR buffer written and read in one cycle");
        end
    end

endmodule
