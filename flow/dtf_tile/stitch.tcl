# SCAN CHAINS
# Chain c runs from scan_in[c] on the west edge to scan_out[c] on the east edge, as the strip's chains cross the
# tile row. The flops are cut into eight horizontal bands of equal count, chain 0 in the north band, to match the
# order of the scan pins. Inside a band the chain snakes through narrow columns from west to east.
set block [ord::get_db_block]
set chains 8
set column_width [ord::microns_to_dbu 2.7]

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set mode_net [port_net scan_mode]

for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]

  # ORDER IN THE BAND
  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Never end a chain on a synchronizer's first stage, which must feed only its second stage.
  if {[regexp {sync.*stage1} [[lindex $chain end] getName]]} {
    utl::error FLW 913 "Scan chain $c would end on [[lindex $chain end] getName]."
  }

  # STITCH
  set previous [port_net "scan_in\[$c\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }

  # OUTPUT GATE
  # The RTL ties scan_out low. The gate takes the tie's place, so functional modes still see 0 while scan_mode is low,
  # and a port buffer follows it. The buffer is kept from timing repair, which would otherwise take it out.
  lassign [[lindex $chain end] getLocation] x y
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$c"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$c"]
  [$gate findITerm Y] connect $gated

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set port [$block findBTerm "scan_out\[$c\]"]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$c"]
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net
  # Supplies first: global_connect skips an instance that is marked do-not-touch.
  foreach iterm [$buffer getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind eq "POWER"} { $iterm connect [$block findNet VDD] }
    if {$kind eq "GROUND"} { $iterm connect [$block findNet VSS] }
  }
  $buffer setDoNotTouch 1
  utl::info FLW 910 "Scan chain $c: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]."
}

# TIES
# The ties that held scan_out low now drive nothing.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm L]
  if {$output eq "NULL"} { set output [$inst findITerm H] }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
utl::info FLW 911 "Removed $removed tie cells left without a load."
