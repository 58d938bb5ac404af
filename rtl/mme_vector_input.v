// ============================================================================
// mme_vector_input.v : vector port, input buffer and channel state
// ============================================================================

module mme_vector_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,

    input  wire [63:0]  vec_data,
    input  wire [5:0]   vec_channel,
    input  wire [3:0]   vec_word,
    input  wire [4:0]   vec_exponent,
    input  wire         vec_valid,
    output reg          vec_ready,

    input  wire [47:0]  enable,
    input  wire         start,
    input  wire [5:0]   start_channel,
    input  wire         reading,
    input  wire [5:0]   reading_channel,

    input  wire [2:0]   tap_read_enable,
    output wire [2:0]   tap_write_enable,
    output wire [23:0]  tap_write_address,
    output wire [191:0] tap_write_data,

    output reg  [47:0]  pending,
    output reg  [239:0] exponents,

    input  wire         order_error_clear,
    input  wire         channel_error_clear,
    output reg          order_error,
    output reg          channel_error,

    output wire         busy
);

    localparam CHANNELS = 48;

    integer channel;

    // ---------------------------------------------------------------- port register
    reg         ready_armed;
    reg         port_valid;
    reg [63:0]  port_data;
    reg [5:0]   port_channel;
    reg [3:0]   port_word;
    reg [4:0]   port_exponent;

    // The register loads whenever vec_ready is high. The ready rule below
    // guarantees that its previous word moves into the buffer at that edge.
    always @(posedge clk) begin
        if (vec_ready) begin
            port_data     <= vec_data;
            port_channel  <= vec_channel;
            port_word     <= vec_word;
            port_exponent <= vec_exponent;
        end
    end

    // bank, row and range of the port word
    wire       port_bad = (port_channel >= CHANNELS);
    wire [5:0] port_bank_index = port_channel % 6'd3;
    wire [5:0] port_row_wide = port_channel / 6'd3;
    wire [2:0] port_bank = port_bad ? 3'b000 : (3'b001 << port_bank_index[1:0]);
    wire [3:0] port_row = port_row_wide[3:0];

    // ---------------------------------------------------------------- two-entry buffer
    reg         head_valid;
    reg [5:0]   head_channel;
    reg [47:0]  head_select;
    reg [3:0]   head_word;
    reg [4:0]   head_exponent;
    reg [2:0]   head_bank;
    reg         head_bad;

    reg         tail_valid;
    reg [63:0]  tail_data;
    reg [5:0]   tail_channel;
    reg [3:0]   tail_word;
    reg [4:0]   tail_exponent;
    reg [2:0]   tail_bank;
    reg [3:0]   tail_row;
    reg         tail_bad;

    wire head_pop;

    // buffer moves
    wire port_move = port_valid & ~(tail_valid & ~head_pop);
    wire head_load = ~head_valid | head_pop;
    wire tail_load = port_move & ((head_valid & ~head_pop) | (tail_valid & head_pop));
    wire head_valid_next = head_load ? (tail_valid | port_move) : 1'b1;
    wire tail_valid_next = tail_load | (tail_valid & ~head_pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_armed <= 1'b0;
            vec_ready   <= 1'b0;
            port_valid  <= 1'b0;
            head_valid  <= 1'b0;
            tail_valid  <= 1'b0;
        end else begin
            ready_armed <= 1'b1;
            vec_ready   <= ready_armed & ~tail_valid_next;
            port_valid  <= vec_ready ? vec_valid : (port_valid & ~port_move);
            head_valid  <= head_valid_next;
            tail_valid  <= tail_valid_next;
        end
    end

    wire [63:0] head_data_next = tail_valid ? tail_data : port_data;
    wire [2:0]  head_bank_next = tail_valid ? tail_bank : port_bank;
    wire [3:0]  head_row_next  = tail_valid ? tail_row  : port_row;
    wire [3:0]  head_word_next = tail_valid ? tail_word : port_word;
    wire [5:0]  head_channel_next = tail_valid ? tail_channel : port_channel;

    // The head's channel is also held decoded, one bit for each channel,
    // so that the state lookups below start from a register rather than
    // from a 6-to-48 decoder and its fanout (specification, section 3.10).
    wire [47:0] head_select_next;
    genvar decode_index;

    generate
        for (decode_index = 0; decode_index < CHANNELS; decode_index = decode_index + 1) begin : head_decode
            assign head_select_next[decode_index] = (head_channel_next == decode_index);
        end
    endgenerate

    always @(posedge clk) begin
        if (head_load) begin
            head_channel  <= head_channel_next;
            head_select   <= head_select_next;
            head_word     <= head_word_next;
            head_exponent <= tail_valid ? tail_exponent : port_exponent;
            head_bank     <= head_bank_next;
            head_bad      <= tail_valid ? tail_bad      : port_bad;
        end
        if (tail_load) begin
            tail_data     <= port_data;
            tail_channel  <= port_channel;
            tail_word     <= port_word;
            tail_exponent <= port_exponent;
            tail_bank     <= port_bank;
            tail_row      <= port_row;
            tail_bad      <= port_bad;
        end
    end

    assign busy = port_valid | head_valid;

    // ---------------------------------------------------------------- tap-bank write registers
    // Every tap bank has its own copy of the head word's address and data,
    // placed at its pins, and loads only words for its own bank. The keep
    // attribute holds the copies apart in synthesis.
    genvar bank;

    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : tap_port
            wire bank_clk;

            mme_clock_gate u_gate (
                .clk         (clk),
                .enable      (head_load & head_bank_next[bank]),
                .scan_enable (scan_enable),
                .gated_clk   (bank_clk)
            );

            reg [7:0]  address;
            reg [63:0] write_data;

            (* keep *)
            always @(posedge bank_clk) begin
                address    <= {head_row_next, head_word_next};
                write_data <= head_data_next;
            end

            assign tap_write_address[8*bank +: 8] = address;
            assign tap_write_data[64*bank +: 64]  = write_data;
        end
    endgenerate

    // ---------------------------------------------------------------- head word outcome
    reg  [191:0] next_word;
    reg  [47:0]  start_select;
    reg  [3:0]   head_count;
    reg          head_pending;

    // channel decode and state lookup
    always @* begin
        head_count   = 4'd0;
        head_pending = 1'b0;
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
            start_select[channel] = start & (start_channel == channel[5:0]);
            head_count   = head_count | ({4{head_select[channel]}} & next_word[4*channel +: 4]);
            head_pending = head_pending | (head_select[channel] & pending[channel]);
        end
    end

    // A channel that has just been started may not show `reading` yet, so
    // the start itself also holds its words.
    wire head_held = head_pending
                   | (reading & (reading_channel == head_channel))
                   | (start & (start_channel == head_channel));

    wire head_in_order = (head_word == 4'd0) | (head_word == head_count);
    wire head_wanted = head_valid & ~head_bad & ~head_held & head_in_order;
    wire head_drop = head_valid & (head_bad | (~head_held & ~head_in_order));

    // the engine's read of a bank goes first
    assign tap_write_enable = {3{head_wanted}} & head_bank & ~tap_read_enable;

    wire head_write = |tap_write_enable;
    wire head_complete = head_write & (head_word == 4'd15);
    assign head_pop = head_write | head_drop;

    wire [3:0] head_count_next = head_write ? (head_word + 4'd1) : 4'd0;

    // ---------------------------------------------------------------- channel state
    genvar state_index;

    generate
        for (state_index = 0; state_index < CHANNELS; state_index = state_index + 1) begin : channel_state
            wire head_here = head_select[state_index];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_word[4*state_index +: 4] <= 4'd0;
                    exponents[5*state_index +: 5] <= 5'd0;
                    pending[state_index]          <= 1'b0;
                end else begin
                    if (head_pop & head_here) begin
                        next_word[4*state_index +: 4] <= head_count_next;
                    end
                    if (head_complete & head_here) begin
                        exponents[5*state_index +: 5] <= head_exponent;
                    end
                    pending[state_index] <= enable[state_index]
                                          & ((pending[state_index] & ~start_select[state_index])
                                          |  (head_complete & head_here));
                end
            end
        end
    endgenerate

    // ---------------------------------------------------------------- sticky errors
    reg order_clear_seen;
    reg channel_clear_seen;

    // The clear is a level of one AXI cycle, two core cycles. Only its first
    // core cycle clears, so an error in the second one is kept.
    wire order_clear_edge = order_error_clear & ~order_clear_seen;
    wire channel_clear_edge = channel_error_clear & ~channel_clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_clear_seen   <= 1'b0;
            channel_clear_seen <= 1'b0;
        end else begin
            order_clear_seen   <= order_error_clear;
            channel_clear_seen <= channel_error_clear;
        end
    end

    // read in the AXI domain, so reset synchronously
    always @(posedge clk) begin
        if (!rst_n) begin
            order_error   <= 1'b0;
            channel_error <= 1'b0;
        end else begin
            order_error   <= (head_drop & ~head_bad) | (order_error & ~order_clear_edge);
            channel_error <= (head_drop & head_bad) | (channel_error & ~channel_clear_edge);
        end
    end

endmodule
