// ============================================================================
// mme_correlator.v : I and Q multiply-accumulate of one delay
// ============================================================================

module mme_correlator (
    input  wire        clk,
    input  wire        scan_enable,
    input  wire        multiply_load,
    input  wire        accumulate_load,
    input  wire        accumulate_first,
    input  wire [15:0] tap_i,
    input  wire [15:0] tap_q,
    input  wire [9:0]  entry,
    output reg  [30:0] sum_i,
    output reg  [30:0] sum_q
);

    // ------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------

    wire [6*31-1:0] rows_i;
    wire [6*31-1:0] rows_q;
    wire [2*31-1:0] product_i;
    wire [2*31-1:0] product_q;

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (10),
        .WIDTH              (31)
    ) u_rows_i (
        .multiplicand (tap_i),
        .multiplier   (entry),
        .rows         (rows_i)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (10),
        .WIDTH              (31)
    ) u_rows_q (
        .multiplicand (tap_q),
        .multiplier   (entry),
        .rows         (rows_q)
    );

    mme_compressor #(
        .ROWS  (6),
        .WIDTH (31)
    ) u_tree_i (
        .rows_in  (rows_i),
        .rows_out (product_i)
    );

    mme_compressor #(
        .ROWS  (6),
        .WIDTH (31)
    ) u_tree_q (
        .rows_in  (rows_q),
        .rows_out (product_q)
    );

    wire multiply_clk;

    mme_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_load),
        .scan_enable (scan_enable),
        .gated_clk   (multiply_clk)
    );

    reg [61:0] carry_save_i;
    reg [61:0] carry_save_q;

    always @(posedge multiply_clk) begin
        carry_save_i <= product_i;
        carry_save_q <= product_q;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // first tap of a group loads
    wire [30:0] previous_i = accumulate_first ? 31'd0 : sum_i;
    wire [30:0] previous_q = accumulate_first ? 31'd0 : sum_q;

    wire [2*31-1:0] addends_i;
    wire [2*31-1:0] addends_q;
    wire [30:0]     next_i;
    wire [30:0]     next_q;

    mme_compressor #(
        .ROWS  (3),
        .WIDTH (31)
    ) u_accumulate_tree_i (
        .rows_in  ({previous_i, carry_save_i}),
        .rows_out (addends_i)
    );

    mme_compressor #(
        .ROWS  (3),
        .WIDTH (31)
    ) u_accumulate_tree_q (
        .rows_in  ({previous_q, carry_save_q}),
        .rows_out (addends_q)
    );

    // carry-select sums ("Design of high speed 64bit adder", section 3)
    mme_adder #(
        .WIDTH (31),
        .SPAN  (6)
    ) u_adder_i (
        .a   (addends_i[30:0]),
        .b   (addends_i[61:31]),
        .sum (next_i)
    );

    mme_adder #(
        .WIDTH (31),
        .SPAN  (6)
    ) u_adder_q (
        .a   (addends_q[30:0]),
        .b   (addends_q[61:31]),
        .sum (next_q)
    );

    wire accumulate_clk;

    mme_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_load),
        .scan_enable (scan_enable),
        .gated_clk   (accumulate_clk)
    );

    always @(posedge accumulate_clk) begin
        sum_i <= next_i;
        sum_q <= next_q;
    end

endmodule
