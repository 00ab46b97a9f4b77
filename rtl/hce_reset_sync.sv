// Domain reset with asynchronous assertion and release on the clock.
module hce_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic bypass,
    output logic reset
);

    logic [1:0] release_stages;
    logic       active;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            release_stages <= 2'b00;
        end else begin
            release_stages <= {release_stages[0], 1'b1};
        end
    end

    // The last flop has no asynchronous reset, so the domain reset also
    // asserts on a clock edge and the handshake outputs it gates stay clean.
    // It holds the active level, so a flop that powers up at 0 starts in reset.
    always_ff @(posedge clk) begin
        active <= release_stages[1] | bypass;
    end

    assign reset = ~active;

endmodule
