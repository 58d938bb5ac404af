// ============================================================================
// mme_engine.v : correlation, pair search and minimum of each channel
// ============================================================================

module mme_engine #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,
    input  wire                stall,
    input  wire                run,
    input  wire [47:0]         enable,
    input  wire [47:0]         kernel_select,
    input  wire [47:0]         pending,
    input  wire [239:0]        exponents,
    output wire                start,
    output wire [5:0]          start_channel,
    output wire                reading,
    output wire [5:0]          reading_channel,
    output wire                idle,
    output wire [2:0]          tap_read_enable,
    output wire [23:0]         tap_read_address,
    input  wire [191:0]        tap_read_data,
    output wire [1:0]          kernel_read_enable,
    output wire [15:0]         kernel_read_address,
    input  wire [127:0]        kernel_read_data,
    output wire [LANES-1:0]    gram_read_enable,
    output wire [8*LANES-1:0]  gram_read_address,
    input  wire [48*LANES-1:0] gram_read_data,
    output wire                winner_valid,
    output wire [5:0]          winner_channel,
    output wire [5:0]          winner_direct,
    output wire [5:0]          winner_reflected,
    output wire [23:0]         winner_direct_y,
    output wire [23:0]         winner_reflected_y,
    output wire [47:0]         winner_gram,
    output wire [41:0]         winner_cost,
    output wire [40:0]         winner_energy
);

    localparam DELAYS = 2 * LANES;
    localparam GROUPS = (64 + DELAYS - 1) / DELAYS;
    localparam ENTRY  = 10 * DELAYS;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire       step_valid;
    wire [4:0] step_tap;
    wire [4:0] step_group;
    wire [5:0] step_channel;
    wire       step_kernel;
    wire [4:0] step_exponent;
    wire [1:0] step_bank;

    mme_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .stall               (stall),
        .run                 (run),
        .enable              (enable),
        .kernel_select       (kernel_select),
        .pending             (pending),
        .exponents           (exponents),
        .start               (start),
        .start_channel       (start_channel),
        .reading             (reading),
        .reading_channel     (reading_channel),
        .tap_read_enable     (tap_read_enable),
        .tap_read_address    (tap_read_address),
        .kernel_read_enable  (kernel_read_enable),
        .kernel_read_address (kernel_read_address),
        .step_valid          (step_valid),
        .step_tap            (step_tap),
        .step_group          (step_group),
        .step_channel        (step_channel),
        .step_kernel         (step_kernel),
        .step_exponent       (step_exponent),
        .step_bank           (step_bank)
    );

    // ------------------------------------------------------------------------
    // Tap steps: capture, select, multiply, accumulate
    // ------------------------------------------------------------------------

    wire control_clk;

    mme_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    reg       capture_valid;
    reg       capture_odd;
    reg       capture_first;
    reg       capture_last;
    reg [1:0] capture_bank;
    reg       capture_kernel;
    reg [4:0] capture_group;
    reg [5:0] capture_channel;
    reg [4:0] capture_exponent;

    reg       select_valid;
    reg       select_odd;
    reg       select_first;
    reg       select_last;
    reg [1:0] select_bank;
    reg       select_kernel;
    reg [4:0] select_group;
    reg [5:0] select_channel;
    reg [4:0] select_exponent;

    reg       multiply_valid;
    reg       multiply_first;
    reg       multiply_last;
    reg       multiply_kernel;
    reg [4:0] multiply_group;
    reg [5:0] multiply_channel;
    reg [4:0] multiply_exponent;

    reg       accumulate_valid;
    reg       accumulate_first;
    reg       accumulate_last;
    reg       accumulate_kernel;
    reg [4:0] accumulate_group;
    reg [5:0] accumulate_channel;
    reg [4:0] accumulate_exponent;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid    <= 1'b0;
            select_valid     <= 1'b0;
            multiply_valid   <= 1'b0;
            accumulate_valid <= 1'b0;
        end else begin
            capture_valid    <= step_valid;
            select_valid     <= capture_valid;
            multiply_valid   <= select_valid;
            accumulate_valid <= multiply_valid;
        end
    end

    always @(posedge control_clk) begin
        capture_odd         <= step_tap[0];
        capture_first       <= (step_tap == 5'd0);
        capture_last        <= (step_tap == 5'd31);
        capture_bank        <= step_bank;
        capture_kernel      <= step_kernel;
        capture_group       <= step_group;
        capture_channel     <= step_channel;
        capture_exponent    <= step_exponent;

        select_odd          <= capture_odd;
        select_first        <= capture_first;
        select_last         <= capture_last;
        select_bank         <= capture_bank;
        select_kernel       <= capture_kernel;
        select_group        <= capture_group;
        select_channel      <= capture_channel;
        select_exponent     <= capture_exponent;

        multiply_first      <= select_first;
        multiply_last       <= select_last;
        multiply_kernel     <= select_kernel;
        multiply_group      <= select_group;
        multiply_channel    <= select_channel;
        multiply_exponent   <= select_exponent;

        accumulate_first    <= multiply_first;
        accumulate_last     <= multiply_last;
        accumulate_kernel   <= multiply_kernel;
        accumulate_group    <= multiply_group;
        accumulate_channel  <= multiply_channel;
        accumulate_exponent <= multiply_exponent;
    end

    // read data at the macro pins
    wire [3*64-1:0]    tap_words;
    wire [2*ENTRY-1:0] kernel_words;

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : tap_capture
            wire bank_clk;

            mme_clock_gate u_gate (
                .clk         (clk),
                .enable      (~stall & capture_valid & ~capture_odd & (capture_bank == bank)),
                .scan_enable (scan_enable),
                .gated_clk   (bank_clk)
            );

            reg [63:0] word;

            always @(posedge bank_clk) begin
                word <= tap_read_data[64*bank +: 64];
            end

            assign tap_words[64*bank +: 64] = word;
        end

        for (bank = 0; bank < 2; bank = bank + 1) begin : kernel_capture
            wire kernel_clk;

            mme_clock_gate u_gate (
                .clk         (clk),
                .enable      (~stall & capture_valid & (capture_kernel == bank)),
                .scan_enable (scan_enable),
                .gated_clk   (kernel_clk)
            );

            reg [ENTRY-1:0] word;

            always @(posedge kernel_clk) begin
                word <= kernel_read_data[64*bank +: ENTRY];
            end

            assign kernel_words[ENTRY*bank +: ENTRY] = word;
        end
    endgenerate

    // tap and kernel entries of the step
    wire [63:0]      bank_word = (select_bank == 2'd2) ? tap_words[191:128] :
                                 (select_bank == 2'd1) ? tap_words[127:64] : tap_words[63:0];
    wire [31:0]      tap       = select_odd ? bank_word[63:32] : bank_word[31:0];
    wire [ENTRY-1:0] entries   = select_kernel ? kernel_words[2*ENTRY-1:ENTRY] : kernel_words[ENTRY-1:0];

    // The capture registers sit at their macros in three channels far apart,
    // so the selected tap and entries are registered again by the multipliers.
    reg [31:0]      select_tap;
    reg [ENTRY-1:0] select_entries;

    always @(posedge control_clk) begin
        select_tap     <= tap;
        select_entries <= entries;
    end

    wire multiply_load   = ~stall & multiply_valid;
    wire accumulate_load = ~stall & accumulate_valid;

    wire [31*DELAYS-1:0] sums_i;
    wire [31*DELAYS-1:0] sums_q;

    genvar delay;
    generate
        for (delay = 0; delay < DELAYS; delay = delay + 1) begin : correlator
            mme_correlator u_correlator (
                .clk              (clk),
                .scan_enable      (scan_enable),
                .multiply_load    (multiply_load),
                .accumulate_load  (accumulate_load),
                .accumulate_first (accumulate_first),
                .tap_i            (select_tap[15:0]),
                .tap_q            (select_tap[31:16]),
                .entry            (select_entries[10*delay +: 10]),
                .sum_i            (sums_i[31*delay +: 31]),
                .sum_q            (sums_q[31*delay +: 31])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Group tag through the rounders
    // ------------------------------------------------------------------------

    // Stage 5 rounds the first delay of each lane, stage 6 the second, and
    // the window loads the group in stage 8.
    reg [8:5] group_valid;
    reg [4:0] shift_group;
    reg [5:0] shift_channel;
    reg       shift_kernel;
    reg [4:0] round_group;
    reg [5:0] round_channel;
    reg       round_kernel;
    reg [4:0] square_group;
    reg [5:0] square_channel;
    reg       square_kernel;
    reg [4:0] power_group;
    reg [5:0] power_channel;
    reg       power_kernel;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            group_valid <= 4'd0;
        else
            group_valid <= {group_valid[7:5], accumulate_valid & accumulate_last};
    end

    // exponent of the group being rounded, steady for both rounding steps
    reg [4:0] group_exponent;

    always @(posedge control_clk) begin
        if (accumulate_valid & accumulate_last)
            group_exponent <= accumulate_exponent;
    end

    always @(posedge control_clk) begin
        shift_group    <= accumulate_group;
        shift_channel  <= accumulate_channel;
        shift_kernel   <= accumulate_kernel;
        round_group    <= shift_group;
        round_channel  <= shift_channel;
        round_kernel   <= shift_kernel;
        square_group   <= round_group;
        square_channel <= round_channel;
        square_kernel  <= round_kernel;
        power_group    <= square_group;
        power_channel  <= square_channel;
        power_kernel   <= square_kernel;
    end

    // ------------------------------------------------------------------------
    // Tap energy
    // ------------------------------------------------------------------------

    wire [40:0] energy;

    mme_tap_energy u_tap_energy (
        .clk              (clk),
        .scan_enable      (scan_enable),
        .multiply_load    (multiply_load & (multiply_group == 5'd0)),
        .accumulate_load  (accumulate_load & (accumulate_group == 5'd0)),
        .accumulate_first (accumulate_first),
        .scale_load       (~stall & group_valid[5] & (shift_group == 5'd0)),
        .tap_i            (select_tap[15:0]),
        .tap_q            (select_tap[31:16]),
        .exponent         (group_exponent),
        .energy           (energy)
    );

    // ------------------------------------------------------------------------
    // Rounders
    // ------------------------------------------------------------------------

    wire [48*LANES-1:0] first_rounded;
    wire [48*LANES-1:0] second_rounded;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : rounder
            mme_rounder u_rounder (
                .clk           (clk),
                .scan_enable   (scan_enable),
                .hold_load     (~stall & group_valid[5]),
                .round_load    (~stall & (group_valid[5] | group_valid[6])),
                .square_load   (~stall & (group_valid[6] | group_valid[7])),
                .first_load    (~stall & group_valid[7]),
                .select_second (group_valid[6]),
                .exponent      (group_exponent),
                .first_i       (sums_i[31*(2*lane) +: 31]),
                .first_q       (sums_q[31*(2*lane) +: 31]),
                .second_i      (sums_i[31*(2*lane+1) +: 31]),
                .second_q      (sums_q[31*(2*lane+1) +: 31]),
                .first         (first_rounded[48*lane +: 48]),
                .second        (second_rounded[48*lane +: 48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Window and pair slots
    // ------------------------------------------------------------------------

    wire                  slot_valid;
    wire [4:0]            slot;
    wire [4:0]            slot_group;
    wire                  slot_first_group;
    wire                  slot_last_group;
    wire [5:0]            slot_channel;
    wire                  slot_kernel;
    wire [40:0]           slot_energy;
    wire [48*LANES-1:0]   direct;
    wire [48*LANES-1:0]   reflected;

    mme_window #(
        .LANES (LANES)
    ) u_window (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .stall               (stall),
        .arrival_valid       (group_valid[8]),
        .arrival_group       (power_group),
        .arrival_first_group (power_group == 5'd0),
        .arrival_last_group  (power_group == GROUPS - 1),
        .arrival_channel     (power_channel),
        .arrival_kernel      (power_kernel),
        .energy              (energy),
        .first_rounded       (first_rounded),
        .second_rounded      (second_rounded),
        .slot_valid          (slot_valid),
        .slot                (slot),
        .slot_group          (slot_group),
        .slot_first_group    (slot_first_group),
        .slot_last_group     (slot_last_group),
        .slot_channel        (slot_channel),
        .slot_kernel         (slot_kernel),
        .slot_energy         (slot_energy),
        .direct              (direct),
        .reflected           (reflected)
    );

    // ------------------------------------------------------------------------
    // Pair evaluators
    // ------------------------------------------------------------------------

    wire [LANES-1:0]    cost_valid;
    wire [LANES-1:0]    cost_start;
    wire [LANES-1:0]    cost_last;
    wire [10*LANES-1:0] cost_index;
    wire [42*LANES-1:0] cost;
    wire [24*LANES-1:0] cost_direct_y;
    wire [24*LANES-1:0] cost_reflected_y;
    wire [48*LANES-1:0] cost_gram;
    wire [LANES-1:0]    lane_busy;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : pair
            mme_pair_evaluator #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_pair_evaluator (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_enable       (scan_enable),
                .stall             (stall),
                .slot_valid        (slot_valid),
                .slot              (slot),
                .slot_group        (slot_group),
                .slot_first_group  (slot_first_group),
                .slot_last_group   (slot_last_group),
                .slot_kernel       (slot_kernel),
                .direct            (direct[48*lane +: 48]),
                .reflected         (reflected[48*lane +: 48]),
                .gram_read_enable  (gram_read_enable[lane]),
                .gram_read_address (gram_read_address[8*lane +: 8]),
                .gram_read_data    (gram_read_data[48*lane +: 48]),
                .cost_valid        (cost_valid[lane]),
                .cost_start        (cost_start[lane]),
                .cost_last         (cost_last[lane]),
                .cost_index        (cost_index[10*lane +: 10]),
                .cost              (cost[42*lane +: 42]),
                .cost_direct_y     (cost_direct_y[24*lane +: 24]),
                .cost_reflected_y  (cost_reflected_y[24*lane +: 24]),
                .cost_gram         (cost_gram[48*lane +: 48]),
                .busy              (lane_busy[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Minimum compare
    // ------------------------------------------------------------------------

    wire minimum_busy;

    mme_minimum #(
        .LANES (LANES)
    ) u_minimum (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (scan_enable),
        .stall              (stall),
        .cost_valid         (cost_valid),
        .cost_start         (cost_start),
        .cost_last          (cost_last[0]),
        .cost_index         (cost_index),
        .cost               (cost),
        .cost_direct_y      (cost_direct_y),
        .cost_reflected_y   (cost_reflected_y),
        .cost_gram          (cost_gram),
        .channel            (slot_channel),
        .energy             (slot_energy),
        .winner_valid       (winner_valid),
        .winner_channel     (winner_channel),
        .winner_direct      (winner_direct),
        .winner_reflected   (winner_reflected),
        .winner_direct_y    (winner_direct_y),
        .winner_reflected_y (winner_reflected_y),
        .winner_gram        (winner_gram),
        .winner_cost        (winner_cost),
        .winner_energy      (winner_energy),
        .busy               (minimum_busy)
    );

    assign idle = ~(step_valid | capture_valid | select_valid | multiply_valid | accumulate_valid |
                    (|group_valid) | slot_valid | (|lane_busy) | minimum_busy);

endmodule
