{
  "top": "cpe_slice",
  "files": [
    "build/eco1/src/rtl/cpe_angle.sv",
    "build/eco1/src/rtl/cpe_clock_gate.sv",
    "build/eco1/src/rtl/cpe_clock_mux.sv",
    "build/eco1/src/rtl/cpe_coef_table.sv",
    "build/eco1/src/rtl/cpe_cordic_step.sv",
    "build/eco1/src/rtl/cpe_delay_line.sv",
    "build/eco1/src/rtl/cpe_fanout.sv",
    "build/eco1/src/rtl/cpe_input_stage.sv",
    "build/eco1/src/rtl/cpe_interp.sv",
    "build/eco1/src/rtl/cpe_lookahead.sv",
    "build/eco1/src/rtl/cpe_output_stage.sv",
    "build/eco1/src/rtl/cpe_packet.sv",
    "build/eco1/src/rtl/cpe_phase_path.sv",
    "build/eco1/src/rtl/cpe_pilot_error.sv",
    "build/eco1/src/rtl/cpe_prbs.sv",
    "build/eco1/src/rtl/cpe_rotator.sv",
    "build/eco1/src/rtl/cpe_smoother.sv",
    "build/eco1/src/rtl/cpe_sram_32x46.sv",
    "build/eco1/src/rtl/cpe_trig.sv",
    "build/eco1/src/rtl/cpe_unwrap.sv",
    "build/eco1/src/rtl/cpe_variance.sv",
    "build/eco1/src/rtl/cpe_window.sv",
    "build/eco1/src/rtl/cpe_slip_monitor.sv",
    "build/eco1/src/rtl/cpe_slice.sv"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpe_slice_tb",
    "files": [
      "build/eco1/src/tb/cpe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=gaps",
      "+test=phase_offsets",
      "+test=start_up",
      "+test=row_select",
      "+test=packets",
      "+test=sof_restarts",
      "+test=phase_wrap",
      "+test=saturation",
      "+test=reset_traffic",
      "+test=block_shorten"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "CASE_FOLDER": "\"build/eco1/src/tests/cases\""
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/cpe_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 22
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Coherent optical communication: towards realtime systems at 40 Gbit/s and beyond (Optics Express 16(2), 2008), sections 3.2 and 4"
    ]
  }
}
