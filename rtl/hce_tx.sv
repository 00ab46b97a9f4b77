// Header compressor: skid buffer, context pipeline and flit packer.
module hce_tx #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_sampled,       // gates the handshake outputs
    input  logic         scan_en,
    input  logic         txh_valid,
    output logic         txh_ready,
    input  logic [127:0] txh_data,
    input  logic [10:0]  txh_stream,
    output logic         txf_valid,
    output logic [255:0] txf_data,
    input  logic         txf_credit,
    input  logic         txf_resync,
    input  logic         invalidate_valid,
    input  logic [10:0]  invalidate_stream,
    input  logic         invalidate_all,
    output logic         sweep_done,
    output logic         count_header,
    output logic         count_short,
    output logic         count_full,
    output logic         count_flit,
    output logic [7:0]   credits
);

    logic         issue;
    logic [127:0] issue_header;
    logic [10:0]  issue_stream;
    logic         read_valid;
    logic         decision_valid;
    logic         decision_full;
    logic [10:0]  decision_stream;
    logic [2:0]   decision_epoch;
    logic [3:0]   decision_sequence_delta;
    logic [11:0]  decision_line_delta;
    logic [127:0] decision_header;
    logic [3:0]   reserved;
    logic [3:0]   reserved_next;

    hce_tx_input header_input (
        .clk            (clk),
        .reset          (reset),
        .reset_sampled  (reset_sampled),
        .txh_valid      (txh_valid),
        .txh_ready      (txh_ready),
        .txh_data       (txh_data),
        .txh_stream     (txh_stream),
        .sweep_done     (sweep_done),
        .read_valid     (read_valid),
        .decision_valid (decision_valid),
        .reserved       (reserved),
        .reserved_next  (reserved_next),
        .issue          (issue),
        .issue_header   (issue_header),
        .issue_stream   (issue_stream),
        .count_header   (count_header)
    );

    hce_tx_context #(
        .CONTEXT_BANKS (CONTEXT_BANKS)
    ) lookup (
        .clk                     (clk),
        .reset                   (reset),
        .reset_sampled           (reset_sampled),
        .issue                   (issue),
        .issue_header            (issue_header),
        .issue_stream            (issue_stream),
        .txf_resync              (txf_resync),
        .invalidate_valid        (invalidate_valid),
        .invalidate_stream       (invalidate_stream),
        .invalidate_all          (invalidate_all),
        .sweep_done              (sweep_done),
        .read_valid              (read_valid),
        .decision_valid          (decision_valid),
        .decision_full           (decision_full),
        .decision_stream         (decision_stream),
        .decision_epoch          (decision_epoch),
        .decision_sequence_delta (decision_sequence_delta),
        .decision_line_delta     (decision_line_delta),
        .decision_header         (decision_header),
        .count_short             (count_short),
        .count_full              (count_full)
    );

    hce_tx_pack pack (
        .clk                     (clk),
        .reset                   (reset),
        .reset_sampled           (reset_sampled),
        .scan_en                 (scan_en),
        .decision_valid          (decision_valid),
        .decision_full           (decision_full),
        .decision_stream         (decision_stream),
        .decision_epoch          (decision_epoch),
        .decision_sequence_delta (decision_sequence_delta),
        .decision_line_delta     (decision_line_delta),
        .decision_header         (decision_header),
        .txf_valid               (txf_valid),
        .txf_data                (txf_data),
        .txf_credit              (txf_credit),
        .credits                 (credits),
        .reserved                (reserved),
        .reserved_next           (reserved_next),
        .count_flit              (count_flit)
    );

endmodule
