// RX undo log with retirement on good verdicts and newest-first restore.
module hce_rx_undo (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        push,
    input  logic        push_verified,
    input  logic [10:0] push_stream,
    input  logic [4:0]  push_tag,
    input  logic [63:0] push_prior,
    input  logic        verdict_good,
    input  logic        verdict_bad,
    input  logic [4:0]  verdict_tag,
    input  logic        pipeline_empty,
    input  logic        release_clean,
    output logic        restore_write,
    output logic [10:0] restore_stream,
    output logic [63:0] restore_context,
    output logic [4:0]  occupancy,
    output logic        restoring,
    output logic        count_restored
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
    logic [4:0]         tail;
    logic [4:0]         newest;
    logic [ENTRIES-1:0] newest_select;     // one-hot copy of newest
    logic [ENTRIES-1:0] verified;
    logic [10:0]        entry_stream [ENTRIES];
    logic [63:0]        entry_prior [ENTRIES];
    logic [4:0]         entry_tag [ENTRIES];

    // ENTRIES

    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        logic        entry_clock;
        logic [10:0] stream_register;
        logic [63:0] prior_register;
        logic [4:0]  tag_register;

        hce_clock_gate gate (
            .clk         (clk),
            .enable      (push & (tail == 5'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stream_register <= push_stream;
            prior_register <= push_prior;
            tag_register <= push_tag;
        end

        assign entry_stream[i] = stream_register;
        assign entry_prior[i] = prior_register;
        assign entry_tag[i] = tag_register;
    end

    // VERIFIED MARKS

    // Marks wait while restoring, because replayed flits reuse the tags of
    // the unverified entries that are still being restored.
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

    // RETIRE AND RESTORE

    // Verified entries always precede unverified ones, so the restore pops
    // from the newest end until it meets a verified entry.
    logic empty;
    logic clean;
    logic retire;
    logic restore_pop;
    logic restore_done;

    assign newest = preceding(tail);
    assign empty = occupancy == 5'd0;
    assign clean = empty | ((verified & newest_select) != '0);
    assign retire = ~restoring & ~empty & verified[head];
    assign restore_pop = restoring & ~clean;
    assign restore_done = pipeline_empty & clean & release_clean & ~restore_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            head <= 5'd0;
            tail <= 5'd0;
            newest_select <= ENTRIES'(1) << (ENTRIES - 1);
            occupancy <= 5'd0;
            restoring <= 1'b0;
            restore_write <= 1'b0;
        end else begin
            if (retire) begin
                head <= following(head);
            end

            if (push) begin
                tail <= following(tail);
                newest_select <= {newest_select[ENTRIES-2:0], newest_select[ENTRIES-1]};
            end else if (restore_pop) begin
                tail <= newest;
                newest_select <= {newest_select[0], newest_select[ENTRIES-1:1]};
            end

            occupancy <= occupancy + {4'd0, push} - {4'd0, retire} - {4'd0, restore_pop};
            restoring <= verdict_bad | (restoring & ~restore_done);
            restore_write <= restore_pop;
        end
    end

    // RESTORE WRITE REGISTER

    // The popped entry drives the macro write port from a register, one cycle
    // after the pop, because the macro clock pins are scheduled early and the
    // entry select tree would not fit in front of them. The entry is selected
    // by a one-hot copy of the newest index, away from the tail pointer load.
    logic        restore_clock;
    logic [10:0] newest_stream;
    logic [63:0] newest_prior;

    always_comb begin
        newest_stream = '0;
        newest_prior = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            newest_stream = newest_stream | ({11{newest_select[i]}} & entry_stream[i]);
            newest_prior = newest_prior | ({64{newest_select[i]}} & entry_prior[i]);
        end
    end

    hce_clock_gate restore_gate (
        .clk         (clk),
        .enable      (restore_pop),
        .test_enable (scan_en),
        .gated_clk   (restore_clock)
    );

    always_ff @(posedge restore_clock) begin
        restore_stream <= newest_stream;
        restore_context <= newest_prior;
    end

    assign count_restored = restore_write;

    // CHECKS

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!push || (occupancy < 5'(ENTRIES)));
            assert (!(push && restore_pop));
            assert (newest_select == (ENTRIES'(1) << newest));
            assert (!restoring || !push || push_verified);
        end
    end

endmodule
