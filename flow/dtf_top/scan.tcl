source $::env(TOP_ROOT)/flow/common/scan_flops.tcl

replace_scan_flops scan_en
