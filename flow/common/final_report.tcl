# ============================================================
# final_report.tcl
# Routed timing, area and picture of the final design
# ============================================================

# Both corners in one session with the extracted parasitics; sign-off
# times each corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Timing
set report $::env(REPORTS_DIR)/6_final_timing.rpt
utl::redirectFileBegin $report
puts "Routed timing, extracted parasitics, propagated clocks\n"
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
  puts "\nCorner $corner, worst slack by path group"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
puts ""
report_design_area
puts "Cells [llength [get_cells -hierarchical *]]"
puts "\nWorst setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
puts "\nClock skew"
report_clock_skew
puts "\nElectrical limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts "Timing report: $report"

# Picture
set ::env(LAYOUT_IMAGE) $::env(REPORTS_DIR)/6_final.png
source $::env(FLOW_COMMON_DIR)/layout_image.tcl
puts "Layout picture: $::env(LAYOUT_IMAGE)"
