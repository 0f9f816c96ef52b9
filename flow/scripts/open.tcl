# -----------------------------------------------------------------------------
# open.tcl : OpenROAD session set-up and stage checks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]

set_thread_count $threads

# The kit's Liberty has output timing groups that OpenSTA flags by the
# hundred, and its FF RVT XOR cells carry non-unate arcs that the SS library
# lacks. The arcs that both have are timed as usual.
suppress_message STA 1212
suppress_message STA 1111

# =============================================================================
# Views
# =============================================================================

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# The SRAM views are typical only and are read into every corner, which
# OpenSTA warns about once a corner.
proc read_libraries {corners} {
  global lib_files macro_libs block_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $lib_files($corner) $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
    suppress_message STA 1140
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    unsuppress_message STA 1140
  }
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# =============================================================================
# Placement set-up
# =============================================================================

proc setup_placement {} {
  global rc_tcl cells min_routing_layer max_routing_layer
  source $rc_tcl
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  set_dont_use $cells(dont_use_place)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock M4-$max_routing_layer
}

# Cells that the flow fixes (group and channel registers, port buffers) can
# be resized by a repair, and then overlap a neighbour that the legalizer may
# not move (R31). They are legalized with the other cells and fixed again.
proc legalize {displacement} {
  global cells
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "FIRM" || [$master isBlock] || [$master getName] in $cells(tap_cells)} {
      continue
    }
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
  detailed_placement -max_displacement $displacement
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
}

# =============================================================================
# Constraint checks
# =============================================================================
# Any warning while the SDC is read (a name that matches nothing, above all)
# fails the stage, and so does any finding of check_setup.

proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $text line]} {
    fail "SDC $path: $line"
  }
}

# A level can cap the loads of a data net in the repairs of placement and
# the tree. The limit is the flow's own and is left out of the SDC, which
# sign-off reads with the Liberty's limits alone. The global route's repair
# runs without it.
proc set_repair_limits {} {
  global repair_max_fanout
  if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
  }
}

proc check_setup_strict {report} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {$text ne ""} {
    fail "check_setup reports problems, see $report"
  }
}

# =============================================================================
# Macro checks
# =============================================================================
# A macro is legal when it is fixed inside the core, overlaps no other macro,
# and every signal pin lies on a routing track of its layer.

proc on_track {grid layer_direction center} {
  if {$layer_direction eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set get_pattern getGridPatternY
  } else {
    set patterns [$grid getNumGridPatternsX]
    set get_pattern getGridPatternX
  }
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [$grid $get_pattern $index] origin count step
    if {$center >= $origin && ($center - $origin) % $step == 0} {
      return 1
    }
  }
  return 0
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "Error: macro $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name lies outside the core"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Error: macros $name and [$other getName] overlap"
        incr errors
      }
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        puts "Error: no tracks on [$layer getName] for $name"
        incr errors
        continue
      }
      set rect [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
      } else {
        set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
      if {![on_track $grid [$layer getDirection] $center]} {
        lappend off_track [$mterm getName]
      }
    }
    if {[llength $off_track] > 0} {
      puts "Error: [llength $off_track] pins of $name are off their tracks ([lindex $off_track 0] ...)"
      incr errors
    }
  }
  return $errors
}

# =============================================================================
# Supply checks
# =============================================================================

proc check_supply_pins {} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        if {$errors < 20} {
          puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr errors
      }
    }
  }
  return $errors
}

proc check_macros_and_supply {} {
  if {[check_macros] > 0} {
    fail "illegal macro placement"
  }
  set unconnected [check_supply_pins]
  if {$unconnected > 0} {
    fail "$unconnected supply pins are not connected"
  }
}

# =============================================================================
# Scan checks
# =============================================================================

# Register names of the tmu_sync and tmu_reset_sync stages, which never scan
set sync_pattern {(^|\.)u_[^.]*(sync|reset)[^.]*\.stage[123]_reg$}

# Each chain is walked from its scan input, through buffers, to its scan
# output. Every step must reach exactly one scan flop.

proc scan_successors {net bit} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$bit\]"} {
      lappend found OUT
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet] $bit]
    }
  }
  return $found
}

proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  set errors 0
  set total 0
  foreach chain $chains {
    set bit [lindex $chain 1]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    while {1} {
      set next [scan_successors $net $bit]
      if {$next eq "OUT"} {
        break
      }
      if {[llength $next] != 1 || $length > [llength [$block getInsts]]} {
        puts "Error: scan chain $bit breaks after $length flops"
        incr errors
        break
      }
      incr length
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    incr total $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    puts "Error: the chains hold $total of $scan_flops scan flops"
    incr errors
  }
  return $errors
}
