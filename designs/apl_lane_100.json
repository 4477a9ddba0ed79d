{
 "top": "apl_lane_100",
 "files": [
  "build/speed/src/rtl/apl_clock_gate.sv",
  "build/speed/src/rtl/apl_lane_template.sv",
  "build/speed/src/rtl/apl_lane_window.sv",
  "build/speed/src/rtl/apl_lane_score.sv",
  "build/speed/src/rtl/apl_lane_row_best.sv",
  "build/speed/src/rtl/apl_lane_peak.sv",
  "build/speed/src/rtl/apl_lane_100.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "apl_lane_tb",
  "files": [
   "build/speed/src/model/apl_model.sv",
   "build/speed/src/tb/apl_tb_pkg.sv",
   "build/speed/src/tests/lane_tb.sv"
  ],
  "inc": [
   "tests/cases"
  ],
  "defines": [
   "LANE_NETLIST"
  ],
  "plusargs": [
   "+test=workload +seed=1",
   "+seed=1",
   "+seed=2",
   "+test=seams +seed=3",
   "+test=junk +seed=4",
   "+test=reset +seed=5"
  ],
  "seconds": 40
 },
 "spec": "doc/spec.rst",
 "model": "build/speed/src/model/apl_model.sv",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/apl_lane_100/config.mk",
  "sdc": [
   "constraints/apl_lane_100.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
