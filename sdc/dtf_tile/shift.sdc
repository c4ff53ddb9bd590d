set tile_period 10000
source sdc/dtf_tile/clock.sdc

# SCAN CONTROL
# Shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# scan_mode opens the scan outputs for the whole test.
set_case_analysis 1 [get_ports scan_mode]

source sdc/dtf_tile/drive.sdc
source sdc/dtf_tile/ports.sdc
