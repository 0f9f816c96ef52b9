# -----------------------------------------------------------------------------
# grt_route.tcl : global route of the repaired level and antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set stage_start [clock seconds]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/5_grt_repair.odb
setup_placement
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc_strict $sdc_file

source [file join [file dirname [info script]] grt_common.tcl]

# The critical nets are chosen on placement estimates.
estimate_parasitics -placement
lassign [route_level $report_dir/grt_congestion.rpt] congestion overflow
puts "grt: overflow $overflow"

# The new route can lengthen a net that the repair session left within the
# slew limit. Such nets are buffered within an incremental route, which
# keeps every other net's route.
set new_route_slew ""
if {[info exists grt_slew_margin]} {
  estimate_parasitics -global_routing
  set slew_violations [sta::max_slew_violation_count]
  set new_route_slew $slew_violations
  puts "grt: $slew_violations slew violations on the new route"
  if {$slew_violations > 0} {
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $grt_slew_margin
    legalize {80 80}
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set new_route_slew "$slew_violations, [sta::max_slew_violation_count] after repair"
    puts "grt: [sta::max_slew_violation_count] slew violations after repair"
  }
}
global_connect

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the rules change. It is run so that a change is seen.
check_antennas -report_file $report_dir/grt_antenna.txt

# =============================================================================
# Checks, database and reports
# =============================================================================

check_placement -verbose
if {[check_scan_chains $scan_chains] > 0} {
  fail "broken scan chains"
}
check_macros_and_supply

write_db $build_dir/5_grt.odb
write_guides $build_dir/5_grt.guide

estimate_parasitics -global_routing
write_stage_report $report_dir/grt.txt grt [expr {[clock seconds] - $stage_start}]
set repair_report [open $report_dir/grt_repair.txt]
set repair_lines [read $repair_report]
close $repair_report
set report [open $report_dir/grt.txt a]
puts $report ""
puts $report [string trimright $congestion]
puts $report [string trimright $repair_lines]
if {$new_route_slew ne ""} {
  puts $report [format "%-30s %s" slew_violations_new_route $new_route_slew]
}
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $setup_corner -group_path_count 5 > $report_dir/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $hold_corner -group_path_count 5 > $report_dir/grt_hold.txt
