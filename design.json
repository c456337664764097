{
  "top": "cpe_slice",
  "files": [
    "rtl/cpe_angle.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_clock_mux.sv",
    "rtl/cpe_coef_table.sv",
    "rtl/cpe_cordic_step.sv",
    "rtl/cpe_delay_line.sv",
    "rtl/cpe_fanout.sv",
    "rtl/cpe_input_stage.sv",
    "rtl/cpe_interp.sv",
    "rtl/cpe_lookahead.sv",
    "rtl/cpe_output_stage.sv",
    "rtl/cpe_packet.sv",
    "rtl/cpe_phase_path.sv",
    "rtl/cpe_pilot_error.sv",
    "rtl/cpe_prbs.sv",
    "rtl/cpe_rotator.sv",
    "rtl/cpe_smoother.sv",
    "rtl/cpe_sram_32x46.sv",
    "rtl/cpe_trig.sv",
    "rtl/cpe_unwrap.sv",
    "rtl/cpe_variance.sv",
    "rtl/cpe_window.sv",
    "rtl/cpe_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/cpe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cpe_model.py",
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
