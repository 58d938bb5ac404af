// ============================================================================
// mme_regfile.v : AXI4-Lite slave, registers and table requests
// ============================================================================

module mme_regfile #(
    parameter LANES = 2
) (
    input  wire         s_axi_aclk,
    input  wire         s_axi_aresetn,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output reg          s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output reg          s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output reg          s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,

    output reg          run,
    output reg  [47:0]  enable,
    output reg  [47:0]  kernel_select,

    output reg          table_request,
    output wire         table_write,
    output reg  [1:0]   table_select,
    output reg  [7:0]   table_address,
    output wire         table_half,
    output wire [31:0]  table_write_data,
    output wire [3:0]   table_write_strobe,
    input  wire         table_acknowledge,
    input  wire         table_ok,
    input  wire [63:0]  table_read_data,

    input  wire         idle,
    input  wire         core_reset_n,
    input  wire         order_error,
    input  wire         channel_error,
    output reg          order_error_clear,
    output reg          channel_error_clear
);

    // register word index, byte offset bits 11:2
    localparam [9:0] INDEX_CTRL          = 10'h000;
    localparam [9:0] INDEX_STATUS        = 10'h001;
    localparam [9:0] INDEX_ENABLE_LO     = 10'h002;
    localparam [9:0] INDEX_ENABLE_HI     = 10'h003;
    localparam [9:0] INDEX_KERNEL_LO     = 10'h004;
    localparam [9:0] INDEX_KERNEL_HI     = 10'h005;
    localparam [9:0] INDEX_TABLE_ADDR    = 10'h008;
    localparam [9:0] INDEX_TABLE_DATA_LO = 10'h009;
    localparam [9:0] INDEX_TABLE_DATA_HI = 10'h00A;
    localparam [9:0] INDEX_ID            = 10'h00C;

    localparam [31:0] ID_VALUE = 32'h4D4D4500 | LANES;

    localparam [2:0] STATE_IDLE         = 3'd0;
    localparam [2:0] STATE_WRITE_ACCEPT = 3'd1;
    localparam [2:0] STATE_READ_ACCEPT  = 3'd2;
    localparam [2:0] STATE_EXECUTE      = 3'd3;
    localparam [2:0] STATE_TABLE_START  = 3'd4;
    localparam [2:0] STATE_TABLE_WAIT   = 3'd5;
    localparam [2:0] STATE_RESPONSE     = 3'd6;

    function [31:0] merge_bytes;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer byte_index;
        begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                merge_bytes[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8]
                                                                    : old_value[8*byte_index +: 8];
            end
        end
    endfunction

    // ---------------------------------------------------------------- core reset synchronizer
    reg core_reset_meta_n;
    reg core_reset_seen_n;

    always @(posedge s_axi_aclk or negedge s_axi_aresetn) begin
        if (!s_axi_aresetn) begin
            core_reset_meta_n <= 1'b0;
            core_reset_seen_n <= 1'b0;
        end else begin
            core_reset_meta_n <= core_reset_n;
            core_reset_seen_n <= core_reset_meta_n;
        end
    end

    wire core_in_reset = ~core_reset_seen_n;

    // ---------------------------------------------------------------- transaction capture
    reg  [2:0]  state;
    reg         ready_armed;
    reg         transaction_write;
    reg  [9:0]  transaction_index;
    reg  [31:0] transaction_data;
    reg  [3:0]  transaction_strobe;

    wire write_offered = s_axi_awvalid & s_axi_wvalid;
    wire response_done = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
    wire slave_free = ready_armed & ((state == STATE_IDLE) | ((state == STATE_RESPONSE) & response_done));
    wire take_write = slave_free & write_offered;
    wire take_read = slave_free & ~write_offered & s_axi_arvalid;

    always @(posedge s_axi_aclk) begin
        if ((state == STATE_WRITE_ACCEPT) & write_offered) begin
            transaction_write  <= 1'b1;
            transaction_index  <= s_axi_awaddr[11:2];
            transaction_data   <= s_axi_wdata;
            transaction_strobe <= s_axi_wstrb;
        end
        if ((state == STATE_READ_ACCEPT) & s_axi_arvalid) begin
            transaction_write  <= 1'b0;
            transaction_index  <= s_axi_araddr[11:2];
        end
    end

    assign table_write = transaction_write;
    assign table_half = (transaction_index == INDEX_TABLE_DATA_HI);
    assign table_write_data = transaction_data;
    assign table_write_strobe = transaction_strobe;

    // ---------------------------------------------------------------- decode
    wire table_access = (transaction_index == INDEX_TABLE_DATA_LO)
                      | (transaction_index == INDEX_TABLE_DATA_HI);
    wire table_refused = (table_select == 2'd3);

    reg        mapped;
    reg [31:0] register_value;

    always @* begin
        mapped = 1'b1;
        register_value = 32'd0;
        case (transaction_index)
            INDEX_CTRL:       register_value = {31'd0, run};
            INDEX_STATUS:     register_value = {22'd0, channel_error, order_error, 6'd0, core_in_reset, idle};
            INDEX_ENABLE_LO:  register_value = enable[31:0];
            INDEX_ENABLE_HI:  register_value = {16'd0, enable[47:32]};
            INDEX_KERNEL_LO:  register_value = kernel_select[31:0];
            INDEX_KERNEL_HI:  register_value = {16'd0, kernel_select[47:32]};
            INDEX_TABLE_ADDR: register_value = {22'd0, table_select, table_address};
            INDEX_ID:         register_value = ID_VALUE;
            default:          mapped = 1'b0;
        endcase
    end

    // ---------------------------------------------------------------- transaction end
    reg        finish;
    reg        finish_error;
    reg [31:0] finish_data;

    wire [31:0] table_half_data = table_half ? table_read_data[63:32] : table_read_data[31:0];

    always @* begin
        finish       = 1'b0;
        finish_error = 1'b0;
        finish_data  = 32'd0;
        case (state)
            STATE_EXECUTE: begin
                if (!table_access) begin
                    finish       = 1'b1;
                    finish_error = ~mapped;
                    finish_data  = register_value;
                end else if (table_refused) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end
            end
            STATE_TABLE_START: begin
                finish       = core_in_reset;
                finish_error = 1'b1;
            end
            STATE_TABLE_WAIT: begin
                if (core_in_reset) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (table_acknowledge) begin
                    finish       = 1'b1;
                    finish_error = ~table_ok;
                    finish_data  = table_ok ? table_half_data : 32'd0;
                end
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    wire table_done_ok = (state == STATE_TABLE_WAIT) & ~core_in_reset & table_acknowledge & table_ok;

    // ---------------------------------------------------------------- slave state
    // The responses are OKAY (0) or SLVERR (2), so bit 0 is always low.
    reg write_error;
    reg read_error;

    assign s_axi_bresp = {write_error, 1'b0};
    assign s_axi_rresp = {read_error, 1'b0};

    always @(posedge s_axi_aclk or negedge s_axi_aresetn) begin
        if (!s_axi_aresetn) begin
            state         <= STATE_IDLE;
            ready_armed   <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            write_error   <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            read_error    <= 1'b0;
            s_axi_rdata   <= 32'd0;
        end else begin
            ready_armed <= 1'b1;

            if (response_done) begin
                s_axi_bvalid <= 1'b0;
                s_axi_rvalid <= 1'b0;
            end

            case (state)
                STATE_IDLE, STATE_RESPONSE: begin
                    if (take_write) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                        state         <= STATE_WRITE_ACCEPT;
                    end else if (take_read) begin
                        s_axi_arready <= 1'b1;
                        state         <= STATE_READ_ACCEPT;
                    end else if (slave_free) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_WRITE_ACCEPT: begin
                    if (write_offered) begin
                        s_axi_awready <= 1'b0;
                        s_axi_wready  <= 1'b0;
                        state         <= STATE_EXECUTE;
                    end
                end
                STATE_READ_ACCEPT: begin
                    if (s_axi_arvalid) begin
                        s_axi_arready <= 1'b0;
                        state         <= STATE_EXECUTE;
                    end
                end
                STATE_EXECUTE: begin
                    if (!finish) begin
                        state <= STATE_TABLE_START;
                    end
                end
                STATE_TABLE_START: begin
                    if (!core_in_reset && !table_acknowledge) begin
                        state <= STATE_TABLE_WAIT;
                    end
                end
                default: ;
            endcase

            if (finish) begin
                state <= STATE_RESPONSE;
                if (transaction_write) begin
                    s_axi_bvalid <= 1'b1;
                    write_error  <= finish_error;
                end else begin
                    s_axi_rvalid <= 1'b1;
                    read_error   <= finish_error;
                    s_axi_rdata  <= finish_data;
                end
            end
        end
    end

    // ---------------------------------------------------------------- registers
    // Every register here is read in the core domain, so each takes the AXI
    // reset synchronously and changes only on s_axi_aclk edges.
    wire register_write = (state == STATE_EXECUTE) & transaction_write;
    wire [31:0] write_merged = merge_bytes(register_value, transaction_data, transaction_strobe);
    wire status_write = register_write & (transaction_index == INDEX_STATUS) & transaction_strobe[1];

    always @(posedge s_axi_aclk) begin
        if (!s_axi_aresetn) begin
            run                 <= 1'b0;
            enable              <= 48'd0;
            kernel_select       <= 48'd0;
            table_select        <= 2'd0;
            table_address       <= 8'd0;
            table_request       <= 1'b0;
            order_error_clear   <= 1'b0;
            channel_error_clear <= 1'b0;
        end else begin
            if (register_write) begin
                case (transaction_index)
                    INDEX_CTRL:       run                           <= write_merged[0];
                    INDEX_ENABLE_LO:  enable[31:0]                  <= write_merged;
                    INDEX_ENABLE_HI:  enable[47:32]                 <= write_merged[15:0];
                    INDEX_KERNEL_LO:  kernel_select[31:0]           <= write_merged;
                    INDEX_KERNEL_HI:  kernel_select[47:32]          <= write_merged[15:0];
                    INDEX_TABLE_ADDR: {table_select, table_address} <= write_merged[9:0];
                    default:          ;
                endcase
            end

            if (table_done_ok && table_half) begin
                table_address <= table_address + 8'd1;
            end

            // a stale acknowledgement must fall before the next request
            table_request <= ((state == STATE_TABLE_START) | (state == STATE_TABLE_WAIT))
                           & ~core_in_reset & ~table_acknowledge;

            order_error_clear   <= status_write & transaction_data[8];
            channel_error_clear <= status_write & transaction_data[9];
        end
    end

endmodule
