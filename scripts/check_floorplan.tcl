# INPUTS

proc give_up {message} {
  puts "FAIL inputs: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![file readable $::env($name)]} {
    give_up "cannot read $::env($name)"
  }
}

# Scan targets follow the flow: none (report only), replaced (every register a scan flop)
# or stitched (also the chain count).
set scan_stage none
if {[info exists ::env(CHECK_SCAN)]} {
  set scan_stage $::env(CHECK_SCAN)
}
if {$scan_stage ni {none replaced stitched}} {
  give_up "CHECK_SCAN is '$scan_stage', not none, replaced or stitched"
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  give_up "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(CHECK_ODB)"
}
set level [$block getName]
if {$level ni {dtf_tile dtf_top}} {
  give_up "design is $level, not dtf_tile or dtf_top"
}
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FLOW SETTINGS
# Asked of the flow's own Makefile, so that the platform's defaults count as well as config.mk.
set variables {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
catch {
  exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $::env(CHECK_CONFIG)] {*}[lmap name $variables {string cat print- $name}] 2>@1
} output
set settings {}
foreach line [split $output \n] {
  if {[regexp {^([A-Z_0-9]+): (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $variables {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    give_up "flow gives no $name for $::env(CHECK_CONFIG)"
  }
}

# HELPERS

set failures 0
proc judge {name passed figure target} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure ($target)"
    incr ::failures
  }
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  format %.1f [expr {100.0 * $part / $whole}]
}

proc first {items {count 3}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  join $shown ", "
}

# "N of TOTAL WHAT", with the first few misses named
proc tally {total misses what} {
  set figure "[expr {$total - [llength $misses]}] of $total $what"
  if {[llength $misses]} {
    append figure ", not [first $misses]"
  }
  return $figure
}

proc signal_ports {} {
  lmap bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

proc pin_edge {bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  $layer getRoutingLevel
}

proc pin_layers {top_layer} {
  set highest 0
  foreach bterm [signal_ports] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set name [expr {$highest ? [[$::tech findRoutingLayer $highest] getName] : "none"}]
  judge pin_layers [expr {$highest > 0 && $highest <= [layer_level $top_layer]}] \
    "highest signal pin on $name" "at most $top_layer"
}

proc check_pin_sides {expected_edge} {
  set ports [signal_ports]
  set misplaced {}
  foreach bterm $ports {
    set edge [pin_edge $bterm]
    set want [{*}$expected_edge [$bterm getName]]
    if {$edge ne $want} {
      lappend misplaced "[$bterm getName] $edge"
    }
  }
  judge pin_sides [expr {[llength $misplaced] == 0}] [tally [llength $ports] $misplaced "ports on their edge"] \
    "edges as in the interface specification"
}

proc cell_vt {master} {
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  return $vt
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[cell_vt $master] eq "SL"} {
      incr slvt
    }
  }
  set share [percent $slvt $cells]
  judge slvt_share [expr {$cells > 0 && $share <= 25.0}] "$slvt of $cells cells SLVT, $share%" "at most 25%"
}

# Clock gates are sequential in Liberty but stay out of the chains.
proc registers {} {
  lmap inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set inst
  }
}

proc scan_flops {} {
  set registers [registers]
  set plain [lmap inst $registers {
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    string cat [$inst getName] " " [[$inst getMaster] getName]
  }]
  set figure [tally [llength $registers] $plain "registers SDFH"]
  if {$::scan_stage eq "none"} {
    judge scan_flops 1 "$figure, held from scan replacement on" ""
  } else {
    judge scan_flops [expr {[llength $registers] > 0 && [llength $plain] == 0}] $figure "every register a scan flop"
  }
}

# Follows a scan input back through buffers and inverters to a port or a scan flop.
proc scan_source {iterm} {
  for {set hops 0} {$hops < 100} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

proc scan_chains {expected} {
  set flops [lmap inst [registers] { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]
  set heads {}
  set next {}
  foreach flop $flops {
    lassign [scan_source [$flop findITerm SI]] kind source
    if {$kind eq "port"} {
      lappend heads $flop
    } elseif {$kind eq "flop" && $source ne $flop} {
      dict set next $source $flop
    }
  }
  set lengths {}
  foreach head $heads {
    set length 1
    set flop $head
    while {[dict exists $next $flop] && $length <= [llength $flops]} {
      set flop [dict get $next $flop]
      incr length
    }
    lappend lengths $length
  }
  set chained [tcl::mathop::+ 0 {*}$lengths]
  set figure "[llength $heads] chains from scan ports"
  if {[llength $lengths]} {
    set lengths [lsort -integer $lengths]
    append figure " of [lindex $lengths 0] to [lindex $lengths end] flops"
  }
  append figure ", [expr {[llength $flops] - $chained}] of [llength $flops] scan flops on no chain"
  if {$::scan_stage ne "stitched"} {
    judge scan_chains 1 "$figure, held once stitched" ""
  } else {
    judge scan_chains [expr {[llength $heads] == $expected && $chained == [llength $flops]}] $figure \
      "$expected chains holding every scan flop"
  }
}

# TILE

proc tile_edge {name} {
  foreach {edge patterns} {
    north {core_tap*}
    south {uncore_tap*}
    west {hub_west_* ring_in_* cond* scan_in* scan_en scan_mode tile_rst_n fab_clk}
    east {hub_east_* ring_out_* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return "not in the port list"
}

proc bus_order {} {
  set buses {}
  foreach bterm [signal_ports] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
      dict lappend buses $base [list $bit $bterm]
    }
  }
  set disordered {}
  dict for {base bits} $buses {
    set positions {}
    foreach pair [lsort -integer -index 0 $bits] {
      set bterm [lindex $pair 1]
      set box [$bterm getBBox]
      lappend positions [expr {[pin_edge $bterm] in {north south} ? [$box xCenter] : [$box yCenter]}]
    }
    if {$positions ne [lsort -integer -increasing -unique $positions]
        && $positions ne [lsort -integer -decreasing -unique $positions]} {
      lappend disordered $base
    }
  }
  judge bus_order [expr {[llength $disordered] == 0}] [tally [dict size $buses] $disordered "buses in bit order"] \
    "bits in order along the edge"
}

if {$level eq "dtf_tile"} {
  # UTILIZATION
  # Cells and taps over the core. The band of 51 to 57% is for the placed tile. The clock tree and
  # later repair add a few percent, so a routed tile can read above it.
  set low 51
  set high 57
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [percent $cell_area $core_area]
  judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "$utilization%, [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2 in [format %.0f [expr {$core_area / $dbu / $dbu}]] um2" \
    "54%, $low to $high%"

  # OUTLINE
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge square_die [expr {abs($ratio - 1.0) <= 0.01}] \
    "[um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $ratio]" "square within 1%"

  # PINS
  check_pin_sides tile_edge
  bus_order
  pin_layers M6
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  judge max_routing_layer [expr {$top_layer eq "M6"}] "MAX_ROUTING_LAYER $top_layer" "M6"

  # CELLS AND SCAN
  slvt_share
  scan_flops
  scan_chains 8
}

# TOP

proc top_edge {name} {
  if {[string match core_tap* $name]} { return north }
  if {[string match uncore_tap* $name]} { return south }
  return west
}

proc instances_of {master_name} {
  set found [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    list [[$inst getBBox] xMin] $inst
  }]
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# The edge of the macro nearest to all of its signal pins, after orientation.
proc pin_face {inst} {
  set box [$inst getBBox]
  set x0 [$box xMax]
  set y0 [$box yMax]
  set x1 [$box xMin]
  set y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set reach [dict create \
    west [expr {$x1 - [$box xMin]}] east [expr {[$box xMax] - $x0}] \
    south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y0}]]
  lindex [lsort -stride 2 -index 1 -integer $reach] 0
}

# Nearest standard cell on each side of a macro, among cells level with that side.
proc keepout {macro halo_x halo_y} {
  set box [$macro getBBox]
  set mx0 [$box xMin]
  set my0 [$box yMin]
  set mx1 [$box xMax]
  set my1 [$box yMax]
  set nearest [dict create W {} E {} S {} N {}]
  foreach cell $::cell_boxes {
    lassign $cell x0 y0 x1 y1
    set level_y [expr {$y1 > $my0 && $y0 < $my1}]
    set level_x [expr {$x1 > $mx0 && $x0 < $mx1}]
    if {$level_x && $level_y} {
      set gaps {W 0 E 0 S 0 N 0}
    } elseif {$level_y && $x1 <= $mx0} {
      set gaps [list W [expr {$mx0 - $x1}]]
    } elseif {$level_y} {
      set gaps [list E [expr {$x0 - $mx1}]]
    } elseif {$level_x && $y1 <= $my0} {
      set gaps [list S [expr {$my0 - $y1}]]
    } elseif {$level_x} {
      set gaps [list N [expr {$y0 - $my1}]]
    } else {
      continue
    }
    dict for {side gap} $gaps {
      set now [dict get $nearest $side]
      if {$now eq "" || $gap < $now} {
        dict set nearest $side $gap
      }
    }
  }
  set passed 1
  set figure [$macro getName]
  dict for {side gap} $nearest {
    set halo [expr {$side in {W E} ? $halo_x : $halo_y}]
    if {$gap ne "" && $gap < round($halo * $::dbu)} {
      set passed 0
    }
    if {$gap eq ""} {
      append figure " $side none"
    } else {
      append figure " $side [um $gap]"
    }
  }
  judge keepout $passed "$figure um" "no cell within $halo_x um of a side, $halo_y um above or below"
}

if {$level eq "dtf_top"} {
  # OUTLINE
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge aspect_ratio [expr {$ratio >= 9.0 && $ratio <= 10.5}] \
    "[um [$die dx]] x [um [$die dy]] um, [format %.2f $ratio]:1" "9 to 10.5"

  # TILE ROW
  set tiles [instances_of dtf_tile]
  set names [lmap tile $tiles { $tile getName }]
  judge tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] dtf_tile: [first $names 8]" "8"

  set turned [lmap tile $tiles { if {[$tile getOrient] eq "R0"} continue; string cat [$tile getName] " " [$tile getOrient] }]
  judge tile_orientation [expr {[llength $tiles] && [llength $turned] == 0}] [tally [llength $tiles] $turned "in R0"] \
    "all R0"

  set rows [lsort -unique -integer [lmap tile $tiles { [$tile getBBox] yMin }]]
  judge tile_row [expr {[llength $rows] == 1}] \
    "y [join [lmap y $rows { um $y }] {, }] um" "one row, equal y"

  set channels {}
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    lappend channels [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  }
  set channels [lsort -integer $channels]
  judge channels [expr {[llength $channels] == 7 && [lindex $channels end] <= 10 * $dbu}] \
    "[llength $channels] channels, [um [lindex $channels 0]] to [um [lindex $channels end]] um" "7, at most 10 um"

  # SRAMS
  set srams [instances_of fakeram_256x64]
  set columns [lsort -unique -integer [lmap sram $srams { [$sram getBBox] xMin }]]
  judge sram_column [expr {[llength $srams] == 2 && [llength $columns] == 1}] \
    "[llength $srams] fakeram_256x64 at x [join [lmap x $columns { um $x }] {, }] um" "two, stacked at equal x"

  set sram_east [tcl::mathfunc::max 0 {*}[lmap sram $srams { [$sram getBBox] xMax }]]
  set tile_west [expr {[llength $tiles] ? [[[lindex $tiles 0] getBBox] xMin] : 0}]
  judge sram_west [expr {[llength $srams] && [llength $tiles] && $sram_east < $tile_west}] \
    "SRAM east side at [um $sram_east] um, first tile at [um $tile_west] um" "SRAMs west of every tile"

  # Capture, ring node and sequencer sit between the SRAMs and the west ports, so the pins face west.
  set faces [lmap sram $srams { list [$sram getName] [$sram getOrient] [pin_face $sram] }]
  judge sram_pin_edge [expr {[llength $srams] && [lsearch -exact -index 2 -not $faces west] < 0}] \
    [join [lmap face $faces { lassign $face name orient edge; string cat "$name $orient pins $edge" }] {, }] \
    "pins face west, to the west-end logic"

  # KEEP-OUTS
  set cell_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach macro [concat $srams $tiles] {
    keepout $macro [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y]
  }

  # PINS
  check_pin_sides top_edge

  set strays {}
  set taps 0
  foreach bterm [signal_ports] {
    if {![regexp {^(core_tap|uncore_tap)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} continue
    incr taps
    set tile [$block findInst u_tile_[expr {$bit / 64}]]
    set x [[$bterm getBBox] xCenter]
    if {$tile eq "NULL" || $x < [[$tile getBBox] xMin] || $x > [[$tile getBBox] xMax]} {
      lappend strays [$bterm getName]
    }
  }
  judge tap_spans [expr {$taps == 1024 && [llength $strays] == 0}] [tally $taps $strays "tap pins within their tile's span"] \
    "1024, bits 64t to 64t+63 at u_tile_t"

  pin_layers M7
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  judge max_routing_layer [expr {[layer_level $top_layer] > 0 && [layer_level $top_layer] <= [layer_level M7]}] \
    "MAX_ROUTING_LAYER $top_layer" "at most M7"

  # CELLS AND SCAN
  # Chains 0 to 7 leave the top's own segment for the tiles, and chain 8 holds the ring_clk registers.
  slvt_share
  scan_flops
  scan_chains 9
}

exit [expr {$failures > 0}]
