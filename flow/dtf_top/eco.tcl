# TIMING ECO ON THE ROUTED DATABASE
# Cells on paths that miss take another threshold voltage of the same cell:
# a faster one on setup and slew misses, a slower one on hold misses where
# setup has room. The flavors share footprint and pins, so the wires stay as
# they are. Each session makes one round (ECO_PHASE) on top of the swaps
# listed so far, because the timer crashed when it expanded paths again
# after swaps in the same session. Extraction rewrites the wires it reads,
# so eco_apply.tcl makes the listed swaps on the unextracted database.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# EARLIER ROUNDS
set swaps {}
if {[file exists $::env(ECO_SWAPS)]} {
  set list [open $::env(ECO_SWAPS)]
  while {[gets $list line] >= 0} {
    lassign $line name master
    dict set swaps $name $master
  }
  close $list
}
dict for {name master} $swaps {
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} { utl::error FLW 966 "Cannot swap $name to $master." }
  $inst swapMaster $twin
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_RC)

# EXTRACTION
if {![file exists $::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
set_propagated_clock [all_clocks]

# Next flavor of a master in the given direction, or NULL
proc twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} { return NULL }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return NULL }
  [ord::get_db] findMaster $base[lindex $order $index]
}

# Clock cells keep their flavor, so that clock arrivals stay as built, and
# port buffers keep theirs but on hold, where a slower one costs no drive
# that the port limits count.
proc swappable {inst {ports 0}} {
  if {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} { return 0 }
  if {!$ports && [regexp {^(input|output)\d} [$inst getName]]} { return 0 }
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Swaps are listed here and made by the next session.
proc swap {cell direction {ports 0}} {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $::this_round $name] || ![swappable $inst $ports]} { return 0 }
  set next [twin [[$inst getMaster] getName] $direction]
  if {$next eq "NULL"} { return 0 }
  dict set ::swaps $name [$next getName]
  dict set ::this_round $name 1
  return 1
}

# Cells that drive the data pins of a path
proc path_drivers {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$cell ne ""} { dict set found $cell 1 }
  }
  dict keys $found
}

proc worst {side corner} {
  set slacks [lmap path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    get_property $path_end slack
  }]
  tcl::mathfunc::min 1e9 {*}$slacks
}

# The tile's view gives its data inputs a max_transition (sdc/dtf_tile/views.sdc),
# up to which its setup values hold; those pins take that limit, less
# ECO_TILE_SLEW_MARGIN_PS for the rounds, in place of the design's.
set ::tile_slew_limit ""
foreach lib $::env(ECO_SLOW_LIBS) {
  if {![string match *dtf_tile_slow.lib $lib]} continue
  set file [open $lib]
  if {[regexp {max_transition : ([0-9.]+);} [read $file] -> limit]} { set ::tile_slew_limit $limit }
  close $file
}
set ::tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dtf_tile" *] -filter "direction == input"] {
  dict set ::tile_pins [get_full_name $pin] 1
}

proc pins_over {target {tile_margin 0}} {
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set limit $target
    if {$::tile_slew_limit ne "" && [dict exists $::tile_pins [get_full_name $pin]]} {
      set limit [expr {min($target, $::tile_slew_limit - $tile_margin)}]
    }
    if {$slew > $limit} { lappend over [list $pin $slew] }
  }
  return $over
}

set setup_target $::env(ECO_SETUP_PS)
set hold_target $::env(ECO_HOLD_PS)
set slew_target $::env(ECO_SLEW_PS)
set listed [dict size $swaps]
set ::this_round {}
utl::info FLW 960 [format "%s with %d swaps: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow." \
  $::env(ECO_PHASE) $listed [worst max slow] [worst min fast] [worst min slow]]

switch $::env(ECO_PHASE) {
  tiles {
    # The routed tile tree runs late against the register tree at the fast
    # corner, where wires weigh more, so tap inputs miss hold. Its cells
    # after the split, the tiles' clock gates and their feeds and drivers,
    # then take the next faster flavor, once.
    set taps [get_pins -quiet {u_tile_*/core_tap* u_tile_*/uncore_tap*}]
    set ends [find_timing_paths -path_delay min -corner fast -to $taps -group_path_count 1]
    set tap_hold [tcl::mathfunc::min 1e9 {*}[lmap path_end $ends { get_property $path_end slack }]]
    if {$tap_hold < 0.0} {
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(clock_tile_tree|clock_gate_feed_|clock_tile_driver_)|u_clock_gate\.u_icg$} $name]} continue
        set next [twin [[$inst getMaster] getName] faster]
        if {$next eq "NULL"} continue
        dict set swaps $name [$next getName]
        dict set ::this_round $name 1
      }
    }
    utl::info FLW 968 [format "Tiles: tap inputs' hold %.1f ps at fast, %d clock cells faster." $tap_hold [dict size $::this_round]]
  }
  clocks {
    # A leaf buffer whose registers see more clock slew than the target at
    # the slow corner takes the next faster flavor. The limit holds at the
    # typical corner, where the leaves' wires keep the slew within 7% of
    # the slow corner's.
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
      }
    }
    foreach inst [dict keys $drivers] {
      set next [twin [[$inst getMaster] getName] faster]
      if {$next eq "NULL"} continue
      dict set swaps [$inst getName] [$next getName]
      dict set ::this_round [$inst getName] 1
    }
    utl::info FLW 969 "Clocks: [dict size $drivers] leaf drivers over $::env(ECO_CLOCK_SLEW_PS) ps, [dict size $::this_round] faster."
  }
  setup {
    # Each driver on a path under the target one step faster
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 2000 -endpoint_path_count 1]
    set drivers {}
    foreach path_end $ends {
      foreach cell [path_drivers $path_end] { dict set drivers $cell 1 }
    }
    foreach cell [dict keys $drivers] { swap $cell faster }
    utl::info FLW 961 "Setup: [llength $ends] endpoints under $setup_target ps, [dict size $::this_round] cells faster."
  }
  hold {
    # A driver on a hold miss one step slower where setup keeps 30 ps
    # over its target. A search frees the paths of the one before, so each
    # corner's drivers are taken before the next.
    set count 0
    set drivers {}
    foreach corner {fast slow} {
      set ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1]
      incr count [llength $ends]
      foreach path_end $ends {
        foreach cell [path_drivers $path_end] { dict set drivers $cell 1 }
      }
    }
    foreach cell [dict keys $drivers] {
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      if {$output eq "" || [get_property $output slack_max] < $setup_target + 30.0} continue
      swap $cell slower 1
    }
    utl::info FLW 962 "Hold: $count endpoints under $hold_target ps, [dict size $::this_round] cells slower."
  }
  slew {
    # Drivers of pins over the target one step faster
    set over [pins_over $slew_target $::env(ECO_TILE_SLEW_MARGIN_PS)]
    set drivers {}
    foreach entry $over {
      set net [get_nets -of_objects [lindex $entry 0]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_cells -of_objects $driver] 1
      }
    }
    foreach cell [dict keys $drivers] { swap $cell faster }
    utl::info FLW 963 "Slew: [llength $over] pins over $slew_target ps, [dict size $::this_round] drivers faster."
  }
  report {
    set left [pins_over $::env(ECO_SLEW_LIMIT_PS)]
    foreach entry [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
      utl::warn FLW 964 "Still over the slew limit: [get_full_name [lindex $entry 0]] [format %.1f [lindex $entry 1]] ps."
    }
    utl::info FLW 965 "$listed cells swapped, [llength $left] pins over $::env(ECO_SLEW_LIMIT_PS) ps or their tile limit of $::tile_slew_limit ps."
  }
  default { utl::error FLW 967 "Unknown ECO phase $::env(ECO_PHASE)." }
}

# SWAP LIST
set list [open $::env(ECO_SWAPS) w]
dict for {name master} $swaps { puts $list [list $name $master] }
close $list
