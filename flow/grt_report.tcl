# Global route trial report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, area and hold cells
set cells 0
set area 0.0
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[regexp {(^|/)(input_)?hold[0-9]+$} [$inst getName]]} {
    dict incr hold_cells [$master getName]
  }
}
set hold_total 0
foreach count [dict values $hold_cells] {
  incr hold_total $count
}
puts [format "grt report: %d cells, %.1f um2 of cells, %d hold cells" $cells $area $hold_total]
dict for {master count} $hold_cells {
  puts "grt report: hold cells $master $count"
}

# Time on global routing parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Report mean register arrivals of both clocks
foreach clock {clk cfg_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  puts [format "grt report: %s mean register arrival %.1f ps over %d pins" $clock [expr {$total / max($count, 1)}] $count]
}

# Report arrivals at the SRAM clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {clk rclk wclk}} {
      set pin [get_pins [$inst getName]/$name]
      puts [format "grt report: SRAM clock %s/%s at %.1f ps" [$inst getName] $name [get_property $pin arrival_max_rise]]
    }
  }
}

# Sum the half-perimeter of the window banks' read-data nets
set length 0.0
set nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set xs {}
      set ys {}
      foreach pin [[$iterm getNet] getITerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set length [expr {$length + $span / double($dbu)}]
      incr nets
    }
  }
}
puts [format "grt report: bank read data, %d nets, %.0f um half-perimeter" $nets $length]
