set tile_period 1176
source sdc/dtf_tile/clock.sdc
source sdc/dtf_tile/ports.sdc

# INPUT TRANSITIONS
# write_timing_model gives each input one scalar setup and hold value, taken
# at the transition that the session sets. Setup is taken at the most that
# the top may bring to a tile pin, and hold at an ideal edge, so that each
# is the worse end for the top. write_views.tcl writes the same figure into
# the view as the pins' max_transition, which the top's repair and timing
# then keep. Left at an ideal edge, the view read hub_east_in[4] of tile 3
# 67 ps better than flat timing did at SS, where the top brought 255 ps.
set view_input_slew 80
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports fab_clk]]
set_input_transition -max $view_input_slew $data_inputs
set_input_transition -min 0 $data_inputs
