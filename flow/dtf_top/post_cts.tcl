set block [ord::get_db_block]

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc arrival {iterm} { get_property [sta_pin $iterm] arrival_max_rise }

# Clock sinks below a net, through the buffers of the tree
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[sinks_below [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

# Puts a delay buffer between the input pin and its net. Its
# output stays on the same spot, and the legaliser spreads a chain.
proc insert_delay {iterm count {cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set name "clock_delay_[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# TILE INSERTION DELAY
# A view written from the routed tile counts the tile's own tree into its
# arcs, and its registers then see the clock later than the clock pin by
# the insertion delay that the view states (max_clock_tree_path, rise). A
# view written before the tree has clock-to-output arcs shorter than that
# delay and times its registers at the pin, so the pin is balanced as a
# register.
set view [open $::env(TILE_VIEWS)/dtf_tile_slow.lib]
set text [read $view]
close $view
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tree_delay
set clock_to_output [tcl::mathfunc::min {*}[lmap {match first} \
  [regexp -all -inline {timing_type : rising_edge;.*?values\("([0-9.]+)[,"]} $text] { set first }]]
set tile_insertion [expr {$clock_to_output > $tree_delay ? $tree_delay : 0.0}]
utl::info FLW 930 "Tile view: tree $tree_delay ps, shortest clock to output $clock_to_output ps, balanced at $tile_insertion ps."

# FAR LEAVES
# A register far from the rest of its zone (the isolation stages held in
# the north band over each tile's middle) hung 55 to 74 um of wire from its
# leaf buffer, and isolate_q[2] read 77.9 ps of clock slew at TT against
# 60 ps. A register more than 52 um of wire from its leaf driver (beyond
# the leaves that passed) gets a BUFx4 halfway along the leaf's path, up or
# down first and then along the row, so that each half is short.
set far_leaf_um 52.0
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set rise [expr {abs($y - $driver_y)}]
    set run [expr {abs($x - $driver_x)}]
    set length [ord::dbu_to_microns [expr {$rise + $run}]]
    if {$length <= $far_leaf_um} continue
    set half [expr {($rise + $run) / 2}]
    if {$half <= $rise} {
      set mid_x $driver_x
      set mid_y [expr {$driver_y + ($y > $driver_y ? $half : -$half)}]
    } else {
      set mid_x [expr {$driver_x + ($x > $driver_x ? 1 : -1) * ($half - $rise)}]
      set mid_y $y
    }
    set name "clock_far_leaf_[incr far_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation [expr {int($mid_x)}] [expr {int($mid_y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 937 [format "Far leaf: %s %.1f um from %s, BUFx4 halfway." \
      [$inst getName] $length [[$driver getInst] getName]]
  }
}
if {$far_count} { detailed_placement }

# BRANCHES
# A branch is the input pin of a zone root or a clock gate feed, and what
# it clocks. A tile counts with its clock pin and the insertion delay.
set_propagated_clock [all_clocks]
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_zone_} $name]} {
    lappend branches [list [$inst findITerm A] [sinks_below [[$inst findITerm Y] getNet]] 0.0]
  } elseif {[regexp {^clock_gate_feed_(\d+)$} $name -> t]} {
    set tile_pin [[$block findInst u_tile_$t] findITerm fab_clk]
    lappend branches [list [$inst findITerm A] [list $tile_pin] $tile_insertion]
  }
}

# COMMON DELAY
# The register tree's own delay brings its latest branch up to the
# earliest tile, so the branches below it need little padding of their own.
# A chain buffer takes about 25 ps at the slow corner.
set step 25.0
estimate_parasitics -placement
set register_root [[$block findInst clock_register_root] findITerm A]
for {set round 0} {$round < 4} {incr round} {
  set tile_arrivals {}
  set register_arrivals {}
  foreach branch $branches {
    lassign $branch root iterms offset
    set arrival [expr {[mean_arrival $iterms] + $offset}]
    if {[string match clock_gate_feed_* [[$root getInst] getName]]} {
      lappend tile_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }
  set shortfall [expr {[tcl::mathfunc::min {*}$tile_arrivals] - [tcl::mathfunc::max {*}$register_arrivals]}]
  set count [expr {int(floor(0.9 * $shortfall / $step))}]
  utl::info FLW 936 [format "Register tree round %d: tiles from %.1f ps, registers up to %.1f ps, %d delay buffers." \
    $round [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$register_arrivals] [expr {max($count, 0)}]]
  if {$count <= 0} break
  insert_delay $register_root $count
  detailed_placement
  estimate_parasitics -placement
}

# BALANCE
# Each branch is then delayed by whole buffers up to the latest one of the
# first round, and a rest of more than half a step takes one SLVT BUFx2,
# which adds a little less than a whole step. The target stays fixed,
# because a target taken afresh each round climbed with every buffer that
# overshot.
set target {}
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  foreach branch $branches {
    lassign $branch root iterms offset
    lappend arrivals [expr {[mean_arrival $iterms] + $offset}]
  }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}$arrivals] }
  set added 0
  foreach branch $branches late $arrivals {
    lassign $branch root iterms offset
    set count [expr {int(floor(($target - $late) / $step))}]
    set rest [expr {$target - $late - $count * $step}]
    if {$count > 0} {
      insert_delay $root $count
      incr added $count
    }
    if {$rest > 0.5 * $step} {
      insert_delay $root 1 BUFx2_ASAP7_75t_SL
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 931 "Clock balance round $round: target [format %.1f $target] ps, $added delay buffers."
  if {$added == 0} break
}

foreach branch $branches {
  lassign $branch root iterms offset
  set values [lmap iterm $iterms { arrival $iterm }]
  utl::info FLW 932 [format "Branch %-28s %5d sinks, arrival %6.1f to %6.1f ps" \
    [[$root getInst] getName] [llength $iterms] \
    [expr {[tcl::mathfunc::min {*}$values] + $offset}] [expr {[tcl::mathfunc::max {*}$values] + $offset}]]
}

# SRAM CLOCKS
# Each SRAM takes the clock from the register leaf nearest its clock pin.
set leaves {}
foreach branch $branches {
  lassign $branch root iterms offset
  if {$offset == 0.0} { lappend leaves {*}$iterms }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
  utl::info FLW 933 "[$inst getName] clock from the leaf of [[$best getInst] getName]."
}

# SCAN MODE NET
# The flow's constraints hold scan_mode at 0, and repair_design leaves a
# net with a constant value as it is. The net reaches every tile position
# and read 5 ns of slew, so it is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Each of the 1,024 tap inputs goes straight into a tile, whose clock pin
# is on the far side of a 1 ns tree from the port budgets' reference, so
# hold repair needs more buffers than its default limit of a fifth of the
# instances. Should it still stop (RSZ-0060), the flow goes on from there
# and sign-off judges what is left.
if {[catch {repair_timing_helper -max_buffer_percent 60} message]} {
  utl::warn FLW 935 "Timing repair stopped: $message"
}
detailed_placement
