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

    // Each span forms its sum for both carries in, and the carry into the
    // span selects one, as in "Design of high speed 64bit adder" (Oh, Lee,
    // Kim, Sang), section 3. The span carries come from a prefix tree over
    // the spans rather than a ripple, which keeps the depth logarithmic.
    localparam SPANS = (WIDTH + SPAN - 1) / SPAN;

    wire [WIDTH-1:0] bit_generate  = a & b;
    wire [WIDTH-1:0] bit_propagate = a ^ b;

    wire [SPANS-1:0] span_generate;
    wire [SPANS-1:0] span_propagate;
    wire [SPANS-1:0] carry_generate;
    wire [SPANS-1:0] carry_propagate;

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

            // carries inside the span for carry in 0 and 1
            wire [BITS-1:0] carry_zero;
            wire [BITS-1:0] carry_one;

            if (BITS == 1) begin : single
                assign carry_zero = 1'b0;
                assign carry_one  = 1'b1;
            end else begin : several
                assign carry_zero = {local_generate[BITS-2:0], 1'b0};
                assign carry_one  = {local_generate[BITS-2:0] | local_propagate[BITS-2:0], 1'b1};
            end

            wire [BITS-1:0] sum_zero = bit_propagate[LOW +: BITS] ^ carry_zero;
            wire [BITS-1:0] sum_one  = bit_propagate[LOW +: BITS] ^ carry_one;

            assign span_generate[index]  = local_generate[BITS-1];
            assign span_propagate[index] = local_propagate[BITS-1];

            if (index == 0) begin : first
                assign sum[LOW +: BITS] = sum_zero;
            end else begin : select
                assign sum[LOW +: BITS] = carry_generate[index-1] ? sum_one : sum_zero;
            end
        end
    endgenerate

    mme_prefix #(
        .WIDTH (SPANS)
    ) u_span_prefix (
        .generate_in   (span_generate),
        .propagate_in  (span_propagate),
        .generate_out  (carry_generate),
        .propagate_out (carry_propagate)
    );

endmodule
