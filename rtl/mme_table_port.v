// ============================================================================
// mme_table_port.v : core-side kernel and Gram table access
// ============================================================================

module mme_table_port (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          table_request,
    input  wire          table_write,
    input  wire [1:0]    table_select,
    input  wire [7:0]    table_address,
    input  wire          table_half,
    input  wire [31:0]   table_write_data,
    input  wire [3:0]    table_write_strobe,
    output reg           table_acknowledge,
    output reg           table_ok,
    output reg  [63:0]   table_read_data,

    input  wire          idle,
    input  wire          run,

    output reg  [1:0]    kernel_enable,
    output wire          kernel_write,
    output wire [7:0]    kernel_address,
    output wire [63:0]   kernel_write_data,
    output wire [63:0]   kernel_write_mask,
    input  wire [127:0]  kernel_read_data,

    output reg           gram_enable,
    output wire          gram_write,
    output wire [7:0]    gram_address,
    output wire [47:0]   gram_write_data,
    output wire [47:0]   gram_write_mask,
    input  wire [47:0]   gram_read_data
);

    localparam [1:0] STATE_IDLE        = 2'd0;
    localparam [1:0] STATE_ACCESS      = 2'd1;
    localparam [1:0] STATE_CAPTURE     = 2'd2;
    localparam [1:0] STATE_ACKNOWLEDGE = 2'd3;

    reg  [1:0]  state;
    reg         access_write;
    reg  [7:0]  access_address;
    reg         access_half;
    reg  [31:0] access_data;
    reg  [3:0]  access_strobe;
    reg  [2:0]  access_table;

    // ---------------------------------------------------------------- request
    // The core only touches a table while the engine is idle with RUN clear.
    // RUN cannot change during the access, because the AXI side handles one
    // transaction at a time. Table 3 is refused on the AXI side.
    wire request_new = (state == STATE_IDLE) & table_request & ~table_acknowledge;
    wire permitted = idle & ~run;
    wire [2:0] select_table = (3'b001 << table_select);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            kernel_enable <= 2'b00;
            gram_enable   <= 1'b0;
            access_write  <= 1'b0;
            access_table  <= 3'b000;
        end else begin
            kernel_enable <= 2'b00;
            gram_enable   <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (request_new && permitted) begin
                        kernel_enable <= select_table[1:0];
                        gram_enable   <= select_table[2];
                        access_write  <= table_write;
                        access_table  <= select_table;
                        state         <= STATE_ACCESS;
                    end else if (request_new) begin
                        state <= STATE_ACKNOWLEDGE;
                    end
                end
                STATE_ACCESS: begin
                    state <= access_write ? STATE_ACKNOWLEDGE : STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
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

    always @(posedge clk) begin
        if (request_new) begin
            access_address <= table_address;
            access_half    <= table_half;
            access_data    <= table_write_data;
            access_strobe  <= table_write_strobe;
        end
    end

    // ---------------------------------------------------------------- memory ports
    wire [31:0] strobe_bits = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                               {8{access_strobe[1]}}, {8{access_strobe[0]}}};

    assign kernel_write      = access_write;
    assign kernel_address    = access_address;
    assign kernel_write_data = {access_data, access_data};
    assign kernel_write_mask = access_half ? {strobe_bits, 32'd0} : {32'd0, strobe_bits};

    // the upper half of a Gram word is 16 bits wide
    assign gram_write      = access_write;
    assign gram_address    = access_address;
    assign gram_write_data = {access_data[15:0], access_data};
    assign gram_write_mask = access_half ? {strobe_bits[15:0], 32'd0} : {16'd0, strobe_bits};

    // ---------------------------------------------------------------- read capture
    // One AND-OR level ahead of the capture register, because the macro
    // output arrives late in the cycle.
    wire [63:0] selected_read_data = ({64{access_table[0]}} & kernel_read_data[63:0])
                                   | ({64{access_table[1]}} & kernel_read_data[127:64])
                                   | ({64{access_table[2]}} & {16'd0, gram_read_data});

    always @(posedge clk) begin
        if (state == STATE_CAPTURE) begin
            table_read_data <= selected_read_data;
        end
    end

    // ---------------------------------------------------------------- acknowledge
    // A write is acknowledged at the edge that writes the macro, never before.
    // The acknowledgement has no reset, because it follows the request, which
    // the AXI side withdraws once it sees the core reset.
    wire access_done = ((state == STATE_ACCESS) & access_write) | (state == STATE_CAPTURE);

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
