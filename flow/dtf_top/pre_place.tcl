# CHANNEL REGISTERS
# The placer only minimises wire length, and a register between a tile and
# the far end of its net can sit anywhere along it. The control pipeline,
# stage 1 of the condition transport, the link registers and the ring
# position registers are held in their channels during global placement,
# at the height that the first placement gave them.
source $::env(TOP_FLOW)/anchors.tcl
set centres [channel_centres]
set row [[ord::get_db_block] findInst u_tile_0]
set low [[$row getBBox] yMin]
set high [expr {[[$row getBBox] yMax] - [ord::microns_to_dbu 2.0]}]
set count 0
foreach entry [anchored_registers] {
  lassign $entry inst channel
  lassign [$inst getLocation] x y
  set y [expr {min(max($y, $low), $high)}]
  set offset [ord::microns_to_dbu [expr {($count % 3) * 0.7 - 1.0}]]
  $inst setLocation [expr {int([lindex $centres $channel] + $offset)}] $y
  $inst setPlacementStatus FIRM
  incr count
}
utl::info FLW 940 "Held $count registers in their channels for global placement."
