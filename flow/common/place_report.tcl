# ============================================================
# place_report.tcl
# Slow-corner timing and picture of the placed design
# ============================================================

# One corner a session, as sign-off times it
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing
set report $::env(REPORTS_DIR)/3_place_timing.rpt
utl::redirectFileBegin $report
puts "Placed timing at the slow corner, placement parasitics, ideal clocks\n"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts ""
report_design_area
puts "\nWorst endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin net} -format full_clock_expanded
puts "\nElectrical limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts "Timing report: $report"

# Picture
set ::env(LAYOUT_IMAGE) $::env(REPORTS_DIR)/3_place.png
source $::env(FLOW_COMMON_DIR)/layout_image.tcl
puts "Layout picture: $::env(LAYOUT_IMAGE)"
