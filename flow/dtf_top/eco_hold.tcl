# HOLD BUFFERS ON THE ROUTED DATABASE
# Endpoints under ECO_HOLD_BUFFER_PS of hold after the Vt-swap rounds
# (eco.tcl) get a chain of delay buffers in front of the endpoint's pin, one
# for each ECO_HOLD_STEP_FAST_PS that they lack, where setup at the slow
# corner keeps ECO_HOLD_STEP_SLOW_PS a buffer over its target. The target
# lies above the sign-off's zero because flat timing read hold 6 to 9 ps
# worse than the top with the tile's view at FF, on paths into and out of
# the tiles (run dtf_top_views). Only the new cells move: the others are
# locked through legalisation, and only the nets whose pins changed are
# routed again (global route incremental, then detailed route). The round
# reads the extracted wires of the database before it (ECO_SPEF), which the
# Vt swaps did not change.
#
# Hold in the other modes: a session with ECO_HOLD_LIST set reads that
# mode's constraints (ECO_SDC), writes its endpoints under the target with
# their slack to the file, and ends; the inserting session reads such files
# from ECO_HOLD_EXTRA and takes the lower slack of each endpoint.
#
# Pin access: a cell beside a new buffer gets a new neighbourhood, and the
# router's pin access for a net that keeps its old wires failed there once
# (DRT-1231 on a scan input beside a new buffer). The new buffers keep a site
# free on each side, and the nets of every cell within ECO_HOLD_NEIGHBOUR_UM
# of a new buffer, and of each pin named in ECO_HOLD_REROUTE_PINS, are routed
# again with the buffers' own.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_RC)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set_propagated_clock [all_clocks]

set hold_target $::env(ECO_HOLD_BUFFER_PS)
set step_fast $::env(ECO_HOLD_STEP_FAST_PS)
set step_slow $::env(ECO_HOLD_STEP_SLOW_PS)
set buffer_cell $::env(ECO_HOLD_BUFFER)

# ENDPOINTS
# A search frees the paths of the one before, so each corner's endpoints are
# named before the next.
set endpoints {}
set worst 1e9
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
  }
}
utl::info FLW 970 [format "Hold: %d endpoints under %s ps, worst %.1f ps (%s)." [dict size $endpoints] $hold_target $worst $::env(ECO_SDC)]

if {[info exists ::env(ECO_HOLD_LIST)] && $::env(ECO_HOLD_LIST) ne ""} {
  set out [open $::env(ECO_HOLD_LIST) w]
  dict for {name slack} $endpoints { puts $out "$name $slack" }
  close $out
  utl::info FLW 976 "Hold: [dict size $endpoints] endpoints written to $::env(ECO_HOLD_LIST)."
  exit 0
}
if {[info exists ::env(ECO_HOLD_EXTRA)]} {
  foreach file $::env(ECO_HOLD_EXTRA) {
    set in [open $file]
    set count 0
    foreach line [split [read $in] "\n"] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        utl::error FLW 977 "Hold: unparsed line in $file: $line"
      }
      lassign $line name slack
      if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
      incr count
    }
    close $in
    utl::info FLW 978 "Hold: $count endpoints read from $file."
  }
}

set chosen {}
dict for {name slack} $endpoints {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} continue
  set steps [expr {max(1, int(ceil(($hold_target - $slack) / $step_fast)))}]
  set setup [get_property $pin slack_max]
  set room [expr {$::env(ECO_SETUP_PS) + $steps * $step_slow}]
  if {$setup eq "INF" || $setup >= $room} {
    lappend chosen [list $pin $steps]
  } else {
    utl::warn FLW 971 [format "Hold: %s keeps no room for %d buffers, setup %.1f ps." $name $steps $setup]
  }
}
# SLEW REPEATERS
# A horizontal net between two channels crosses its tile in the north or
# south band, since the tile blocks M1 to M6 and M7 runs upright: 190 um of
# M3 to M5 from one channel to the next read 344 ps of slew at SS on
# wire1490/A, with its repeaters at both ends. A load pin over ECO_SLEW_PS,
# whose driver stands more than ECO_REPEATER_SPAN_UM away, gets a repeater
# (ECO_REPEATER) in the band nearer to both, halfway between them.
set block_core [$block getCoreArea]
set tile_box [[$block findInst u_tile_0] getBBox]
set band_south [expr {([$block_core yMin] + [$tile_box yMin]) / 2}]
set band_north [expr {([$tile_box yMax] + [$block_core yMax]) / 2}]
set repeaters {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_SLEW_PS)} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 983 [format "Slew: %s %.1f ps has no driving cell." [get_full_name $pin] $slew]
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set span [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$span <= $::env(ECO_REPEATER_SPAN_UM)} {
    utl::warn FLW 984 [format "Slew: %s %.1f ps, driver %.1f um away, no repeater." [get_full_name $pin] $slew $span]
    continue
  }
  set y [expr {($y0 + $y1) / 2}]
  set band [expr {abs($y - $band_south) <= abs($y - $band_north) ? $band_south : $band_north}]
  lappend repeaters [list $pin [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $band] $slew $span]
}
utl::info FLW 985 "Slew: [llength $repeaters] pins over $::env(ECO_SLEW_PS) ps get a repeater."

if {![llength $chosen] && ![llength $repeaters]} {
  utl::info FLW 972 "Hold: no buffer to insert."
  write_db $::env(ECO_OUT)
  exit 0
}

# INSERTION
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set index 0
set touched {}
set new_insts {}
foreach entry $chosen {
  lassign $entry pin steps
  # At the pin itself: an SRAM's data pins lie on its west edge, far from
  # the macro's origin, where the buffers first went.
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
  set x [ord::dbu_to_microns $pin_x]
  set y [ord::dbu_to_microns $pin_y]
  # Each buffer goes between the pin and the one before it.
  for {set step 0} {$step < $steps} {incr step} {
    set net [get_nets -of_objects $pin]
    dict set touched [get_full_name $net] 1
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    # The new buffer is the pin's driver now, whatever name it was given.
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
      utl::error FLW 981 "Hold: no $buffer_cell drives [get_full_name $pin] after insertion."
    }
    lappend new_insts [$driver getInst]
    incr index
  }
  utl::info FLW 973 "Hold: $steps $buffer_cell before [get_full_name $pin]."
}
foreach entry $repeaters {
  lassign $entry pin x y slew span
  set net [get_nets -of_objects $pin]
  dict set touched [get_full_name $net] 1
  insert_buffer -buffer_cell $::env(ECO_REPEATER) -net $net -load_pins $pin -location [list $x $y] \
    -buffer_name slew_eco_$index -net_name slew_eco_net_$index
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(ECO_REPEATER)} {
    utl::error FLW 986 "Slew: no $::env(ECO_REPEATER) drives [get_full_name $pin] after insertion."
  }
  lappend new_insts [$driver getInst]
  incr index
  utl::info FLW 987 [format "Slew: %s before %s (%.1f ps, %.1f um from its driver) at %.1f, %.1f." \
    $::env(ECO_REPEATER) [get_full_name $pin] $slew $span $x $y]
}
utl::info FLW 982 "Hold: new buffers named [[lindex $new_insts 0] getName] to [[lindex $new_insts end] getName]."
set new_set {}
foreach inst $new_insts { dict set new_set $inst 1 }
set_placement_padding -instances [get_cells [lmap inst $new_insts { string map {\\ {}} [$inst getName] }]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The nets of the new buffers' neighbours: every cell in a buffer's row, or
# in the rows above and below, whose box comes within the distance of the
# buffer's box. The router stopped on scan inputs of registers beside the
# new buffers whose nets had kept their wires (DRT-1231).
set margin [ord::microns_to_dbu $::env(ECO_HOLD_NEIGHBOUR_UM)]
# Standard cells are one row high, so the boxes are kept by row, in the
# buffer's own row and the rows above and below it.
set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach row [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    dict lappend boxes $row [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![dict exists $boxes [$box yMin]]} continue
  foreach b [dict get $boxes [$box yMin]] {
    lassign $b x0 x1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # Supply and clock nets keep their wires.
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched [$net getName] 1
      }
      break
    }
  }
}
set named 0
# Names as the router prints them, with the database's escapes kept: split
# on blanks only, since a Tcl list would drop the backslashes.
foreach name [regexp -all -inline {\S+} $::env(ECO_HOLD_REROUTE_PINS)] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 979 "Hold: pin $name of ECO_HOLD_REROUTE_PINS not found." }
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set touched [$net getName] 1; incr named }
}
utl::info FLW 980 "Hold: $neighbours cells beside the new buffers, $named named pins; [dict size $touched] nets routed again."

# The nets that lost a load are routed again, and the new ones for the
# first time.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# With ECO_HOLD_REROUTE_ALL = 1 every signal and clock net loses its wires
# and the router starts afresh from the global routes, which the new nets'
# join: the remedy once an incremental run stopped on a pin without access.
if {[info exists ::env(ECO_HOLD_REROUTE_ALL)] && $::env(ECO_HOLD_REROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 988 "Hold: the wires of all $cleared routed nets removed, routed again from the global routes."
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's report lists each violation with its type.
set drc [open $::env(ECO_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {$violations} { utl::error FLW 975 "Hold: detailed route left $violations violations ($::env(ECO_DRC))." }
utl::info FLW 974 "Hold: $index buffers inserted and routed."
write_db $::env(ECO_OUT)
