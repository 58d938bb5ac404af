// ============================================================================
// clock_gate_model.v : behaviour of the kit clock gate sg13g2_slgcp_1
// ============================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    // enable latch, open while CLK is low
    reg enable_latched;

    always @(*) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
