# -----------------------------------------------------------------------------
# keep_gates.tcl : design repair with kept clock gates on the placed slice
# -----------------------------------------------------------------------------
# The slice's gates share the scan enable with every flop, so the repair must
# buffer a net with kept loads. KEEP_CASE=isolated keeps them as the global
# route does and must repair without error. KEEP_CASE=bare keeps the gates
# and enable nets alone and must stop on RSZ-3006. KEEP_CASE=unisolated
# keeps them as the ECO does and must refuse a gate without input buffers.

set flow_scripts [file join [file dirname [info script]] .. .. flow scripts]
source [file join $flow_scripts open.tcl]
source [file join $flow_scripts keep_gates.tcl]

read_lefs
read_libraries [list $setup_corner $hold_corner]
read_db $env(DB)
setup_placement
read_sdc_strict $sdc_file
estimate_parasitics -placement

set keep_clock_gates 1
switch $env(KEEP_CASE) {
  isolated {
    isolate_clock_gates
    set kept [keep_clock_gates]
  }
  unisolated {
    set kept [keep_clock_gates]
  }
  bare {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach object [list $inst [[$inst findITerm ENA] getNet]] {
          if {![$object isDoNotTouch] && $object ni $kept} {
            $object setDoNotTouch 1
            lappend kept $object
          }
        }
      }
    }
  }
  default {
    fail "unknown KEEP_CASE $env(KEEP_CASE)"
  }
}

# every kept gate's scan enable sits behind its own buffer
set gates 0
foreach object $kept {
  if {![string match *dbInst $object]} {
    continue
  }
  incr gates
  set iterm [$object findITerm SE]
  if {$env(KEEP_CASE) eq "isolated" && ![gate_input_isolated $iterm]} {
    fail "[$object getName]/SE shares its net"
  }
}
if {$gates == 0} {
  fail "no clock gate kept"
}

# A fanout limit makes the repair split the scan enable's nets, among
# whose loads are the gates.
set_max_fanout 16 [current_design]
repair_design
puts "keep_gates: $env(KEEP_CASE), $gates gates kept, repair finished"
