# fab_clk enters at the west end and runs east along a spine of buffers in
# the north band. The spine stops once at the west region and once at each
# tile position. Each stop drives the tile's clock gate and a root for the
# registers of that stretch of the strip, under which the tree builder
# makes a local tree. post_cts.tcl then delays each branch so that every
# register, and every tile's registers behind its view's insertion delay,
# see the clock at one time.
set block [ord::get_db_block]
set db [ord::get_db]

proc to_microns {dbu} { ord::dbu_to_microns $dbu }

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} { [$inst findITerm Y] getNet }

# STRIP GEOMETRY
set tiles {}
for {set t 0} {$t < 8} {incr t} { lappend tiles [$block findInst u_tile_$t] }
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_east [expr {max($sram_east, [to_microns [[$inst getBBox] xMax]])}]
  }
}
set ::zone_west [list $sram_east]
for {set t 1} {$t < 8} {incr t} {
  lappend ::zone_west [to_microns [[[lindex $tiles [expr {$t - 1}]] getBBox] xMax]]
}
set die [$block getDieArea]
set spine_y [expr {([to_microns [[[lindex $tiles 0] getBBox] yMax]] + [to_microns [$die yMax]]) / 2}]

proc zone_of {x} {
  set zone west
  for {set t 0} {$t < 8} {incr t} {
    if {$x >= [lindex $::zone_west $t]} { set zone $t }
  }
  return $zone
}

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers. They join a register leaf after the tree.
set fab_net [[$block findBTerm fab_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  [$inst findITerm clk] disconnect
}

# SINKS BY ZONE
set sinks [dict create]
foreach iterm [$fab_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match *u_clock_gate.u_icg [$inst getName]]} {
    regexp {gen_position\\?\[(\d+)\\?\]} [$inst getName] -> t
    dict set gates $t $iterm
  } else {
    dict lappend sinks [zone_of $x] [list $iterm $x $y]
  }
}

proc centroid {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set n [llength $entries]
  return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

# Each zone's registers move to the output of the zone's root buffer.
proc zone_root {name spine_net entries} {
  lassign [centroid $entries] x y
  set root [new_buffer BUFx4_ASAP7_75t_R $name $spine_net $x $y]
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect [output_net $root]
  }
  return $root
}

# SPINE
# Each stop drives only the next stop and its own tap buffer beside it, so
# the spine's wire is not loaded by the branches.
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set port_y [to_microns [expr {([$fab_pin yMin] + [$fab_pin yMax]) / 2}]]
set head [new_buffer BUFx16f_ASAP7_75t_R clock_spine_head $fab_net 2.0 $port_y]
set spine_net [output_net $head]
set clk_nets [list [[$block findBTerm ring_clk] getNet]]

set west_tap [new_buffer BUFx8_ASAP7_75t_R clock_tap_west $spine_net 4.0 $port_y]
set west_root [zone_root clock_zone_west [output_net $west_tap] [dict get $sinks west]]
lappend clk_nets [output_net $west_root]

for {set t 0} {$t < 8} {incr t} {
  set tile_x [to_microns [[[lindex $tiles $t] getBBox] xMin]]
  set stop_x [expr {([lindex $::zone_west $t] + $tile_x) / 2}]
  set stop [new_buffer BUFx16f_ASAP7_75t_R clock_spine_$t $spine_net $stop_x $spine_y]
  set spine_net [output_net $stop]
  set tap [new_buffer BUFx8_ASAP7_75t_R clock_tap_$t $spine_net [expr {$stop_x + 1.0}] $spine_y]
  set tap_net [output_net $tap]

  # Tile clock gate
  set gate_pin [dict get $gates $t]
  set gate_box [[$gate_pin getInst] getBBox]
  set gate_driver [new_buffer BUFx4_ASAP7_75t_R clock_gate_feed_$t $tap_net \
    [to_microns [$gate_box xMin]] [to_microns [$gate_box yMax]]]
  $gate_pin disconnect
  $gate_pin connect [output_net $gate_driver]

  # The tile's clock pin is beyond the clock gate's drive, so a buffer at
  # the pin drives it.
  set tile_pin [[lindex $tiles $t] findITerm fab_clk]
  lassign [$tile_pin getAvgXY] found pin_x pin_y
  set tile_driver [new_buffer BUFx16f_ASAP7_75t_R clock_tile_driver_$t [$tile_pin getNet] \
    [expr {[to_microns $pin_x] - 3.0}] [to_microns $pin_y]]
  $tile_pin disconnect
  $tile_pin connect [output_net $tile_driver]

  if {[dict exists $sinks $t]} {
    set root [zone_root clock_zone_$t $tap_net [dict get $sinks $t]]
    lappend clk_nets [output_net $root]
  }
}

utl::info FLW 920 "Clock spine: 8 stops, [llength $clk_nets] nets for the tree builder."

# The tree builder makes only the local trees under the zone roots, and
# ring_clk's tree at the ring node.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [lmap net $clk_nets { $net getName }]]
