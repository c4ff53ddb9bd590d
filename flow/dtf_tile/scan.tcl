source [file join [file dirname [info script]] .. common scan_flops.tcl]

replace_scan_flops scan_en
report_design_area
