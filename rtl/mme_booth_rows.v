// ============================================================================
// mme_booth_rows.v : radix-4 Booth partial-product rows
// ============================================================================

module mme_booth_rows #(
    parameter MULTIPLICAND_WIDTH = 16,
    parameter MULTIPLIER_WIDTH   = 10,
    parameter WIDTH              = 31,
    parameter NEGATE             = 0
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]               multiplicand,
    input  wire [MULTIPLIER_WIDTH-1:0]                 multiplier,
    output wire [((MULTIPLIER_WIDTH+1)/2+1)*WIDTH-1:0] rows
);

    // Both operands are signed. The rows, taken modulo 2^WIDTH, add up to
    // the product, or to its negative when NEGATE is set.
    localparam DIGITS   = (MULTIPLIER_WIDTH + 1) / 2;
    localparam EXTENDED = 2 * DIGITS;
    localparam SELECTED = MULTIPLICAND_WIDTH + 1;

    // Each row carries its inverted sign bit in place of a sign extension,
    // and the constant below takes back 2^(SELECTED-1) for every row. The
    // increments of the inverted rows lie below the constant's lowest bit.
    function [WIDTH-1:0] sign_constant;
        input integer digits;
        integer digit;
        reg [WIDTH-1:0] total;
        reg [WIDTH-1:0] one;
        begin
            total = {WIDTH{1'b0}};
            one   = {{(WIDTH-1){1'b0}}, 1'b1};
            for (digit = 0; digit < digits; digit = digit + 1)
                total = total - (one << (SELECTED - 1 + 2 * digit));
            sign_constant = total;
        end
    endfunction

    localparam [WIDTH-1:0] CONSTANT = sign_constant(DIGITS);

    // operands
    wire signed [MULTIPLIER_WIDTH-1:0]   multiplier_signed   = multiplier;
    wire signed [EXTENDED-1:0]           multiplier_extended = multiplier_signed;
    wire        [EXTENDED:0]             recoded             = {multiplier_extended, 1'b0};

    wire signed [MULTIPLICAND_WIDTH-1:0] multiplicand_signed = multiplicand;
    wire signed [SELECTED-1:0]           single              = multiplicand_signed;
    wire        [SELECTED-1:0]           double              = {multiplicand, 1'b0};

    wire [EXTENDED-1:0] negatives;
    wire [WIDTH-1:0]    negative_row = negatives;

    // one row per digit
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
            wire low  = recoded[2*digit];
            wire mid  = recoded[2*digit+1];
            wire high = recoded[2*digit+2];

            wire one      = mid ^ low;
            wire two      = (high & ~mid & ~low) | (~high & mid & low);
            wire negative = (NEGATE != 0) ? ~high : high;

            wire [SELECTED-1:0] magnitude = ({SELECTED{one}} & single) | ({SELECTED{two}} & double);
            wire [SELECTED-1:0] selected  = magnitude ^ {SELECTED{negative}};
            wire [WIDTH-1:0]    biased    = {~selected[SELECTED-1], selected[SELECTED-2:0]};

            assign rows[digit*WIDTH +: WIDTH] = biased << (2 * digit);
            assign negatives[2*digit]         = negative;
            assign negatives[2*digit+1]       = 1'b0;
        end
    endgenerate

    assign rows[DIGITS*WIDTH +: WIDTH] = negative_row | CONSTANT;

endmodule
