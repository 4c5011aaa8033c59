// =============================================================================
// ahb_registers.sv : AHB-Lite control and status registers
// =============================================================================

module ahb_registers
    import cranefly_pkg::*;
(
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [7:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // Registers
    output logic [3:0]  iterations,
    input  status_t     status
);

    localparam logic [2:0] CONTROL     = 3'd0;
    localparam logic [2:0] STATUS      = 3'd1;
    localparam logic [2:0] FRAME_COUNT = 3'd2;
    localparam logic [2:0] FAIL_COUNT  = 3'd3;
    localparam logic [2:0] LLR_ERRORS  = 3'd4;

    // -------------------------------------------------------------------------
    // Address phase
    // -------------------------------------------------------------------------

    logic transfer;
    logic mapped;
    logic writes_byte_zero;
    logic refused;

    assign transfer = hsel & hready & htrans[1];
    assign mapped   = haddr < 8'h18;
    assign refused  = !mapped | (hwrite & (haddr[4:2] != CONTROL));

    // Sizes above a word are taken as a word
    always_comb begin
        case (hsize)
            3'd0    : writes_byte_zero = haddr[1:0] == 2'd0;
            3'd1    : writes_byte_zero = !haddr[1];
            default : writes_byte_zero = 1'b1;
        endcase
    end

    // -------------------------------------------------------------------------
    // Data phase
    // -------------------------------------------------------------------------

    logic       read_phase;
    logic       control_phase;
    logic [2:0] read_index;
    logic       error_first;
    logic       error_second;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            read_phase    <= 1'b0;
            control_phase <= 1'b0;
            error_first   <= 1'b0;
            error_second  <= 1'b0;
        end else begin
            read_phase    <= transfer & !hwrite & mapped;
            control_phase <= transfer & !refused & hwrite & writes_byte_zero;
            error_first   <= transfer & refused;
            error_second  <= error_first;
        end
    end

    always_ff @(posedge hclk) begin
        if (transfer) begin
            read_index <= haddr[4:2];
        end
    end

    // -------------------------------------------------------------------------
    // CONTROL
    // -------------------------------------------------------------------------

    // Values outside 1 to 8 leave ITERATIONS unchanged
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            iterations <= ITERATIONS_RESET;
        end else if (control_phase && hwdata[3:0] >= 4'd1 && hwdata[3:0] <= 4'd8) begin
            iterations <= hwdata[3:0];
        end
    end

    // -------------------------------------------------------------------------
    // Read data and response
    // -------------------------------------------------------------------------

    logic        clean;
    logic [31:0] read_value;

    assign clean = status.checked & (status.last_fails == 10'd0);

    // Only offsets up to 0x14 reach a read phase, so ID is the last case
    always_comb begin
        case (read_index)
            CONTROL     : read_value = {28'h0, iterations};
            STATUS      : read_value = {14'h0, clean, status.checked, 6'h0, status.last_fails};
            FRAME_COUNT : read_value = {16'h0, status.frame_count};
            FAIL_COUNT  : read_value = {16'h0, status.fail_count};
            LLR_ERRORS  : read_value = {16'h0, status.llr_errors};
            default     : read_value = ID_VALUE;
        endcase
    end

    // The port answers OKAY and ready as soon as hresetn is low
    assign hrdata    = (read_phase & hresetn) ? read_value : 32'h0;
    assign hreadyout = !error_first | !hresetn;
    assign hresp     = (error_first | error_second) & hresetn;

endmodule
