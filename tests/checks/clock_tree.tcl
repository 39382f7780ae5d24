# Clock insertion delay and skew at SS

set results build/flow/results/asap7/munia_me/base
set odb_file $results/4_cts.odb
if {[info exists ::env(CLOCK_TREE_ODB)]} {
  set odb_file $::env(CLOCK_TREE_ODB)
}
set sdc_file [file rootname $odb_file].sdc
if {[info exists ::env(CLOCK_TREE_SDC)]} {
  set sdc_file $::env(CLOCK_TREE_SDC)
}
set listing build/checks/clock_tree/arrivals.txt
if {[info exists ::env(CLOCK_TREE_LISTING)]} {
  set listing $::env(CLOCK_TREE_LISTING)
}
set insertion_limit 350.0
set skew_limit 80.0
set clock_name clk

proc fail {message} {
  puts "clock tree: $message"
  puts "clock tree: FAIL"
  exit 1
}

foreach path [list $odb_file $sdc_file] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# Read the SS libraries of every Vt and the SRAM models
# The SRAM views are typical only, but they add nothing to a clock arrival
# except the load of their clock pins.
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "no single SS library for $group $vt in $library_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}

puts "clock tree: reading $odb_file and $sdc_file"
read_db $odb_file
read_sdc $sdc_file
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "the SDC defines no clock $clock_name"
}

# Time propagated clocks on extracted or estimated wires
# CLOCK_TREE_SPEF names an SS parasitics file from extraction. Without it the
# wires are estimated from global routing where the database has it, else
# from placement. The SDC's OCV derates are dropped, because the insertion
# limit is a plain SS figure and the timing budget takes OCV on top of it.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
set parasitics placement
if {[info exists ::env(CLOCK_TREE_PARASITICS)]} {
  set parasitics $::env(CLOCK_TREE_PARASITICS)
}
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef:* {
    set spef_file [string range $parasitics 5 end]
    if {![file exists $spef_file]} {
      fail "$spef_file does not exist"
    }
    read_spef $spef_file
  }
  default {
    fail "unknown parasitics source $parasitics"
  }
}
puts "clock tree: wires from $parasitics"

# Collect the register and SRAM clock pins on clk
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set sinks [get_full_name $pin] [list register $pin]
}
set sram_count 0
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      dict set sinks [get_full_name $pin] [list sram $pin]
      incr sram_count
    }
  }
}
set register_count [expr {[dict size $sinks] - $sram_count}]
puts "clock tree: $register_count register clock pins and $sram_count SRAM clock pins on $clock_name"
if {$register_count == 0} {
  fail "no register is clocked by $clock_name"
}
if {$sram_count != 9} {
  fail "$sram_count SRAM clock pins found, 9 expected (3 banks, 2 edge stores, 2 block buffers with two each)"
}

# Walk the tree from the clock port, counting repeaters to every pin
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_name] getNet]
set frontier [list [list $port_net 0]]
set repeaters 0
set clock_gates 0
set dummy_loads 0
set other_loads {}
set depth {}
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net level
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    regsub -all {\\(.)} [$inst getName]/[[$iterm getMTerm] getName] {\1} name
    if {[dict exists $sinks $name]} {
      dict set depth $name $level
      continue
    }
    set master [$inst getMaster]
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
      foreach output $outputs {
        lappend frontier [list $output $level]
      }
    } elseif {$inputs == 1 && [llength $outputs] == 0} {
      incr dummy_loads
    } elseif {$inputs == 1 && [llength $outputs] == 1} {
      incr repeaters
      lappend frontier [list [lindex $outputs 0] [expr {$level + 1}]]
    } else {
      lappend other_loads $name
    }
  }
}
set unreached [expr {[dict size $sinks] - [dict size $depth]}]
set levels [dict values $depth]
set shallow 0
foreach level $levels {
  if {$level == 0} {
    incr shallow
  }
}
puts "clock tree: $repeaters buffers and inverters, $clock_gates clock gates, $dummy_loads dummy loads"
if {[llength $levels] > 0} {
  puts "clock tree: [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] repeaters between $clock_name and a sink"
}
foreach name [lrange $other_loads 0 4] {
  puts "clock tree: clock reaches $name, which is neither a sink nor a repeater"
}
set structure_ok 1
if {$shallow > 0} {
  puts "clock tree: $shallow sinks hang on $clock_name or a clock gate without a buffer, so no tree has been built"
  set structure_ok 0
}
if {$unreached > 0} {
  puts "clock tree: $unreached sinks are not reached through buffers and clock gates from $clock_name"
  set structure_ok 0
}

# Take the early and late rising clock arrival at every sink
# Skew runs from the earliest early arrival to the latest late one, which is
# the figure that report_clock_latency gives.
set arrivals {}
set missing 0
dict for {name sink} $sinks {
  lassign $sink kind pin
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    incr missing
    puts "clock tree: no clock arrival at $name"
    continue
  }
  lappend arrivals [list $name $kind $early $late]
}
if {[llength $arrivals] == 0} {
  fail "no sink has a clock arrival"
}
set by_early [lsort -real -index 2 $arrivals]
set by_late [lsort -real -index 3 $arrivals]
set insertion [lindex $by_late end 3]
set skew [expr {$insertion - [lindex $by_early 0 2]}]

# Write every arrival, then report the SRAM pins and the extremes
file mkdir [file dirname $listing]
set stream [open $listing w]
puts $stream [format "%8s %8s  %s" early late pin]
set over 0
foreach entry $by_late {
  lassign $entry name kind early late
  puts $stream [format "%8.1f %8.1f  %s" $early $late $name]
  if {$late > $insertion_limit} {
    incr over
  }
}
close $stream
puts [format "clock tree: %d arrivals in %s, %d of them later than %.0f ps" [llength $by_late] $listing $over $insertion_limit]
puts "clock tree: SRAM clock pins, early and late arrival"
foreach entry $by_late {
  lassign $entry name kind early late
  if {$kind eq "sram"} {
    puts [format "  %8.1f %8.1f ps  %s" $early $late $name]
  }
}
puts "clock tree: latest sinks"
foreach entry [lreverse [lrange $by_late end-4 end]] {
  puts [format "  %8.1f ps  %s" [lindex $entry 3] [lindex $entry 0]]
}
puts "clock tree: earliest sinks"
foreach entry [lrange $by_early 0 4] {
  puts [format "  %8.1f ps  %s" [lindex $entry 2] [lindex $entry 0]]
}

set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "clock tree: insertion delay %.1f ps (limit %.0f) %s" $insertion $insertion_limit \
  [expr {$insertion_ok ? "ok" : "FAIL"}]]
puts [format "clock tree: skew %.1f ps (limit %.0f) %s" $skew $skew_limit [expr {$skew_ok ? "ok" : "FAIL"}]]
if {$structure_ok && $insertion_ok && $skew_ok && $missing == 0 && [llength $other_loads] == 0} {
  puts "clock tree: PASS"
  exit 0
}
puts "clock tree: FAIL"
exit 1
