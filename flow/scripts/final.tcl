# -----------------------------------------------------------------------------
# final.tcl : final database, netlist, extraction and reports
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set stage_start [clock seconds]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/5_eco2.odb
source $rc_tcl
global_connect

# =============================================================================
# Database and netlist
# =============================================================================

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $cells(fill_cells) $cells(tap_cells)] $build_dir/6_final.v

# =============================================================================
# Extraction
# =============================================================================
# The kit has one set of extraction rules, so both corners read the same
# parasitics.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The SDC follows the parasitics, since its port budgets count from the
# register nearest the mean clock arrival, chosen as it is read (see the
# ECO stage).
set ::clock_tree_built 1
read_sdc_strict $sdc_file

# =============================================================================
# Reports
# =============================================================================

write_stage_report $report_dir/final.txt final [expr {[clock seconds] - $stage_start}]
report_clock_skew -setup -scenes $setup_corner > $report_dir/final_skew.txt
report_clock_skew -hold -scenes $hold_corner >> $report_dir/final_skew.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $setup_corner -group_path_count 5 > $report_dir/final_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -scenes $hold_corner -group_path_count 5 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
