{
  "top": "porphyry_fac",
  "files": [
    "rtl/porphyry_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/port_gate.sv",
    "rtl/revision_id.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/capture_bank.sv",
    "rtl/table_sram.sv",
    "rtl/capture_writer.sv",
    "rtl/bank_crossbar.sv",
    "rtl/ffe_multiplier.sv",
    "rtl/ffe_adder_tree.sv",
    "rtl/replica_slicer.sv",
    "rtl/replica_read_sequencer.sv",
    "rtl/replica_equalizer.sv",
    "rtl/gf_multiplier.sv",
    "rtl/gf_constant_multiplier.sv",
    "rtl/syndrome_unit.sv",
    "rtl/error_locator.sv",
    "rtl/search_controller.sv",
    "rtl/config_input.sv",
    "rtl/config_response.sv",
    "rtl/config_capture.sv",
    "rtl/config_engine.sv",
    "rtl/porphyry_fac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lane_clk",
      "period_ns": 1.204,
      "target_ns": 1.204
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "porphyry_fac_tb",
    "files": [
      "tb/porphyry_tb_pkg.sv",
      "tb/porphyry_tb_if.sv",
      "tb/porphyry_tb_bench.sv",
      "tb/porphyry_fac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=isi",
      "+test=ranking",
      "+test=resets",
      "+test=ready +seed=1",
      "+test=ready +seed=2",
      "+test=packets",
      "+test=interlocks",
      "+test=phases",
      "+test=readback",
      "+test=noclean +then=results"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/search.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trial_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
