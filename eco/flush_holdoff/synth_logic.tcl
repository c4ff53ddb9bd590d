yosys -import

read_verilog $::env(LOGIC_RTL)
synth -top dtf_holdoff_logic -flatten

# MAPPING
# The released flow's synthesis libraries and excluded cells
set liberty_args {}
foreach lib $::env(LOGIC_LIBS) { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::env(LOGIC_DONT_USE) { lappend dont_use_args -dont_use $cell }
abc -D $::env(LOGIC_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
attrmap -remove src
attrmap -modattr -remove src
stat {*}$liberty_args

write_json $::env(LOGIC_JSON)
write_verilog -noattr $::env(LOGIC_VERILOG)
