{
  "top": "mud_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/solver/*.sv",
    "rtl/top/*.sv"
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
    "plusargs": [
      "+test=workload",
      "+test=config,gap_hold_no_burst,gap_ahead_of_slot,reset_missing_twice_header,marker_before_cut,marker_before_gap_recovery",
      "+test=errors",
      "+test=degenerate,gap_at_tail,reset_missing_twice_packet,marker_before_gap",
      "+test=reset_mid",
      "+test=reset_pulse,reset_stall,egress_stall,gap_hold_reset,gap_hold_reset_early,marker_next_slot_header,marker_before_gaps",
      "+test=gram_ahead,reset_missing_packet_first,marker_next_slot_packet,reset_owed_marker",
      "+test=mf_ahead,mf_behind,random,gap_hold_marker,marker_later_slot_packet,marker_later_slot_header,marker_twice_ahead",
      "+test=packet_first,missing_marker,reset_missing,reset_missing_short,gap_reset,gap_reset_symbols,marker_ahead_reset",
      "+test=lead_long_burst,lead_reset,lead_reset_sparse,reset_slots,marker_ahead_short",
      "+test=short_slots_long_burst,short_slots_reset,second_marker,second_marker_sparse,reset_lagging,gap_short_burst,gap_short_burst_symbols,gap_hold_unended,gap_hold_configs,marker_ahead_long",
      "+test=recovery_packet_first,recovery_lead,gap_long_burst,gap_long_burst_symbols,marker_after_missed_slots"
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
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.v"
    },
    {
      "name": "mud_solver",
      "model": "rtl/solver/mud_solver.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mud_top/setup.tcl",
    "sdc": [
      "constraints/mud_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mres",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
