{
  "top": "wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_ram_data.sv",
    "rtl/wcb_ram_tag.sv",
    "rtl/wcb_ram_fifo.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_snoop.sv",
    "rtl/wcb_directory.sv",
    "rtl/wcb_bank_sched.sv",
    "rtl/wcb_bank_quadrant.sv",
    "rtl/wcb_read_mux.sv",
    "rtl/wcb_age_scan.sv",
    "rtl/wcb_egress_core.sv",
    "rtl/wcb_egress_media.sv",
    "rtl/wcb_regs.sv",
    "rtl/wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0526,
      "target_ns": 1.0526
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.1052,
      "target_ns": 2.1052
    },
    {
      "port": "clk_media",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_media_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "model/wcb_model.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=fence_flush",
      "+test=age",
      "+test=conflict",
      "+test=stride",
      "+test=regs",
      "+test=errors,fence_error",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_media",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_950.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Low-Power Bundled-Data Asynchronous AVR Processor Considering a Cycle Time Constraint, section 4.4"
    ]
  }
}
