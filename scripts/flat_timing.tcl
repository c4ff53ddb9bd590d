# Flat timing of the top with every tile copy as its own netlist, one corner a session.
set failed 0
proc judge {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { set ::failed 1 }
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    judge inputs 0 "$name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_SDC) $top_spef $tile_spef] {
  if {![file exists $path]} {
    judge inputs 0 "$path is missing"
    exit 1
  }
}
set start [clock seconds]

# LIBRARIES AND NETLISTS
# The tile's own Liberty view stays out, so that each copy links to its netlist.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dtf_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == dtf_tile" *] { get_full_name $cell }]]
set cells [llength [get_cells -hierarchical *]]
puts "corner $corner: [llength $tiles] tile copies, $cells instances"

# PARASITICS
if {$top_spef ne "" && $tile_spef ne ""} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set ::clock_tree_built 1
} else {
  puts "no SPEF: placed netlists with ideal clocks and no wire load, figures for development only"
}

# CONSTRAINTS
# Functional mode, with scan_en held low as at sign-off.
unset -nocomplain ::env(TOP_SCAN_EN_FREE)
read_sdc $::env(FLAT_SDC)

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set ns [expr {1e9}]
puts [format "setup_wns_%s %.3f ns" $corner [expr {$setup_wns * $ns}]]
puts [format "setup_tns_%s %.3f ns" $corner [expr {$setup_tns * $ns}]]
puts [format "hold_wns_%s %.3f ns" $corner [expr {$hold_wns * $ns}]]
puts [format "hold_tns_%s %.3f ns" $corner [expr {$hold_tns * $ns}]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

judge setup_$corner [expr {$setup_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" [expr {$setup_wns * $ns}] [expr {$setup_tns * $ns}]]
judge hold_$corner [expr {$hold_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" [expr {$hold_wns * $ns}] [expr {$hold_tns * $ns}]]

# ANNOTATION
if {$top_spef ne "" && $tile_spef ne ""} {
  set report [sta::with_output_to_variable report_parasitic_annotation -report_unannotated]
  set unannotated 0
  regexp {Found (\d+) unannotated} $report -> unannotated
  judge annotation_$corner [expr {$unannotated == 0}] "$unannotated nets without parasitics"
  if {$unannotated} { puts [join [lrange [split $report "\n"] 0 20] "\n"] }
} else {
  judge annotation_$corner 0 "no SPEF read"
}

puts "flat_timing_$corner took [expr {[clock seconds] - $start}] s"
exit $failed
