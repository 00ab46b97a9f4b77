{
  "top": "hce",
  "files": [
    "rtl/hce_clock_gate.sv",
    "rtl/hce_clock_mux.sv",
    "rtl/hce_sync.sv",
    "rtl/hce_reset_sync.sv",
    "rtl/hce_context_ram.sv",
    "rtl/hce_dma_stage.sv",
    "rtl/hce_tx_input.sv",
    "rtl/hce_tx_context.sv",
    "rtl/hce_tx_pack.sv",
    "rtl/hce_tx.sv",
    "rtl/hce_rx_flit_queue.sv",
    "rtl/hce_rx_unpack.sv",
    "rtl/hce_rx_context.sv",
    "rtl/hce_rx_undo.sv",
    "rtl/hce_rx_release.sv",
    "rtl/hce_rx.sv",
    "rtl/hce_csr.sv",
    "rtl/hce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_fab", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "clk_hst", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_hst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hce_tb",
    "files": ["tb/hce_tb_pkg.sv", "tb/hce_bench_pkg.sv", "tb/hce_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_vectors.txt"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=verdicts",
      "+test=streams",
      "+test=resync",
      "+test=resets",
      "+test=reset_release",
      "+test=invalidate",
      "+test=refresh",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hce_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hce_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
