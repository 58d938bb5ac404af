// ============================================================================
// mme_cordic.v : vectoring CORDIC, magnitude and phase
// ============================================================================

module mme_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire        stall,
    input  wire        start,
    input  wire [28:0] real_part,
    input  wire [28:0] imaginary_part,
    output reg         done,
    output wire [11:0] magnitude,
    output wire [11:0] phase,
    output wire        busy
);

    // ---------------------------------------------------------------- clock gates
    reg  turning;
    reg  running;
    wire run = ~stall;

    wire control_clk;
    wire vector_clk;

    mme_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (run),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    mme_clock_gate u_gate_vector (
        .clk         (clk),
        .enable      (run & (start | turning | running)),
        .scan_enable (scan_enable),
        .gated_clk   (vector_clk)
    );

    // ---------------------------------------------------------------- iteration count
    // Each half of each shifter has its own count of the shift. The y
    // shifter counts down, and every count feeds back only on itself, so
    // that synthesis keeps the copies apart.
    reg [3:0] iteration;
    reg [3:0] x_shift_high;
    reg [3:0] y_shift_left_low;
    reg [3:0] y_shift_left_high;

    wire [3:0] x_shift_low = iteration;
    wire [3:0] y_shift_low  = ~y_shift_left_low;
    wire [3:0] y_shift_high = ~y_shift_left_high;

    wire last = running & (iteration == 4'd15);

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            turning           <= 1'b0;
            running           <= 1'b0;
            iteration         <= 4'd0;
            x_shift_high      <= 4'd0;
            y_shift_left_low  <= 4'd15;
            y_shift_left_high <= 4'd15;
            done              <= 1'b0;
        end else begin
            turning <= start;
            if (turning) begin
                running           <= 1'b1;
                iteration         <= 4'd0;
                x_shift_high      <= 4'd0;
                y_shift_left_low  <= 4'd15;
                y_shift_left_high <= 4'd15;
            end else if (running) begin
                running           <= ~last;
                iteration         <= iteration + 4'd1;
                x_shift_high      <= x_shift_high + 4'd1;
                y_shift_left_low  <= y_shift_left_low - 4'd1;
                y_shift_left_high <= y_shift_left_high - 4'd1;
            end
            done <= last;
        end
    end

    assign busy = start | turning | running | done;

    // ---------------------------------------------------------------- angle table
    // atan(2^-i) in units of 2^-16 turn
    reg [15:0] angle;

    always @(*) begin
        case (iteration)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            4'd13:   angle = 16'd1;
            4'd14:   angle = 16'd1;
            default: angle = 16'd0;
        endcase
    end

    // ---------------------------------------------------------------- vector registers
    reg  [31:0] x;
    reg  [31:0] y;
    reg  [15:0] z;
    reg         left_half;

    // The sign of y is held twice, once for each adder, so that each copy
    // drives half the load.
    reg         y_negative;
    reg         y_positive;

    genvar level;
    genvar index;

    // ---------------------------------------------------------------- pre-rotation
    // The amplitude is loaded as it comes, and a vector in the left
    // half-plane is turned by half a turn in the next cycle, so that the
    // negation does not follow the solver's adder in the same cycle. A bit
    // of -v is the bit of v inverted where any lower bit of v is set.
    // Every prefix level in this file is kept as a net of its own, because
    // the area mapping otherwise folds the trees back into ripple chains
    // that miss the cycle after placement.
    wire [63:0] turn_operand = {y, x};
    wire [63:0] any_lower;

    generate
        for (level = 0; level <= 5; level = level + 1) begin : lower
            for (index = 0; index < 64; index = index + 1) begin : node
                localparam SPAN  = level == 0 ? 1 : 1 << (level - 1);
                localparam BELOW = (index / 32) * 32 + (((index % 32) / SPAN) * SPAN) - 1;

                (* keep *) wire any;

                if (level == 0) begin : bits
                    assign any = turn_operand[index];
                end else if (((index % 32) / SPAN) % 2 == 1) begin : combine
                    assign any = lower[level-1].node[index].any | lower[level-1].node[BELOW].any;
                end else begin : pass
                    assign any = lower[level-1].node[index].any;
                end
            end
        end

        for (index = 0; index < 64; index = index + 1) begin : below
            if (index % 32 == 0) begin : first
                assign any_lower[index] = 1'b0;
            end else begin : other
                assign any_lower[index] = lower[5].node[index-1].any;
            end
        end
    endgenerate

    wire [31:0] turned_x = x ^ ({32{left_half}} & any_lower[31:0]);
    wire [31:0] turned_y = y ^ ({32{left_half}} & any_lower[63:32]);

    // ---------------------------------------------------------------- shifters
    // Arithmetic right shifts of x and y by the iteration. Each half of a
    // shifter takes its select bits from a count of its own, so that no
    // select net drives more than 16 multiplexers.
    wire [63:0] shift_in = {y, x};
    wire [63:0] shifted;

    generate
        for (level = 0; level <= 4; level = level + 1) begin : shift
            for (index = 0; index < 64; index = index + 1) begin : node
                localparam DISTANCE = level == 0 ? 0 : 1 << (level - 1);
                localparam SOURCE   = (index % 32) + DISTANCE < 32 ? index + DISTANCE : (index / 32) * 32 + 31;

                wire value;

                if (level == 0) begin : bits
                    assign value = shift_in[index];
                end else begin : stage
                    wire select = index < 16 ? x_shift_low[level-1]  :
                                  index < 32 ? x_shift_high[level-1] :
                                  index < 48 ? y_shift_low[level-1]  :
                                               y_shift_high[level-1];

                    assign value = select ? shift[level-1].node[SOURCE].value : shift[level-1].node[index].value;
                end

                if (level == 4) begin : tap
                    assign shifted[index] = value;
                end
            end
        end
    endgenerate

    wire [31:0] x_shifted = shifted[31:0];
    wire [31:0] y_shifted = shifted[63:32];

    // ---------------------------------------------------------------- micro-rotation
    // Sklansky prefix of the x and y sums side by side. The carry into each
    // sum enters the generate term of its bit 0.
    wire [63:0] addend_a  = {y, x};
    wire [63:0] addend_b  = {x_shifted ^ {32{y_positive}}, y_shifted ^ {32{y_negative}}};
    wire [1:0]  carry_in  = {y_positive, y_negative};
    wire [63:0] carries;

    generate
        for (level = 0; level <= 5; level = level + 1) begin : prefix
            for (index = 0; index < 64; index = index + 1) begin : node
                localparam SPAN  = level == 0 ? 1 : 1 << (level - 1);
                localparam BELOW = (index / 32) * 32 + (((index % 32) / SPAN) * SPAN) - 1;

                (* keep *) wire carry_generate;
                (* keep *) wire carry_propagate;

                if (level == 0 && index % 32 == 0) begin : first
                    assign carry_generate  = (addend_a[index] & addend_b[index]) |
                                             ((addend_a[index] ^ addend_b[index]) & carry_in[index / 32]);
                    assign carry_propagate = addend_a[index] ^ addend_b[index];
                end else if (level == 0) begin : bits
                    assign carry_generate  = addend_a[index] & addend_b[index];
                    assign carry_propagate = addend_a[index] ^ addend_b[index];
                end else if (((index % 32) / SPAN) % 2 == 1) begin : combine
                    assign carry_generate  = prefix[level-1].node[index].carry_generate |
                                             (prefix[level-1].node[index].carry_propagate &
                                              prefix[level-1].node[BELOW].carry_generate);
                    if (level < 5) begin : spread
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

        for (index = 0; index < 64; index = index + 1) begin : carry
            if (index % 32 == 0) begin : first
                assign carries[index] = carry_in[index / 32];
            end else begin : other
                assign carries[index] = prefix[5].node[index-1].carry_generate;
            end
        end
    endgenerate

    wire [63:0] sums   = addend_a ^ addend_b ^ carries;
    wire [31:0] next_x = sums[31:0];
    wire [31:0] next_y = sums[63:32];

    // Both angle steps are formed, so that the direction only selects one.
    wire [15:0] z_up   = z + angle;
    wire [15:0] z_down = z - angle;
    wire [15:0] next_z = y_negative ? z_down : z_up;

    // ---------------------------------------------------------------- update
    always @(posedge vector_clk) begin
        if (start) begin
            x         <= {{3{real_part[28]}}, real_part};
            y         <= {{3{imaginary_part[28]}}, imaginary_part};
            left_half <= real_part[28];
        end else if (turning) begin
            x          <= turned_x;
            y          <= turned_y;
            z          <= {left_half, 15'd0};
            y_negative <= turned_y[31];
            y_positive <= ~turned_y[31];
        end else begin
            x          <= next_x;
            y          <= next_y;
            z          <= next_z;
            y_negative <= next_y[31];
            y_positive <= ~next_y[31];
        end
    end

    // ---------------------------------------------------------------- outputs
    // x stays positive after the pre-rotation, so any bit above 23 set
    // saturates the magnitude.
    wire [15:0] rounded_z = z + 16'd8;

    assign magnitude = |x[31:24] ? 12'hfff : x[23:12];
    assign phase     = rounded_z[15:4];

endmodule
