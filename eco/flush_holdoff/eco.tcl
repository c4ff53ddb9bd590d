# FLUSH HOLDOFF ON THE RELEASED TOP'S ROUTED DATABASE
# The holdoff logic (holdoff_logic.v, synthesised on its own into
# ECO_LOGIC) joins the released netlist at register pins: the D inputs of
# u_recovery.flush_req and u_ring_node.inj_data, the outputs of the ring
# node's register bus, and a leaf of the synchronised reset's buffer tree.
# Sixteen scan flops take the patched synthesis's register names. Only new
# cells are placed; every start cell is locked through legalisation, and
# only the nets whose pins changed, with those of the new cells' neighbours,
# lose their wires and are routed again.
define_corners slow
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# REGISTERS BY NAME
# A register goes by its RTL name, without the synthesis suffix ($_SDFF...)
# and without the database's escapes.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 1101 "ECO: no register $name in $::env(ECO_IN)." }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 1102 "ECO: [$inst getName]/$pin has no net." }
  return $net
}

# NEW REGISTERS
# Their names as the patched synthesis writes them
set synth [open $::env(ECO_SYNTH)]
set text [read $synth]
close $synth
set new_flops {}
foreach {bus width} {u_recovery.holdoff_q 8 u_top_regs.rec_holdoff 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set pattern [string map {. \\. [ \\[ ] \\]} "$bus\[$bit\]"]
    if {![regexp "\\\\(${pattern}\\\$_\[A-Z0-9_\]+_) " $text -> name]} {
      utl::error FLW 1103 "ECO: $bus\[$bit\] not in $::env(ECO_SYNTH)."
    }
    if {[dict exists $registers "$bus\[$bit\]"]} { utl::error FLW 1104 "ECO: $bus\[$bit\] is already in the start database." }
    dict set new_flops "$bus\[$bit\]" $name
  }
}

# PORT REGISTERS
# Registers on a timed path from an input or to an output, as the clock
# window check takes them. Their leaves take no new sink.
set port_leaves {}
foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
  foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set port_leaves [[$clock getNet] getName] 1 }
  }
}
utl::info FLW 1105 "ECO: [dict size $port_leaves] clock nets drive port registers."

# JOINING NETS
set flush [register u_recovery.flush_req]
set joins [dict create rst_n {} flush_d_old [pin_net $flush D]]
foreach {port name} {reg_write_qn u_ring_node.reg_write sending_qn u_ring_node.sending
                     send_top_qn u_ring_node.send_top send_write_qn u_ring_node.send_write} {
  dict set joins $port [pin_net [register $name] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set joins "address_high_qn\[$bit\]" [pin_net [register "u_ring_node.send_address_high\[$bit\]"] QN]
  dict set joins "address_low_qn\[$bit\]" [pin_net [register "u_ring_node.send_address_low\[$bit\]"] QN]
  dict set joins "value_qn\[$bit\]" [pin_net [register "u_ring_node.reg_wdata\[$bit\]"] QN]
  dict set joins "inj_data_d_old\[$bit\]" [pin_net [register "u_ring_node.inj_data\[$bit\]"] D]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set joins "send_word_qn\[$bit\]" [pin_net [register "u_ring_node.send_word\[$bit\]"] QN]
}

# HOME OF THE NEW CELLS
# The mean of the joined pins, which lie between the ring node's register
# bus and u_recovery
set sum_x 0
set sum_y 0
set count 0
dict for {port net} $joins {
  if {$net eq ""} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set home_x [expr {$sum_x / $count}]
set home_y [expr {$sum_y / $count}]
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# CLOCK LEAF AND SCAN POINT
# The u_recovery register nearest the home whose leaf drives no port
# register: the new flops take its leaf, its scan enable, and the place
# before it in its chain.
set anchor NULL
dict for {name inst} $registers {
  if {![string match u_recovery.* $name]} continue
  set leaf [pin_net $inst CLK]
  if {[dict exists $port_leaves [$leaf getName]]} continue
  if {$anchor eq "NULL" || [distance $inst $home_x $home_y] < [distance $anchor $home_x $home_y]} { set anchor $inst }
}
if {$anchor eq "NULL"} { utl::error FLW 1106 "ECO: no u_recovery register on a leaf without port registers." }
set leaf [pin_net $anchor CLK]
set scan_enable [pin_net $anchor SE]
set scan_in [pin_net $anchor SI]
utl::info FLW 1107 "ECO: leaf [$leaf getName] ([llength [$leaf getITerms]] pins), scan point before [$anchor getName]."

# RESET
# The buffer of the synchronised reset's tree nearest the home, on a net
# that carries fab_rst_sync_n itself (the synchroniser's QN is inverted).
set reset_sync [register u_fab_reset_sync.q]
set reset NULL
set queue [list [list [pin_net $reset_sync QN] 1]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
    lappend queue [list $out $polarity]
    if {!$polarity && ($reset eq "NULL" || [distance $inst $home_x $home_y] < [distance [[$reset getFirstOutput] getInst] $home_x $home_y])} {
      set reset $out
    }
  }
}
if {$reset eq "NULL"} { utl::error FLW 1108 "ECO: no buffer of fab_rst_sync_n found." }
dict set joins rst_n $reset
utl::info FLW 1109 "ECO: reset from [$reset getName] ([llength [$reset getITerms]] pins)."

# NEW CELLS
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places {}
foreach inst $locked { dict set start_places $inst [$inst getLocation] }

package require json
set in [open $::env(ECO_LOGIC)]
set module [dict get [json::json2dict [read $in]] modules dtf_holdoff_logic]
close $in

set new_insts {}
set touched {}
set flop_master [$db findMaster $::env(ECO_FLOP)]
set index 0
set chain $scan_in
set flop_of {}
foreach {port bus} {count u_recovery.holdoff_q holdoff u_top_regs.rec_holdoff} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set name [dict get $new_flops "$bus\[$bit\]"]
    set flop [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
    set qn [odb::dbNet_create $block "holdoff_eco_qn_$index"]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $chain
    [$flop findITerm QN] connect $qn
    set chain $qn
    dict set joins "${port}_qn\[$bit\]" $qn
    dict set flop_of "${port}_d\[$bit\]" $flop
    lappend new_insts $flop
    incr index
  }
}
[$anchor findITerm SI] disconnect
[$anchor findITerm SI] connect $chain
foreach net [list $leaf $scan_enable $scan_in $reset] { dict set touched [$net getName] 1 }

# Output ports drive new nets into the registers' D pins; inputs read the
# joined nets. Yosys numbers every bit of the logic's netlist.
set bit_net {}
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  set direction [dict get $info direction]
  for {set i 0} {$i < [llength $bits]} {incr i} {
    set key [expr {[llength $bits] > 1 ? "$port\[$i\]" : $port}]
    set bit [lindex $bits $i]
    if {$direction eq "input"} {
      if {![dict exists $joins $key]} { utl::error FLW 1110 "ECO: input $key of the logic joins nothing." }
      dict set bit_net $bit [dict get $joins $key]
      continue
    }
    set net [odb::dbNet_create $block "holdoff_eco_out_$index"]
    incr index
    dict set bit_net $bit $net
    if {$key eq "flush_d"} {
      set pin [$flush findITerm D]
    } elseif {[string match inj_data_d* $key]} {
      set pin [[register "u_ring_node.inj_data\[[string range $key 11 end-1]\]"] findITerm D]
    } else {
      set pin [[dict get $flop_of $key] findITerm D]
    }
    set old [$pin getNet]
    if {$old ne "NULL"} { $pin disconnect; dict set touched [$old getName] 1 }
    $pin connect $net
  }
}
dict for {port net} $joins { dict set touched [$net getName] 1 }

set cell_index 0
dict for {cell info} [dict get $module cells] {
  set master [$db findMaster [dict get $info type]]
  if {$master eq "NULL"} { utl::error FLW 1111 "ECO: no master [dict get $info type]." }
  set inst [odb::dbInst_create $block $master "holdoff_eco_$cell_index"]
  incr cell_index
  dict for {pin bits} [dict get $info connections] {
    set bit [lindex $bits 0]
    if {![string is integer -strict $bit]} { utl::error FLW 1112 "ECO: constant $bit on [dict get $info type]/$pin." }
    if {![dict exists $bit_net $bit]} {
      dict set bit_net $bit [odb::dbNet_create $block "holdoff_eco_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_net $bit]
  }
  lappend new_insts $inst
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
  }
}
utl::info FLW 1113 "ECO: [llength $new_insts] cells added, $cell_index of them logic."

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, with new
# cells at their last place, over a few rounds; the legaliser then finds
# free sites near there.
set place {}
foreach inst $new_insts { dict set place $inst [list $home_x $home_y] }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} continue
        if {[dict exists $place $owner]} {
          lassign [dict get $place $owner] x y
        } else {
          lassign [$other getAvgXY] found x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_insts {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells [lmap inst $new_insts { string map {\\ {}} [$inst getName] }]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {inst place} $start_places {
  if {[$inst getLocation] ne $place} { incr moved }
}
if {$moved} { utl::error FLW 1114 "ECO: $moved start cells moved in legalisation." }

# NEIGHBOURS
# Every cell in a new cell's row, or in the rows above and below, whose box
# comes within ECO_NEIGHBOUR_UM: their pins' access changes with the new
# cells, and a net that kept its old wires there stopped the router once.
set margin [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_UM)]
set boxes {}
set new_set {}
foreach inst $new_insts {
  dict set new_set $inst 1
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach row [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    dict lappend boxes $row [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
set neighbours 0
foreach inst $locked {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $boxes [$box yMin]]} continue
  foreach span [dict get $boxes [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched [$net getName] 1
      }
      break
    }
  }
}
set named 0
foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 1115 "ECO: pin $name of ECO_REROUTE_PINS not found." }
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set touched [$net getName] 1; incr named }
}
utl::info FLW 1116 "ECO: $neighbours cells beside the new ones, $named named pins; [dict size $touched] nets routed again."

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set drc [open $::env(ECO_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {$violations} { utl::error FLW 1117 "ECO: detailed route left $violations violations ($::env(ECO_DRC))." }

# RECORD
set out [open $::env(ECO_LIST) w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $out [format "cell\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name [lsort [dict keys $touched]] { puts $out "net\t$name" }
close $out
utl::info FLW 1118 "ECO: [llength $new_insts] cells added and [dict size $touched] nets routed again, 0 start cells moved."
write_db $::env(ECO_OUT)
