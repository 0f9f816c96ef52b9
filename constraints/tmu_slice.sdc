# -----------------------------------------------------------------------------
# tmu_slice.sdc : timing constraints of the hardened slice
# -----------------------------------------------------------------------------
# Mode is SIGNOFF_MODE, else TMU_MODE, else flow, which leaves scan_en and test_mode free

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TMU_MODE)] && $::env(TMU_MODE) ne ""} {
  set mode $::env(TMU_MODE)
} else {
  set mode flow
}
if {$mode ni {func capture shift flow}} {
  error "tmu_slice.sdc: unknown mode $mode"
}

# =============================================================================
# Clock
# =============================================================================

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Modes
# =============================================================================

switch $mode {
  func {
    # Both test inputs are held low in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Test mode with the chains capturing at speed.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Test mode with the chains shifting at the tester clock.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    # scan_en and test_mode stay free so that shift paths get hold repair.
    # No signed-off mode times them at the functional clock: both are held
    # by case analysis in func and capture and have a 10 ns cycle in shift.
    # Their setup is left to shift mode, so that repair does not chase the
    # scan enable's fan-out to every clock gate against the gates' early
    # clocks.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
  }
}

# =============================================================================
# Derating and port environment
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# Every port but the clock sees up to 250 um of M6 wire to the top. Timing
# views are written without drivers and loads (TMU_VIEWS set to 1), because
# write_timing_model would fold them into every arc of the slice.
if {!([info exists ::env(TMU_VIEWS)] && $::env(TMU_VIEWS) eq "1")} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 45 [all_inputs -no_clocks]
  set_load 45 [all_outputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# =============================================================================
# Interfaces to the top
# =============================================================================

# Each budget holds the top register's clock to output or setup time, the
# delay of 250 um of wire beyond its driver and 30 ps of skew between levels.

# reset and control
set_input_delay  {*}$outside -max 175 [get_ports {rst_n migrate_start}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n migrate_start}]
set_output_delay {*}$outside -max 185 [get_ports migrate_done]
set_output_delay {*}$outside -min 0   [get_ports migrate_done]

# broadcast
set_input_delay  {*}$outside -max 175 [get_ports {bc_kind* bc_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {bc_kind* bc_data*}]

# arrivals
set_input_delay  {*}$outside -max 175 [get_ports {term_in_valid term_in_lane* term_in_last term_in_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {term_in_valid term_in_lane* term_in_last term_in_data*}]
set_output_delay {*}$outside -max 185 [get_ports {term_in_taken lane_freed*}]
set_output_delay {*}$outside -min 0   [get_ports {term_in_taken lane_freed*}]

# departures
set_input_delay  {*}$outside -max 175 [get_ports term_out_credit]
set_input_delay  {*}$outside -min 0   [get_ports term_out_credit]
set_output_delay {*}$outside -max 185 [get_ports {term_out_valid term_out_last term_out_data*}]
set_output_delay {*}$outside -min 0   [get_ports {term_out_valid term_out_last term_out_data*}]

# =============================================================================
# Test ports
# =============================================================================

# The test ports come straight from the top's pins, which keep 3 ns for the
# tester in shift mode and 10% of the period otherwise. Up to 400 um of
# repeated wire across the top adds 350 ps.
if {$mode eq "shift"} {
  set test_delay [expr {3000 + 350}]
} else {
  set test_delay [expr {0.1 * $clk_period + 350}]
}

set_input_delay  {*}$outside -max $test_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $test_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out*}]
