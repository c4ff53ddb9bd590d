# One corner a session: with several loaded, write_timing_model gives every view the slow clock-to-output.
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $env(VIEW_ODB)
read_sdc $env(VIEW_SDC)
source $env(PLATFORM_RC)

set design [[ord::get_db_block] getName]
set corner $env(VIEW_CORNER)

# PARASITICS
if {[info exists env(VIEW_SPEF)] && $env(VIEW_SPEF) ne ""} {
  read_spef $env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# TIMING VIEW
# The top adds its own source latency, so none is counted into the arcs here.
set_clock_latency -source 0 [all_clocks]
set view $env(VIEW_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# INPUT LIMIT
# Where the SDC sets view_input_slew, the view's setup values hold only up to
# that transition: write it as each data input's max_transition.
if {[info exists ::view_input_slew]} {
  set file [open $view]
  set text [read $file]
  close $file
  set count [regsub -all {(pin\("(?!fab_clk")[^"]+"\) \{\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : $::view_input_slew;\n" text]
  if {$count == 0} { error "no data input found in $view for max_transition" }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "max_transition $::view_input_slew ps on $count inputs of $view"
}

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_OUT)/$design.lef
}
