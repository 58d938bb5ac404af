// ============================================================================
// mme_solver.v : winning pair amplitudes and fit residual
// ============================================================================

module mme_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire        stall,
    input  wire        winner_valid,
    input  wire [5:0]  winner_channel,
    input  wire [5:0]  winner_direct,
    input  wire [5:0]  winner_reflected,
    input  wire [23:0] winner_direct_y,
    input  wire [23:0] winner_reflected_y,
    input  wire [47:0] winner_gram,
    input  wire [41:0] winner_cost,
    input  wire [40:0] winner_energy,
    output reg         amplitude_valid,
    output wire [28:0] direct_real,
    output wire [28:0] direct_imaginary,
    output wire [28:0] reflected_real,
    output wire [28:0] reflected_imaginary,
    output wire [5:0]  channel,
    output wire [5:0]  direct_delay,
    output wire [5:0]  reflected_delay,
    output wire [13:0] residual,
    output wire        busy
);

    // ---------------------------------------------------------------- clock gates
    reg        issuing;
    reg  [2:0] step;
    reg        operand_valid;
    reg        product_valid;
    reg        product_first;
    wire       run = ~stall;

    wire control_clk;
    wire capture_clk;
    wire residual_clk;
    wire operand_clk;
    wire product_clk;
    wire shift_clk;
    wire sum_clk;

    mme_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (run),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    mme_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (run & winner_valid),
        .scan_enable (scan_enable),
        .gated_clk   (capture_clk)
    );

    mme_clock_gate u_gate_residual (
        .clk         (clk),
        .enable      (run & issuing & (step == 3'd0)),
        .scan_enable (scan_enable),
        .gated_clk   (residual_clk)
    );

    mme_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (run & issuing),
        .scan_enable (scan_enable),
        .gated_clk   (operand_clk)
    );

    mme_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (run & operand_valid),
        .scan_enable (scan_enable),
        .gated_clk   (product_clk)
    );

    mme_clock_gate u_gate_shift (
        .clk         (clk),
        .enable      (run & product_valid & product_first),
        .scan_enable (scan_enable),
        .gated_clk   (shift_clk)
    );

    mme_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (run & product_valid),
        .scan_enable (scan_enable),
        .gated_clk   (sum_clk)
    );

    // ---------------------------------------------------------------- winner capture
    // Only the carry of the low 18 bits of S + C is kept, because the
    // residual drops those bits, and the sum is finished from the registers.
    wire [18:0] fit_low = {1'b0, winner_energy[17:0]} + {1'b0, winner_cost[17:0]};

    reg [5:0]  channel_q;
    reg [5:0]  direct_q;
    reg [5:0]  reflected_q;
    reg [22:0] energy_high_q;
    reg [23:0] cost_high_q;
    reg        fit_carry_q;
    reg [23:0] direct_y_q;
    reg [23:0] reflected_y_q;
    reg [47:0] gram_q;

    always @(posedge capture_clk) begin
        channel_q     <= winner_channel;
        direct_q      <= winner_direct;
        reflected_q   <= winner_reflected;
        energy_high_q <= winner_energy[40:18];
        cost_high_q   <= winner_cost[41:18];
        fit_carry_q   <= fit_low[18];
        direct_y_q    <= winner_direct_y;
        reflected_y_q <= winner_reflected_y;
        gram_q        <= winner_gram;
    end

    // ---------------------------------------------------------------- sequence
    reg operand_first;
    reg operand_last;
    reg product_last;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing         <= 1'b0;
            step            <= 3'd0;
            operand_valid   <= 1'b0;
            operand_first   <= 1'b0;
            operand_last    <= 1'b0;
            product_valid   <= 1'b0;
            product_first   <= 1'b0;
            product_last    <= 1'b0;
            amplitude_valid <= 1'b0;
        end else begin
            if (winner_valid) begin
                issuing <= 1'b1;
                step    <= 3'd0;
            end else if (issuing) begin
                issuing <= (step != 3'd7);
                step    <= step + 3'd1;
            end
            operand_valid   <= issuing;
            operand_first   <= issuing & ~step[0];
            operand_last    <= issuing & (step == 3'd7);
            product_valid   <= operand_valid;
            product_first   <= operand_first;
            product_last    <= operand_last;
            amplitude_valid <= product_last;
        end
    end

    assign busy = winner_valid | issuing | operand_valid | product_valid | amplitude_valid;

    // ---------------------------------------------------------------- operand select
    // Products in step order: g11 r1, g12 r2 (a1), then g12 r1, g22 r2 (a2),
    // each pair first for I and then for Q. The operands are registered
    // ahead of the multiplier.
    wire [15:0] g11 = gram_q[15:0];
    wire [15:0] g22 = gram_q[31:16];
    wire [15:0] g12 = gram_q[47:32];

    reg [15:0] coefficient;
    reg [11:0] sample;

    always @(posedge operand_clk) begin
        case ({step[2], step[0]})
            2'b00:   coefficient <= g11;
            2'b01:   coefficient <= g12;
            2'b10:   coefficient <= g12;
            default: coefficient <= g22;
        endcase
        case ({step[1], step[0]})
            2'b00:   sample <= direct_y_q[11:0];
            2'b01:   sample <= reflected_y_q[11:0];
            2'b10:   sample <= direct_y_q[23:12];
            default: sample <= reflected_y_q[23:12];
        endcase
    end

    // ---------------------------------------------------------------- partial products
    // The 16 x 12 product is split at sample bit 6 into two registered
    // halves, because the whole product does not fit one cycle.
    wire signed [21:0] low_product  = $signed(coefficient) * $signed({1'b0, sample[5:0]});
    wire signed [21:0] high_product = $signed(coefficient) * $signed(sample[11:6]);

    reg [21:0] product_low;
    reg [21:0] product_high;

    always @(posedge product_clk) begin
        product_low  <= low_product;
        product_high <= high_product;
    end

    // ---------------------------------------------------------------- sum operands
    // The carry of the low bits enters the fit sum as an extra bit below the
    // operands.
    reg  [28:0] reflected_imaginary_q;

    wire [25:0] fit_a = {2'b00, energy_high_q, fit_carry_q};
    wire [25:0] fit_b = {cost_high_q[23], cost_high_q, fit_carry_q};

    // The two halves of a product and the pair partner are reduced to two
    // rows first.
    wire [28:0] pair_high    = {product_high[21], product_high, 6'd0};
    wire [28:0] pair_low     = {{7{product_low[21]}}, product_low};
    wire [28:0] pair_partner = product_first ? 29'd0 : reflected_imaginary_q;
    wire [28:0] pair_sum_row = pair_high ^ pair_low ^ pair_partner;
    wire [28:0] pair_carries = (pair_high & pair_low) | (pair_high & pair_partner) | (pair_low & pair_partner);

    // ---------------------------------------------------------------- adders
    // Sklansky prefix of the fit sum (lane 0) and the pair sum (lane 1) side
    // by side. Every level is kept as a net of its own, because the area
    // mapping otherwise folds the tree back into a ripple chain that misses
    // the cycle after placement.
    localparam LANE   = 32;
    localparam LEVELS = 5;

    wire [2*LANE-1:0] addend_a = {3'd0, pair_sum_row,             6'd0, fit_a};
    wire [2*LANE-1:0] addend_b = {3'd0, pair_carries[27:0], 1'b0, 6'd0, fit_b};
    wire [2*LANE-1:0] carries;

    genvar level;
    genvar index;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : prefix
            for (index = 0; index < 2 * LANE; index = index + 1) begin : node
                localparam SPAN  = level == 0 ? 1 : 1 << (level - 1);
                localparam BELOW = (index / LANE) * LANE + (((index % LANE) / SPAN) * SPAN) - 1;

                (* keep *) wire carry_generate;
                (* keep *) wire carry_propagate;

                if (level == 0) begin : bits
                    assign carry_generate  = addend_a[index] & addend_b[index];
                    assign carry_propagate = addend_a[index] ^ addend_b[index];
                end else if (((index % LANE) / SPAN) % 2 == 1) begin : combine
                    assign carry_generate  = prefix[level-1].node[index].carry_generate |
                                             (prefix[level-1].node[index].carry_propagate &
                                              prefix[level-1].node[BELOW].carry_generate);
                    if (level < LEVELS) begin : spread
                        assign carry_propagate = prefix[level-1].node[index].carry_propagate &
                                                 prefix[level-1].node[BELOW].carry_propagate;
                    end else begin : unused
                        assign carry_propagate = prefix[level-1].node[index].carry_propagate;
                    end
                end else begin : pass
                    assign carry_generate  = prefix[level-1].node[index].carry_generate;
                    assign carry_propagate = prefix[level-1].node[index].carry_propagate;
                end
            end
        end

        for (index = 0; index < 2 * LANE; index = index + 1) begin : carry
            if (index % LANE == 0) begin : first
                assign carries[index] = 1'b0;
            end else begin : other
                assign carries[index] = prefix[LEVELS].node[index-1].carry_generate;
            end
        end
    endgenerate

    wire [2*LANE-1:0] sums     = addend_a ^ addend_b ^ carries;
    wire [24:0]       fit_high = sums[25:1];
    wire [28:0]       pair_sum = sums[LANE+28:LANE];

    // ---------------------------------------------------------------- residual
    // Registered in the first cycle after the capture, so that the result
    // buffer is fed from a register.
    reg [13:0] residual_q;

    always @(posedge residual_clk) begin
        residual_q <= fit_high[24]     ? 14'd0 :
                      |fit_high[23:14] ? 14'h3fff :
                                         fit_high[13:0];
    end

    assign residual        = residual_q;
    assign channel         = channel_q;
    assign direct_delay    = direct_q;
    assign reflected_delay = reflected_q;

    // ---------------------------------------------------------------- amplitude registers
    // The first product of a pair shifts the chain and the second adds to
    // its last entry, so the chain ends as a1 I, a1 Q, a2 I, a2 Q.
    reg [28:0] direct_real_q;
    reg [28:0] direct_imaginary_q;
    reg [28:0] reflected_real_q;

    always @(posedge shift_clk) begin
        direct_real_q      <= direct_imaginary_q;
        direct_imaginary_q <= reflected_real_q;
        reflected_real_q   <= reflected_imaginary_q;
    end

    always @(posedge sum_clk) begin
        reflected_imaginary_q <= pair_sum;
    end

    assign direct_real         = direct_real_q;
    assign direct_imaginary    = direct_imaginary_q;
    assign reflected_real      = reflected_real_q;
    assign reflected_imaginary = reflected_imaginary_q;

endmodule
