# Hold buffer report

set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Check the inputs
foreach name {HOLD_REPORT_STEP REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold report: $name is not set"
  }
}
set step $::env(HOLD_REPORT_STEP)
if {$step ni {func shift tables}} {
  error "hold report: HOLD_REPORT_STEP is $step, not func, shift or tables"
}
set modes {func shift}
set corners {slow fast}
set corner_names {slow SS fast FF}
set margin [expr {double($::env(HOLD_SLACK_MARGIN))}]
set classes {"SRAM input" "scan link" "scan input port" "lockup latch" "clock-domain crossing"
  "register data" "clock gate enable" "output port"}
file mkdir $::env(REPORTS_DIR)

proc data_file {mode} {
  return [file join $::env(REPORTS_DIR) hold_report_$mode.tsv]
}

proc instance_unit {name} {
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DLL|DHL|ICG)} [$master getName]]}
}

if {$step ne "tables"} {
  file delete [data_file $step]
  set stage 5_1_grt
  if {[info exists ::env(HOLD_REPORT_STAGE)] && $::env(HOLD_REPORT_STAGE) ne ""} {
    set stage $::env(HOLD_REPORT_STAGE)
  }
  set odb_file $::env(RESULTS_DIR)/$stage.odb
  if {![file readable $odb_file]} {
    error "hold report: cannot read $odb_file"
  }
  set parasitics [expr {[string match 5_* $stage] ? "global_routing" : "placement"}]
  if {[info exists ::env(HOLD_REPORT_PARASITICS)] && $::env(HOLD_REPORT_PARASITICS) ne ""} {
    set parasitics $::env(HOLD_REPORT_PARASITICS)
  }
  if {$parasitics ni {placement global_routing}} {
    error "hold report: HOLD_REPORT_PARASITICS is $parasitics, not placement or global_routing"
  }

  # Read the libraries of both corners and the database
  source $::env(SCRIPTS_DIR)/util.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  puts "hold report: $step mode, reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "hold report: $odb_file holds no block"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Collect the hold buffers
  set hold_buffers {}
  set masters {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)(input_)?hold[0-9]+$} [$inst getName]] && [is_buffer [$inst getMaster]]} {
      dict set hold_buffers [$inst getName] $inst
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if {[dict size $hold_buffers] == 0} {
    error "hold report: no hold buffer (hold*, BUF* or HB*) in $odb_file"
  }
  puts "hold report: [dict size $hold_buffers] hold buffers of [llength [$block getInsts]] instances"
  dict for {master count} $masters {
    puts [format "hold report:   %6d %s" $count $master]
  }

  # Find the sink pins behind every hold buffer, through further buffers
  set sinks_of_net {}
  proc net_sinks {net} {
    if {[dict exists $::sinks_of_net $net]} {
      return [dict get $::sinks_of_net $net]
    }
    set sinks {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend sinks {*}[net_sinks $output]
        }
      } else {
        lappend sinks [list pin [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    set sinks [lsort -unique $sinks]
    dict set ::sinks_of_net $net $sinks
    return $sinks
  }

  # Follow a sink pin on logic forward to the timing endpoints behind it
  # The walk stops after 2000 cells, so a wide cone counts its first
  # endpoints only.
  set logic_cut 0
  proc logic_endpoints {sink} {
    lassign $sink kind inst_name pin_name
    set endpoints {}
    set visited {}
    set frontier [list [$::block findInst $inst_name]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier inst]
      if {[dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      if {[dict size $visited] > 2000} {
        incr ::logic_cut
        break
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend endpoints [list port [$bterm getName]]
          }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set next [$load getInst]
          if {[is_register [$next getMaster]]} {
            lappend endpoints [list pin [$next getName] [[$load getMTerm] getName]]
          } else {
            lappend frontier $next
          }
        }
      }
    }
    return [lsort -unique $endpoints]
  }
  set buffers_of_endpoint {}
  set endpoints_of_sink {}
  set logic_buffers {}
  set unloaded 0
  dict for {name inst} $hold_buffers {
    set net [[$inst findITerm Y] getNet]
    set sinks [expr {$net eq "NULL" ? {} : [net_sinks $net]}]
    set endpoints {}
    foreach sink $sinks {
      if {![dict exists $endpoints_of_sink $sink]} {
        lassign $sink kind inst_name
        if {$kind eq "pin" && ![is_register [[$block findInst $inst_name] getMaster]]} {
          dict set endpoints_of_sink $sink [logic_endpoints $sink]
        } else {
          dict set endpoints_of_sink $sink [list $sink]
        }
      }
      if {[dict get $endpoints_of_sink $sink] ne [list $sink]} {
        dict set logic_buffers $name 1
      }
      lappend endpoints {*}[dict get $endpoints_of_sink $sink]
    }
    if {[llength $endpoints] == 0} {
      incr unloaded
    }
    foreach endpoint [lsort -unique $endpoints] {
      dict lappend buffers_of_endpoint $endpoint $name
    }
  }
  puts "hold report: [dict size $endpoints_of_sink] sink pins and [dict size $buffers_of_endpoint] endpoints behind the hold buffers"
  puts "hold report: [dict size $logic_buffers] buffers reach endpoints through logic ($logic_cut cones cut at 2000 cells),\
    $unloaded buffers reach none"

  # Trace a clock net back through buffers and clock gates to its port
  set port_of_clock_net {}
  proc clock_port {net} {
    set start $net
    if {[dict exists $::port_of_clock_net $start]} {
      return [dict get $::port_of_clock_net $start]
    }
    set port ""
    while {$net ne "NULL"} {
      set found ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set found [$bterm getName]
        }
      }
      if {$found ne ""} {
        set port $found
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    dict set ::port_of_clock_net $start $port
    return $port
  }
  proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
        return [clock_port [$iterm getNet]]
      }
    }
    return ""
  }

  # Walk the logic from a set of pins to the register pins behind it
  # A forward walk goes from output pins to the input pins they drive, a
  # backward one from input pins to their drivers. Registers end the walk.
  proc cone_registers {start_iterms direction} {
    set found {}
    set visited {}
    set frontier $start_iterms
    while {[llength $frontier]} {
      set frontier [lassign $frontier iterm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set next_iterms {}
      if {$direction eq "forward"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend next_iterms $load
          }
        }
      } elseif {[$net getFirstOutput] ne "NULL"} {
        lappend next_iterms [$net getFirstOutput]
      }
      foreach next $next_iterms {
        set inst [$next getInst]
        set key [$inst getName]/[[$next getMTerm] getName]
        if {[dict exists $visited $key]} {
          continue
        }
        dict set visited $key 1
        if {[is_register [$inst getMaster]]} {
          dict set found $key $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "forward" && [$other isOutputSignal])
              || ($direction eq "backward" && [$other isInputSignal])} {
            lappend frontier $other
          }
        }
      }
    }
    return $found
  }

  # Find the crossings between clk and cfg_clk
  # A register pin of clk that a cfg_clk register reaches through logic takes
  # a crossing, and so does a cfg_clk register pin that a clk register reaches.
  set cfg_registers {}
  foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && ![[$inst getMaster] isBlock] && [register_clock $inst] eq "cfg_clk"} {
      lappend cfg_registers $inst
    }
  }
  if {[llength $cfg_registers] == 0} {
    error "hold report: no register is clocked from cfg_clk"
  }
  set crossing_pins {}
  set outputs {}
  foreach inst $cfg_registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
  }
  dict for {key inst} [cone_registers $outputs forward] {
    if {[register_clock $inst] eq "clk"} {
      dict set crossing_pins $key 1
    }
  }
  foreach inst $cfg_registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
        continue
      }
      foreach other [dict values [cone_registers [list $iterm] backward]] {
        if {[register_clock $other] eq "clk"} {
          dict set crossing_pins [$inst getName]/[[$iterm getMTerm] getName] 1
          break
        }
      }
    }
  }
  puts "hold report: [llength $cfg_registers] cfg_clk registers, [dict size $crossing_pins] register pins take a crossing"

  # Follow a net back through buffers and inverters to what drives the path
  proc path_source {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return none
      }
      set master [[$driver getInst] getMaster]
      if {[is_register $master]} {
        return register
      } elseif {![regexp {^(BUF|HB|INV)} [$master getName]]} {
        return logic
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
  }

  # Classify every endpoint
  # The classes are tried in the order of the list, so a scan input of a
  # crossing register counts as a scan link.
  proc sink_class {sink} {
    lassign $sink kind inst_name pin_name
    if {$kind eq "port"} {
      return "output port"
    }
    set inst [$::block findInst $inst_name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return "SRAM input"
    } elseif {[string match scan_lockup_* $inst_name]} {
      return "lockup latch"
    } elseif {$pin_name eq "SI"} {
      set source [path_source [[$inst findITerm SI] getNet]]
      return [expr {$source eq "port" ? "scan input port" : "scan link"}]
    } elseif {[string match ICG* [$master getName]]} {
      return "clock gate enable"
    } elseif {[dict exists $::crossing_pins $inst_name/$pin_name]} {
      return "clock-domain crossing"
    }
    return "register data"
  }
  set sink_classes {}
  dict for {sink names} $buffers_of_endpoint {
    set class [sink_class $sink]
    if {$class ni $classes} {
      error "hold report: no class for [join [lrange $sink 1 end] /]"
    }
    dict set sink_classes $sink $class
  }

  # Map the endpoints to timing pins
  set wanted {}
  dict for {sink class} $sink_classes {
    if {[lindex $sink 0] eq "pin"} {
      dict set wanted [lindex $sink 1] 1
    }
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
      dict set wanted [$inst getName] 1
    }
  }
  set timing_pins {}
  set removal {}
  foreach cell [get_cells -hierarchical *] {
    set inst_name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $hold_buffers $inst_name]} {
      lappend removal $cell
    }
    if {![dict exists $wanted $inst_name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      dict set timing_pins [list pin $inst_name [get_property $pin lib_pin_name]] $pin
    }
  }
  foreach port [get_ports *] {
    dict set timing_pins [list port [get_full_name $port]] $port
  }
  set sink_of_pin {}
  set endpoint_pins {}
  dict for {sink class} $sink_classes {
    if {![dict exists $timing_pins $sink]} {
      error "hold report: no timing pin for [join [lrange $sink 1 end] /]"
    }
    set pin [dict get $timing_pins $sink]
    dict set sink_of_pin [get_full_name $pin] $sink
    lappend endpoint_pins $pin
  }

  # Estimate the wires of the database as built
  if {$parasitics eq "global_routing"} {
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    if {$guided == 0} {
      error "hold report: $odb_file has no routing guides for -global_routing"
    }
    puts "hold report: $guided nets carry routing guides"
  }
  puts "hold report: estimating parasitics from $parasitics"
  estimate_parasitics -$parasitics

  # Read the mode's constraints with the built tree, as sign-off does
  cd $project_dir
  set ::clock_tree_built 1
  puts "hold report: reading constraints/$step.sdc"
  source constraints/$step.sdc

  # Take the worst hold slack of every endpoint at each corner
  proc sink_slacks {} {
    set slacks {}
    set count [expr {2 * [llength $::endpoint_pins] + 100}]
    foreach corner $::corners {
      set paths [find_timing_paths -path_delay min -scenes $corner -to $::endpoint_pins \
        -group_path_count $count -endpoint_path_count 1 -slack_max 1e6]
      foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $::sink_of_pin $name]} {
          continue
        }
        set slack [get_property $path slack]
        set key [list [dict get $::sink_of_pin $name] $corner]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
      puts "hold report: $corner corner, [llength $paths] hold paths to the endpoints"
    }
    if {[dict size $slacks] == 0} {
      error "hold report: no endpoint of a hold buffer has a hold check in $::step mode"
    }
    return $slacks
  }
  puts "hold report: timing hold with the hold buffers"
  report_worst_slack -min
  set slacks_with [sink_slacks]

  # Measure the clock arrival of every SRAM clock pin and the mean of the registers
  proc late_arrivals {pin} {
    set arrivals {}
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {abs($arrival) < 1e6 && (![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner])} {
          dict set arrivals $corner $arrival
        }
      }
      $paths finish
    }
    return $arrivals
  }
  set clock_lines {}
  foreach clock {clk cfg_clk} {
    set totals {}
    set counts {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      dict for {corner arrival} [late_arrivals $pin] {
        dict incr counts $corner
        dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0.0) + $arrival}]
      }
    }
    foreach corner $corners {
      if {![dict exists $counts $corner]} {
        error "hold report: no register arrival of $clock at the $corner corner"
      }
      set mean [expr {[dict get $totals $corner] / [dict get $counts $corner]}]
      lappend clock_lines [list mean $clock $corner $mean [dict get $counts $corner]]
    }
  }
  set sram_pins 0
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && $pin_name ni {clk rclk wclk}} {
        continue
      }
      set arrivals [late_arrivals [dict get $timing_pins [list pin [$inst getName] $pin_name]]]
      foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
          error "hold report: no clock arrival at [$inst getName]/$pin_name"
        }
        lappend clock_lines [list sram [$inst getName]/$pin_name $corner [dict get $arrivals $corner]]
      }
      incr sram_pins
    }
  }
  if {$sram_pins == 0} {
    error "hold report: no SRAM clock pin in $odb_file"
  }

  # Remove the hold buffers
  # remove_buffers strips every buffer of the block, the clock tree's too,
  # when its list is empty or names nothing, so the list is resolved and
  # counted first, and every other buffer is counted before and after.
  proc other_buffers {} {
    set count 0
    foreach inst [$::block getInsts] {
      if {[is_buffer [$inst getMaster]] && ![dict exists $::hold_buffers [$inst getName]]} {
        incr count
      }
    }
    return $count
  }
  set removal [get_cells $removal]
  if {[llength $removal] == 0 || [llength $removal] != [dict size $hold_buffers]} {
    error "hold report: [llength $removal] of [dict size $hold_buffers] hold buffers found for removal"
  }
  set others_before [other_buffers]
  if {$parasitics eq "global_routing"} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
  }
  puts "hold report: removing [llength $removal] hold buffers"
  remove_buffers {*}$removal
  set kept {}
  foreach name [dict keys $hold_buffers] {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set others_after [other_buffers]
  if {$others_after != $others_before} {
    error "hold report: remove_buffers took [expr {$others_before - $others_after}] buffers that are no hold buffers"
  }
  puts "hold report: [expr {[dict size $hold_buffers] - [llength $kept]}] hold buffers removed,\
    [llength $kept] kept, $others_after other buffers untouched"
  # Route the joined nets again, which global routing left unrouted
  if {$parasitics eq "global_routing"} {
    puts "hold report: routing the joined nets again"
    global_route -end_incremental
  }
  puts "hold report: estimating parasitics from $parasitics without the hold buffers"
  estimate_parasitics -$parasitics

  # Time hold without the hold buffers
  puts "hold report: timing hold without the hold buffers"
  report_worst_slack -min
  set slacks_without [sink_slacks]

  # Write the endpoints, their slacks and the clock arrivals
  set stream [open [data_file $step] w]
  puts $stream [join [list database $odb_file $parasitics [dict size $hold_buffers] [llength $kept]] \t]
  puts $stream [join [list logic [dict size $logic_buffers] $logic_cut] \t]
  dict for {master count} $masters {
    puts $stream [join [list master $master $count] \t]
  }
  foreach name $kept {
    puts $stream [join [list kept $name] \t]
  }
  dict for {sink class} $sink_classes {
    set name [join [lrange $sink 1 end] /]
    set unit [expr {[lindex $sink 0] eq "port" ? "top" : [instance_unit [lindex $sink 1]]}]
    set row [list sink $name $class $unit]
    foreach corner $corners {
      foreach slacks [list $slacks_with $slacks_without] {
        lappend row [expr {[dict exists $slacks [list $sink $corner]] ? [dict get $slacks [list $sink $corner]] : "-"}]
      }
    }
    lappend row {*}[dict get $buffers_of_endpoint $sink]
    puts $stream [join $row \t]
  }
  foreach line $clock_lines {
    puts $stream [join [list clock {*}$line] \t]
  }
  close $stream
  puts "hold report: written [data_file $step]"
} else {
  # Read the results of both modes
  set sinks {}
  set buffer_classes {}
  set buffer_units {}
  foreach mode $modes {
    if {![file readable [data_file $mode]]} {
      error "hold report: cannot read [data_file $mode]; run the func and shift steps first"
    }
    set stream [open [data_file $mode]]
    set rows 0
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        database {
          lassign [lrange $fields 1 end] odb_file parasitics buffer_count kept_count
          dict set headers $mode [list $odb_file $parasitics $buffer_count $kept_count]
        }
        logic {
          lassign [lrange $fields 1 end] logic_count logic_cut
        }
        master {
          dict set masters $mode [lindex $fields 1] [lindex $fields 2]
        }
        kept {
          dict lappend kept_buffers $mode [lindex $fields 1]
        }
        sink {
          lassign [lrange $fields 1 7] name class unit slow_with slow_without fast_with fast_without
          set buffers [lrange $fields 8 end]
          if {[dict exists $sinks $name] && [dict get $sinks $name class] ne $class} {
            error "hold report: $name is $class in $mode mode and [dict get $sinks $name class] before"
          }
          dict set sinks $name class $class
          dict set sinks $name unit $unit
          dict set sinks $name buffers $buffers
          dict set sinks $name $mode slow [list $slow_with $slow_without]
          dict set sinks $name $mode fast [list $fast_with $fast_without]
          incr rows
        }
        clock {
          dict lappend clock_rows $mode [lrange $fields 1 end]
        }
      }
    }
    close $stream
    if {$rows == 0 || ![dict exists $headers $mode]} {
      error "hold report: [data_file $mode] holds no endpoint"
    }
    dict set row_counts $mode $rows
  }
  if {[dict get $row_counts func] != [dict get $row_counts shift]
      || [lindex [dict get $headers func] 0] ne [lindex [dict get $headers shift] 0]} {
    error "hold report: the func and shift results come from different databases or netlists"
  }
  lassign [dict get $headers func] odb_file parasitics buffer_count kept_count

  # Give each buffer the classes and units it serves, and the modes and
  # corners at which an endpoint it serves misses hold without the hold buffers
  set need_order {}
  foreach mode $modes {
    foreach corner $corners {
      lappend need_order [list $mode $corner]
    }
  }
  set buffer_needs {}
  set buffer_margins {}
  dict for {name sink} $sinks {
    foreach buffer [dict get $sink buffers] {
      dict set buffer_classes $buffer [dict get $sink class] 1
      dict set buffer_units $buffer [dict get $sink unit] 1
      foreach slot $need_order {
        set without [lindex [dict get $sink {*}$slot] 1]
        if {$without ne "-" && $without < 0} {
          dict set buffer_needs $buffer $slot 1
        }
        if {$without ne "-" && $without < $margin} {
          dict set buffer_margins $buffer $slot 1
        }
      }
    }
  }

  proc count_of {dictionary args} {
    expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}
  }
  proc slack_text {value} {
    expr {$value eq "" || $value eq "-" ? "-" : [format %.1f $value]}
  }
  set lines {}
  proc emit {text} {
    lappend ::lines $text
    puts $text
  }

  # Count buffers and endpoints by class
  set class_buffers {}
  set class_only {}
  set shared 0
  dict for {buffer served} $buffer_classes {
    foreach class [dict keys $served] {
      dict incr class_buffers $class
    }
    if {[dict size $served] == 1} {
      dict incr class_only [lindex [dict keys $served] 0]
    } else {
      incr shared
    }
  }
  set class_sinks {}
  dict for {name sink} $sinks {
    dict incr class_sinks [dict get $sink class]
  }
  set served_buffers [dict size $buffer_classes]

  emit "Hold buffers of [file tail $odb_file] ([file dirname $odb_file]), wires from estimate_parasitics -$parasitics"
  set master_text [join [lmap {master count} [dict get $masters func] {format "%d %s" $count $master}] ", "]
  emit "$buffer_count hold buffers ($master_text), [expr {$buffer_count - $served_buffers}] reach no endpoint,\
    $kept_count kept by remove_buffers"
  emit "$logic_count buffers drive logic and count for the endpoints behind it ($logic_cut cones cut at 2000 cells)."
  emit ""
  emit "Table 1. Hold buffers by the class of the endpoints they serve"
  emit "A buffer counts once in every class it serves, so the class rows add up to more than the total."
  emit "'Only' counts buffers that serve this class alone."
  set rule [string repeat - 62]
  emit $rule
  emit [format "%-24s %10s %10s %14s" class buffers only endpoints]
  emit $rule
  foreach class $classes {
    emit [format "%-24s %10d %10d %14d" $class [count_of $class_buffers $class] [count_of $class_only $class] \
      [count_of $class_sinks $class]]
  }
  emit $rule
  emit [format "%-24s %10d %10s %14d" "buffers (each once)" $served_buffers "" [dict size $sinks]]
  emit [format "%-24s %10d" "serving several classes" $shared]

  # Count buffers by unit
  set unit_buffers {}
  set unit_shared 0
  dict for {buffer served} $buffer_units {
    foreach unit [dict keys $served] {
      dict incr unit_buffers $unit
    }
    if {[dict size $served] > 1} {
      incr unit_shared
    }
  }
  set unit_sinks {}
  dict for {name sink} $sinks {
    dict incr unit_sinks [dict get $sink unit]
  }
  emit ""
  emit "Table 2. Hold buffers by the unit of the endpoints they serve (first part of the instance name)"
  emit $rule
  emit [format "%-24s %10s %14s" unit buffers endpoints]
  emit $rule
  foreach unit [lsort [dict keys $unit_buffers]] {
    emit [format "%-24s %10d %14d" $unit [dict get $unit_buffers $unit] [count_of $unit_sinks $unit]]
  }
  emit $rule
  emit [format "%-24s %10d" "serving several units" $unit_shared]

  # Summarize the endpoint slacks by class at each mode and corner
  emit ""
  emit "Table 3. Hold slack (ps) of the endpoints behind the hold buffers, without and with them"
  emit "Timed counts the endpoints with a hold check. <0 and <$margin count those below 0 ps and below"
  emit "the flow's $margin ps margin without the hold buffers. Worst slacks are over the timed endpoints."
  set rule3 [string repeat - 96]
  emit $rule3
  emit [format "%-24s %-6s %-6s %9s %7s %12s %7s %7s %12s" class mode corner endpoints timed "worst w/o" <0 <$margin "worst with"]
  emit $rule3
  foreach class [concat $classes all] {
    set count 0
    set stats {}
    dict for {name sink} $sinks {
      if {$class ne "all" && [dict get $sink class] ne $class} {
        continue
      }
      incr count
      foreach slot $need_order {
        lassign [dict get $sink {*}$slot] with without
        if {$without eq "-"} {
          continue
        }
        dict incr stats [list $slot timed]
        if {![dict exists $stats [list $slot worst]] || $without < [dict get $stats [list $slot worst]]} {
          dict set stats [list $slot worst] $without
        }
        if {$with ne "-" && (![dict exists $stats [list $slot with]] || $with < [dict get $stats [list $slot with]])} {
          dict set stats [list $slot with] $with
        }
        if {$without < 0} {
          dict incr stats [list $slot miss]
        }
        if {$without < $margin} {
          dict incr stats [list $slot margin]
        }
      }
    }
    if {$count == 0} {
      continue
    }
    if {$class eq "all"} {
      emit $rule3
    }
    foreach slot $need_order {
      lassign $slot mode corner
      emit [format "%-24s %-6s %-6s %9d %7d %12s %7d %7d %12s" $class $mode [dict get $corner_names $corner] $count \
        [count_of $stats [list $slot timed]] \
        [slack_text [expr {[dict exists $stats [list $slot worst]] ? [dict get $stats [list $slot worst]] : "-"}]] \
        [count_of $stats [list $slot miss]] [count_of $stats [list $slot margin]] \
        [slack_text [expr {[dict exists $stats [list $slot with]] ? [dict get $stats [list $slot with]] : "-"}]]]
    }
  }
  emit $rule3

  # Count the buffers needed at each mode and corner
  emit ""
  emit "Table 4. Hold buffers by the modes and corners that need them"
  emit "A buffer is needed where an endpoint it serves misses hold (below 0 ps) without the hold buffers,"
  emit "and within the margin where one falls below $margin ps."
  set header [format "%-24s %8s" class buffers]
  foreach slot $need_order {
    lassign $slot mode corner
    append header [format " %9s" "$mode [dict get $corner_names $corner]"]
  }
  append header [format " %9s %9s %9s" "FF only" "none" "none<$margin"]
  emit [string repeat - [string length $header]]
  emit $header
  emit [string repeat - [string length $header]]
  foreach class [concat $classes all] {
    set row {}
    set total 0
    set fast_only 0
    set unneeded 0
    set clear 0
    dict for {buffer served} $buffer_classes {
      if {$class ne "all" && ![dict exists $served $class]} {
        continue
      }
      incr total
      set needs [expr {[dict exists $buffer_needs $buffer] ? [dict keys [dict get $buffer_needs $buffer]] : {}}]
      foreach slot $need_order {
        if {$slot in $needs} {
          dict incr row $slot
        }
      }
      if {[llength $needs] == 0} {
        incr unneeded
      } elseif {[llength [lsearch -all -index 1 $needs slow]] == 0} {
        incr fast_only
      }
      if {![dict exists $buffer_margins $buffer]} {
        incr clear
      }
    }
    if {$total == 0} {
      continue
    }
    if {$class eq "all"} {
      emit [string repeat - [string length $header]]
    }
    set line [format "%-24s %8d" $class $total]
    foreach slot $need_order {
      append line [format " %9d" [count_of $row $slot]]
    }
    append line [format " %9d %9d %9d" $fast_only $unneeded $clear]
    emit $line
  }
  emit [string repeat - [string length $header]]

  # Compare the SRAM clock arrivals with the registers
  emit ""
  emit "Table 5. Late clock arrival (ps, rising edge) at the SRAM clock pins and the mean over the registers"
  set arrivals {}
  foreach row [dict get $clock_rows func] {
    lassign $row kind name corner value count
    dict set arrivals $kind $name $corner $value
    if {$kind eq "mean"} {
      dict set register_counts $name $count
    }
  }
  set header [format "%-44s" pin]
  foreach corner $corners {
    append header [format " %9s %9s" "[dict get $corner_names $corner]" "- mean"]
  }
  emit [string repeat - [string length $header]]
  emit $header
  emit [string repeat - [string length $header]]
  foreach clock {clk cfg_clk} {
    set line [format "%-44s" "mean of [dict get $register_counts $clock] $clock registers"]
    foreach corner $corners {
      append line [format " %9.1f %9s" [dict get $arrivals mean $clock $corner] ""]
    }
    emit $line
  }
  foreach pin [lsort [dict keys [dict get $arrivals sram]]] {
    set line [format "%-44s" $pin]
    foreach corner $corners {
      set value [dict get $arrivals sram $pin $corner]
      append line [format " %9.1f %9.1f" $value [expr {$value - [dict get $arrivals mean clk $corner]}]]
    }
    emit $line
  }
  emit [string repeat - [string length $header]]

  set text_file [file join $::env(REPORTS_DIR) hold_report.txt]
  set stream [open $text_file w]
  puts $stream [join $lines \n]
  close $stream
  puts "hold report: written $text_file"
}
