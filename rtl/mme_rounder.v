// ============================================================================
// mme_rounder.v : exponent shift, rounding, saturation and power of a lane
// ============================================================================

module mme_rounder (
    input  wire        clk,
    input  wire        scan_enable,
    input  wire        hold_load,
    input  wire        round_load,
    input  wire        square_load,
    input  wire        first_load,
    input  wire        select_second,
    input  wire [4:0]  exponent,
    input  wire [30:0] first_i,
    input  wire [30:0] first_q,
    input  wire [30:0] second_i,
    input  wire [30:0] second_q,
    output reg  [47:0] first,
    output wire [47:0] second
);

    // The two delays of a lane share the rounder, one cycle apart. The
    // second sum is held here because its accumulator restarts at once.
    // Results are {P, Q, I}. The second one comes straight from the power
    // adder, in the cycle in which the window loads it.

    // ------------------------------------------------------------------------
    // Second sum
    // ------------------------------------------------------------------------

    wire hold_clk;

    mme_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .scan_enable (scan_enable),
        .gated_clk   (hold_clk)
    );

    reg [30:0] held_i;
    reg [30:0] held_q;

    always @(posedge hold_clk) begin
        held_i <= second_i;
        held_q <= second_q;
    end

    wire [30:0] sum_i = select_second ? held_i : first_i;
    wire [30:0] sum_q = select_second ? held_q : first_q;

    // ------------------------------------------------------------------------
    // Shift, saturate, round half up
    // ------------------------------------------------------------------------

    // The sum is shifted by e - 1 so that the rounding bit survives, which
    // also covers e = 0 as a left shift by one.
    wire signed [31:0] doubled_i = {sum_i, 1'b0};
    wire signed [31:0] doubled_q = {sum_q, 1'b0};
    wire signed [31:0] shifted_i = doubled_i >>> exponent;
    wire signed [31:0] shifted_q = doubled_q >>> exponent;

    wire fits_i = (shifted_i[31:12] == {20{1'b0}}) | (shifted_i[31:12] == {20{1'b1}});
    wire fits_q = (shifted_q[31:12] == {20{1'b0}}) | (shifted_q[31:12] == {20{1'b1}});

    wire [12:0] half_i = fits_i ? shifted_i[12:0] : {shifted_i[31], {12{~shifted_i[31]}}};
    wire [12:0] half_q = fits_q ? shifted_q[12:0] : {shifted_q[31], {12{~shifted_q[31]}}};

    wire [11:0] up_i;
    wire [11:0] up_q;

    mme_adder #(
        .WIDTH (12),
        .SPAN  (4)
    ) u_round_i (
        .a   (half_i[12:1]),
        .b   ({11'd0, half_i[0]}),
        .sum (up_i)
    );

    mme_adder #(
        .WIDTH (12),
        .SPAN  (4)
    ) u_round_q (
        .a   (half_q[12:1]),
        .b   ({11'd0, half_q[0]}),
        .sum (up_q)
    );

    // only 4095 overflows, to 2048
    wire [11:0] nearest_i = (half_i == 13'h0FFF) ? 12'h7FF : up_i;
    wire [11:0] nearest_q = (half_q == 13'h0FFF) ? 12'h7FF : up_q;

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

    wire [23:0] power;

    mme_adder #(
        .WIDTH (24),
        .SPAN  (6)
    ) u_adder (
        .a   (carry_save[23:0]),
        .b   (carry_save[47:24]),
        .sum (power)
    );

    assign second = {power, square_value_q, square_value_i};

    wire first_clk;

    mme_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .scan_enable (scan_enable),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        first <= second;
    end

endmodule
