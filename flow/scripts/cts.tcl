# -----------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and hold at FF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set stage_start [clock seconds]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/4_place.odb
setup_placement
read_sdc_strict $sdc_file

# The kit's clock wire estimate is M2's. The tree is routed on M4 and above,
# so it is estimated with the level's clock layer instead.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins
# =============================================================================
# The tree builder gives SRAMs a macro tree of their own, which clocks them
# well ahead of the flops that they talk to. Their clock pins are taken off
# the net here and hung on the nearest leaf of the register tree afterwards.

proc clock_root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "SRAM [$inst getName] has no clock"
  }
  lappend sram_clock_pins [list $iterm [clock_root_of $net]]
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Hardened blocks are held off the tree too. Their pins are tapped early
# once the tree is built (early taps below).
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend block_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $block_clock_pins] block clock pins held off the tree"

# =============================================================================
# Clock gates
# =============================================================================
# Where the level names a gate cell, the RTL's ICGx1 gates are resized to it
# before the tree is built. The gated subtrees set the tree's balance point,
# and with ICGx4 the slice's ungated registers came 20.9 ps earlier (398.8
# against 419.7 ps), with the stage's hold at FF at +7.8 ps against -17.6 ps
# and 680 fewer cells (R61).

if {[info exists clock_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  if {$gate_master eq "NULL"} {
    fail "no clock gate cell $clock_gate_cell"
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $clock_gate_cell} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  legalize {40 40}
  puts "cts: $resized clock gates resized to $clock_gate_cell"
}

# =============================================================================
# Clock tree
# =============================================================================

clock_tree_synthesis \
  -buf_list $cells(cts_buffers) \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# =============================================================================
# SRAM clock buffers
# =============================================================================
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest register leaf. The SRAM then sits one buffer
# below that level, as the flops do. A leaf qualifies when it drives flop
# clock pins and its buffers trace back to the SRAM's own clock root without
# a clock gate between.

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $cells(cts_buffers)} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $inst [clock_root_of $net]]
  }
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $sram_clock_pins {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf inst leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of $root for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s" [[$iterm getInst] getName] [$parent getName]]
  incr index
}
global_connect

# =============================================================================
# Registers on inner tree nets
# =============================================================================
# The tree builder can leave a register on a net that also drives leaf
# buffers. In R43 u_io.term_in_taken_reg hung on a level-2 net 27 um from
# its other loads, with 107.6 ps of clock slew at TT and an arrival 57.2 ps
# before the mean. Such a register moves to the nearest leaf on its net.

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set leaf_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[[$inst getMaster] getName] in $cells(cts_buffers)} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
  }
  if {[llength $registers] == 0 || [llength $leaf_buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "cts: %s moved from %s to %s" [[$iterm getInst] getName] [$net getName] [$best getName]]
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved from inner tree nets to leaves"

# =============================================================================
# Repair with the built tree
# =============================================================================
# The SDC is read again with the tree built, so that clocks propagate and the
# port budgets count from the clock's real arrival.

set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_repair_limits
estimate_parasitics -placement

# =============================================================================
# Early taps
# =============================================================================
# The tree builder balances a clock gate's subtree and a hardened block's
# clock pin only coarsely against the register tree (R25: gated multicast
# registers 45 to 151 ps after the mean, slice registers up to 307 ps). Such
# a sink is moved onto a buffer of its own, fed from the ungated tree net
# whose arrival brings the registers behind the sink to the mean arrival of
# the ungated registers. A block's registers lie behind its pin by the mean
# of its Liberty clock tree paths at SS.

set core_clock    clk
set tap_tolerance 15.0
set trunk_lead    75.0
set tap_master    [[ord::get_db] findMaster $clock_root_buffer]

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at $name"
  }
  return $arrival
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# The sink's gate, or "root" when only buffers lie between it and the clock
# port, or "" for another clock.
proc clock_source {iterm} {
  global core_clock
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[$net getName] eq $core_clock ? "root" : ""}]
    }
    if {![is_clock_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc block_insertion {master} {
  global block_libs setup_corner
  foreach lib $block_libs($setup_corner) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp "cell \\(\"?[$master getName]\"?\\)" $text]} {
      continue
    }
    set values {}
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
        fail "no $type in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  fail "no $setup_corner Liberty for [$master getName]"
}

# registers of the core clock: mean arrival of the ungated ones, and the
# arrivals behind each gate
proc core_registers {} {
  global block
  set ungated_sum   0.0
  set ungated_count 0
  set gated         [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source [clock_source $clock_pin]
    if {$source eq ""} {
      continue
    }
    set arrival [pin_arrival $clock_pin]
    if {$source eq "root"} {
      set ungated_sum [expr {$ungated_sum + $arrival}]
      incr ungated_count
    } elseif {[string match ICG* [[$source getMaster] getName]]} {
      dict lappend gated [$source getName] $arrival
    }
  }
  if {$ungated_count == 0} {
    fail "no ungated registers on the core clock"
  }
  return [list [expr {$ungated_sum / $ungated_count}] $ungated_count $gated]
}

# sinks to move: each with its pin, the delay behind it, the target and kind
proc find_tap_sinks {mean_arrival gated} {
  global block block_clock_pins tap_tolerance trunk_roots trunk_gate_names trunk_lead
  set sinks {}
  foreach iterm $block_clock_pins {
    set behind [block_insertion [[$iterm getInst] getMaster]]
    lappend sinks [list $iterm $behind [expr {$mean_arrival - $behind}] block]
  }
  dict for {name arrivals} $gated {
    set gate [$block findInst $name]
    if {$name in $trunk_gate_names || [clock_source [$gate findITerm CLK]] ne "root"} {
      continue
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($registers - $mean_arrival) <= $tap_tolerance} {
      continue
    }
    set behind [expr {$registers - [pin_arrival [$gate findITerm CLK]]}]
    lappend sinks [list [$gate findITerm CLK] $behind [expr {$mean_arrival - $behind}] gate]
  }
  dict for {root gate_names} $trunk_roots {
    set arrivals {}
    foreach name $gate_names {
      if {![dict exists $gated $name]} {
        fail "no registers behind the trunk gate $name"
      }
      lappend arrivals {*}[dict get $gated $name]
    }
    set input [[$block findInst $root] findITerm A]
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set behind [expr {$registers - [pin_arrival $input]}]
    lappend sinks [list $input $behind [expr {$mean_arrival - $behind - $trunk_lead}] trunk]
  }
  return $sinks
}

# ungated tree nets that can feed a tap
proc find_tap_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || [string match clktap_* [$inst getName]]
        || [string match clktrunk_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[clock_source [$inst findITerm A]] ne "root"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net [pin_arrival $output] $x $y]
  }
  return $nets
}

# A tap's delay is taken as 30 ps for its buffer and the Elmore delay of the
# M5 wire from the tree net's driver to the sink. Later rounds correct it by
# what each sink measured, and a sink ends on the best net it has tried.
# M5 in kohm and fF per um, and a load of 15 fF
proc wire_delay {entry iterm} {
  lassign $entry net arrival x y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  return [expr {0.5 * 0.0193 * 0.172 * $length * $length + 0.0193 * $length * 15.0}]
}

proc choose_tap_net {iterm target correction tried} {
  global tap_nets
  set best ""
  set best_error 1e30
  foreach entry $tap_nets {
    if {[lindex $entry 0] in $tried} {
      continue
    }
    set error [expr {abs([lindex $entry 1] + 30.0 + [wire_delay $entry $iterm] + $correction - $target)}]
    if {$error < $best_error} {
      set best $entry
      set best_error $error
    }
  }
  return $best
}

proc move_tap {buffer entry} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $entry 0]
  $buffer setLocation [lindex $entry 2] [lindex $entry 3]
}

# A tap stands at the driver of its tree net. Taps placed beside their sinks
# put a long unbuffered branch on the tree net, which the delay model above
# does not follow: they missed their targets by up to 75 ps in the slice and
# 178 ps at a slice clock pin in the top (R33, R34), against 23 ps (R31).
proc place_tap {buffer entry} {
  $buffer setLocation [lindex $entry 2] [lindex $entry 3]
  $buffer setPlacementStatus PLACED
}

# Each sink gets a tap buffer, or keeps the one that it has, and the taps
# are moved between tree nets until they reach their targets.
proc place_taps {sinks} {
  global block tap_master tap_tolerance
  set taps {}
  foreach sink $sinks {
    lassign $sink iterm behind target kind
    set old_net [$iterm getNet]
    set buffer ""
    if {$old_net ne "NULL" && [string match clktap_net_* [$old_net getName]]} {
      foreach term [$old_net getITerms] {
        if {[$term isOutputSignal]} {
          set buffer [$term getInst]
        }
      }
    }
    if {$buffer eq ""} {
      if {$old_net ne "NULL"} {
        $iterm disconnect
      }
      set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clktap_*]]
      set buffer [odb::dbInst_create $block $tap_master clktap_$index]
      set tap_net [odb::dbNet_create $block clktap_net_$index]
      $tap_net setSigType CLOCK
      [$buffer findITerm Y] connect $tap_net
      $iterm connect $tap_net
    } else {
      [$buffer findITerm A] disconnect
    }
    set entry [choose_tap_net $iterm $target 0.0 {}]
    [$buffer findITerm A] connect [lindex $entry 0]
    place_tap $buffer $entry
    lappend taps [list $sink $buffer $entry {}]
  }
  global_connect

  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set worst 0.0
    set updated {}
    foreach tap $taps {
      lassign $tap sink buffer entry history
      lassign $sink iterm behind target kind
      set error [expr {[pin_arrival $iterm] - $target}]
      lappend history [list $entry $error]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > $tap_tolerance && $round < 3} {
        set correction [expr {[pin_arrival $iterm] - [lindex $entry 1] - 30.0 - [wire_delay $entry $iterm]}]
        set better [choose_tap_net $iterm $target $correction [lmap item $history {lindex $item 0 0}]]
        if {$better ne ""} {
          move_tap $buffer $better
          set entry $better
          incr moved
        }
      }
      lappend updated [list $sink $buffer $entry $history]
    }
    set taps $updated
    puts [format "cts: tap round %d, worst error %.1f ps, %d taps moved" $round $worst $moved]
    if {$moved == 0} {
      break
    }
  }

  # each tap back on the best net that it has measured
  set restored 0
  foreach tap $taps {
    lassign $tap sink buffer entry history
    set best [lindex [lsort -real -index 1 [lmap item $history {list [lindex $item 0] [expr {abs([lindex $item 1])}]}]] 0 0]
    if {[lindex $best 0] ne [lindex $entry 0]} {
      move_tap $buffer $best
      incr restored
    }
  }
  puts "cts: $restored taps restored to their best net"
  estimate_parasitics -placement
  return $taps
}

# =============================================================================
# Gate trunks
# =============================================================================
# Gates of one trunk are fed by a buffer tree of their own, split in halves
# by height at each level, so that their arrivals match by the symmetry of
# their positions. R63's 16 multicast gates had a tap each, reached the
# tree 57 ps early to 43 ps late here, and drifted further on the routed
# wires: adjacent bits of two groups missed hold on their scan path by
# 16.4 ps at FF, and the port registers spread 78.4 ps at SS. A trunk's root
# is tapped as one sink.

set trunk_roots      [dict create]
set trunk_gate_names {}
set trunk_buffers    0

proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# A buffer at the centre of its pins, driving them directly up to two, and
# the two buffers of their lower and upper halves above that
proc trunk_buffer {name pins} {
  global block tap_master trunk_buffers
  set buffer [odb::dbInst_create $block $tap_master clktrunk_${name}_$trunk_buffers]
  set net [odb::dbNet_create $block clktrunk_net_${name}_$trunk_buffers]
  incr trunk_buffers
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[pins_centre $pins]
  $buffer setPlacementStatus PLACED
  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $net
    }
    return $buffer
  }
  set keyed {}
  foreach iterm $pins {
    lappend keyed [list [lindex [$iterm getAvgXY] 2] $iterm]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    [[trunk_buffer $name $part] findITerm A] connect $net
  }
  return $buffer
}

if {[info exists clock_trunks]} {
  foreach {name pattern} $clock_trunks {
    set pins {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]
          && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend pins [$inst findITerm CLK]
        lappend trunk_gate_names [$inst getName]
      }
    }
    if {[llength $pins] < 2} {
      fail "clock trunk $name matches [llength $pins] gates"
    }
    set feed [[lindex $pins 0] getNet]
    if {$feed eq "NULL"} {
      fail "the gates of clock trunk $name have no clock"
    }
    foreach iterm $pins {
      $iterm disconnect
    }
    set root [trunk_buffer $name $pins]
    [$root findITerm A] connect $feed
    dict set trunk_roots [$root getName] [lmap iterm $pins {[$iterm getInst] getName}]
    puts "cts: clock trunk $name over [llength $pins] gates"
  }
  puts "cts: $trunk_buffers trunk buffers"
  global_connect
  estimate_parasitics -placement
}

lassign [core_registers] mean_arrival ungated_count gated
set tap_sinks [find_tap_sinks $mean_arrival $gated]
set tap_nets  [find_tap_nets]
if {[llength $tap_sinks] > 0 && [llength $tap_nets] == 0} {
  fail "no ungated tree net to feed the taps"
}
puts [format "cts: mean arrival %.1f ps over %d ungated registers, %d sinks to tap, %d tree nets" \
  $mean_arrival $ungated_count [llength $tap_sinks] [llength $tap_nets]]
set taps [place_taps $tap_sinks]

# =============================================================================
# Register tree delay for the blocks
# =============================================================================
# A block's pin must be driven earlier than the mean by the block's own
# insertion delay. Where no tree net reaches the pins that early (R44: the
# slice pins 90 to 133 ps late), the ungated register tree is delayed at its
# root by the mean lateness of the block pins, and the taps are placed again
# against the new mean. Paths between registers share the added buffers,
# and paths into a block pay OCV on them.

set block_late {}
foreach tap $taps {
  lassign $tap sink
  lassign $sink iterm behind target kind
  if {$kind eq "block"} {
    lappend block_late [expr {[pin_arrival $iterm] - $target}]
  }
}
if {[llength $block_late] > 0} {
  set lateness [expr {[tcl::mathop::+ {*}$block_late] / [llength $block_late]}]
  puts [format "cts: block pins %.1f ps late on average" $lateness]
  if {$lateness > $tap_tolerance} {
    set root [$block findInst clkbuf_regs_0_$core_clock]
    if {$root eq "NULL"} {
      fail "no register tree root clkbuf_regs_0_$core_clock"
    }
    set start_mean $mean_arrival
    set added 0
    while {$mean_arrival - $start_mean < $lateness - $tap_tolerance / 2.0} {
      set input [$root findITerm A]
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $tap_master clkdelay_$added]
      set delay_net [odb::dbNet_create $block clkdelay_net_$added]
      $delay_net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
      $input connect $delay_net
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
      lassign [core_registers] mean_arrival ungated_count gated
      if {$added >= 20} {
        fail "register tree delay not reached with $added buffers"
      }
    }
    global_connect
    puts [format "cts: %d buffers at the register tree root, mean arrival %.1f to %.1f ps" \
      $added $start_mean $mean_arrival]
    set tap_sinks [find_tap_sinks $mean_arrival $gated]
    set tap_nets  [find_tap_nets]
    set taps [place_taps $tap_sinks]
  }
}

# A trunk's tap aims trunk_lead early, and buffers in series ahead of its
# root then bring the trunk's registers to the mean arrival of the ungated
# registers. In trials on R63's placement the taps missed by up to 47 ps late
# when aimed at the target, and up to 53 ps late of their aim when aimed
# 25 ps early. Padded to the root's own target, R70's trunk registers came
# 26 ps early, because the delay behind the root had been measured with the
# root on the tree's slower net, so the padding is judged at the registers.
proc trunk_registers {gated gate_names} {
  set arrivals {}
  foreach name $gate_names {
    lappend arrivals {*}[dict get $gated $name]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set trunk_delays 0
set trunk_lines {}
foreach tap $taps {
  lassign $tap sink
  lassign $sink iterm behind target kind
  if {$kind ne "trunk"} {
    continue
  }
  set root [$iterm getInst]
  set gate_names [dict get $trunk_roots [$root getName]]
  lassign [core_registers] goal ungated_count gated
  set before [trunk_registers $gated $gate_names]
  set start $before
  while {$before < $goal} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $tap_master clktrunk_delay_$trunk_delays]
    set delay_net [odb::dbNet_create $block clktrunk_delay_net_$trunk_delays]
    $delay_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delay_net
    $iterm connect $delay_net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    incr trunk_delays
    estimate_parasitics -placement
    lassign [core_registers] goal ungated_count gated
    set after [trunk_registers $gated $gate_names]

    # last buffer out again where its overshoot exceeds the shortfall before it
    if {$after - $goal > $goal - $before} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      incr trunk_delays -1
      estimate_parasitics -placement
      break
    }
    set before $after
    if {$trunk_delays >= 40} {
      fail "trunk delay not reached with $trunk_delays buffers"
    }
  }
  lassign [core_registers] goal ungated_count gated
  lappend trunk_lines [format "trunk %s registers %.1f ps before padding, %.1f ps after, ungated mean %.1f ps" \
    [$root getName] $start [trunk_registers $gated $gate_names] $goal]
}
if {$trunk_delays > 0} {
  global_connect
  puts "cts: $trunk_delays buffers ahead of the trunk roots"
}

estimate_parasitics -placement
set report [open $report_dir/cts_taps.txt w]
puts $report [format "%-60s %-6s %9s %9s %9s" sink kind behind_ps target_ps reached_ps]
foreach tap $taps {
  lassign $tap sink buffer entry
  lassign $sink iterm behind target kind
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$kind eq "trunk"} {
    set target [expr {$target + $trunk_lead}]
  }
  puts $report [format "%-60s %-6s %9.1f %9.1f %9.1f" $name $kind $behind $target [pin_arrival $iterm]]
}
puts $report [format "mean ungated register arrival %.1f ps" $mean_arrival]
foreach line $trunk_lines {
  puts $report $line
}
close $report

# =============================================================================
# Clock buffers off the row ends
# =============================================================================
# A row that ends at a macro halo has its rails fed from one side only, up to
# a strap pitch away. Two BUFx16f of the register tree at the end of a lane
# channel row drew 9.73 mV of VSS drop there (R43, 1.39%), so clock buffers
# keep this far from the row ends. The tree builder leaves buffers off the
# rows, over halos too, so the rule applies to legal positions, after a first
# legalization. R53's worst buffer was not yet at a row end when the rule ran.

set displacement {80 80}
legalize $displacement

set row_end_space [ord::microns_to_dbu 2.0]
set site_width    [[[lindex [$block getRows] 0] getSite] getWidth]
set segments      [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# A moved buffer is locked through the legalizations of this stage, so that
# its neighbours move away from it. Buffers moved from one row end are lined
# up from the required space inwards, because two locked buffers on one site
# stop the legalizer (DPL-0033, R58).
proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

set shifted  {}
set frontier [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $segments [$box yMin]]} {
    continue
  }
  foreach segment [dict get $segments [$box yMin]] {
    lassign $segment x_lo x_hi
    if {[$box xMin] < $x_lo || [$box xMax] > $x_hi
        || $x_hi - $x_lo < 2 * $row_end_space + [$box getDX]} {
      continue
    }
    set width [$box getDX]
    set x     [$box xMin]
    if {$x - $x_lo < $row_end_space} {
      set key "[$box yMin] $x_lo low"
      set start [snap_up [expr {$x_lo + $row_end_space}] $x_lo $site_width]
      if {[dict exists $frontier $key]} {
        set start [expr {max($start, [dict get $frontier $key])}]
      }
      if {$start + $width > ($x_lo + $x_hi) / 2} {
        continue
      }
      set x $start
      dict set frontier $key [snap_up [expr {$x + $width}] $x_lo $site_width]
    } elseif {$x_hi - [$box xMax] < $row_end_space} {
      set key "[$box yMin] $x_lo high"
      set end [snap_down [expr {$x_hi - $row_end_space}] $x_lo $site_width]
      if {[dict exists $frontier $key]} {
        set end [expr {min($end, [dict get $frontier $key])}]
      }
      set x [snap_down [expr {$end - $width}] $x_lo $site_width]
      if {$x < ($x_lo + $x_hi) / 2} {
        continue
      }
      dict set frontier $key $x
    }
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      lappend shifted $inst
      puts "cts: [$inst getName] moved to x [format %.3f [expr {$x / 1000.0}]] um"
    }
  }
}
puts "cts: [llength $shifted] clock buffers moved off the row ends"

legalize $displacement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
legalize $displacement

# Hold cells are kept out of every other stage.
unset_dont_use $cells(hold_cells)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $cells(hold_cells)
legalize $displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
legalize $displacement
optimize_mirroring
foreach inst $shifted {
  $inst setPlacementStatus PLACED
}

set near_end 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $segments [$box yMin]]} {
    continue
  }
  foreach segment [dict get $segments [$box yMin]] {
    lassign $segment x_lo x_hi
    if {[$box xMin] >= $x_lo && [$box xMax] <= $x_hi && $x_hi - $x_lo >= 2 * $row_end_space + [$box getDX]
        && ([$box xMin] - $x_lo < $row_end_space || $x_hi - [$box xMax] < $row_end_space)} {
      incr near_end
    }
  }
}
puts "cts: $near_end clock buffers left within the row-end space"
global_connect

# =============================================================================
# Checks, database and reports
# =============================================================================

check_placement -verbose
if {[check_scan_chains $scan_chains] > 0} {
  fail "broken scan chains"
}
check_macros_and_supply

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
write_stage_report $report_dir/cts.txt cts [expr {[clock seconds] - $stage_start}]
report_clock_skew -setup -scenes $setup_corner > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes $hold_corner >> $report_dir/cts_skew.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $setup_corner -group_path_count 5 > $report_dir/cts_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $hold_corner -group_path_count 5 > $report_dir/cts_hold.txt
