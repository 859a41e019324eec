{
 "top": "ffc_stripe",
 "files": [
  "rtl/ffc_pkg.sv",
  "rtl/ffc_sync.sv",
  "rtl/ffc_reset_sync.sv",
  "rtl/ffc_clock_gate.sv",
  "rtl/ffc_sram_2p.sv",
  "rtl/ffc_lane_capture.sv",
  "rtl/ffc_elastic_buffer.sv",
  "rtl/ffc_detector.sv",
  "rtl/ffc_stage.sv",
  "rtl/ffc_exchange.sv",
  "rtl/ffc_stripe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "lane_clk",
   "period_ns": 18.513,
   "target_ns": 18.513
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ffc_stripe_tb",
  "files": [
   "tb/ffc_stripe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=rows",
   "+test=edge_east",
   "+test=edge_west",
   "+test=inner",
   "+test=lane_errors",
   "+test=reset_lane",
   "+test=reset_core",
   "+test=reset_lane_start",
   "+test=reset_lane_release"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/ffc_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ffc_stripe/config.tcl",
  "sdc": [
   "constraints/ffc_stripe.func.sdc",
   "constraints/ffc_stripe.shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}