# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location within each clock domain
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -regexp -- [[$inst getMaster] getName] {
        {^ICG}                { set next [[$inst findITerm CLK] getNet] }
        {^(BUF|HB|INV|CKINV)} { set next [[$inst findITerm A] getNet] }
      }
    }
    set net $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set net [[$load findITerm Y] getNet]
    }
  }
  return $net
}

# A tie or buffer left without loads once a scan output is rewired
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      if {$upstream ne "NULL"} {
        remove_dangling $upstream
      }
    }
  }
  odb::dbNet_destroy $net
}

# Input pin of the buffer that drives a port net, or NULL
proc port_buffer_input {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return NULL
}

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Flops by clock
# =============================================================================

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    fail "synchronizer flop [$inst getName] was swapped"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    fail "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# =============================================================================
# Chains
# =============================================================================
# Each clock's flops are cut into vertical stripes of equal count, one a chain,
# and each stripe is walked in bands, turning at each band's end. The stripe
# order follows the scan inputs from west to east.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]

foreach clock [lsort [dict keys $flops]] {
  set bits {}
  foreach chain $scan_chains {
    lassign $chain chain_clock bit
    if {$chain_clock eq $clock} {
      lappend bits [list $bit [lindex [pin_location $block "scan_in\[$bit\]"] 0]]
    }
  }
  if {[llength $bits] == 0} {
    fail "clock $clock has flops but no scan chain"
  }
  set bits [lsort -real -index 1 $bits]
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set chains [llength $bits]

  for {set index 0} {$index < $chains} {incr index} {
    set bit [lindex $bits $index 0]
    set first [expr {$index * $count / $chains}]
    set last [expr {($index + 1) * $count / $chains - 1}]
    set stripe [lrange $members $first $last]

    set xs [lmap flop $stripe {lindex $flop 1}]
    set ys [lmap flop $stripe {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set bands [expr {max(1, int(round(sqrt([llength $stripe] * $height / (3.0 * $width)))))}]
    set band_height [expr {max($row_height, $height / $bands)}]
    set from_top [expr {[lindex [pin_location $block "scan_in\[$bit\]"] 1] > $bottom + $height / 2}]

    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
      if {$from_top} {
        set band [expr {$bands - 1 - $band}]
      }
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set previous [port_net $block "scan_in\[$bit\]"]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The port buffer stays and takes the last flop in place of the tie.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_out eq "NULL"} {
      fail "scan port scan_out\[$bit\] is missing"
    }
    set port_driver [port_buffer_input [$scan_out getNet]]
    if {$port_driver ne "NULL"} {
      set old_net [$port_driver getNet]
      $port_driver disconnect
      $port_driver connect $previous
    } else {
      set old_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
    }
    if {$old_net ne "NULL"} {
      remove_dangling $old_net
    }

    puts $report [format "%-6d %-8s %7d  %s / %s" $bit $clock [llength $ordered] \
      [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
  }
}
close $report

# =============================================================================
# Check
# =============================================================================

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      fail "[$inst getName]/$pin is not connected"
    }
  }
}
puts "scan_stitch: [llength $scan_chains] chains written to $report_dir/scan_chains.txt"
