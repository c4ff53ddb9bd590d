# RELEASED PIN PLACES
# Every pin that the floorplan left unplaced goes where release 1.0's top
# has it, so the new top keeps the released abstract. A pin that the list
# lacks stops the flow rather than being placed anew.
set block [ord::get_db_block]
set released [open [file join [file dirname [info script]] pins_released.tcl]]
set placed 0
while {[gets $released line] >= 0} {
  if {![regexp {^place_pin -pin_name (\S+) } $line -> name]} continue
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 1201 "Released pin $name is not a port of this top." }
  if {[$port getFirstPinPlacementStatus] ne "NONE"} continue
  eval $line
  incr placed
}
close $released

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} { utl::error FLW 1202 "Pins not in the released list: [lrange $unplaced 0 9]" }
utl::info FLW 1203 "$placed pins placed where release 1.0's top has them."
