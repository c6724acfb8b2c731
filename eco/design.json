{
  "top": "combiner",
  "files": [
    "build/phase_reset/src/rtl/common/sram_1024x64.sv",
    "build/phase_reset/src/rtl/common/clock_gate.sv",
    "build/phase_reset/src/rtl/common/reset_sync.sv",
    "build/phase_reset/src/rtl/channel/channel_accumulator.sv",
    "build/phase_reset/src/rtl/channel/channel_conjugate_multiply.sv",
    "build/phase_reset/src/rtl/channel/channel_control.sv",
    "build/phase_reset/src/rtl/channel/channel_estimate_access.sv",
    "build/phase_reset/src/rtl/channel/channel_estimate_update.sv",
    "build/phase_reset/src/rtl/channel/channel_link.sv",
    "build/phase_reset/src/rtl/channel/channel_reference.sv",
    "build/phase_reset/src/rtl/channel/channel_rotation.sv",
    "build/phase_reset/src/rtl/channel/channel.sv",
    "build/phase_reset/src/rtl/combiner/combiner_arbiter.sv",
    "build/phase_reset/src/rtl/combiner/combiner_cordic_stage.sv",
    "build/phase_reset/src/rtl/combiner/combiner_cordic.sv",
    "build/phase_reset/src/rtl/combiner/combiner_flags.sv",
    "build/phase_reset/src/rtl/combiner/combiner_multiplier.sv",
    "build/phase_reset/src/rtl/combiner/combiner_normalizer.sv",
    "build/phase_reset/src/rtl/combiner/combiner_prior.sv",
    "build/phase_reset/src/rtl/combiner/combiner_registers.sv",
    "build/phase_reset/src/rtl/combiner/combiner_round.sv",
    "build/phase_reset/src/rtl/combiner/combiner_unwrap.sv",
    "build/phase_reset/src/rtl/combiner/combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "combiner_tb",
    "files": [
      "build/phase_reset/src/model/combiner_model_pkg.sv",
      "build/phase_reset/src/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=short_shots",
      "+test=registers",
      "+test=special",
      "+test=arbitration",
      "+test=link_load",
      "+test=reset_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/combiner_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/combiner/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CORDIC in VHDL",
      "3-D Geometric Transformations Using Cordic Algorithm"
    ]
  }
}