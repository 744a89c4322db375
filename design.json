{
  "top": "keflavik_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_bridge.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_delay.sv",
    "rtl/dpd_deskew.sv",
    "rtl/dpd_inject.sv",
    "rtl/dpd_lane_rx.sv",
    "rtl/dpd_lms.sv",
    "rtl/dpd_mul_complex.sv",
    "rtl/dpd_mul_split.sv",
    "rtl/dpd_mul_square.sv",
    "rtl/dpd_nco.sv",
    "rtl/dpd_nco_table.sv",
    "rtl/dpd_out_fifo.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_slot.sv",
    "rtl/dpd_sram_1r1w.sv",
    "rtl/dpd_sram_sp.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_sync3.sv",
    "rtl/dpd_xmix.sv",
    "rtl/keflavik_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane_clk0",
      "period_ns": 4.0686,
      "target_ns": 4.0686
    },
    {
      "port": "lane_clk1",
      "period_ns": 4.0686,
      "target_ns": 4.0686
    },
    {
      "port": "lane_clk2",
      "period_ns": 4.0686,
      "target_ns": 4.0686
    },
    {
      "port": "lane_clk3",
      "period_ns": 4.0686,
      "target_ns": 4.0686
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keflavik_dpd_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_L.v",
      "tb/dpd_tb_pkg.sv",
      "tb/keflavik_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=swap +then=hostrate",
      "+test=fullscale",
      "+test=skew",
      "+test=closedloop",
      "+test=realign",
      "+test=settings",
      "+test=lanestart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/device.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_injection_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Synthesis memory cell parameters",
      "Two-clock RAM wrapper"
    ]
  }
}
