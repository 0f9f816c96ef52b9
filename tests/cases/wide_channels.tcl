# -----------------------------------------------------------------------------
# wide_channels.tcl : top database with two channels too wide
# -----------------------------------------------------------------------------
# Reads DB and writes BAD_DB. The second column of slices moves 0.5 um east,
# which widens the channel to the first column to 12.45 um, and the north
# slice of the first column moves two rows up, which widens its row channel
# to 12.42 um. Both exceed the 12 um limit.

read_db $env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  puts "Error: [llength $slices] slices in $env(DB)"
  exit 1
}

set columns [lsort -integer -unique [lmap inst $slices {lindex [$inst getLocation] 0}]]
set first   [lindex $columns 0]
set second  [lindex $columns 1]
set north_y 0
foreach inst $slices {
  lassign [$inst getLocation] x y
  if {$x == $first} {
    set north_y [expr {max($north_y, $y)}]
  }
}

foreach inst $slices {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$x == $second} {
    $inst setLocation [expr {$x + $dbu / 2}] $y
  } elseif {$x == $first && $y == $north_y} {
    $inst setLocation $x [expr {$y + round(0.54 * $dbu)}]
  }
  $inst setPlacementStatus FIRM
}

write_db $env(BAD_DB)
