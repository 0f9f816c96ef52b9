# -----------------------------------------------------------------------------
# handoff_files.tcl : copy the flow's hand-off files and list them
# -----------------------------------------------------------------------------

set in_dir  $env(HANDOFF_IN)
set out_dir $env(HANDOFF_OUT)
set levels  $env(HANDOFF_LEVELS)
set reused  $env(HANDOFF_REUSED)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# =============================================================================
# Views of each level
# =============================================================================
# One row a file: name, file copied from the input folder (empty when a
# hand-off session wrote it), stage and content. Every view derives from the
# level's final database.

set rows {}
foreach level $levels {
  set source $in_dir/$level
  set database $source/6_final.odb
  if {![file isfile $database]} {
    fail "$database is missing"
  }

  lappend rows [list $level $level.gds $source/6_final.gds gds "layout"]
  if {$level in $reused} {
    lappend rows [list $level $level.lef $source/views/$level.lef views "abstract"]
    foreach corner {SS TT FF} {
      lappend rows [list $level ${level}_$corner.lib $source/views/${level}_$corner.lib views \
        "timing model at $corner, flow mode"]
    }
  } else {
    lappend rows [list $level $level.lef "" handoff "abstract"]
    foreach corner {SS TT FF} {
      lappend rows [list $level ${level}_$corner.lib "" handoff "timing model at $corner, flow mode"]
    }
  }
  lappend rows [list $level $level.v $source/6_final.v final "netlist without taps and fillers"]
  lappend rows [list $level $level.spef $source/6_final.spef final \
    "OpenRCX, one extraction for SS, TT and FF (one rule set in the kit)"]
  foreach mode {func capture shift} {
    lappend rows [list $level ${level}_$mode.sdc "" handoff "constraints of $mode mode"]
  }
}

# =============================================================================
# Copies
# =============================================================================
# A copied file older than its final database comes from an earlier run of
# the level and fails the hand-off.

foreach row $rows {
  lassign $row level name copied stage content
  set target $out_dir/$level/$name
  file mkdir $out_dir/$level
  if {$copied eq ""} {
    continue
  }
  if {![file isfile $copied]} {
    fail "$copied is missing"
  }
  if {[file mtime $copied] < [file mtime $in_dir/$level/6_final.odb]} {
    fail "$copied is older than $in_dir/$level/6_final.odb"
  }
  file copy -force $copied $target
}

# =============================================================================
# Listing
# =============================================================================

set lines {}
foreach row $rows {
  lassign $row level name copied stage content
  set target $out_dir/$level/$name
  if {![file isfile $target] || [file size $target] == 0} {
    fail "$target was not written"
  }
  if {$copied ne ""} {
    append content ", copy of [string range $copied [string length $in_dir/$level/] end]"
  }
  lappend lines [list $level/$name [file size $target] $in_dir/$level/6_final.odb $stage $content]
}

set widths {4 5 8 5}
foreach line $lines {
  foreach column {0 1 2 3} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $line $column]])}]
  }
}
lassign $widths file_width size_width database_width stage_width
set format "%-${file_width}s  %${size_width}s  %-${database_width}s  %-${stage_width}s  %s"

set manifest $out_dir/MANIFEST.txt
set channel [open $manifest w]
puts $channel "Torgau-TMU hand-off views, listed by flow/scripts/handoff_files.tcl"
puts $channel ""
puts $channel [format $format File Bytes Database Stage Content]
foreach line $lines {
  puts $channel [format $format {*}$line]
}
close $channel

set channel [open $manifest r]
puts -nonewline [read $channel]
close $channel
