// RX release buffer and rxh_ output register.
module hce_rx_release (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs
    input  logic         scan_en,
    input  logic         push,
    input  logic         push_verified,
    input  logic [127:0] push_header,
    input  logic [10:0]  push_stream,
    input  logic [4:0]   push_tag,
    input  logic         verdict_good,
    input  logic [4:0]   verdict_tag,
    input  logic         restoring,
    output logic         rxh_valid,
    input  logic         rxh_ready,
    output logic [127:0] rxh_data,
    output logic [10:0]  rxh_stream,
    output logic [4:0]   occupancy,
    output logic         clean,            // no unverified entry left
    output logic         count_header
);

    localparam int ENTRIES = 20;
    localparam logic [4:0] LAST_INDEX = 5'(ENTRIES - 1);

    function automatic logic [4:0] following(input logic [4:0] index);
        return (index == LAST_INDEX) ? 5'd0 : index + 5'd1;
    endfunction

    function automatic logic [4:0] preceding(input logic [4:0] index);
        return (index == 5'd0) ? LAST_INDEX : index - 5'd1;
    endfunction

    logic [4:0]         head;
    logic [ENTRIES-1:0] head_mask;         // one-hot copy of head
    logic [4:0]         tail;
    logic [4:0]         newest;
    logic [ENTRIES-1:0] verified;
    logic [127:0]       entry_header [ENTRIES];
    logic [10:0]        entry_stream [ENTRIES];
    logic [4:0]         entry_tag [ENTRIES];

    // ENTRIES

    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        logic         entry_clock;
        logic [127:0] header_register;
        logic [10:0]  stream_register;
        logic [4:0]   tag_register;

        hce_clock_gate gate (
            .clk         (clk),
            .enable      (push & (tail == 5'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            header_register <= push_header;
            stream_register <= push_stream;
            tag_register <= push_tag;
        end

        assign entry_header[i] = header_register;
        assign entry_stream[i] = stream_register;
        assign entry_tag[i] = tag_register;
    end

    // VERIFIED MARKS

    logic mark_enable;

    assign mark_enable = verdict_good & ~restoring;

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (push && (tail == 5'(i))) begin
                verified[i] <= push_verified;
            end else if (mark_enable && (entry_tag[i] == verdict_tag)) begin
                verified[i] <= 1'b1;
            end
        end
    end

    // RELEASE AND DROP

    // The binary head selects the 139-bit output word. The release decision
    // uses a one-hot copy instead, so it does not wait behind that select tree.

    logic output_valid;
    logic empty;
    logic taken;
    logic load;
    logic drop;

    assign newest = preceding(tail);
    assign empty = occupancy == 5'd0;
    assign clean = empty | verified[newest];
    assign taken = rxh_valid & rxh_ready;
    assign load = ~restoring & ~empty & ((verified & head_mask) != '0) & (~output_valid | rxh_ready);
    assign drop = restoring & ~clean;

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 5'd0;
            head_mask <= ENTRIES'(1);
            tail <= 5'd0;
            occupancy <= 5'd0;
        end else begin
            if (load) begin
                head <= following(head);
                head_mask <= {head_mask[ENTRIES-2:0], head_mask[ENTRIES-1]};
            end

            if (push) begin
                tail <= following(tail);
            end else if (drop) begin
                tail <= newest;
            end

            occupancy <= occupancy + {4'd0, push} - {4'd0, load} - {4'd0, drop};
        end
    end

    // OUTPUT REGISTER

    always_ff @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            count_header <= 1'b0;
        end else begin
            output_valid <= load | (output_valid & ~rxh_ready);
            count_header <= taken;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            rxh_data <= entry_header[head];
            rxh_stream <= entry_stream[head];
        end
    end

    assign rxh_valid = output_valid & ~reset_sampled;

    // CHECKS

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!push || (occupancy < 5'(ENTRIES)));
            assert (!(push && drop));
            assert (head_mask == (ENTRIES'(1) << head));
            assert (!restoring || !push || push_verified);
        end
    end

endmodule
