# -----------------------------------------------------------------------------
# floorplan.tcl : slice outline, macro columns, rows, taps and pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Macros and cell area
# =============================================================================
# Synthesis may keep the hierarchy path escaped or '/'-separated, so names are
# normalized before matching.

set term_banks       {}
set position_banks   {}
set departing_buffer {}
set cell_area        0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_width  [ord::dbu_to_microns [$master getWidth]]
    set cell_height [ord::dbu_to_microns [$master getHeight]]
    set cell_area   [expr {$cell_area + $cell_width * $cell_height}]
    continue
  }
  set path [string map {\\ "" / .} [$inst getName]]
  set kind [$master getName]
  if {$kind eq $term_macro && [regexp {g_lane\[(\d+)\]\.u_lane\.u_term_bank\.u_macro$} $path -> lane]} {
    dict set term_banks $lane $inst
  } elseif {$kind eq $term_macro && [regexp {u_dep_buffer\.u_buffer\.u_macro$} $path]} {
    set departing_buffer $inst
  } elseif {$kind eq $bank_macro && [regexp {u_pos_store\.g_bank\[(\d+)\]\.u_bank\.u_macro$} $path -> bank]} {
    dict set position_banks $bank $inst
  } else {
    utl::error FLW 101 "Unexpected macro $path ($kind)."
  }
}
if {[dict size $term_banks] != 3 || [dict size $position_banks] != 4 || $departing_buffer eq ""} {
  utl::error FLW 102 "The slice floorplan needs 3 term banks, 4 position banks and 1 departing buffer."
}

# =============================================================================
# Columns
# =============================================================================
# The left column of each pair is mirrored so that its pin edge faces the
# lane channel.

set columns [list \
  [list [dict get $term_banks 0] [dict get $position_banks 0] MY] \
  [list [dict get $term_banks 1] [dict get $position_banks 1] R0] \
  [list [dict get $term_banks 2] [dict get $position_banks 2] MY] \
  [list $departing_buffer         [dict get $position_banks 3] R0]]

set term_master   [[dict get $term_banks 0] getMaster]
set bank_master   [[dict get $position_banks 0] getMaster]
set column_width  [ord::dbu_to_microns [expr {max([$term_master getWidth], [$bank_master getWidth])}]]
set term_height   [ord::dbu_to_microns [$term_master getHeight]]
set bank_height   [ord::dbu_to_microns [$bank_master getHeight]]
set column_height [expr {$term_height + $corridor_height + $bank_height}]

# =============================================================================
# Outline
# =============================================================================
# The width grows by one strap pitch at a time, so each channel grows by half a
# pitch. The strip takes the free area that the channels leave.

set needed_area [expr {$cell_area / $core_utilization}]
set columns_x   [expr {4 * $column_width + 2 * $core_inset}]
set pitches     [expr {int(ceil(($columns_x + 2 * $channel_width_min) / $strap_pitch - 1e-6))}]
while {1} {
  set width        [expr {$pitches * $strap_pitch}]
  set channel      [expr {($width - $columns_x) / 2}]
  set channel_area [expr {2 * ($channel - 2 * $macro_halo_x) * ($column_height + $macro_halo_y)}]
  set strip_rows   [expr {($needed_area - $channel_area) / ($width - 2 * $core_inset)}]
  set strip        [expr {max($strip_height_min, $strip_rows + $macro_halo_y + $core_inset)}]
  if {$strip <= $strip_height_max || $channel + $strap_pitch / 2 > $channel_width_max} {
    break
  }
  incr pitches
}
if {$strip > $strip_height_max} {
  utl::warn FLW 103 [format "Port strip of %.2f um is over %.1f um." $strip $strip_height_max]
}

set height     [expr {ceil(($strip + $column_height + $core_inset) / $outline_step_y - 1e-6)}]
set height     [expr {$height * $outline_step_y}]
set column_top [expr {floor(($height - $core_inset) / $macro_grid_y + 1e-6) * $macro_grid_y}]
set strip      [expr {$column_top - $column_height}]
set free_area  [expr {$channel_area + ($width - 2 * $core_inset) * ($strip - $macro_halo_y - $core_inset)}]
utl::info FLW 104 [format \
  "Cell area %.1f um2, outline %.3f x %.3f um, channel %.3f um, strip %.3f um, utilization %.1f%%." \
  $cell_area $width $height $channel $strip [expr {100 * $cell_area / $free_area}]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $core_inset $core_inset [expr {$width - $core_inset}] [expr {$height - $core_inset}]]
source $tracks_tcl

# =============================================================================
# Macro placement
# =============================================================================
# Columns end at the top of the core, and the outer ones are flush with its
# west and east edges, so that no row sliver is left beside a macro.
#
# The north macro is turned upside down, which brings its write, address and
# control pins down to the corridor. Its pins then lie half an M4 pitch off the
# grid of the south macro's pins, so it stands 0.024 um lower.

set column_x [list $core_inset \
  [expr {$core_inset + $column_width + $channel}] \
  [expr {$core_inset + 2 * $column_width + $channel}] \
  [expr {$width - $core_inset - $column_width}]]
set upside_down {R0 MX MY R180}
set term_y      [expr {$column_top - $term_height - $macro_grid_y / 2}]
foreach column $columns x $column_x {
  lassign $column term bank orient
  $term setOrient [dict get $upside_down $orient]
  $term setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $term_y]
  $bank setOrient $orient
  $bank setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip]
  $term setPlacementStatus FIRM
  $bank setPlacementStatus FIRM
}

# =============================================================================
# Corridor
# =============================================================================
# Rows in the corridor are kept only in the channels. Over the columns it then
# holds no cells and no rails, and all its M2 and M4 tracks are free for the
# nets between the channels.

set corridor_lo [ord::microns_to_dbu [expr {$strip + $bank_height}]]
set corridor_hi [ord::microns_to_dbu $term_y]
set core_x_min  [[$block getCoreArea] xMin]
set channel_spans [list \
  [list [expr {[lindex $column_x 0] + $column_width + $macro_halo_x}] [expr {[lindex $column_x 1] - $macro_halo_x}]] \
  [list [expr {[lindex $column_x 2] + $column_width + $macro_halo_x}] [expr {[lindex $column_x 3] - $macro_halo_x}]]]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $corridor_lo || [$box yMin] >= $corridor_hi} {
    continue
  }
  set row_site   [$row getSite]
  set site_width [$row_site getWidth]
  set row_name   [$row getName]
  set row_orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach span $channel_spans {
    lassign $span span_lo span_hi
    set first [expr {int(ceil(double([ord::microns_to_dbu $span_lo] - $core_x_min) / $site_width))}]
    set last  [expr {int(floor(double([ord::microns_to_dbu $span_hi] - $core_x_min) / $site_width))}]
    odb::dbRow_create $block ${row_name}_$first $row_site [expr {$core_x_min + $first * $site_width}] \
      [$box yMin] $row_orient HORIZONTAL [expr {$last - $first}] $site_width
  }
}

# =============================================================================
# Departing stage
# =============================================================================
# The stage that merges the departing words of lanes 0 and 1 must sit in
# their channel, so that one word crosses to the departing buffer instead of
# two. Left to itself, the placer puts it next to the buffer, and the placers
# honour no inclusive region. The corridor's span in channel A is therefore
# kept on the block, and the global placement stage fixes the stage's
# registers there (fixed_groups). Only the registers carry names, and the
# selection logic ahead of them follows them.

set stage_box [list \
  [expr {[lindex $column_x 0] + $column_width + $macro_halo_x}] [expr {$strip + $bank_height}] \
  [expr {[lindex $column_x 1] - $macro_halo_x}] $term_y]
foreach name {x_lo y_lo x_hi y_hi} value $stage_box {
  odb::dbDoubleProperty_create $block departing_stage_$name $value
}

# =============================================================================
# Rows and taps
# =============================================================================

set tap_cell [lindex $cells(tap_cells) 0]
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# The tap command can leave short rows between macros without taps. Every such
# segment gets one at each end and at the tap distance between.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set tap_step   [ord::microns_to_dbu $tap_distance]
set tap_spots  {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend tap_spots [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach {tap_x tap_y} $tap_spots {
    if {$tap_y == [$box yMin] && $tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered || [$box dx] < $tap_width} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set spots [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
  for {set offset $tap_step} {$offset < [$box dx] - $tap_width} {incr offset $tap_step} {
    lappend spots [expr {[$box xMin] + $offset / $site_width * $site_width}]
  }
  foreach x [lsort -integer -unique $spots] {
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_$added_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added_taps
  }
}
utl::info FLW 105 "Added $added_taps taps in row segments that had none."

# =============================================================================
# Placement blockage
# =============================================================================

set crossing_x_lo [lindex $column_x 1]
set crossing_x_hi [expr {[lindex $column_x 2] + $column_width}]
create_blockage -region [list $crossing_x_lo 0 $crossing_x_hi [expr {$strip - $macro_halo_y}]] \
  -max_density $crossing_density

# =============================================================================
# Pins
# =============================================================================
# Pin slots are the pin layer's tracks on the south edge, clear of the power
# straps that pdn.tcl draws on the same layer.

set pin_tracks   [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set strap_guard  [expr {$strap_width / 2 + $pin_strap_space}]
set strap_period [expr {$strap_pitch / 2}]
set slots {}
foreach track [$pin_tracks getGridX] {
  set x [ord::dbu_to_microns $track]
  if {$x < $pin_corner_space || $x > $width - $pin_corner_space} {
    continue
  }
  set phase [expr {fmod($x - $strap_offset + $strap_guard + $strap_period, $strap_period)}]
  if {$phase > 2 * $strap_guard} {
    lappend slots $x
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc spread_pins {names slots layer size {single_slot 0}} {
  set count [llength $names]
  set last  [expr {[llength $slots] - 1}]
  if {$count > $last + 1} {
    utl::error FLW 106 "$count pins do not fit [expr {$last + 1}] slots."
  }
  set index 0
  foreach name $names {
    set slot [expr {$count == 1 ? $single_slot : round(double($index) * $last / ($count - 1))}]
    set location [list [lindex $slots $slot] [expr {[lindex $size 1] / 2}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set west_pins [port_names {
  bc_kind* bc_data*
  rst_n migrate_start migrate_done
  term_in_valid term_in_lane* term_in_last term_in_data*
}]
set east_pins [port_names {
  term_out_valid term_out_last term_out_data*
  term_in_taken lane_freed* term_out_credit
  scan_en test_mode scan_in* scan_out*
}]

set clock_slot 0
foreach x $slots {
  if {abs($x - $width / 2) < abs([lindex $slots $clock_slot] - $width / 2)} {
    set clock_slot [lsearch -exact $slots $x]
  }
}
spread_pins clk $slots $pin_layer $pin_size $clock_slot
spread_pins $west_pins [lrange $slots 0 [expr {$clock_slot - 2}]] $pin_layer $pin_size
spread_pins $east_pins [lrange $slots [expr {$clock_slot + 2}] end] $pin_layer $pin_size

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 107 "Ports without a pin: $unplaced"
}

# =============================================================================
# Reports
# =============================================================================

set outline [open $report_dir/outline.txt w]
puts $outline [format "width_um %.3f" $width]
puts $outline [format "height_um %.3f" $height]
close $outline

# A site counts as tapped along a well when a tap in its own row, or in the row
# that shares the well, lies within the distance.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set row_area     0.0
set tap_farthest 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  set own   [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  set above [expr {[dict exists $taps_by_row [$box yMax]] ? [dict get $taps_by_row [$box yMax]] : {}}]
  set below_y [expr {2 * [$box yMin] - [$box yMax]}]
  set below [expr {[dict exists $taps_by_row $below_y] ? [dict get $taps_by_row $below_y] : {}}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [[$row getSite] getWidth]} {
    foreach wells [list [concat $own $above] [concat $own $below]] {
      set nearest [expr {[$box dx] + 2 * $tap_step}]
      foreach tap_x $wells {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
      set tap_farthest [expr {max($tap_farthest, $nearest)}]
    }
  }
}
set summary [open $report_dir/floorplan.txt w]
puts $summary [format "%-18s %10.3f" outline_width_um $width]
puts $summary [format "%-18s %10.3f" outline_height_um $height]
puts $summary [format "%-18s %10.3f" channel_width_um $channel]
puts $summary [format "%-18s %10.3f" strip_height_um $strip]
puts $summary [format "%-18s %10.1f" cell_area_um2 $cell_area]
puts $summary [format "%-18s %10.1f" row_area_um2 $row_area]
puts $summary [format "%-18s %10.1f" utilization_pct [expr {100 * $cell_area / $row_area}]]
puts $summary [format "%-18s %10.3f" channel_rows_um [expr {$channel - 2 * $macro_halo_x}]]
puts $summary [format "%-18s %10d" added_taps $added_taps]
puts $summary [format "%-18s %10.3f" tap_farthest_um [ord::dbu_to_microns $tap_farthest]]
foreach column $columns {
  foreach inst [lrange $column 0 1] {
    set box [$inst getBBox]
    puts $summary [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
close $summary
