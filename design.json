{
  "top": "flagtail",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_sync_full.sv",
    "rtl/engine/eng_rsqrt.sv",
    "rtl/engine/eng_mularray.sv",
    "rtl/engine/eng_lovasz.sv",
    "rtl/engine/eng_regfile.sv",
    "rtl/engine/eng_sequencer.sv",
    "rtl/engine/eng_core.sv",
    "rtl/engine/sram_256x64.sv",
    "rtl/engine/eng_status_store.sv",
    "rtl/engine/eng_banks.sv",
    "rtl/engine/eng_boundary.sv",
    "rtl/engine/lll_engine.sv",
    "rtl/top/top_tap.sv",
    "rtl/top/top_skid.sv",
    "rtl/top/top_regbank.sv",
    "rtl/top/top_command.sv",
    "rtl/top/top_counters.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/top_dispatcher.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_collector.sv",
    "rtl/top/flagtail.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "flagtail_tb",
    "files": ["tb/flagtail_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rayleigh",
      "+test=virus",
      "+test=backpressure",
      "+test=config",
      "+test=axi",
      "+test=resets",
      "+test=bist",
      "+test=corners",
      "+test=timeout",
      "+test=stress",
      "+test=framing",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lll_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "lll_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lll_engine.tcl", "sdc": ["constraints/flagtail_func.sdc"]},
  "goal": {"figure": "cycles_per_tone", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
