{
  "top": "clarion_corr",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "smp_clk", "period_ns": 30.547, "target_ns": 30.547},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "clarion_corr_tb",
    "files": ["tb/clarion_corr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_host",
      "+test=host_config",
      "+test=isa",
      "+test=epochs",
      "+test=gaps",
      "+test=gap_corners",
      "+test=host_corners",
      "+test=crossing_corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_ms_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "An Open GNSS Receiver Platform Architecture",
    "A multi-frequency multi-constellation GNSS development platform with an open interface",
    "Advanced GPS/GLONASS ASIC (AGGA2)"
  ]}
}
