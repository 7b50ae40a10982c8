# Top routing fix, second session: the SLVT swaps on the routed database
#
# The fix stage writes its routed database before it extracts the wires,
# since the extraction orders them again and the GDS then lost geometry,
# and lists the swaps that it chose on the extracted wires. This session
# applies them to the routed database.

set build $::env(TOP_BUILD)
read_db $build/fix/routed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $build/fix/swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
set applied 0
foreach line $swaps {
  if { $line eq "" } {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "fix_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr applied
}
puts "fix_apply: $applied cells swapped to SLVT in the routed database"
write_db $build/9_fix.odb
