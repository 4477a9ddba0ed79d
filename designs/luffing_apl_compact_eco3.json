{
 "top": "luffing_apl",
 "files": [
  "build/compact_eco3/src/rtl/apl_clock_gate.sv",
  "build/compact_eco3/src/rtl/apl_sync.sv",
  "build/compact_eco3/src/rtl/apl_reset_sync.sv",
  "build/compact_eco3/src/rtl/apl_lane_template.sv",
  "build/compact_eco3/src/rtl/apl_lane_window.sv",
  "build/compact_eco3/src/rtl/apl_lane_score.sv",
  "build/compact_eco3/src/rtl/apl_lane_row_best.sv",
  "build/compact_eco3/src/rtl/apl_lane_peak.sv",
  "build/compact_eco3/src/rtl/apl_lane.sv",
  "build/compact_eco3/src/rtl/apl_fit.sv",
  "build/compact_eco3/src/rtl/apl_fit_acc.sv",
  "build/compact_eco3/src/rtl/apl_fit_bank.sv",
  "build/compact_eco3/src/rtl/apl_fit_div.sv",
  "build/compact_eco3/src/rtl/apl_fit_mul.sv",
  "build/compact_eco3/src/rtl/apl_fit_peak.sv",
  "build/compact_eco3/src/rtl/apl_fit_residual.sv",
  "build/compact_eco3/src/rtl/apl_fit_solve.sv",
  "build/compact_eco3/src/rtl/apl_host_port.sv",
  "build/compact_eco3/src/rtl/apl_ingest.sv",
  "build/compact_eco3/src/rtl/apl_regs.sv",
  "build/compact_eco3/src/rtl/apl_result.sv",
  "build/compact_eco3/src/rtl/apl_sequencer.sv",
  "build/compact_eco3/src/rtl/apl_sequencer_collect.sv",
  "build/compact_eco3/src/rtl/apl_sequencer_rows.sv",
  "build/compact_eco3/src/rtl/apl_sequencer_sort.sv",
  "build/compact_eco3/src/rtl/apl_tile_sram.sv",
  "build/compact_eco3/src/rtl/apl_tile_store.sv",
  "build/compact_eco3/src/rtl/apl_tmpl_sram.sv",
  "build/compact_eco3/src/rtl/apl_tmpl_store.sv",
  "build/compact_eco3/src/rtl/luffing_apl.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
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
   "build/compact_eco3/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "build/compact_eco3/src/model/apl_model.sv",
   "build/compact_eco3/src/tb/apl_tb_pkg.sv",
   "build/compact_eco3/src/tb/apl_tb.sv"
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
 "model": "build/compact_eco3/src/model/apl_model.sv",
 "macros": [
  "apl_lane",
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/luffing_apl/compact_config.mk",
  "sdc": [
   "constraints/luffing_apl.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_anchor_cycles",
  "claimed": 97
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
