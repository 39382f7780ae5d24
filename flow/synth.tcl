# Synthesis with scan flops

# Keep every state machine in the encoding that the RTL gives it. A recoded
# machine keeps its register's name with other bits, and sign-off then pairs
# netlist and RTL registers wrongly.
yosys -import
rename synth synth_with_fsm
proc synth {args} {
  synth_with_fsm {*}$args -nofsm
}

source $::env(SCRIPTS_DIR)/synth.tcl

# Swap each DFFHQN for the SDFH of the same size and Vt. The placer's netlist
# then has the scan area from the start, and no flop is recreated later, so
# the constraints that name flops still hold.
foreach flavor {L R SL} {
  foreach size {1 2 3} {
    chtype -map DFFHQNx${size}_ASAP7_75t_$flavor SDFHx${size}_ASAP7_75t_$flavor
  }
}
select -assert-none t:DFFHQN*

# Tie SE and SI low, so that this netlist works in functional mode. SE moves
# to scan_en before the floorplan, and SI to its chain at stitching.
foreach path [tee -q -s result.string select -list t:SDFH*] {
  set split [string first / $path]
  set module [string range $path 0 [expr {$split - 1}]]
  set cell [string range $path [expr {$split + 1}] end]
  yosys cd $module
  connect -port $cell SE 1'b0
  connect -port $cell SI 1'b0
  yosys cd ..
}
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
