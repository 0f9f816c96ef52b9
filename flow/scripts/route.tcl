# -----------------------------------------------------------------------------
# route.tcl : filler cells and detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set stage_start [clock seconds]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/5_grt.odb
setup_placement
set ::clock_tree_built 1
read_sdc_strict $sdc_file

# =============================================================================
# Filler cells
# =============================================================================
# Fillers and decaps go in before the router, which then keeps its wires
# clear of their shapes.

# A gap takes a filler of its neighbours' Vt, so every Vt twin of the listed
# fillers is offered.
set fillers {}
foreach cell $cells(fill_cells) {
  foreach vt {R L SL} {
    set twin [regsub {_R$} $cell _$vt]
    if {[[ord::get_db] findMaster $twin] ne "NULL" && $twin ni $fillers} {
      lappend fillers $twin
    }
  }
}
filler_placement $fillers
global_connect

# =============================================================================
# Guides on the guard layer
# =============================================================================
# Global routing can still leave a guide on its guard layer at a congested
# pin (33 such guides on the slice, all at its own pins), which the detailed
# router refuses (DRT-0155). Each moves to the top layer in the same box.

if {[info exists grt_guard_layer]} {
  set tech [ord::get_db_tech]
  set guard_layer [$tech findLayer $grt_guard_layer]
  set top_layer [$tech findLayer $max_routing_layer]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $guard_layer} {
        continue
      }
      set box [$guide getBox]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $top_layer $top_layer $box 0
      incr moved
    }
  }
  puts "route: $moved guides moved from $grt_guard_layer to $max_routing_layer"
}

# =============================================================================
# Detailed route
# =============================================================================
# The guard layer of global routing carries no guide, so the detailed router
# is held to the level's own layers (set_routing_layers above).

set_thread_count $threads
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -or_seed 1 \
  -verbose 1

check_placement -verbose
check_macros_and_supply

write_db $build_dir/5_route.odb

# =============================================================================
# Reports
# =============================================================================

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
check_antennas -report_file $report_dir/route_antenna.txt

# Timing of the routed level is reported by the final stage, after extraction.
set report [open $report_dir/route.txt w]
puts $report [format "%-22s %s" level $level]
puts $report [format "%-22s %s" stage route]
puts $report [format "%-22s %8d s" run_time [expr {[clock seconds] - $stage_start}]]
puts $report [format "%-22s %8d" drc_violations $violations]
close $report
