# -----------------------------------------------------------------------------
# grt.tcl : global route, repair on routed estimates and antennas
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

# =============================================================================
# Layers and adjustments
# =============================================================================
# FastRoute closes the top routing layer over every macro that obstructs the
# layer below it. A level with a guard layer gives the router that layer as
# its top, with no capacity, so that the real top layer keeps its tracks over
# the macros.

set grt_top_layer $max_routing_layer
if {[info exists grt_guard_layer]} {
  set grt_top_layer $grt_guard_layer
}
set_routing_layers -signal $min_routing_layer-$grt_top_layer -clock M4-$grt_top_layer

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$grt_top_layer ne $max_routing_layer} {
  set_global_routing_layer_adjustment $grt_top_layer 1.0
}

# =============================================================================
# Global route
# =============================================================================

# The tree's root nets carry a double-spacing rule. Where overflow is left,
# FastRoute drops such rules net by net and starts all its iterations again,
# which took several hours on the slice, so the rules are dropped here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# A few overflowed gcells are left to the detailed router, which sees the
# real tracks. More fail the stage, unless a trial allows any overflow
# (GRT_ALLOW_CONGESTION=1) to see the detailed router's result.
set overflow_limit 50
if {[info exists env(GRT_ALLOW_CONGESTION)] && $env(GRT_ALLOW_CONGESTION) eq "1"} {
  set overflow_limit inf
}

proc check_overflow {grt_log limit} {
  if {![regexp {Final congestion report:\n.*?\n(Total[^\n]*)\n} $grt_log congestion total_line]} {
    fail "no congestion report from the global router"
  }
  if {![regexp {/\s*(\d+)\s*$} $total_line -> overflow]} {
    fail "unparsed congestion total: $total_line"
  }
  if {$overflow > $limit} {
    fail "global route overflow $overflow is over $limit"
  }
  return [list $congestion $overflow]
}

# The worst tenth of the nets by slack is routed first and given the layers
# of least resistance. On R45's top tree this took the setup before repair
# from -235.7 to -200.6 ps (R49).
proc route_level {report} {
  global overflow_limit
  utl::teeStringBegin
  global_route -verbose -congestion_iterations 30 -allow_congestion \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $report
  set grt_log [utl::teeStringEnd]
  return [check_overflow $grt_log $overflow_limit]
}

lassign [route_level $report_dir/grt_congestion.rpt] congestion overflow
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
# enables from this repair. On the top, repair_timing stopped in the
# incremental router with an edge usage of 65,535 (GRT-0229) at the first
# multicast gate, on 9, 6 and 3 threads (R45, R49). With the gates alone
# kept, repair_design could not buffer their enable net (RSZ-3006). The
# slice does not keep them, because its gates share the scan enable with
# every flop, and a kept gate stopped the buffering of that net (R47).
if {![info exists env(GRT_REPAIR)] || $env(GRT_REPAIR) ne "0"} {
  set displacement {80 80}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists keep_clock_gates] || !$keep_clock_gates
        || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    foreach object [list $inst $net] {
      if {![$object isDoNotTouch] && $object ni $kept} {
        $object setDoNotTouch 1
        lappend kept $object
      }
    }
  }
  puts "grt: [llength $kept] clock gates and enable nets kept from the repair"
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  unset_dont_use $cells(hold_cells)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
  set_dont_use $cells(hold_cells)
  legalize $displacement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_repair.rpt
  foreach object $kept {
    $object setDoNotTouch 0
  }

  # The end of the incremental route put the repaired nets back on M2 and
  # M3, and left R53's slice at -272.6 ps after a repair that had reached
  # +0.1 ps. The level is therefore routed again from scratch, with its
  # critical nets chosen on placement estimates, which gave -15.0 ps on the
  # same netlist.
  estimate_parasitics -global_routing
  lassign [slack_ps $setup_corner max] incremental_wns
  puts [format "grt: setup WNS %.1f ps on the incremental route" $incremental_wns]
  estimate_parasitics -placement
  lassign [route_level $report_dir/grt_congestion_final.rpt] congestion overflow
  puts "grt: overflow $overflow after the repair"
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
set report [open $report_dir/grt.txt a]
puts $report ""
puts $report [string trimright $congestion]
puts $report [format "%-22s %8.1f ps" setup_wns_before_repair $routed_wns]
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $setup_corner -group_path_count 5 > $report_dir/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $hold_corner -group_path_count 5 > $report_dir/grt_hold.txt
