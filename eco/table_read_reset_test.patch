--- a/tb/berneray_mme_tb.sv
+++ b/tb/berneray_mme_tb.sv
@@ -1632,13 +1632,8 @@
         read_expect(CTRL, 32'h1, 32'h1, OKAY);
         write_expect(CTRL, 32'h0, OKAY);
         read_expect(ID, 32'h4D4D_4500 | lanes, 32'hFFFF_FFFF, OKAY);
-        // the interface names no response for a write to a read-only register
-        begin
-            int response;
-            axi_write(ID, 32'h0, 4'hF, response);
-            if (response != OKAY && response != SLVERR)
-                fail($sformatf("write to ID: response %0d", response));
-        end
+        // a read-only register takes the write with no effect
+        write_expect(ID, 32'h0, OKAY);
         read_expect(ID, 32'h4D4D_4500 | lanes, 32'hFFFF_FFFF, OKAY);
 
         // unmapped addresses
@@ -2040,6 +2035,187 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Test: core resets across a table read
+    // ------------------------------------------------------------------------
+
+    // a word with both halves non-zero, so that data 0 is never the right half
+    function automatic int nonzero_address(int table_index, int start);
+        for (int step = 0; step < table_length(table_index); step++) begin
+            int address = (start + step) % table_length(table_index);
+            logic [63:0] word = table_word(table_index, address);
+            if (word[31:0] != 0 && word[63:32] != 0)
+                return address;
+        end
+        return -1;
+    endfunction
+
+    // a table access is answered by this s_axi_aclk edge after its take
+    localparam int TABLE_ANSWER_EDGES = 7;
+
+    // A core reset of the minimum length falls offset clk cycles after the
+    // read is taken, at the given fraction of that cycle, while RREADY is
+    // high. Answer is the number of clk cycles from the take to the response.
+    task automatic table_read_under_reset(int table_index, int address, bit high, int offset, real phase,
+                                          output int response, output int answer);
+        logic [63:0] word = table_word(table_index, address);
+        logic [31:0] expected = high ? word[63:32] : word[31:0];
+        logic [31:0] data = '0;
+        int responses = 0;
+        int edges = 0;
+        bit reset_done = 1'b0;
+        realtime take_time;
+        string half = high ? "high" : "low";
+        string trial = $sformatf("table %0d word %0d %s half, core reset %0d cycles and %0.2f ns after the take",
+                                 table_index, address, half, offset, phase * period_ns);
+        response = ABANDONED;
+        answer = -1;
+
+        // idle, core out of reset, RUN clear
+        read_expect(STATUS, 32'h1, 32'h3, OKAY);
+        read_expect(CTRL, 32'h0, 32'h1, OKAY);
+        write_expect(TABLE_ADDR, table_index << 8 | address, OKAY);
+
+        // take
+        axi_acquire();
+        s_axi_araddr  <= #(DRIVE_DELAY) (high ? TABLE_DATA_HI : TABLE_DATA_LO);
+        s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
+        s_axi_rready  <= #(DRIVE_DELAY) 1'b1;
+        forever begin
+            @(posedge s_axi_aclk);
+            if (s_axi_arvalid && s_axi_arready)
+                break;
+            if (++edges > AXI_TIMEOUT) begin
+                fail($sformatf("%s: read not taken", trial));
+                axi_abandon();
+                return;
+            end
+        end
+        take_time = $realtime;
+        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
+
+        // reset, and every response until 8 edges after it ends
+        fork
+            begin
+                #(offset * period_ns + phase * period_ns);
+                rst_n = 1'b0;
+                core_reset_asserted();
+                #(RESET_CYCLES * period_ns);
+                rst_n = 1'b1;
+                reset_done = 1'b1;
+            end
+            begin
+                int after = 0;
+                edges = 0;
+                while (after < 8 && edges <= AXI_TIMEOUT) begin
+                    @(posedge s_axi_aclk);
+                    edges++;
+                    if (s_axi_rvalid && s_axi_rready) begin
+                        if (responses == 0) begin
+                            response = int'(s_axi_rresp);
+                            data = s_axi_rdata;
+                            answer = int'(($realtime - take_time) / period_ns);
+                        end
+                        responses++;
+                    end
+                    if (reset_done && responses > 0)
+                        after++;
+                end
+            end
+        join
+        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
+        axi_busy = 1'b0;
+
+        // response
+        if (responses == 0)
+            fail($sformatf("%s: no response", trial));
+        else if (responses > 1)
+            fail($sformatf("%s: %0d responses to one read", trial, responses));
+        if (answer > 2 * TABLE_ANSWER_EDGES)
+            fail($sformatf("%s: answered %0d clk cycles after the take", trial, answer));
+        if (response == SLVERR && data != 32'h0)
+            fail($sformatf("%s: SLVERR with data %08h", trial, data));
+        else if (response == OKAY && data != expected)
+            fail($sformatf("%s: OKAY with data %08h, expected %08h", trial, data, expected));
+        else if (response != SLVERR && response != OKAY && responses != 0)
+            fail($sformatf("%s: response %0d", trial, response));
+
+        // the address advances after an OKAY high half only
+        wait_core_ready();
+        begin
+            int next = response == OKAY && high ? (address + 1) % 256 : address;
+            logic [31:0] pointer;
+            int pointer_response;
+            axi_read(TABLE_ADDR, pointer, pointer_response);
+            if (pointer_response != OKAY)
+                fail($sformatf("%s: TABLE_ADDR read: response %0d", trial, pointer_response));
+            else if (pointer[9:0] != 10'(table_index << 8 | next))
+                fail($sformatf("%s: TABLE_ADDR %03h after response %0d, expected %03h", trial, pointer[9:0],
+                               response, table_index << 8 | next));
+        end
+
+        // the next read is answered by its own acknowledgement
+        check_table_word(table_index, address, word);
+    endtask
+
+    // Each table and half is read with a core reset in each clk cycle from
+    // the take to 4 cycles past the latest answer seen, and at least to 14,
+    // at three phases of the cycle. The sweep must give both outcomes.
+    task automatic test_table_resets();
+        real phases [3] = '{0.04, 0.5, 0.9};
+        int trials = 0;
+        int slverr_trials = 0;
+        int okay_trials = 0;
+        load_tables();
+        write_run(1'b0);
+
+        for (int table_index = 0; table_index < 3; table_index++)
+            for (int high = 0; high < 2; high++) begin
+                string half = high == 1 ? "high" : "low";
+                int sweep_trials = 0;
+                int sweep_slverr = 0;
+                int sweep_okay = 0;
+                int sweep_failed = 0;
+                int latest = 0;
+                int last_offset = 14;
+                for (int offset = 0; offset <= last_offset; offset++)
+                    foreach (phases[p]) begin
+                        int address = nonzero_address(table_index, 7 * offset + 61 * p + 29 * high);
+                        int failures_before = failures;
+                        int response;
+                        int answer;
+                        if (address < 0) begin
+                            fail($sformatf("bench error: table %0d has no word with both halves non-zero", table_index));
+                            return;
+                        end
+                        table_read_under_reset(table_index, address, high == 1, offset, phases[p], response, answer);
+                        sweep_trials++;
+                        if (response == SLVERR)
+                            sweep_slverr++;
+                        if (response == OKAY)
+                            sweep_okay++;
+                        if (failures != failures_before)
+                            sweep_failed++;
+                        if (answer > latest)
+                            latest = answer;
+                        if (latest + 4 > last_offset)
+                            last_offset = latest + 4;
+                    end
+                $display("table %0d %s half: offsets 0 to %0d, latest answer %0d cycles after the take",
+                         table_index, half, last_offset, latest);
+                $display("table %0d %s half: %0d trials, %0d SLVERR, %0d OKAY, %0d failed",
+                         table_index, half, sweep_trials, sweep_slverr, sweep_okay, sweep_failed);
+                trials += sweep_trials;
+                slverr_trials += sweep_slverr;
+                okay_trials += sweep_okay;
+            end
+
+        $display("table resets: %0d trials, %0d SLVERR, %0d OKAY", trials, slverr_trials, okay_trials);
+        if (slverr_trials == 0 || okay_trials == 0)
+            fail($sformatf("table resets: %0d SLVERR and %0d OKAY, the sweep did not cross the reset window",
+                           slverr_trials, okay_trials));
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
 
@@ -2053,16 +2229,17 @@
 
         start_block();
         case (test_name)
-            "workload":    test_workload();
-            "stalls":      test_stalls();
-            "ready":       test_ready();
-            "resets":      test_resets();
-            "crossings":   test_crossings();
-            "tables":      test_tables();
-            "tail_resets": test_tail_resets();
-            "words":       test_words();
-            "directed":    test_directed();
-            default:       fail($sformatf("unknown test %s", test_name));
+            "workload":     test_workload();
+            "stalls":       test_stalls();
+            "ready":        test_ready();
+            "resets":       test_resets();
+            "crossings":    test_crossings();
+            "tables":       test_tables();
+            "tail_resets":  test_tail_resets();
+            "table_resets": test_table_resets();
+            "words":        test_words();
+            "directed":     test_directed();
+            default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
         // nothing outstanding, nothing late
