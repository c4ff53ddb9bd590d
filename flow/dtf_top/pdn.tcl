# SUPPLY NETS
# The tiles sit on the switched rail VDD_TRIG. Every other instance is on
# VDD, and VSS is one net for both.
set block [ord::get_db_block]
if {[$block findNet VDD_TRIG] eq "NULL"} {
  set trig [odb::dbNet_create $block VDD_TRIG]
  $trig setSpecial
  $trig setSigType POWER
}
add_global_connection -net VDD -inst_pattern {^(?!u_tile_[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TRIG -inst_pattern {^u_tile_[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Over the tiles M5 and M6 belong to the tile, but pdngen runs the core
# straps across a hard macro that has a grid of its own. Blockages on the
# tiles stop them there, and post_pdn.tcl removes the blockages again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtf_tile"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRIG

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 carries all three rails in groups. Over the tiles the VDD_TRIG and VSS
# straps land on the tiles' M6 pins, elsewhere the VDD and VSS straps land
# on the top's M6. The 5.4 um pitch took the worst tile's drop from 2.0% to
# 1.6% of the supply at the estimated tile power.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 2.0 -nets {VDD_TRIG VSS VDD}

# BUMP MESH
# M8 runs along the strip and carries the current from the bump columns,
# 50 um apart, to the tiles between them, in groups of the widest M8. VSS
# returns the current of both rails and has the fewest bumps over some
# tiles, so it gets three straps in a group, VDD_TRIG two and VDD one. M9
# has a group of three straps under every bump column (first column 25 um
# from the west edge), within the 16 um pad, so each bump finds a strap of
# its own rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 18.0 -offset 1.0 -nets {VDD_TRIG VSS VSS VDD_TRIG VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 50.0 -offset [expr {25.0 - 7.0}] -nets {VDD_TRIG VSS VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' VDD and VSS pins on M6 join the M7 straps above them.
define_pdn_grid -name tiles -macro -cells dtf_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their VDD and VSS pins are M4 bars across the macro, crossed by the M5
# straps.
define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid rams -layers {M4 M5}
