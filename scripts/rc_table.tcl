# -----------------------------------------------------------------------------
# rc_table.tcl : OpenRCX extraction and routed wires of one database
# -----------------------------------------------------------------------------

set database $env(RC_DB)
set out_dir  $env(RC_OUT)

proc fail {message} {
  puts "rc: error $message"
  exit 1
}

foreach path [list $env(TECH_TCL) $database] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
source $env(TECH_TCL)
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]

# =============================================================================
# Routed nets
# =============================================================================

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail "$database holds no detailed routing"
}

# Layers of every via that the DEF can name
set channel [open $out_dir/vias.txt w]
foreach via [concat [[ord::get_db_tech] getVias] [$block getVias]] {
  set bottom [$via getBottomLayer]
  set top    [$via getTopLayer]
  puts $channel "[$via getName] [$bottom getName] [[$bottom getUpperLayer] getName] [$top getName]"
}
close $channel

write_def $out_dir/routed.def

# =============================================================================
# Extraction
# =============================================================================
# As in the flow's final stage, with the kit's one set of rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/extracted.spef

puts "rc: routed $routed"
puts "rc: done"
