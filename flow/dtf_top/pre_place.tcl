# CHANNEL REGISTERS
# The placer only minimises wire length, and a register between a tile and
# the far end of its net can sit anywhere along it. The control pipeline,
# stage 1 of the condition transport, the link registers and the ring
# position registers are held in their channels during global placement,
# at the height that the first placement gave them.
#
# An isolation stage drives the clamps on both edges of its tile, so it is
# held in the north band over the tile's middle, about 55 um from either. A
# scan output's gate and kept port buffer are held beside their port, since
# the kept BUFx2 cannot be resized and the placer left it 350 um away.
source $::env(TOP_FLOW)/anchors.tcl
set block [ord::get_db_block]
set centres [channel_centres]
set row [$block findInst u_tile_0]
set low [[$row getBBox] yMin]
set high [expr {[[$row getBBox] yMax] - [ord::microns_to_dbu 2.0]}]
set band_y [expr {([[$row getBBox] yMax] + [[$block getCoreArea] yMax]) / 2}]
set count 0
foreach entry [anchored_registers] {
  lassign $entry inst channel
  lassign [$inst getLocation] x y
  set offset [ord::microns_to_dbu [expr {($count % 3) * 0.7 - 1.0}]]
  if {![string is integer $channel]} {
    set pin [[lindex [[$block findBTerm $channel] getBPins] 0] getBBox]
    $inst setLocation [expr {[$pin xMax] + [ord::microns_to_dbu 2.0] + $offset}] [$pin yMin]
  } elseif {$channel < 0} {
    set box [[$block findInst u_tile_[expr {-$channel - 1}]] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] $band_y
  } else {
    set y [expr {min(max($y, $low), $high)}]
    $inst setLocation [expr {int([lindex $centres $channel] + $offset)}] $y
  }
  $inst setPlacementStatus FIRM
  incr count
}
utl::info FLW 940 "Held $count registers in their channels for global placement."
