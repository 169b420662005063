{
 "top": "prs_top",
 "files": [
  "rtl/prs_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_32x46.sv",
  "rtl/win_capture.sv",
  "rtl/tile_context.sv",
  "rtl/key_issue.sv",
  "rtl/result_apply.sv",
  "rtl/retire_port.sv",
  "rtl/prs_tile.sv",
  "rtl/tcam_bank.sv",
  "rtl/lookup_xbar.sv",
  "rtl/cfg_ctrl.sv",
  "rtl/counters.sv",
  "rtl/mbist.sv",
  "rtl/rx_ingress.sv",
  "rtl/dispatch.sv",
  "rtl/win_repeater.sv",
  "rtl/retire.sv",
  "rtl/axi_regs.sv",
  "rtl/prs_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "s_axi_aclk",
   "period_ns": 1.7778,
   "target_ns": 1.7778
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
   "tb/prs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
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
 "model": "model/prs_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram_32x46",
  "prs_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prs_top.func.sdc"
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