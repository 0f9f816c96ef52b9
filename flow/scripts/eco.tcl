# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] keep_gates.tcl]

set stage_start [clock seconds]

# Round 1 works on the route stage's database and round 2 on round 1's,
# each with its own extraction, because a full new route moves every wire.
set round 1
if {[info exists env(ECO_ROUND)]} {
  set round $env(ECO_ROUND)
}
switch $round {
  1 {
    set input  5_route
    set output 5_eco
    set suffix ""
    file delete $report_dir/eco_drc.rpt
  }
  2 {
    set input  5_eco
    set output 5_eco2
    set suffix 2
  }
  default {
    fail "unknown ECO round $round"
  }
}

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/$input.odb
setup_placement

# Extraction runs in a session of its own (extract.tcl). Once OpenRCX has
# worked on the wires in this session, the detailed router reads the routed
# nets wrongly and its first pass found 494,353 violations on an unchanged
# database (R26).
# The parasitics are read before the SDC, whose port budgets count from the
# register nearest the mean clock arrival, chosen as the SDC is read. Read
# after the SDC, they left that choice to clock nets without wires: on R73's
# final database at FF alone the worst input hold read -16.2 ps, and with
# the parasitics read first -5.5 ps on the same register as sign-off's.
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/$input.spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc_file

set block [ord::get_db_block]

# Round 2 changes threshold voltages only, since that keeps every cell's
# outline, pins and wires. A new route of every net for R67's 4 changed nets
# stood at 27 violations after 46 passes, 26 of them M4 shorts, and a route
# of the changed nets alone among the wires that stayed stopped on the scan
# pin of an untouched flop (R68, DRT-1231). A level that routes only the
# changed nets (eco_route_changed_only) repairs in round 2 as in round 1,
# since R73's round 1 routed its 806 changed nets so without violation,
# and swaps alone left 5 of its pins over the slew limit.
set changed_only [expr {[info exists eco_route_changed_only] && $eco_route_changed_only}]

# Setup is repaired to a margin where the level sets one. With both corners
# loaded, the port budgets count from a register chosen for both, and R76's
# final stage read -0.0 ps where SS alone, as sign-off times it, read -1.1 ps
# on the same dep_ready path.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set vt_only [expr {$round == 2 && !$changed_only}]

proc net_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set guides [$net getName] [lsort $boxes]
  }
  return $guides
}

# A change of threshold voltage keeps the cell's outline and pins.
proc same_layout {master_a master_b} {
  set pattern {_ASAP7_75t_(R|L|SL)$}
  return [expr {[regsub $pattern $master_a {}] eq [regsub $pattern $master_b {}]}]
}

# Gcell edges around a span, from the block's gcell grid
proc gcell_span {edges low high} {
  set first [lindex $edges 0]
  set last $first
  foreach edge $edges {
    if {$edge <= $low} {
      set first $edge
    }
    set last $edge
    if {$edge > $high} {
      break
    }
  }
  return [list $first $last]
}

# Guides added to a changed net: every pin's gcells on M1, and the gcells of
# the pins' bounding box on each routing layer from the lowest up to M4, or
# up to the top layer where the box is long.
proc add_bbox_guides {block net} {
  global min_routing_layer max_routing_layer long_net_span
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_layer [$tech findLayer M1]
  set low_layer [$tech findLayer $min_routing_layer]
  lassign [lindex $pin_boxes 0] x_low y_low x_high y_high
  foreach pin_box $pin_boxes {
    lassign $pin_box x0 y0 x1 y1
    lassign [gcell_span $grid_x $x0 $x1] gx0 gx1
    lassign [gcell_span $grid_y $y0 $y1] gy0 gy1
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    set guide [odb::dbGuide_create $net $pin_layer $low_layer $rect 0]
    $guide setIsConnectedToTerm 1
    set x_low [expr {min($x_low, $gx0)}]
    set y_low [expr {min($y_low, $gy0)}]
    set x_high [expr {max($x_high, $gx1)}]
    set y_high [expr {max($y_high, $gy1)}]
  }
  set span [expr {($x_high - $x_low + $y_high - $y_low) / 1000.0}]
  set top_layer [expr {$span > $long_net_span ? $max_routing_layer : "M4"}]
  set rect [odb::Rect]
  $rect init $x_low $y_low $x_high $y_high
  set layer $low_layer
  while {1} {
    odb::dbGuide_create $net $layer $layer $rect 0
    if {[$layer getName] eq $top_layer} {
      break
    }
    set upper [$layer getUpperLayer]
    while {[$upper getType] ne "ROUTING"} {
      set upper [$upper getUpperLayer]
    }
    odb::dbGuide_create $net $layer $upper $rect 0
    set layer $upper
  }
}

# Drivers of nets over the slew limit, moved to the fastest threshold
# voltage of the same cell
proc swap_slew_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      if {$inst ni $drivers && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        lappend drivers $inst
      }
    }
  }
  set swapped 0
  foreach inst $drivers {
    set master [get_property $inst ref_name]
    set twin [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
    if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
      replace_cell $inst $twin
      incr swapped
    }
  }
  return $swapped
}

# Delay cells on the port's own branch, for hold misses on paths from input
# ports. Each goes on the path's load pin of the port buffer's output net
# (on the port's own net where there is no buffer), so that it slows only
# that port's paths, and only where that pin keeps the given setup slack.
# Each pass takes every branch still below the target; the path objects'
# names are read first, since a later timing query invalidates them.
proc port_hold_cells {target_ps setup_margin_ps max_passes} {
  global hold_corner
  set cell [lindex [get_lib_cells -quiet */HB1xp67_ASAP7_75t_R] 0]
  if {$cell eq ""} { fail "no HB1xp67_ASAP7_75t_R for the port hold cells" }
  set added 0
  set skipped {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $target_ps \
                 -group_path_count 2000 -endpoint_path_count 1 -corner $hold_corner]
    set branches {}
    foreach path $paths {
      set start [get_property $path startpoint]
      set start_name [get_full_name $start]
      set port [get_ports -quiet $start_name]
      if {$port eq "" || [get_property $port direction] ne "input"} {
        continue
      }
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set load [lindex $pins [expr {[llength $pins] > 3 ? 3 : 1}]]
      if {$load ni $branches && $load ni $skipped} {
        lappend branches $load
      }
    }
    if {[llength $branches] == 0} {
      break
    }
    set inserted 0
    foreach load $branches {
      set pin [get_pins $load]
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < $setup_margin_ps} {
        puts "eco: port branch $load keeps its hold miss, setup slack [format %.1f $setup_slack] ps"
        lappend skipped $load
        continue
      }
      incr added
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
        -buffer_name port_hold_$added -net_name port_hold_net_$added
      incr inserted
    }
    puts "eco: pass $pass, [llength $branches] port branches below $target_ps ps, $inserted delay cells"
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

# Clock leaves that port_clock.tcl lists in any mode at any corner move to
# the next faster threshold voltage, which keeps their outline and wires.
proc swap_port_clock_leaves {corners} {
  global report_dir
  set lines {}
  foreach mode {func capture} {
    foreach corner $corners {
      set path $report_dir/port_clock_${mode}_$corner.txt
      if {![file exists $path]} {
        fail "no $path from port_clock.tcl"
      }
      set channel [open $path]
      foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} {
          lappend lines [list "$mode mode at $corner" $path $line]
        }
      }
      close $channel
    }
  }
  set swapped {}
  foreach entry $lines {
    lassign $entry where path line
    if {![regexp {^leaf (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> leaf master latest earliest count]} {
      fail "unparsed line in $path: $line"
    }
    if {$leaf in $swapped} {
      continue
    }
    set cell [get_cells -quiet $leaf]
    if {$cell eq ""} {
      fail "clock leaf $leaf of $path is not in the database"
    }
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_R$} $master]} {
      set twin [regsub {_R$} $master _L]
    } elseif {[regexp {_ASAP7_75t_L$} $master]} {
      set twin [regsub {_L$} $master _SL]
    } else {
      puts "eco: clock leaf $leaf is $master already; its port registers reach $latest ps after the mean in $where"
      continue
    }
    replace_cell $cell $twin
    lappend swapped $leaf
    puts "eco: clock leaf $leaf from $master to $twin; its port registers reach $latest ps after the mean in $where"
  }
  return [llength $swapped]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# =============================================================================
# Slack on extracted wires
# =============================================================================

# Round 2 first moves the clock leaves of late port registers to a faster
# threshold voltage. R73's sign-off found u_mc_pipe.valid_2_reg 51.5 ps after
# the mean clock arrival at SS, against 45.5 ps, all other 1,604 port
# registers within it. port_clock.tcl times each corner alone, since with
# both loaded a pin's arrival is the worst of the two.
if {$round == 2} {
  set leaves [swap_port_clock_leaves [list $setup_corner $hold_corner]]
  puts "eco: $leaves clock leaves of late port registers moved to a faster threshold voltage"
}

lassign [slack_ps $setup_corner max] setup_before
lassign [slack_ps $hold_corner min] hold_before
puts [format "eco: round %d, before repair, setup WNS %.1f ps, hold WNS %.1f ps" $round $setup_before $hold_before]

# =============================================================================
# Repair
# =============================================================================
# The resizer works on the extracted wires of the nets that it does not
# touch. Global routing is started first, so that its incremental end gives
# guides to every net that the repair makes or changes.

# Nets that the last detailed route left with a violation are routed again
# as well. In round 2 that is round 1's route where it ran.
if {$round == 2 && [file exists $report_dir/eco_drc.rpt]} {
  set drc_report $report_dir/eco_drc.rpt
  set channel [open $drc_report]
  set route_violations [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
} else {
  set drc_report $report_dir/route_drc.rpt
  set channel [open $report_dir/route.txt]
  set route_report [read $channel]
  close $channel
  if {![regexp -line {^drc_violations\s+(\d+)$} $route_report -> route_violations]} {
    fail "no violation count in $report_dir/route.txt"
  }
}
set drc_nets {}
if {$route_violations > 0 && $vt_only} {
  puts "eco: the $route_violations route violations stay, since this round routes nothing"
} elseif {$route_violations > 0} {
  set channel [open $drc_report]
  foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name of the route's violations is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $drc_nets} {
      lappend drc_nets $net
    }
  }
  close $channel
  if {[llength $drc_nets] == 0} {
    puts "eco: the $route_violations route violations name no signal net and stay"
  }
}
puts "eco: [llength $drc_nets] nets with route violations"

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $cap_violations capacitance violations"

set repaired 0
set reroute 0
if {$setup_before < 0 || $hold_before < 0 || [llength $drc_nets] > 0
    || $slew_violations > 0 || $cap_violations > 0} {
  set repaired 1

  # Clock gates and their enable nets are kept where the level says so, for
  # the router fault named in the global-route stage (GRT-0229). Their other
  # inputs already have buffers of their own from that stage.
  set kept [keep_clock_gates]

  # A threshold-voltage swap within the incremental global route destroys
  # the wires of the swapped cell's nets, which left 10 nets of R69's round 2
  # unrouted at sign-off. In a round that routes nothing, every signal wire
  # is therefore detached from its net for the repair and attached again
  # after it.
  set detached {}
  if {$vt_only} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $wire detach
        lappend detached [list $net $wire]
      }
    }
  }

  global_route -start_incremental -allow_congestion
  remove_fillers

  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  set guides_before [net_guides $block]

  # R66's six slew pins lay on two nets of BUFx2 cells that round 1's
  # repair_design had placed (up to 0.386 ns). Their SLVT twins brought four
  # of the six within the limit on the same wires, so slew drivers move to
  # SLVT first.
  if {$slew_violations > 0} {
    set swapped [swap_slew_drivers]
    set slew_violations [sta::max_slew_violation_count]
    puts "eco: $swapped slew drivers moved to SLVT, $slew_violations slew violations left"
  }

  # Sign-off read six data pins of R43 up to 10% over the slew limit after
  # a repair without margin, so the repair keeps that margin. It runs only
  # where a pin is over its limit, because every net that it touches is
  # routed again.
  if {!$vt_only && ($slew_violations > 0 || $cap_violations > 0)} {
    repair_design -slew_margin 10 -cap_margin 10
    # The repair can also resize a driver to another cell of the RVT
    # library: R76's round 2 took place10763 from BUFx2 SLVT (330.5 ps) to
    # BUFx3 RVT, which stayed over the limit (326.6 ps). The drivers still
    # over it move to SLVT once more.
    set slew_violations [sta::max_slew_violation_count]
    if {$slew_violations > 0} {
      set swapped [swap_slew_drivers]
      puts "eco: $swapped slew drivers moved to SLVT after the repair, [sta::max_slew_violation_count] slew violations left"
    }
  }

  # Threshold-voltage swaps come first, since they keep every cell's
  # outline, pins and wires, and a repair made of them alone needs no new
  # route. The resizer's swap also takes a hold cell to a buffer of another
  # outline (HB4xp67_R to BUFx4_SL in R69's round 2), which undoes the hold
  # repair and moves pins, so hold cells are kept from it where nothing is
  # routed again.
  set kept_delay_cells {}
  if {$vt_only} {
    foreach inst [$block getInsts] {
      if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_delay_cells $inst
      }
    }
  }
  # Pin swaps are left out too, since they move a net to another pin of the
  # same cell and its wire then ends at the old pin (R63's top: 4 nets open
  # at sign-off after 2 swaps).
  if {$vt_only} {
    set pin_nets [dict create]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set pin_nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
      }
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap -skip_pin_swap
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
  }
  foreach inst $kept_delay_cells {
    $inst setDoNotTouch 0
  }

  # The swap can also pick a cell of another outline with the same function
  # (R63's top ECO: 10 nets, among them a port buffer's on pw_valid). Where
  # nothing is routed again, such a cell becomes the twin of its original
  # cell in the threshold voltage that the swap chose.
  if {$vt_only} {
    set twinned 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name] || [same_layout [dict get $masters $name] $master]} {
        continue
      }
      set original [dict get $masters $name]
      regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
      set twin [regsub {_ASAP7_75t_(R|L|SL)$} $original _ASAP7_75t_$vt]
      if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        set twin $original
      }
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        fail "instance $name is not found in the timing network"
      }
      replace_cell $cell $twin
      incr twinned
    }
    puts "eco: $twinned cells of another outline put back to their own outline"

    dict for {pin name} $pin_nets {
      lassign [split $pin /] inst_name mterm_name
      set iterm [[$block findInst $inst_name] findITerm $mterm_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        fail "pin $pin left net $name in a threshold-voltage round"
      }
    }
  }

  # Any setup left is repaired by sizing and pin swaps only, which keep the
  # extracted wires. A net that the resizer builds has no wire in this
  # session (EST-0027), and placement estimates in its place read 98 ps more
  # optimistic than OpenRCX on R54: a full repair then claimed +0.5 ps where
  # the extracted wires gave -62.5 ps. Sizing alone claimed +0.1 ps for -4.1.
  if {!$vt_only} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }

  # Hold buffers keep 20 ps of setup slack, for the same missing wires and
  # for the new global route of every net that they touch. On R54 a resized
  # hold cell's input net went from 4.6 to 16.8 fF in that route, and a path
  # through it from +18.2 to -101.7 ps. The margin applies only where the
  # route left a hold miss, because the earlier stages already kept it.
  if {$hold_before < 0 && !$vt_only} {
    unset_dont_use $cells(hold_cells)
    repair_timing -hold -hold_margin $hold_margin -setup_margin 20
    set_dont_use $cells(hold_cells)

    # The resizer leaves some hold misses on paths from input ports, where
    # the first gate after the port buffer also carries a path that needs
    # its setup slack (RSZ-0064 at pw_data in R73). Delay cells on the
    # port's branch mend them. A branch keeps 60 ps of setup slack, two
    # HB1xp67 at SS. On R73's final database, 169 such cells took the
    # worst hold at FF from -4.2 to +10.1 ps with both corners loaded and
    # left setup at SS unchanged.
    set port_cells [port_hold_cells $hold_margin 60 4]
    puts "eco: $port_cells delay cells on port branches"
  }

  # Unchanged cells are locked, so that only new and resized cells move and
  # the wires of their neighbours stay valid. Cells that the floorplan fixed
  # are locked too, because the legalizer releases every fixed cell and
  # could move them off their routed wires. The reach is that of the place stage,
  # because a repair buffer over a slice can be a slice width from the
  # nearest free site.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $masters $name] && [same_layout [dict get $masters $name] [[$inst getMaster] getName]]
        && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  legalize {160 160}
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  # Every net on a new, resized or moved cell loses its wires.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [same_layout [dict get $masters $name] [[$inst getMaster] getName]]
        && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $drc_nets {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    destroy_wire $net
  }
  puts "eco: [dict size $touched] nets on changed cells"
  if {$vt_only && [dict size $touched] > 0} {
    fail "a threshold-voltage round changed the nets [lsort [dict keys $touched]]"
  }

  # Where overflow is left, the incremental global route also moves nets
  # that pass through it. Their old wires would no longer lie inside their
  # guides, so they are routed again as well.
  global_route -end_incremental -allow_congestion
  foreach object $kept {
    $object setDoNotTouch 0
  }
  foreach entry $detached {
    lassign $entry net wire
    $wire attach $net
  }

  # The incremental route sees the full usage of every other net, and in R55
  # it took a resized hold cell's input net round a 40-um detour (4.6 to
  # 16.2 fF), and 129 of 348 changed nets over three times their pins' span.
  # Changed signal nets therefore also get guides over their pins' bounding
  # box. With those guides alone, R57's route stayed at 94 violations after
  # ten iterations, so the new global route stays for where the box is full.
  set long_net_span 20.0
  set boxed 0
  foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    add_bbox_guides $block $net
    incr boxed
  }
  puts "eco: $boxed changed nets also guided over their pins' bounding box"
  # A round that changes threshold voltages alone moves no cell, so every
  # routed wire stays valid whatever guides the incremental route gives.
  set moved_guides 0
  dict for {name guides} [net_guides $block] {
    if {$vt_only || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $guides} {
      destroy_wire [$block findNet $name]
      incr moved_guides
    }
  }
  puts "eco: $moved_guides more nets with new guides"

  # Routed again among the wires that stay, one scan-enable pin had no
  # access point and the router stopped (R43, DRT-1231). A second route in
  # the same session, with that cell's nets destroyed too, ended with 2,817
  # violations. Every signal wire is therefore routed again on its guides,
  # unless no net lost its wire or the level routes only the changed nets.
  # Those are the nets without a wire, which the router takes alone. On
  # R72's slice the 602 changed nets of round 1 routed so without violation
  # in six passes, and round 2 then read +1.3 ps of setup and +9.9 ps of
  # hold, against -2.3 ps and +6.3 ps after a route of every net.
  set reroute [expr {[dict size $touched] > 0 || $moved_guides > 0}]
  set rerouted 0
  if {$reroute && $changed_only} {
    puts "eco: only the changed nets are routed again"
  } elseif {$reroute} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        destroy_wire $net
        incr rerouted
      }
    }
    puts "eco: $rerouted more signal nets routed again on their guides"
  } else {
    puts "eco: no net changed, the routed wires stay"
  }

  # Fillers of every Vt, as in the route stage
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

  if {$reroute} {
    set_thread_count $threads
    detailed_route \
      -output_drc $report_dir/eco${suffix}_drc.rpt \
      -droute_end_iter $route_iterations \
      -or_seed 1 \
      -verbose 1
  }
}

# Violations that the new route leaves go into the report, as the route
# stage's do, and sign-off's routing check fails on them.
set eco_violations 0
if {$reroute} {
  set channel [open $report_dir/eco${suffix}_drc.rpt]
  set eco_violations [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets without a wire, among them [lrange $unrouted 0 4]"
}

check_placement -verbose
if {[check_scan_chains $scan_chains] > 0} {
  fail "broken scan chains"
}
check_macros_and_supply

write_db $build_dir/$output.odb

# =============================================================================
# Reports
# =============================================================================
# The figures after repair are the final stage's, from a new extraction.

set report [open $report_dir/eco$suffix.txt w]
puts $report [format "%-22s %s" level $level]
puts $report [format "%-22s %s" stage eco$suffix]
puts $report [format "%-22s %8d s" run_time [expr {[clock seconds] - $stage_start}]]
puts $report [format "%-22s %8.1f ps" setup_wns_before $setup_before]
puts $report [format "%-22s %8.1f ps" hold_wns_before $hold_before]
puts $report [format "%-22s %8d" repaired $repaired]
puts $report [format "%-22s %8d" routed_again $reroute]
puts $report [format "%-22s %8d" drc_violations $eco_violations]
close $report
