foreach lib $env(REPORT_LIBS) { read_liberty $lib }
read_db $env(REPORT_ODB)

# PARASITICS
# A routed block is read with its extracted wires and its built tree, before the SDC, so that the port budgets
# find the mean clock arrival.
set routed [expr {[info exists env(REPORT_SPEF)] && $env(REPORT_SPEF) ne ""}]
if {$routed} {
  read_spef $env(REPORT_SPEF)
  set ::clock_tree_built 1
}
read_sdc $env(REPORT_SDC)
source $env(PLATFORM_RC)
if {!$routed} { estimate_parasitics -placement }

# SLACK
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# CELLS
set cells 0
set area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts "cells $cells"
puts "cell_area_um2 [format %.1f $area] of core [format %.1f $core_area], [format %.1f%% [expr {100 * $area / $core_area}]]"
dict for {flavour count} $flavours { puts "vt_$flavour $count [format %.1f%% [expr {100.0 * $count / $cells}]]" }

# CLOCK TREE
if {$routed} {
  puts "clock_mean_arrival_ps [format %.1f [mean_clock_arrival fab_clk]]"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
