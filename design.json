{
  "top": "fcrx",
  "files": [
    "rtl/fcrx_pkg.sv",
    "rtl/fcrx_sync.sv",
    "rtl/fcrx_reset_sync.sv",
    "rtl/fcrx_clock_gate.sv",
    "rtl/fcrx_sram_512x64.sv",
    "rtl/fcrx_sram_512x32.sv",
    "rtl/fcrx_cdc_fifo.sv",
    "rtl/fcrx_hdr_parser.sv",
    "rtl/fcrx_rx_port.sv",
    "rtl/fcrx_migrate.sv",
    "rtl/fcrx_xlookup.sv",
    "rtl/fcrx_sched.sv",
    "rtl/fcrx_rob.sv",
    "rtl/fcrx_regs.sv",
    "rtl/fcrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_mac", "period_ns": 9.411, "target_ns": 9.411},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fcrx_tb",
    "files": ["tb/fcrx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=overload", "+test=overload_one", "+test=latency", "+test=migrate", "+test=park",
                 "+test=reset", "+test=errors", "+test=registers", "+test=model", "+test=vectors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcrx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fcrx/setup.tcl", "sdc": ["constraints/fcrx_func.sdc"]},
  "goal": {"figure": "bench_max_steer_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
