{
  "top": "dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_sram.sv",
    "rtl/dbf_axis_in.sv",
    "rtl/dbf_amp_lookup.sv",
    "rtl/dbf_amp_weight.sv",
    "rtl/dbf_linebuf.sv",
    "rtl/dbf_window.sv",
    "rtl/dbf_tap.sv",
    "rtl/dbf_weight.sv",
    "rtl/dbf_tree.sv",
    "rtl/dbf_div.sv",
    "rtl/dbf_edge.sv",
    "rtl/dbf_ctrl.sv",
    "rtl/dbf_ring.sv",
    "rtl/dbf_bist.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "dbf_tb",
    "files": [
      "tb/dbf_bench_if.sv",
      "tb/dbf_ref_pkg.sv",
      "tb/dbf_suite_pkg.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=geometry +period_ns=0.833",
      "+test=backtoback +period_ns=0.833",
      "+test=commit +period_ns=0.833",
      "+test=errors +period_ns=0.833",
      "+test=resets +period_ns=0.833",
      "+test=bist +period_ns=0.833",
      "+test=bist_fault +sram_fault_bank=5 +sram_fault_bit=40 +sram_fault2_bank=3 +sram_fault2_kind=coupling_up0 +sram_fault2_addr=0 +sram_fault2_from=9 +sram_fault3_bank=2 +sram_fault3_kind=transition_down +sram_fault3_addr=77 +sram_fault4_bank=0 +sram_fault4_bit=63 +sram_fault4_kind=stuck0 +sram_fault5_bank=1 +sram_fault5_bit=12 +sram_fault5_kind=transition_up +sram_fault5_addr=200 +sram_fault6_bank=4 +sram_fault6_bit=29 +sram_fault6_kind=coupling_down1 +sram_fault6_addr=255 +sram_fault6_from=254 +sram_fault7_bank=6 +sram_fault7_bit=37 +sram_fault7_kind=transition_down +sram_fault7_addr=40 +sram_fault8_bank=7 +sram_fault8_bit=53 +period_ns=0.833",
      "+test=vectors +period_ns=0.833",
      "+test=workload +period_ns=0.833",
      "+test=apply +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
