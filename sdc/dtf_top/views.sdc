# Constraints of the top's timing views for chip integration: the functional
# mode, with fab_clk and ring_clk left undriven (see common.sdc), so that
# the chip's own clock drive is not counted twice.
set views_ideal_clock_ports 1
source sdc/dtf_top/func.sdc
