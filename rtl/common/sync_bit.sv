// =============================================================================
// sync_bit.sv : two-flop synchronizer for one level signal
// =============================================================================

module sync_bit (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    // Both stages are left without reset so that a reset of the receiving
    // domain never samples a changing input into a reset path.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage  <= async_in;
        second_stage <= first_stage;
    end

    assign sync_out = second_stage;

endmodule
