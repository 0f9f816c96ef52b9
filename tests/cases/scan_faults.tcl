# -----------------------------------------------------------------------------
# scan_faults.tcl : placed level with planted scan faults
# -----------------------------------------------------------------------------
# Reads DB and writes BAD_DB. Faults on the chains of the first four scan
# inputs (FIRST_CHAIN, 0 in the slice, 32 in the top): the first chain cut
# after its tenth flop, a clock gate's test enable tied low, a flop of the
# third chain clocked from a new port, and in the top a chained flop renamed
# into the core reset synchronizer.

read_db $env(DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set first [expr {[info exists env(FIRST_CHAIN)] ? $env(FIRST_CHAIN) : 0}]

proc chain_flops {block bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next ""
    set buffered ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        set next $inst
      } elseif {[string match BUF* $master] && $pin eq "A"} {
        set buffered [[$inst findITerm Y] getNet]
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$buffered ne "" && [llength $flops] == 0} {
      set net $buffered
    } else {
      break
    }
  }
  return $flops
}

# =============================================================================
# Chain cut after its tenth flop
# =============================================================================

set cut_chain [chain_flops $block $first]
if {[llength $cut_chain] < 20} {
  puts "Error: chain $first has only [llength $cut_chain] flops"
  exit 1
}
[[lindex $cut_chain 10] findITerm SI] disconnect
puts "scan_faults: chain $first cut before [[lindex $cut_chain 10] getName]"

# =============================================================================
# Clock gate with its test enable low
# =============================================================================

set widest ""
set widest_loads 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > $widest_loads} {
    set widest $inst
    set widest_loads $loads
  }
}
if {$widest eq ""} {
  puts "Error: no clock gate found"
  exit 1
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set tie_net [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $tie_net
set enable [$widest findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "scan_faults: [$widest getName] ($widest_loads clock loads) test enable tied low"

# =============================================================================
# Flop clocked from a foreign port
# =============================================================================

set foreign_chain [chain_flops $block [expr {$first + 2}]]
set foreign [lindex $foreign_chain 5]
set clock_net [odb::dbNet_create $block scan_fault_clock]
set clock_port [odb::dbBTerm_create $clock_net scan_fault_clock]
$clock_port setIoType INPUT
set clock_pin [$foreign findITerm CLK]
$clock_pin disconnect
$clock_pin connect $clock_net
puts "scan_faults: [$foreign getName] on chain [expr {$first + 2}] clocked from scan_fault_clock"

# =============================================================================
# Chained flop inside the core reset synchronizer (top only)
# =============================================================================

if {[$block getName] eq "tmu_top"} {
  set renamed [lindex [chain_flops $block [expr {$first + 3}]] 3]
  puts "scan_faults: [$renamed getName] renamed to u_core_reset.stage0_reg"
  $renamed rename u_core_reset.stage0_reg
}

write_db $env(BAD_DB)
