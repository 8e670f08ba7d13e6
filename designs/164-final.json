{
  "top": "feldspar_bf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/ahb_registers.sv",
    "rtl/ahb_slave.sv",
    "rtl/beam_output.sv",
    "rtl/calibration_input.sv",
    "rtl/corner_turn.sv",
    "rtl/fft32_dif.sv",
    "rtl/fft32_dit.sv",
    "rtl/fft_output.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_eighth.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/phase_factor.sv",
    "rtl/phase_generator.sv",
    "rtl/phase_table.sv",
    "rtl/premultiplier.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/zone_table.sv",
    "rtl/feldspar_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.1035,
      "target_ns": 6.1035
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feldspar_bf_tb",
    "files": [
      "build/eco1/src/tb/feldspar_bf_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=bubbles +seed=1 +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=1 +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=2 +case=extreme +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=gaps +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=malformed +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=calzone +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=levels +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=rst +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=hrst +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=enable +period_ns=6.1035 +cases=build/eco1/src/tests/cases",
      "+test=registers +period_ns=6.1035 +cases=build/eco1/src/tests/cases"
    ],
    "defines": [
      "FELDSPAR_FINAL",
      "FELDSPAR_164"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/feldspar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_164.tcl",
    "sdc": [
      "constraints/func_164.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FELDSPAR_FINAL",
    "FELDSPAR_164"
  ]
}
