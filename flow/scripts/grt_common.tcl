# -----------------------------------------------------------------------------
# grt_common.tcl : global-route layers and the route of a level
# -----------------------------------------------------------------------------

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

