# Yosys maps every register to DFFHQN, which has no scan input. Each one is rebuilt here as the SDFH of the
# same drive and threshold, under the same name. SI is tied to the flop's own QN until the chains are stitched.
proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set master [$db findMaster SDFH$drive$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 901 "No scan flop SDFH$drive$flavour for [$inst getName]."
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $output
    incr count
  }

  utl::info FLW 902 "Replaced $count flops with scan flops, enable $enable_port."
  return $count
}
