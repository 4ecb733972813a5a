{
  "top": "brx_port",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_burst_ctrl.sv",
    "rtl/brx_carrier.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_cr_table.sv",
    "rtl/brx_eq_tap.sv",
    "rtl/brx_equalizer.sv",
    "rtl/brx_est_conjmul.sv",
    "rtl/brx_est_cordic.sv",
    "rtl/brx_fe_hilbert.sv",
    "rtl/brx_frontend.sv",
    "rtl/brx_ifest.sv",
    "rtl/brx_onu_state.sv",
    "rtl/brx_port.sv",
    "rtl/brx_preamble.sv",
    "rtl/brx_prebuf.sv",
    "rtl/brx_reg_stop.sv",
    "rtl/brx_sh_rotator.sv",
    "rtl/brx_sh_sincos.sv",
    "rtl/brx_shifter.sv",
    "rtl/brx_sram_128x64_1r1w.sv",
    "rtl/brx_sram_256x128.sv",
    "rtl/brx_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brx_tb",
    "files": [
      "rtl/brx.sv",
      "rtl/brx_clock_reset.sv",
      "rtl/brx_grant.sv",
      "rtl/brx_packer.sv",
      "rtl/brx_pk_queue.sv",
      "rtl/brx_pk_lane.sv",
      "rtl/brx_reset_sync.sv",
      "rtl/brx_ring_master.sv",
      "rtl/brx_ring_node.sv",
      "rtl/brx_sync.sv",
      "rtl/brx_top_regs.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/brx_tb_adc.sv",
      "tb/brx_tb_fec.sv",
      "tb/brx_tb_grant.sv",
      "tb/brx_tb_ring.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=min_gap",
      "+test=same_onu",
      "+test=after_reset",
      "+test=grants",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=registers",
      "+test=lock_fail",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brx_port/setup.tcl",
    "sdc": [
      "constraints/brx_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
