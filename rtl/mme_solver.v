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
    reg  issuing;
    reg  product_valid;
    reg  product_first;
    wire run = ~stall;

    wire control_clk;
    wire capture_clk;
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

    mme_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (run & issuing),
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

    // ---------------------------------------------------------------- residual
    // The capture registers hold until the next winner, at least 352 cycles
    // later, so the result fields are taken from them without further
    // registers.
    wire [24:0] fit_high = {2'b00, energy_high_q} + {cost_high_q[23], cost_high_q} + {24'd0, fit_carry_q};

    assign residual = fit_high[24]      ? 14'd0 :
                      |fit_high[23:14]  ? 14'h3fff :
                                          fit_high[13:0];

    assign channel         = channel_q;
    assign direct_delay    = direct_q;
    assign reflected_delay = reflected_q;

    // ---------------------------------------------------------------- sequence
    reg [2:0] step;
    reg       product_last;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing         <= 1'b0;
            step            <= 3'd0;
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
            product_valid   <= issuing;
            product_first   <= issuing & ~step[0];
            product_last    <= issuing & (step == 3'd7);
            amplitude_valid <= product_last;
        end
    end

    assign busy = winner_valid | issuing | product_valid | amplitude_valid;

    // ---------------------------------------------------------------- operand select
    // Products in step order: g11 r1, g12 r2 (a1), then g12 r1, g22 r2 (a2),
    // each pair first for I and then for Q.
    wire [15:0] g11 = gram_q[15:0];
    wire [15:0] g22 = gram_q[31:16];
    wire [15:0] g12 = gram_q[47:32];

    reg [15:0] coefficient;
    reg [11:0] sample;

    always @(*) begin
        case ({step[2], step[0]})
            2'b00:   coefficient = g11;
            2'b01:   coefficient = g12;
            2'b10:   coefficient = g12;
            default: coefficient = g22;
        endcase
        case ({step[1], step[0]})
            2'b00:   sample = direct_y_q[11:0];
            2'b01:   sample = reflected_y_q[11:0];
            2'b10:   sample = direct_y_q[23:12];
            default: sample = reflected_y_q[23:12];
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

    // ---------------------------------------------------------------- pair sum
    reg  [28:0] direct_real_q;
    reg  [28:0] direct_imaginary_q;
    reg  [28:0] reflected_real_q;
    reg  [28:0] reflected_imaginary_q;

    wire [28:0] pair_partner = product_first ? 29'd0 : reflected_imaginary_q;

    wire [28:0] pair_sum = {product_high[21], product_high, 6'd0}
                         + {{7{product_low[21]}}, product_low}
                         + pair_partner;

    // ---------------------------------------------------------------- amplitude registers
    // The first product of a pair shifts the chain and the second adds to
    // its last entry, so the chain ends as a1 I, a1 Q, a2 I, a2 Q.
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
