{
  "top": "feldspar_bf",
  "files": [
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sram_256x32.sv",
    "build/lp/src/rtl/ahb_registers.sv",
    "build/lp/src/rtl/ahb_slave.sv",
    "build/lp/src/rtl/beam_output.sv",
    "build/lp/src/rtl/calibration_input.sv",
    "build/lp/src/rtl/corner_turn.sv",
    "build/lp/src/rtl/fft32_dif.sv",
    "build/lp/src/rtl/fft32_dit.sv",
    "build/lp/src/rtl/fft_output.sv",
    "build/lp/src/rtl/fft_stage.sv",
    "build/lp/src/rtl/fft_twiddle.sv",
    "build/lp/src/rtl/fft_twiddle_eighth.sv",
    "build/lp/src/rtl/fft_twiddle_table.sv",
    "build/lp/src/rtl/phase_factor.sv",
    "build/lp/src/rtl/phase_generator.sv",
    "build/lp/src/rtl/phase_table.sv",
    "build/lp/src/rtl/premultiplier.sv",
    "build/lp/src/rtl/register_bridge.sv",
    "build/lp/src/rtl/register_file.sv",
    "build/lp/src/rtl/zone_table.sv",
    "build/lp/src/rtl/feldspar_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1806,
      "target_ns": 7.1806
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
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=bubbles +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=2 +case=extreme +cases=build/eco1/src/tests/cases",
      "+test=gaps +cases=build/eco1/src/tests/cases",
      "+test=malformed +cases=build/eco1/src/tests/cases",
      "+test=calzone +cases=build/eco1/src/tests/cases",
      "+test=levels +cases=build/eco1/src/tests/cases",
      "+test=rst +cases=build/eco1/src/tests/cases",
      "+test=hrst +cases=build/eco1/src/tests/cases",
      "+test=enable +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases"
    ],
    "defines": []
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/feldspar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_lp.tcl",
    "sdc": [
      "constraints/func.sdc"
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
  "defines": []
}
