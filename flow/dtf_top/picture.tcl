read_db $::env(PICTURE_ODB)
# Cells that an ECO list names are drawn apart
set new {}
if {[info exists ::env(PICTURE_NEW)]} {
  set list [open $::env(PICTURE_NEW)]
  foreach line [split [read $list] "\n"] {
    if {[lindex [split $line "\t"] 0] eq "cell"} { dict set new [lindex [split $line "\t"] 1] 1 }
  }
  close $list
}
set out [open $::env(PICTURE_BOXES) w]
set die [[ord::get_db_block] getDieArea]
puts $out "die\t[ord::dbu_to_microns [$die xMin]]\t[ord::dbu_to_microns [$die yMin]]\t[ord::dbu_to_microns [$die xMax]]\t[ord::dbu_to_microns [$die yMax]]"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $new [$inst getName]]} {
    set kind new
  } elseif {$master eq "dtf_tile"} {
    set kind tile
  } elseif {[string match fakeram* $master]} {
    set kind sram
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {[regexp {^(clock_|clkbuf_)} [$inst getName]] || [string match ICG* $master]} {
    set kind clock
  } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind\t[ord::dbu_to_microns [$box xMin]]\t[ord::dbu_to_microns [$box yMin]]\t[ord::dbu_to_microns [$box xMax]]\t[ord::dbu_to_microns [$box yMax]]"
}
close $out
