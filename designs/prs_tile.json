{
 "top": "prs_tile",
 "files": [
  "rtl/prs_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/win_capture.sv",
  "rtl/tile_context.sv",
  "rtl/key_issue.sv",
  "rtl/result_apply.sv",
  "rtl/retire_port.sv",
  "rtl/prs_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "prs_tb",
  "files": [
   "rtl/sync_cell.sv",
   "rtl/reset_sync.sv",
   "rtl/sram_256x32.sv",
   "rtl/sram_32x46.sv",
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
   "rtl/prs_top.sv",
   "tb/prs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.g_tile[0].u_tile",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prs_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}