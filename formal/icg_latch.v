// =============================================================================
// icg_latch.v : latch model of the kit's clock gate for proofs
// =============================================================================

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
