// ============================================================================
// mme_prefix.v : parallel prefix of generate and propagate pairs
// ============================================================================

module mme_prefix #(
    parameter WIDTH = 8
) (
    input  wire [WIDTH-1:0] generate_in,
    input  wire [WIDTH-1:0] propagate_in,
    output wire [WIDTH-1:0] generate_out,
    output wire [WIDTH-1:0] propagate_out
);

    // Sklansky tree: output i covers inputs 0 to i
    function integer levels_for;
        input integer width;
        integer level;
        integer levels;
        begin
            levels = 0;
            for (level = 0; level < 16; level = level + 1)
                if ((1 << level) < width)
                    levels = level + 1;
            levels_for = levels;
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    wire [(LEVELS+1)*WIDTH-1:0] generates;
    wire [(LEVELS+1)*WIDTH-1:0] propagates;

    assign generates[WIDTH-1:0]  = generate_in;
    assign propagates[WIDTH-1:0] = propagate_in;

    genvar level;
    genvar index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            for (index = 0; index < WIDTH; index = index + 1) begin : node
                localparam HERE  = level * WIDTH + index;
                localparam NEXT  = (level + 1) * WIDTH + index;
                localparam BELOW = level * WIDTH + ((index >> level) << level) - 1;

                if ((index >> level) % 2 == 1) begin : combine
                    assign generates[NEXT]  = generates[HERE] | (propagates[HERE] & generates[BELOW]);
                    assign propagates[NEXT] = propagates[HERE] & propagates[BELOW];
                end else begin : pass
                    assign generates[NEXT]  = generates[HERE];
                    assign propagates[NEXT] = propagates[HERE];
                end
            end
        end

        // The inner generate nodes are kept, so that a synthesis pass that
        // maps for area cannot fold the tree back into a ripple.
        if (LEVELS > 0) begin : inner
            (* keep *) wire [LEVELS*WIDTH-1:0] kept_generates = generates[LEVELS*WIDTH-1:0];
        end
    endgenerate

    assign generate_out  = generates[LEVELS*WIDTH +: WIDTH];
    assign propagate_out = propagates[LEVELS*WIDTH +: WIDTH];

endmodule
