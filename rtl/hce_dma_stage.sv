// One register stage of the host DMA bus.
module hce_dma_stage (
    input  logic         clk,
    input  logic         reset,
    input  logic [575:0] data_in,
    output logic [575:0] data_out
);

    always_ff @(posedge clk) begin
        if (reset) begin
            data_out <= '0;
        end else begin
            data_out <= data_in;
        end
    end

endmodule
