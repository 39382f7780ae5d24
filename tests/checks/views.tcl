# Hand-off views read back

source [file join [file dirname [file normalize [info script]]] liberty.tcl]

set views $::env(VIEWS_DIR)
set part $::env(VIEWS_CHECK)
set failures 0

proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "views: $::part: $::failures failures"
    exit 1
  }
  puts "views: $::part: all passed"
  exit 0
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    finish
  }
  return $file
}

# Compare two key sets, and report what only one side has
proc compare_keys {what left_name left right_name right} {
  set missing [lsort [lmap key $left {expr {$key in $right ? [continue] : $key}}]]
  set extra [lsort [lmap key $right {expr {$key in $left ? [continue] : $key}}]]
  if {[llength $missing]} {
    fail "$what: [llength $missing] in $left_name but not in $right_name, such as [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "$what: [llength $extra] in $right_name but not in $left_name, such as [lrange $extra 0 4]"
  }
  return [expr {[llength $missing] + [llength $extra] == 0}]
}

# Read the port list of the netlist's top module
# write_verilog declares one port a line after the module header, so every
# line up to the first net or instance must be a declaration.
proc netlist_ports {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {(?:^|\n)\s*module\s+munia_me\s*\(([^;]*)\)\s*;\s*\n(.*)$} $text -> names body]} {
    error "$file has no module munia_me header"
  }
  set listed [lmap name [split $names ","] {string trim $name}]
  set ports {}
  foreach line [split $body "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
      break
    }
    if {[dict exists $ports $name]} {
      error "$file declares $name twice"
    }
    dict set ports $name [list $direction $msb $lsb]
  }
  if {[lsort $listed] ne [lsort [dict keys $ports]]} {
    error "$file: the module header and the declarations after it name different ports"
  }
  set bits {}
  dict for {name port} $ports {
    lassign $port direction msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Name the die side that a rectangle touches, one side only
proc side {xmin ymin xmax ymax width height} {
  set sides {}
  if {$xmin == 0} { lappend sides W }
  if {$xmax == $width} { lappend sides E }
  if {$ymin == 0} { lappend sides S }
  if {$ymax == $height} { lappend sides N }
  if {[llength $sides] != 1} {
    return "none"
  }
  return $sides
}

if {$part eq "layout"} {
  puts "views: layout views in $views against $::env(VIEWS_ODB)"
  need $::env(VIEWS_ODB)
  set lef [need $views/munia_me.lef]
  set netlist [need $views/munia_me.v]
  foreach file [list $views/munia_me.gds $views/munia_me_SS.spef $views/munia_me_FF.spef \
      $views/munia_me_spares.txt $views/munia_me_revision.txt] {
    need $file
  }

  # Check the stream header of the GDS
  set stream [open $views/munia_me.gds rb]
  binary scan [read $stream 4] H8 header
  close $stream
  if {$header ne "00060002"} {
    fail "munia_me.gds does not begin with a GDSII header record"
  }

  # Collect the block terminals
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]
  set die_width [expr {[$die xMax] - $die_x}]
  set die_height [expr {[$die yMax] - $die_y}]
  set terminals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set xmin [expr {[$box xMin] - $die_x}]
        set ymin [expr {[$box yMin] - $die_y}]
        set xmax [expr {[$box xMax] - $die_x}]
        set ymax [expr {[$box yMax] - $die_y}]
        lappend shapes [list [[$box getTechLayer] getName] $xmin $ymin $xmax $ymax \
          [side $xmin $ymin $xmax $ymax $die_width $die_height]]
      }
    }
    dict set terminals [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
  puts "views: [dict size $terminals] signal and [llength $supplies] supply terminals on a\
    [expr {$die_width / 1000.0}] x [expr {$die_height / 1000.0}] um die"

  # Compare the netlist's ports with the terminals
  puts "views: reading $netlist"
  if {[catch {netlist_ports $netlist} ports]} {
    fail "netlist: $ports"
    finish
  }
  puts "views: [dict size $ports] netlist ports"
  set wrong [expr {![compare_keys "netlist ports" database [dict keys $terminals] netlist [dict keys $ports]]}]
  dict for {name direction} $ports {
    if {[dict exists $terminals $name] && [string toupper $direction] ne [lindex [dict get $terminals $name] 0]} {
      fail "netlist: $name is $direction, the database has [lindex [dict get $terminals $name] 0]"
      incr wrong
    }
  }
  if {!$wrong} {
    puts "views: netlist ports and directions match the database"
  }

  # Read the abstract with the database's own LEF reader
  puts "views: reading $lef"
  read_lef $lef
  set master [[ord::get_db] findMaster munia_me]
  if {$master eq "NULL"} {
    fail "$lef holds no macro munia_me"
    finish
  }
  if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail "LEF size [$master getWidth] x [$master getHeight] differs from the die, $die_width x $die_height"
  }
  set pins {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$mterm getName]
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [side [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getWidth] [$master getHeight]]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
  }
  puts "views: [dict size $pins] signal and [llength $lef_supplies] supply pins in the LEF"
  compare_keys "LEF supply pins" database $supplies LEF $lef_supplies

  # Compare each pin's direction, layer, shape and die side
  if {[compare_keys "LEF pins" netlist [dict keys $ports] LEF [dict keys $pins]]} {
    puts "views: the LEF has a pin for every netlist port"
  }
  set counts {}
  set wrong 0
  dict for {name pin} $pins {
    if {![dict exists $terminals $name]} {
      continue
    }
    lassign $pin direction shapes
    lassign [dict get $terminals $name] floorplan_direction floorplan_shapes
    set lef_sides [lsort -unique [lmap shape $shapes {lindex $shape end}]]
    set floorplan_sides [lsort -unique [lmap shape $floorplan_shapes {lindex $shape end}]]
    if {[llength $lef_sides] != 1 || "none" in $lef_sides} {
      fail "LEF pin $name lies on no single die side: $shapes"
      incr wrong
    } elseif {$lef_sides ne $floorplan_sides} {
      fail "LEF pin $name is on side $lef_sides, the floorplan puts it on $floorplan_sides"
      incr wrong
    } elseif {$shapes ne $floorplan_shapes} {
      fail "LEF pin $name has shapes $shapes, the floorplan has $floorplan_shapes"
      incr wrong
    } elseif {$direction ne $floorplan_direction} {
      fail "LEF pin $name is $direction, the floorplan has $floorplan_direction"
      incr wrong
    } else {
      dict incr counts $lef_sides
    }
  }
  if {!$wrong} {
    puts "views: every LEF pin has the floorplan's layer, shape and side ([join [lmap {side count} $counts {list $side $count}] {, }])"
  }

  # Collect the spare cells and revision pairs of the database as the lists give them
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set spares {}
  set revision_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set place [list [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient]]
    if {[string match spare_* $name]} {
      dict set spares $name [list [[$inst getMaster] getName] {*}$place]
    } elseif {[regexp {^revision_([0-9]+)_(hi|lo)$} $name -> bit side]} {
      set drives open
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set drives [string map {\\ {}} [$net getName]]
        }
      }
      dict set revision_cells $name [list $bit [[$inst getMaster] getName] {*}$place $drives]
    }
  }
  if {[dict size $spares] == 0} {
    fail "the database holds no spare cells"
  }
  if {[dict size $revision_cells] != 16} {
    fail "the database holds [dict size $revision_cells] revision cells, not 16"
  }

  # Read a list of tab-separated rows after a header, keyed by the instance
  # column, each row holding its other columns in order
  proc read_list {file header} {
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join $header \t]} {
      fail "[file tail $file] does not begin with the header [join $header { }]"
      return {}
    }
    set key [lsearch -exact $header instance]
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line \t]
      if {[llength $fields] != [llength $header] || "" in $fields} {
        fail "[file tail $file] line $number does not have the [llength $header] fields of the header: $line"
        continue
      }
      set name [lindex $fields $key]
      if {[dict exists $rows $name]} {
        fail "[file tail $file] lists $name twice"
      }
      dict set rows $name [lreplace $fields $key $key]
    }
    return $rows
  }

  # Compare a list with the database, row by row
  proc compare_list {what columns database listed} {
    set same [compare_keys $what database [dict keys $database] list [dict keys $listed]]
    set differ 0
    dict for {name fields} $database {
      if {![dict exists $listed $name] || [dict get $listed $name] eq $fields} {
        continue
      }
      incr differ
      if {$differ <= 5} {
        set changes {}
        foreach column $columns listed_field [dict get $listed $name] field $fields {
          if {$listed_field ne $field} {
            lappend changes "$column $listed_field, database $field"
          }
        }
        fail "$what: $name has [join $changes {, }]"
      }
    }
    if {$differ > 5} {
      fail "$what: [expr {$differ - 5}] more rows differ from the database"
    }
    return [expr {$same && $differ == 0}]
  }

  # Compare both lists with the database
  set listed [read_list $views/munia_me_spares.txt {instance master x_um y_um orientation}]
  if {[compare_list "spare cells" {master x_um y_um orientation} $spares $listed]} {
    puts "views: [dict size $listed] spare cells listed with the database's master and place"
  }
  set listed [read_list $views/munia_me_revision.txt {bit instance master x_um y_um orientation drives}]
  if {[compare_list "revision cells" {bit master x_um y_um orientation drives} $revision_cells $listed]} {
    set drivers [lmap {name fields} $listed {expr {[lindex $fields end] eq "open" ? [continue] : $name}}]
    puts "views: [dict size $listed] revision cells listed with the database's master, place and net,\
      driven by [lsort -dictionary $drivers]"
  }
  finish
}

# Timing views of one corner
set corner $part
switch -- $corner {
  SS {
    set libraries $::env(WC_NLDM_LIB_FILES)
  }
  FF {
    set libraries $::env(BC_NLDM_LIB_FILES)
  }
  default {
    error "views: VIEWS_CHECK is layout, SS or FF, not $part"
  }
}
set model_file [need $views/munia_me_$corner.lib]
set sdc_file [need $views/munia_me_func_$corner.sdc]
set spef_file [need $views/munia_me_$corner.spef]
set netlist [need $views/munia_me.v]
if {[catch {netlist_ports $netlist} ports]} {
  fail "netlist: $ports"
  finish
}

# Read the model's pins and arcs
puts "views: reading $model_file"
if {[catch {liberty_read $model_file} statements]} {
  fail "$model_file: $statements"
  finish
}
set library [lindex [liberty_find $statements group library] 0]
if {[llength [liberty_find $statements group library]] != 1} {
  fail "$model_file holds [llength [liberty_find $statements group library]] libraries"
  finish
}
if {[lindex $library 2 0] ne "munia_me_$corner"} {
  fail "$model_file is library [lindex $library 2 0], not munia_me_$corner"
}
set library_body [lindex $library 3]
if {[liberty_attribute $library_body time_unit] ne "1ps"
    || [lindex [liberty_find $library_body complex capacitive_load_unit] 0 2] ne {1 fF}} {
  fail "$model_file is not in ps and fF"
  finish
}
set templates {}
foreach template [liberty_find $library_body group lu_table_template] {
  set index [liberty_find [lindex $template 3] complex index_1]
  if {[llength $index] == 1} {
    dict set templates [lindex $template 2 0] [liberty_numbers [lindex $index 0]]
  }
}
set cells [liberty_find $library_body group cell]
if {[llength $cells] != 1 || [lindex $cells 0 2 0] ne "munia_me"} {
  fail "$model_file does not hold exactly the cell munia_me"
  finish
}

# Collect each pin's direction and each arc's values, keyed by pin, kind,
# clock port and transition
proc table {group templates} {
  set body [lindex $group 3]
  set values [liberty_find $body complex values]
  set index [liberty_find $body complex index_1]
  if {[llength $values] != 1} {
    error "[lindex $group 1] has no values"
  }
  if {[llength [liberty_find $body complex index_2]]} {
    error "[lindex $group 1] has a second index"
  }
  set values [liberty_numbers [lindex $values 0]]
  if {[llength $values] == 1} {
    return [list {} $values]
  }
  if {[llength $index] == 1} {
    set index [liberty_numbers [lindex $index 0]]
  } elseif {[dict exists $templates [lindex $group 2 0]]} {
    set index [dict get $templates [lindex $group 2 0]]
  } else {
    error "[lindex $group 1] has no index"
  }
  return [list $index $values]
}

set model_pins {}
set model_arcs {}
set pin_groups [liberty_find [lindex $cells 0 3] group pin]
foreach bus [liberty_find [lindex $cells 0 3] group bus] {
  lappend pin_groups {*}[liberty_find [lindex $bus 3] group pin]
}
set kinds {setup_rising setup hold_rising hold rising_edge clock_to_output}
foreach pin $pin_groups {
  set name [lindex $pin 2 0]
  set body [lindex $pin 3]
  if {[catch {dict set model_pins $name [liberty_attribute $body direction]} message]} {
    fail "$model_file pin $name: $message"
    continue
  }
  foreach timing [liberty_find $body group timing] {
    set arc [lindex $timing 3]
    set type [liberty_attribute $arc timing_type]

    # Skip the clock ports' insertion arcs, which are not compared
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    if {![dict exists $kinds $type]} {
      fail "$model_file pin $name: arc type $type is not checked"
      continue
    }
    set kind [dict get $kinds $type]
    set clock [liberty_attribute $arc related_pin]
    foreach statement $arc {
      lassign $statement statement_kind table_name
      if {$statement_kind eq "attribute" && $table_name in {related_pin timing_type timing_sense}} {
        continue
      }
      if {$statement_kind eq "group" && $table_name in {rise_transition fall_transition}} {
        continue
      }
      if {$statement_kind eq "group" && $table_name in {rise_constraint fall_constraint cell_rise cell_fall}} {
        set transition [expr {[string match *rise* $table_name] ? "rise" : "fall"}]
        if {[catch {table $statement $templates} values]} {
          fail "$model_file pin $name: $values"
          continue
        }
        set key [list $name $kind $clock $transition]
        if {[dict exists $model_arcs $key]} {
          fail "$model_file pin $name: two $type arcs from $clock"
        }
        dict set model_arcs $key $values
        continue
      }
      fail "$model_file pin $name: '$table_name' in a $type arc is not understood"
    }
  }
}
puts "views: [dict size $model_pins] pins and [dict size $model_arcs] arc values in the model"

# Compare the model's pins with the netlist's ports
set supplies [lmap name [dict keys $model_pins] {expr {$name in {VDD VSS} ? $name : [continue]}}]
set signal_pins [dict remove $model_pins {*}$supplies]
set wrong [expr {![compare_keys "model pins" netlist [dict keys $ports] model [dict keys $signal_pins]]}]
dict for {name direction} $ports {
  if {[dict exists $signal_pins $name] && [dict get $signal_pins $name] ne $direction} {
    fail "model pin $name is [dict get $signal_pins $name], the netlist has $direction"
    incr wrong
  }
}
if {!$wrong} {
  puts "views: model pins and directions match the netlist"
}

# Check that each mode's constraints stand alone
foreach mode {func shift} {
  set stream [open [need $views/munia_me_${mode}_$corner.sdc]]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*source\s} $text] || [string match *-reference_pin* $text]} {
    fail "munia_me_${mode}_$corner.sdc depends on another file or on a reference pin"
  }
}

# Time the block at this corner as the model describes it
# Port delays, loads, input drivers and derates stay out, the way
# write_timing_model sees the block. The stand-alone constraints of the
# functional mode supply clocks, case analysis and exceptions.
suppress_message STA 1212
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  fail "the session's units are not ps and fF"
  finish
}

# Read the functional constraints without port delays, drivers and loads
puts "views: reading $sdc_file and $spef_file"
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command views_$command
  proc $command {args} {}
}
if {[catch {source $sdc_file} message]} {
  fail "$sdc_file: $message"
  finish
}
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  rename $command {}
  rename views_$command $command
}
unset_timing_derate
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
read_spef $spef_file

# Map each clock to its port
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

# Find each input's setup and hold margin to every capturing clock
# A margin is the data delay from the port less the capture clock's latency,
# plus the register's own setup, or the reverse for hold, at the worst
# register.
puts "views: timing [llength $data_inputs] inputs and [llength [all_outputs]] outputs at $corner"
set block_arcs {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach {path_delay kind} {max setup min hold} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $path_delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set latency [$end target_clk_delay]
        set path [$end path]
        set arrival [expr {[$path arrival] - [[$path start_path] arrival]}]
        set margin [expr {$kind eq "setup" ? $arrival - $latency + [$end margin] : $latency - $arrival + [$end margin]}]
        set key [list $name $kind [dict get $clock_ports [get_name [$end target_clk]]] $transition]
        set margin [sta::time_sta_ui $margin]
        if {![dict exists $block_arcs $key] || $margin > [dict get $block_arcs $key]} {
          dict set block_arcs $key $margin
        }
      }
    }
  }
}

# Find each output's latest arrival from every clock's rising edge, and the
# load on its net, where the model's table gives that arrival
set self_loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[[sta::get_port_pin_error pin $name] term] net]
  dict set self_loads $name [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
  foreach clock [all_clocks] {
    foreach transition {rise fall} {
      set ends [find_timing_paths -from $clock -${transition}_to $port -path_delay max -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [[$end path] tag] -> launch] || $launch ne [get_name $clock]} {
        fail "$name: the path from [get_name $clock] does not start at its rising edge: [[$end path] tag]"
        continue
      }
      set key [list $name clock_to_output [dict get $clock_ports [get_name $clock]] $transition]
      dict set block_arcs $key [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
}

# Compare the model with the block
# The model holds the block's own figures rounded to 0.01 fs, and the output
# tables give them at the net's own load by interpolating on load, which is
# good to a fraction of a picosecond. A tolerance of 3 ps still catches a
# driving cell counted into the arcs (about 25 ps) and a view of the other
# corner, which differs by tens of picoseconds.
set tolerance 3.0
compare_keys "arcs" block [dict keys $block_arcs] model [dict keys $model_arcs]
set worst {}
set wrong {}
dict for {key block_value} $block_arcs {
  if {![dict exists $model_arcs $key]} {
    continue
  }
  lassign $key name kind
  lassign [dict get $model_arcs $key] index values
  if {$kind eq "clock_to_output"} {
    set model_value [table_at $index $values [dict get $self_loads $name]]
  } else {
    set model_value [lindex $values 0]
  }
  set difference [expr {$model_value - $block_value}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $key $model_value $block_value]
  }
  if {abs($difference) > $tolerance} {
    dict incr wrong $kind
    if {[dict get $wrong $kind] <= 3} {
      fail [format "%s %s %s %s: model %.2f ps, block %.2f ps" {*}$key $model_value $block_value]
    }
  }
}
dict for {kind count} $wrong {
  if {$count > 3} {
    fail "[expr {$count - 3}] more $kind arcs differ by over $tolerance ps"
  }
}
foreach kind {setup hold clock_to_output} {
  if {![dict exists $worst $kind]} {
    fail "no $kind arcs compared"
    continue
  }
  lassign [dict get $worst $kind] difference key model_value block_value
  puts [format "views: %-15s %4d arcs, worst difference %+.2f ps at %s %s (model %.2f, block %.2f)" \
    $kind [llength [lmap arc [dict keys $block_arcs] {expr {[lindex $arc 1] eq $kind ? 1 : [continue]}}]] \
    $difference [lindex $key 0] [lindex $key 3] $model_value $block_value]
}
finish
