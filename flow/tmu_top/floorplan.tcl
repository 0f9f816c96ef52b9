# -----------------------------------------------------------------------------
# floorplan.tcl : tmu_top outline, slices, hash SRAM, rows, taps and pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# =============================================================================
# Macro lookup
# =============================================================================
# Synthesis may keep the hierarchy path escaped or '/'-separated, so names are
# normalized before matching.

set slices    {}
set hash_sram ""
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set path [string map {\\ "" / .} [$inst getName]]
  if {[regexp {^g_slice\[(\d+)\]\.u_slice$} $path -> index]} {
    dict set slices $index $inst
  } elseif {$path eq "u_hash.u_table.u_macro"} {
    set hash_sram $inst
  } else {
    fail "unexpected macro $path ([$master getName])"
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7} || $hash_sram eq ""} {
  fail "the top floorplan needs slices 0 to 7 and the hash SRAM"
}

# =============================================================================
# Sizes
# =============================================================================

set slice_master [[dict get $slices 0] getMaster]
set sram_master  [$hash_sram getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set sram_width   [um [$sram_master getWidth]]
set sram_height  [um [$sram_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]

# The slices are aligned by their first signal pin, on a vertical layer.
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set slice_pin_layer [$pin_box getTechLayer]
if {[$slice_pin_layer getDirection] ne "VERTICAL"} {
  fail "slice pins on [$slice_pin_layer getName] are not on a vertical layer"
}
set slice_pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set slice_pin_pitch [um [$slice_pin_layer getPitchX]]

# =============================================================================
# Outline
# =============================================================================
# South row at the bottom edge, row channel, north row at the top edge. A
# mirrored slice is moved onto the pin tracks by up to one pin pitch, so the
# column channels start one pitch below their limit.

set row_channel_height [expr {round($row_channel / $row_height) * $row_height}]
set north_y      [expr {[snap_up $slice_height $row_height] + $row_channel_height}]
set die_height   [expr {$north_y + $slice_height}]
set channel      [snap_down [expr {$column_channel_max - $slice_pin_pitch}] $site_width]

# Spine: the larger of the width that holds the cells beside the SRAM and
# its halo at spine_utilization, and the width that gives the die its aspect.
set cell_area    [expr {max($cell_area, $cell_area_estimate)}]
set sram_block   [expr {($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set spine_area   [expr {($cell_area / $spine_utilization + $sram_block) / $die_height}]
set spine_aspect [expr {$die_aspect * $die_height - 4 * $slice_width - 2 * $channel}]
set spine        [snap_up [expr {max($spine_area, $spine_aspect)}] $site_width]
set die_width    [expr {4 * $slice_width + 2 * $channel + $spine}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site      $site
source $tracks_tcl

# The outer rails of the edge rows would sit on the die edge, where pdngen
# can put no via, so those rows are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# =============================================================================
# Slice columns
# =============================================================================
# West columns count from the west edge and east columns from the east edge,
# each moved onto the tracks towards its channel.

set pin_grid   [$block findTrackGrid $slice_pin_layer]
lassign [$pin_grid getGridPatternX 0] pin_origin pin_count pin_step

proc align_column {x mirrored direction} {
  global pin_origin pin_step slice_master slice_pin_x
  if {$mirrored} {
    set pin [expr {$x + [$slice_master getWidth] - $slice_pin_x}]
  } else {
    set pin [expr {$x + $slice_pin_x}]
  }
  set offset [expr {($pin - $pin_origin) % $pin_step}]
  if {$offset == 0} {
    return $x
  }
  if {$direction eq "up"} {
    return [expr {$x + $pin_step - $offset}]
  }
  return [expr {$x - $offset}]
}

set width_dbu  [$slice_master getWidth]
set column_0   [align_column 0 0 up]
set column_1   [align_column [dbu [expr {$slice_width + $channel}]] 0 up]
set column_3   [align_column [expr {[dbu $die_width] - $width_dbu}] 1 down]
set column_2   [align_column [expr {$column_3 - [dbu $channel] - $width_dbu}] 1 down]
set spine_x_lo [expr {$column_1 + $width_dbu}]
set spine_x_hi $column_2

set placements {
  0 0 north R0
  1 1 north R0
  2 2 north MY
  3 3 north MY
  4 0 south MX
  5 1 south MX
  6 2 south R180
  7 3 south R180
}
foreach {index column row orient} $placements {
  set x [set column_$column]
  set y [expr {$row eq "north" ? [dbu $north_y] : 0}]
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
  if {[$inst getLocation] ne [list $x $y]} {
    fail "slice $index moved off its column to [$inst getLocation]"
  }
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Hash SRAM
# =============================================================================
# East side of the spine, pins facing the logic to the west, centred on the
# row channel.

set sram_x [expr {[um $spine_x_hi] - $macro_halo - $sram_width}]
set sram_y [expr {($die_height - $sram_height) / 2}]
place_macro -macro_name [$hash_sram getName] -location [list $sram_x $sram_y] -orientation R0
$hash_sram setPlacementStatus FIRM

# =============================================================================
# M8 pairs
# =============================================================================
# The top's IR analysis draws each slice's current from the midpoints of its
# supply pins, so a VDD and a VSS strap pass on either side of that line. The
# pitch fits an even number of times between the two rows' lines, which puts
# one pair in the row channel. The grid stage reads both figures back from the
# database.

set pin_centres {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set pin_middle [um [expr {round([tcl::mathop::+ {*}$pin_centres] / double([llength $pin_centres]))}]]
set south_line [expr {$slice_height - $pin_middle}]
set north_line [expr {$north_y + $pin_middle}]
set pair_count [expr {2 * max(1, round(($north_line - $south_line) / $m8_pair_pitch / 2))}]
set pair_pitch [expr {($north_line - $south_line) / $pair_count}]
set pair_half  [expr {($m8_strap_width + $m8_pair_gap) / 2}]
set row_pair   [expr {$south_line + $pair_count / 2 * $pair_pitch}]
if {$row_pair - $pair_half - $m8_strap_width / 2 < $slice_height ||
    $row_pair + $pair_half + $m8_strap_width / 2 > $north_y} {
  fail "the M8 pair at [format %.3f $row_pair] um leaves the row channel"
}
odb::dbDoubleProperty_create $block m8_pair_pitch  $pair_pitch
odb::dbDoubleProperty_create $block m8_pair_origin $south_line

# =============================================================================
# Rows and taps
# =============================================================================

set tap_cell [lindex $cells(tap_cells) 0]
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# column channels over the full height, row channel over the full width
set south_top   [dbu $slice_height]
set north_lo    [dbu $north_y]
set channel_boxes [list \
  [list [expr {$column_0 + $width_dbu}] 0 $column_1 [dbu $die_height]] \
  [list [expr {$column_2 + $width_dbu}] 0 $column_3 [dbu $die_height]] \
  [list 0 $south_top [dbu $die_width] $north_lo]]
source [file join [file dirname [info script]] channel_taps.tcl]

# =============================================================================
# Placement blockages
# =============================================================================
# The row channel outside the spine is kept for repeaters and the slice
# interface buffers, which the resizer may still place under a soft blockage.

create_blockage -soft -region [list 0 [um $south_top] [um $spine_x_lo] [um $north_lo]]
create_blockage -soft -region [list [um $spine_x_hi] [um $south_top] $die_width [um $north_lo]]

# =============================================================================
# Pins
# =============================================================================
# Pin slots are tracks of the pin layer. West and east slots leave out the row
# channel and the M8 straps, whose via stacks to the slices would block the
# multicast on M6. North and south slots lie over the spine and leave out the
# M5 straps, whose via stacks block M7.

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

proc track_slots {layer_name axis low high keepout_origin keepout_step keepout_offsets keepout_half} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$origin + $index * $step}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach offset $keepout_offsets {
      set phase [expr {($position - $keepout_origin - $offset) % $keepout_step}]
      if {min($phase, $keepout_step - $phase) < $keepout_half} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots $position
    }
  }
  return $slots
}

proc spread_pins {names slots layer edge} {
  global die_width die_height pin_length
  set count [llength $names]
  set last  [expr {[llength $slots] - 1}]
  if {$count > $last + 1} {
    fail "$count pins do not fit [expr {$last + 1}] slots on the $edge edge"
  }
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set inner [expr {$pin_length / 2}]
  set index 0
  foreach name $names {
    set slot [um [lindex $slots [expr {$count == 1 ? $last / 2 : round(double($index) * $last / ($count - 1))}]]]
    switch $edge {
      west  { set location [list $inner $slot] }
      east  { set location [list [expr {$die_width - $inner}] $slot] }
      north { set location [list $slot [expr {$die_height - $inner}]] }
      south { set location [list $slot $inner] }
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# multicast, west and east, one M6 track a bit across the die
set m8_keepout [dbu [expr {$m8_strap_width / 2 + $pin_clearance}]]
set m8_offsets [list [dbu [expr {-$pair_half}]] [dbu $pair_half]]
set edge_low   [dbu $pin_corner_space]
set edge_high  [dbu [expr {$die_height - $pin_corner_space}]]
set side_slots [concat \
  [track_slots $pin_layer_x y $edge_low [expr {$south_top - [dbu $pin_corner_space]}] \
    [dbu $south_line] [dbu $pair_pitch] $m8_offsets $m8_keepout] \
  [track_slots $pin_layer_x y [expr {$north_lo + [dbu $pin_corner_space]}] $edge_high \
    [dbu $south_line] [dbu $pair_pitch] $m8_offsets $m8_keepout]]

# Each valid pin stands in the middle of its edge, between the two halves of
# the data bits, because the stage's valid enables the clock gates of all
# eight groups along its channel. From the north corner the enable ran 307 um
# down the west channel to the farthest gate (R49).
proc multicast_pins {data valid} {
  set bits [port_names [list $data]]
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] [list $valid] [lrange $bits $half end]]
}
spread_pins [multicast_pins {mc_in_data*} mc_in_valid]   $side_slots $pin_layer_x west
spread_pins [multicast_pins {mc_out_data*} mc_out_valid] $side_slots $pin_layer_x east

# term ports north, everything else south, over the spine
set strap_keepout [dbu [expr {$strap_width / 2 + $pin_clearance}]]
set spine_slots [track_slots $pin_layer_y x \
  [expr {$spine_x_lo + [dbu $pin_corner_space]}] [expr {$spine_x_hi - [dbu $pin_corner_space]}] \
  [dbu $strap_offset] [dbu [expr {$strap_pitch / 2}]] {0} $strap_keepout]
spread_pins [port_names {arr_* dep_*}] $spine_slots $pin_layer_y north
spread_pins [port_names {pw_* start done rst_n clk reg_clk reg_rst_n rp_* scan_* test_mode}] \
  $spine_slots $pin_layer_y south

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "ports without a pin position: $unplaced"
}

# =============================================================================
# Floorplan report
# =============================================================================

set die_width [um [[$block getDieArea] xMax]]
set lines {}
lappend lines [format "%-28s %.3f" width_um $die_width]
lappend lines [format "%-28s %.3f" height_um $die_height]
lappend lines [format "%-28s %.3f" aspect [expr {$die_width / $die_height}]]
lappend lines [format "%-28s %.3f" cell_area_um2 $cell_area]
lappend lines [format "%-28s %.3f %.3f" spine_um [um $spine_x_lo] [um [expr {$spine_x_hi - $spine_x_lo}]]]
lappend lines [format "%-28s %.3f" column_channel_west_um [um [expr {$column_1 - $column_0 - $width_dbu}]]]
lappend lines [format "%-28s %.3f" column_channel_east_um [um [expr {$column_3 - $column_2 - $width_dbu}]]]
lappend lines [format "%-28s %.3f" row_channel_um [um [expr {$north_lo - $south_top}]]]
lappend lines [format "%-28s %.3f" largest_channel_tap_um $largest_tap_distance]
lappend lines [format "%-28s %.4f" m8_pair_pitch_um $pair_pitch]
lappend lines [format "%-28s %.3f %.3f" m8_pair_lines_um $south_line $north_line]
foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  lassign [$inst getLocation] x y
  lappend lines [format "%-28s %.3f %.3f %s" slice_$index [um $x] [um $y] [$inst getOrient]]
}
lassign [$hash_sram getLocation] x y
lappend lines [format "%-28s %.3f %.3f %s" hash_sram [um $x] [um $y] [$hash_sram getOrient]]

set report [open [file join $report_dir floorplan.txt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
