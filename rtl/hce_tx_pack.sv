// Lane encoding, flit assembly, credited flit queue and flit output of the compressor.
module hce_tx_pack (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs
    input  logic         scan_en,

    // DECISION STAGE
    input  logic         decision_valid,
    input  logic         decision_full,
    input  logic [10:0]  decision_stream,
    input  logic [2:0]   decision_epoch,
    input  logic [3:0]   decision_sequence_delta,
    input  logic [11:0]  decision_line_delta,
    input  logic [127:0] decision_header,

    // FLIT PORT
    output logic         txf_valid,
    output logic [255:0] txf_data,
    input  logic         txf_credit,

    output logic [7:0]   credits,
    output logic [3:0]   reserved,           // queue entries in use plus headers in the open flit
    output logic [3:0]   reserved_next,
    output logic         count_flit
);

    localparam int QUEUE_DEPTH = 8;

    // LANE ENCODE
    logic [63:0]  short_lane;
    logic [63:0]  descriptor_lane;

    // ASSEMBLY
    logic [63:0]  assembly_lane [4];
    logic [2:0]   assembly_lanes;
    logic [2:0]   assembly_headers;
    logic [2:0]   assembly_lanes_next;
    logic [2:0]   assembly_headers_next;
    logic         header_fits;
    logic         close;
    logic [1:0]   offset;
    logic [255:0] closed_flit;

    // QUEUE AND CREDITS
    logic [255:0] queue_entry [QUEUE_DEPTH];
    logic [2:0]   queue_write;
    logic [2:0]   queue_read;
    logic [3:0]   queue_count;
    logic [3:0]   queue_count_next;
    logic         queue_empty;
    logic         credit_pending;
    logic         credit_available;
    logic         present;
    logic         push;
    logic         pop;
    logic         flit_valid;

    assign short_lane = {2'b01, decision_stream, decision_epoch, decision_sequence_delta, decision_line_delta, decision_header[127:96]};
    assign descriptor_lane = {2'b10, decision_stream, decision_epoch, 48'b0};

    // CLOSE RULE
    // The open flit closes when the decision stage holds no header that
    // fits behind it. A full header never starts above lane 1.
    assign header_fits = decision_full ? (assembly_lanes <= 3'd1) : (assembly_lanes <= 3'd3);
    assign close = (assembly_lanes != 3'd0) & ~(decision_valid & header_fits);
    assign offset = close ? 2'd0 : assembly_lanes[1:0];

    // ASSEMBLY
    for (genvar lane = 0; lane < 4; lane++) begin : assembly
        logic [1:0] position;

        assign position = 2'(lane) - offset;

        always_ff @(posedge clk) begin
            if (decision_valid) begin
                if (!decision_full && position == 2'd0) begin
                    assembly_lane[lane] <= short_lane;
                end else if (decision_full && position == 2'd0) begin
                    assembly_lane[lane] <= descriptor_lane;
                end else if (decision_full && position == 2'd1) begin
                    assembly_lane[lane] <= decision_header[63:0];
                end else if (decision_full && position == 2'd2) begin
                    assembly_lane[lane] <= decision_header[127:64];
                end
            end
        end

        // Lanes beyond the count hold stale words and are sent as zero.
        assign closed_flit[64*lane +: 64] = assembly_lane[lane] & {64{assembly_lanes > 3'(lane)}};
    end

    assign assembly_lanes_next = (close ? 3'd0 : assembly_lanes) + (decision_valid ? (decision_full ? 3'd3 : 3'd1) : 3'd0);
    assign assembly_headers_next = (close ? 3'd0 : assembly_headers) + {2'b0, decision_valid};

    always_ff @(posedge clk) begin
        if (reset) begin
            assembly_lanes <= 3'd0;
            assembly_headers <= 3'd0;
        end else begin
            assembly_lanes <= assembly_lanes_next;
            assembly_headers <= assembly_headers_next;
        end
    end

    // CREDITS
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_pending <= 1'b0;
        end else begin
            credit_pending <= txf_credit;
        end
    end

    assign credit_available = (credits != 8'd0) | credit_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= 8'd0;
        end else if (credit_pending && !present && credits != 8'd255) begin
            credits <= credits + 8'd1;
        end else if (!credit_pending && present) begin
            credits <= credits - 8'd1;
        end
    end

    // FLIT QUEUE
    // A closed flit bypasses the queue only when the queue is empty and a
    // credit is held, so flits leave in order.
    assign queue_empty = queue_count == 4'd0;
    assign present = credit_available & (~queue_empty | close);
    assign pop = present & ~queue_empty;
    assign push = close & ~(credit_available & queue_empty);
    assign queue_count_next = queue_count + {3'b0, push} - {3'b0, pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_write <= queue_write + {2'b0, push};
            queue_read <= queue_read + {2'b0, pop};
            queue_count <= queue_count_next;
        end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue
        logic         entry_clock;
        logic [255:0] entry_flit;

        hce_clock_gate gate (
            .clk         (clk),
            .enable      (push && queue_write == 3'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_flit <= closed_flit;
        end

        assign queue_entry[entry] = entry_flit;
    end

    assign reserved = queue_count + {1'b0, assembly_headers};
    assign reserved_next = queue_count_next + {1'b0, assembly_headers_next};

    // FLIT OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (present) begin
            txf_data <= queue_empty ? closed_flit : queue_entry[queue_read];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flit_valid <= 1'b0;
        end else begin
            flit_valid <= present;
        end
    end

    assign txf_valid = flit_valid & ~reset_sampled;
    assign count_flit = txf_valid;

    // CHECKS
    always @(posedge clk) begin
        if (!reset && push) begin
            queue_overflow : assert (queue_count != 4'(QUEUE_DEPTH) || pop);
        end
        if (!reset && present) begin
            credit_held : assert (credit_available);
        end
    end

endmodule
