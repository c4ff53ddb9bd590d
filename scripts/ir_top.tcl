# CELL POWER
# The solver crashes where it reads Liberty itself, so a first session
# writes each instance's power at the typical corner, as signoff's ir check
# uses, and a second one solves the grid from that list alone.
set out_dir $::env(IR_OUT)
set powers $out_dir/ir_instances.tsv
if {![info exists ::env(IR_SOLVE)]} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [glob $kit/asap7sc7p5t_*_TT_nldm_*.lib*] { read_liberty $lib }
  read_liberty $kit/fakeram_256x64.lib
  read_liberty $::env(TILE_VIEWS)/dtf_tile_typical.lib
  read_db $::env(TOP_ODB)
  read_sdc sdc/dtf_top/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  report_power
  set out [open $powers w]
  foreach inst [get_cells *] {
    puts $out "[string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
  }
  close $out
  exec env IR_SOLVE=1 openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  exit
}

read_db $::env(TOP_ODB)
set supply 0.7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# Sheet and cut resistances of the kit's extraction rules, in ohms. The
# platform gives M8 and M9 none, so they are taken as M7.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

set stream [open $powers]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $watts > 0} { psm::set_inst_power $inst [sta::cmd_scene] $watts }
}
close $stream

# MACRO POWER
# Each SRAM counts 3 mW. The tile's power is an estimate from the stated
# density, since no activity of the placed tile is read here.
set tile_density $::env(TILE_W_PER_MM2)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  } elseif {[$master getName] eq "dtf_tile"} {
    set area [expr {[$master getWidth] * [$master getHeight] / 1e12}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_density * $area}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_TRIG -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# BUMPS
# Every point of the bump map becomes a source on its rail's M9 strap.
set table [open $::env(BUMP_MAP)]
set points {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match site* $line]} continue
  lassign [split $line \t] site x y rail strap
  dict lappend points $rail [list $strap $y]
}
close $table

proc add_sources {net points} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M9]
  set port [odb::dbBTerm_create [$block findNet $net] ${net}_bumps]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point x y
    foreach dy {-6 0 6} {
      set cx [ord::microns_to_dbu $x]
      set cy [ord::microns_to_dbu [expr {$y + $dy}]]
      odb::dbBox_create $pin $layer [expr {$cx - 800}] [expr {$cy - 800}] [expr {$cx + 800}] [expr {$cy + 800}]
    }
  }
  $pin setPlacementStatus FIRM
}

# DROP
foreach net {VDD_TRIG VDD VSS} {
  add_sources $net [dict get $points $net]
  set file $out_dir/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream header
  set worst 0.0
  set worst_at ""
  set by_tile {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($volts - ($net eq "VSS" ? 0.0 : $supply))}]
    if {$drop > $worst} { set worst $drop; set worst_at $name }
    if {[regexp {^u_tile_[0-7]$} $name]} { dict set by_tile $name $drop }
  }
  close $stream
  puts [format "IR %-9s worst %5.2f mV %5.3f%% at %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $worst_at]
  foreach tile [lsort [dict keys $by_tile]] {
    set drop [dict get $by_tile $tile]
    puts [format "IR %-9s %-9s %5.2f mV %5.3f%%" $net $tile [expr {1e3 * $drop}] [expr {100 * $drop / $supply}]]
  }
}
