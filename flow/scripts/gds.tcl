# -----------------------------------------------------------------------------
# gds.tcl : stream out the final layout with KLayout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# =============================================================================
# Technology file
# =============================================================================
# KLayout resolves the LEF paths of its technology file against the DEF's
# folder, and loses every via without an error when one is missing. The file
# is therefore written for this folder, with every LEF that the DEF uses.

set lyt_file $build_dir/klayout.lyt
exec $env(PYTHON_EXE) $env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $klayout_tech \
  --output $lyt_file \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs \
  --reference-dir $build_dir >@ stdout 2>@ stderr

# =============================================================================
# Stream out
# =============================================================================
# The SRAMs are abstracts without layout in the kit, so their cells may stay
# empty. A hardened block brings its own GDS.

set gds_files $cell_gds
foreach module $blackbox_modules {
  lappend gds_files $root_dir/build/flow/$module/6_final.gds
}
foreach path [concat $gds_files $build_dir/6_final.def] {
  if {![file exists $path]} {
    puts "Error: $path is missing"
    exit 1
  }
}

set env(GDS_ALLOW_EMPTY) {fakeram.*}
set output $build_dir/6_final.gds
file delete -force $output
exec klayout -zz \
  -rd design_name=$top_module \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$output \
  -rd tech_file=$lyt_file \
  -rd layer_map= \
  -r $env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

if {![file exists $output]} {
  puts "Error: no GDS was written"
  exit 1
}
