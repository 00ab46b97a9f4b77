// RX context read, forwarding loop, header rebuild and context write-back.
module hce_rx_context #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // holds the sweep off until the first edge after the release
    input  logic         header_valid,
    input  logic         header_full,
    input  logic [10:0]  header_stream,
    input  logic [2:0]   header_epoch,
    input  logic [4:0]   header_tag,
    input  logic         header_judged,
    input  logic [63:0]  header_low,
    input  logic [63:0]  header_high,
    input  logic         verdict_good,
    input  logic         verdict_bad,
    input  logic [4:0]   verdict_tag,
    input  logic         restore_write,
    input  logic [10:0]  restore_stream,
    input  logic [63:0]  restore_context,
    output logic         loop_valid,
    output logic         write_valid,
    output logic         undo_push,
    output logic         release_push,
    output logic         push_verified,
    output logic [10:0]  push_stream,
    output logic [4:0]   push_tag,
    output logic [63:0]  push_prior,
    output logic [127:0] push_header,
    output logic         count_dropped,
    output logic         sweep_done
);

    localparam logic [3:0] BANK_COUNT = 4'(CONTEXT_BANKS);

    logic [63:0] read_data [CONTEXT_BANKS];
    logic [CONTEXT_BANKS-1:0] read_enable;
    logic [CONTEXT_BANKS-1:0] write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    // ADDRESS STAGE

    logic        header_has_context;
    logic        match_near;
    logic        match_far;
    logic [10:0] loop_stream;
    logic [10:0] write_stream;

    // A header one ahead is still in the loop register. A header two ahead
    // writes on the edge of this read, and the macro then returns the old word.
    assign header_has_context = header_stream[10:7] < BANK_COUNT;
    assign match_near = header_valid & header_has_context & loop_valid & (loop_stream == header_stream);
    assign match_far = header_valid & header_has_context & write_valid & (write_stream == header_stream);

    for (genvar b = 0; b < CONTEXT_BANKS; b++) begin : gen_read
        assign read_enable[b] = header_valid & (header_stream[10:7] == 4'(b)) & ~match_near & ~match_far;
    end

    // LOOP REGISTERS

    logic                     loop_judged;
    logic                     loop_full;
    logic                     loop_has_context;
    logic [2:0]               loop_epoch;
    logic [4:0]               loop_tag;
    logic [63:0]              loop_low;
    logic [63:0]              loop_high;
    logic [4:0]               loop_sequence_step;
    logic [11:0]              loop_line_step;
    logic                     loop_from_near;
    logic                     loop_from_far;
    logic [CONTEXT_BANKS-1:0] loop_from_bank;

    always_ff @(posedge clk) begin
        if (reset) begin
            loop_valid <= 1'b0;
        end else begin
            loop_valid <= header_valid & ~(verdict_bad & ~header_judged);
        end
    end

    always_ff @(posedge clk) begin
        loop_judged <= header_judged | (verdict_good & (verdict_tag == header_tag));
        loop_full <= header_full;
        loop_has_context <= header_has_context;
        loop_stream <= header_stream;
        loop_epoch <= header_epoch;
        loop_tag <= header_tag;
        loop_low <= header_low;
        loop_high <= header_high;
        loop_sequence_step <= {1'b0, header_low[47:44]} + 5'd1;
        loop_line_step <= header_low[43:32];
        loop_from_near <= match_near;
        loop_from_far <= match_far & ~match_near;
        loop_from_bank <= read_enable;
    end

    // LOOP

    // Only the source select, the adds and the result select stay in this
    // cycle. Every select line comes straight from a register.
    logic [63:0] write_context;
    logic [63:0] written_context;
    logic [63:0] context_in;
    logic        short_ok;
    logic [15:0] short_sequence;
    logic [43:0] short_line;
    logic [63:0] full_context;
    logic [63:0] new_context;

    always_comb begin
        context_in = ({64{loop_from_near}} & write_context) | ({64{loop_from_far}} & written_context);
        for (int b = 0; b < CONTEXT_BANKS; b++) begin
            context_in = context_in | ({64{loop_from_bank[b]}} & read_data[b]);
        end
    end

    assign short_ok = loop_has_context & context_in[63] & (context_in[62:60] == loop_epoch);

    assign short_sequence = context_in[59:44] + {11'd0, loop_sequence_step};
    assign short_line = context_in[43:0] + {{32{loop_line_step[11]}}, loop_line_step};

    assign full_context = {1'b1, loop_epoch, loop_high[31:0], loop_low[63:36]};

    always_comb begin
        if (loop_full) begin
            new_context = full_context;
        end else if (short_ok) begin
            new_context = {1'b1, loop_epoch, short_sequence, short_line};
        end else begin
            new_context = context_in;
        end
    end

    // WRITE-BACK REGISTERS

    logic        write_judged;
    logic        write_full;
    logic        write_updates;
    logic        write_dropped;
    logic [4:0]  write_tag;
    logic [63:0] write_prior;
    logic [63:0] write_low;
    logic [63:0] write_high;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= loop_valid & ~(verdict_bad & ~loop_judged);
        end
    end

    always_ff @(posedge clk) begin
        write_judged <= loop_judged | (verdict_good & (verdict_tag == loop_tag));
        write_full <= loop_full;
        write_updates <= loop_has_context & (loop_full | short_ok);
        write_dropped <= ~loop_full & ~short_ok;
        write_stream <= loop_stream;
        write_tag <= loop_tag;
        write_context <= new_context;
        write_prior <= context_in;
        write_low <= loop_low;
        write_high <= loop_high;
        written_context <= write_context;
    end

    // WRITE-BACK

    logic write_live;

    assign write_live = write_valid & ~(verdict_bad & ~write_judged);
    assign undo_push = write_live & write_updates;
    assign release_push = write_live & ~write_dropped;
    assign push_verified = write_judged | (verdict_good & (verdict_tag == write_tag));
    assign push_stream = write_stream;
    assign push_tag = write_tag;
    assign push_prior = write_prior;
    assign push_header = write_full ? {write_high, write_low} : {write_low[31:0], write_context[59:0], 36'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            count_dropped <= 1'b0;
        end else begin
            count_dropped <= write_live & write_dropped;
        end
    end

    // SWEEP

    logic [6:0] sweep_address;
    logic       sweeping;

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

    // MACRO WRITE PORT

    always_comb begin
        if (sweeping) begin
            write_address = sweep_address;
            write_data = 64'd0;
        end else if (restore_write) begin
            write_address = restore_stream[6:0];
            write_data = restore_context;
        end else begin
            write_address = write_stream[6:0];
            write_data = write_context;
        end
    end

    for (genvar b = 0; b < CONTEXT_BANKS; b++) begin : gen_bank
        assign write_enable[b] = sweeping
                               | (restore_write & (restore_stream[10:7] == 4'(b)))
                               | (~restore_write & undo_push & (write_stream[10:7] == 4'(b)));

        hce_context_ram ram (
            .clk           (clk),
            .read_enable   (read_enable[b]),
            .read_address  (header_stream[6:0]),
            .read_data     (read_data[b]),
            .write_enable  (write_enable[b]),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    // CHECKS

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(restore_write && undo_push));
            assert (!(sweeping && (header_valid || restore_write)));
        end
    end

endmodule
