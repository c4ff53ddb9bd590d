set tile_period 1176
source sdc/dtf_tile/clock.sdc

# SCAN CONTROL
# The tester parks scan_en low outside test.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low outside test, which also holds scan_out at 0.
set_case_analysis 0 [get_ports scan_mode]

source sdc/dtf_tile/drive.sdc
source sdc/dtf_tile/ports.sdc
