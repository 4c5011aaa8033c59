// =============================================================================
// extrinsic_bank.sv : one bank of the extrinsic message store
// =============================================================================

module extrinsic_bank (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic        write_half,
    input  logic [31:0] write_data
);

    logic [63:0] write_mask;

    // Half 1 in bits 63:32, half 0 in bits 31:0
    assign write_mask = write_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  ({write_data, write_data}),
        .wmask_in  (write_mask)
    );

    // Rule 1 keeps the feeder's word out of the groups being written. The
    // check waits for reset, since the enables are random before it.
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((read_enable && write_enable && read_address == write_address) !== 1'b1)
                else $error("extrinsic word read and written in one cycle");
        end
    end

endmodule
