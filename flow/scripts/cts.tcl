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
# Repair with the built tree
# =============================================================================
# The SDC is read again with the tree built, so that clocks propagate and the
# port budgets count from the clock's real arrival.

set ::clock_tree_built 1
read_sdc_strict $sdc_file
estimate_parasitics -placement

set displacement {80 80}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
detailed_placement -max_displacement $displacement

# Hold cells are kept out of every other stage.
unset_dont_use $cells(hold_cells)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $cells(hold_cells)
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
detailed_placement -max_displacement $displacement
optimize_mirroring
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
