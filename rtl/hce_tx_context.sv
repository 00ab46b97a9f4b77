// Context lookup, refresh bitmap, short or full decision and context write-back of the compressor.
module hce_tx_context #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // holds the sweep off until the first edge after the release

    // ISSUE FROM THE SKID BUFFER
    input  logic         issue,
    input  logic [127:0] issue_header,
    input  logic [10:0]  issue_stream,

    // REFRESH REQUESTS
    input  logic         txf_resync,
    input  logic         invalidate_valid,
    input  logic [10:0]  invalidate_stream,
    input  logic         invalidate_all,

    output logic         sweep_done,
    output logic         read_valid,

    // DECISION STAGE
    output logic         decision_valid,
    output logic         decision_full,
    output logic [10:0]  decision_stream,
    output logic [2:0]   decision_epoch,     // epoch carried by the lane
    output logic [3:0]   decision_sequence_delta,
    output logic [11:0]  decision_line_delta,
    output logic [127:0] decision_header,

    output logic         count_short,
    output logic         count_full
);

    localparam int CONTEXTS = 128 * CONTEXT_BANKS;

    // ADDRESS STAGE
    logic                     issue_has_context;
    logic [3:0]               issue_bank;
    logic                     match_read;
    logic                     match_decision;
    logic                     issue_refresh;
    logic                     refresh_set_all;
    logic                     resync_pending;
    logic [CONTEXTS-1:0]      refresh;
    logic [2047:0]            refresh_by_stream;
    logic [CONTEXT_BANKS-1:0] read_enable;

    // READ STAGE
    logic                     read_has_context;
    logic [10:0]              read_stream;
    logic [127:0]             read_header;
    logic                     read_refresh;
    logic [CONTEXT_BANKS-1:0] read_bank_select;
    logic                     read_forward_decision;
    logic                     read_forward_written;
    logic [63:0]              bank_data [CONTEXT_BANKS];
    logic [63:0]              context_word;
    logic [11:0]              sequence_high;
    logic [11:0]              sequence_high_minus;
    logic [32:0]              line_high;
    logic [32:0]              line_high_plus;
    logic [32:0]              line_high_minus;
    logic                     sequence_borrow;
    logic                     line_borrow;
    logic [3:0]               sequence_offset;   // sequence delta minus 1, low bits
    logic [11:0]              line_delta;
    logic                     sequence_in_range;
    logic                     line_in_range;
    logic                     send_short;

    // DECISION STAGE
    logic                     decision_has_context;
    logic [2:0]               decision_context_epoch;
    logic [63:0]              new_context;
    logic [62:0]              written_context;

    // SWEEP
    logic [6:0]               sweep_address;
    logic                     sweeping;

    assign issue_bank = issue_stream[10:7];
    assign issue_has_context = issue_stream < 11'(CONTEXTS);

    // FORWARDING MATCHES
    // The header now in the read stage is in the decision stage when this
    // one reads, and the header now in the decision stage writes on the
    // edge of this read, when the macro still returns the old word.
    assign match_read = read_valid & read_has_context & (read_stream == issue_stream);
    assign match_decision = decision_valid & decision_has_context & (decision_stream == issue_stream);

    for (genvar bank = 0; bank < CONTEXT_BANKS; bank++) begin : read_port
        assign read_enable[bank] = issue & ~match_read & ~match_decision & (issue_bank == 4'(bank));
    end

    // REFRESH BITMAP
    always_ff @(posedge clk) begin
        if (reset) begin
            resync_pending <= 1'b0;
        end else begin
            resync_pending <= txf_resync;
        end
    end

    assign refresh_set_all = invalidate_all | resync_pending;

    // A set and a clear of one bit on the same edge leave it set.
    always_ff @(posedge clk) begin
        for (int index = 0; index < CONTEXTS; index++) begin
            if (reset || refresh_set_all || (invalidate_valid && invalidate_stream == 11'(index))) begin
                refresh[index] <= 1'b1;
            end else if (read_valid && read_stream == 11'(index)) begin
                refresh[index] <= 1'b0;
            end
        end
    end

    // The bit is looked up a cycle early and corrected for the set and the
    // clear of the next edge, so the read stage sees the bitmap's value in
    // its own cycle without the wide select on its path.
    assign refresh_by_stream = {{(2048 - CONTEXTS){1'b1}}, refresh};
    assign issue_refresh = refresh_set_all
                         | (invalidate_valid & (invalidate_stream == issue_stream))
                         | (refresh_by_stream[issue_stream] & ~match_read);

    // READ STAGE REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        read_has_context <= issue_has_context;
        read_stream <= issue_stream;
        read_header <= issue_header;
        read_refresh <= issue_refresh;
        read_forward_decision <= match_read;
        read_forward_written <= match_decision & ~match_read;
        read_bank_select <= read_enable;
    end

    // CONTEXT MACROS
    for (genvar bank = 0; bank < CONTEXT_BANKS; bank++) begin : bank_ram
        hce_context_ram ram (
            .clk           (clk),
            .read_enable   (read_enable[bank]),
            .read_address  (issue_stream[6:0]),
            .read_data     (bank_data[bank]),
            .write_enable  (sweeping | (decision_valid & (decision_stream[10:7] == 4'(bank)))),
            .write_address (sweeping ? sweep_address : decision_stream[6:0]),
            .write_data    (sweeping ? 64'b0 : new_context)
        );
    end

    // CONTEXT SELECT
    // Bank and forwarding selects are one-hot and registered, so they merge
    // into one AND-OR after the macro access. No select is set for a stream
    // without a context, which then reads as valid 0 and epoch 0.
    always_comb begin
        context_word = {1'b1, written_context} & {64{read_forward_written}};
        context_word = context_word | (new_context & {64{read_forward_decision}});
        for (int bank = 0; bank < CONTEXT_BANKS; bank++) begin
            context_word = context_word | (bank_data[bank] & {64{read_bank_select[bank]}});
        end
    end

    // RANGE CHECKS
    // No carry chain follows the macro access. A delta is in range when the
    // base's high bits equal the header's high bits, or those plus or minus
    // one as the borrow from the low bits decides. The header's values are
    // prepared while the macro is read.
    assign sequence_high = read_header[95:84];
    assign sequence_high_minus = sequence_high - 12'd1;
    assign line_high = read_header[79:47];
    assign line_high_plus = line_high + 33'd1;
    assign line_high_minus = line_high - 33'd1;

    assign sequence_borrow = read_header[83:80] <= context_word[47:44];
    assign sequence_in_range = (~sequence_borrow & (context_word[59:48] == sequence_high))
                             | (sequence_borrow & (context_word[59:48] == sequence_high_minus));

    assign line_borrow = read_header[46:36] < context_word[10:0];
    assign line_in_range = (context_word[43:11] == line_high)
                         | (~line_borrow & (context_word[43:11] == line_high_plus))
                         | (line_borrow & (context_word[43:11] == line_high_minus));

    // DELTAS AND DECISION
    assign sequence_offset = read_header[83:80] + ~context_word[47:44];
    assign line_delta = read_header[47:36] - context_word[11:0];
    assign send_short = read_has_context
                      & context_word[63]
                      & ~read_refresh
                      & sequence_in_range
                      & line_in_range
                      & (read_header[35:0] == 36'b0);

    // DECISION STAGE REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        decision_has_context <= read_has_context;
        decision_stream <= read_stream;
        decision_header <= read_header;
        decision_full <= ~send_short;
        decision_context_epoch <= context_word[62:60];
        decision_sequence_delta <= sequence_offset;
        decision_line_delta <= line_delta;
    end

    // NEW CONTEXT
    assign decision_epoch = (decision_full & decision_has_context) ? decision_context_epoch + 3'd1 : decision_context_epoch;
    assign new_context = {1'b1, decision_epoch, decision_header[95:80], decision_header[79:36]};

    // The written context stays one cycle for the header that reads on the
    // edge of its write.
    always_ff @(posedge clk) begin
        written_context <= new_context[62:0];
    end

    // SWEEP
    // The sweep starts one edge after the clear ends, from the sampled reset,
    // so that the reset input does not reach the macro pins.
    assign sweeping = ~sweep_done & ~reset_sampled;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_address <= 7'd0;
            sweep_done <= 1'b0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 7'd1;
            sweep_done <= sweep_address == 7'd127;
        end
    end

    // COUNTER EVENTS
    assign count_short = decision_valid & ~decision_full;
    assign count_full = decision_valid & decision_full;

endmodule
