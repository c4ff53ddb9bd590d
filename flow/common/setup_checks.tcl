# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
# One SDC a session, since OpenSTA can't drop a mode's constraints.
set failures {}

foreach lib $env(CHECK_LIBS) { read_liberty $lib }
read_db $env(CHECK_ODB)
set block [ord::get_db_block]

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { lappend failures "$floating supply pins on no net" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "grid of [$net getName]: $message"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# CONSTRAINTS
# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
set ::unmatched {}
read_sdc $env(CHECK_SDC)
foreach query $::unmatched { lappend failures "$env(CHECK_SDC): $query matches nothing" }

source $env(PLATFORM_RC)
estimate_parasitics -placement
if {![check_setup -verbose]} { lappend failures "$env(CHECK_SDC): check_setup reports unconstrained or unclocked paths" }

# VERDICT
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: [file tail $env(CHECK_ODB)] with $env(CHECK_SDC)"
