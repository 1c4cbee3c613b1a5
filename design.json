{
  "top": "anhinga_dsm",
  "files": [
    "rtl/gray_count_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_ctrl.sv",
    "rtl/count_sync.sv",
    "rtl/hcs_check.sv",
    "rtl/port_lane.sv",
    "rtl/record_fifo.sv",
    "rtl/time_unit.sv",
    "rtl/time_link.sv",
    "rtl/time_import.sv",
    "rtl/cfg_sync.sv",
    "rtl/stat_bank.sv",
    "rtl/stat_engine.sv",
    "rtl/packet_engine.sv",
    "rtl/anhinga_dsm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "cw_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "st_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ts_clk", "period_ns": 4.8828125, "target_ns": 4.8828125},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "st_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cw_rst_n", "active": "low", "sync": false},
    {"port": "ts_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "anhinga_dsm_tb",
    "files": ["model/anhinga_model.sv", "tb/anhinga_dsm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=lanes", "+test=time", "+test=stats", "+test=registers",
                 "+test=resets", "+test=reset_sweep", "+test=framing", "+test=counts", "+test=capture",
                 "+test=wrap", "+test=reset_steps"]
  },
  "spec": "doc/specification.rst",
  "model": "model/anhinga_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_records_per_st_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
