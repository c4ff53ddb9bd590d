# PORT REGISTERS' CLOCK WINDOW ON THE ROUTED DATABASE
# post_cts.tcl balances each zone's branch of the register tree on placement
# parasitics. Once routed and extracted, a zone can arrive later or earlier
# than that, and a register on a port path then leaves the window around the
# port registers' mean clock arrival that the port budgets rest on: 5% of the
# period or 30 ps, whichever is larger (the clock check of the sign-off, one
# corner at a time). Here a clock buffer on such a register's path takes the
# next faster (late register) or slower (early register) threshold voltage of
# the same cell, in place, so no wire changes. The buffers nearest the
# register come first, so that the fewest other registers move.
#
# One corner a session (ECO_CORNER), since a pin's arrival is not kept apart
# by corner when several are loaded. A session first reads the corner's
# worst setup and hold slack of the routed database without the swaps
# listed so far (ECO_CLOCK_SWAPS), then makes them, and stops with an error if
# either slack fell under the lower of its own baseline and the target
# (ECO_SETUP_PS, ECO_HOLD_PS). With ECO_CLOCK_FIX=1 it then takes, while a
# port register lies more than the window less ECO_CLOCK_MARGIN_PS from the
# mean, the next buffer on that register's clock path, and keeps the swap only
# where the worst excess over that bound falls and both slacks stay above the
# same floors; a swap that fails is undone and not tried again. With
# ECO_CLOCK_FIX=0 the session checks only, and a register outside the window
# itself is an error. The swaps are made on the unextracted database by
# eco_apply.tcl, since extraction rewrites the wires that it reads.
#
# Port registers are those on a timed path from an input with an input delay
# or to an output with an output delay, in the mode of ECO_SDC; the arrival
# at a register is the mean of its early and late clock arrival.
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env(ECO_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_RC)

# EXTRACTION, once for all sessions
if {![file exists $::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
read_spef -corner $corner $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

set margin $::env(ECO_CLOCK_MARGIN_PS)
set max_swaps $::env(ECO_CLOCK_MAX_SWAPS)

proc slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

# PORT REGISTERS
# Each register's clock pin and its clock, and each clock's window.
set registers {}
foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
  foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port_clock [get_property $path_end [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$port_clock eq "" || $port_clock eq "NULL"} continue
    set pin [get_property $path_end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [[sta::sta_to_db_inst $cell] getMaster] eq "NULL"} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pins] != 1} {
      utl::error FLW 990 "Port register [get_full_name $cell] has [llength $clock_pins] clock pins."
    }
    dict set registers [get_full_name $cell] $clock_pins
  }
}
if {[dict size $registers] == 0} { utl::error FLW 991 "No port registers in $::env(ECO_SDC)." }
set windows {}
foreach clock [all_clocks] {
  set period [expr {[get_property $clock period]}]
  dict set windows [get_property $clock name] \
    [expr {max($::env(ECO_CLOCK_WINDOW_PCT) / 100.0 * $period, $::env(ECO_CLOCK_WINDOW_MIN_PS))}]
}

# Arrival of each register, each clock's mean, and the register furthest
# over its bound (the window less the margin): {excess name deviation}
proc window_state {} {
  set by_clock {}
  dict for {name pin} $::registers {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { utl::error FLW 992 "[get_full_name $pin] has [llength $clocks] clocks." }
    dict lappend by_clock [get_property [lindex $clocks 0] name] [list $name $arrival]
  }
  set worst [list -1e9 "" 0.0]
  set report {}
  dict for {clock list} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $list {lindex $entry 1}]] / [llength $list]}]
    set bound [expr {[dict get $::windows $clock] - $::margin}]
    set clock_worst [list -1e9 "" 0.0]
    foreach entry $list {
      lassign $entry name arrival
      set deviation [expr {$arrival - $mean}]
      set excess [expr {abs($deviation) - $bound}]
      if {$excess > [lindex $clock_worst 0]} { set clock_worst [list $excess $name $deviation] }
    }
    lappend report [format "%s %d registers, mean %.1f ps, window %.1f ps, furthest %s at %+.1f ps" \
      $clock [llength $list] $mean [dict get $::windows $clock] [lindex $clock_worst 1] [lindex $clock_worst 2]]
    if {[lindex $clock_worst 0] > [lindex $worst 0]} { set worst $clock_worst }
  }
  set ::window_report $report
  return $worst
}

# Next flavor of a master in the given direction, or ""
proc twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "" }
  if {[[ord::get_db] findMaster $base[lindex $order $index]] eq "NULL"} { return "" }
  return $base[lindex $order $index]
}

# Buffers and inverters on a clock pin's path, nearest first
proc clock_path {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach it [$inst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend inputs $it }
    }
    if {[llength $inputs] != 1} break
    lappend cells [$inst getName]
    set iterm [lindex $inputs 0]
  }
  return $cells
}

# BASELINE, then the swaps listed so far
set swaps {}
if {[file exists $::env(ECO_CLOCK_SWAPS)]} {
  set list [open $::env(ECO_CLOCK_SWAPS)]
  while {[gets $list line] >= 0} {
    lassign $line name master
    dict set swaps $name $master
  }
  close $list
}
lassign [slacks] base_setup base_hold
set setup_floor [expr {min($base_setup, $::env(ECO_SETUP_PS))}]
set hold_floor [expr {min($base_hold, $::env(ECO_HOLD_PS))}]
set base_worst [window_state]
utl::info FLW 993 [format "%s without clock swaps: setup %.1f ps, hold %.1f ps; %s." $corner $base_setup $base_hold [join $::window_report "; "]]
dict for {name master} $swaps {
  if {[$block findInst $name] eq "NULL"} { utl::error FLW 994 "Cannot swap $name to $master." }
  replace_cell $name $master
}
lassign [slacks] setup hold
set worst [window_state]
utl::info FLW 995 [format "%s with %d clock swaps: setup %.1f ps, hold %.1f ps; %s." $corner [dict size $swaps] $setup $hold [join $::window_report "; "]]
if {$setup < $setup_floor || $hold < $hold_floor} {
  utl::error FLW 996 [format "%s: the clock swaps leave setup %.1f ps (floor %.1f) and hold %.1f ps (floor %.1f)." \
    $corner $setup $setup_floor $hold $hold_floor]
}

# ROUNDS
set rejected {}
while {$::env(ECO_CLOCK_FIX) && [lindex $worst 0] > 0.0 && [dict size $swaps] < $max_swaps} {
  lassign $worst excess name deviation
  set direction [expr {$deviation > 0 ? "faster" : "slower"}]
  set done 0
  foreach cell [clock_path [dict get $registers $name]] {
    if {[dict exists $swaps $cell] || [dict exists $rejected $cell/$direction]} continue
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    set next [twin $master $direction]
    if {$next eq ""} continue
    replace_cell $cell $next
    lassign [slacks] new_setup new_hold
    set new_worst [window_state]
    if {[lindex $new_worst 0] < $excess - 0.5 && $new_setup >= $setup_floor && $new_hold >= $hold_floor} {
      dict set swaps $cell $next
      utl::info FLW 997 [format "%s: %s to %s for %s (%+.1f ps): furthest now %s at %+.1f ps, setup %.1f ps, hold %.1f ps." \
        $corner $cell $next $name $deviation [lindex $new_worst 1] [lindex $new_worst 2] $new_setup $new_hold]
      set worst $new_worst
      set done 1
      break
    }
    replace_cell $cell $master
    dict set rejected $cell/$direction 1
    utl::info FLW 998 [format "%s: %s to %s kept back: furthest %+.1f ps over the bound, setup %.1f ps, hold %.1f ps." \
      $corner $cell $next [lindex $new_worst 0] $new_setup $new_hold]
  }
  if {!$done} break
}

lassign [slacks] setup hold
set worst [window_state]
utl::info FLW 999 [format "%s with %d clock swaps: setup %.1f ps, hold %.1f ps; %s." $corner [dict size $swaps] $setup $hold [join $::window_report "; "]]
if {[lindex $worst 0] > $margin} {
  utl::error FLW 989 [format "%s: %s is %+.1f ps from its clock's mean, outside the window." $corner [lindex $worst 1] [lindex $worst 2]]
}
if {[lindex $worst 0] > 0.0} {
  utl::warn FLW 988 [format "%s: %s is %+.1f ps from its clock's mean, inside the window but within %.1f ps of its edge." \
    $corner [lindex $worst 1] [lindex $worst 2] $margin]
}

set list [open $::env(ECO_CLOCK_SWAPS) w]
dict for {name master} $swaps { puts $list [list $name $master] }
close $list
