# Cell boxes and signal wires of a routed tile for picture.py: kind, x0, y0, x1, y1 in um.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  join [list $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]] \t
}

puts $out [box_line die [$block getDieArea]]

# CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
  if {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match ICG* $name] || [string match clkbuf* [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# SIGNAL WIRES
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [odb::dbWirePathShape_shape_get $segment]
      if {[$shape isVia]} continue
      puts $out [box_line [[$shape getTechLayer] getName] [$shape getBox]]
    }
  }
}
close $out
