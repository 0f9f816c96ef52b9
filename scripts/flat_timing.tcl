# -----------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner of the flat design
# -----------------------------------------------------------------------------

set corner     $env(FLAT_CORNER)
set mode       $env(FLAT_MODE)
set top        $env(FLAT_TOP)
set block_cell $env(FLAT_BLOCK)
set report     $env(FLAT_REPORT)
set path_count $env(FLAT_PATHS)

proc fail {message} {
  puts "flat: error $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

foreach path [list $env(TECH_TCL) $env(FLAT_BLOCK_NETLIST) $env(FLAT_TOP_NETLIST) \
                $env(FLAT_BLOCK_SPEF) $env(FLAT_TOP_SPEF) $env(FLAT_SDC)] {
  need_file $path
}
source $env(TECH_TCL)
if {![info exists lib_files($corner)]} {
  fail "no cell Liberty for corner $corner"
}

# =============================================================================
# Libraries, netlists and parasitics
# =============================================================================

suppress_msg 1212
foreach lib [concat $lib_files($corner) $macro_libs] {
  need_file $lib
  read_liberty $lib
}
read_verilog $env(FLAT_BLOCK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $top

set blocks [get_cells -quiet -filter "ref_name == $block_cell"]
if {[llength $blocks] == 0} {
  fail "$top holds no instance of $block_cell"
}

read_spef $env(FLAT_TOP_SPEF)
foreach inst $blocks {
  read_spef -path [get_full_name $inst] $env(FLAT_BLOCK_SPEF)
}

# A driver without parasitics counts only when its net has a load, since
# dummy clock loads and unused input bits have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set port_loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $port_loads] > 0} {
    lappend unannotated $name
  }
}
puts "flat: unannotated [llength $unannotated] [lindex [concat $unannotated -] 0]"

# =============================================================================
# Constraints
# =============================================================================
# Any warning while the SDC is read fails the session, as in the flow.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set sdc_status [catch {read_sdc $env(FLAT_SDC)} sdc_error]
set sdc_text [sta::redirect_string_end]
if {$sdc_status} {
  fail "SDC: $sdc_error"
}
if {[regexp -line {^(Warning|Error).*$} $sdc_text line]} {
  fail "SDC: $line"
}

# =============================================================================
# Worst paths
# =============================================================================

proc path_line {path_end} {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return [format "%.2f %s %s" $slack $start $end]
}

# The clock pin of a register or clock gate, CLK in every kit cell. The
# timer's own clock test crashes on some clock gate pins.
proc register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      return $other
    }
  }
  return ""
}

# Clock arrival midway between early and late, so that the derates do not
# count as skew
proc clock_arrival {pin} {
  global arrivals
  if {![info exists arrivals($pin)]} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set arrivals($pin) [expr {($late + $early) / 2.0}]
  }
  return $arrivals($pin)
}

foreach side {max min} {
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts "flat: worst $side none"
  } else {
    puts "flat: worst $side [path_line [lindex $worst 0]]"
  }
}

# =============================================================================
# Paths across the block boundary
# =============================================================================
# Clock pins are left out, since every path of a block register runs through
# its clock pin.

set inputs  {}
set outputs {}
foreach pin [get_pins -of_objects $blocks] {
  if {[sta::is_clock $pin]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}

set channel [open $report w]
foreach side {max min} {
  foreach {direction pins} [list in $inputs out $outputs] {
    set ends [find_timing_paths -through $pins -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "flat: cross $side $direction 0 none"
      continue
    }
    puts "flat: cross $side $direction [llength $ends] [path_line [lindex $ends 0]]"

    # Skew between the levels, on paths from register to register D input.
    # Clock gates sit early in the tree by design, so their enables are left
    # out. Arrival queries free the path ends, so the clock pins come first.
    set pairs {}
    foreach path_end $ends {
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "D"} {
        continue
      }
      set launch  [register_clock [get_property $path_end startpoint]]
      set capture [register_clock $endpoint]
      if {$launch ne "" && $capture ne ""} {
        lappend pairs [list $launch $capture]
      }
    }
    set skew_worst 0.0
    set skew_pair  "- -"
    foreach pair $pairs {
      lassign $pair launch capture
      set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
      if {abs($skew) > abs($skew_worst)} {
        set skew_worst $skew
        set skew_pair  "[get_full_name $launch] [get_full_name $capture]"
      }
    }
    puts [format "flat: skew %s %s %d %.2f %s" $side $direction [llength $pairs] $skew_worst $skew_pair]

    puts $channel "# $side paths [expr {$direction eq "in" ? "into" : "out of"}] $block_cell"
    close $channel
    report_checks -through $pins -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -format full_clock_expanded >> $report
    set channel [open $report a]
  }
}

# Overall worst paths
foreach side {max min} {
  puts $channel "# worst $side paths"
  close $channel
  report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded >> $report
  set channel [open $report a]
}
close $channel

puts "flat: done"
