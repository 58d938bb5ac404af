// ============================================================================
// mme_result_assembly.v : result word of one channel
// ============================================================================

module mme_result_assembly (
    input  wire        direct_done,
    input  wire        reflected_done,
    input  wire [5:0]  channel,
    input  wire [5:0]  direct_delay,
    input  wire [5:0]  reflected_delay,
    input  wire [11:0] direct_magnitude,
    input  wire [11:0] reflected_magnitude,
    input  wire [11:0] direct_phase,
    input  wire [11:0] reflected_phase,
    input  wire [13:0] residual,
    output wire        result_valid,
    output wire [79:0] result_data
);

    // both CORDIC units start together and finish in the same cycle
    assign result_valid = direct_done & reflected_done;

    assign result_data = {residual,
                          reflected_phase,
                          direct_phase,
                          reflected_magnitude,
                          direct_magnitude,
                          reflected_delay,
                          direct_delay,
                          channel};

endmodule
