{
  "top": "rps_slice",
  "files": [
    "rtl/rps_pkg.sv",
    "rtl/rps_clock_gate.sv",
    "rtl/rps_first_one.sv",
    "rtl/rps_ctx_ram.sv",
    "rtl/rps_slot_rf.sv",
    "rtl/rps_word_ram.sv",
    "rtl/rps_slice_cfg.sv",
    "rtl/rps_desc_in.sv",
    "rtl/rps_flow_state.sv",
    "rtl/rps_ctx_alloc.sv",
    "rtl/rps_calendar.sv",
    "rtl/rps_pick_pipe.sv",
    "rtl/rps_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pkt_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rps_tb",
    "files": [
      "rtl/rps_ahb_slave.sv",
      "rtl/rps_cfg_cross.sv",
      "rtl/rps_cfg_regs.sv",
      "rtl/rps_cpl_queue.sv",
      "rtl/rps_credit.sv",
      "rtl/rps_credit_bank.sv",
      "rtl/rps_desc_port.sv",
      "rtl/rps_merge.sv",
      "rtl/rps_reset_sync.sv",
      "rtl/rps_skid.sv",
      "rtl/rps_sync.sv",
      "rtl/rps_top.sv",
      "tb/rps_ahb_check.sv",
      "tb/rps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hotpeer +seed=1",
      "+test=bankpeers +seed=1",
      "+test=multi +seed=1",
      "+test=shares +seed=1",
      "+test=directed +seed=1",
      "+test=credit +seed=1",
      "+test=ahb +seed=1",
      "+test=flows +seed=1",
      "+test=pktreset +seed=1",
      "+test=fabreset +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rps_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rps_slice/config.mk",
    "sdc": [
      "flow/sdc/rps_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
