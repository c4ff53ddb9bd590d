set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$die yMin]]
set top [ord::dbu_to_microns [$die yMax]]

proc bits {name count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc place_edge {pins layer edge edge_position start step size} {
  set position $start
  foreach pin $pins {
    if {$pin ne ""} {
      if {$edge in {west east}} {
        set location [list $edge_position $position]
      } else {
        set location [list $position $edge_position]
      }
      place_pin -pin_name $pin -layer $layer -location $location \
        -pin_size $size -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# SIDE EDGES
# West and east pins share slots, so that each faces its partner on the neighbouring tile across the channel
# (hub_east_out of one tile and hub_west_in of the next, and so on).
set west [bits cond 8]
set east [lrepeat 8 ""]

lappend west ring_in_valid ring_in_frame {*}[bits ring_in_data 8]
lappend east ring_out_valid ring_out_frame {*}[bits ring_out_data 8]

proc lanes {from to} {
  upvar west west east east
  for {set l $from} {$l <= $to} {incr l} {
    lappend west "hub_west_in\[$l\]" "hub_west_out\[$l\]" "hub_west_en\[$l\]"
    lappend east "hub_east_out\[$l\]" "hub_east_in\[$l\]" "hub_east_en\[$l\]"
  }
}
lanes 0 15

lappend west fab_clk tile_rst_n scan_en scan_mode
lappend east {*}[lrepeat 4 ""]

lanes 16 31

lappend west {*}[bits scan_in 8]
lappend east {*}[bits scan_out 8]

# Bit 0 of each group sits at the north end.
set track 0.048
set slots [llength $west]
set step [expr {floor(($top - $bottom - 4.0) / ($slots - 1) / $track) * $track}]
set start [expr {($top + $bottom) / 2 + $step * ($slots - 1) / 2}]
place_edge $west M4 west $left $start -$step {0.1 0.024}
place_edge $east M4 east $right $start -$step {0.1 0.024}

# TAP EDGES
# Tap bits rise from west to east, as the top's tap buses do along the strip.
set step [expr {floor(($right - $left - 4.0) / 63 / $track) * $track}]
set start [expr {($left + $right) / 2 - $step * 63 / 2}]
place_edge [bits core_tap 64] M5 north $top $start $step {0.024 0.1}
place_edge [bits uncore_tap 64] M5 south $bottom $start $step {0.024 0.1}
