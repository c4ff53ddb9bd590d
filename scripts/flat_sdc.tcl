# The top's constraints for flat timing, written at one corner from the top as sign-off reads it: the top's
# netlist and SPEF with the tile's timing view of that corner. The SDC's port budgets count from the register
# nearest the mean clock arrival over the top's own registers, as sign-off's do, since the tile is a block
# there. Read flat, the same SDC would take that mean over the tiles' registers too and move the reference
# (20 ps earlier at FF on the run of 20 December). The written SDC names the chosen register, so the flat
# session keeps sign-off's reference.
set failed 0
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TILE_VIEW FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat_sdc: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_VIEW) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "FAIL flat_sdc: $path is missing"
    exit 1
  }
}

suppress_msg 1212
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_VIEW)] { read_liberty $lib }
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dtf_top
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(TOP_SCAN_EN_FREE)
read_sdc $::env(FLAT_SDC)
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)

# The reference registers, one line each, so that the log shows what the flat session will take.
set sdc [read [open $::env(FLAT_SDC_OUT)]]
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $sdc]]
if {![llength $references]} {
  puts "FAIL flat_sdc: no port budget with a reference register in $::env(FLAT_SDC_OUT)"
  exit 1
}
foreach reference $references { puts "reference $::env(FLAT_CORNER): [lindex [split $reference "{}"] 1]" }
puts [format "mean clock arrival %s: %.1f ps" $::env(FLAT_CORNER) [mean_clock_arrival fab_clk]]
exit 0
