{
  "top": "rumilly_pta",
  "files": [
    "rtl/rumilly_sync.sv",
    "rtl/rumilly_reset_sync.sv",
    "rtl/rumilly_clock_mux.sv",
    "rtl/rumilly_clock_gate.sv",
    "rtl/rumilly_sram_capture.sv",
    "rtl/rumilly_sram_bank.sv",
    "rtl/rumilly_sram_pilot.sv",
    "rtl/rumilly_sram_peak.sv",
    "rtl/rumilly_twiddle_rom.sv",
    "rtl/rumilly_fft_loader.sv",
    "rtl/rumilly_fft_engine.sv",
    "rtl/rumilly_peak_list.sv",
    "rtl/rumilly_peak_search.sv",
    "rtl/rumilly_estimator.sv",
    "rtl/rumilly_record_port.sv",
    "rtl/rumilly_lane_capture.sv",
    "rtl/rumilly_acq_ctrl.sv",
    "rtl/rumilly_axi_slave.sv",
    "rtl/rumilly_axi_regs.sv",
    "rtl/rumilly_pta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "axi_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "lclk_xi",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lclk_xq",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lclk_yi",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lclk_yq",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rumilly_pta_tb",
    "files": [
      "tb/rumilly_lane_driver.sv",
      "tb/rumilly_pta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align +seed=1",
      "+test=align +seed=2",
      "+test=lanestop +seed=3",
      "+test=phases +seed=4",
      "+test=pilot +seed=5",
      "+test=registers +seed=6",
      "+test=errors +seed=7",
      "+test=core_reset +seed=8",
      "+test=axi_reset +seed=9",
      "+test=random_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rumilly_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "acquisition_cycles_at_two_butterflies",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
