# -----------------------------------------------------------------------------
# write_netlist.tcl : netlist and master list of one database
# -----------------------------------------------------------------------------

set database $env(DB)
set out_dir  $env(OUT_DIR)

if {![file exists $database]} {
  puts "Error: $database is missing"
  exit 1
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]

write_verilog $out_dir/netlist.v

# Masters with their type, instance count and signal pins
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set channel [open $out_dir/masters.txt w]
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  puts $channel "master $name [$master getType] [dict get $counts $name]"
  foreach mterm [$master getMTerms] {
    puts $channel "pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}
close $channel

puts "write_netlist: [dict size $counts] masters, [llength [$block getInsts]] instances"
