set fab_period 10000
set ring_period 10000

# SCAN CONTROL
# Both clocks shift at 100 MHz from the tester.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/dtf_top/common.sdc
