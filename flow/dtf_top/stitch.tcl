# SCAN CHAINS
# Chain c (0 to 7) runs from scan_in[c] through the top's own fab_clk
# registers into scan_in[c] of tile 0, and the tiles pass it on in the
# netlist. Chain 8 holds the ring_clk registers. Each scan output is the
# chain's last output gated by scan_mode, so functional modes see 0.
set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A synchronizer's two stages stay together, first stage first, so that
# the first stage feeds only the second. Synthesis names the second stage
# after the synchronizer's output q. West of tile 0 a chain runs
# eastward; past it, out along the north half and back along the south
# half, so that it ends near tile 0.
proc order_flops {flops west_end middle} {
  set units {}
  set pairs {}
  foreach inst $flops {
    if {[regexp {^(.*sync[^.]*)\.(stage1|stage2|q)\$} [$inst getName] -> prefix stage]} {
      dict lappend pairs $prefix [list [expr {$stage eq "stage1" ? 1 : 2}] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix stages} $pairs {
    lappend units [lmap entry [lsort -index 0 $stages] { lindex $entry 1 }]
  }

  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    if {$x < $west_end} {
      lappend keyed [list 0 $x $unit]
    } elseif {$y >= $middle} {
      lappend keyed [list 1 $x $unit]
    } else {
      lappend keyed [list 2 [expr {-$x}] $unit]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The net that the port leaves keeps the RTL's tie and the port buffer
# that the flow put behind it. With no load left they go too, or the
# netlist would drive the port's name twice.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[string match TIE* $master]} {
      set next NULL
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc gate_output {index from_net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL"} { remove_dead_drivers $old_net }
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  [$gate findITerm A] connect $from_net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $gated

  # Port buffer, kept from timing repair, which would otherwise take it out.
  # Its supplies are joined here, since global_connect skips a kept cell.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  set net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm Y] connect $net
  $port connect $net
  foreach iterm [$buffer getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind eq "POWER"} { $iterm connect [$block findNet VDD] }
    if {$kind eq "GROUND"} { $iterm connect [$block findNet VSS] }
  }
  $buffer setDoNotTouch 1
}

# REGISTERS BY CLOCK
set ring_clock [[$block findBTerm ring_clk] getNet]
set fab_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
    lappend ring_flops $inst
  } else {
    lappend fab_flops $inst
  }
}

set tile_0 [$block findInst u_tile_0]
set tile_7 [$block findInst u_tile_7]
set west_end [lindex [location $tile_0] 0]
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# CHAINS 0 TO 7
set ordered [order_flops $fab_flops $west_end $middle]
set length [expr {int(ceil([llength $ordered] / 8.0))}]
for {set c 0} {$c < 8} {incr c} {
  # Consecutive slices keep a synchronizer pair in one chain, except where
  # a slice boundary splits one, which moves the boundary by one flop.
  set first [expr {$c * $length}]
  set last [expr {min(($c + 1) * $length, [llength $ordered]) - 1}]
  if {[regexp {sync[^.]*\.stage1\$} [[lindex $ordered $last] getName]]} { incr last }
  if {$c > 0 && [regexp {sync[^.]*\.(stage2|q)\$} [[lindex $ordered $first] getName]]} { incr first }
  set chain [lrange $ordered $first $last]

  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }
  set tile_in [$tile_0 findITerm "scan_in\[$c\]"]
  $tile_in disconnect
  $tile_in connect $previous

  set tile_out [$tile_7 findITerm "scan_out\[$c\]"]
  set out_net [$tile_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "tile_7_scan_out_$c"]
    $tile_out connect $out_net
  }
  gate_output $c $out_net
  utl::info FLW 910 "Scan chain $c: [llength $chain] top registers, then tiles 0 to 7."
}

# CHAIN 8
set previous [[$block findBTerm "scan_in\[8\]"] getNet]
foreach flop [order_flops $ring_flops 1e9 $middle] {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $previous
  set previous [output_net $flop]
}
gate_output 8 $previous
utl::info FLW 911 "Scan chain 8: [llength $ring_flops] ring_clk registers."

# TIES
# The RTL tied tile 0's scan inputs and the scan outputs low. Those tie
# cells now drive nothing.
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
utl::info FLW 912 "Removed $removed tie cells left without a load."
