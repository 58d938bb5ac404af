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

    // a < b exactly when a + ~b + 1 has no carry out. Each span forms its
    // carry out for both carries in and the span carries are selected
    // through a prefix tree, as in "Design of high speed 64bit adder" (Oh,
    // Lee, Kim, Sang), section 3.
    localparam SPANS = (WIDTH + SPAN - 1) / SPAN;

    wire [WIDTH-1:0] bit_generate  = a & ~b;
    wire [WIDTH-1:0] bit_propagate = a | ~b;

    wire [SPANS-1:0] span_generate;
    wire [SPANS-1:0] span_propagate;
    wire [SPANS-1:0] total_generate;
    wire [SPANS-1:0] total_propagate;

    genvar index;
    generate
        for (index = 0; index < SPANS; index = index + 1) begin : span
            localparam LOW  = index * SPAN;
            localparam BITS = (WIDTH - LOW < SPAN) ? WIDTH - LOW : SPAN;

            wire [BITS-1:0] local_generate;
            wire [BITS-1:0] local_propagate;

            mme_prefix #(
                .WIDTH (BITS)
            ) u_prefix (
                .generate_in   (bit_generate[LOW +: BITS]),
                .propagate_in  (bit_propagate[LOW +: BITS]),
                .generate_out  (local_generate),
                .propagate_out (local_propagate)
            );

            assign span_generate[index]  = local_generate[BITS-1];
            assign span_propagate[index] = local_propagate[BITS-1];
        end
    endgenerate

    mme_prefix #(
        .WIDTH (SPANS)
    ) u_span_prefix (
        .generate_in   (span_generate),
        .propagate_in  (span_propagate),
        .generate_out  (total_generate),
        .propagate_out (total_propagate)
    );

    assign less = ~(total_generate[SPANS-1] | total_propagate[SPANS-1]);

endmodule
