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
    "files": ["tb/arq_tb_pkg.sv", "tb/arq_far_end.sv", "tb/arq_line_delay.sv", "tb/arq_host_source.sv",
              "tb/arq_frame_checker.sv", "tb/arq_apb_master.sv", "tb/walpole_arq_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=frames +seed=2", "+test=loss +seed=3", "+test=latency +seed=4",
                 "+test=backpressure +seed=5", "+test=fade +seed=6", "+test=reset_core +seed=7", "+test=reset_apb +seed=8",
                 "+test=restart +seed=9", "+test=window +seed=10", "+test=apb +seed=11", "+test=idle +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/arq_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tx_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
