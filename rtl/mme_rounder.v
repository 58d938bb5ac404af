// ============================================================================
// mme_rounder.v : exponent shift, rounding, saturation and power
// ============================================================================

module mme_rounder (
    input  wire        clk,
    input  wire        scan_enable,
    input  wire        shift_load,
    input  wire        round_load,
    input  wire        square_load,
    input  wire        power_load,
    input  wire [4:0]  exponent,
    input  wire [30:0] sum_i,
    input  wire [30:0] sum_q,
    output reg  [11:0] rounded_i,
    output reg  [11:0] rounded_q,
    output reg  [23:0] power
);

    // ------------------------------------------------------------------------
    // Shift to one bit below the result, saturate to 13 bits
    // ------------------------------------------------------------------------

    // The sum is shifted by e - 1 so that the rounding bit survives, which
    // also covers e = 0 as a left shift by one.
    wire signed [31:0] doubled_i = {sum_i, 1'b0};
    wire signed [31:0] doubled_q = {sum_q, 1'b0};
    wire signed [31:0] shifted_i = doubled_i >>> exponent;
    wire signed [31:0] shifted_q = doubled_q >>> exponent;

    wire fits_i = (shifted_i[31:12] == {20{1'b0}}) | (shifted_i[31:12] == {20{1'b1}});
    wire fits_q = (shifted_q[31:12] == {20{1'b0}}) | (shifted_q[31:12] == {20{1'b1}});

    wire [12:0] limited_i = fits_i ? shifted_i[12:0] : {shifted_i[31], {12{~shifted_i[31]}}};
    wire [12:0] limited_q = fits_q ? shifted_q[12:0] : {shifted_q[31], {12{~shifted_q[31]}}};

    wire shift_clk;

    mme_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_load),
        .scan_enable (scan_enable),
        .gated_clk   (shift_clk)
    );

    reg [12:0] half_i;
    reg [12:0] half_q;

    always @(posedge shift_clk) begin
        half_i <= limited_i;
        half_q <= limited_q;
    end

    // ------------------------------------------------------------------------
    // Round half up
    // ------------------------------------------------------------------------

    // only 4095 overflows, to 2048
    wire [11:0] nearest_i = (half_i == 13'h0FFF) ? 12'h7FF : half_i[12:1] + {11'd0, half_i[0]};
    wire [11:0] nearest_q = (half_q == 13'h0FFF) ? 12'h7FF : half_q[12:1] + {11'd0, half_q[0]};

    wire round_clk;

    mme_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (round_load),
        .scan_enable (scan_enable),
        .gated_clk   (round_clk)
    );

    reg [11:0] value_i;
    reg [11:0] value_q;

    always @(posedge round_clk) begin
        value_i <= nearest_i;
        value_q <= nearest_q;
    end

    // ------------------------------------------------------------------------
    // Power
    // ------------------------------------------------------------------------

    wire [7*24-1:0] rows_i;
    wire [7*24-1:0] rows_q;
    wire [2*24-1:0] square_sum;

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (24)
    ) u_rows_i (
        .multiplicand (value_i),
        .multiplier   (value_i),
        .rows         (rows_i)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (24)
    ) u_rows_q (
        .multiplicand (value_q),
        .multiplier   (value_q),
        .rows         (rows_q)
    );

    mme_compressor #(
        .ROWS  (14),
        .WIDTH (24)
    ) u_tree (
        .rows_in  ({rows_q, rows_i}),
        .rows_out (square_sum)
    );

    wire square_clk;

    mme_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (square_load),
        .scan_enable (scan_enable),
        .gated_clk   (square_clk)
    );

    reg [11:0] square_value_i;
    reg [11:0] square_value_q;
    reg [47:0] carry_save;

    always @(posedge square_clk) begin
        square_value_i <= value_i;
        square_value_q <= value_q;
        carry_save     <= square_sum;
    end

    wire [23:0] power_sum;

    mme_adder #(
        .WIDTH (24),
        .SPAN  (6)
    ) u_adder (
        .a   (carry_save[23:0]),
        .b   (carry_save[47:24]),
        .sum (power_sum)
    );

    wire power_clk;

    mme_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (power_load),
        .scan_enable (scan_enable),
        .gated_clk   (power_clk)
    );

    always @(posedge power_clk) begin
        rounded_i <= square_value_i;
        rounded_q <= square_value_q;
        power     <= power_sum;
    end

endmodule
