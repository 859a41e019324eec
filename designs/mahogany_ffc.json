{
 "top": "mahogany_ffc",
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
  "rtl/ffc_stripe.sv",
  "rtl/ffc_handshake.sv",
  "rtl/ffc_deskew.sv",
  "rtl/ffc_boundary_exchange.sv",
  "rtl/ffc_formatter.sv",
  "rtl/ffc_field_timing.sv",
  "rtl/ffc_ahb_regs.sv",
  "rtl/mahogany_ffc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "lane0_clk",
   "period_ns": 18.513,
   "target_ns": 18.513
  },
  {
   "port": "lane1_clk",
   "period_ns": 18.513,
   "target_ns": 18.513
  },
  {
   "port": "lane2_clk",
   "period_ns": 18.513,
   "target_ns": 18.513
  },
  {
   "port": "lane3_clk",
   "period_ns": 18.513,
   "target_ns": 18.513
  },
  {
   "port": "ahb_hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ffc_tb",
  "files": [
   "tb/ffc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=skew,skew_mirrored,reset_lane_field_start,reset_lane_minimum_start",
   "+test=latency,cut_first_release",
   "+test=boundary,cut_field_count",
   "+test=ahb",
   "+test=lane_errors,reset_lane,reset_core,reset_fabric,reset_all",
   "+test=cut_skew,cut_overrun,cut_lane_reset,cut_marker,cut_overflow,cut_underflow,cut_last_read",
   "+test=reset_minimum",
   "+test=reset_cycles_settings",
   "+test=reset_cycles_report",
   "+test=reset_cycles_field_end",
   "+test=reset_cycles_lane"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/ffc_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "ffc_stripe"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/mahogany_ffc/config.tcl",
  "sdc": [
   "constraints/mahogany_ffc.func.sdc",
   "constraints/mahogany_ffc.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mpixel_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
