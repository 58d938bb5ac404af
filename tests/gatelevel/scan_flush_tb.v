// ============================================================================
// scan_flush_tb.v : scan shift through all eight chains
// ============================================================================

`timescale 1ns / 10ps

module scan_flush_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam integer CHAINS      = 8;
    localparam integer SHIFT_MAX   = 1024;
    localparam integer EXTRA_BITS  = 64;
    localparam real    HALF_PERIOD = 20.0;

    // ------------------------------------------------------------------------
    // Chains from the netlist
    // ------------------------------------------------------------------------

    integer chain_length   [0:CHAINS-1];
    integer chain_latches  [0:CHAINS-1];
    integer chain_inverted [0:CHAINS-1];
    integer longest;
    integer shift_cycles;

    initial begin : chain_table
        integer chain;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_length[chain]   = 0;
            chain_latches[chain]  = 0;
            chain_inverted[chain] = 0;
        end
`include "chains.vh"
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg                clk;
    reg                s_axi_aclk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    // unused outputs
    wire               vec_ready;
    wire [79:0]        res_data;
    wire               res_valid;
    wire               s_axi_awready;
    wire               s_axi_wready;
    wire [1:0]         s_axi_bresp;
    wire               s_axi_bvalid;
    wire               s_axi_arready;
    wire [31:0]        s_axi_rdata;
    wire [1:0]         s_axi_rresp;
    wire               s_axi_rvalid;

    // Both resets stay high, as the shift constraints hold them. Test mode
    // takes each reset straight from its port, past the synchronizers.
    berneray_mme dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .vec_data      (64'd0),
        .vec_channel   (6'd0),
        .vec_word      (4'd0),
        .vec_exponent  (5'd0),
        .vec_valid     (1'b0),
        .vec_ready     (vec_ready),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (1'b0),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (1'b1),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // both ports at 40 ns in phase, from one process
    initial begin
        clk        = 1'b0;
        s_axi_aclk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            clk        = ~clk;
            s_axi_aclk = ~s_axi_aclk;
        end
    end

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // Bit k of a chain enters at rising edge k, starting at 1. Each stream
    // opens with 0011 and goes on at random.
    reg [SHIFT_MAX:1] pattern [0:CHAINS-1];

    initial begin : pattern_fill
        integer chain;
        integer bit_index;
        integer seed;
        seed = 20261223;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain] = {SHIFT_MAX{1'b0}};
            pattern[chain][3] = 1'b1;
            pattern[chain][4] = 1'b1;
            for (bit_index = 5; bit_index <= SHIFT_MAX; bit_index = bit_index + 1) begin
                pattern[chain][bit_index] = $random(seed);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Inputs change and outputs are read at each falling edge, so the read
    // after rising edge k sees bit k - length + 1 of the stream. Until then
    // the output must stay unknown, because every flop starts at X.
    integer errors         [0:CHAINS-1];
    integer first_known    [0:CHAINS-1];
    integer first_error    [0:CHAINS-1];
    reg     expected;
    reg     observed;
    integer edges;
    integer chain;
    integer failed;

    task compare_outputs;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];
                if (edges < chain_length[chain]) begin
                    expected = 1'bx;
                end else begin
                    expected = pattern[chain][edges - chain_length[chain] + 1] ^ chain_inverted[chain];
                end
                if (observed !== 1'bx && observed !== 1'bz && first_known[chain] < 0) begin
                    first_known[chain] = edges;
                end
                if (observed !== expected) begin
                    errors[chain] = errors[chain] + 1;
                    if (first_error[chain] < 0) begin
                        first_error[chain] = edges;
                    end
                end
            end
        end
    endtask

    task drive_inputs;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][edges + 1];
            end
        end
    endtask

    initial begin
        scan_in = {CHAINS{1'b0}};
        #1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain]      = 0;
            first_known[chain] = -1;
            first_error[chain] = -1;
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        shift_cycles = longest + EXTRA_BITS;
        if (longest == 0 || shift_cycles >= SHIFT_MAX) begin
            $fatal(1, "scan_flush_tb: no usable chain table (longest chain %0d)", longest);
        end

        // first rising edge at 20 ns
        edges = 0;
        compare_outputs;
        drive_inputs;
        while (edges < shift_cycles) begin
            @(negedge clk);
            edges = edges + 1;
            compare_outputs;
            drive_inputs;
        end

        // ------------------------------------------------------------ report
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] == 0 && first_known[chain] == chain_length[chain]) begin
                $display("chain %0d: length %0d, lockup latches %0d, first bit out after %0d edges, pass",
                         chain, chain_length[chain], chain_latches[chain], first_known[chain]);
            end else begin
                failed = failed + 1;
                $display("chain %0d: length %0d, lockup latches %0d, first known bit after %0d edges, %0d of %0d reads wrong from edge %0d, FAIL",
                         chain, chain_length[chain], chain_latches[chain], first_known[chain],
                         errors[chain], shift_cycles + 1, first_error[chain]);
            end
        end
        $display("scan_flush_tb: %0d shift cycles at 40 ns", shift_cycles);
        $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) begin
            $fatal(1, "scan_flush_tb: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
