// ============================================================================
// stall_freeze_tb.sv : pipeline freeze under random result ready
// ============================================================================

`timescale 1ns / 1ps

module stall_freeze_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int  CHANNELS      = 48;
    localparam int  CASES_MAX     = 256;
    localparam int  KERNEL_WORDS  = 188;
    localparam int  GRAM_WORDS    = 128;
    localparam real HALF_PERIOD   = 3.65;

    // run lengths and time-outs, in clk cycles
    localparam int  RESET_CYCLES  = 16;
    localparam int  ARM_CYCLES    = 6;
    localparam int  CHECK_START   = 12;
    localparam int  DRAIN_CYCLES  = 3000;
    localparam int  VECTOR_WAIT   = 20000;
    localparam int  RESULT_WAIT   = 20000;

    // in s_axi_aclk cycles
    localparam int  AXI_TIMEOUT   = 1000;

    // register map
    localparam logic [11:0] CTRL          = 12'h000;
    localparam logic [11:0] ENABLE_LO     = 12'h008;
    localparam logic [11:0] ENABLE_HI     = 12'h00C;
    localparam logic [11:0] KERNEL_LO     = 12'h010;
    localparam logic [11:0] KERNEL_HI     = 12'h014;
    localparam logic [11:0] TABLE_ADDR    = 12'h020;
    localparam logic [11:0] TABLE_DATA_LO = 12'h024;
    localparam logic [11:0] TABLE_DATA_HI = 12'h028;

    localparam int TABLE_BPSK = 0;
    localparam int TABLE_BOC  = 1;
    localparam int TABLE_GRAM = 2;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // s_axi_aclk rises with every second clk edge
    logic   clk        = 1'b0;
    logic   s_axi_aclk = 1'b0;
    longint cycle      = 0;

    initial begin
        forever begin
            #(HALF_PERIOD);
            clk        = 1'b1;
            s_axi_aclk = 1'b1;
            #(HALF_PERIOD);
            clk        = 1'b0;
            #(HALF_PERIOD);
            clk        = 1'b1;
            s_axi_aclk = 1'b0;
            #(HALF_PERIOD);
            clk        = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Inputs change at falling edges of clk, and outputs are read there.
    logic        rst_n         = 1'b1;
    logic        s_axi_aresetn = 1'b1;

    logic [63:0] vec_data      = '0;
    logic [5:0]  vec_channel   = '0;
    logic [3:0]  vec_word      = '0;
    logic [4:0]  vec_exponent  = '0;
    logic        vec_valid     = 1'b0;
    wire         vec_ready;

    wire  [79:0] res_data;
    wire         res_valid;
    logic        res_ready     = 1'b0;

    logic [11:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_wvalid  = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready  = 1'b0;
    logic [11:0] s_axi_araddr  = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready  = 1'b0;

    wire  [7:0]  scan_out;

    berneray_mme dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_data      (vec_data),
        .vec_channel   (vec_channel),
        .vec_word      (vec_word),
        .vec_exponent  (vec_exponent),
        .vec_valid     (vec_valid),
        .vec_ready     (vec_ready),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Stall and freeze check
    // ------------------------------------------------------------------------

    // The result buffer registers res_ready at every rising edge of clk. When
    // the edge that starts a cycle leaves that register low, the stall is in
    // force for the whole cycle, and the rising edge that ends the cycle
    // loads no pipeline register. The bench keeps its own copy of the
    // registered ready, marks each such edge as stalled, and the checker
    // compares every pipeline register at the falling edge after it with
    // its value at the falling edge before it.
    bit checking      = 1'b0;
    bit ready_copy    = 1'b0;
    bit stalled_edge  = 1'b0;

    always @(posedge clk) begin
        stalled_edge <= checking && !ready_copy;
        ready_copy   <= res_ready;
    end

    stall_freeze_check u_check (
        .clk     (clk),
        .sample  (checking),
        .stalled (stalled_edge),
        .cycle   (cycle)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [63:0] kernel_bpsk   [0:KERNEL_WORDS-1];
    logic [63:0] kernel_boc    [0:KERNEL_WORDS-1];
    logic [47:0] gram          [0:GRAM_WORDS-1];
    logic [31:0] case_groups   [0:15];
    logic [63:0] case_words    [0:16*CASES_MAX-1];
    logic [15:0] case_controls [0:CASES_MAX-1];
    logic [79:0] case_results  [0:CASES_MAX-1];

    string cases = "tests/cases";
    int    channels_sent = CHANNELS;
    int    workload_first;

    initial begin
        void'($value$plusargs("cases=%s", cases));
        $readmemh({cases, "/kernel_bpsk.hex"}, kernel_bpsk);
        $readmemh({cases, "/kernel_boc.hex"}, kernel_boc);
        $readmemh({cases, "/gram.hex"}, gram);
        $readmemh({cases, "/case_groups.hex"}, case_groups);
        $readmemh({cases, "/case_words.hex"}, case_words);
        $readmemh({cases, "/case_controls.hex"}, case_controls);
        $readmemh({cases, "/case_results.hex"}, case_results);

        // group 0 is the workload, one case for each channel in order
        workload_first = int'(case_groups[0][31:16]);
        if (int'(case_groups[0][15:0]) != CHANNELS)
            $fatal(1, "stall freeze: the workload group holds %0d cases, not %0d", case_groups[0][15:0], CHANNELS);
        for (int channel = 0; channel < CHANNELS; channel++)
            if (int'(case_controls[workload_first + channel][5:0]) != channel)
                $fatal(1, "stall freeze: workload case %0d is not for channel %0d", workload_first + channel, channel);
    end

    function automatic bit case_kernel(int channel);
        return case_controls[workload_first + channel][15];
    endfunction

    function automatic int case_exponent(int channel);
        return int'(case_controls[workload_first + channel][12:8]);
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return limit <= 1 ? 0 : int'(random_state[47:16] % limit);
    endfunction

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("STALL FREEZE ERROR %s (cycle %0d)", text, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Result ready
    // ------------------------------------------------------------------------

    // Runs of high and low ready drawn from the bench's own generator; the
    // sequence never looks at res_valid. Short runs of one cycle come often,
    // so that single stalled cycles and single free cycles both occur.
    int ready_run = 0;

    function automatic void next_ready();
        if (ready_run == 0) begin
            res_ready = !res_ready;
            case (random_below(4))
                0:       ready_run = 1;
                1:       ready_run = 1 + random_below(4);
                2:       ready_run = 1 + random_below(16);
                default: ready_run = 1 + random_below(res_ready ? 48 : 24);
            endcase
        end
        ready_run--;
    endfunction

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    bit     completed [CHANNELS];
    int     received  [CHANNELS];
    int     results     = 0;
    int     duplicated  = 0;
    int     wrong       = 0;
    int     unexpected  = 0;
    int     in_flight   = 0;
    longint busy_stalls = 0;
    bit     ready_driven = 1'b0;

    function automatic void result_transferred(logic [79:0] result);
        int channel = int'(result[5:0]);
        results++;
        if (channel >= channels_sent || !completed[channel]) begin
            unexpected++;
            error($sformatf("result for channel %0d, which was not sent: %020h", channel, result));
            return;
        end
        received[channel]++;
        if (received[channel] > 1) begin
            duplicated++;
            error($sformatf("channel %0d: result number %0d: %020h", channel, received[channel], result));
            return;
        end
        in_flight--;
        if (result !== case_results[workload_first + channel]) begin
            wrong++;
            error($sformatf("channel %0d: expected %020h, got %020h", channel,
                            case_results[workload_first + channel], result));
        end
    endfunction

    // A result moves at the rising edge after a falling edge that sees
    // res_valid and the ready driven for this cycle both high.
    always @(negedge clk) begin
        if (ready_driven) begin
            next_ready();
            if (res_valid && res_ready)
                result_transferred(res_data);
        end
        if (stalled_edge && in_flight > 0)
            busy_stalls++;
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // falling edge of clk in the high phase of s_axi_aclk
    task automatic axi_point();
        do
            @(negedge clk);
        while (s_axi_aclk !== 1'b1);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int  waited = 0;
        bit  taken;
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        do begin
            taken = s_axi_awready && s_axi_wready;
            axi_point();
            if (++waited > AXI_TIMEOUT) begin
                error($sformatf("AXI write to %03h not taken", address));
                break;
            end
        end while (!taken);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b1;
        do begin
            taken = s_axi_bvalid;
            if (taken && s_axi_bresp != 2'b00)
                error($sformatf("AXI write of %08h to %03h: response %0d", data, address, s_axi_bresp));
            axi_point();
            if (++waited > AXI_TIMEOUT) begin
                error($sformatf("AXI write to %03h got no response", address));
                break;
            end
        end while (!taken);
        s_axi_bready = 1'b0;
    endtask

    task automatic load_table(int table_index, int length);
        axi_write(TABLE_ADDR, table_index << 8);
        for (int address = 0; address < length; address++) begin
            logic [63:0] word = table_index == TABLE_BPSK ? kernel_bpsk[address] :
                                table_index == TABLE_BOC  ? kernel_boc[address]  : {16'd0, gram[address]};
            axi_write(TABLE_DATA_LO, word[31:0]);
            axi_write(TABLE_DATA_HI, word[63:32]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Vector port
    // ------------------------------------------------------------------------

    task automatic send_word(int channel, int word);
        int waited = 0;
        bit taken;
        vec_channel  = channel[5:0];
        vec_word     = word[3:0];
        vec_exponent = case_exponent(channel);
        vec_data     = case_words[16 * (workload_first + channel) + word];
        vec_valid    = 1'b1;
        do begin
            taken = vec_ready;
            @(negedge clk);
            if (++waited > VECTOR_WAIT) begin
                error($sformatf("word %0d of channel %0d not taken", word, channel));
                break;
            end
        end while (!taken);
        vec_valid = 1'b0;
        if (word == 15) begin
            completed[channel] = 1'b1;
            in_flight++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        logic [47:0] kernels  = '0;
        logic [47:0] enables  = '0;
        int          last_results;
        int          quiet_cycles;
        longint      seed;
        int          frozen_registers;
        int          frozen_memories;
        int          frozen_bits;

        void'($value$plusargs("channels=%d", channels_sent));
        if (channels_sent < 1 || channels_sent > CHANNELS)
            $fatal(1, "stall freeze: +channels=%0d is outside 1 to %0d", channels_sent, CHANNELS);
        if ($value$plusargs("seed=%d", seed))
            random_state = 64'h9E37_79B9_7F4A_7C15 * (2 * seed + 1);

        // Both resets start high, so that the synchronized resets are high
        // before they fall. A flop behind a stage clock gate gets no clock
        // while the reset holds the stall, so its asynchronous reset acts
        // only on that falling edge in simulation.
        repeat (ARM_CYCLES) @(negedge clk);
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;

        // resets together, longer than the specification's minimum
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (CHECK_START) @(negedge clk);
        checking     = 1'b1;
        ready_driven = 1'b1;

        // tables and channel settings, with ready already random
        load_table(TABLE_BPSK, KERNEL_WORDS);
        load_table(TABLE_BOC, KERNEL_WORDS);
        load_table(TABLE_GRAM, GRAM_WORDS);
        for (int channel = 0; channel < channels_sent; channel++) begin
            kernels[channel] = case_kernel(channel);
            enables[channel] = 1'b1;
        end
        axi_write(KERNEL_LO, kernels[31:0]);
        axi_write(KERNEL_HI, {16'd0, kernels[47:32]});
        axi_write(ENABLE_LO, enables[31:0]);
        axi_write(ENABLE_HI, {16'd0, enables[47:32]});
        axi_write(CTRL, 32'd1);

        // vectors, with random gaps between words
        for (int channel = 0; channel < channels_sent; channel++)
            for (int word = 0; word < 16; word++) begin
                repeat (random_below(4))
                    @(negedge clk);
                send_word(channel, word);
            end

        // every result, then a quiet spell in which none may follow; the
        // time-out restarts with each result
        quiet_cycles = 0;
        last_results = results;
        while (in_flight > 0 && quiet_cycles < RESULT_WAIT) begin
            @(negedge clk);
            quiet_cycles = results == last_results ? quiet_cycles + 1 : 0;
            last_results = results;
        end
        repeat (DRAIN_CYCLES) @(negedge clk);

        // summary
        u_check.report();
        frozen_registers = u_check.frozen_count(0);
        frozen_memories  = u_check.frozen_count(1);
        frozen_bits      = u_check.frozen_bits();
        for (int channel = 0; channel < channels_sent; channel++)
            if (received[channel] == 0)
                error($sformatf("channel %0d: result lost", channel));
        if (frozen_registers == 0)
            error("no pipeline register was checked");
        if (u_check.stalled_edges == 0)
            error("no stalled cycle was checked");

        $display("STALL FREEZE SUMMARY registers checked %0d and memory outputs %0d (%0d bits, %0d entries listed), stalled cycles checked %0d (%0d with a channel in flight), violations %0d, results %0d of %0d (wrong %0d, duplicated %0d, unexpected %0d), cycles %0d",
                 frozen_registers, frozen_memories, frozen_bits, u_check.COUNT, u_check.stalled_edges, busy_stalls,
                 u_check.violations, results - duplicated - unexpected, channels_sent, wrong, duplicated,
                 unexpected, cycle);
        if (errors == 0 && u_check.violations == 0) begin
            $display("STALL FREEZE PASS");
            $finish;
        end else begin
            $fatal(1, "STALL FREEZE FAIL: %0d violations, %0d other errors", u_check.violations, errors);
        end
    end

endmodule
