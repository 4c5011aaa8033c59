// =============================================================================
// message_file.sv : a priori messages, one write and two read ports
// =============================================================================

module message_file #(
    parameter int DEPTH     = 3,
    parameter int SLOT_BITS = 2
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic [SLOT_BITS-1:0] write_slot,
    input  logic [11:0]          write_section,
    input  logic [3:0]           write_message,
    input  logic [SLOT_BITS-1:0] read_slot,
    input  logic [11:0]          forward_section,
    input  logic [11:0]          backward_section,
    output logic [3:0]           forward_message,
    output logic [3:0]           backward_message
);

    logic [11:0][3:0] message [DEPTH];

    // -------------------------------------------------------------------------
    // Rows, one clock gate each
    // -------------------------------------------------------------------------

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        for (genvar section = 0; section < 12; section++) begin : g_section
            logic       row_enable;
            logic       row_clock;
            logic [3:0] row_message;

            assign row_enable = (write_slot == SLOT_BITS'(slot)) && write_section[section];

            clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always_ff @(posedge row_clock) begin
                row_message <= write_message;
            end

            assign message[slot][section] = row_message;
        end
    end

    // -------------------------------------------------------------------------
    // Read ports
    // -------------------------------------------------------------------------

    // Slot by binary index, section by one-hot select
    logic [11:0][3:0] slot_messages;

    assign slot_messages = message[read_slot];

    always_comb begin
        forward_message  = '0;
        backward_message = '0;
        for (int section = 0; section < 12; section++) begin
            forward_message  = forward_message | ({4{forward_section[section]}} & slot_messages[section]);
            backward_message = backward_message | ({4{backward_section[section]}} & slot_messages[section]);
        end
    end

endmodule
