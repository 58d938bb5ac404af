// ============================================================================
// mme_clock_gate.v : stage clock gate with test enable
// ============================================================================

module mme_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
