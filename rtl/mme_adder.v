// ============================================================================
// mme_adder.v : carry-select adder, span by span
// ============================================================================

module mme_adder #(
    parameter WIDTH = 31,
    parameter SPAN  = 6
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    // Each span adds both ways and the carry from below picks one, as in
    // "Design of high speed 64bit adder" (Oh, Lee, Kim, Sang), section 3.
    localparam SPANS = (WIDTH + SPAN - 1) / SPAN;

    wire [SPANS:0] carry;

    assign carry[0] = 1'b0;

    genvar index;
    generate
        for (index = 0; index < SPANS; index = index + 1) begin : span
            localparam LOW  = index * SPAN;
            localparam BITS = (WIDTH - LOW < SPAN) ? WIDTH - LOW : SPAN;

            wire [BITS:0] sum_zero = {1'b0, a[LOW +: BITS]} + {1'b0, b[LOW +: BITS]};
            wire [BITS:0] sum_one  = {1'b0, a[LOW +: BITS]} + {1'b0, b[LOW +: BITS]} + {{BITS{1'b0}}, 1'b1};

            assign sum[LOW +: BITS] = carry[index] ? sum_one[BITS-1:0] : sum_zero[BITS-1:0];
            assign carry[index+1]   = sum_zero[BITS] | (carry[index] & sum_one[BITS]);
        end
    endgenerate

endmodule
