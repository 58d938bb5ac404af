// ============================================================================
// mme_tap_energy.v : group 0 tap energy and scaled energy
// ============================================================================

module mme_tap_energy (
    input  wire        clk,
    input  wire        scan_enable,
    input  wire        multiply_load,
    input  wire        accumulate_load,
    input  wire        accumulate_first,
    input  wire        scale_load,
    input  wire [15:0] tap_i,
    input  wire [15:0] tap_q,
    input  wire [4:0]  exponent,
    output reg  [40:0] energy
);

    // ------------------------------------------------------------------------
    // Square
    // ------------------------------------------------------------------------

    wire [9*37-1:0]  rows_i;
    wire [9*37-1:0]  rows_q;
    wire [2*37-1:0]  power;

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (37)
    ) u_rows_i (
        .multiplicand (tap_i),
        .multiplier   (tap_i),
        .rows         (rows_i)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (37)
    ) u_rows_q (
        .multiplicand (tap_q),
        .multiplier   (tap_q),
        .rows         (rows_q)
    );

    mme_compressor #(
        .ROWS  (18),
        .WIDTH (37)
    ) u_tree (
        .rows_in  ({rows_q, rows_i}),
        .rows_out (power)
    );

    wire multiply_clk;

    mme_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_load),
        .scan_enable (scan_enable),
        .gated_clk   (multiply_clk)
    );

    reg [73:0] carry_save;

    always @(posedge multiply_clk) begin
        carry_save <= power;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    reg  [36:0] total;

    wire [36:0]     previous = accumulate_first ? 37'd0 : total;
    wire [2*37-1:0] addends;
    wire [36:0]     next_total;

    mme_compressor #(
        .ROWS  (3),
        .WIDTH (37)
    ) u_accumulate_tree (
        .rows_in  ({previous, carry_save}),
        .rows_out (addends)
    );

    // carry-select sum ("Design of high speed 64bit adder", section 3)
    mme_adder #(
        .WIDTH (37),
        .SPAN  (6)
    ) u_adder (
        .a   (addends[36:0]),
        .b   (addends[73:37]),
        .sum (next_total)
    );

    wire accumulate_clk;

    mme_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_load),
        .scan_enable (scan_enable),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        total <= next_total;
    end

    // ------------------------------------------------------------------------
    // Scale by 2^(31 - 2e), clamp to 41 bits
    // ------------------------------------------------------------------------

    wire [67:0] shifted  = {total, 31'd0} >> {exponent, 1'b0};
    wire        overflow = |shifted[67:41];

    wire scale_clk;

    mme_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_load),
        .scan_enable (scan_enable),
        .gated_clk   (scale_clk)
    );

    always @(posedge scale_clk) begin
        energy <= overflow ? {41{1'b1}} : shifted[40:0];
    end

endmodule
