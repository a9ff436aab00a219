{
  "top": "bfr_top",
  "files": [
    "rtl/bfr_sync.sv",
    "rtl/bfr_clock_gate.sv",
    "rtl/bfr_reset_ctrl.sv",
    "rtl/bfr_async_fifo.sv",
    "rtl/bfr_fb_ingress.sv",
    "rtl/bfr_regs.sv",
    "rtl/bfr_unpack.sv",
    "rtl/bfr_sincos_rom.sv",
    "rtl/bfr_angle_decode.sv",
    "rtl/bfr_cordic.sv",
    "rtl/bfr_phase_align.sv",
    "rtl/bfr_sram_128x64.sv",
    "rtl/bfr_sram_256x64.sv",
    "rtl/bfr_corner_turn.sv",
    "rtl/bfr_twiddle_rom.sv",
    "rtl/bfr_bfly_unit.sv",
    "rtl/bfr_profile_store.sv",
    "rtl/bfr_pc_egress.sv",
    "rtl/bfr_xform_ctrl.sv",
    "rtl/bfr_transform.sv",
    "rtl/bfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "mac_clk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfr_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/bfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=backpressure",
      "+test=malformed",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets_mac +verilator+rand+reset+2 +verilator+seed+12",
      "+test=resets_reg +verilator+rand+reset+2 +verilator+seed+13",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+21 +mac_start_ns=3.1",
      "+test=resets_mac +verilator+rand+reset+2 +verilator+seed+22 +mac_start_ns=2.9",
      "+test=resets_reg +verilator+rand+reset+2 +verilator+seed+23 +mac_start_ns=2.6",
      "+test=ordering +verilator+seed+31 +mac_start_ns=3.3",
      "+test=report_irq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bfr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bfr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles_at_4_units",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High Speed Approximate Multiplier Design, Computer Engineering, 2019"
    ]
  }
}
