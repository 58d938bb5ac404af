// ============================================================================
// berneray_mme_tb.sv : self-checking testbench of berneray_mme
// ============================================================================

`timescale 1ns / 1ps

module berneray_mme_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int CHANNELS      = 48;
    localparam int CASES_MAX     = 256;
    localparam int STREAM_MAX    = 1024;
    localparam int KERNEL_WORDS  = 188;
    localparam int GRAM_WORDS    = 128;
    localparam int RESET_CYCLES  = 8;

    // case groups, in the order of tests/gen_cases.py
    localparam int GROUP_WORKLOAD         = 0;
    localparam int GROUP_ALTERNATE        = 1;
    localparam int GROUP_ALTERNATE_NEXT   = 2;
    localparam int GROUP_WINNERS          = 3;
    localparam int GROUP_RESIDUAL         = 4;
    localparam int GROUP_EXPONENT_SCALING = 5;
    localparam int GROUP_TIES             = 6;
    localparam int GROUP_SATURATION       = 7;
    localparam int GROUP_EXPONENT_EDGES   = 8;
    localparam int GROUP_LATENCY          = 9;
    localparam int GROUP_WORDS            = 10;
    localparam int GROUP_COMPARE          = 11;
    localparam int GROUP_LAST             = GROUP_COMPARE;

    // word stream operations
    localparam int STREAM_END    = 0;
    localparam int STREAM_WORD   = 1;
    localparam int STREAM_RESET  = 2;
    localparam int STREAM_EXPECT = 3;
    localparam int STREAM_CHECK  = 4;

    // register map
    localparam logic [11:0] CTRL          = 12'h000;
    localparam logic [11:0] STATUS        = 12'h004;
    localparam logic [11:0] ENABLE_LO     = 12'h008;
    localparam logic [11:0] ENABLE_HI     = 12'h00C;
    localparam logic [11:0] KERNEL_LO     = 12'h010;
    localparam logic [11:0] KERNEL_HI     = 12'h014;
    localparam logic [11:0] TABLE_ADDR    = 12'h020;
    localparam logic [11:0] TABLE_DATA_LO = 12'h024;
    localparam logic [11:0] TABLE_DATA_HI = 12'h028;
    localparam logic [11:0] ID            = 12'h030;

    localparam int STATUS_IDLE          = 0;
    localparam int STATUS_CORE_RESET    = 1;
    localparam int STATUS_ORDER_ERROR   = 8;
    localparam int STATUS_CHANNEL_ERROR = 9;

    localparam int TABLE_BPSK = 0;
    localparam int TABLE_BOC  = 1;
    localparam int TABLE_GRAM = 2;

    localparam int OKAY      = 0;
    localparam int SLVERR    = 2;
    localparam int ABANDONED = -1;

    // time-outs in cycles
    localparam int AXI_TIMEOUT    = 2000;
    localparam int VECTOR_TIMEOUT = 40000;
    localparam int RESULT_TIMEOUT = 60000;
    localparam int WATCHDOG       = 400000;

    // the receiver's ready never stays low longer than this
    localparam int READY_LOW_MAX  = 64;

    // STATUS polls after a core reset, about 70 clk cycles
    localparam int IDLE_POLLS     = 8;

    // core resets land this many cycles ahead of a result
    localparam int TAIL_LEAD_MIN  = 1;
    localparam int TAIL_LEAD_MAX  = 40;


    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // inputs change this long after the clock edge that launches them
    localparam real DRIVE_DELAY = 0.2;

    real   period_ns;
    logic  clk        = 1'b0;
    logic  s_axi_aclk = 1'b0;
    longint cycle     = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n         = 1'b1;
    logic        s_axi_aresetn = 1'b1;

    logic [63:0] vec_data      = '0;
    logic [5:0]  vec_channel   = '0;
    logic [3:0]  vec_word      = '0;
    logic [4:0]  vec_exponent  = '0;
    logic        vec_valid     = 1'b0;
    logic        vec_ready;

    logic [79:0] res_data;
    logic        res_valid;
    logic        res_ready     = 1'b0;

    logic [11:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready  = 1'b0;
    logic [11:0] s_axi_araddr  = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready  = 1'b0;

    wire  [7:0]  scan_out;

    wire         dut_vec_ready;
    wire  [79:0] dut_res_data;
    wire         dut_res_valid;
    wire         dut_s_axi_awready;
    wire         dut_s_axi_wready;
    wire  [1:0]  dut_s_axi_bresp;
    wire         dut_s_axi_bvalid;
    wire         dut_s_axi_arready;
    wire  [31:0] dut_s_axi_rdata;
    wire  [1:0]  dut_s_axi_rresp;
    wire         dut_s_axi_rvalid;

    berneray_mme dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .vec_data      (vec_data),
        .vec_channel   (vec_channel),
        .vec_word      (vec_word),
        .vec_exponent  (vec_exponent),
        .vec_valid     (vec_valid),
        .vec_ready     (dut_vec_ready),
        .res_data      (dut_res_data),
        .res_valid     (dut_res_valid),
        .res_ready     (res_ready),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (dut_s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (dut_s_axi_wready),
        .s_axi_bresp   (dut_s_axi_bresp),
        .s_axi_bvalid  (dut_s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (dut_s_axi_arready),
        .s_axi_rdata   (dut_s_axi_rdata),
        .s_axi_rresp   (dut_s_axi_rresp),
        .s_axi_rvalid  (dut_s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Outputs are copied into the bench's view just ahead of each clk
    // rising edge. Coroutines resumed at an edge can otherwise see a flop's
    // value before or after that edge, depending on the simulator's order.
    localparam real SAMPLE_LEAD = 0.1;

    function automatic void sample_outputs();
        vec_ready     = dut_vec_ready;
        res_data      = dut_res_data;
        res_valid     = dut_res_valid;
        s_axi_awready = dut_s_axi_awready;
        s_axi_wready  = dut_s_axi_wready;
        s_axi_bresp   = dut_s_axi_bresp;
        s_axi_bvalid  = dut_s_axi_bvalid;
        s_axi_arready = dut_s_axi_arready;
        s_axi_rdata   = dut_s_axi_rdata;
        s_axi_rresp   = dut_s_axi_rresp;
        s_axi_rvalid  = dut_s_axi_rvalid;
    endfunction

    // s_axi_aclk rises with every second clk edge, from the same process
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.3;
        forever begin
            #(period_ns / 2.0 - SAMPLE_LEAD);
            sample_outputs();
            #(SAMPLE_LEAD);
            clk        = 1'b1;
            s_axi_aclk = 1'b1;
            #(period_ns / 2.0);
            clk        = 1'b0;
            #(period_ns / 2.0 - SAMPLE_LEAD);
            sample_outputs();
            #(SAMPLE_LEAD);
            clk        = 1'b1;
            #(period_ns / 2.0);
            clk        = 1'b0;
            s_axi_aclk = 1'b0;
        end
    end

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
    logic [31:0] word_stream   [0:STREAM_MAX-1];
    int          case_count;

    initial begin
        $readmemh("tests/cases/kernel_bpsk.hex", kernel_bpsk);
        $readmemh("tests/cases/kernel_boc.hex", kernel_boc);
        $readmemh("tests/cases/gram.hex", gram);
        $readmemh("tests/cases/case_groups.hex", case_groups);
        $readmemh("tests/cases/case_words.hex", case_words);
        $readmemh("tests/cases/case_controls.hex", case_controls);
        $readmemh("tests/cases/case_results.hex", case_results);
        $readmemh("tests/cases/word_stream.hex", word_stream);
        case_count = int'(case_groups[GROUP_LAST][31:16]) + int'(case_groups[GROUP_LAST][15:0]);
    end

    function automatic int group_first(int group);
        return int'(case_groups[group][31:16]);
    endfunction

    function automatic int group_size(int group);
        return int'(case_groups[group][15:0]);
    endfunction

    function automatic int case_channel(int index);
        return int'(case_controls[index][5:0]);
    endfunction

    function automatic int case_exponent(int index);
        return int'(case_controls[index][12:8]);
    endfunction

    function automatic bit case_kernel(int index);
        return case_controls[index][15];
    endfunction

    function automatic logic [63:0] table_word(int table_index, int address);
        if (table_index == TABLE_BPSK)
            return kernel_bpsk[address];
        if (table_index == TABLE_BOC)
            return kernel_boc[address];
        return {16'd0, gram[address]};
    endfunction

    function automatic int table_length(int table_index);
        return table_index == TABLE_GRAM ? GRAM_WORDS : KERNEL_WORDS;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // own generator, so a run is the same on every simulator
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int random_below(int limit);
        return limit <= 1 ? 0 : int'(random_word() % limit);
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Failures and the end of a run
    // ------------------------------------------------------------------------

    int    failures = 0;
    string test_name;

    function automatic void fail(string text);
        failures++;
        $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    endfunction

    task automatic finish_run();
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures in test %s", failures, test_name);
        $finish;
    endtask

    // stop early once a run is clearly broken
    always @(posedge clk)
        if (failures >= 20)
            finish_run();

    initial begin
        #(WATCHDOG * 7.3 * 1.5);
        fail("watchdog: the run did not finish");
        finish_run();
    end

    always @(posedge clk)
        if (cycle > WATCHDOG) begin
            fail("watchdog: cycle limit reached");
            finish_run();
        end

    // ------------------------------------------------------------------------
    // Register shadows
    // ------------------------------------------------------------------------

    bit          run_shadow;
    logic [47:0] enable_shadow;
    logic [47:0] kernel_shadow;
    int          lanes;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    // An optional entry may be lost, as after an AXI reset; a wildcard entry
    // matches any result of its channel, for traffic with random registers.
    typedef struct {
        logic [79:0] result;
        int          case_index;
        bit          optional;
        bit          any_value;
    } expectation_t;

    // A fixed array per channel: a queue of structs inside an unpacked array
    // lost entries on push_back under Verilator 5.046.
    localparam int EXPECTED_MAX = 8;

    expectation_t expected       [CHANNELS][EXPECTED_MAX];
    int           expected_count [CHANNELS];

    function automatic void expected_push(int channel, expectation_t entry);
        if (expected_count[channel] == EXPECTED_MAX) begin
            fail($sformatf("bench error: more than %0d results outstanding for channel %0d", EXPECTED_MAX, channel));
            return;
        end
        expected[channel][expected_count[channel]] = entry;
        expected_count[channel]++;
    endfunction

    function automatic void expected_pop(int channel);
        for (int i = 1; i < expected_count[channel]; i++)
            expected[channel][i - 1] = expected[channel][i];
        if (expected_count[channel] > 0)
            expected_count[channel]--;
    endfunction

    int          next_word        [CHANNELS];
    logic [63:0] received         [CHANNELS][16];
    longint      completed_cycle  [CHANNELS];
    bit          order_error_expected;
    bit          channel_error_expected;
    bit          lenient;
    longint      axi_reset_cycle  = -100;
    logic [47:0] enable_at_reset;
    logic [47:0] kernel_at_reset;

    int          results_seen;
    logic [79:0] result_log [$];
    longint      result_cycle_log [$];
    longint      last_result_cycle [CHANNELS];

    function automatic int outstanding(bit mandatory_only);
        int count = 0;
        for (int channel = 0; channel < CHANNELS; channel++)
            for (int i = 0; i < expected_count[channel]; i++)
                if (!mandatory_only || !expected[channel][i].optional)
                    count++;
        return count;
    endfunction

    function automatic int find_case(int channel, int exponent, bit kernel);
        for (int index = 0; index < case_count; index++) begin
            bit same = case_channel(index) == channel && case_exponent(index) == exponent
                       && case_kernel(index) == kernel;
            for (int word = 0; word < 16 && same; word++)
                same = case_words[16 * index + word] == received[channel][word];
            if (same)
                return index;
        end
        return -1;
    endfunction

    // interface section 2, applied at the transfer of each word
    function automatic void word_transferred(int channel, int word, int exponent, logic [63:0] data);
        if (channel >= CHANNELS) begin
            channel_error_expected = 1'b1;
            return;
        end
        if (word == 0) begin
            received[channel][0] = data;
            next_word[channel] = 1;
        end else if (word == next_word[channel] && word != 15) begin
            received[channel][word] = data;
            next_word[channel] = word + 1;
        end else if (word == 15 && next_word[channel] == 15) begin
            received[channel][15] = data;
            next_word[channel] = 0;
            completed_cycle[channel] = cycle;
            vector_completed(channel, exponent);
        end else begin
            next_word[channel] = 0;
            order_error_expected = 1'b1;
        end
    endfunction

    function automatic void vector_completed(int channel, int exponent);
        expectation_t entry;
        bit enabled = enable_shadow[channel];
        bit near_reset = cycle - axi_reset_cycle <= 8 && enable_at_reset[channel];
        if (!enabled && !near_reset)
            return;
        entry.case_index = find_case(channel, exponent, enabled ? kernel_shadow[channel] : kernel_at_reset[channel]);
        entry.optional = lenient || near_reset;
        entry.any_value = lenient;
        entry.result = entry.case_index >= 0 ? case_results[entry.case_index] : 'x;
        if (entry.case_index < 0 && !lenient) begin
            fail($sformatf("bench error: no case for the vector of channel %0d, exponent %0d", channel, exponent));
            return;
        end
        expected_push(channel, entry);
    endfunction

    function automatic void result_transferred(logic [79:0] result);
        int channel = int'(result[5:0]);
        int match = -1;
        results_seen++;
        result_log.push_back(result);
        result_cycle_log.push_back(cycle);
        if (channel >= CHANNELS) begin
            fail($sformatf("result for channel %0d: got %020h", channel, result));
            return;
        end
        last_result_cycle[channel] = cycle;

        // first exact match, else first wildcard, past optional entries only
        for (int i = 0; i < expected_count[channel]; i++) begin
            if (!expected[channel][i].any_value && expected[channel][i].result === result) begin
                match = i;
                break;
            end
            if (!expected[channel][i].optional)
                break;
        end
        if (match < 0)
            for (int i = 0; i < expected_count[channel]; i++) begin
                if (expected[channel][i].any_value) begin
                    match = i;
                    break;
                end
                if (!expected[channel][i].optional)
                    break;
            end

        if (match < 0) begin
            if (expected_count[channel] == 0)
                fail($sformatf("channel %0d: result with no vector outstanding (duplicate or spurious): got %020h",
                               channel, result));
            else
                fail($sformatf("channel %0d: expected %020h (case %0d), got %020h", channel,
                               expected[channel][0].result, expected[channel][0].case_index, result));
            return;
        end
        for (int i = 0; i < match; i++)
            expected_pop(channel);
        expected_pop(channel);
    endfunction

    function automatic void core_reset_asserted();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            expected_count[channel] = 0;
            next_word[channel] = 0;
        end
        order_error_expected = 1'b0;
        channel_error_expected = 1'b0;
    endfunction

    function automatic void axi_reset_asserted();
        for (int channel = 0; channel < CHANNELS; channel++)
            for (int i = 0; i < expected_count[channel]; i++)
                expected[channel][i].optional = 1'b1;
        enable_at_reset = enable_shadow;
        kernel_at_reset = kernel_shadow;
        axi_reset_cycle = cycle;
        run_shadow = 1'b0;
        enable_shadow = '0;
        kernel_shadow = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Result ready
    // ------------------------------------------------------------------------

    // The ready sequence is drawn into ready_plan before it is used and never
    // reads res_valid; past the plan's end, ready is high.
    bit     ready_plan [$];
    longint ready_origin = 0;
    bit     ready_armed  = 1'b0;
    int     arm_channel  = -1;

    function automatic bit planned_ready(longint at);
        longint offset = at - ready_origin;
        int size = ready_plan.size();
        int position = int'(offset);
        if (ready_armed && offset >= 0 && offset < longint'(size))
            return ready_plan[position];
        return 1'b1;
    endfunction

    always @(posedge clk)
        res_ready <= #(DRIVE_DELAY) planned_ready(cycle + 1);

    task automatic arm_ready_now();
        ready_origin = cycle + 2;
        ready_armed = 1'b1;
    endtask

    function automatic void plan_random(int length, int high_percent, int low_max);
        ready_plan.delete();
        while (ready_plan.size() < length) begin
            if (random_below(100) < high_percent)
                repeat (random_range(1, 40)) ready_plan.push_back(1'b1);
            else
                repeat (random_range(1, low_max)) ready_plan.push_back(1'b0);
            ready_plan.push_back(1'b1);
        end
    endfunction

    // Stalls of 40 cycles at swept offsets around each predicted channel
    // boundary; the pipeline advances after every cycle whose ready was high.
    function automatic void plan_boundary_stalls(int channel_cycles, int boundaries, int start_estimate);
        int offsets [16] = '{-44, -40, -36, -30, -24, -18, -12, -8, -5, -3, -1, 0, 1, 3, 6, 10};
        int active = 0;
        int boundary = 1;
        ready_plan.delete();
        while (boundary <= boundaries) begin
            int target = start_estimate + boundary * channel_cycles + offsets[boundary % 16];
            if (active >= target) begin
                repeat (40) ready_plan.push_back(1'b0);
                boundary++;
            end
            ready_plan.push_back(1'b1);
            active++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    bit          checking = 1'b0;
    int          core_release_edges = 6;
    int          axi_release_edges = 4;
    int          ready_low_run = 0;
    logic [79:0] held_result;
    bit          result_held = 1'b0;

    // clk side
    always @(posedge clk) begin
        if (checking) begin
            if (!rst_n) begin
                if (vec_ready)
                    fail("vec_ready high while rst_n is asserted");
                if (res_valid)
                    fail("res_valid high while rst_n is asserted");
                core_release_edges = 0;
            end else if (core_release_edges < 6) begin
                if (core_release_edges < 4 && vec_ready)
                    fail($sformatf("vec_ready high at rising edge %0d after rst_n rose", core_release_edges + 1));
                if (core_release_edges == 5 && !vec_ready)
                    fail("vec_ready still low at the sixth rising edge after rst_n rose");
                core_release_edges++;
            end

            // DR-4: the ready never waits for res_valid
            assert (res_ready == planned_ready(cycle))
                else $error("res_ready departs from the sequence drawn before the run");
            ready_low_run = res_ready ? 0 : ready_low_run + 1;
            assert (ready_low_run <= READY_LOW_MAX)
                else $error("res_ready low for more than %0d cycles", READY_LOW_MAX);

            if (rst_n && result_held && !(res_valid && res_data === held_result))
                fail($sformatf("res_data changed while res_valid was high and res_ready low: %020h", held_result));
            result_held = rst_n && res_valid && !res_ready;
            held_result = res_data;

            if (vec_valid && vec_ready) begin
                word_transferred(int'(vec_channel), int'(vec_word), int'(vec_exponent), vec_data);
                if (int'(vec_channel) == arm_channel && vec_word == 15) begin
                    arm_ready_now();
                    arm_channel = -1;
                end
            end
            if (res_valid && res_ready)
                result_transferred(res_data);
        end
    end

    // s_axi_aclk side
    logic        bvalid_before = 1'b0;
    logic        rvalid_before = 1'b0;
    logic [33:0] read_before;
    logic [1:0]  write_response_before;

    bit axi_quiet;

    always @(posedge s_axi_aclk) begin
        if (checking) begin
            axi_quiet = !s_axi_aresetn || axi_release_edges < 4;
            if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
                fail($sformatf("AXI ready or valid high %s",
                               !s_axi_aresetn ? "while s_axi_aresetn is asserted"
                                              : $sformatf("at rising edge %0d after s_axi_aresetn rose", axi_release_edges + 1)));
            if (!s_axi_aresetn)
                axi_release_edges = 0;
            else if (axi_release_edges < 4)
                axi_release_edges++;

            if (s_axi_aresetn && !axi_quiet) begin
                if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready)
                    fail("s_axi_awready and s_axi_wready did not rise together");
                if (bvalid_before && !s_axi_bvalid)
                    fail("s_axi_bvalid fell before s_axi_bready");
                if (bvalid_before && s_axi_bvalid && s_axi_bresp != write_response_before)
                    fail("s_axi_bresp changed while s_axi_bvalid waited");
                if (rvalid_before && !s_axi_rvalid)
                    fail("s_axi_rvalid fell before s_axi_rready");
                if (rvalid_before && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != read_before)
                    fail("s_axi_rdata changed while s_axi_rvalid waited");
            end
            bvalid_before = s_axi_aresetn && s_axi_bvalid && !s_axi_bready;
            rvalid_before = s_axi_aresetn && s_axi_rvalid && !s_axi_rready;
            write_response_before = s_axi_bresp;
            read_before = {s_axi_rresp, s_axi_rdata};
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    bit axi_busy = 1'b0;
    int response_delay_max = 0;

    task automatic axi_acquire();
        while (axi_busy)
            @(posedge s_axi_aclk);
        axi_busy = 1'b1;
    endtask

    task automatic axi_abandon();
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_wvalid  <= #(DRIVE_DELAY) 1'b0;
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_bready  <= #(DRIVE_DELAY) 1'b0;
        s_axi_rready  <= #(DRIVE_DELAY) 1'b0;
        axi_busy = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output int response);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        int edges = 0;
        axi_acquire();
        response = ABANDONED;
        s_axi_awaddr  <= #(DRIVE_DELAY) address;
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
        s_axi_wdata   <= #(DRIVE_DELAY) data;
        s_axi_wstrb   <= #(DRIVE_DELAY) strobe;
        s_axi_wvalid  <= #(DRIVE_DELAY) 1'b1;

        while (!(address_taken && data_taken)) begin
            @(posedge s_axi_aclk);
            if (!s_axi_aresetn) begin
                axi_abandon();
                return;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_taken = 1'b1;
                s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                data_taken = 1'b1;
                s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
            end
            if (++edges > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %03h not taken", address));
                axi_abandon();
                return;
            end
        end

        repeat (random_below(response_delay_max + 1))
            @(posedge s_axi_aclk);
        s_axi_bready <= #(DRIVE_DELAY) 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (!s_axi_aresetn) begin
                axi_abandon();
                return;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                response = int'(s_axi_bresp);
                break;
            end
            if (++edges > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %03h got no response", address));
                axi_abandon();
                return;
            end
        end
        s_axi_bready <= #(DRIVE_DELAY) 1'b0;
        axi_busy = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
        int edges = 0;
        axi_acquire();
        response = ABANDONED;
        data = '0;
        s_axi_araddr  <= #(DRIVE_DELAY) address;
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;

        forever begin
            @(posedge s_axi_aclk);
            if (!s_axi_aresetn) begin
                axi_abandon();
                return;
            end
            if (s_axi_arvalid && s_axi_arready)
                break;
            if (++edges > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %03h not taken", address));
                axi_abandon();
                return;
            end
        end
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;

        repeat (random_below(response_delay_max + 1))
            @(posedge s_axi_aclk);
        s_axi_rready <= #(DRIVE_DELAY) 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (!s_axi_aresetn) begin
                axi_abandon();
                return;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                response = int'(s_axi_rresp);
                data = s_axi_rdata;
                break;
            end
            if (++edges > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %03h got no data", address));
                axi_abandon();
                return;
            end
        end
        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
        axi_busy = 1'b0;
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected_response);
        int response;
        axi_write(address, data, 4'hF, response);
        if (response != expected_response)
            fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, response, expected_response));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                               input int expected_response);
        logic [31:0] data;
        int response;
        axi_read(address, data, response);
        if (response != expected_response)
            fail($sformatf("read of %03h: response %0d, expected %0d", address, response, expected_response));
        else if ((data & mask) !== (value & mask))
            fail($sformatf("read of %03h: got %08h, expected %08h under mask %08h", address, data, value, mask));
    endtask

    task automatic read_status(output logic [31:0] status);
        int response;
        axi_read(STATUS, status, response);
        if (response != OKAY)
            fail($sformatf("STATUS read: response %0d", response));
    endtask

    // ------------------------------------------------------------------------
    // Register programming
    // ------------------------------------------------------------------------

    task automatic write_run(bit run);
        write_expect(CTRL, {31'd0, run}, OKAY);
        run_shadow = run;
    endtask

    task automatic write_enables(logic [47:0] enables);
        write_expect(ENABLE_LO, enables[31:0], OKAY);
        write_expect(ENABLE_HI, {16'd0, enables[47:32]}, OKAY);
        enable_shadow = enables;
    endtask

    task automatic write_kernels(logic [47:0] kernels);
        if (kernels[31:0] != kernel_shadow[31:0]) begin
            write_expect(KERNEL_LO, kernels[31:0], OKAY);
            kernel_shadow[31:0] = kernels[31:0];
        end
        if (kernels[47:32] != kernel_shadow[47:32]) begin
            write_expect(KERNEL_HI, {16'd0, kernels[47:32]}, OKAY);
            kernel_shadow[47:32] = kernels[47:32];
        end
    endtask

    function automatic logic [47:0] group_kernels(int group);
        logic [47:0] kernels = kernel_shadow;
        for (int index = group_first(group); index < group_first(group) + group_size(group); index++)
            kernels[case_channel(index)] = case_kernel(index);
        return kernels;
    endfunction

    task automatic set_channel_kernel(int channel, bit kernel);
        logic [47:0] kernels = kernel_shadow;
        kernels[channel] = kernel;
        write_kernels(kernels);
    endtask

    task automatic read_lanes();
        logic [31:0] data;
        int response;
        axi_read(ID, data, response);
        if (response != OKAY || data[31:8] != 24'h4D4D45 || data[3:0] < 1 || data[3:0] > 3)
            fail($sformatf("ID reads %08h, response %0d", data, response));
        lanes = data[3:0] >= 1 && data[3:0] <= 3 ? int'(data[3:0]) : 2;
    endtask

    function automatic int channel_cycles();
        return 32 * ((64 + 2 * lanes - 1) / (2 * lanes));
    endfunction

    // result latency bound of the specification, by lane count
    function automatic int latency_bound();
        return lanes == 1 ? 1120 : lanes == 2 ? 600 : 450;
    endfunction

    // 47 channel starts, then the last channel's latency
    function automatic int epoch_bound();
        return (CHANNELS - 1) * channel_cycles() + latency_bound();
    endfunction

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    task automatic load_table(int table_index);
        write_expect(TABLE_ADDR, table_index << 8, OKAY);
        for (int address = 0; address < table_length(table_index); address++) begin
            logic [63:0] word = table_word(table_index, address);
            write_expect(TABLE_DATA_LO, word[31:0], OKAY);
            write_expect(TABLE_DATA_HI, word[63:32], OKAY);
        end
    endtask

    task automatic load_tables();
        load_table(TABLE_BPSK);
        load_table(TABLE_BOC);
        load_table(TABLE_GRAM);
    endtask

    task automatic check_table_word(int table_index, int address, logic [63:0] value);
        write_expect(TABLE_ADDR, table_index << 8 | address, OKAY);
        read_expect(TABLE_DATA_LO, value[31:0], 32'hFFFF_FFFF, OKAY);
        read_expect(TABLE_DATA_HI, value[63:32], 32'hFFFF_FFFF, OKAY);
    endtask

    task automatic check_table(int table_index);
        write_expect(TABLE_ADDR, table_index << 8, OKAY);
        for (int address = 0; address < table_length(table_index); address++) begin
            logic [63:0] word = table_word(table_index, address);
            read_expect(TABLE_DATA_LO, word[31:0], 32'hFFFF_FFFF, OKAY);
            read_expect(TABLE_DATA_HI, word[63:32], 32'hFFFF_FFFF, OKAY);
        end
        read_expect(TABLE_ADDR, table_index << 8 | table_length(table_index), 32'h3FF, OKAY);
    endtask

    // ------------------------------------------------------------------------
    // Vector port
    // ------------------------------------------------------------------------

    int  vector_gap_max = 0;
    bit  scramble_exponent = 1'b0;

    task automatic offer_word(int channel, int word, int exponent, logic [63:0] data);
        int waited = 0;
        vec_channel  <= #(DRIVE_DELAY) channel[5:0];
        vec_word     <= #(DRIVE_DELAY) word[3:0];
        vec_exponent <= #(DRIVE_DELAY) exponent[4:0];
        vec_data     <= #(DRIVE_DELAY) data;
        vec_valid    <= #(DRIVE_DELAY) 1'b1;
        forever begin
            @(posedge clk);
            if (vec_ready)
                break;
            if (++waited > VECTOR_TIMEOUT) begin
                fail($sformatf("vector word %0d of channel %0d not taken", word, channel));
                break;
            end
        end
        vec_valid <= #(DRIVE_DELAY) 1'b0;
    endtask

    task automatic send_case_words(int index, int first, int last);
        for (int word = first; word <= last; word++) begin
            // only word 15's exponent counts
            int exponent = scramble_exponent && word != 15 ? random_below(32) : case_exponent(index);
            repeat (random_below(vector_gap_max + 1))
                @(posedge clk);
            offer_word(case_channel(index), word, exponent, case_words[16 * index + word]);
        end
    endtask

    task automatic send_case(int index);
        send_case_words(index, 0, 15);
    endtask

    // waits until the channel has no result outstanding, then sets its kernel
    task automatic prepare_channel(int index);
        int channel = case_channel(index);
        int waited = 0;
        while (expected_count[channel] != 0) begin
            @(posedge clk);
            if (++waited > RESULT_TIMEOUT) begin
                fail($sformatf("channel %0d: result never arrived", channel));
                expected_count[channel] = 0;
            end
        end
        if (kernel_shadow[channel] != case_kernel(index))
            set_channel_kernel(channel, case_kernel(index));
    endtask

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count)
            @(posedge clk);
    endtask

    // the time-out restarts at every result, so a slow ready plan is allowed
    task automatic wait_results(string what);
        int waited = 0;
        int seen = results_seen;
        while (outstanding(1) != 0) begin
            @(posedge clk);
            if (results_seen != seen) begin
                seen = results_seen;
                waited = 0;
            end
            if (++waited > RESULT_TIMEOUT) begin
                fail($sformatf("%s: %0d results never arrived", what, outstanding(1)));
                for (int channel = 0; channel < CHANNELS; channel++)
                    for (int i = 0; i < expected_count[channel]; i++)
                        if (!expected[channel][i].optional)
                            $display("BENCH FAIL   missing channel %0d case %0d %020h", channel,
                                     expected[channel][i].case_index, expected[channel][i].result);
                for (int channel = 0; channel < CHANNELS; channel++)
                    expected_count[channel] = 0;
            end
        end
    endtask

    task automatic wait_channel(int channel, string what);
        int waited = 0;
        while (expected_count[channel] != 0) begin
            @(posedge clk);
            if (++waited > RESULT_TIMEOUT) begin
                fail($sformatf("%s: channel %0d result never arrived", what, channel));
                expected_count[channel] = 0;
            end
        end
    endtask

    task automatic wait_idle(string what);
        logic [31:0] status;
        int polls = 0;
        wait_results(what);
        wait_cycles(16);
        forever begin
            read_status(status);
            if (status[STATUS_IDLE])
                break;
            if (++polls > 2000) begin
                fail($sformatf("%s: STATUS.IDLE never rose", what));
                break;
            end
        end
    endtask

    // waits long enough for any result still in the pipeline, then drops
    // entries that may be lost
    task automatic settle(string what);
        wait_idle(what);
        wait_cycles(2 * channel_cycles() + 200);
        wait_idle(what);
        for (int channel = 0; channel < CHANNELS; channel++)
            expected_count[channel] = 0;
    endtask

    task automatic check_sticky(string what);
        logic [31:0] status;
        read_status(status);
        if (status[STATUS_ORDER_ERROR] != order_error_expected)
            fail($sformatf("%s: STATUS.ORDER_ERROR is %0d, expected %0d", what,
                           status[STATUS_ORDER_ERROR], order_error_expected));
        if (status[STATUS_CHANNEL_ERROR] != channel_error_expected)
            fail($sformatf("%s: STATUS.CHANNEL_ERROR is %0d, expected %0d", what,
                           status[STATUS_CHANNEL_ERROR], channel_error_expected));
        write_expect(STATUS, 32'h0000_0300, OKAY);
        order_error_expected = 1'b0;
        channel_error_expected = 1'b0;
        read_expect(STATUS, 32'h0, 32'h0000_0300, OKAY);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset is asserted between clock edges, either 0.5 ns ahead of an
    // edge or 0.5 ns after one, and lasts exactly the given clk cycles.
    task automatic assert_resets(bit core, bit axi, bit ahead_of_edge);
        @(posedge clk);
        #(ahead_of_edge ? period_ns - 0.5 : 0.5);
        if (core) begin
            rst_n = 1'b0;
            core_reset_asserted();
        end
        if (axi) begin
            s_axi_aresetn = 1'b0;
            axi_reset_asserted();
        end
    endtask

    task automatic pulse_resets(bit core, bit axi, bit ahead_of_edge, int stagger);
        assert_resets(core, axi, ahead_of_edge);
        #(RESET_CYCLES * period_ns);
        if (core)
            rst_n = 1'b1;
        if (stagger > 0)
            #(stagger * period_ns);
        if (axi)
            s_axi_aresetn = 1'b1;
    endtask

    // A core reset returns the engine to idle, so with no vector sent since,
    // STATUS.IDLE reads 1 in every poll after the release.
    task automatic check_idle_after_reset(string what, int polls);
        logic [31:0] status;
        for (int poll = 0; poll < polls; poll++) begin
            read_status(status);
            if (!status[STATUS_IDLE])
                fail($sformatf("%s: STATUS.IDLE low at poll %0d after the core reset, with no vector sent", what, poll));
        end
    endtask

    // ------------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------------

    task automatic start_block();
        run_shadow = 1'b0;
        enable_shadow = '0;
        kernel_shadow = '0;
        enable_at_reset = '0;
        kernel_at_reset = '0;
        lenient = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            next_word[channel] = 0;
            last_result_cycle[channel] = -1;
            completed_cycle[channel] = -1;
        end
        order_error_expected = 1'b0;
        channel_error_expected = 1'b0;

        // The resets fall two cycles after the start, so that every
        // asynchronous reset sees an edge, also where its register's clock
        // gate is closed from a random start state.
        wait_cycles(2);
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        wait_cycles(2);
        checking = 1'b1;
        wait_cycles(RESET_CYCLES + 2);
        #1.0;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        wait_cycles(6);
        check_idle_after_reset("start", IDLE_POLLS);
        read_lanes();
    endtask

    task automatic configure(int group);
        load_tables();
        write_kernels(group_kernels(group));
        write_enables({CHANNELS{1'b1}});
        write_run(1'b1);
    endtask

    task automatic send_group(int group);
        for (int index = group_first(group); index < group_first(group) + group_size(group); index++)
            send_case(index);
    endtask

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    // Every channel enabled, vectors written ahead of need and ready high
    // throughout, so the epoch figure is the engine's own rate.
    task automatic test_workload();
        longint first_done;
        longint epoch;
        int worst = 0;
        configure(GROUP_WORKLOAD);

        // epoch
        results_seen = 0;
        result_log.delete();
        send_group(GROUP_WORKLOAD);
        first_done = completed_cycle[0];
        wait_results("workload epoch");
        epoch = last_result_cycle[CHANNELS - 1] - first_done;
        $display("FIGURE epoch_cycles %0d", epoch);
        if (epoch > epoch_bound())
            fail($sformatf("epoch of %0d cycles exceeds %0d at LANES = %0d", epoch, epoch_bound(), lanes));
        if (result_log.size() != CHANNELS)
            fail($sformatf("workload epoch gave %0d results", result_log.size()));
        foreach (result_log[i])
            if (int'(result_log[i][5:0]) != i)
                fail($sformatf("workload result %0d is for channel %0d; channels start in round-robin order",
                               i, result_log[i][5:0]));

        // latency, one channel at a time on an idle engine
        for (int index = group_first(GROUP_LATENCY); index < group_first(GROUP_LATENCY) + group_size(GROUP_LATENCY); index++) begin
            int channel = case_channel(index);
            int latency;
            wait_idle("latency");
            prepare_channel(index);
            wait_cycles(8);
            send_case(index);
            wait_results("latency");
            latency = int'(last_result_cycle[channel] - completed_cycle[channel]);
            $display("latency of case %0d (channel %0d): %0d cycles", index, channel, latency);
            if (latency > worst)
                worst = latency;
        end
        $display("FIGURE latency_cycles %0d", worst);
        if (worst > latency_bound())
            fail($sformatf("latency of %0d cycles exceeds %0d at LANES = %0d", worst, latency_bound(), lanes));
    endtask

    // ------------------------------------------------------------------------
    // Test: stalls (DR-2, DR-4)
    // ------------------------------------------------------------------------

    // Back-to-back channels of alternating kernel and exponent. Stalls of 40
    // cycles sweep each channel boundary while the next epoch's words of the
    // channel just read are written and its kernel select is changed. The
    // next epoch then runs under a random ready.
    task automatic next_epoch_writer();
        int first = group_first(GROUP_ALTERNATE_NEXT);
        for (int index = first; index < first + group_size(GROUP_ALTERNATE_NEXT); index++) begin
            int channel = case_channel(index);
            send_case_words(index, 0, 4);
            // at most three words wait unhandled, so word 0 has passed and the
            // channel's last group has been read
            set_channel_kernel(channel, case_kernel(index));
            send_case_words(index, 5, 15);
        end
    endtask

    task automatic test_stalls();
        int length;
        configure(GROUP_ALTERNATE);
        scramble_exponent = 1'b1;

        // boundaries of the first epoch, then a random ready
        plan_boundary_stalls(channel_cycles(), CHANNELS, 3);
        length = ready_plan.size();
        begin
            bit saved [$] = ready_plan;
            plan_random(CHANNELS * channel_cycles() * 2, 75, 40);
            ready_plan = {saved, ready_plan};
        end
        arm_channel = case_channel(group_first(GROUP_ALTERNATE));

        send_group(GROUP_ALTERNATE);
        next_epoch_writer();
        wait_results("stalls");
        if (results_seen != 2 * CHANNELS)
            fail($sformatf("stalls: %0d results for %0d vectors", results_seen, 2 * CHANNELS));
        $display("stall plan: %0d cycles of boundary stalls, %0d cycles in all", length, ready_plan.size());
    endtask

    // ------------------------------------------------------------------------
    // Test: random ready
    // ------------------------------------------------------------------------

    task automatic test_ready();
        configure(GROUP_WORKLOAD);
        plan_random(3 * CHANNELS * channel_cycles(), 55, 40);
        arm_ready_now();
        vector_gap_max = 2;
        scramble_exponent = 1'b1;
        response_delay_max = 3;
        send_group(GROUP_WORKLOAD);
        // the next epoch's words of the first half wait behind pending channels
        for (int index = group_first(GROUP_WORKLOAD); index < group_first(GROUP_WORKLOAD) + CHANNELS / 2; index++)
            send_case(index);
        wait_results("random ready");
        if (results_seen != CHANNELS + CHANNELS / 2)
            fail($sformatf("random ready: %0d results for %0d vectors", results_seen, CHANNELS + CHANNELS / 2));
    endtask

    // ------------------------------------------------------------------------
    // Test: resets
    // ------------------------------------------------------------------------

    bit vector_stop;
    bit axi_stop;
    bit vector_running;
    bit axi_running;

    // whole workload vectors of random channels; broken ones while lenient
    task automatic vector_traffic();
        vector_running = 1'b1;
        while (!vector_stop) begin
            int index = group_first(GROUP_WORKLOAD) + random_below(CHANNELS);
            int action = lenient ? random_below(20) : 0;
            if (action < 12)
                send_case(index);
            else if (action < 15)
                send_case_words(index, 0, random_below(15));
            else if (action < 17)
                send_case_words(index, random_range(1, 15), random_range(1, 15));
            else if (action < 18)
                offer_word(random_range(48, 63), random_below(16), random_below(32), {random_word(), random_word()});
            else
                wait_cycles(random_below(50));
        end
        vector_running = 1'b0;
    endtask

    // register traffic; random writes only while results are not compared
    task automatic axi_traffic();
        axi_running = 1'b1;
        while (!axi_stop) begin
            logic [31:0] data;
            int response;
            int action = random_below(lenient ? 12 : 6);
            case (action)
                0: axi_read(ID, data, response);
                1: axi_read(STATUS, data, response);
                2: axi_read(ENABLE_LO, data, response);
                3: axi_read(KERNEL_HI, data, response);
                4: axi_read(CTRL, data, response);
                5: axi_read(12'h040 + 12'(4 * random_below(16)), data, response);
                6: begin
                    bit run = random_below(4) != 0;
                    axi_write(CTRL, {31'd0, run}, 4'hF, response);
                    if (response == OKAY)
                        run_shadow = run;
                end
                7: begin
                    data = random_word() | 32'hFFF0_0000;
                    axi_write(ENABLE_LO, data, 4'hF, response);
                    if (response == OKAY)
                        enable_shadow[31:0] = data;
                end
                8: begin
                    data = random_word();
                    axi_write(KERNEL_LO, data, 4'hF, response);
                    if (response == OKAY)
                        kernel_shadow[31:0] = data;
                end
                9: axi_write(STATUS, 32'h0000_0300, 4'hF, response);
                10: axi_read(TABLE_DATA_LO, data, response);
                default: axi_read(KERNEL_LO, data, response);
            endcase
            wait_cycles(random_below(20));
        end
        axi_running = 1'b0;
    endtask

    task automatic stop_vectors();
        vector_stop = 1'b1;
        while (vector_running)
            @(posedge clk);
        vector_stop = 1'b0;
    endtask

    task automatic stop_axi();
        axi_stop = 1'b1;
        while (axi_running)
            @(posedge clk);
        axi_stop = 1'b0;
    endtask

    // registers back to the workload's, with no vector in flight
    task automatic restore_registers();
        write_kernels(group_kernels(GROUP_WORKLOAD));
        write_enables({CHANNELS{1'b1}});
        write_run(1'b1);
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        for (int poll = 0; poll < 200; poll++) begin
            read_status(status);
            if (!status[STATUS_CORE_RESET])
                return;
        end
        fail("STATUS.CORE_RESET stayed high");
    endtask

    // An AXI access is offered before the release and held until taken. It
    // touches TABLE_ADDR only, so no expectation depends on it.
    task automatic access_at_release(bit write, bit core, bit axi, bit ahead_of_edge, int stagger);
        int response = ABANDONED;
        logic [31:0] data;
        fork
            pulse_resets(core, axi, ahead_of_edge, stagger);
            begin
                wait_cycles(2);
                axi_acquire();
                if (write) begin
                    s_axi_awaddr  <= #(DRIVE_DELAY) TABLE_ADDR;
                    s_axi_wdata   <= #(DRIVE_DELAY) 32'h0000_02A5;
                    s_axi_wstrb   <= #(DRIVE_DELAY) 4'hF;
                    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
                    s_axi_wvalid  <= #(DRIVE_DELAY) 1'b1;
                end else begin
                    s_axi_araddr  <= #(DRIVE_DELAY) ID;
                    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
                end
                axi_busy = 1'b0;
                while (!s_axi_aresetn)
                    @(posedge s_axi_aclk);
                if (write)
                    axi_write(TABLE_ADDR, 32'h0000_02A5, 4'hF, response);
                else
                    axi_read(ID, data, response);
            end
        join
        if (response != OKAY)
            fail($sformatf("AXI %s offered at the reset release: response %0d", write ? "write" : "read", response));
        else if (write)
            read_expect(TABLE_ADDR, 32'h2A5, 32'h3FF, OKAY);
        else if (data[31:8] != 24'h4D4D45)
            fail($sformatf("ID read at the reset release gave %08h", data));
    endtask

    // CORE_RESET must be seen while the core reset lasts, and register and
    // table accesses are answered meanwhile
    task automatic core_reset_with_register_access(bit ahead_of_edge);
        bit seen = 1'b0;
        logic [31:0] status;
        int response;
        fork
            pulse_resets(1'b1, 1'b0, ahead_of_edge, 0);
            begin
                wait_cycles(2);
                for (int poll = 0; poll < 6; poll++) begin
                    read_status(status);
                    seen |= status[STATUS_CORE_RESET];
                end
                write_expect(KERNEL_HI, {16'd0, kernel_shadow[47:32]}, OKAY);
                read_expect(KERNEL_HI, {16'd0, kernel_shadow[47:32]}, 32'h0000_FFFF, OKAY);
            end
        join
        if (!seen)
            fail("STATUS.CORE_RESET not seen during a core reset");
        wait_core_ready();
    endtask

    task automatic test_resets();
        configure(GROUP_WORKLOAD);
        plan_random(400000, 70, 30);
        arm_ready_now();
        for (int round = 0; round < 8; round++) begin
            int kind = round % 4;
            bit random_start = round >= 4;
            bit core = kind != 1;
            bit axi = kind != 0;
            bit ahead = random_below(2) == 1;
            int stagger = kind == 3 ? random_range(1, 6) : 0;
            $display("reset round %0d: %s%s%s, %s", round, core ? "rst_n " : "", axi ? "s_axi_aresetn " : "",
                     stagger != 0 ? "staggered release" : "", random_start ? "random start" : "mid-traffic");

            // traffic, then the reset at a random moment
            lenient = random_start;
            vector_gap_max = random_below(3);
            response_delay_max = random_below(3);
            fork
                vector_traffic();
                axi_traffic();
            join_none
            wait_cycles(random_range(300, 1500));

            // the vector port keeps its word offered through the reset
            if (kind == 0)
                core_reset_with_register_access(ahead);
            else begin
                stop_axi();
                access_at_release(round % 2 == 1, core, axi, ahead, stagger);
            end
            stop_vectors();
            stop_axi();
            lenient = 1'b0;

            // recovery: known registers, whole vectors, exact results
            settle("reset recovery");
            restore_registers();
            write_expect(STATUS, 32'h0000_0300, OKAY);
            order_error_expected = 1'b0;
            channel_error_expected = 1'b0;
            fork
                vector_traffic();
            join_none
            wait_cycles(2 * channel_cycles());
            stop_vectors();
            wait_idle("after reset");
            check_sticky("after reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: crossings (DR-5 and resets in each cycle of a table access)
    // ------------------------------------------------------------------------

    task automatic test_crossings();
        int first = group_first(GROUP_WORKLOAD);
        configure(GROUP_WORKLOAD);

        // AXI reset in each clk cycle around a channel start
        for (int offset = 0; offset < 16; offset++) begin
            int index = first + (5 + 7 * offset) % CHANNELS;
            bit ahead = offset % 2 == 0 ? 1'b1 : 1'b0;
            wait_idle("DR-5");
            prepare_channel(index);
            fork
                send_case(index);
                begin
                    // word 14 is taken, then the reset lands offset cycles on
                    while (!(vec_valid && vec_ready && vec_word == 14))
                        @(posedge clk);
                    wait_cycles(offset / 2 + (offset % 2));
                    if (!ahead)
                        @(posedge clk);
                    pulse_resets(1'b0, 1'b1, ahead, 0);
                end
            join
            wait_cycles(4);
            restore_registers();
            // one result with its own context, or none; never two
            settle("DR-5");
        end

        // core reset in each cycle of a table write
        for (int offset = 0; offset < 16; offset++)
            table_write_under_reset(1'b1, offset);

        // AXI reset in each cycle of a table write
        for (int offset = 0; offset < 16; offset++)
            table_write_under_reset(1'b0, offset);

        // the block still computes
        restore_registers();
        for (int index = first; index < first + 6; index++)
            send_case(index);
        wait_idle("after crossings");
    endtask

    // A write answered OKAY must have been done; SLVERR may or may not.
    task automatic table_write_under_reset(bit core, int offset);
        int table_index = offset % 3;
        int address = (17 * offset + 3) % table_length(table_index);
        logic [63:0] original = table_word(table_index, address);
        logic [63:0] changed = ~original;
        logic [63:0] readback;
        logic [31:0] data;
        int response_low = ABANDONED;
        int response_high = ABANDONED;
        int response;

        wait_idle("table write under reset");
        write_run(1'b0);
        write_expect(TABLE_ADDR, table_index << 8 | address, OKAY);
        if (table_index == TABLE_GRAM)
            changed[63:48] = '0;
        fork
            begin
                axi_write(TABLE_DATA_LO, changed[31:0], 4'hF, response_low);
                if (response_low != ABANDONED)
                    axi_write(TABLE_DATA_HI, changed[63:32], 4'hF, response_high);
            end
            begin
                wait_cycles(offset + 1);
                pulse_resets(core, !core, offset % 2 == 0, 0);
            end
        join
        wait_cycles(4);
        if (!core)
            restore_registers();
        write_run(1'b0);
        wait_core_ready();

        // read back both halves
        write_expect(TABLE_ADDR, table_index << 8 | address, OKAY);
        axi_read(TABLE_DATA_LO, data, response);
        readback[31:0] = data;
        if (response != OKAY)
            fail($sformatf("table read after reset: response %0d", response));
        axi_read(TABLE_DATA_HI, data, response);
        readback[63:32] = data;
        if (response != OKAY)
            fail($sformatf("table read after reset: response %0d", response));
        if (response_low == OKAY && readback[31:0] != changed[31:0])
            fail($sformatf("table %0d word %0d: low half answered OKAY but reads %08h, written %08h",
                           table_index, address, readback[31:0], changed[31:0]));
        if (response_high == OKAY && readback[63:32] != changed[63:32])
            fail($sformatf("table %0d word %0d: high half answered OKAY but reads %08h, written %08h",
                           table_index, address, readback[63:32], changed[63:32]));
        if (readback[31:0] != original[31:0] && readback[31:0] != changed[31:0])
            fail($sformatf("table %0d word %0d: low half reads %08h, neither value", table_index, address, readback[31:0]));
        if (readback[63:32] != original[63:32] && readback[63:32] != changed[63:32])
            fail($sformatf("table %0d word %0d: high half reads %08h, neither value", table_index, address, readback[63:32]));

        // the next access is answered by its own acknowledgement
        write_expect(TABLE_ADDR, table_index << 8 | address, OKAY);
        write_expect(TABLE_DATA_LO, original[31:0], OKAY);
        write_expect(TABLE_DATA_HI, original[63:32], OKAY);
        check_table_word(table_index, address, original);
        write_run(1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Test: tables and registers
    // ------------------------------------------------------------------------

    task automatic test_tables();
        int first = group_first(GROUP_WORKLOAD);
        logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h02C, 12'h034, 12'h100, 12'hFFC};

        // reset values
        read_expect(CTRL, 32'h0, 32'h1, OKAY);
        read_expect(STATUS, 32'h1, 32'h303, OKAY);
        read_expect(ENABLE_LO, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_expect(ENABLE_HI, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_expect(KERNEL_LO, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_expect(KERNEL_HI, 32'h0, 32'h0000_FFFF, OKAY);
        read_expect(TABLE_ADDR, 32'h0, 32'h3FF, OKAY);

        // loads and full read-back
        load_tables();
        for (int table_index = 0; table_index < 3; table_index++)
            check_table(table_index);
        read_expect(TABLE_ADDR, TABLE_GRAM << 8 | GRAM_WORDS, 32'h3FF, OKAY);

        // register fields and byte strobes
        write_expect(ENABLE_HI, 32'hFFFF_FFFF, OKAY);
        read_expect(ENABLE_HI, 32'h0000_FFFF, 32'hFFFF_FFFF, OKAY);
        write_expect(ENABLE_LO, 32'hA5C3_0F1E, OKAY);
        begin
            int strobe_response;
            axi_write(ENABLE_LO, 32'h1234_5678, 4'b0101, strobe_response);
            if (strobe_response != OKAY)
                fail("strobed write refused");
        end
        read_expect(ENABLE_LO, 32'hA534_0F78, 32'hFFFF_FFFF, OKAY);
        write_expect(KERNEL_LO, 32'h5A5A_F00F, OKAY);
        read_expect(KERNEL_LO, 32'h5A5A_F00F, 32'hFFFF_FFFF, OKAY);
        write_expect(KERNEL_HI, 32'h0000_C3A5, OKAY);
        read_expect(KERNEL_HI, 32'h0000_C3A5, 32'h0000_FFFF, OKAY);
        kernel_shadow = {16'hC3A5, 32'h5A5A_F00F};
        write_expect(ENABLE_LO, 32'h0, OKAY);
        write_expect(ENABLE_HI, 32'h0, OKAY);
        enable_shadow = '0;
        write_expect(CTRL, 32'h1, OKAY);
        read_expect(CTRL, 32'h1, 32'h1, OKAY);
        write_expect(CTRL, 32'h0, OKAY);
        read_expect(ID, 32'h4D4D_4500 | lanes, 32'hFFFF_FFFF, OKAY);
        // the interface names no response for a write to a read-only register
        begin
            int response;
            axi_write(ID, 32'h0, 4'hF, response);
            if (response != OKAY && response != SLVERR)
                fail($sformatf("write to ID: response %0d", response));
        end
        read_expect(ID, 32'h4D4D_4500 | lanes, 32'hFFFF_FFFF, OKAY);

        // unmapped addresses
        foreach (unmapped[i]) begin
            read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
            write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
        end
        read_expect(ENABLE_LO, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_expect(CTRL, 32'h0, 32'h1, OKAY);
        // bits 1:0 of an address are ignored
        write_expect(ENABLE_LO | 12'h3, 32'h0000_00FF, OKAY);
        read_expect(ENABLE_LO | 12'h1, 32'h0000_00FF, 32'hFFFF_FFFF, OKAY);
        write_expect(ENABLE_LO, 32'h0, OKAY);

        // reserved table 3
        write_expect(TABLE_ADDR, 32'h305, OKAY);
        write_expect(TABLE_DATA_LO, 32'hDEAD_BEEF, SLVERR);
        write_expect(TABLE_DATA_HI, 32'hDEAD_BEEF, SLVERR);
        read_expect(TABLE_DATA_LO, 32'h0, 32'h0, SLVERR);
        read_expect(TABLE_DATA_HI, 32'h0, 32'h0, SLVERR);
        read_expect(TABLE_ADDR, 32'h305, 32'h3FF, OKAY);
        for (int table_index = 0; table_index < 3; table_index++)
            check_table_word(table_index, 5, table_word(table_index, 5));

        // half-word writes through the bit mask, then the Gram word's top bits
        write_expect(TABLE_ADDR, TABLE_BOC << 8 | 100, OKAY);
        begin
            int strobe_response;
            axi_write(TABLE_DATA_LO, 32'hFFFF_FFFF, 4'b0010, strobe_response);
            if (strobe_response != OKAY)
                fail("strobed table write refused");
        end
        check_table_word(TABLE_BOC, 100, table_word(TABLE_BOC, 100) | 64'h0000_FF00);
        write_expect(TABLE_ADDR, TABLE_BOC << 8 | 100, OKAY);
        write_expect(TABLE_DATA_LO, kernel_boc[100][31:0], OKAY);
        check_table_word(TABLE_BOC, 100, table_word(TABLE_BOC, 100));
        write_expect(TABLE_ADDR, TABLE_GRAM << 8 | 9, OKAY);
        write_expect(TABLE_DATA_HI, 32'hFFFF_0000 | gram[9][47:32], OKAY);
        check_table_word(TABLE_GRAM, 9, table_word(TABLE_GRAM, 9));
        // the address wraps from 255 to 0
        write_expect(TABLE_ADDR, TABLE_BPSK << 8 | 255, OKAY);
        read_expect(TABLE_DATA_HI, 32'h0, 32'h0, OKAY);
        read_expect(TABLE_ADDR, TABLE_BPSK << 8, 32'h3FF, OKAY);
        // a low half access does not advance the address
        read_expect(TABLE_DATA_LO, kernel_bpsk[0][31:0], 32'hFFFF_FFFF, OKAY);
        read_expect(TABLE_ADDR, TABLE_BPSK << 8, 32'h3FF, OKAY);

        // refused with RUN set and the engine idle
        write_expect(CTRL, 32'h1, OKAY);
        run_shadow = 1'b1;
        write_expect(TABLE_ADDR, TABLE_GRAM << 8 | 20, OKAY);
        write_expect(TABLE_DATA_LO, 32'h0, SLVERR);
        write_expect(TABLE_DATA_HI, 32'h0, SLVERR);
        read_expect(TABLE_DATA_LO, 32'h0, 32'h0, SLVERR);
        read_expect(TABLE_DATA_HI, 32'h0, 32'h0, SLVERR);
        read_expect(TABLE_ADDR, TABLE_GRAM << 8 | 20, 32'h3FF, OKAY);
        write_run(1'b0);
        check_table_word(TABLE_GRAM, 20, table_word(TABLE_GRAM, 20));

        // refused while a channel is read, with RUN cleared in mid-channel
        write_kernels(group_kernels(GROUP_WORKLOAD));
        write_enables({CHANNELS{1'b1}});
        write_run(1'b1);
        send_case(first + 7);
        wait_cycles(40);
        read_expect(STATUS, 32'h0, 32'h1, OKAY);
        write_run(1'b0);
        send_case(first + 8);
        write_expect(TABLE_ADDR, TABLE_BPSK << 8 | 90, OKAY);
        write_expect(TABLE_DATA_LO, 32'h0, SLVERR);
        read_expect(TABLE_DATA_HI, 32'h0, 32'h0, SLVERR);
        read_expect(TABLE_ADDR, TABLE_BPSK << 8 | 90, 32'h3FF, OKAY);
        wait_channel(7, "RUN cleared in mid-channel");
        // channel 8 stays pending while RUN is clear
        wait_cycles(channel_cycles() + 200);
        if (last_result_cycle[8] >= 0)
            fail("a channel started while RUN was clear");
        read_expect(STATUS, 32'h1, 32'h1, OKAY);
        check_table_word(TABLE_BPSK, 90, table_word(TABLE_BPSK, 90));
        write_run(1'b1);
        wait_idle("RUN set again");

        // enable cleared while pending releases a held word
        write_run(1'b0);
        send_case(first + 9);
        fork
            send_case_words(first + 9, 0, 4);
            begin
                wait_cycles(60);
                if (next_word[9] == 5)
                    fail("words of a pending channel were not held");
                write_enables(enable_shadow & ~(48'd1 << 9));
                // the pending vector is dropped with its result
                expected_count[9] = 0;
            end
        join
        wait_cycles(20);
        write_enables({CHANNELS{1'b1}});
        send_case_words(first + 9, 5, 15);
        write_run(1'b1);
        wait_idle("enable cleared while pending");

        // kernel select written in mid-channel acts at the next start
        begin
            int index = group_first(GROUP_ALTERNATE) + 20;
            int next = group_first(GROUP_ALTERNATE_NEXT) + 20;
            set_channel_kernel(20, case_kernel(index));
            send_case(index);
            wait_cycles(100);
            set_channel_kernel(20, case_kernel(next));
            wait_results("kernel select in mid-channel");
            send_case(next);
            wait_idle("kernel select at the next start");
        end

        // a read and a write offered in the same cycle
        same_cycle_read_write();

        // sticky bits: W1C, a zero write, strobes
        offer_word(5, 3, 0, 64'h0);
        offer_word(50, 0, 0, 64'h0);
        wait_cycles(10);
        read_expect(STATUS, 32'h300, 32'h300, OKAY);
        write_expect(STATUS, 32'h0, OKAY);
        read_expect(STATUS, 32'h300, 32'h300, OKAY);
        begin
            int strobe_response;
            axi_write(STATUS, 32'h0000_0300, 4'b1101, strobe_response);
        end
        read_expect(STATUS, 32'h300, 32'h300, OKAY);
        write_expect(STATUS, 32'h100, OKAY);
        read_expect(STATUS, 32'h200, 32'h300, OKAY);
        write_expect(STATUS, 32'h200, OKAY);
        read_expect(STATUS, 32'h000, 32'h300, OKAY);
        order_error_expected = 1'b0;
        channel_error_expected = 1'b0;
        w1c_sweep();
        held_words_every_channel();
    endtask

    // Each channel in turn is made pending with RUN clear, and words of its
    // next vector are offered. Only the port register and the two buffer
    // entries may take them. Clearing the enable then drops the pending
    // vector and releases the words.
    task automatic held_words_every_channel();
        int first = group_first(GROUP_WORKLOAD);
        int next = group_first(GROUP_ALTERNATE);
        write_run(1'b0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            prepare_channel(first + channel);
            send_case(first + channel);
            fork
                send_case_words(next + channel, 0, 4);
                begin
                    wait_cycles(60);
                    if (next_word[channel] > 3)
                        fail($sformatf("channel %0d: %0d words taken for a pending channel, at most 3 may be",
                                       channel, next_word[channel]));
                    write_enables(enable_shadow & ~(48'd1 << channel));
                    expected_count[channel] = 0;
                end
            join
            write_enables({CHANNELS{1'b1}});
        end
        write_run(1'b1);
        wait_idle("held words of every channel");
    endtask

    // The write is taken first and the read after the write's response.
    task automatic same_cycle_read_write();
        bit write_taken = 1'b0;
        bit read_taken = 1'b0;
        bit response_taken = 1'b0;
        bit read_done = 1'b0;
        int edges = 0;
        axi_acquire();
        @(posedge s_axi_aclk);
        s_axi_awaddr  <= #(DRIVE_DELAY) ENABLE_LO;
        s_axi_wdata   <= #(DRIVE_DELAY) 32'h0F0F_3C3C;
        s_axi_wstrb   <= #(DRIVE_DELAY) 4'hF;
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
        s_axi_wvalid  <= #(DRIVE_DELAY) 1'b1;
        s_axi_araddr  <= #(DRIVE_DELAY) ENABLE_LO;
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
        s_axi_bready  <= #(DRIVE_DELAY) 1'b1;
        s_axi_rready  <= #(DRIVE_DELAY) 1'b1;
        while (!read_done && edges < 200) begin
            @(posedge s_axi_aclk);
            edges++;
            if (s_axi_arvalid && s_axi_arready) begin
                if (!response_taken)
                    fail("read taken before the write's response was accepted");
                read_taken = 1'b1;
                s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                write_taken = 1'b1;
                s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
                s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                response_taken = 1'b1;
                if (s_axi_bresp != 2'd0)
                    fail("same-cycle write refused");
            end
            if (s_axi_rvalid && s_axi_rready) begin
                read_done = 1'b1;
                if (s_axi_rdata != 32'h0F0F_3C3C)
                    fail($sformatf("same-cycle read returned %08h, not the value just written", s_axi_rdata));
            end
        end
        if (!read_done)
            fail("same-cycle read and write did not finish");
        axi_abandon();
        enable_shadow[31:0] = 32'h0F0F_3C3C;
        write_enables({CHANNELS{1'b1}});
    endtask

    // An error and its W1C meet at swept distances. The bit reads set when
    // the error came last, so once set along the sweep it must stay set.
    task automatic w1c_sweep();
        bit seen_set = 1'b0;
        bit seen_clear = 1'b0;
        for (int offset = 0; offset < 14; offset++) begin
            logic [31:0] status;
            fork
                begin
                    wait_cycles(offset);
                    offer_word(6, 9, 0, 64'h0);
                end
                write_expect(STATUS, 32'h100, OKAY);
            join
            wait_cycles(10);
            read_status(status);
            if (status[STATUS_ORDER_ERROR])
                seen_set = 1'b1;
            else begin
                seen_clear = 1'b1;
                if (seen_set)
                    fail($sformatf("ORDER_ERROR lost when its W1C came %0d cycles ahead", offset));
            end
            write_expect(STATUS, 32'h100, OKAY);
        end
        if (!seen_set || !seen_clear)
            fail("the W1C sweep did not cross the error");
        order_error_expected = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Test: word streams (DR-6)
    // ------------------------------------------------------------------------

    task automatic test_words();
        logic [79:0] expected_list [$];
        int result_mark = 0;
        configure(GROUP_WORKLOAD);
        result_log.delete();
        for (int position = 0; position < STREAM_MAX; position++) begin
            logic [31:0] operation = word_stream[position];
            int code = int'(operation[31:28]);
            int channel = int'(operation[27:22]);
            int word = int'(operation[21:18]);
            int argument = int'(operation[15:0]);
            if (code == STREAM_END)
                break;
            case (code)
                STREAM_WORD:
                    offer_word(channel, word, case_exponent(argument), case_words[16 * argument + word]);
                STREAM_RESET: begin
                    wait_cycles(10);
                    pulse_resets(1'b1, 1'b0, 1'b1, 0);
                    wait_cycles(4);
                end
                STREAM_EXPECT:
                    expected_list.push_back(case_results[argument]);
                STREAM_CHECK: begin
                    logic [31:0] status;
                    wait_cycles(40);
                    wait_idle("word stream");
                    wait_cycles(channel_cycles() + 100);
                    if (result_log.size() - result_mark != expected_list.size())
                        fail($sformatf("word stream step %0d: %0d results, expected %0d", position,
                                       result_log.size() - result_mark, expected_list.size()));
                    else
                        foreach (expected_list[i])
                            if (result_log[result_mark + i] !== expected_list[i])
                                fail($sformatf("word stream step %0d: expected %020h, got %020h", position,
                                               expected_list[i], result_log[result_mark + i]));
                    read_status(status);
                    if (status[9:8] != argument[1:0])
                        fail($sformatf("word stream step %0d: sticky bits %02b, expected %02b", position,
                                       status[9:8], argument[1:0]));
                    check_sticky("word stream");
                    result_mark = result_log.size();
                    expected_list.delete();
                end
                default:
                    fail($sformatf("bench error: stream operation %08h", operation));
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: directed arithmetic cases
    // ------------------------------------------------------------------------

    task automatic test_directed();
        int groups [7] = '{GROUP_WINNERS, GROUP_RESIDUAL, GROUP_EXPONENT_SCALING, GROUP_TIES,
                           GROUP_SATURATION, GROUP_EXPONENT_EDGES, GROUP_COMPARE};
        int scaling = group_first(GROUP_EXPONENT_SCALING);
        configure(GROUP_WORKLOAD);
        result_log.delete();
        foreach (groups[g])
            for (int index = group_first(groups[g]); index < group_first(groups[g]) + group_size(groups[g]); index++) begin
                prepare_channel(index);
                send_case(index);
            end
        wait_idle("directed cases");

        // S-1: the residual does not depend on the exponent
        begin
            logic [13:0] residuals [$];
            foreach (result_log[i])
                if (int'(result_log[i][5:0]) == case_channel(scaling))
                    residuals.push_back(result_log[i][79:66]);
            if (residuals.size() != 3)
                fail($sformatf("exponent scaling: %0d results", residuals.size()));
            else if (residuals[0] != residuals[1] || residuals[0] != residuals[2])
                fail($sformatf("exponent scaling: residuals %0d, %0d, %0d differ", residuals[0], residuals[1], residuals[2]));
        end

        // the same cases once more, back to back with a random ready
        plan_random(40000, 70, 40);
        arm_ready_now();
        foreach (groups[g])
            for (int index = group_first(groups[g]); index < group_first(groups[g]) + group_size(groups[g]); index++) begin
                prepare_channel(index);
                send_case(index);
            end
        wait_idle("directed cases, random ready");
    endtask

    // ------------------------------------------------------------------------
    // Test: core resets across the result tail
    // ------------------------------------------------------------------------

    // The latency of one case on an idle engine is measured first. A core
    // reset then lands in each cycle of a window ahead of that case's result,
    // across the minimum compare, the solver, both CORDIC units and the result
    // buffer. A result that leaves before the reset is checked as usual and
    // none may follow it. STATUS.IDLE must stay high after the reset. A core
    // reset with every channel pending and RUN clear must leave none pending,
    // and the next vectors give their exact results.
    task automatic test_tail_resets();
        int index = group_first(GROUP_LATENCY);
        int channel = case_channel(index);
        int latency;
        configure(GROUP_WORKLOAD);
        prepare_channel(index);
        wait_cycles(8);
        send_case(index);
        wait_results("tail latency");
        latency = int'(last_result_cycle[channel] - completed_cycle[channel]);
        $display("tail latency of case %0d (channel %0d): %0d cycles", index, channel, latency);

        for (int lead = TAIL_LEAD_MIN; lead <= TAIL_LEAD_MAX; lead++) begin
            longint reset_cycle;
            wait_idle("tail resets");
            wait_cycles(8);
            send_case(index);
            reset_cycle = completed_cycle[channel] + latency - lead;
            while (cycle < reset_cycle - 1)
                @(posedge clk);
            pulse_resets(1'b1, 1'b0, lead % 2 == 1, 0);
            check_idle_after_reset($sformatf("tail reset %0d cycles ahead", lead), IDLE_POLLS);
            wait_core_ready();
        end

        // a core reset clears every pending bit, so no channel starts
        write_run(1'b0);
        for (int next = group_first(GROUP_WORKLOAD); next < group_first(GROUP_WORKLOAD) + CHANNELS; next++) begin
            prepare_channel(next);
            send_case(next);
        end
        wait_cycles(20);
        pulse_resets(1'b1, 1'b0, 1'b0, 0);
        check_idle_after_reset("core reset with channels pending", IDLE_POLLS);
        wait_core_ready();
        write_run(1'b1);
        wait_cycles(channel_cycles() + latency_bound());
        check_idle_after_reset("RUN set after the core reset", 2);

        // exact results after the last reset
        for (int next = group_first(GROUP_LATENCY); next < group_first(GROUP_LATENCY) + group_size(GROUP_LATENCY); next++) begin
            prepare_channel(next);
            send_case(next);
        end
        wait_idle("after tail resets");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        int seed = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        $display("test %s, seed %0d", test_name, seed);

        start_block();
        case (test_name)
            "workload":    test_workload();
            "stalls":      test_stalls();
            "ready":       test_ready();
            "resets":      test_resets();
            "crossings":   test_crossings();
            "tables":      test_tables();
            "tail_resets": test_tail_resets();
            "words":       test_words();
            "directed":    test_directed();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        // nothing outstanding, nothing late
        wait_results("end of run");
        wait_cycles(channel_cycles() + 200);
        if (outstanding(1) != 0)
            fail("results outstanding at the end");
        check_sticky("end of run");
        $display("%0d results checked, %0d cycles", results_seen, cycle);
        finish_run();
    end

endmodule
