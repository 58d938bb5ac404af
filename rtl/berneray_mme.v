// ============================================================================
// berneray_mme.v : two-path multipath estimator, top level
// ============================================================================

module berneray_mme #(
    parameter LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [63:0]  vec_data,
    input  wire [5:0]   vec_channel,
    input  wire [3:0]   vec_word,
    input  wire [4:0]   vec_exponent,
    input  wire         vec_valid,
    output wire         vec_ready,

    output wire [79:0]  res_data,
    output wire         res_valid,
    input  wire         res_ready,

    input  wire         s_axi_aclk,
    input  wire         s_axi_aresetn,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_rst_n;
    wire axi_rst_n;

    mme_reset_sync u_reset_core (
        .clk            (clk),
        .reset_n        (rst_n),
        .test_mode      (test_mode),
        .synced_reset_n (core_rst_n)
    );

    mme_reset_sync u_reset_axi (
        .clk            (s_axi_aclk),
        .reset_n        (s_axi_aresetn),
        .test_mode      (test_mode),
        .synced_reset_n (axi_rst_n)
    );

    // the chains are stitched in the flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Register file and table port
    // ------------------------------------------------------------------------
    wire         run;
    wire [47:0]  enable;
    wire [47:0]  kernel_select;
    wire         idle;
    reg          idle_status;

    wire         table_request;
    wire         table_write;
    wire [1:0]   table_select;
    wire [7:0]   table_address;
    wire         table_half;
    wire [31:0]  table_write_data;
    wire [3:0]   table_write_strobe;
    wire         table_acknowledge;
    wire         table_ok;
    wire [63:0]  table_read_data;

    wire         order_error;
    wire         channel_error;
    wire         order_error_clear;
    wire         channel_error_clear;

    mme_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .s_axi_aclk          (s_axi_aclk),
        .s_axi_aresetn       (axi_rst_n),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .run                 (run),
        .enable              (enable),
        .kernel_select       (kernel_select),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_select        (table_select),
        .table_address       (table_address),
        .table_half          (table_half),
        .table_write_data    (table_write_data),
        .table_write_strobe  (table_write_strobe),
        .table_acknowledge   (table_acknowledge),
        .table_ok            (table_ok),
        .table_read_data     (table_read_data),
        .idle                (idle_status),
        .core_reset_n        (core_rst_n),
        .order_error         (order_error),
        .channel_error       (channel_error),
        .order_error_clear   (order_error_clear),
        .channel_error_clear (channel_error_clear)
    );

    wire [1:0]          table_kernel_enable;
    wire [1:0]          table_kernel_write;
    wire [15:0]         table_kernel_address;
    wire [127:0]        table_kernel_data;
    wire [127:0]        table_kernel_mask;
    wire [LANES-1:0]    table_gram_enable;
    wire [LANES-1:0]    table_gram_write;
    wire [8*LANES-1:0]  table_gram_address;
    wire [48*LANES-1:0] table_gram_data;
    wire [48*LANES-1:0] table_gram_mask;
    wire [127:0]        kernel_read_data;
    wire [48*LANES-1:0] gram_read_data;

    mme_table_port #(
        .LANES (LANES)
    ) u_table_port (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_enable        (scan_en),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_address      (table_address),
        .table_half         (table_half),
        .table_write_data   (table_write_data),
        .table_write_strobe (table_write_strobe),
        .table_acknowledge  (table_acknowledge),
        .table_ok           (table_ok),
        .table_read_data    (table_read_data),
        .idle               (idle),
        .run                (run),
        .kernel_enable      (table_kernel_enable),
        .kernel_write       (table_kernel_write),
        .kernel_address     (table_kernel_address),
        .kernel_write_data  (table_kernel_data),
        .kernel_write_mask  (table_kernel_mask),
        .kernel_read_data   (kernel_read_data),
        .gram_enable        (table_gram_enable),
        .gram_write         (table_gram_write),
        .gram_address       (table_gram_address),
        .gram_write_data    (table_gram_data),
        .gram_write_mask    (table_gram_mask),
        .gram_read_data     (gram_read_data[47:0])
    );

    // ------------------------------------------------------------------------
    // Vector input
    // ------------------------------------------------------------------------
    wire         start;
    wire [5:0]   start_channel;
    wire         reading;
    wire [5:0]   reading_channel;
    wire [2:0]   tap_read_enable;
    wire [23:0]  tap_read_address;
    wire [191:0] tap_read_data;
    wire [2:0]   tap_write_enable;
    wire [23:0]  tap_write_address;
    wire [191:0] tap_write_data;
    wire [47:0]  pending;
    wire [239:0] exponents;
    wire         vector_busy;

    mme_vector_input u_vector_input (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_enable         (scan_en),
        .vec_data            (vec_data),
        .vec_channel         (vec_channel),
        .vec_word            (vec_word),
        .vec_exponent        (vec_exponent),
        .vec_valid           (vec_valid),
        .vec_ready           (vec_ready),
        .enable              (enable),
        .start               (start),
        .start_channel       (start_channel),
        .reading             (reading),
        .reading_channel     (reading_channel),
        .tap_read_enable     (tap_read_enable),
        .tap_write_enable    (tap_write_enable),
        .tap_write_address   (tap_write_address),
        .tap_write_data      (tap_write_data),
        .pending             (pending),
        .exponents           (exponents),
        .order_error_clear   (order_error_clear),
        .channel_error_clear (channel_error_clear),
        .order_error         (order_error),
        .channel_error       (channel_error),
        .busy                (vector_busy)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------
    wire                stall;
    wire                engine_idle;
    wire [1:0]          kernel_read_enable;
    wire [15:0]         kernel_read_address;
    wire [LANES-1:0]    gram_read_enable;
    wire [8*LANES-1:0]  gram_read_address;

    wire                winner_valid;
    wire [5:0]          winner_channel;
    wire [5:0]          winner_direct;
    wire [5:0]          winner_reflected;
    wire [23:0]         winner_direct_y;
    wire [23:0]         winner_reflected_y;
    wire [47:0]         winner_gram;
    wire [41:0]         winner_cost;
    wire [40:0]         winner_energy;

    mme_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_enable         (scan_en),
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
        .idle                (engine_idle),
        .tap_read_enable     (tap_read_enable),
        .tap_read_address    (tap_read_address),
        .tap_read_data       (tap_read_data),
        .kernel_read_enable  (kernel_read_enable),
        .kernel_read_address (kernel_read_address),
        .kernel_read_data    (kernel_read_data),
        .gram_read_enable    (gram_read_enable),
        .gram_read_address   (gram_read_address),
        .gram_read_data      (gram_read_data),
        .winner_valid        (winner_valid),
        .winner_channel      (winner_channel),
        .winner_direct       (winner_direct),
        .winner_reflected    (winner_reflected),
        .winner_direct_y     (winner_direct_y),
        .winner_reflected_y  (winner_reflected_y),
        .winner_gram         (winner_gram),
        .winner_cost         (winner_cost),
        .winner_energy       (winner_energy)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    // Tap banks: the engine's read goes first, and the vector input writes a
    // bank only in a cycle in which the engine does not read it.
    wire [63:0] all_ones = {64{1'b1}};

    mme_sram_256x64 u_tap_bank_0 (
        .clk        (clk),
        .enable     (tap_read_enable[0] | tap_write_enable[0]),
        .write      (tap_write_enable[0]),
        .address    (tap_write_enable[0] ? tap_write_address[7:0] : tap_read_address[7:0]),
        .write_data (tap_write_data[63:0]),
        .write_mask (all_ones),
        .read_data  (tap_read_data[63:0])
    );

    mme_sram_256x64 u_tap_bank_1 (
        .clk        (clk),
        .enable     (tap_read_enable[1] | tap_write_enable[1]),
        .write      (tap_write_enable[1]),
        .address    (tap_write_enable[1] ? tap_write_address[15:8] : tap_read_address[15:8]),
        .write_data (tap_write_data[127:64]),
        .write_mask (all_ones),
        .read_data  (tap_read_data[127:64])
    );

    mme_sram_256x64 u_tap_bank_2 (
        .clk        (clk),
        .enable     (tap_read_enable[2] | tap_write_enable[2]),
        .write      (tap_write_enable[2]),
        .address    (tap_write_enable[2] ? tap_write_address[23:16] : tap_read_address[23:16]),
        .write_data (tap_write_data[191:128]),
        .write_mask (all_ones),
        .read_data  (tap_read_data[191:128])
    );

    // Kernel and Gram memories: table access runs only while the engine is
    // idle with RUN clear, so it never meets an engine read.
    mme_sram_256x64 u_kernel_bpsk (
        .clk        (clk),
        .enable     (kernel_read_enable[0] | table_kernel_enable[0]),
        .write      (table_kernel_enable[0] & table_kernel_write[0]),
        .address    (table_kernel_enable[0] ? table_kernel_address[7:0] : kernel_read_address[7:0]),
        .write_data (table_kernel_data[63:0]),
        .write_mask (table_kernel_mask[63:0]),
        .read_data  (kernel_read_data[63:0])
    );

    mme_sram_256x64 u_kernel_boc (
        .clk        (clk),
        .enable     (kernel_read_enable[1] | table_kernel_enable[1]),
        .write      (table_kernel_enable[1] & table_kernel_write[1]),
        .address    (table_kernel_enable[1] ? table_kernel_address[15:8] : kernel_read_address[15:8]),
        .write_data (table_kernel_data[127:64]),
        .write_mask (table_kernel_mask[127:64]),
        .read_data  (kernel_read_data[127:64])
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gram_lane
            mme_sram_256x48 u_gram (
                .clk        (clk),
                .enable     (gram_read_enable[lane] | table_gram_enable[lane]),
                .write      (table_gram_enable[lane] & table_gram_write[lane]),
                .address    (table_gram_enable[lane] ? table_gram_address[8*lane +: 8] : gram_read_address[8*lane +: 8]),
                .write_data (table_gram_data[48*lane +: 48]),
                .write_mask (table_gram_mask[48*lane +: 48]),
                .read_data  (gram_read_data[48*lane +: 48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Solver, CORDIC and result
    // ------------------------------------------------------------------------
    wire         amplitude_valid;
    wire [28:0]  direct_real;
    wire [28:0]  direct_imaginary;
    wire [28:0]  reflected_real;
    wire [28:0]  reflected_imaginary;
    wire [5:0]   result_channel;
    wire [5:0]   result_direct;
    wire [5:0]   result_reflected;
    wire [13:0]  result_residual;
    wire         solver_busy;

    mme_solver u_solver (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_enable         (scan_en),
        .stall               (stall),
        .winner_valid        (winner_valid),
        .winner_channel      (winner_channel),
        .winner_direct       (winner_direct),
        .winner_reflected    (winner_reflected),
        .winner_direct_y     (winner_direct_y),
        .winner_reflected_y  (winner_reflected_y),
        .winner_gram         (winner_gram),
        .winner_cost         (winner_cost),
        .winner_energy       (winner_energy),
        .amplitude_valid     (amplitude_valid),
        .direct_real         (direct_real),
        .direct_imaginary    (direct_imaginary),
        .reflected_real      (reflected_real),
        .reflected_imaginary (reflected_imaginary),
        .channel             (result_channel),
        .direct_delay        (result_direct),
        .reflected_delay     (result_reflected),
        .residual            (result_residual),
        .busy                (solver_busy)
    );

    wire         direct_done;
    wire         reflected_done;
    wire [11:0]  direct_magnitude;
    wire [11:0]  reflected_magnitude;
    wire [11:0]  direct_phase;
    wire [11:0]  reflected_phase;
    wire         direct_busy;
    wire         reflected_busy;

    mme_cordic u_cordic_direct (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_enable    (scan_en),
        .stall          (stall),
        .start          (amplitude_valid),
        .real_part      (direct_real),
        .imaginary_part (direct_imaginary),
        .done           (direct_done),
        .magnitude      (direct_magnitude),
        .phase          (direct_phase),
        .busy           (direct_busy)
    );

    mme_cordic u_cordic_reflected (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_enable    (scan_en),
        .stall          (stall),
        .start          (amplitude_valid),
        .real_part      (reflected_real),
        .imaginary_part (reflected_imaginary),
        .done           (reflected_done),
        .magnitude      (reflected_magnitude),
        .phase          (reflected_phase),
        .busy           (reflected_busy)
    );

    wire         result_valid;
    wire [79:0]  result_data;

    mme_result_assembly u_result_assembly (
        .direct_done         (direct_done),
        .reflected_done      (reflected_done),
        .channel             (result_channel),
        .direct_delay        (result_direct),
        .reflected_delay     (result_reflected),
        .direct_magnitude    (direct_magnitude),
        .reflected_magnitude (reflected_magnitude),
        .direct_phase        (direct_phase),
        .reflected_phase     (reflected_phase),
        .residual            (result_residual),
        .result_valid        (result_valid),
        .result_data         (result_data)
    );

    wire result_busy;

    mme_result_buffer u_result_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .result_valid (result_valid),
        .result_data  (result_data),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .stall        (stall),
        .busy         (result_busy)
    );

    // no channel being read or in the tail
    assign idle = engine_idle & ~solver_busy & ~direct_busy & ~reflected_busy;

    // STATUS.IDLE is read in the AXI domain, so it comes from a register
    // that resets synchronously and changes only on clk edges.
    always @(posedge clk) begin
        if (!core_rst_n)
            idle_status <= 1'b1;
        else
            idle_status <= idle;
    end

endmodule
