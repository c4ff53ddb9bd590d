# Swaps that eco_slew.tcl listed, one instance and its new master a line
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set list [open $::env(ECO_SWAPS)]
while {[gets $list line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} { utl::error FLW 955 "Cannot swap $name to $master." }
  $inst swapMaster $twin
  utl::info FLW 956 "$name to $master."
}
close $list
write_db $::env(ECO_OUT)
