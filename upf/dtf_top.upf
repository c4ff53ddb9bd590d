upf_version 2.1

# POWER DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_TRIG -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_TRIG
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TRIG
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_TRIG -ports VDD_TRIG
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TRIG -primary_power_net VDD_TRIG -primary_ground_net VSS

# SUPPLY STATES
# VDD_TRIG is switched by the platform regulator, so no switch cell is declared.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_TRIG -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Scan shift needs the functional state, since the clamps are open in scan mode.
create_pst dtf_pst -supplies {VDD VDD_TRIG VSS}
add_pst_state functional -pst dtf_pst -state {ON ON GND}
add_pst_state tiles_off -pst dtf_pst -state {ON OFF GND}

# LEVEL SHIFTING
set_level_shifter no_shift_trig -domain PD_TRIG -applies_to both -no_shift

# ISOLATION
# These strategies describe clamps that already exist, so no tool may insert
# a cell for them. Every output of tile t passes the AND gates of
# gen_position[t].u_clamp (dtf_clamp) in PD_TOP, which force 0 while
# position_isolate[t] is 1. That signal is stage t of the control pipeline
# (u_control_pipe.isolate_q[t]), forced to 0 while scan_mode is 1, so it
# follows the sequencer's isolation register one cycle later per position.
set_isolation iso_tile_0 -domain PD_TRIG -elements {u_tile_0} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[0]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_1 -domain PD_TRIG -elements {u_tile_1} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[1]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_2 -domain PD_TRIG -elements {u_tile_2} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[2]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_3 -domain PD_TRIG -elements {u_tile_3} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[3]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_4 -domain PD_TRIG -elements {u_tile_4} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[4]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_5 -domain PD_TRIG -elements {u_tile_5} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[5]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_6 -domain PD_TRIG -elements {u_tile_6} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[6]} -isolation_sense high -clamp_value 0 -location parent

set_isolation iso_tile_7 -domain PD_TRIG -elements {u_tile_7} -exclude_elements {u_tile_7/scan_out} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {position_isolate[7]} -isolation_sense high -clamp_value 0 -location parent

# The flow's scan stitching takes scan_out[c] of tile 7 straight to the gate
# scan_out_gate_c at port scan_out[c], which ANDs it with scan_mode, so that
# is the clamp the netlist holds for those bits. In the RTL the clamp output
# of those bits has no load.
set_isolation iso_tile_7_scan -domain PD_TRIG -elements {u_tile_7/scan_out} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal scan_mode -isolation_sense low -clamp_value 0 -location parent

# Tile inputs are driven from PD_TOP and need no isolation. The tiles keep
# no state across a power-down, so no retention is declared.
