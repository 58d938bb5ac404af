// ============================================================================
// mme_table_port.v : core-side kernel and Gram table access
// ============================================================================

module mme_table_port #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_enable,

    input  wire                table_request,
    input  wire                table_write,
    input  wire [1:0]          table_select,
    input  wire [7:0]          table_address,
    input  wire                table_half,
    input  wire [31:0]         table_write_data,
    input  wire [3:0]          table_write_strobe,
    output reg                 table_acknowledge,
    output reg                 table_ok,
    output reg  [63:0]         table_read_data,

    input  wire                idle,
    input  wire                run,

    output wire [1:0]          kernel_enable,
    output wire [1:0]          kernel_write,
    output wire [15:0]         kernel_address,
    output wire [127:0]        kernel_write_data,
    output wire [127:0]        kernel_write_mask,
    input  wire [127:0]        kernel_read_data,

    output wire [LANES-1:0]    gram_enable,
    output wire [LANES-1:0]    gram_write,
    output wire [8*LANES-1:0]  gram_address,
    output wire [48*LANES-1:0] gram_write_data,
    output wire [48*LANES-1:0] gram_write_mask,
    input  wire [47:0]         gram_read_data
);

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_ACCESS      = 3'd1;
    localparam [2:0] STATE_CAPTURE     = 3'd2;
    localparam [2:0] STATE_SELECT      = 3'd3;
    localparam [2:0] STATE_ACKNOWLEDGE = 3'd4;

    reg  [2:0]  state;
    reg         access_write;
    reg  [2:0]  access_table;

    // ---------------------------------------------------------------- request
    // The core only touches a table while the engine is idle with RUN clear.
    // RUN cannot change during the access, because the AXI side handles one
    // transaction at a time. Table 3 is refused on the AXI side.
    wire request_new = (state == STATE_IDLE) & table_request & ~table_acknowledge;
    wire permitted = idle & ~run;
    wire access_start = request_new & permitted;
    wire [2:0] select_table = (3'b001 << table_select);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            access_write <= 1'b0;
            access_table <= 3'b000;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (access_start) begin
                        access_write <= table_write;
                        access_table <= select_table;
                        state        <= STATE_ACCESS;
                    end else if (request_new) begin
                        state <= STATE_ACKNOWLEDGE;
                    end
                end
                STATE_ACCESS: begin
                    state <= access_write ? STATE_ACKNOWLEDGE : STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    state <= STATE_SELECT;
                end
                STATE_SELECT: begin
                    state <= STATE_ACKNOWLEDGE;
                end
                default: begin
                    if (!table_request) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ---------------------------------------------------------------- memory ports
    wire [31:0] strobe_bits = {{8{table_write_strobe[3]}}, {8{table_write_strobe[2]}},
                               {8{table_write_strobe[1]}}, {8{table_write_strobe[0]}}};

    wire [63:0] kernel_data_next = {table_write_data, table_write_data};
    wire [63:0] kernel_mask_next = table_half ? {strobe_bits, 32'd0} : {32'd0, strobe_bits};

    // the upper half of a Gram word is 16 bits wide
    wire [47:0] gram_data_next = {table_write_data[15:0], table_write_data};
    wire [47:0] gram_mask_next = table_half ? {strobe_bits[15:0], 32'd0} : {16'd0, strobe_bits};

    wire capture_state = (state == STATE_CAPTURE);

    wire [127:0] kernel_captured;

    genvar kernel;
    genvar lane;
    genvar mask_bit;

    // Every table memory has its own registers at its pins, one for each pin
    // it drives, and captures its own read data. The keep attribute stops
    // synthesis from merging registers that load the same value, such as the
    // two halves of a kernel word or the Gram copies of the lanes. Address,
    // data and mask load in every cycle, because the AXI side holds them
    // while it requests, and the macro takes them one cycle after the
    // request is seen.
    generate
        for (kernel = 0; kernel < 2; kernel = kernel + 1) begin : kernel_port
            reg        enable;
            reg        write;
            reg [7:0]  address;
            reg [63:0] write_data;
            reg [63:0] capture;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    write  <= 1'b0;
                end else begin
                    enable <= access_start & select_table[kernel];
                    write  <= table_write;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                address    <= table_address;
                write_data <= kernel_data_next;
            end

            // One register a bit, because synthesis shortens a register whose
            // top bits repeat the bit below, keep or not.
            for (mask_bit = 0; mask_bit < 64; mask_bit = mask_bit + 1) begin : write_mask
                reg value;

                (* keep *)
                always @(posedge clk) begin
                    value <= kernel_mask_next[mask_bit];
                end

                assign kernel_write_mask[64*kernel + mask_bit] = value;
            end

            wire capture_clk;

            mme_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture_state & access_table[kernel]),
                .scan_enable (scan_enable),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                capture <= kernel_read_data[64*kernel +: 64];
            end

            assign kernel_enable[kernel]              = enable;
            assign kernel_write[kernel]               = write;
            assign kernel_address[8*kernel +: 8]      = address;
            assign kernel_write_data[64*kernel +: 64] = write_data;
            assign kernel_captured[64*kernel +: 64]   = capture;
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : gram_port
            reg        enable;
            reg        write;
            reg [7:0]  address;
            reg [47:0] write_data;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    write  <= 1'b0;
                end else begin
                    enable <= access_start & select_table[2];
                    write  <= table_write;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                address    <= table_address;
                write_data <= gram_data_next;
            end

            for (mask_bit = 0; mask_bit < 48; mask_bit = mask_bit + 1) begin : write_mask
                reg value;

                (* keep *)
                always @(posedge clk) begin
                    value <= gram_mask_next[mask_bit];
                end

                assign gram_write_mask[48*lane + mask_bit] = value;
            end

            assign gram_enable[lane]              = enable;
            assign gram_write[lane]               = write;
            assign gram_address[8*lane +: 8]      = address;
            assign gram_write_data[48*lane +: 48] = write_data;
        end
    endgenerate

    // every lane holds the same Gram table, so lane 0 alone is read back
    wire gram_capture_clk;

    mme_clock_gate u_gram_capture_gate (
        .clk         (clk),
        .enable      (capture_state & access_table[2]),
        .scan_enable (scan_enable),
        .gated_clk   (gram_capture_clk)
    );

    reg [47:0] gram_capture;

    always @(posedge gram_capture_clk) begin
        gram_capture <= gram_read_data;
    end

    // ---------------------------------------------------------------- read select
    // The capture registers and the table choice hold between table reads,
    // so the selected word loads in every cycle and is ready with the
    // acknowledgement at the end of the select state.
    wire [63:0] selected_read_data = ({64{access_table[0]}} & kernel_captured[63:0])
                                   | ({64{access_table[1]}} & kernel_captured[127:64])
                                   | ({64{access_table[2]}} & {16'd0, gram_capture});

    always @(posedge clk) begin
        table_read_data <= selected_read_data;
    end

    // ---------------------------------------------------------------- acknowledge
    // A write is acknowledged at the edge that writes the macro, never before.
    // The acknowledgement has no reset, because it follows the request, which
    // the AXI side withdraws once it sees the core reset.
    wire access_done = ((state == STATE_ACCESS) & access_write) | (state == STATE_SELECT);

    always @(posedge clk) begin
        if (access_done) begin
            table_acknowledge <= table_request;
            table_ok          <= 1'b1;
        end else if (request_new && !permitted) begin
            table_acknowledge <= 1'b1;
            table_ok          <= 1'b0;
        end else if (!table_request) begin
            table_acknowledge <= 1'b0;
        end
    end

endmodule
