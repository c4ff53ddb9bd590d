# Strip outline of dtf_top, derived from the tile's LEF. Sourced by the
# floorplan hooks, and run by make as "tclsh outline.tcl LEF die|core" to
# print DIE_AREA and CORE_AREA.

proc lef_size {lef cell} {
  set file [open $lef]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$cell\\s*$" $line]} { set inside 1 }
    if {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      close $file
      return [list $width $height]
    }
  }
  close $file
  error "no SIZE for $cell in $lef"
}

proc snap_up {value grid} { expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0} }
proc snap_down {value grid} { expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0} }

proc derive_outline {tile_lef} {
  lassign [lef_size $tile_lef dtf_tile] tile_width tile_height

  # GRIDS
  # Macro origins on a common multiple of the site (0.054) and the M5 pitch
  # (0.048) in x, and of the row (0.27) and the M4 pitch (0.048) in y, so
  # that the tiles' pins and rows fall on the top's tracks and rows.
  set grid_x 0.432
  set grid_y 2.16
  set row 0.27

  # TILE ROW
  # A band of about 6 um above and below the row carries port buffers,
  # repeaters and the clock spine. The channel is the widest that keeps the
  # tile pitch on grid and the channel within 10 um.
  set band 6.48
  set pitch [snap_down [expr {$tile_width + 10.0}] $grid_x]
  set channel [expr {round(($pitch - $tile_width) * 1000) / 1000.0}]
  set row_length [expr {8 * $tile_width + 7 * $channel}]
  set die_height [snap_up [expr {$tile_height + 2 * $band}] $row]

  # WEST REGION
  # Two fakeram_256x64 (16.72 x 42 um) stack in one column with their pins
  # facing west, to the ring node, capture, recovery, BIST and sequencer.
  # Those take under 2,000 um2 of cells, so 60 um of the 80 to 95 um high
  # core would hold them. The strip is then stretched to 9.2:1, inside the
  # 9:1 to 10:1 of the floorplan, and the extra length goes to the west
  # region, where the SRAMs and the west-end logic take their VDD bumps.
  # The SRAMs keep a 14 um lane to tile 0 so that its rows keep taps.
  set sram_width 16.72
  set sram_height 42.0
  set lane 14.256
  set east_margin 4.32
  set west_logic 60.0
  set aspect 9.2
  set least [expr {$west_logic + $sram_width + $lane + $row_length + $east_margin}]
  set die_width [snap_up [expr {max($least, $aspect * $die_height)}] $grid_x]
  set tile_x0 [snap_down [expr {$die_width - $east_margin - $row_length}] $grid_x]
  set sram_x [snap_down [expr {$tile_x0 - $lane - $sram_width}] $grid_x]
  # The two SRAMs keep a gap of one y grid step, because SRAM A's lowest
  # pins sit at its bottom corner, where a router's access wire on M4 came
  # within 24 nm of SRAM B's abutting outline.
  set sram_gap $grid_y
  set sram_y [snap_down [expr {($die_height - 2 * $sram_height - $sram_gap) / 2}] $grid_y]

  return [dict create tile_width $tile_width tile_height $tile_height pitch $pitch \
    channel $channel band $band die_width $die_width die_height $die_height \
    tile_x0 $tile_x0 tile_y $band sram_x $sram_x sram_y $sram_y \
    sram_width $sram_width sram_height $sram_height sram_gap $sram_gap core_margin 0.54 \
    aspect [expr {$die_width / $die_height}]]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef what
  set outline [derive_outline $lef]
  set width [dict get $outline die_width]
  set height [dict get $outline die_height]
  set margin [dict get $outline core_margin]
  switch $what {
    die { puts [format "0 0 %.3f %.3f" $width $height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] }
    default { dict for {key value} $outline { puts [format "%-12s %s" $key $value] } }
  }
}
