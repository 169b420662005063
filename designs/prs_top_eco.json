{
 "top": "prs_top",
 "files": [
  "build/eco/rtl/prs_pkg.sv",
  "build/eco/rtl/clock_gate.sv",
  "build/eco/rtl/sync_cell.sv",
  "build/eco/rtl/reset_sync.sv",
  "build/eco/rtl/sram_256x32.sv",
  "build/eco/rtl/sram_32x46.sv",
  "build/eco/rtl/win_capture.sv",
  "build/eco/rtl/tile_context.sv",
  "build/eco/rtl/key_issue.sv",
  "build/eco/rtl/result_apply.sv",
  "build/eco/rtl/retire_port.sv",
  "build/eco/rtl/prs_tile.sv",
  "build/eco/rtl/tcam_bank.sv",
  "build/eco/rtl/lookup_xbar.sv",
  "build/eco/rtl/cfg_ctrl.sv",
  "build/eco/rtl/counters.sv",
  "build/eco/rtl/mbist.sv",
  "build/eco/rtl/rx_ingress.sv",
  "build/eco/rtl/dispatch.sv",
  "build/eco/rtl/win_repeater.sv",
  "build/eco/rtl/retire.sv",
  "build/eco/rtl/axi_regs.sv",
  "build/eco/rtl/prs_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "s_axi_aclk",
   "period_ns": 1.882,
   "target_ns": 1.882
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "prs_tb",
  "files": [
   "build/eco/tb/prs_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=saturate",
   "+test=latency",
   "+test=quarter",
   "+test=idle",
   "+test=mixed",
   "+test=tablewrite",
   "+test=resets",
   "+test=errors",
   "+test=axi",
   "+test=bist",
   "+test=order"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/model/prs_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_32x46",
  "prs_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "build/eco/constraints/prs_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_packets_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
