{
 "top": "luffing_apl",
 "files": [
  "build/eco3/src/rtl/apl_clock_gate.sv",
  "build/eco3/src/rtl/apl_sync.sv",
  "build/eco3/src/rtl/apl_reset_sync.sv",
  "build/eco3/src/rtl/apl_lane_template.sv",
  "build/eco3/src/rtl/apl_lane_window.sv",
  "build/eco3/src/rtl/apl_lane_score.sv",
  "build/eco3/src/rtl/apl_lane_row_best.sv",
  "build/eco3/src/rtl/apl_lane_peak.sv",
  "build/eco3/src/rtl/apl_lane.sv",
  "build/eco3/src/rtl/apl_fit.sv",
  "build/eco3/src/rtl/apl_fit_acc.sv",
  "build/eco3/src/rtl/apl_fit_bank.sv",
  "build/eco3/src/rtl/apl_fit_div.sv",
  "build/eco3/src/rtl/apl_fit_mul.sv",
  "build/eco3/src/rtl/apl_fit_peak.sv",
  "build/eco3/src/rtl/apl_fit_residual.sv",
  "build/eco3/src/rtl/apl_fit_solve.sv",
  "build/eco3/src/rtl/apl_host_port.sv",
  "build/eco3/src/rtl/apl_ingest.sv",
  "build/eco3/src/rtl/apl_regs.sv",
  "build/eco3/src/rtl/apl_result.sv",
  "build/eco3/src/rtl/apl_sequencer.sv",
  "build/eco3/src/rtl/apl_sequencer_collect.sv",
  "build/eco3/src/rtl/apl_sequencer_rows.sv",
  "build/eco3/src/rtl/apl_sequencer_sort.sv",
  "build/eco3/src/rtl/apl_tile_sram.sv",
  "build/eco3/src/rtl/apl_tile_store.sv",
  "build/eco3/src/rtl/apl_tmpl_sram.sv",
  "build/eco3/src/rtl/apl_tmpl_store.sv",
  "build/eco3/src/rtl/luffing_apl.sv"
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
   "build/eco3/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "build/eco3/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
   "build/eco3/src/model/apl_model.sv",
   "build/eco3/src/tb/apl_tb_pkg.sv",
   "build/eco3/src/tb/apl_tb.sv"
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
 "model": "build/eco3/src/model/apl_model.sv",
 "macros": [
  "apl_lane",
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/luffing_apl/config.mk",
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
