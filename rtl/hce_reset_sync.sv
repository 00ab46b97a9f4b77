// Domain reset: the input sampled on the clock, and a clear that ends at the first edge after the input rises.
module hce_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic bypass,
    output logic reset,
    output logic reset_sampled
);

    logic active;

    // Holds the active level, so a flop that powers up at 0 starts in reset.
    always_ff @(posedge clk) begin
        active <= reset_n | bypass;
    end

    // The clear starts one edge after the input falls, with the gate on the
    // handshake outputs. It ends with the input itself, so that the domain
    // takes its inputs from the first edge after the rise. The rise is
    // therefore timed to every register of the domain (the max delay in the
    // SDC), where a synchronizer would have cost two edges.
    assign reset = ~(active | reset_n | bypass);
    assign reset_sampled = ~active;

endmodule
