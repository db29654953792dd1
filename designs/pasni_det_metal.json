{
  "top": "pasni_det",
  "files": [
    "build/metal_fix/src/rtl/clock_gate.sv",
    "build/metal_fix/src/rtl/ram_256x32.sv",
    "build/metal_fix/src/rtl/ram_32x46.sv",
    "build/metal_fix/src/rtl/regfile_64x64.sv",
    "build/metal_fix/src/rtl/ram_64x28.sv",
    "build/metal_fix/src/rtl/west_capture.sv",
    "build/metal_fix/src/rtl/branch_metric_array.sv",
    "build/metal_fix/src/rtl/interpolator.sv",
    "build/metal_fix/src/rtl/working_set.sv",
    "build/metal_fix/src/rtl/candidate_network.sv",
    "build/metal_fix/src/rtl/survivor_select.sv",
    "build/metal_fix/src/rtl/reliability.sv",
    "build/metal_fix/src/rtl/history_row.sv",
    "build/metal_fix/src/rtl/west_output.sv",
    "build/metal_fix/src/rtl/detector_front.sv",
    "build/metal_fix/src/rtl/history_banks.sv",
    "build/metal_fix/src/rtl/traceback.sv",
    "build/metal_fix/src/rtl/reversal_buffers.sv",
    "build/metal_fix/src/rtl/delay_buffer.sv",
    "build/metal_fix/src/rtl/lms_update.sv",
    "build/metal_fix/src/rtl/adaptation.sv",
    "build/metal_fix/src/rtl/output_stage.sv",
    "build/metal_fix/src/rtl/detector_back.sv",
    "build/metal_fix/src/rtl/slot_control.sv",
    "build/metal_fix/src/rtl/axi_slave.sv",
    "build/metal_fix/src/rtl/core_registers.sv",
    "build/metal_fix/src/rtl/pasni_det.sv"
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
      "build/metal_fix/src/tb/pasni_det_model.sv",
      "build/metal_fix/src/tb/pasni_det_tb.sv"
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
      "+test=fourstate +seed=10",
      "+test=lowrel +seed=13"
    ]
  },
  "spec": "build/metal_fix/src/doc/plan.rst",
  "model": "build/metal_fix/src/tb/pasni_det_model.sv",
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
