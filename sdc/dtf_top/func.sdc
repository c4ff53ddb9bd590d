set fab_period 1176
set ring_period 5000

# SCAN CONTROL
# Functional mode holds scan_mode low, which closes the scan outputs and
# hands the clamps and the power request to the sequencer. The flow leaves
# scan_en free (TOP_SCAN_EN_FREE) so that hold repair also covers the shift
# paths.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(TOP_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source sdc/dtf_top/common.sdc
