set failures {}

foreach lib $env(CHECK_LIBS) { read_liberty $lib }
read_db $env(CHECK_ODB)
set block [ord::get_db_block]

# SUPPLIES
# Buffers added since the grid was built join their supplies by the stored rules. What is still open after that has no rule.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { lappend failures "$floating supply pins on no net" }
# Before detailed placement the cells sit off their rows, so the grid is then checked without them.
set grid_options {}
if {[info exists env(CHECK_UNLEGALIZED)] && $env(CHECK_UNLEGALIZED)} { set grid_options -floorplanning }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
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
# One SDC a session, since OpenSTA can't drop a mode's constraints. Every object query in it must find something.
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

# ENDPOINTS
source $env(PLATFORM_RC)
estimate_parasitics -placement

# OpenSTA passes no edge through a clock gate whose ENA or SE is held at 1 (reset held in tiles_off, scan_en in shift),
# so every register behind it reads as unclocked. check_setup is then left to the functional mode, which times the same
# endpoints, and to sign-off's early run, which times the gated registers in every mode.
set held 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {"1" in [list [sta::pin_sim_logic_value [get_pins $name/ENA]] [sta::pin_sim_logic_value [get_pins $name/SE]]]} {
    incr held
  }
}
if {$held} {
  puts "NOTE: $held clock gates held open in $env(CHECK_SDC), check_setup left to the functional mode"
} elseif {![check_setup -verbose]} {
  lappend failures "$env(CHECK_SDC): check_setup reports unconstrained or unclocked paths"
}

# VERDICT
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: [file tail $env(CHECK_ODB)] with $env(CHECK_SDC)"
