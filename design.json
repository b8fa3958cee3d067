{
  "top": "rop_slice",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/ordering_pkg.sv",
    "rtl/collar.sv",
    "rtl/icg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_32x46_1r1w.sv",
    "rtl/sram_64x28_1rw.sv",
    "rtl/quad_in.sv",
    "rtl/order_in.sv",
    "rtl/tag.sv",
    "rtl/scoreboard.sv",
    "rtl/hold_buffer.sv",
    "rtl/issue.sv",
    "rtl/xbar.sv",
    "rtl/bank.sv",
    "rtl/blend_lane.sv",
    "rtl/fill_evict.sv",
    "rtl/blend_state.sv",
    "rtl/ring_station.sv",
    "rtl/ring_core_port.sv",
    "rtl/bist.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/l2_memory.sv",
      "tb/link_driver.sv",
      "tb/ring_master.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +random_start +verilator+rand+reset+2 +verilator+seed+1",
      "+test=advance +seed=2 +random_start +verilator+rand+reset+2 +verilator+seed+2",
      "+test=blend +seed=3 +random_start +verilator+rand+reset+2 +verilator+seed+3",
      "+test=order +seed=4 +random_start +verilator+rand+reset+2 +verilator+seed+4",
      "+test=msaa +seed=5 +random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cache +seed=6 +random_start +verilator+rand+reset+2 +verilator+seed+6",
      "+test=hold +seed=7 +random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=control +seed=8 +power_up=ring_first +random_start +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bist +seed=9 +random_start +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset +seed=10 +random_start +verilator+rand+reset+2 +verilator+seed+10",
      "+test=handshake +seed=11 +power_up=core_first +random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=faults +seed=12 +random_start +verilator+rand+reset+2 +verilator+seed+12 +fault_128x64=1:77:41:g_bank[5].u_bank.u_high +fault_32x46=2:0:3:g_macro[2].u_hold_ram +fault_64x28=0:9:17:u_tag_ram"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rop_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
