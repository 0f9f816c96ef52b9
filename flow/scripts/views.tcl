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
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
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
read_sdc_strict $sdc_file
if {$env(VIEW_SOURCE) eq "6_final"} {
  read_spef -corner $view $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $view -library_name ${top_module}_$view -cell_name $top_module \
  $view_dir/${top_module}_$view.lib
