set fab_period 1176
set ring_period 5000

# SCAN CONTROL
# Functional mode: scan outputs closed, sequencer owns the clamps
set_case_analysis 0 [get_ports scan_mode]
# Every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# TILES OFF
# With VDD_TRIG off the sequencer holds the clamps closed and the ring
# bypassed, so no path that starts in a tile is live. Synthesis names each
# register after the net that it drives, and the registers have only an
# inverted output (QN), where the value is set inverted.
proc hold_register {pattern value} {
  set cells [get_cells $pattern]
  if {![llength $cells]} { error "tiles_off.sdc: no register matches $pattern" }
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    set inverted [expr {[get_property $pin lib_pin_name] eq "QN"}]
    # The stored value of a held register, on its output pin
    set_case_analysis [expr {$inverted ? !$value : $value}] $pin
  }
}

# The sequencer's isolation register stays at 1 for the whole mode, and
# every stage of the control pipeline copies it, so each tile position's
# clamps are closed at the stage that drives them.
hold_register {u_power_seq.tile_isolate*} 1
hold_register {u_control_pipe.isolate_q*} 1

# Likewise the bypass: the sequencer's register and the stage at each tile
# position route the ring around that tile.
hold_register {u_power_seq.ring_bypass*} 1
hold_register {u_control_pipe.position_bypass*} 1

source sdc/dtf_top/common.sdc
