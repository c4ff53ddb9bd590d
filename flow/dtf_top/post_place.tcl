# The channel registers go back to the legaliser.
source $::env(TOP_FLOW)/anchors.tcl
foreach entry [anchored_registers] {
  [lindex $entry 0] setPlacementStatus PLACED
}
