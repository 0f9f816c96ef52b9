# -----------------------------------------------------------------------------
# keep_gates.tcl : clock gates kept from the resizer
# -----------------------------------------------------------------------------

# A level with keep_clock_gates keeps its clock gates and the nets on their
# enables from a repair. The resizer stops where it must buffer a net with a
# kept load (RSZ-3006), which the gates' scan-enable nets are. Each other
# data input of a kept gate therefore gets a buffer of its own beside the
# gate (gate_input_*), and the short net behind it is kept too. A stage that
# cannot route new nets passes isolate 0 and fails on a gate without one.
proc keep_clock_gates {isolate} {
  global keep_clock_gates
  set kept {}
  if {![info exists keep_clock_gates] || !$keep_clock_gates} {
    return $kept
  }

  set added 0
  set objects {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set inst [sta::sta_to_db_inst $cell]
    lappend objects $inst [[$inst findITerm ENA] getNet]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK ENA} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {![gate_input_isolated $iterm]} {
        if {!$isolate} {
          fail "clock gate input [get_full_name $pin] has no buffer of its own"
        }
        incr added
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name gate_input_$added -net_name gate_input_net_$added
        if {![gate_input_isolated $iterm]} {
          fail "clock gate input [get_full_name $pin] was not isolated"
        }
      }
      lappend objects [$iterm getNet]
    }
  }

  foreach object $objects {
    if {![$object isDoNotTouch] && $object ni $kept} {
      $object setDoNotTouch 1
      lappend kept $object
    }
  }
  puts "keep: [llength $kept] clock gates and nets kept, $added gate input buffers added"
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
