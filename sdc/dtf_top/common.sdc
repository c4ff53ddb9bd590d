# Shared by func.sdc, tiles_off.sdc and shift.sdc, which set fab_period,
# ring_period and the mode's case analysis before sourcing this file.
# Times in ps, loads in fF.

# CLOCKS
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram_256x64 has a typical view only, so its own delays get twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICALS
# The timing views (views.sdc) leave the clock ports undriven: write_timing_model
# counts a clock port's driving cell into every arc, which made the views'
# setup values 9.7 ps (fab_clk) and 28.5 ps (ring_clk) smaller at SS.
set ideal_clock_ports [expr {[info exists ::views_ideal_clock_ports] && $::views_ideal_clock_ports}]
set driven_inputs {}
foreach port [all_inputs] {
  if {$ideal_clock_ports && [get_full_name $port] in {fab_clk ring_clk}} continue
  lappend driven_inputs $port
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# CORE TAPS AND UNCORE TAPS
source /opt/signoff/sdc.tcl
set fab_outside [at_mean_arrival fab_clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$fab_outside -max 530 [get_ports core_tap*]
set_input_delay {*}$fab_outside -min 0 [get_ports core_tap*]
set_input_delay {*}$fab_outside -max 470 [get_ports uncore_tap*]
set_input_delay {*}$fab_outside -min 0 [get_ports uncore_tap*]

# FLUSH AND CAPTURE READ-OUT
set_output_delay {*}$fab_outside -max 640 [get_ports flush_req]
set_output_delay {*}$fab_outside -min 0 [get_ports flush_req]
set_output_delay {*}$fab_outside -max 470 [get_ports {cap_data* cap_valid cap_last}]
set_output_delay {*}$fab_outside -min 0 [get_ports {cap_data* cap_valid cap_last}]
set_input_delay {*}$fab_outside -max 470 [get_ports cap_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports cap_ready]

# CHIP RING
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_rx_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rx_*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_tx_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_tx_*]

# SCAN PORTS
# The tester drives and samples the chains at 100 MHz. Chain 8 holds the
# ring_clk registers.
set_input_delay {*}$fab_outside -max [expr {0.25 * $fab_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$fab_outside -max [expr {0.25 * $fab_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS PINS
# Each reset and the regulator's good level pass a two-stage synchronizer
# at the pin, so they are bounded to one fab_clk period (the faster clock)
# rather than timed against a clock. Hold does not apply to an asynchronous
# pin.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {fab_rst_n ring_rst_n trig_pwr_good}]
set_false_path -hold -from [get_ports {fab_rst_n ring_rst_n trig_pwr_good}]

# The regulator samples the power request asynchronously.
set_max_delay 1176 -ignore_clock_latency -to [get_ports trig_pwr_req]
set_false_path -hold -to [get_ports trig_pwr_req]

# CLOCK CROSSINGS
# fab_clk and ring_clk are asynchronous. Every crossing goes through the ring
# node's Gray-coded FIFO pointers or a two-stage synchronizer, so its skew is
# bounded to one fab_clk period, and it has no hold relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fab_clk]
