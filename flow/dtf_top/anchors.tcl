# Registers that belong beside one tile position, and the channel they
# belong in: channel t lies west of tile t, channel 8 east of tile 7. A
# negative entry -(t+1) is the north band over tile t, and a port name is
# the spot beside that port.
proc anchored_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^scan_out_(gate|buffer)_(\d+)$} $name -> kind index]} {
      lappend found [list $inst "scan_out\[$index\]"]
    } elseif {[regexp {^u_control_pipe\.isolate_q\[(\d+)\]} $name -> t]} {
      lappend found [list $inst [expr {-$t - 1}]]
    } elseif {[regexp {^u_control_pipe\.\w+\[(\d+)\]} $name -> t]} {
      lappend found [list $inst $t]
    } elseif {[regexp {^u_cond_pipe\.stage1_q\[(\d+)\]} $name -> bit]} {
      lappend found [list $inst [expr {$bit / 8}]]
    } elseif {[regexp {^u_hub_link\.\w+_stage_2_3_q} $name]} {
      lappend found [list $inst 3]
    } elseif {[regexp {^u_hub_link\.\w+_stage_5_6_q} $name]} {
      lappend found [list $inst 6]
    } elseif {[regexp {^position_data_q\[(\d+)\]} $name -> bit]} {
      lappend found [list $inst [expr {$bit / 8 + 1}]]
    } elseif {[regexp {^position_(valid|frame)_q\[(\d+)\]} $name -> kind t]} {
      lappend found [list $inst [expr {$t + 1}]]
    }
  }
  return $found
}

# Centre of each channel in x, and the span of the tile row in y
proc channel_centres {} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend edges [list 0 [[$inst getBBox] xMax]]
    }
  }
  set west [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 1 }]]
  set centres {}
  for {set t 0} {$t < 8} {incr t} {
    set box [[$block findInst u_tile_$t] getBBox]
    lappend centres [expr {([$box xMin] + $west) / 2}]
    set west [$box xMax]
  }
  lappend centres [expr {([[$block getCoreArea] xMax] + $west) / 2}]
  return $centres
}
