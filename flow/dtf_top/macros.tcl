source $::env(TOP_FLOW)/outline.tcl
set outline [derive_outline $::env(TILE_LEF)]
set block [ord::get_db_block]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# TILES
# One row in R0, tile t at the t-th pitch from the west, in the order of
# the instance names u_tile_0 to u_tile_7.
set tiles [instances_of dtf_tile]
if {[llength $tiles] != 8} { error "expected 8 dtf_tile instances, found [llength $tiles]" }
foreach inst $tiles {
  regexp {(\d+)$} [$inst getName] -> t
  set x [expr {[dict get $outline tile_x0] + $t * [dict get $outline pitch]}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $outline tile_y]] -orientation R0
}

# SRAMS
# Stacked in one column, R0, so that the pin edge (west, M4) faces the
# ring node, capture and BIST logic. SRAM A sits above SRAM B.
set rams [instances_of fakeram_256x64]
if {[llength $rams] != 2} { error "expected 2 fakeram_256x64 instances, found [llength $rams]" }
set y [expr {[dict get $outline sram_y] + [dict get $outline sram_height] + [dict get $outline sram_gap]}]
foreach inst $rams {
  place_macro -macro_name [$inst getName] -location [list [dict get $outline sram_x] $y] -orientation R0
  set y [expr {$y - [dict get $outline sram_height] - [dict get $outline sram_gap]}]
}

foreach inst [concat $tiles $rams] {
  $inst setPlacementStatus FIRM
  puts [format "placed %-24s %-16s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# TAP PORTS
# core_tap[64t+j] stands on the north edge right above pin core_tap[j] of
# tile t, and uncore_tap likewise on the south edge, so each tap runs
# straight down or up through the band on M5.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst $tiles {
  regexp {(\d+)$} [$inst getName] -> t
  set master [$inst getMaster]
  lassign [$inst getLocation] inst_x inst_y
  foreach bus {core_tap uncore_tap} y [list $die_top 0] {
    for {set j 0} {$j < 64} {incr j} {
      set box [$master findMTerm "$bus\[$j\]"]
      if {$box eq "NULL"} { error "dtf_tile has no pin $bus\[$j\]" }
      set pin_box [$box getBBox]
      set x [ord::dbu_to_microns [expr {$inst_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set bit [expr {64 * $t + $j}]
      place_pin -pin_name "$bus\[$bit\]" -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
    }
  }
}
