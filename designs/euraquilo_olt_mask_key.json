{
  "top": "euraquilo_olt",
  "files": [
    "build/eco/mask_key/src/rtl/kit/sky130/olt_clock_gate.sv",
    "build/eco/mask_key/src/rtl/kit/sky130/olt_sram_256x32.sv",
    "build/eco/mask_key/src/rtl/kit/sky130/olt_sram_512x32.sv",
    "build/eco/mask_key/src/rtl/olt_sync.sv",
    "build/eco/mask_key/src/rtl/olt_reset_sync.sv",
    "build/eco/mask_key/src/rtl/olt_trigger.sv",
    "build/eco/mask_key/src/rtl/olt_framer.sv",
    "build/eco/mask_key/src/rtl/olt_scheduler.sv",
    "build/eco/mask_key/src/rtl/olt_aligner.sv",
    "build/eco/mask_key/src/rtl/olt_decoder.sv",
    "build/eco/mask_key/src/rtl/olt_ranging.sv",
    "build/eco/mask_key/src/rtl/olt_payload.sv",
    "build/eco/mask_key/src/rtl/olt_regs.sv",
    "build/eco/mask_key/src/rtl/olt_channel.sv",
    "build/eco/mask_key/src/rtl/euraquilo_olt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "euraquilo_olt_tb",
    "files": [
      "build/eco/mask_key/src/model/olt_model_pkg.sv",
      "build/eco/mask_key/src/tb/euraquilo_olt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_reset",
      "+test=reg_reset",
      "+test=overflow",
      "+test=errors",
      "+test=short_preamble",
      "+test=one_node",
      "+test=disable",
      "+test=ranging",
      "+test=round_robin",
      "+test=saturation",
      "+test=trigger_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/mask_key/src/model/olt_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
