// ============================================================================
// mme_compressor.v : carry-save tree of full-adder rows
// ============================================================================

module mme_compressor #(
    parameter ROWS     = 6,
    parameter WIDTH    = 31,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows_in,
    output wire [OUT_ROWS*WIDTH-1:0] rows_out
);

    // row count after a number of 3:2 levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        integer count;
        begin
            count = rows;
            for (level = 0; level < levels; level = level + 1)
                count = 2 * (count / 3) + count % 3;
            rows_after = count;
        end
    endfunction

    function integer levels_for;
        input integer rows;
        input integer target;
        integer level;
        integer levels;
        begin
            levels = 0;
            for (level = 0; level < 16; level = level + 1)
                if (rows_after(rows, level) > target)
                    levels = level + 1;
            levels_for = levels;
        end
    endfunction

    localparam LEVELS = levels_for(ROWS, OUT_ROWS);
    localparam LAST   = rows_after(ROWS, LEVELS);

    // every level in one flat vector, ROWS rows apart
    wire [(LEVELS+1)*ROWS*WIDTH-1:0] tree;

    assign tree[ROWS*WIDTH-1:0] = rows_in;

    genvar level;
    genvar group;
    genvar spare;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            localparam COUNT  = rows_after(ROWS, level);
            localparam GROUPS = COUNT / 3;
            localparam NEXT   = rows_after(ROWS, level + 1);
            localparam BASE   = level * ROWS * WIDTH;
            localparam TARGET = (level + 1) * ROWS * WIDTH;

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] a = tree[BASE + (3*group)   * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = tree[BASE + (3*group+1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = tree[BASE + (3*group+2) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign tree[TARGET + (2*group)   * WIDTH +: WIDTH] = a ^ b ^ c;
                assign tree[TARGET + (2*group+1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (spare = 3 * GROUPS; spare < COUNT; spare = spare + 1) begin : pass
                assign tree[TARGET + (spare - GROUPS) * WIDTH +: WIDTH] = tree[BASE + spare * WIDTH +: WIDTH];
            end

            if (NEXT < ROWS) begin : fill
                assign tree[TARGET + NEXT * WIDTH +: (ROWS - NEXT) * WIDTH] = {((ROWS - NEXT) * WIDTH){1'b0}};
            end
        end

        if (LAST >= OUT_ROWS) begin : take
            assign rows_out = tree[LEVELS*ROWS*WIDTH +: OUT_ROWS*WIDTH];
        end else begin : widen
            assign rows_out = {{((OUT_ROWS - LAST) * WIDTH){1'b0}}, tree[LEVELS*ROWS*WIDTH +: LAST*WIDTH]};
        end
    endgenerate

endmodule
