// ============================================================================
// mme_minimum.v : running minimum per lane and lane merge
// ============================================================================

module mme_minimum #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,
    input  wire                stall,
    input  wire [LANES-1:0]    cost_valid,
    input  wire [LANES-1:0]    cost_start,
    input  wire                cost_last,
    input  wire [10*LANES-1:0] cost_index,
    input  wire [42*LANES-1:0] cost,
    input  wire [24*LANES-1:0] cost_direct_y,
    input  wire [24*LANES-1:0] cost_reflected_y,
    input  wire [48*LANES-1:0] cost_gram,
    input  wire [5:0]          channel,
    input  wire [40:0]         energy,
    output reg                 winner_valid,
    output reg  [5:0]          winner_channel,
    output reg  [5:0]          winner_direct,
    output reg  [5:0]          winner_reflected,
    output reg  [23:0]         winner_direct_y,
    output reg  [23:0]         winner_reflected_y,
    output reg  [47:0]         winner_gram,
    output reg  [41:0]         winner_cost,
    output reg  [40:0]         winner_energy,
    output wire                busy
);

    // A record is {found, cost, index, gram, reflected y, direct y}. Records
    // are ordered by cost and then by pair index, and one without a pair
    // loses.
    localparam RECORD = 1 + 42 + 10 + 48 + 24 + 24;
    localparam KEY    = 42 + 10;

    wire control_clk;

    mme_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    // ------------------------------------------------------------------------
    // Running minimum of each lane
    // ------------------------------------------------------------------------

    wire [RECORD*LANES-1:0] lane_best;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_minimum
            wire [41:0] new_cost  = cost[lane*42 +: 42];
            wire [9:0]  new_index = cost_index[lane*10 +: 10];

            reg         found;
            reg  [41:0] best_cost;
            reg  [9:0]  best_index;
            reg  [47:0] best_gram;
            reg  [23:0] best_reflected_y;
            reg  [23:0] best_direct_y;

            // cost offset by 2^41 so that the key compares unsigned
            wire [KEY-1:0] new_key  = {~new_cost[41], new_cost[40:0], new_index};
            wire [KEY-1:0] best_key = {~best_cost[41], best_cost[40:0], best_index};
            wire           less;

            // span-by-span carry selection ("Design of high speed 64bit adder", section 3)
            mme_less_than #(
                .WIDTH (KEY),
                .SPAN  (8)
            ) u_compare (
                .a    (new_key),
                .b    (best_key),
                .less (less)
            );

            wire take = cost_valid[lane] & (~found | less);

            always @(posedge control_clk or negedge rst_n) begin
                if (!rst_n)
                    found <= 1'b0;
                else if (cost_start[lane])
                    found <= 1'b0;
                else if (cost_valid[lane])
                    found <= 1'b1;
            end

            wire best_clk;

            mme_clock_gate u_best_gate (
                .clk         (clk),
                .enable      (~stall & take),
                .scan_enable (scan_enable),
                .gated_clk   (best_clk)
            );

            always @(posedge best_clk) begin
                best_cost        <= new_cost;
                best_index       <= new_index;
                best_gram        <= cost_gram[lane*48 +: 48];
                best_reflected_y <= cost_reflected_y[lane*24 +: 24];
                best_direct_y    <= cost_direct_y[lane*24 +: 24];
            end

            assign lane_best[lane*RECORD +: RECORD] = {found, best_cost, best_index, best_gram,
                                                       best_reflected_y, best_direct_y};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane merge
    // ------------------------------------------------------------------------

    // The lane minima stay put for at least 20 cycles after the last valid
    // slot, so the merge reads them in place.
    reg merge_valid;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            merge_valid <= 1'b0;
        else
            merge_valid <= cost_last;
    end

    wire [RECORD-1:0] merged;
    wire              merged_valid;

    generate
        if (LANES == 1) begin : single
            assign merged       = lane_best;
            assign merged_valid = merge_valid;
        end else begin : pairwise
            wire [RECORD-1:0] first  = lane_best[0 +: RECORD];
            wire [RECORD-1:0] second = lane_best[RECORD +: RECORD];
            wire              second_less;

            mme_less_than #(
                .WIDTH (KEY),
                .SPAN  (8)
            ) u_compare (
                .a    ({~second[RECORD-2], second[RECORD-3 -: KEY-1]}),
                .b    ({~first[RECORD-2], first[RECORD-3 -: KEY-1]}),
                .less (second_less)
            );

            wire take_second = second[RECORD-1] & (~first[RECORD-1] | second_less);
            wire [RECORD-1:0] pair_best = take_second ? second : first;

            if (LANES == 2) begin : two
                assign merged       = pair_best;
                assign merged_valid = merge_valid;
            end else begin : three
                reg               partial_valid;
                reg  [RECORD-1:0] partial;
                wire [RECORD-1:0] third = lane_best[2*RECORD +: RECORD];
                wire              third_less;

                always @(posedge control_clk or negedge rst_n) begin
                    if (!rst_n)
                        partial_valid <= 1'b0;
                    else
                        partial_valid <= merge_valid;
                end

                wire partial_clk;

                mme_clock_gate u_partial_gate (
                    .clk         (clk),
                    .enable      (~stall & merge_valid),
                    .scan_enable (scan_enable),
                    .gated_clk   (partial_clk)
                );

                always @(posedge partial_clk) begin
                    partial <= pair_best;
                end

                mme_less_than #(
                    .WIDTH (KEY),
                    .SPAN  (8)
                ) u_compare_third (
                    .a    ({~third[RECORD-2], third[RECORD-3 -: KEY-1]}),
                    .b    ({~partial[RECORD-2], partial[RECORD-3 -: KEY-1]}),
                    .less (third_less)
                );

                wire take_third = third[RECORD-1] & (~partial[RECORD-1] | third_less);

                assign merged       = take_third ? third : partial;
                assign merged_valid = partial_valid;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Winner
    // ------------------------------------------------------------------------

    wire [41:0] merged_cost  = merged[RECORD-2 -: 42];
    wire [9:0]  merged_index = merged[RECORD-44 -: 10];
    wire [5:0]  direct_delay = merged_index[9:4];

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n)
            winner_valid <= 1'b0;
        else
            winner_valid <= merged_valid;
    end

    wire winner_clk;

    mme_clock_gate u_winner_gate (
        .clk         (clk),
        .enable      (~stall & merged_valid),
        .scan_enable (scan_enable),
        .gated_clk   (winner_clk)
    );

    always @(posedge winner_clk) begin
        winner_channel     <= channel;
        winner_direct      <= direct_delay;
        winner_reflected   <= direct_delay + {2'd0, merged_index[3:0]} + 6'd1;
        winner_direct_y    <= merged[23:0];
        winner_reflected_y <= merged[47:24];
        winner_gram        <= merged[95:48];
        winner_cost        <= merged_cost;
        winner_energy      <= energy;
    end

    assign busy = merge_valid | merged_valid | winner_valid;

endmodule
