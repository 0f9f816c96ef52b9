# -----------------------------------------------------------------------------
# port_clock.tcl : clock leaves of late port registers, at one corner
# -----------------------------------------------------------------------------
# Sign-off holds the clock arrival of every register on a port path within 5%
# of the period of the clock's mean arrival, at every corner, in the func and
# capture modes. This session times one mode at one corner alone, as sign-off
# does, and lists the leaf buffers that clock a port register later than the
# mean by more than that limit less port_clock_margin. The ECO's round 2
# moves them to a faster threshold voltage, which keeps their outline and
# wires. In flow mode the scan ports would add every chain's first and last
# register, so the mode is a signed-off one.
#
# Inputs: LEVEL, TMU_MODE (func or capture), PORT_CLOCK_CORNER,
# PORT_CLOCK_INPUT (a stage with its SPEF).
# Output: reports/port_clock_MODE_CORNER.txt, a line for each leaf:
#   leaf NAME MASTER LATEST_PS EARLIEST_PS REGISTERS
# with the offsets of its latest and earliest port register from the mean.

source [file join [file dirname [info script]] open.tcl]

set corner $env(PORT_CLOCK_CORNER)
set input  $env(PORT_CLOCK_INPUT)
if {![info exists env(TMU_MODE)] || $env(TMU_MODE) ni {func capture}} {
  fail "port_clock.tcl needs TMU_MODE func or capture"
}
set mode $env(TMU_MODE)
set port_skew_share 0.05
set port_clock_margin 5.0

read_lefs
read_libraries [list $corner]
read_db $build_dir/$input.odb
source $rc_tcl
# The parasitics come before the SDC (see the ECO stage).
read_spef -corner $corner $build_dir/$input.spef
set ::clock_tree_built 1
read_sdc_strict $sdc_file

# A register counts when its D input is reached from an input port, or its
# output reaches an output port, through combinational cells only. Hardened
# blocks are not registers here.
proc register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  if {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} {
    return ""
  }
  foreach other [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      return $other
    }
  }
  return ""
}

set clock_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
    set clock_pin [register_clock $pin]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} {
    set clock_pin [register_clock $pin]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
}
if {[dict size $clock_pins] == 0} {
  fail "no register on a port path"
}

# Offsets from each clock's mean arrival, midway between early and late as
# sign-off takes them, gathered by the leaf buffer that drives the pin.
set leaves [dict create]
set checked 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_property $clock name]
  set period [get_property $clock period]
  set limit [expr {$port_skew_share * $period}]
  set mean [mean_clock_arrival $name]
  set worst 0.0
  foreach pin_name [dict keys $clock_pins] {
    set pin [get_pins $pin_name]
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_property $pin_clock name]
    }
    if {$name ni $names} {
      continue
    }
    incr checked
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] latest earliest count
      dict set leaves $leaf [list [expr {max($latest, $offset)}] [expr {min($earliest, $offset)}] [incr count] $name]
    } else {
      dict set leaves $leaf [list $offset $offset 1 $name]
    }
  }
  puts [format "port_clock: %s in %s mode at %s, mean %.1f ps, limit %.1f ps, worst port register %.1f ps from the mean" \
    $name $mode $corner $mean $limit $worst]
  set late_limit($name) [expr {$limit - $port_clock_margin}]
}
if {$checked == 0} {
  fail "no port register is clocked"
}

# A leaf is listed when its latest port register passes the limit of its
# clock less the margin, and its earliest would stay within it 25 ps earlier.
# On R73's top at SS, an LVT leaf buffer took its registers 19.1 ps earlier
# (u_mc_pipe.valid_2_reg from 51.5 to 32.4 ps after the mean), and setup and
# hold at SS and FF stayed as they were.
file mkdir $report_dir
set channel [open $report_dir/port_clock_${mode}_$corner.txt w]
set listed 0
dict for {leaf values} $leaves {
  lassign $values latest earliest count clock
  if {$latest > $late_limit($clock) && $earliest - 25.0 < -$late_limit($clock)} {
    puts [format "port_clock: leaf %s keeps its late register (%.1f ps), its earliest is at %.1f ps" \
      $leaf $latest $earliest]
  } elseif {$latest > $late_limit($clock)} {
    puts $channel [format "leaf %s %s %.1f %.1f %d" $leaf [get_property [get_cells $leaf] ref_name] \
      $latest $earliest $count]
    incr listed
  }
}
close $channel
puts "port_clock: $listed leaves listed in $mode mode at $corner"
