// ============================================================================
// mme_sequencer.v : channel choice, group and tap steps, read addresses
// ============================================================================

module mme_sequencer #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         stall,
    input  wire         run,
    input  wire [47:0]  enable,
    input  wire [47:0]  kernel_select,
    input  wire [47:0]  pending,
    input  wire [239:0] exponents,
    output wire         start,
    output wire [5:0]   start_channel,
    output wire         reading,
    output wire [5:0]   reading_channel,
    output wire [2:0]   tap_read_enable,
    output wire [23:0]  tap_read_address,
    output wire [1:0]   kernel_read_enable,
    output wire [15:0]  kernel_read_address,
    output reg          step_valid,
    output reg  [4:0]   step_tap,
    output reg  [4:0]   step_group,
    output reg  [5:0]   step_channel,
    output reg          step_kernel,
    output reg  [4:0]   step_exponent,
    output reg  [1:0]   step_bank
);

    localparam DELAYS = 2 * LANES;
    localparam GROUPS = (64 + DELAYS - 1) / DELAYS;

    // ------------------------------------------------------------------------
    // Round-robin candidate
    // ------------------------------------------------------------------------

    reg  [5:0]  last_started;
    reg         candidate_valid;
    reg  [5:0]  candidate;
    reg  [1:0]  candidate_bank;
    reg  [3:0]  candidate_row;

    wire [47:0] requests = pending & enable;
    wire [47:0] after;

    genvar channel;
    generate
        for (channel = 0; channel < 48; channel = channel + 1) begin : order
            assign after[channel] = (last_started < channel);
        end
    endgenerate

    wire [47:0] upper   = requests & after;
    wire [47:0] choices = (|upper) ? upper : requests;

    // lowest request by a prefix OR
    wire [48*7-1:0] prefix;

    assign prefix[47:0] = choices;

    genvar level;
    generate
        for (level = 0; level < 6; level = level + 1) begin : scan
            for (channel = 0; channel < 48; channel = channel + 1) begin : bit_or
                if (channel >= (1 << level)) begin : reach
                    assign prefix[(level+1)*48 + channel] = prefix[level*48 + channel] |
                                                            prefix[level*48 + channel - (1 << level)];
                end else begin : keep
                    assign prefix[(level+1)*48 + channel] = prefix[level*48 + channel];
                end
            end
        end
    endgenerate

    wire [47:0] lowest = choices & ~{prefix[6*48 +: 47], 1'b0};

    // channel number, tap bank and bank row of the lowest request
    wire [48*12-1:0] fields;

    generate
        for (channel = 0; channel < 48; channel = channel + 1) begin : encode
            localparam [5:0] NUMBER = channel;
            localparam [1:0] BANK   = channel % 3;
            localparam [3:0] ROW    = channel / 3;

            assign fields[channel*12 +: 12] = {12{lowest[channel]}} & {NUMBER, BANK, ROW};
        end
    endgenerate

    wire [11:0] lowest_fields;

    genvar field_bit;
    generate
        for (field_bit = 0; field_bit < 12; field_bit = field_bit + 1) begin : combine
            wire [47:0] column;

            for (channel = 0; channel < 48; channel = channel + 1) begin : gather
                assign column[channel] = fields[channel*12 + field_bit];
            end

            assign lowest_fields[field_bit] = |column;
        end
    endgenerate

    wire candidate_clk;

    mme_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (candidate_clk)
    );

    always @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate       <= 6'd0;
            candidate_bank  <= 2'd0;
            candidate_row   <= 4'd0;
        end else begin
            candidate_valid <= |requests;
            candidate       <= lowest_fields[11:6];
            candidate_bank  <= lowest_fields[5:4];
            candidate_row   <= lowest_fields[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Launch and steps
    // ------------------------------------------------------------------------

    reg       start_pulse;
    reg [3:0] step_row;
    reg [2:0] tap_enable;
    reg [1:0] kernel_enable;

    // The candidate is one cycle old, so its pending and enable bits are
    // checked again at launch.
    wire last_step = step_valid & (step_tap == 5'd31) & (step_group == GROUPS - 1);
    wire advance   = step_valid & ~last_step;
    wire launch    = (~step_valid | last_step) & run & candidate_valid &
                     pending[candidate] & enable[candidate];

    wire [4:0] next_tap   = launch ? 5'd0 : step_tap + 5'd1;
    wire [4:0] next_group = launch ? 5'd0 : step_group + {4'd0, (step_tap == 5'd31)};

    wire [1:0] next_bank   = launch ? candidate_bank : step_bank;
    wire       next_kernel = launch ? kernel_select[candidate] : step_kernel;
    wire [3:0] next_row    = launch ? candidate_row : step_row;
    wire       next_valid  = launch | advance;

    wire [2:0] tap_enable_next    = {3{next_valid & ~next_tap[0]}} &
                                    {next_bank == 2'd2, next_bank == 2'd1, next_bank == 2'd0};
    wire [1:0] kernel_enable_next = {2{next_valid}} & {next_kernel, ~next_kernel};

    wire step_clk;

    mme_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_started   <= 6'd63;
            start_pulse    <= 1'b0;
            step_valid     <= 1'b0;
            step_tap       <= 5'd0;
            step_group     <= 5'd0;
            step_channel   <= 6'd0;
            step_kernel    <= 1'b0;
            step_exponent  <= 5'd0;
            step_bank      <= 2'd0;
            step_row       <= 4'd0;
            tap_enable     <= 3'd0;
            kernel_enable  <= 2'd0;
        end else begin
            start_pulse <= launch;
            step_valid  <= next_valid;

            if (launch) begin
                last_started  <= candidate;
                step_channel  <= candidate;
                step_exponent <= exponents[5*candidate +: 5];
            end

            if (next_valid) begin
                step_tap    <= next_tap;
                step_group  <= next_group;
                step_kernel <= next_kernel;
                step_bank   <= next_bank;
                step_row    <= next_row;
            end

            tap_enable    <= tap_enable_next;
            kernel_enable <= kernel_enable_next;
        end
    end

    // ------------------------------------------------------------------------
    // Memory addresses
    // ------------------------------------------------------------------------

    // kernel word 4k - 2 LANES g + 63
    wire [7:0] group_base = 8'd63 - DELAYS * (step_group + 5'd1);

    genvar bank;
    genvar kernel;

    // Every memory has its own address register, placed at its pins. Each
    // loads only with its memory's read enable, since synthesis would
    // otherwise merge the step registers into it, and the keep attribute
    // holds the copies apart.
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : tap_port
            reg [7:0] address;

            (* keep *)
            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n)
                    address <= 8'd0;
                else if (tap_enable_next[bank])
                    address <= {next_row, next_tap[4:1]};
            end

            assign tap_read_address[8*bank +: 8] = address;
        end

        for (kernel = 0; kernel < 2; kernel = kernel + 1) begin : kernel_port
            reg [7:0] address;

            wire [7:0] next_word = (step_tap == 5'd31) ? group_base : address + 8'd4;

            (* keep *)
            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n)
                    address <= 8'd0;
                else if (kernel_enable_next[kernel])
                    address <= launch ? 8'd63 : next_word;
            end

            assign kernel_read_address[8*kernel +: 8] = address;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign start              = start_pulse & ~stall;
    assign start_channel      = step_channel;
    assign reading            = step_valid;
    assign reading_channel    = step_channel;
    assign tap_read_enable    = tap_enable & {3{~stall}};
    assign kernel_read_enable = kernel_enable & {2{~stall}};

endmodule
