# WEST PORTS
# Every port other than the taps leaves at the west end, beside the ring
# node, capture and recovery logic.
set west {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] in {FIXED FIRM}} continue
  if {[$port getSigType] in {POWER GROUND}} continue
  lappend west [$port getName]
}
set_io_pin_constraint -region left:* -pin_names $west
