# fab_clk enters at the west end and runs in the north band to a split
# point in channel 3, near the middle of the strip. From there two balanced
# binary trees fan out over the eight tile positions: one in the north band
# to the tiles' clock gates, one in the south band to a root for the
# registers of each stretch of the strip, under which the tree builder makes
# a local tree. The register tree starts with a common delay that
# post_cts.tcl sets so that the top's registers see the clock when the
# tiles' registers do, behind the insertion delay of the tile's view. Paths
# between the top's registers then share the trunk and that delay, and the
# tiles' clock pins have equal paths at every corner.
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

# A stretch with more registers than one local tree keeps within its skew,
# or wider than a leaf can span within the clock slew limit, is halved
# across its longer side until each part has at most 160 registers within
# 60 um. A leaf of 100 um (channel 7 to the east end) gave 67 ps at TT.
proc split_zone {name entries} {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 || ([llength $entries] <= 160 && max($width, $height) <= 60.0)} {
    return [list $name $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [split_zone ${name}_0 [lrange $sorted 0 [expr {$half - 1}]]] [split_zone ${name}_1 [lrange $sorted $half end]]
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
proc zone_root {name input_net entries} {
  lassign [centroid $entries] x y
  set root [new_buffer BUFx4_ASAP7_75t_R $name $input_net $x $y]
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect [output_net $root]
  }
  return $root
}

# REPEATED WIRES
# A wire has two legs, up or down and along the band, in the given order,
# with evenly spaced BUFx16f where it is longer than the repeater pitch.
# The last net reaches the far end.
set ::repeater_pitch 100.0
proc run_wire {name net x0 y0 x1 y1 {order rise_first}} {
  set rise [expr {abs($y1 - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$rise + $run}]
  set count [expr {int(ceil($length / $::repeater_pitch)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    set first [expr {$order eq "rise_first" ? $rise : $run}]
    set step_x [expr {$x1 > $x0 ? 1 : -1}]
    set step_y [expr {$y1 > $y0 ? 1 : -1}]
    if {$order eq "rise_first"} {
      set x [expr {$along <= $rise ? $x0 : $x0 + $step_x * ($along - $rise)}]
      set y [expr {$along <= $rise ? $y0 + $step_y * $along : $y1}]
    } else {
      set x [expr {$along <= $run ? $x0 + $step_x * $along : $x1}]
      set y [expr {$along <= $run ? $y0 : $y0 + $step_y * ($along - $run)}]
    }
    set net [output_net [new_buffer BUFx16f_ASAP7_75t_R ${name}_repeater_$i $net $x $y]]
  }
  return $net
}

# BINARY TREE
# Leaves are {x y name}, sorted by x. Each inner node is a buffer in the
# band, midway over its leaves, so that equally spaced leaves see equal
# paths. A leaf's wire runs along the band and then to the leaf itself,
# repeated like the rest, so that no clock wire is left long and slow.
# Returns the net that reaches each leaf.
proc build_tree {name net from_x y leaves} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] leaf_x leaf_y leaf
    return [dict create $leaf [run_wire $name $net $from_x $y $leaf_x $leaf_y run_first]]
  }
  set xs [lmap leaf $leaves { lindex $leaf 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set node [new_buffer BUFx16f_ASAP7_75t_R $name [run_wire $name $net $from_x $y $x $y] $x $y]
  set half [expr {([llength $leaves] + 1) / 2}]
  set reached [build_tree ${name}_0 [output_net $node] $x $y [lrange $leaves 0 [expr {$half - 1}]]]
  return [dict merge $reached [build_tree ${name}_1 [output_net $node] $x $y [lrange $leaves $half end]]]
}

set core [$block getCoreArea]
set tile_box [[lindex $tiles 0] getBBox]
set north_y [expr {([to_microns [$tile_box yMax]] + [to_microns [$core yMax]]) / 2}]
set south_y [expr {([to_microns [$core yMin]] + [to_microns [$tile_box yMin]]) / 2}]
set clk_nets [list [[$block findBTerm ring_clk] getNet]]

# TRUNK
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set port_y [to_microns [expr {([$fab_pin yMin] + [$fab_pin yMax]) / 2}]]
set head [new_buffer BUFx16f_ASAP7_75t_R clock_trunk_head $fab_net 2.0 $port_y]
set split_x [expr {([to_microns [[[lindex $tiles 2] getBBox] xMax]] + [to_microns [[[lindex $tiles 3] getBBox] xMin]]) / 2}]
set trunk_net [run_wire clock_trunk [output_net $head] 2.0 $port_y $split_x $north_y]
set split [new_buffer BUFx16f_ASAP7_75t_R clock_split $trunk_net $split_x $north_y]
set split_net [output_net $split]

# TILE TREE
# Leaves at the tiles' clock gates, which the placer put beside the tiles'
# clock pins, one tile pitch apart
set tile_leaves {}
for {set t 0} {$t < 8} {incr t} {
  set gate_box [[[dict get $gates $t] getInst] getBBox]
  lappend tile_leaves [list [to_microns [$gate_box xMin]] [to_microns [$gate_box yMax]] $t]
}
set tile_nets [build_tree clock_tile_tree $split_net $split_x $north_y $tile_leaves]

for {set t 0} {$t < 8} {incr t} {
  lassign [lindex $tile_leaves $t] leaf_x leaf_y

  # Tile clock gate
  set gate_pin [dict get $gates $t]
  set gate_driver [new_buffer BUFx4_ASAP7_75t_R clock_gate_feed_$t [dict get $tile_nets $t] $leaf_x $leaf_y]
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
}

# REGISTER TREE
# The register root stands in channel 3 at the south band, and the common
# delay goes in ahead of it after the tree is built.
set register_root [new_buffer BUFx16f_ASAP7_75t_R clock_register_root \
  [run_wire clock_register_drop $split_net $split_x $north_y $split_x $south_y] $split_x $south_y]
set register_leaves {}
set zones {}
foreach zone [dict keys $sinks] {
  foreach {part entries} [split_zone $zone [dict get $sinks $zone]] {
    dict set zones $part $entries
    lassign [centroid $entries] x y
    lappend register_leaves [list $x $y $part]
  }
}
set register_leaves [lsort -real -index 0 $register_leaves]
set register_nets [build_tree clock_register_tree [output_net $register_root] $split_x $south_y $register_leaves]
dict for {zone leaf_net} $register_nets {
  set root [zone_root clock_zone_$zone $leaf_net [dict get $zones $zone]]
  lappend clk_nets [output_net $root]
}

utl::info FLW 920 "Clock trees: [dict size $tile_nets] tile leaves, [llength $register_leaves] register zones, [llength $clk_nets] nets for the tree builder."

# The tree builder makes only the local trees under the zone roots, and
# ring_clk's tree at the ring node.
# Leaf clusters of at most 40 um keep a leaf's clock slew within the 60 ps
# at the typical corner.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets \
  -clk_nets [lmap net $clk_nets { $net getName }]]
