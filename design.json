{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc_clkgate.sv",
    "rtl/rmsc_reset.sv",
    "rtl/rmsc_sram_128x64.sv",
    "rtl/rmsc_sram_256x128.sv",
    "rtl/rmsc_sram_64x256.sv",
    "rtl/rmsc_ingress.sv",
    "rtl/rmsc_config.sv",
    "rtl/rmsc_pdaf.sv",
    "rtl/rmsc_linebuf.sv",
    "rtl/rmsc_window.sv",
    "rtl/rmsc_tensor.sv",
    "rtl/rmsc_ktable.sv",
    "rtl/rmsc_interp.sv",
    "rtl/rmsc_egress.sv",
    "rtl/rmsc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=idle",
      "+case=texture",
      "+case=errors",
      "+case=packets",
      "+case=reset",
      "+case=flat",
      "+case=pdaf",
      "+case=gaps",
      "+case=boundaries",
      "+case=edges",
      "+case=defects"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rmsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
