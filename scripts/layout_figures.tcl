# -----------------------------------------------------------------------------
# layout_figures.tcl : rows, blocks and port register clocks of one level
# -----------------------------------------------------------------------------

set database $env(FIG_DB)
set corner   $env(FIG_CORNER)

proc fail {message} {
  puts "fig: error $message"
  exit 1
}

foreach path [list $env(TECH_TCL) $env(FIG_CONFIG) $env(FIG_SDC) $database] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
source $env(TECH_TCL)
source $env(FIG_CONFIG)
if {![info exists lib_files($corner)]} {
  fail "no cell Liberty for corner $corner"
}

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat $lib_files($corner) $macro_libs $env(FIG_BLOCK_LIBS)] {
  if {![file readable $lib]} {
    fail "missing file $lib"
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Rows and standard cells
# =============================================================================
# Rows are cut at the macro halos, so the row area is the area outside them.
# Fill, decap and tap cells do not count as used.

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set physical [concat $cells(fill_cells) $cells(tap_cells)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "fig: rows %.3f %.3f" $row_area $cell_area]

# Macros and hardened blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "fig: macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# =============================================================================
# Parasitics and constraints
# =============================================================================
# A SPEF by name comes first. A database with detailed routing is extracted
# as in the final stage, and any other gets the flow's placement estimate.
# The timer sees an extraction only through SPEF, so it is written and read.

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$env(FIG_SPEF) ne ""} {
  read_spef $env(FIG_SPEF)
  puts "fig: parasitics spef $env(FIG_SPEF)"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $env(FIG_EXTRACTED)
  read_spef $env(FIG_EXTRACTED)
  puts "fig: parasitics extracted $env(FIG_EXTRACTED)"
} else {
  source $rc_tcl
  if {[info exists signal_wire_layer]} {
    set_wire_rc -signal -layer $signal_wire_layer
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "fig: parasitics estimated 0"
}

# Any warning while the SDC is read fails the session, as in the flow.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $env(FIG_MODE)
utl::teeStringBegin
read_sdc $env(FIG_SDC)
set sdc_text [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_text line]} {
  fail "SDC: $line"
}

# =============================================================================
# Registers at the ports
# =============================================================================
# A register counts when its D input is reached from an input port, or its
# output reaches an output port, through combinational cells only. Timing
# paths give exactly these, with the mode's case analysis applied. Macros and
# hardened blocks are not registers here, and every kit register clocks on
# its CLK pin.

proc register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  if {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} {
    return ""
  }
  foreach other [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      return $other
    }
  }
  return ""
}

array set found {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set clock_pin [register_clock $pin]
  if {$clock_pin ne ""} {
    set found($clock_pin) in
  }
}
set ends [find_timing_paths -to [all_outputs] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach path_end $ends {
  set pin [get_property $path_end startpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [register_clock $pin]
  if {$clock_pin ne ""} {
    set found($clock_pin) [expr {[info exists found($clock_pin)] ? "both" : "out"}]
  }
}

# Clock arrival midway between early and late, so that the derates do not
# count as skew
foreach clock_pin [array names found] {
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_property $clock name]
  }
  if {[llength $clocks] == 0} {
    set clocks none
  }
  set late  [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  puts [format "fig: register %s %s %.3f %s" $found($clock_pin) [join $clocks ,] \
    [expr {($late + $early) / 2.0}] [get_full_name $clock_pin]]
}

puts "fig: done"
