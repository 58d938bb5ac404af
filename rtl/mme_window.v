// ============================================================================
// mme_window.v : correlation window, pair slots and group tag
// ============================================================================

module mme_window #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_enable,
    input  wire                   stall,
    input  wire                   arrival_valid,
    input  wire [4:0]             arrival_group,
    input  wire                   arrival_first_group,
    input  wire                   arrival_last_group,
    input  wire [5:0]             arrival_channel,
    input  wire                   arrival_kernel,
    input  wire [40:0]            energy,
    input  wire [LANES*48-1:0]    first_rounded,
    input  wire [LANES*48-1:0]    second_rounded,
    output reg                    slot_valid,
    output reg  [4:0]             slot,
    output reg  [4:0]             slot_group,
    output reg                    slot_first_group,
    output reg                    slot_last_group,
    output reg  [5:0]             slot_channel,
    output reg                    slot_kernel,
    output reg  [40:0]            slot_energy,
    output wire [LANES*48-1:0]    direct,
    output wire [LANES*48-1:0]    reflected
);

    localparam DELAYS  = 2 * LANES;
    localparam ENTRIES = 16 + DELAYS;

    // ------------------------------------------------------------------------
    // Entries, newest first
    // ------------------------------------------------------------------------

    // Entry i holds delay 2 LANES g + 2 LANES - 1 - i of the group g that
    // arrived last. Lane l delivers delays 2l and 2l + 1 of the group.
    reg  [DELAYS*48-1:0]  newest;
    reg  [16*48-1:0]      older;
    wire [DELAYS*48-1:0]  arriving;
    wire [ENTRIES*48-1:0] entries = {older, newest};

    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : arrival
            assign arriving[(DELAYS-1-2*index)*48 +: 48] = first_rounded[index*48 +: 48];
            assign arriving[(DELAYS-2-2*index)*48 +: 48] = second_rounded[index*48 +: 48];
        end
    endgenerate

    wire shift_clk;

    mme_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (~stall & arrival_valid),
        .scan_enable (scan_enable),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        newest           <= arriving;
        older            <= entries[16*48-1:0];
        slot_group       <= arrival_group;
        slot_first_group <= arrival_first_group;
        slot_last_group  <= arrival_last_group;
        slot_channel     <= arrival_channel;
        slot_kernel      <= arrival_kernel;
        slot_energy      <= energy;
    end

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------

    wire control_clk;

    mme_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall),
        .scan_enable (scan_enable),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot       <= 5'd0;
        end else if (arrival_valid) begin
            slot_valid <= 1'b1;
            slot       <= 5'd0;
        end else if (slot_valid) begin
            slot_valid <= (slot != 5'd31);
            slot       <= slot + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Operands of the slot
    // ------------------------------------------------------------------------

    // The direct operand of slot s lies ceil(s / 2) entries below the
    // lane's base entry, because the offset falls by one every two slots.
    wire [16:0] offset;

    assign offset[0]  = (slot == 5'd0);
    assign offset[16] = (slot == 5'd31);

    generate
        for (index = 1; index < 16; index = index + 1) begin : decode
            assign offset[index] = (slot == 2 * index - 1) | (slot == 2 * index);
        end
    endgenerate

    genvar lane;
    genvar step;
    genvar term_index;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_operands
            localparam BASE = DELAYS + 15 - 2 * lane;

            wire [17*48-1:0] terms;

            for (step = 0; step < 17; step = step + 1) begin : term
                assign terms[step*48 +: 48] = {48{offset[step]}} & entries[(BASE - step)*48 +: 48];
            end

            wire [47:0] selected;

            for (step = 0; step < 48; step = step + 1) begin : column
                wire [16:0] bits;

                for (term_index = 0; term_index < 17; term_index = term_index + 1) begin : gather
                    assign bits[term_index] = terms[term_index*48 + step];
                end

                assign selected[step] = |bits;
            end

            assign direct[lane*48 +: 48]    = selected;
            assign reflected[lane*48 +: 48] = slot[0] ? entries[(DELAYS-2-2*lane)*48 +: 48]
                                                      : entries[(DELAYS-1-2*lane)*48 +: 48];
        end
    endgenerate

endmodule
