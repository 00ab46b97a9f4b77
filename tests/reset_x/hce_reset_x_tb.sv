// Four-state check that no control output is unknown once each reset has acted.
`timescale 1ns/1ps
module hce_reset_x_tb;

    logic clk_core = 1'b0;
    logic clk_fab = 1'b0;
    logic clk_hst = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fab_n = 1'b0;
    logic rst_hst_n = 1'b0;

    logic         txh_ready;
    logic         rxh_valid;
    logic [127:0] rxh_data;
    logic [10:0]  rxh_stream;
    logic         txf_valid;
    logic [255:0] txf_data;
    logic         rxf_credit;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic [575:0] dma_out;
    logic [15:0]  scan_out;

    always #0.4705 clk_core = ~clk_core;
    always #1.0 clk_fab = ~clk_fab;
    always #0.5 clk_hst = ~clk_hst;
    always #5.0 clk_scan = ~clk_scan;

    hce dut (
        .clk_core          (clk_core),
        .clk_fab           (clk_fab),
        .clk_hst           (clk_hst),
        .clk_scan          (clk_scan),
        .rst_core_n        (rst_core_n),
        .rst_fab_n         (rst_fab_n),
        .rst_hst_n         (rst_hst_n),
        .txh_valid         (1'b0),
        .txh_ready         (txh_ready),
        .txh_data          (128'd0),
        .txh_stream        (11'd0),
        .rxh_valid         (rxh_valid),
        .rxh_ready         (1'b1),
        .rxh_data          (rxh_data),
        .rxh_stream        (rxh_stream),
        .txf_valid         (txf_valid),
        .txf_data          (txf_data),
        .txf_credit        (1'b0),
        .txf_resync        (1'b0),
        .rxf_valid         (1'b0),
        .rxf_data          (256'd0),
        .rxf_credit        (rxf_credit),
        .rxf_verdict_valid (1'b0),
        .rxf_verdict_ok    (1'b0),
        .ahb_hsel          (1'b0),
        .ahb_haddr         (12'd0),
        .ahb_htrans        (2'd0),
        .ahb_hwrite        (1'b0),
        .ahb_hsize         (3'd2),
        .ahb_hburst        (3'd0),
        .ahb_hprot         (4'd0),
        .ahb_hwdata        (32'd0),
        .ahb_hready        (1'b1),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .dma_in            (576'd0),
        .dma_out           (dma_out),
        .scan_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    // CHECKS
    // The domain reset acts on the third edge after its input falls, so
    // outputs are judged in the middle of every cycle from the fourth on.
    int core_edges = 0;
    int fab_edges = 0;
    int hst_edges = 0;
    int errors = 0;

    always @(negedge clk_core) begin
        core_edges <= core_edges + 1;
        if (core_edges >= 4 && ((^{txh_ready, rxh_valid, txf_valid, rxf_credit}) === 1'bx)) begin
            errors <= errors + 1;
            $display("ERROR: %t core control output unknown: txh_ready %b rxh_valid %b txf_valid %b rxf_credit %b",
                     $time, txh_ready, rxh_valid, txf_valid, rxf_credit);
        end
    end

    always @(negedge clk_fab) begin
        fab_edges <= fab_edges + 1;
        if (fab_edges >= 4 && ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)) begin
            errors <= errors + 1;
            $display("ERROR: %t AHB control output unknown: hreadyout %b hresp %b", $time, ahb_hreadyout, ahb_hresp);
        end
    end

    always @(negedge clk_hst) begin
        hst_edges <= hst_edges + 1;
        if (hst_edges >= 4 && ((^dma_out) === 1'bx)) begin
            errors <= errors + 1;
            $display("ERROR: %t dma_out unknown", $time);
        end
    end

    // SEQUENCE
    // +hold_reset=NAME keeps that reset released from the start, which must fail.
    initial begin
        string held;

        if ($value$plusargs("hold_reset=%s", held)) begin
            if (held == "core") rst_core_n = 1'b1;
            if (held == "fab") rst_fab_n = 1'b1;
            if (held == "hst") rst_hst_n = 1'b1;
        end
        #20;
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_hst_n = 1'b1;
        #200;
        if (errors == 0) begin
            $display("RESET X CHECK PASS");
        end else begin
            $display("RESET X CHECK FAIL: %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
