{
  "top": "unipro_lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce_8b10b_decode.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_clock_mux.sv",
    "rtl/lce_clock_switch.sv",
    "rtl/lce_crc16.sv",
    "rtl/lce_deskew.sv",
    "rtl/lce_dl_decoder.sv",
    "rtl/lce_elastic_buffer.sv",
    "rtl/lce_fmt_engine.sv",
    "rtl/lce_fmt_hold.sv",
    "rtl/lce_fmt_output.sv",
    "rtl/lce_lane_frontend.sv",
    "rtl/lce_line_state.sv",
    "rtl/lce_reassembly.sv",
    "rtl/lce_regs.sv",
    "rtl/lce_ring_node.sv",
    "rtl/lce_sram_128x64.sv",
    "rtl/lce_sram_256x128.sv",
    "rtl/lce_sram_256x64.sv",
    "rtl/lce_sram_32x46.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_trace_formatter.sv",
    "rtl/lce_trigger.sv",
    "rtl/unipro_lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "ls_clk",
      "period_ns": 3.478,
      "target_ns": 3.478
    },
    {
      "port": "wclk_dn",
      "period_ns": 3.4303,
      "target_ns": 3.4303
    },
    {
      "port": "wclk_up",
      "period_ns": 3.4303,
      "target_ns": 3.4303
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_unipro_lce",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_128x64.sv",
      "sim/fakeram_32x46.sv",
      "sim/fakeram_256x128.sv",
      "tb/tb_unipro_lce.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=overdrive",
      "+test=errors",
      "+test=modes",
      "+test=resets",
      "+test=ring",
      "+test=backpressure",
      "+test=slots",
      "+test=trigger",
      "+test=replays",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lce_model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_hs.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
