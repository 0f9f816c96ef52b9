# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]

set rtl_files $env(RTL_FILES)
set seq_lib   [lsearch -inline -glob $lib_files($setup_corner) *SEQ_RVT_*]

# =============================================================================
# Read
# =============================================================================

# SRAMs and the clock gate cell stay black boxes
foreach lib [concat $macro_libs $lib_files($setup_corner)] {
  yosys read_liberty -lib $lib
}

set slang_args [list --top $top_module]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$rtl_files
yosys hierarchy -check -top $top_module

# read_slang hands a black box instance every parameter, local parameter and
# genvar of its module. The hardened block takes none, so they are dropped.
foreach module $blackbox_modules {
  yosys tee -q -o $build_dir/blackbox.il dump t:$module
  set channel [open $build_dir/blackbox.il]
  set found [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $channel]]
  close $channel
  file delete $build_dir/blackbox.il
  foreach name [lsort -unique [dict values $found]] {
    yosys setparam -unset $name t:$module
  }
}

# =============================================================================
# Generic synthesis
# =============================================================================

# Assertions in the RTL are for simulation.
yosys chformal -remove

# Register copies that the floorplan needs apart, such as each slice's own
# reset register, would be merged as equal registers. They are kept.
if {[info exists kept_registers]} {
  yosys proc
  foreach pattern $kept_registers {
    yosys setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
  }
}
yosys synth -top $top_module -flatten -noabc
yosys splitnets

# =============================================================================
# Registers
# =============================================================================
# Sync resets become logic, since every flop must have an SDFH twin. The
# registers are named after their outputs so that equivalence checks can pair
# them with the RTL.

yosys dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire -suffix _reg t:*DFF*

set dont_use {}
foreach cell $cells(dont_use_synth) {
  lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt

# =============================================================================
# Logic mapping
# =============================================================================
# ABC maps for delay at the slow corner, with every Vt offered.

set abc_libs {}
foreach lib $lib_files($setup_corner) {
  lappend abc_libs -liberty $lib
}
yosys abc -D $clock_period_ps {*}$abc_libs {*}$dont_use
yosys opt_clean

# =============================================================================
# Ties, buffers and netlist
# =============================================================================

lassign $cells(tie_cells) tie_high tie_low
yosys hilomap -singleton -hicell $tie_high H -locell $tie_low L
yosys setundef -zero
yosys insbuf -buf [lindex $cells(repair_buffers) 0] A Y
yosys opt_clean -purge
yosys check -assert

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# =============================================================================
# Report
# =============================================================================
# The standard cell area is read with the cell libraries alone, and the
# macros' share follows from a second count that includes their views.

set stat_args {}
foreach lib $lib_files($setup_corner) {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $report_dir/synth_stat_cells.json stat -json {*}$stat_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args

proc read_stat {path} {
  set channel [open $path]
  set json [read $channel]
  close $channel
  regexp {"area":\s*([0-9.]+)} $json -> area
  regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $json -> by_type
  set counts [dict create]
  foreach {match type count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $by_type] {
    dict set counts $type $count
  }
  return [list $area $counts]
}

lassign [read_stat $report_dir/synth_stat_cells.json] cell_area
lassign [read_stat $report_dir/synth_stat.json] total_area counts

set channel [open $report_dir/synth_stat.txt w]
puts $channel [format "%-22s %s" level $level]
puts $channel [format_cell_summary [cell_summary $counts]]
puts $channel [format "%-22s %10.1f um2" standard_cell_area $cell_area]
puts $channel [format "%-22s %10.1f um2" macro_area [expr {$total_area - $cell_area}]]
close $channel
