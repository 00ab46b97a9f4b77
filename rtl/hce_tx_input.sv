// Header port of the compressor: two-entry skid buffer and a registered ready.
module hce_tx_input (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs

    // HEADER PORT
    input  logic         txh_valid,
    output logic         txh_ready,
    input  logic [127:0] txh_data,
    input  logic [10:0]  txh_stream,

    // PIPELINE STATE
    input  logic         sweep_done,
    input  logic         read_valid,
    input  logic         decision_valid,
    input  logic [3:0]   reserved,           // queue entries in use plus headers in the open flit
    input  logic [3:0]   reserved_next,

    // ISSUE TO THE ADDRESS STAGE
    output logic         issue,
    output logic [127:0] issue_header,
    output logic [10:0]  issue_stream,

    output logic         count_header
);

    localparam int QUEUE_DEPTH = 8;

    logic         ready;
    logic         accept;
    logic [1:0]   entry_valid;
    logic [127:0] entry_header [2];
    logic [10:0]  entry_stream [2];
    logic         write_slot;
    logic         read_slot;
    logic [1:0]   occupancy;
    logic [4:0]   issue_claims;
    logic [4:0]   accept_claims;

    assign txh_ready = ready & ~reset_sampled;
    assign accept = txh_valid & txh_ready;

    // ENTRIES
    // The entries are the port registers. A free entry follows the port
    // whenever ready is 1, so its load enable carries no path from txh_valid.
    for (genvar slot = 0; slot < 2; slot++) begin : entry
        always_ff @(posedge clk) begin
            if (reset) begin
                entry_valid[slot] <= 1'b0;
            end else if (accept && write_slot == slot) begin
                entry_valid[slot] <= 1'b1;
            end else if (issue && read_slot == slot) begin
                entry_valid[slot] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (txh_ready && write_slot == slot) begin
                entry_header[slot] <= txh_data;
                entry_stream[slot] <= txh_stream;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (accept) begin
                write_slot <= ~write_slot;
            end
            if (issue) begin
                read_slot <= ~read_slot;
            end
        end
    end

    assign occupancy = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

    // ISSUE
    // A header leaves the buffer only when the queue can take one flit more
    // than the headers already past it would need.
    assign issue_claims = {1'b0, reserved} + {4'b0, read_valid} + {4'b0, decision_valid};
    assign issue = entry_valid[read_slot] & (issue_claims < 5'(QUEUE_DEPTH));
    assign issue_header = entry_header[read_slot];
    assign issue_stream = entry_stream[read_slot];

    // READY
    // Headers still in the buffer count as claims. The header that may be
    // taken on this edge is not counted, and the second entry holds it if
    // the queue has no room for it.
    assign accept_claims = {1'b0, reserved_next} + {4'b0, read_valid} + {3'b0, occupancy};

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= sweep_done & (accept_claims < 5'(QUEUE_DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_header <= 1'b0;
        end else begin
            count_header <= accept;
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (!reset && accept) begin
            entry_overrun : assert (!entry_valid[write_slot] || (issue && read_slot == write_slot));
        end
    end

endmodule
