{
  "top": "pasni_det",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/ram_64x28.sv",
    "rtl/west_capture.sv",
    "rtl/branch_metric_array.sv",
    "rtl/interpolator.sv",
    "rtl/working_set.sv",
    "rtl/candidate_network.sv",
    "rtl/survivor_select.sv",
    "rtl/reliability.sv",
    "rtl/history_row.sv",
    "rtl/west_output.sv",
    "rtl/detector_front.sv",
    "rtl/history_banks.sv",
    "rtl/traceback.sv",
    "rtl/reversal_buffers.sv",
    "rtl/delay_buffer.sv",
    "rtl/lms_update.sv",
    "rtl/adaptation.sv",
    "rtl/output_stage.sv",
    "rtl/detector_back.sv",
    "rtl/slot_control.sv",
    "rtl/axi_slave.sv",
    "rtl/core_registers.sv",
    "rtl/pasni_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1764,
      "target_ns": 1.1764
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pasni_det_tb",
    "files": [
      "tb/pasni_det_model.sv",
      "tb/pasni_det_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=sectors +seed=3",
      "+test=sectors +seed=12",
      "+test=east +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=fourstate +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pasni_det_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cycles_per_bit",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Initialization of Synchronous Hardware Systems, J.-H. Jiang, section Initializing retimed circuits"
    ]
  }
}