# SLEW ECO ON THE ROUTED DATABASE
# Drivers of pins over the slew target take the next faster threshold
# voltage of the same cell. The flavors share footprint and pins, so the
# routing stays as it is and only fill, netlist and GDS are written again.
# Extraction rewrites the wires it reads and lost three M2 shapes of the
# GDS, so this session only writes the list of swaps, and eco_apply.tcl
# makes them on the unextracted database.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_RC)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set_propagated_clock [all_clocks]

proc pins_over {target} {
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} { lappend over [list [get_full_name $pin] $slew] }
  }
  return $over
}

# SWAPS
# Up to three rounds, RVT to LVT and then to SLVT, with the slews timed
# again after each.
set target $::env(ECO_SLEW_PS)
set swapped 0
set ::original {}
for {set round 1} {$round <= 3} {incr round} {
  set over [pins_over $target]
  utl::info FLW 950 "Round $round: [llength $over] pins over $target ps."
  if {[llength $over] == 0} break

  set drivers {}
  foreach entry $over {
    set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }

  set changed 0
  foreach inst [dict keys $drivers] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
      utl::warn FLW 951 "$name ($master) has no faster flavor."
      continue
    }
    set twin [[ord::get_db] findMaster $base[expr {$flavor eq "R" ? "L" : "SL"}]]
    if {$twin eq "NULL"} continue
    if {![dict exists $::original $name]} { dict set ::original $name $master }
    $inst swapMaster $twin
    utl::info FLW 952 "$name: $master to [$twin getName]."
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} break
}

set left [pins_over $::env(ECO_SLEW_LIMIT_PS)]
foreach entry [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
  utl::warn FLW 953 "Still over the limit: [lindex $entry 0] [format %.1f [lindex $entry 1]] ps."
}
utl::info FLW 954 "Swapped $swapped drivers, [llength $left] pins over $::env(ECO_SLEW_LIMIT_PS) ps."

set list [open $::env(ECO_SWAPS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $::original [$inst getName]] && [dict get $::original [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $list
