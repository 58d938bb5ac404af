// ============================================================================
// mme_result_buffer.v : two-entry result port and stall register
// ============================================================================

module mme_result_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        result_valid,
    input  wire [79:0] result_data,
    output reg  [79:0] res_data,
    output reg         res_valid,
    input  wire        res_ready,
    output wire        stall,
    output wire        busy
);

    // ---------------------------------------------------------------- ready register
    reg ready_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= res_ready;
    end

    assign stall = ~ready_q;

    // ---------------------------------------------------------------- entry register
    // The tail's last stage holds its result while stalled, so a result is
    // taken only at an edge at which the pipeline advances.
    reg        entry_valid;
    reg [79:0] entry_data;

    wire arrive = result_valid & ready_q;
    wire move   = entry_valid & ~res_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_valid <= 1'b0;
        else
            entry_valid <= arrive | (entry_valid & res_valid);
    end

    always @(posedge clk) begin
        if (arrive)
            entry_data <= result_data;
    end

    // ---------------------------------------------------------------- port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else if (res_valid)
            res_valid <= ~res_ready;
        else
            res_valid <= entry_valid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            res_data <= 80'd0;
        else if (move)
            res_data <= entry_data;
    end

    assign busy = entry_valid | res_valid;

endmodule
