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
   "period_ns": 0.8889,
   "target_ns": 0.8889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "prs_tile_tb",
  "files": [
   "tb/prs_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=traffic",
   "+test=busy",
   "+test=credits",
   "+test=order",
   "+test=slots",
   "+test=endings",
   "+test=resets",
   "+test=idle"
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