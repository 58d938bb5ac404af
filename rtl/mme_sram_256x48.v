// ============================================================================
// mme_sram_256x48.v : 256 x 48 single-port SRAM wrapper
// ============================================================================

module mme_sram_256x48 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [47:0] write_data,
    input  wire [47:0] write_mask,
    output wire [47:0] read_data
);

    // BIST port unused
    wire [47:0] bist_zero = 48'd0;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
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
