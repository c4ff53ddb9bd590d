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
utl::info FLW 970 [format "Hold: %d endpoints under %s ps, worst %.1f ps." [dict size $endpoints] $hold_target $worst]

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
if {![llength $chosen]} {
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
foreach entry $chosen {
  lassign $entry pin steps
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]]}]
  set y [expr {[ord::dbu_to_microns [$box yMin]]}]
  # Each buffer goes between the pin and the one before it.
  for {set step 0} {$step < $steps} {incr step} {
    set net [get_nets -of_objects $pin]
    dict set touched [get_full_name $net] 1
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    incr index
  }
  utl::info FLW 973 "Hold: $steps $buffer_cell before [get_full_name $pin]."
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The nets that lost a load are routed again, and the new ones for the
# first time.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
