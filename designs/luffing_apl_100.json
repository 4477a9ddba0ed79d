{
 "top": "luffing_apl",
 "files": [
  "build/speed/src/rtl/apl_clock_gate.sv",
  "build/speed/src/rtl/apl_sync.sv",
  "build/speed/src/rtl/apl_reset_sync.sv",
  "build/speed/src/rtl/apl_reset_stage.sv",
  "build/speed/src/rtl/apl_lane_template.sv",
  "build/speed/src/rtl/apl_lane_window.sv",
  "build/speed/src/rtl/apl_lane_score.sv",
  "build/speed/src/rtl/apl_lane_row_best.sv",
  "build/speed/src/rtl/apl_lane_peak.sv",
  "build/speed/src/rtl/apl_lane_100.sv",
  "build/speed/src/rtl/apl_fit.sv",
  "build/speed/src/rtl/apl_fit_acc.sv",
  "build/speed/src/rtl/apl_fit_bank.sv",
  "build/speed/src/rtl/apl_fit_div.sv",
  "build/speed/src/rtl/apl_fit_mul.sv",
  "build/speed/src/rtl/apl_fit_peak.sv",
  "build/speed/src/rtl/apl_fit_residual.sv",
  "build/speed/src/rtl/apl_fit_solve.sv",
  "build/speed/src/rtl/apl_host_port.sv",
  "build/speed/src/rtl/apl_ingest.sv",
  "build/speed/src/rtl/apl_regs.sv",
  "build/speed/src/rtl/apl_result.sv",
  "build/speed/src/rtl/apl_sequencer.sv",
  "build/speed/src/rtl/apl_sequencer_collect.sv",
  "build/speed/src/rtl/apl_sequencer_rows.sv",
  "build/speed/src/rtl/apl_sequencer_sort.sv",
  "build/speed/src/rtl/apl_tile_sram.sv",
  "build/speed/src/rtl/apl_tile_store.sv",
  "build/speed/src/rtl/apl_tmpl_sram.sv",
  "build/speed/src/rtl/apl_tmpl_store.sv",
  "build/speed/src/rtl/luffing_apl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "host_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "apl_tb",
  "files": [
   "build/speed/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "build/speed/src/model/apl_model.sv",
   "build/speed/src/tb/apl_tb_pkg.sv",
   "build/speed/src/tb/apl_tb.sv"
  ],
  "inc": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=spread +seed=2",
   "+test=reset_main +seed=3",
   "+test=reset_host +seed=4",
   "+test=reset_both +seed=5",
   "+test=host +seed=6",
   "+test=edges +seed=7",
   "+test=degenerate +seed=8",
   "+test=backpressure +seed=9",
   "+test=random +seed=10",
   "+test=collide +seed=11",
   "+test=status +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/speed/src/model/apl_model.sv",
 "macros": [
  "apl_lane_100",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/luffing_apl_100/config.mk",
  "sdc": [
   "constraints/luffing_apl_100.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_anchor_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
