# -----------------------------------------------------------------------------
# keep_gates.tcl : clock gates kept from the resizer
# -----------------------------------------------------------------------------

# A level with keep_clock_gates keeps its clock gates and the nets on their
# enables from a repair. The resizer stops where it must buffer a net with a
# kept load (RSZ-3006), which the gates' scan-enable nets are. Each other
# data input of such a gate therefore gets a buffer of its own beside the
# gate (gate_input_*) before the global route, and the short net behind it
# is kept too.
proc gate_inputs {} {
  set inputs {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK ENA} && [$iterm getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
  }
  return $inputs
}

# The buffers land on the gates and need a legalization after.
proc isolate_clock_gates {} {
  global keep_clock_gates
  set added 0
  if {![info exists keep_clock_gates] || !$keep_clock_gates} {
    return $added
  }
  foreach pin [gate_inputs] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[gate_input_isolated $iterm]} {
      continue
    }
    incr added
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_input_$added -net_name gate_input_net_$added
    if {![gate_input_isolated $iterm]} {
      fail "clock gate input [get_full_name $pin] was not isolated"
    }
  }
  puts "keep: $added gate input buffers added"
  return $added
}

proc keep_clock_gates {} {
  global keep_clock_gates
  set kept {}
  if {![info exists keep_clock_gates] || !$keep_clock_gates} {
    return $kept
  }
  set objects {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set inst [sta::sta_to_db_inst $cell]
    lappend objects $inst [[$inst findITerm ENA] getNet]
  }
  foreach pin [gate_inputs] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![gate_input_isolated $iterm]} {
      fail "clock gate input [get_full_name $pin] has no buffer of its own"
    }
    lappend objects [$iterm getNet]
  }
  foreach object $objects {
    if {![$object isDoNotTouch] && $object ni $kept} {
      $object setDoNotTouch 1
      lappend kept $object
    }
  }
  puts "keep: [llength $kept] clock gates and nets kept"
  return $kept
}

# The pin is the only load of a net that a gate input buffer drives.
proc gate_input_isolated {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {![$other isOutputSignal]} {
      return 0
    }
    set driver [[$other getInst] getName]
  }
  return [string match gate_input_* $driver]
}
