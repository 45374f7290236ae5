{
  "top": "violet_host",
  "files": [
    "rtl/vh_pkg.sv",
    "rtl/vh_reset_sync.sv",
    "rtl/vh_sync2.sv",
    "rtl/vh_clock_gate.sv",
    "rtl/vh_ram_256x128.sv",
    "rtl/vh_ram_256x64.sv",
    "rtl/vh_ram_256x32.sv",
    "rtl/vh_fifo_ram.sv",
    "rtl/vh_ft.sv",
    "rtl/vh_watch.sv",
    "rtl/vh_park.sv",
    "rtl/vh_sched_pick.sv",
    "rtl/vh_sched_final.sv",
    "rtl/vh_sched.sv",
    "rtl/vh_chst.sv",
    "rtl/vh_db.sv",
    "rtl/vh_regs.sv",
    "rtl/vh_hub.sv",
    "rtl/vh_slot.sv",
    "rtl/vh_disp.sv",
    "rtl/violet_host.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "regclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vh_tb",
    "files": [
      "tb/vh_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=dr1_dr2",
      "+test=dr3_dr4",
      "+test=dr5",
      "+test=dr6_dr10",
      "+test=dr7_dr8",
      "+test=review",
      "+test=regs_reset",
      "+test=regs_race",
      "+test=dr10_race",
      "+test=dr10_park_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vh_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
