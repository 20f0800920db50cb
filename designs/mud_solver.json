{
  "top": "mud_solver",
  "files": [
    "rtl/common/mud_clock_gate.sv",
    "rtl/common/mud_sram_256x128.sv",
    "rtl/common/mud_sram_64x256.sv",
    "rtl/solver/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mud_tb",
    "files": [
      "rtl/common/mud_sram_256x256.sv",
      "rtl/top/*.sv",
      "tb/mud_tb_pkg.sv",
      "tb/mud_tb_combiner.sv",
      "tb/mud_tb_demapper.sv",
      "tb/mud_tb_scoreboard.sv",
      "tb/mud_tb_status.sv",
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_solver0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=degenerate",
      "+test=reset_mid",
      "+test=reset_pulse",
      "+test=reset_stall",
      "+test=egress_stall",
      "+test=gram_ahead",
      "+test=mf_ahead",
      "+test=mf_behind",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/detector.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mud_solver/setup.tcl",
    "sdc": [
      "constraints/mud_solver.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
