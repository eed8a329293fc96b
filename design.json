{
  "top": "kosrae_fec",
  "files": [
    "rtl/kosrae_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hd_ram.sv",
    "rtl/syn_ram.sv",
    "rtl/llr_input.sv",
    "rtl/chase_lrp_step.sv",
    "rtl/chase_lane.sv",
    "rtl/chase_select.sv",
    "rtl/chase_decoder.sv",
    "rtl/syndrome_bank.sv",
    "rtl/builder_packer.sv",
    "rtl/builder_row_syndrome.sv",
    "rtl/builder_xfer_queue.sv",
    "rtl/staircase_builder.sv",
    "rtl/synstore_port.sv",
    "rtl/synstore_reader.sv",
    "rtl/synstore_sequencer.sv",
    "rtl/syndrome_store.sv",
    "rtl/bch_decoder.sv",
    "rtl/drain_corrections.sv",
    "rtl/drain_output.sv",
    "rtl/drain.sv",
    "rtl/window_control.sv",
    "rtl/cfg_link.sv",
    "rtl/kosrae_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kosrae_fec_tb",
    "files": [
      "tb/kosrae_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dense,clean",
      "+test=gaps +seed=1",
      "+test=reset",
      "+test=frame_errors",
      "+test=config,toggle +seed=2",
      "+test=overload,heavy",
      "+test=directed",
      "+test=chase,cut",
      "+test=patches",
      "+test=queued",
      "+test=resume"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/window.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Concatenated Code for 800 GbE & 1.6 TbE"
    ]
  }
}