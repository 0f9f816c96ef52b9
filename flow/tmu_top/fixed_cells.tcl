# -----------------------------------------------------------------------------
# fixed_cells.tcl : multicast stages and port buffers in the column channels
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Column channels
# =============================================================================
# The west channel lies between the first and second slice columns, the east
# channel between the third and fourth.

set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_slice"} {
    set box [$inst getBBox]
    lappend slice_edges [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 0 $slice_edges]
if {[llength $columns] != 4} {
  fail "expected four slice columns, found [llength $columns]"
}
set west_channel [list [lindex $columns 0 1] [lindex $columns 1 0]]
set east_channel [list [lindex $columns 2 1] [lindex $columns 3 0]]

# =============================================================================
# Rows and occupied sites
# =============================================================================

proc channel_rows {channel} {
  global block
  lassign $channel left right
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [$box yMin] $row]
    } elseif {[$box xMin] >= $left && [$box xMax] <= $right} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lsort -integer -index 0 $rows]
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc span_free {y low high} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span span_lo span_hi
    if {$low < $span_hi && $high > $span_lo} {
      return 0
    }
  }
  return 1
}

# Places a run of cells side by side in the channel row nearest target_y,
# from the channel's west or east edge inwards, or from its middle. Rows
# above and below are tried in turn when the nearest one is full. The
# resizer still sizes these cells in place and they grow to the east, so
# each keeps 1 um free on that side (a BUFx2 grows by 0.92 um to BUFx16f).
proc place_run {insts channel target_y start} {
  global occupied
  lassign $channel left right
  set rows [channel_rows $channel]
  set site [[[lindex $rows 0 1] getSite] getWidth]
  set gap  [expr {int(ceil([ord::microns_to_dbu 1.0] / double($site))) * $site}]
  set width 0
  foreach inst $insts {
    set width [expr {$width + [[$inst getMaster] getWidth] + $gap}]
  }

  set order {}
  foreach entry $rows {
    lassign $entry y row
    set middle [expr {$y + [[$row getSite] getHeight] / 2}]
    lappend order [list [expr {abs($middle - $target_y)}] $y $row]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance y row
    set row_box [$row getBBox]
    set row_lo [expr {max($left, [$row_box xMin])}]
    set row_hi [expr {min($right, [$row_box xMax])}]
    set row_x0 [$row_box xMin]
    set candidates {}
    switch $start {
      west   { for {set x $row_lo} {$x + $width <= $row_hi} {incr x $site} { lappend candidates $x } }
      east   { for {set x [expr {$row_hi - $width}]} {$x >= $row_lo} {incr x -$site} { lappend candidates $x } }
      middle { for {set x [expr {($row_lo + $row_hi - $width) / 2}]} {$x + $width <= $row_hi} {incr x $site} { lappend candidates $x } }
    }
    foreach x $candidates {
      set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
      if {![span_free $y $x [expr {$x + $width}]]} {
        continue
      }
      set position $x
      foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation $position $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $position [expr {$position + $cell_width + $gap}]]
        set position [expr {$position + $cell_width + $gap}]
      }
      return [expr {abs($y - $target_y)}]
    }
  }
  fail "no room in the channel for [[lindex $insts 0] getName]"
}

# =============================================================================
# Netlist tracing
# =============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Input port: its buffer, and the stage register that the buffer feeds.
proc input_stage {port} {
  global block
  set bterm [$block findBTerm $port]
  set buffer [lindex [net_loads [$bterm getNet]] 0 ]
  if {[llength [net_loads [$bterm getNet]]] != 1} {
    fail "$port drives [llength [net_loads [$bterm getNet]]] pins, not one port buffer"
  }
  set buffer [$buffer getInst]
  set flop ""
  foreach iterm [net_loads [[$buffer findITerm Y] getNet]] {
    if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    fail "no stage register behind $port"
  }
  return [list $buffer $flop [port_y $bterm]]
}

# Output port: its buffer, and the stage register found by walking back
# through at most three single-input cells.
proc output_stage {port} {
  global block
  set bterm [$block findBTerm $port]
  set buffer [net_driver [$bterm getNet]]
  set inst $buffer
  for {set step 0} {$step < 4} {incr step} {
    set input [single_input $inst]
    if {$input eq ""} {
      break
    }
    set inst [net_driver [$input getNet]]
    if {$inst eq "" || [is_flop $inst]} {
      break
    }
  }
  if {$inst eq "" || ![is_flop $inst]} {
    fail "no stage register behind $port"
  }
  return [list $buffer $inst [port_y $bterm]]
}

# =============================================================================
# Stages and port buffers
# =============================================================================
# Each register stands at its pin's height with the port buffer on the pin's
# side, so the only long wires of a bit are the M6 runs from the west pins,
# between the stages and to the east pins.

set gates {}
set largest_offset 0
set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match mc_in_* $port]} {
    lassign [input_stage $port] buffer flop pin_y
    set offset [place_run [list $buffer $flop] $west_channel $pin_y west]
    set side west
  } elseif {[string match mc_out_* $port]} {
    lassign [output_stage $port] buffer flop pin_y
    set offset [place_run [list $flop $buffer] $east_channel $pin_y east]
    set side east
  } else {
    continue
  }
  set largest_offset [expr {max($largest_offset, $offset)}]
  incr placed

  # The pin wire is kept from the resizer. Hold delay then goes between the
  # port buffer and the register in the channel, not out on the pin wire,
  # where R29's hold cells stood far from the channel.
  [$bterm getNet] setDoNotTouch 1

  # the clock gate of this register, if any
  set gate [net_driver [[$flop findITerm CLK] getNet]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    dict lappend gates [$gate getName] [list $side $pin_y]
  }
}
puts "fixed_cells: $placed multicast bits placed, pin to row at most [ord::dbu_to_microns $largest_offset] um"

# =============================================================================
# Clock gates
# =============================================================================
# A gate stands in the middle of its channel at the mean height of its
# registers.

dict for {name users} $gates {
  set gate [$block findInst $name]
  set sides [lsort -unique [lmap user $users {lindex $user 0}]]
  if {[llength $sides] != 1} {
    fail "clock gate $name serves both channels"
  }
  set total 0
  foreach user $users {
    set total [expr {$total + [lindex $user 1]}]
  }
  set channel [expr {$sides eq "west" ? $west_channel : $east_channel}]
  place_run [list $gate] $channel [expr {$total / [llength $users]}] middle
}
puts "fixed_cells: [dict size $gates] multicast clock gates placed"
