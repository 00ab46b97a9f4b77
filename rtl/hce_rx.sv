// Decompressor: flit buffer, unpack, context loop, undo log and release.
module hce_rx #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs
    input  logic         scan_en,
    input  logic         rxf_valid,
    input  logic [255:0] rxf_data,
    input  logic         rxf_verdict_valid,
    input  logic         rxf_verdict_ok,
    output logic         rxf_credit,
    output logic         rxh_valid,
    input  logic         rxh_ready,
    output logic [127:0] rxh_data,
    output logic [10:0]  rxh_stream,
    output logic         sweep_done,
    output logic         count_flit,
    output logic         count_header,
    output logic         count_dropped,
    output logic         count_bad_verdict,
    output logic         count_restored,
    output logic         count_verdict_error,
    output logic [7:0]   undo_occupancy,
    output logic [7:0]   release_occupancy,
    output logic         restoring
);

    // FLIT BUFFER AND VERDICTS

    logic         head_free;
    logic         head_present;
    logic [255:0] head_flit;
    logic [7:0]   head_kinds;
    logic [4:0]   head_tag;
    logic         head_judged;
    logic         head_cancel;
    logic         flit_stall;
    logic         verdict_good;
    logic         verdict_bad;
    logic [4:0]   verdict_tag;

    hce_rx_flit_queue flit_queue (
        .clk                 (clk),
        .reset               (reset),
        .reset_sampled       (reset_sampled),
        .scan_en             (scan_en),
        .rxf_valid           (rxf_valid),
        .rxf_data            (rxf_data),
        .rxf_verdict_valid   (rxf_verdict_valid),
        .rxf_verdict_ok      (rxf_verdict_ok),
        .rxf_credit          (rxf_credit),
        .swept               (sweep_done),
        .head_free           (head_free),
        .head_present        (head_present),
        .head_flit           (head_flit),
        .head_kinds          (head_kinds),
        .head_tag            (head_tag),
        .head_judged         (head_judged),
        .head_cancel         (head_cancel),
        .flit_stall          (flit_stall),
        .verdict_good        (verdict_good),
        .verdict_bad         (verdict_bad),
        .verdict_tag         (verdict_tag),
        .count_flit          (count_flit),
        .count_bad_verdict   (count_bad_verdict),
        .count_verdict_error (count_verdict_error)
    );

    // UNPACK

    logic [4:0]  undo_count;
    logic [4:0]  release_count;
    logic        loop_valid;
    logic        write_valid;
    logic        header_valid;
    logic        header_full;
    logic [10:0] header_stream;
    logic [2:0]  header_epoch;
    logic [4:0]  header_tag;
    logic        header_judged;
    logic [63:0] header_low;
    logic [63:0] header_high;

    hce_rx_unpack unpack (
        .clk               (clk),
        .reset             (reset),
        .head_present      (head_present),
        .head_flit         (head_flit),
        .head_kinds        (head_kinds),
        .head_tag          (head_tag),
        .head_judged       (head_judged),
        .head_cancel       (head_cancel),
        .flit_stall        (flit_stall),
        .verdict_bad       (verdict_bad),
        .swept             (sweep_done),
        .restoring         (restoring),
        .undo_occupancy    (undo_count),
        .release_occupancy (release_count),
        .loop_valid        (loop_valid),
        .write_valid       (write_valid),
        .head_free         (head_free),
        .header_valid      (header_valid),
        .header_full       (header_full),
        .header_stream     (header_stream),
        .header_epoch      (header_epoch),
        .header_tag        (header_tag),
        .header_judged     (header_judged),
        .header_low        (header_low),
        .header_high       (header_high)
    );

    // CONTEXT

    logic         restore_write;
    logic [10:0]  restore_stream;
    logic [63:0]  restore_context;
    logic         undo_push;
    logic         release_push;
    logic         push_verified;
    logic [10:0]  push_stream;
    logic [4:0]   push_tag;
    logic [63:0]  push_prior;
    logic [127:0] push_header;

    hce_rx_context #(
        .CONTEXT_BANKS (CONTEXT_BANKS)
    ) context_loop (
        .clk             (clk),
        .reset           (reset),
        .reset_sampled   (reset_sampled),
        .header_valid    (header_valid),
        .header_full     (header_full),
        .header_stream   (header_stream),
        .header_epoch    (header_epoch),
        .header_tag      (header_tag),
        .header_judged   (header_judged),
        .header_low      (header_low),
        .header_high     (header_high),
        .verdict_good    (verdict_good),
        .verdict_bad     (verdict_bad),
        .verdict_tag     (verdict_tag),
        .restore_write   (restore_write),
        .restore_stream  (restore_stream),
        .restore_context (restore_context),
        .loop_valid      (loop_valid),
        .write_valid     (write_valid),
        .undo_push       (undo_push),
        .release_push    (release_push),
        .push_verified   (push_verified),
        .push_stream     (push_stream),
        .push_tag        (push_tag),
        .push_prior      (push_prior),
        .push_header     (push_header),
        .count_dropped   (count_dropped),
        .sweep_done      (sweep_done)
    );

    // UNDO LOG

    logic release_clean;
    logic pipeline_empty;

    assign pipeline_empty = ~header_valid & ~loop_valid & ~write_valid;

    hce_rx_undo undo (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .push            (undo_push),
        .push_verified   (push_verified),
        .push_stream     (push_stream),
        .push_tag        (push_tag),
        .push_prior      (push_prior),
        .verdict_good    (verdict_good),
        .verdict_bad     (verdict_bad),
        .verdict_tag     (verdict_tag),
        .pipeline_empty  (pipeline_empty),
        .release_clean   (release_clean),
        .restore_write   (restore_write),
        .restore_stream  (restore_stream),
        .restore_context (restore_context),
        .occupancy       (undo_count),
        .restoring       (restoring),
        .count_restored  (count_restored)
    );

    // RELEASE

    hce_rx_release release_buffer (
        .clk           (clk),
        .reset         (reset),
        .reset_sampled (reset_sampled),
        .scan_en       (scan_en),
        .push          (release_push),
        .push_verified (push_verified),
        .push_header   (push_header),
        .push_stream   (push_stream),
        .push_tag      (push_tag),
        .verdict_good  (verdict_good),
        .verdict_tag   (verdict_tag),
        .restoring     (restoring),
        .rxh_valid     (rxh_valid),
        .rxh_ready     (rxh_ready),
        .rxh_data      (rxh_data),
        .rxh_stream    (rxh_stream),
        .occupancy     (release_count),
        .clean         (release_clean),
        .count_header  (count_header)
    );

    assign undo_occupancy = {3'd0, undo_count};
    assign release_occupancy = {3'd0, release_count};

endmodule
