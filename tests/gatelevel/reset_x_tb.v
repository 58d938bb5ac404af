// ============================================================================
// reset_x_tb.v : control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns / 10ps

module reset_x_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real    CLK_HALF      = 3.65;
    localparam integer RESET_CYCLES  = 8;
    localparam integer FREE_CYCLES   = 3;
    localparam integer CHECK_CYCLES  = 32;
    localparam integer CONTROLS      = 11;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk;
    reg          s_axi_aclk;
    reg          rst_n;
    reg          s_axi_aresetn;

    wire         vec_ready;
    wire [79:0]  res_data;
    wire         res_valid;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire [7:0]   scan_out;

    // every input idle and low, functional mode
    berneray_mme dut (
        .clk           (clk),
        .rst_n         (rst_n),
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
        .s_axi_aresetn (s_axi_aresetn),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    // handshakes and response codes of the interface description's ports
    wire [CONTROLS-1:0] controls = {
        vec_ready,
        res_valid,
        s_axi_awready,
        s_axi_wready,
        s_axi_bvalid,
        s_axi_bresp,
        s_axi_arready,
        s_axi_rvalid,
        s_axi_rresp
    };

    function [8*16-1:0] control_name;
        input integer index;
        begin
            case (index)
                10:      control_name = "vec_ready";
                9:       control_name = "res_valid";
                8:       control_name = "s_axi_awready";
                7:       control_name = "s_axi_wready";
                6:       control_name = "s_axi_bvalid";
                5:       control_name = "s_axi_bresp[1]";
                4:       control_name = "s_axi_bresp[0]";
                3:       control_name = "s_axi_arready";
                2:       control_name = "s_axi_rvalid";
                1:       control_name = "s_axi_rresp[1]";
                default: control_name = "s_axi_rresp[0]";
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Unknown registers
    // ------------------------------------------------------------------------

    integer unknown;
    integer register_count;

    task count_unknown;
        begin
            unknown = 0;
            register_count = 0;
`ifdef GATE_LEVEL
`include "registers.vh"
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // s_axi_aclk rises at every second clk rising edge, from one process
    initial begin
        clk        = 1'b0;
        s_axi_aclk = 1'b0;
        forever begin
            #(CLK_HALF);
            clk        = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(CLK_HALF);
            clk        = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Reset and check
    // ------------------------------------------------------------------------

    integer edges;
    integer index;
    integer unknown_edges [0:CONTROLS-1];
    integer first_unknown [0:CONTROLS-1];
    integer unknown_total;
    integer unknown_at_release;
    integer registers_at_release;
    integer failed;
    real    asserted_at;
    real    released_at;

    initial begin
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            unknown_edges[index] = 0;
            first_unknown[index] = -1;
        end

        // Both resets fall 1 ns after a common rising edge and rise exactly
        // the minimum length later, with every register still unknown.
        repeat (FREE_CYCLES) @(posedge s_axi_aclk);
        #1.0;
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;
        asserted_at   = $realtime;
        #(2.0 * CLK_HALF * RESET_CYCLES);
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
        released_at   = $realtime;
        count_unknown;
        unknown_at_release   = unknown;
        registers_at_release = register_count;

        // Each clk edge after the release sees the outputs of the cycle
        // before it, because every register's Q changes later than the edge.
        unknown_total = 0;
        for (edges = 1; edges <= CHECK_CYCLES; edges = edges + 1) begin
            @(posedge clk);
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (controls[index] === 1'bx || controls[index] === 1'bz) begin
                    unknown_edges[index] = unknown_edges[index] + 1;
                    unknown_total = unknown_total + 1;
                    if (first_unknown[index] < 0) begin
                        first_unknown[index] = edges;
                    end
                end
            end
        end
        count_unknown;

        // ------------------------------------------------------------ report
        failed = 0;
        for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
            if (unknown_edges[index] == 0) begin
                $display("%0s: known at all %0d edges, now %b", control_name(index), CHECK_CYCLES, controls[index]);
            end else begin
                failed = failed + 1;
                $display("%0s: X or Z at %0d of %0d edges, first at edge %0d, FAIL",
                         control_name(index), unknown_edges[index], CHECK_CYCLES, first_unknown[index]);
            end
        end
        $display("reset_x_tb: resets low from %0.2f to %0.2f ns (%0d clk cycles), %0d clk edges checked",
                 asserted_at, released_at, RESET_CYCLES, CHECK_CYCLES);
        $display("reset_x_tb: %0d X or Z samples on control outputs", unknown_total);
`ifdef GATE_LEVEL
        $display("reset_x_tb: %0d of %0d registers unknown at the release, %0d after %0d cycles",
                 unknown_at_release, registers_at_release, unknown, CHECK_CYCLES);
`endif
        $display("reset_x_tb: unknown data bits after %0d cycles: res_data %0d, s_axi_rdata %0d, scan_out %0d",
                 CHECK_CYCLES, count_x80(res_data), count_x80({48'd0, s_axi_rdata}), count_x80({72'd0, scan_out}));
        $display("reset x: %0d passed, %0d failed", CONTROLS - failed, failed);
        if (failed != 0) begin
            $fatal(1, "reset_x_tb: %0d control outputs unknown after reset", failed);
        end
        $finish;
    end

    function integer count_x80;
        input [79:0] value;
        integer bit_index;
        begin
            count_x80 = 0;
            for (bit_index = 0; bit_index < 80; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
                    count_x80 = count_x80 + 1;
                end
            end
        end
    endfunction

endmodule
