# -----------------------------------------------------------------------------
# views.tcl : abstract LEF or one corner's Liberty of a block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set view     $env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# Placement-stage views are estimates with ideal clocks and estimated wires.
# The routed block rewrites them from its final database.
read_lefs
if {$view ne "lef"} {
  read_libraries [list $view]
}
read_db $build_dir/$env(VIEW_SOURCE).odb

# =============================================================================
# Abstract
# =============================================================================

if {$view eq "lef"} {
  set lef_file $view_dir/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Supply pins in sections
  # The top's IR analysis draws a hardened block's current at the middle and
  # the two ends of each supply pin shape. With whole M5 straps as pins, each
  # strap's share entered near its middle through one via stack, and R63's
  # layout read 2.43% of VDD drop and 2.68% of VSS drop. The same layout with
  # the straps written in sections one strap pitch long read 1.19% and 0.95%
  # (sections of 9.54 um gave the same). The slice draws its current all
  # along its straps, so the pins are written in those sections, whose union
  # is the strap.
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel

  set section [expr {round($strap_pitch * 1000)}]
  set rect_pattern {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$}
  set pin ""
  set layer ""
  set sections 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in [list $power_net $ground_net] && $layer eq $strap_layer
        && [regexp $rect_pattern $line -> indent x_min y_min x_max y_max]} {
      set low  [expr {round($y_min * 1000)}]
      set high [expr {round($y_max * 1000)}]
      if {$high - $low > $section} {
        for {set y $low} {$y < $high} {incr y $section} {
          set end [expr {min($y + $section, $high)}]
          lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x_min [expr {$y / 1000.0}] $x_max [expr {$end / 1000.0}]]
          incr sections
        }
        continue
      }
    }
    lappend output $line
  }
  if {$sections == 0} {
    fail "no $strap_layer supply pin in $lef_file to write in sections"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "views: supply pins written as $sections sections"
  exit
}

# =============================================================================
# Timing model
# =============================================================================
# The SDC is read with TMU_VIEWS=1, since write_timing_model would fold the
# port drivers and loads into every arc.

if {![info exists env(TMU_VIEWS)] || $env(TMU_VIEWS) ne "1"} {
  fail "timing views need TMU_VIEWS=1"
}
# Views from a database with its tree carry the clock latency, and those
# from the final database its extracted wires.
source $rc_tcl
if {$env(VIEW_SOURCE) ni {4_gpl 4_place}} {
  set ::clock_tree_built 1
}
# The parasitics come before the SDC, as at the ECO and final stages. The
# models do not depend on it: R72's FF view was the same byte for byte.
if {$env(VIEW_SOURCE) eq "6_final"} {
  read_spef -corner $view $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
read_sdc_strict $sdc_file

write_timing_model -scene $view -library_name ${top_module}_$view -cell_name $top_module \
  $view_dir/${top_module}_$view.lib
