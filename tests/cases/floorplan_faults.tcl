foreach name {FAULT_ODB FAULT_CONFIG FAULT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL faults: $name is not set"
    exit 1
  }
}
set good [file normalize $::env(FAULT_ODB)]
set config [file normalize $::env(FAULT_CONFIG)]
set out [file normalize $::env(FAULT_DIR)]
file mkdir $out

# One line a case: name, the target that must fail, database, flow configuration.
set cases [open $out/cases.tsv w]

proc fresh {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::good
  return $db
}

proc save {db name target} {
  odb::write_db $db $::out/$name.odb
  odb::dbDatabase_destroy $db
  puts $::cases "$name\t$target\t$::out/$name.odb\t$::config"
  puts "wrote $name, expected to fail $target"
}

proc block_of {db} {
  [$db getChip] getBlock
}

proc macros_of {block master_name} {
  set found [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    list [[$inst getBBox] xMin] $inst
  }]
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Rebuilds a pin with the same layer and size with its lower left corner at x y.
proc move_pin {block name x y} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

set db [fresh]
set level [[block_of $db] getName]
odb::dbDatabase_destroy $db

# CORE TAP ON THE SOUTH EDGE
set db [fresh]
set block [block_of $db]
set pin [[$block findBTerm {core_tap[0]}] getBBox]
move_pin $block {core_tap[0]} [$pin xMin] [[$block getDieArea] yMin]
save $db core_tap_south pin_sides

# SLVT IN BULK
# Every second logic cell takes its SLVT twin. The kit's SLVT LEF is read in where the flow left it out.
set db [fresh]
set block [block_of $db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  odb::read_lef $db $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base]} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [incr count] % 2 == 0} {
    $inst swapMaster $twin
  }
}
save $db slvt_in_bulk slvt_share

# MAX_ROUTING_LAYER ONE LAYER UP
set raised [expr {$level eq "dtf_tile" ? "M7" : "M8"}]
set file [open $out/routing_layer.mk w]
puts $file "include $config"
puts $file "export MAX_ROUTING_LAYER = $raised"
close $file
puts $cases "routing_layer\tmax_routing_layer\t$good\t$out/routing_layer.mk"
puts "wrote routing_layer, expected to fail max_routing_layer"

if {$level eq "dtf_tile"} {
  # TAP BITS SWAPPED
  set db [fresh]
  set block [block_of $db]
  set one [[$block findBTerm {core_tap[1]}] getBBox]
  set two [[$block findBTerm {core_tap[2]}] getBBox]
  move_pin $block {core_tap[1]} [$two xMin] [$two yMin]
  move_pin $block {core_tap[2]} [$one xMin] [$one yMin]
  save $db tap_bits_swapped bus_order

  # PLAIN FLOP
  set db [fresh]
  set block [block_of $db]
  set core [$block getCoreArea]
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] fault_plain_flop]
  $flop setLocation [$core xMin] [$core yMin]
  $flop setPlacementStatus PLACED
  save $db plain_flop scan_flops
}

if {$level eq "dtf_top"} {
  # TILE MIRRORED
  set db [fresh]
  set tile [lindex [macros_of [block_of $db] dtf_tile] 3]
  $tile setPlacementStatus PLACED
  $tile setOrient MX
  save $db tile_mirrored tile_orientation

  # WIDE CHANNEL
  # The east tile moves until its channel is half a micron over the limit.
  set db [fresh]
  set block [block_of $db]
  lassign [lrange [macros_of $block dtf_tile] end-1 end] west east
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  lassign [$east getLocation] x y
  $east setPlacementStatus PLACED
  $east setLocation [expr {$x + round(10.5 * [$block getDbUnitsPerMicron]) - $gap}] $y
  save $db channel_wide channels

  # SRAM PINS FACING THE TILES
  set db [fresh]
  set sram [lindex [macros_of [block_of $db] fakeram_256x64] 0]
  $sram setPlacementStatus PLACED
  $sram setOrient MY
  save $db sram_mirrored sram_pin_edge

  # CELL AGAINST AN SRAM
  set db [fresh]
  set block [block_of $db]
  set sram [[lindex [macros_of $block fakeram_256x64] 0] getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
  }
  $inst setLocation [expr {[$sram xMin] - [[$inst getMaster] getWidth]}] [$sram yMin]
  save $db cell_at_sram keepout

  # CORE TAP OVER THE WRONG TILE
  set db [fresh]
  set block [block_of $db]
  set tile [[lindex [macros_of $block dtf_tile] 1] getBBox]
  move_pin $block {core_tap[0]} [expr {([$tile xMin] + [$tile xMax]) / 2}] [[[$block findBTerm {core_tap[0]}] getBBox] yMin]
  save $db core_tap_wrong_tile tap_spans
}

close $cases
