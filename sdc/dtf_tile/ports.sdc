# LOADS
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# CORE AND UNCORE TAPS
# 530 ps outside the top, and 60 ps for the top's port buffer and band.
set_input_delay {*}$outside -max 590 [get_ports core_tap*]
set_input_delay {*}$outside -min 0 [get_ports core_tap*]
# 470 ps outside the top, and the same 60 ps inside it.
set_input_delay {*}$outside -max 530 [get_ports uncore_tap*]
set_input_delay {*}$outside -min 0 [get_ports uncore_tap*]

# HUB LANES
# The top keeps 639 ps for a clamp, three lane multiplexers and three tile pitches, so 261 ps are left here for the input select and the register.
set_input_delay {*}$outside -max 880 [get_ports {hub_west_in* hub_east_in*}]
set_input_delay {*}$outside -min 0 [get_ports {hub_west_in* hub_east_in*}]
# Output registers keep 241 ps from their clock to the pin.
set_output_delay {*}$outside -max 900 [get_ports {hub_west_out* hub_east_out* hub_west_en* hub_east_en*}]
set_output_delay {*}$outside -min 0 [get_ports {hub_west_out* hub_east_out* hub_west_en* hub_east_en*}]

# CONDITIONS
# The condition register keeps 241 ps, and the top has 900 ps for the clamp and the wire to its first transport stage.
set_output_delay {*}$outside -max 900 [get_ports cond*]
set_output_delay {*}$outside -min 0 [get_ports cond*]

# INTERNAL RING
# The channel register west of the tile feeds ring_in across a channel at most 10 um wide.
set_input_delay {*}$outside -max 200 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
# ring_out passes a clamp and the bypass select into the channel register east of the tile.
set_output_delay {*}$outside -max 200 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# RESET
# tile_rst_n comes from the power-state sequencer at the west end, up to 700 um away along the strip.
set_input_delay {*}$outside -max 600 [get_ports tile_rst_n]
set_input_delay {*}$outside -min 0 [get_ports tile_rst_n]

# SCAN
# Scan control is distributed along the strip from the west pins, and has half the cycle.
set_input_delay {*}$outside -max [expr {0.5 * $tile_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
# A chain hops between neighbouring tiles through the channel, and each side takes a quarter of the cycle.
set_input_delay {*}$outside -max [expr {0.25 * $tile_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.25 * $tile_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
