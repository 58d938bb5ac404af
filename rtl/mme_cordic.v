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
        .enable      (run & (start | running)),
        .scan_enable (scan_enable),
        .gated_clk   (vector_clk)
    );

    // ---------------------------------------------------------------- iteration count
    // The down count drives the y shifter and the up count the x shifter, so
    // that each select net has half the load. A plain copy of the up count
    // would be merged back by synthesis.
    reg [3:0] iteration;
    reg [3:0] iterations_left;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            running         <= 1'b0;
            iteration       <= 4'd0;
            iterations_left <= 4'd15;
            done            <= 1'b0;
        end else begin
            if (start) begin
                running         <= 1'b1;
                iteration       <= 4'd0;
                iterations_left <= 4'd15;
            end else if (running) begin
                running         <= (iteration != 4'd15);
                iteration       <= iteration + 4'd1;
                iterations_left <= iterations_left - 4'd1;
            end
            done <= running & (iteration == 4'd15);
        end
    end

    assign busy = start | running | done;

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

    // ---------------------------------------------------------------- pre-rotation
    // A vector in the left half-plane is turned by half a turn first.
    wire [31:0] real_wide      = {{3{real_part[28]}}, real_part};
    wire [31:0] imaginary_wide = {{3{imaginary_part[28]}}, imaginary_part};
    wire        left_half      = real_part[28];

    wire [31:0] start_x = left_half ? 32'd0 - real_wide      : real_wide;
    wire [31:0] start_y = left_half ? 32'd0 - imaginary_wide : imaginary_wide;
    wire [15:0] start_z = left_half ? 16'h8000 : 16'h0000;

    // ---------------------------------------------------------------- micro-rotation
    reg  [31:0] x;
    reg  [31:0] y;
    reg  [15:0] z;
    reg         clockwise;

    wire [3:0]  y_shift   = ~iterations_left;
    wire [31:0] x_shifted = $signed(x) >>> iteration;
    wire [31:0] y_shifted = $signed(y) >>> y_shift;

    wire [31:0] next_x = x + (y_shifted ^ {32{~clockwise}}) + {31'd0, ~clockwise};
    wire [31:0] next_y = y + (x_shifted ^ {32{clockwise}})  + {31'd0, clockwise};
    wire [15:0] next_z = z + (angle ^ {16{~clockwise}})     + {15'd0, ~clockwise};

    // The direction has its own register, so that the sign of y loads only
    // the y adder and shifter.
    always @(posedge vector_clk) begin
        if (start) begin
            x         <= start_x;
            y         <= start_y;
            z         <= start_z;
            clockwise <= ~start_y[31];
        end else begin
            x         <= next_x;
            y         <= next_y;
            z         <= next_z;
            clockwise <= ~next_y[31];
        end
    end

    // ---------------------------------------------------------------- outputs
    // x stays positive after the pre-rotation, so any bit above 23 set
    // saturates the magnitude.
    wire [15:0] rounded_z = z + 16'd8;

    assign magnitude = |x[31:24] ? 12'hfff : x[23:12];
    assign phase     = rounded_z[15:4];

endmodule
