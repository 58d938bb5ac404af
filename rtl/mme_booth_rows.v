// ============================================================================
// mme_booth_rows.v : radix-4 Booth partial-product rows
// ============================================================================

module mme_booth_rows #(
    parameter MULTIPLICAND_WIDTH = 16,
    parameter MULTIPLIER_WIDTH   = 10,
    parameter WIDTH              = 31,
    parameter NEGATE             = 0
) (
    input  wire [MULTIPLICAND_WIDTH-1:0]                        multiplicand,
    input  wire [MULTIPLIER_WIDTH-1:0]                          multiplier,
    output wire [((MULTIPLIER_WIDTH+1)/2+1)*WIDTH-1:0]          rows
);

    // Both operands are signed. The rows, taken modulo 2^WIDTH, add up to
    // the product, or to its negative when NEGATE is set.
    localparam DIGITS   = (MULTIPLIER_WIDTH + 1) / 2;
    localparam EXTENDED = 2 * DIGITS;
    localparam SELECTED = MULTIPLICAND_WIDTH + 1;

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

            wire        [SELECTED-1:0] magnitude = ({SELECTED{one}} & single) | ({SELECTED{two}} & double);
            wire signed [SELECTED-1:0] selected  = magnitude ^ {SELECTED{negative}};
            wire signed [WIDTH-1:0]    extended  = selected;

            assign rows[digit*WIDTH +: WIDTH] = extended << (2 * digit);
            assign negatives[2*digit]         = negative;
            assign negatives[2*digit+1]       = 1'b0;
        end
    endgenerate

    // increments of the inverted rows
    assign rows[DIGITS*WIDTH +: WIDTH] = negative_row;

endmodule
