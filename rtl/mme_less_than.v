// ============================================================================
// mme_less_than.v : unsigned compare by span carry selection
// ============================================================================

module mme_less_than #(
    parameter WIDTH = 52,
    parameter SPAN  = 8
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire             less
);

    // The carry of a - b runs span by span. Each span forms its carry out
    // for both carries in, and the carry from below selects, as in "Design
    // of high speed 64bit adder" (Oh, Lee, Kim, Sang), section 3.
    localparam SPANS = (WIDTH + SPAN - 1) / SPAN;

    wire [SPANS:0] carry;

    assign carry[0] = 1'b1;

    genvar index;
    generate
        for (index = 0; index < SPANS; index = index + 1) begin : span
            localparam LOW  = index * SPAN;
            localparam BITS = (WIDTH - LOW < SPAN) ? WIDTH - LOW : SPAN;

            wire greater_equal = a[LOW +: BITS] >= b[LOW +: BITS];
            wire greater       = a[LOW +: BITS] >  b[LOW +: BITS];

            assign carry[index+1] = carry[index] ? greater_equal : greater;
        end
    endgenerate

    assign less = ~carry[SPANS];

endmodule
