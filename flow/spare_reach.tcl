# Spare cell reach

# Run with sta. A NAND2x1 drives L um of wire to the spare, which drives L um
# back to a NAND2x1 load, and the table gives what this adds to the path
# against the source driving the load directly. Each path ends at the load's
# output, so that the slower slew at its input is counted.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [expr {[info exists ::env(SPARE_REACH_DIR)] ? $::env(SPARE_REACH_DIR) : "/tmp/spare_reach"}]
file mkdir $work_dir

# Read the SS libraries of both thresholds
suppress_msg 1212
set flavors {RVT R LVT L}
foreach {flavor suffix} $flavors {
  foreach pattern [list *_AO_${flavor}_SS_* *_OA_${flavor}_SS_* *_SIMPLE_${flavor}_SS_* \
                        *_INVBUF_${flavor}_SS_* *_SEQ_${flavor}_SS_*] {
    set files [glob -nocomplain -directory $library_dir $pattern]
    if {[llength $files] != 1} {
      error "Reach: expected one library for $pattern, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# Take M2 and M3 half each, from the platform's layer values (kohm and fF per um)
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $channel]
close $channel
set resistance_per_um 0.0
set capacitance_per_um 0.0
foreach layer {M2 M3} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    error "Reach: no wire values for $layer in setRC.tcl"
  }
  set resistance_per_um [expr {$resistance_per_um + $resistance / 2}]
  set capacitance_per_um [expr {$capacitance_per_um + $capacitance / 2}]
}
set segments 10

# Write a distributed RC net as SPEF lines
proc wire_lines {net driver load length} {
  set resistance [expr {$::resistance_per_um * $length / $::segments}]
  set capacitance [expr {$::capacitance_per_um * $length / $::segments}]
  set lines [list "*D_NET $net [expr {$capacitance * $::segments}]" "*CONN" "*I $driver O" "*I $load I" "*CAP"]
  for {set node 1} {$node <= $::segments} {incr node} {
    lappend lines "$node $net:$node $capacitance"
  }
  lappend lines "*RES"
  lappend lines "1 $driver $net:1 $resistance"
  for {set node 1} {$node < $::segments} {incr node} {
    lappend lines "[expr {$node + 1}] $net:$node $net:[expr {$node + 1}] $resistance"
  }
  lappend lines "[expr {$::segments + 1}] $net:$::segments $load $resistance"
  lappend lines "*END" ""
  return $lines
}

# Build one netlist with a case for each threshold, master and length
set lengths {0 10 20 30 40 60}
set spares {
  {INVx1 A Y} {NAND2x1 A Y} {NOR2x1 A Y} {AOI22x1 A1 Y} {XNOR2x2 A Y} {BUFx4f A Y}
}
set ports {}
set module_lines {}
set spef_lines {}
foreach {flavor suffix} $flavors {
  set source NAND2x1_ASAP7_75t_$suffix
  lappend module_lines "  wire direct_$flavor;"
  lappend module_lines "  $source source_$flavor (.A(a), .B(b), .Y(direct_$flavor));"
  lappend module_lines "  $source load_$flavor (.A(direct_$flavor), .B(b), .Y(end_$flavor));"
  lappend ports end_$flavor
  foreach spare $spares {
    lassign $spare master input output
    foreach length $lengths {
      set case ${flavor}_${master}_$length
      lappend module_lines "  wire in_$case, out_$case;"
      lappend module_lines "  $source source_$case (.A(a), .B(b), .Y(in_$case));"
      lappend module_lines "  ${master}_ASAP7_75t_$suffix spare_$case (.$input\(in_$case), .$output\(out_$case));"
      lappend module_lines "  $source load_$case (.A(out_$case), .B(b), .Y(end_$case));"
      lappend ports end_$case
      if {$length > 0} {
        lappend spef_lines {*}[wire_lines in_$case source_$case:Y spare_$case:$input $length]
        lappend spef_lines {*}[wire_lines out_$case spare_$case:$output load_$case:A $length]
      }
    }
  }
}
set module_lines [list "module reach (input a, input b, output [join $ports {, output }]);" \
  {*}$module_lines endmodule]
set channel [open [file join $work_dir reach.v] w]
puts $channel [join $module_lines \n]
close $channel
set channel [open [file join $work_dir reach.spef] w]
puts $channel [join [list *SPEF "\"IEEE 1481-1998\"" "*DESIGN \"reach\"" "*DATE \"\"" "*VENDOR \"\"" \
  "*PROGRAM \"\"" "*VERSION \"\"" "*DESIGN_FLOW \"\"" "*DIVIDER /" "*DELIMITER :" "*BUS_DELIMITER \[ \]" \
  "*T_UNIT 1 PS" "*C_UNIT 1 FF" "*R_UNIT 1 KOHM" "*L_UNIT 1 HENRY" "" {*}$spef_lines] \n]
close $channel

# Time the netlist with a 30 ps input slew
read_verilog [file join $work_dir reach.v]
link_design reach
read_spef [file join $work_dir reach.spef]
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports {a b}]
set_output_delay 0 -clock virtual [get_ports end_*]
set_input_transition 30 [get_ports {a b}]

# Give the latest arrival at an output port
proc arrival {port} {
  set path [find_timing_paths -from [get_ports a] -to [get_ports $port] -path_delay max]
  return [expr {1000.0 - [get_property $path slack]}]
}

# Print the table
puts "Reach: SS, 0.63 V, 100 C, wire [format %.1f [expr {$resistance_per_um * 1000}]] ohm and\
  [format %.3f $capacitance_per_um] fF per um"
puts "Reach: delay added by a spare (ps) against its distance L (um), wired out and back"
puts [format "%-8s %-4s%s" master vt [join [lmap length $lengths {format %7s $length}] ""]]
foreach {flavor suffix} $flavors {
  set direct [arrival end_$flavor]
  foreach spare $spares {
    set master [lindex $spare 0]
    set row {}
    foreach length $lengths {
      lappend row [format %7.1f [expr {[arrival end_${flavor}_${master}_$length] - $direct}]]
    }
    puts [format "%-8s %-4s%s" $master $flavor [join $row ""]]
  }
}
