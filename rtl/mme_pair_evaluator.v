// ============================================================================
// mme_pair_evaluator.v : cost of one pair per cycle
// ============================================================================

module mme_pair_evaluator #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire        stall,
    input  wire        slot_valid,
    input  wire [4:0]  slot,
    input  wire [4:0]  slot_group,
    input  wire        slot_first_group,
    input  wire        slot_last_group,
    input  wire        slot_kernel,
    input  wire [47:0] direct,
    input  wire [47:0] reflected,
    output wire        gram_read_enable,
    output wire [7:0]  gram_read_address,
    input  wire [47:0] gram_read_data,
    output reg         cost_valid,
    output reg         cost_start,
    output reg         cost_last,
    output reg  [9:0]  cost_index,
    output reg  [41:0] cost,
    output reg  [23:0] cost_direct_y,
    output reg  [23:0] cost_reflected_y,
    output reg  [47:0] cost_gram,
    output wire        busy
);

    localparam DELAYS = 2 * LANES;
    localparam GROUPS = (64 + DELAYS - 1) / DELAYS;

    // last slot of the last group with a pair in range, over all lanes
    function integer last_valid_slot;
        input integer lanes;
        integer lane_index;
        integer slot_index;
        integer reflected_delay;
        integer direct_delay;
        integer found;
        begin
            found = 0;
            for (lane_index = 0; lane_index < lanes; lane_index = lane_index + 1)
                for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1) begin
                    reflected_delay = 2 * lanes * (GROUPS - 1) + 2 * lane_index + slot_index % 2;
                    direct_delay    = reflected_delay - 16 + slot_index / 2;
                    if (direct_delay >= 0 && direct_delay <= 47 && reflected_delay <= 63 && slot_index > found)
                        found = slot_index;
                end
            last_valid_slot = found;
        end
    endfunction

    localparam LAST_SLOT = last_valid_slot(LANES);

    // ------------------------------------------------------------------------
    // Pair of the slot
    // ------------------------------------------------------------------------

    wire [7:0] reflected_delay = DELAYS * slot_group + 2 * LANE + slot[0];
    wire [7:0] direct_delay    = reflected_delay + {4'd0, slot[4:1]} - 8'd16;

    wire       in_range   = ~direct_delay[7] & (direct_delay <= 8'd47) & (reflected_delay <= 8'd63);
    wire       pair_valid = slot_valid & in_range;
    wire       pair_start = slot_valid & slot_first_group & (slot == 5'd0);
    wire       pair_last  = slot_valid & slot_last_group & (slot == LAST_SLOT);
    wire [9:0] index      = {direct_delay[5:0], ~slot[4:1]};

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    reg [4:1] valid;
    reg [4:1] start;
    reg [4:1] last;

    wire control_clk;

    mme_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid      <= 4'd0;
            start      <= 4'd0;
            last       <= 4'd0;
            cost_valid <= 1'b0;
            cost_start <= 1'b0;
            cost_last  <= 1'b0;
        end else begin
            valid      <= {valid[3:1], pair_valid};
            start      <= {start[3:1], pair_start};
            last       <= {last[3:1], pair_last};
            cost_valid <= valid[4];
            cost_start <= start[4];
            cost_last  <= last[4];
        end
    end

    assign busy = |{valid, start, last, cost_valid, cost_start, cost_last};

    // ------------------------------------------------------------------------
    // Operands and Gram address
    // ------------------------------------------------------------------------

    wire operand_clk;

    mme_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (~stall & pair_valid),
        .scan_enable (scan_enable),
        .gated_clk   (operand_clk)
    );

    reg [47:0] operand_direct;
    reg [47:0] operand_reflected;
    reg [9:0]  operand_index;
    reg [7:0]  address;

    always @(posedge operand_clk) begin
        operand_direct    <= direct;
        operand_reflected <= reflected;
        operand_index     <= index;
    end

    // address 64 ksel + 4 (m - 1) + d1 mod 4
    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n)
            address <= 8'd0;
        else
            address <= {1'b0, slot_kernel, ~slot[4:1], direct_delay[1:0]};
    end

    assign gram_read_enable  = valid[1] & ~stall;
    assign gram_read_address = address;

    // ------------------------------------------------------------------------
    // Cross product, compression
    // ------------------------------------------------------------------------

    wire [7*25-1:0] cross_rows_i;
    wire [7*25-1:0] cross_rows_q;
    wire [4*25-1:0] cross_partial;

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (25)
    ) u_cross_rows_i (
        .multiplicand (operand_direct[11:0]),
        .multiplier   (operand_reflected[11:0]),
        .rows         (cross_rows_i)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (12),
        .WIDTH              (25)
    ) u_cross_rows_q (
        .multiplicand (operand_direct[23:12]),
        .multiplier   (operand_reflected[23:12]),
        .rows         (cross_rows_q)
    );

    mme_compressor #(
        .ROWS     (14),
        .WIDTH    (25),
        .OUT_ROWS (4)
    ) u_cross_tree (
        .rows_in  ({cross_rows_q, cross_rows_i}),
        .rows_out (cross_partial)
    );

    wire cross_clk;

    mme_clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (~stall & valid[1]),
        .scan_enable (scan_enable),
        .gated_clk   (cross_clk)
    );

    // 30 bits of the compressor's four rows are the same for every operand
    // pair: the Booth rows' sign-extension constants and the zeros beside
    // them. They are not stored, so that no register holds a constant with
    // no reset (specification, section 3.5). The mask and value were read
    // from Yosys's constant propagation of the Booth rows and compressor
    // alone, and equal what 200,000 operand pairs in simulation give.
    localparam [99:0] CROSS_FIXED_MASK  = 100'hfffd55400007e000007800000;
    localparam [99:0] CROSS_FIXED_VALUE = 100'hd558000000000000001800000;

    wire [99:0] cross_rows;
    reg  [47:0] cross_direct;
    reg  [47:0] cross_reflected;
    reg  [9:0]  cross_index;

    genvar cross_bit;

    generate
        for (cross_bit = 0; cross_bit < 100; cross_bit = cross_bit + 1) begin : cross_row_bit
            if (CROSS_FIXED_MASK[cross_bit]) begin : fixed
                assign cross_rows[cross_bit] = CROSS_FIXED_VALUE[cross_bit];
            end else begin : stored
                reg value;

                always @(posedge cross_clk) begin
                    value <= cross_partial[cross_bit];
                end

                assign cross_rows[cross_bit] = value;
            end
        end
    endgenerate

    always @(posedge cross_clk) begin
        cross_direct    <= operand_direct;
        cross_reflected <= operand_reflected;
        cross_index     <= operand_index;
    end

    // ------------------------------------------------------------------------
    // Cross product, sum
    // ------------------------------------------------------------------------

    wire [2*25-1:0] cross_addends;
    wire [24:0]     cross_sum;

    mme_compressor #(
        .ROWS  (4),
        .WIDTH (25)
    ) u_cross_sum_tree (
        .rows_in  (cross_rows),
        .rows_out (cross_addends)
    );

    mme_adder #(
        .WIDTH (25),
        .SPAN  (5)
    ) u_cross_adder (
        .a   (cross_addends[24:0]),
        .b   (cross_addends[49:25]),
        .sum (cross_sum)
    );

    wire product_clk;

    mme_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (~stall & valid[2]),
        .scan_enable (scan_enable),
        .gated_clk   (product_clk)
    );

    reg [24:0] cross_product;
    reg [47:0] product_direct;
    reg [47:0] product_reflected;
    reg [9:0]  product_index;

    always @(posedge product_clk) begin
        cross_product     <= cross_sum;
        product_direct    <= cross_direct;
        product_reflected <= cross_reflected;
        product_index     <= cross_index;
    end

    // Gram word at the macro pins
    wire gram_clk;

    mme_clock_gate u_gram_gate (
        .clk         (clk),
        .enable      (~stall & valid[2]),
        .scan_enable (scan_enable),
        .gated_clk   (gram_clk)
    );

    reg [47:0] gram;

    always @(posedge gram_clk) begin
        gram <= gram_read_data;
    end

    // ------------------------------------------------------------------------
    // Cost, compression
    // ------------------------------------------------------------------------

    // C = -(g11 P1 + g22 P2 + 2 g12 X), negated by the Booth digits
    wire [9*42-1:0] direct_rows;
    wire [9*42-1:0] reflected_rows;
    wire [9*42-1:0] cross_rows_cost;
    wire [4*42-1:0] cost_partial;

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (25),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (42),
        .NEGATE             (1)
    ) u_direct_rows (
        .multiplicand ({1'b0, product_direct[47:24]}),
        .multiplier   (gram[15:0]),
        .rows         (direct_rows)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (25),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (42),
        .NEGATE             (1)
    ) u_reflected_rows (
        .multiplicand ({1'b0, product_reflected[47:24]}),
        .multiplier   (gram[31:16]),
        .rows         (reflected_rows)
    );

    mme_booth_rows #(
        .MULTIPLICAND_WIDTH (26),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (42),
        .NEGATE             (1)
    ) u_cross_cost_rows (
        .multiplicand ({cross_product, 1'b0}),
        .multiplier   (gram[47:32]),
        .rows         (cross_rows_cost)
    );

    mme_compressor #(
        .ROWS     (27),
        .WIDTH    (42),
        .OUT_ROWS (4)
    ) u_cost_tree (
        .rows_in  ({cross_rows_cost, reflected_rows, direct_rows}),
        .rows_out (cost_partial)
    );

    wire partial_clk;

    mme_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (~stall & valid[3]),
        .scan_enable (scan_enable),
        .gated_clk   (partial_clk)
    );

    reg [167:0] partial_rows;
    reg [23:0]  partial_direct_y;
    reg [23:0]  partial_reflected_y;
    reg [47:0]  partial_gram;
    reg [9:0]   partial_index;

    always @(posedge partial_clk) begin
        partial_rows        <= cost_partial;
        partial_direct_y    <= product_direct[23:0];
        partial_reflected_y <= product_reflected[23:0];
        partial_gram        <= gram;
        partial_index       <= product_index;
    end

    // ------------------------------------------------------------------------
    // Cost, sum
    // ------------------------------------------------------------------------

    wire [2*42-1:0] cost_addends;
    wire [41:0]     cost_sum;

    mme_compressor #(
        .ROWS  (4),
        .WIDTH (42)
    ) u_cost_sum_tree (
        .rows_in  (partial_rows),
        .rows_out (cost_addends)
    );

    mme_adder #(
        .WIDTH (42),
        .SPAN  (6)
    ) u_cost_adder (
        .a   (cost_addends[41:0]),
        .b   (cost_addends[83:42]),
        .sum (cost_sum)
    );

    wire cost_clk;

    mme_clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (~stall & valid[4]),
        .scan_enable (scan_enable),
        .gated_clk   (cost_clk)
    );

    always @(posedge cost_clk) begin
        cost             <= cost_sum;
        cost_direct_y    <= partial_direct_y;
        cost_reflected_y <= partial_reflected_y;
        cost_gram        <= partial_gram;
        cost_index       <= partial_index;
    end

endmodule
