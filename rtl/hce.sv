// Header compression engine of one link port, with the host DMA pass-through.
module hce #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk_core,
    input  logic         clk_fab,
    input  logic         clk_hst,
    input  logic         clk_scan,
    input  logic         rst_core_n,
    input  logic         rst_fab_n,
    input  logic         rst_hst_n,

    // TRANSACTION LAYER
    input  logic         txh_valid,
    output logic         txh_ready,
    input  logic [127:0] txh_data,
    input  logic [10:0]  txh_stream,
    output logic         rxh_valid,
    input  logic         rxh_ready,
    output logic [127:0] rxh_data,
    output logic [10:0]  rxh_stream,

    // LINK LAYER
    output logic         txf_valid,
    output logic [255:0] txf_data,
    input  logic         txf_credit,
    input  logic         txf_resync,
    input  logic         rxf_valid,
    input  logic [255:0] rxf_data,
    output logic         rxf_credit,
    input  logic         rxf_verdict_valid,
    input  logic         rxf_verdict_ok,

    // AHB-LITE
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    // HOST DMA
    input  logic [575:0] dma_in,
    output logic [575:0] dma_out,

    // TEST
    input  logic         scan_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,            // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // CLOCKS
    logic core_clock;
    logic fab_clock;
    logic hst_clock;

    hce_clock_mux core_clock_mux (
        .clk_func (clk_core),
        .clk_scan (clk_scan),
        .select   (scan_mode),
        .clk_out  (core_clock)
    );

    hce_clock_mux fab_clock_mux (
        .clk_func (clk_fab),
        .clk_scan (clk_scan),
        .select   (scan_mode),
        .clk_out  (fab_clock)
    );

    hce_clock_mux hst_clock_mux (
        .clk_func (clk_hst),
        .clk_scan (clk_scan),
        .select   (scan_mode),
        .clk_out  (hst_clock)
    );

    // RESETS
    logic core_reset;
    logic core_reset_sampled;
    logic fab_reset;
    logic fab_reset_sampled;
    logic hst_reset;

    hce_reset_sync core_reset_sync (
        .clk           (core_clock),
        .reset_n       (rst_core_n),
        .bypass        (scan_mode),
        .reset         (core_reset),
        .reset_sampled (core_reset_sampled)
    );

    hce_reset_sync fab_reset_sync (
        .clk           (fab_clock),
        .reset_n       (rst_fab_n),
        .bypass        (scan_mode),
        .reset         (fab_reset),
        .reset_sampled (fab_reset_sampled)
    );

    // The DMA stages have no handshake to gate.
    /* verilator lint_off PINCONNECTEMPTY */
    hce_reset_sync hst_reset_sync (
        .clk           (hst_clock),
        .reset_n       (rst_hst_n),
        .bypass        (scan_mode),
        .reset         (hst_reset),
        .reset_sampled ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // COMPRESSOR
    logic        invalidate_valid;
    logic [10:0] invalidate_stream;
    logic        invalidate_all;
    logic        tx_sweep_done;
    logic [3:0]  tx_events;
    logic [7:0]  tx_credits;

    hce_tx #(
        .CONTEXT_BANKS (CONTEXT_BANKS)
    ) tx (
        .clk               (core_clock),
        .reset             (core_reset),
        .reset_sampled     (core_reset_sampled),
        .scan_en           (scan_en),
        .txh_valid         (txh_valid),
        .txh_ready         (txh_ready),
        .txh_data          (txh_data),
        .txh_stream        (txh_stream),
        .txf_valid         (txf_valid),
        .txf_data          (txf_data),
        .txf_credit        (txf_credit),
        .txf_resync        (txf_resync),
        .invalidate_valid  (invalidate_valid),
        .invalidate_stream (invalidate_stream),
        .invalidate_all    (invalidate_all),
        .sweep_done        (tx_sweep_done),
        .count_header      (tx_events[0]),
        .count_short       (tx_events[1]),
        .count_full        (tx_events[2]),
        .count_flit        (tx_events[3]),
        .credits           (tx_credits)
    );

    // DECOMPRESSOR
    logic       rx_sweep_done;
    logic [5:0] rx_events;
    logic [7:0] undo_occupancy;
    logic [7:0] release_occupancy;
    logic       restoring;

    hce_rx #(
        .CONTEXT_BANKS (CONTEXT_BANKS)
    ) rx (
        .clk                 (core_clock),
        .reset               (core_reset),
        .reset_sampled       (core_reset_sampled),
        .scan_en             (scan_en),
        .rxf_valid           (rxf_valid),
        .rxf_data            (rxf_data),
        .rxf_verdict_valid   (rxf_verdict_valid),
        .rxf_verdict_ok      (rxf_verdict_ok),
        .rxf_credit          (rxf_credit),
        .rxh_valid           (rxh_valid),
        .rxh_ready           (rxh_ready),
        .rxh_data            (rxh_data),
        .rxh_stream          (rxh_stream),
        .sweep_done          (rx_sweep_done),
        .count_flit          (rx_events[0]),
        .count_header        (rx_events[1]),
        .count_dropped       (rx_events[2]),
        .count_bad_verdict   (rx_events[3]),
        .count_restored      (rx_events[4]),
        .count_verdict_error (rx_events[5]),
        .undo_occupancy      (undo_occupancy),
        .release_occupancy   (release_occupancy),
        .restoring           (restoring)
    );

    // CORE ACTIVE
    logic core_active;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            core_active <= 1'b0;
        end else begin
            core_active <= tx_sweep_done & rx_sweep_done;
        end
    end

    // REGISTERS
    hce_csr #(
        .CONTEXT_BANKS (CONTEXT_BANKS)
    ) csr (
        .clk_fab           (fab_clock),
        .reset_fab         (fab_reset),
        .reset_fab_sampled (fab_reset_sampled),
        .clk_core          (core_clock),
        .reset_core        (core_reset),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hburst        (ahb_hburst),
        .ahb_hprot         (ahb_hprot),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .core_active       (core_active),
        .invalidate_valid  (invalidate_valid),
        .invalidate_stream (invalidate_stream),
        .invalidate_all    (invalidate_all),
        .count_events      ({rx_events, tx_events}),
        .tx_credits        (tx_credits),
        .undo_occupancy    (undo_occupancy),
        .release_occupancy (release_occupancy),
        .restoring         (restoring)
    );

    // HOST DMA PASS-THROUGH
    logic [575:0] dma_middle;

    hce_dma_stage dma_north (
        .clk      (hst_clock),
        .reset    (hst_reset),
        .data_in  (dma_in),
        .data_out (dma_middle)
    );

    hce_dma_stage dma_south (
        .clk      (hst_clock),
        .reset    (hst_reset),
        .data_in  (dma_middle),
        .data_out (dma_out)
    );

    // SCAN
    assign scan_out = '0;

endmodule
