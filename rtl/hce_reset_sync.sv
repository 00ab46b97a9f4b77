// Domain reset: the input sampled on the clock, and a clear that ends at the first edge after the input rises.
module hce_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic bypass,
    output logic reset,
    output logic reset_sampled
);

    logic active;
    logic previous;                          // active one edge earlier

    // Both hold the active level, so flops that power up at 0 start in reset.
    always_ff @(posedge clk) begin
        active   <= reset_n | bypass;
        previous <= active;
    end

    // The first clear follows from the two flops alone, so it acts even when
    // the input is low at one edge only or rises early at a register. Later
    // clears end with the input itself, so that the domain takes its inputs
    // from the first edge after the rise. That rise is timed to every
    // register of the domain (the max delay in the SDC), where a
    // synchronizer would have cost two edges.
    assign reset = ~bypass & ~active & (previous | ~reset_n);
    assign reset_sampled = ~active;

endmodule
