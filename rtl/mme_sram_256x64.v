// ============================================================================
// mme_sram_256x64.v : 256 x 64 single-port SRAM wrapper
// ============================================================================

module mme_sram_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

    // BIST port unused
    wire [63:0] bist_zero = 64'd0;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_BM        (write_mask),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (bist_zero),
        .A_BIST_BM   (bist_zero)
    );

endmodule
