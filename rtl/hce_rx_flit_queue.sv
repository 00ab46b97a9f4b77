// RX flit port, eight-slot flit buffer, flit tags, verdicts and credit return.
module hce_rx_flit_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs
    input  logic         scan_en,
    input  logic         rxf_valid,
    input  logic [255:0] rxf_data,
    input  logic         rxf_verdict_valid,
    input  logic         rxf_verdict_ok,
    output logic         rxf_credit,
    input  logic         swept,
    input  logic         head_free,        // head flit leaves the buffer
    output logic         head_present,
    output logic [255:0] head_flit,
    output logic [7:0]   head_kinds,       // lane kinds of the head flit
    output logic [4:0]   head_tag,
    output logic         head_judged,      // head flit has its good verdict
    output logic         head_cancel,      // head flit cancelled by a bad verdict
    output logic         flit_stall,       // 16 unpacked flits without a verdict
    output logic         verdict_good,
    output logic         verdict_bad,
    output logic [4:0]   verdict_tag,      // oldest flit without a verdict
    output logic         count_flit,
    output logic         count_bad_verdict,
    output logic         count_verdict_error
);

    // PORT REGISTERS

    logic         flit_valid_q;
    logic [255:0] flit_data_q;
    logic         verdict_valid_q;
    logic         verdict_ok_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            flit_valid_q <= 1'b0;
            verdict_valid_q <= 1'b0;
            verdict_ok_q <= 1'b0;
        end else begin
            flit_valid_q <= rxf_valid;
            verdict_valid_q <= rxf_verdict_valid;
            verdict_ok_q <= rxf_verdict_ok;
        end
    end

    always_ff @(posedge clk) begin
        flit_data_q <= rxf_data;
    end

    // TAG POINTERS

    // Live tags run from the head to the arrival tag in the buffer, and from
    // the verdict tag to the arrival tag without a verdict. The verdict tag is
    // at most 8 ahead of the head or at most 16 behind it, so one compare of
    // offsets tells the two apart.
    logic [4:0] arrival_tag;
    logic [4:0] judge_tag;
    logic [4:0] head_tag_q;
    logic [2:0] head_slot;                 // copy of head_tag_q[2:0]
    logic [7:0] head_select;               // one-hot copy of head_tag_q[2:0]
    logic [4:0] occupancy;
    logic [4:0] verdict_offset;
    logic [4:0] unpacked_unjudged;
    logic [4:0] unjudged;
    logic       verdict_ahead;
    logic       verdict_beyond_head;
    logic       has_flit;
    logic       verdict_error;
    logic       flit_write;

    assign occupancy = arrival_tag - head_tag_q;
    assign verdict_offset = judge_tag - head_tag_q;
    assign unpacked_unjudged = head_tag_q - judge_tag;
    assign unjudged = arrival_tag - judge_tag;
    assign verdict_ahead = verdict_offset <= occupancy;
    assign verdict_beyond_head = verdict_ahead & (verdict_offset != 5'd0);

    // VERDICT DECODE

    assign has_flit = judge_tag != arrival_tag;
    assign verdict_good = verdict_valid_q & verdict_ok_q & has_flit;
    assign verdict_bad = verdict_valid_q & ~verdict_ok_q & has_flit;
    assign verdict_error = verdict_valid_q & ~has_flit;
    assign verdict_tag = judge_tag;

    // A bad verdict also cancels the flit in the port register.
    assign flit_write = flit_valid_q & ~verdict_bad;

    // HEAD FLIT

    assign head_present = occupancy != 5'd0;
    assign head_tag = head_tag_q;
    assign head_judged = verdict_beyond_head | (verdict_good & (judge_tag == head_tag_q));
    assign head_cancel = verdict_bad & ~verdict_beyond_head;
    assign flit_stall = ~verdict_ahead & (unpacked_unjudged >= 5'd16);

    always_ff @(posedge clk) begin
        if (reset) begin
            arrival_tag <= 5'd0;
            judge_tag <= 5'd0;
            head_tag_q <= 5'd0;
            head_slot <= 3'd0;
            head_select <= 8'd1;
        end else begin
            if (verdict_bad) begin
                arrival_tag <= judge_tag;
            end else if (flit_write) begin
                arrival_tag <= arrival_tag + 5'd1;
            end

            if (verdict_good) begin
                judge_tag <= judge_tag + 5'd1;
            end

            if (head_cancel) begin
                head_tag_q <= judge_tag;
                head_slot <= judge_tag[2:0];
                head_select <= 8'd1 << judge_tag[2:0];
            end else if (head_free) begin
                head_tag_q <= head_tag_q + 5'd1;
                head_slot <= head_slot + 3'd1;
                head_select <= {head_select[6:0], head_select[7]};
            end
        end
    end

    // FLIT SLOTS

    logic [255:0] slot_word [8];
    logic [7:0]   slot_kinds [8];

    for (genvar i = 0; i < 8; i++) begin : gen_slot
        logic         slot_clock;
        logic [255:0] slot_register;

        hce_clock_gate gate (
            .clk         (clk),
            .enable      (flit_write & (arrival_tag[2:0] == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            slot_register <= flit_data_q;
        end

        assign slot_word[i] = slot_register;
        assign slot_kinds[i] = {slot_register[255:254], slot_register[191:190],
                                slot_register[127:126], slot_register[63:62]};
    end

    // The 256-bit head word and the lane kinds are selected by their own
    // copies of the head slot, so neither waits behind the other's select tree
    // and the pointer logic keeps a small load.
    always_comb begin
        head_flit = '0;
        for (int i = 0; i < 8; i++) begin
            head_flit = head_flit | ({256{head_select[i]}} & slot_word[i]);
        end
    end

    assign head_kinds = slot_kinds[head_slot];

    // CREDIT RETURN

    // The link layer's credits include the flit in the port register, which
    // moves into the buffer count on the next edge.
    logic [3:0] link_credits;
    logic [4:0] credit_sum;
    logic       credit_issue;
    logic       credit_q;

    assign credit_sum = {1'b0, link_credits} + occupancy;
    assign credit_issue = swept & (credit_sum < 5'd8);

    always_ff @(posedge clk) begin
        if (reset) begin
            link_credits <= 4'd0;
            credit_q <= 1'b0;
        end else begin
            link_credits <= link_credits + {3'd0, credit_issue} - {3'd0, flit_valid_q};
            credit_q <= credit_issue;
        end
    end

    assign rxf_credit = credit_q & ~reset_sampled;

    // EVENT PULSES

    always_ff @(posedge clk) begin
        if (reset) begin
            count_bad_verdict <= 1'b0;
            count_verdict_error <= 1'b0;
        end else begin
            count_bad_verdict <= verdict_bad;
            count_verdict_error <= verdict_error;
        end
    end

    assign count_flit = flit_valid_q;

    // CHECKS

    always_ff @(posedge clk) begin
        if (!reset) begin
            // Buffer and credits
            assert (occupancy <= 5'd8);
            assert (credit_sum <= 5'd8);
            assert (!flit_valid_q || (link_credits != 4'd0));
            assert (!flit_write || (occupancy < 5'd8));

            // No live tag is reused
            assert (!flit_write || (unjudged <= 5'd23));
            assert (!verdict_good || (unjudged <= 5'd24));
            assert (verdict_ahead || (unpacked_unjudged <= 5'd16));

            // Pointer copies
            assert (head_slot == head_tag_q[2:0]);
            assert (head_select == (8'd1 << head_tag_q[2:0]));
        end
    end

endmodule
