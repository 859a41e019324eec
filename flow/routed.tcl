# TIMING REPORT AFTER ROUTING
# As report_timing_summary, on parasitics that the caller has already estimated or read.
proc report_timing_summary_routed { stage } {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  tee -file $::build/$stage.timing.rpt -quiet timing_reports
  clock_slacks
}
