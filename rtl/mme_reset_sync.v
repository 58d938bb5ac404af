// ============================================================================
// mme_reset_sync.v : two-stage reset synchronizer with test bypass
// ============================================================================

module mme_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire synced_reset_n
);

    reg first_stage;
    reg second_stage;

    // asserted at once, released after two edges
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // scan controls the reset from its port
    assign synced_reset_n = test_mode ? reset_n : second_stage;

endmodule
