# -----------------------------------------------------------------------------
# rc_skewed.tcl : layer RC table with two layers off
# -----------------------------------------------------------------------------
# Usage: tclsh rc_skewed.tcl RC_TCL OUT. M3 capacitance is doubled and M4
# resistance halved, because a smaller change can cancel the real table's own
# error on a layer and pass.

lassign $argv source_path out_path

set input [open $source_path]
set lines [split [read $input] \n]
close $input

set changed 0
set output {}
foreach line $lines {
  if {[regexp {^set_layer_rc -layer M3 .*-capacitance\s+(\S+)} $line -> value]} {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$value * 2.0}]" line
    incr changed
  } elseif {[regexp {^set_layer_rc -layer M4 .*-resistance\s+(\S+)} $line -> value]} {
    regsub -- {-resistance\s+\S+} $line "-resistance [expr {$value * 0.5}]" line
    incr changed
  }
  lappend output $line
}
if {$changed != 2} {
  puts "Error: M3 and M4 not found in $source_path"
  exit 1
}

file mkdir [file dirname $out_path]
set channel [open $out_path w]
puts -nonewline $channel [join $output \n]
close $channel
