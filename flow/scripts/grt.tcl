# -----------------------------------------------------------------------------
# grt.tcl : global route and repair on routed estimates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set stage_start [clock seconds]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/4_cts.odb
setup_placement
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc_strict $sdc_file

source [file join [file dirname [info script]] grt_common.tcl]
source [file join [file dirname [info script]] keep_gates.tcl]

# In a session that has routed, OpenROAD's buffer insertion stopped on a
# floating-point fault in the legalizer's macro check, so kept gates get
# their input buffers on the placement.
if {[isolate_clock_gates] > 0} {
  legalize {80 80}
}

lassign [route_level $report_dir/grt_congestion_first.rpt] congestion overflow
puts "grt: overflow $overflow"

estimate_parasitics -global_routing
lassign [slack_ps $setup_corner max] routed_wns routed_tns
puts [format "grt: setup WNS %.1f ps before repair" $routed_wns]

# =============================================================================
# Repair on routed estimates
# =============================================================================

# The repair works on the incremental global route. With overflow left,
# FastRoute's incremental update also reroutes the nets through the overflowed
# gcells, which the slice bears (R22, 8 overflow) and the top does not (R25, 8
# overflow, no repair pass in 50 minutes). Repair on placement estimates
# followed by a new global route was worse at both levels (R29, R30), so a
# trial can still skip the repair (GRT_REPAIR=0) and go to the detailed router.
#
# A level with keep_clock_gates keeps its clock gates and the nets on their
# enables from this repair (keep_gates.tcl). On the top, repair_timing
# stopped in the incremental router with an edge usage of 65,535 (GRT-0229)
# at the first multicast gate, on 9, 6 and 3 threads (R45, R49). Only the
# top sets it.
if {![info exists env(GRT_REPAIR)] || $env(GRT_REPAIR) ne "0"} {
  set displacement {80 80}
  global_route -start_incremental -allow_congestion
  set kept [keep_clock_gates]
  if {[info exists grt_slew_margin]} {
    repair_design -slew_margin $grt_slew_margin
  } else {
    repair_design
  }
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  unset_dont_use $cells(hold_cells)
  repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin
  set_dont_use $cells(hold_cells)
  legalize $displacement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_repair.rpt
  foreach object $kept {
    $object setDoNotTouch 0
  }

  estimate_parasitics -global_routing
  lassign [slack_ps $setup_corner max] incremental_wns
  puts [format "grt: setup WNS %.1f ps on the incremental route" $incremental_wns]
}
global_connect

# =============================================================================
# Checks and database
# =============================================================================
# The end of the incremental route put the repaired nets back on M2 and M3,
# and left R53's slice at -272.6 ps after a repair that had reached +0.1 ps.
# The same route in this session, with the critical nets chosen again, gave
# -118.0 ps (R54), and a route in a session of its own -15.0 ps. The repaired
# level is therefore routed again from scratch in a session of its own
# (grt_route.tcl).

check_placement -verbose
if {[check_scan_chains $scan_chains] > 0} {
  fail "broken scan chains"
}
check_macros_and_supply

write_db $build_dir/5_grt_repair.odb

set report [open $report_dir/grt_repair.txt w]
puts $report [format "%-30s %8.1f ps" setup_wns_before_repair $routed_wns]
if {[info exists incremental_wns]} {
  puts $report [format "%-30s %8.1f ps" setup_wns_incremental_route $incremental_wns]
}
puts $report [format "%-30s %8d s" repair_run_time [expr {[clock seconds] - $stage_start}]]
close $report
