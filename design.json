{
  "top": "walpole_arq",
  "files": [
    "rtl/arq_pkg.sv",
    "rtl/arq_sync.sv",
    "rtl/arq_reset_sync.sv",
    "rtl/arq_clock_gate.sv",
    "rtl/arq_sram_256x256.sv",
    "rtl/arq_sram_256x32.sv",
    "rtl/arq_tx_segmenter.sv",
    "rtl/arq_tx_buffer.sv",
    "rtl/arq_window_tracker.sv",
    "rtl/arq_slot_arbiter.sv",
    "rtl/arq_ctrl_builder.sv",
    "rtl/arq_rx_checker.sv",
    "rtl/arq_rx_buffer.sv",
    "rtl/arq_rx_tracker.sv",
    "rtl/arq_rx_deliver.sv",
    "rtl/arq_counters.sv",
    "rtl/arq_apb_regs.sv",
    "rtl/walpole_arq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "walpole_arq_tb",
    "files": ["tb/walpole_arq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/arq_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
