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
add_port_state VDD -state {ON 0.70}
add_port_state VDD_TRIG -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst dtf_pst -supplies {VDD VDD_TRIG VSS}
add_pst_state functional -pst dtf_pst -state {ON ON GND}
add_pst_state tiles_off -pst dtf_pst -state {ON OFF GND}

# ISOLATION
# Every tile output is clamped to 0 by AND gates of dtf_clamp in PD_TOP,
# enabled by the isolation register of dtf_power_seq. The clamps are RTL
# logic on VDD, so no isolation strategy is declared and no kit cell is added.
# Tile inputs are driven from the always-on domain and need no isolation.
