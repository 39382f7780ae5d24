# Hold slack at global route

set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Check the inputs
foreach name {RESULTS_DIR REPORTS_DIR SCRIPTS_DIR PLATFORM_DIR CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold gap: $name is not set"
  }
}
set corners $::env(CORNERS)
if {$corners ne {slow fast}} {
  error "hold gap: CORNERS is $corners, not slow fast"
}
set odb_file $::env(RESULTS_DIR)/5_1_grt.odb
if {![file readable $odb_file]} {
  error "hold gap: cannot read $odb_file"
}
set sdc_file $project_dir/constraints/flow.sdc
if {![file readable $sdc_file]} {
  error "hold gap: cannot read $sdc_file"
}

# Read the libraries of both corners and the database
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "hold gap: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold gap: $odb_file holds no block"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires from the routing guides
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  error "hold gap: $odb_file has no routing guides for -global_routing"
}
puts "hold gap: $guided nets carry routing guides"
estimate_parasitics -global_routing

# Read the flow's constraints with the built tree
cd $project_dir
set ::clock_tree_built 1
puts "hold gap: reading $sdc_file"
source $sdc_file
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "hold gap: port budgets of [lindex [split $name ,] 0] count from [get_full_name $pin]"
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  error "hold gap: the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Sort an endpoint into its class
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set port [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  if {$port eq "SI"} {
    return "scan link"
  }
  if {$port eq "D"} {
    return "register data"
  }
  return "other"
}

# Take the worst hold path of every endpoint at each corner
# A result that fills the path limit may have been cut short, so it stops the
# run.
set path_limit 200000
set endpoints {}
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max 1e6]
  if {[llength $paths] == 0} {
    error "hold gap: no hold path at the $corner corner"
  }
  if {[llength $paths] >= $path_limit} {
    error "hold gap: $corner corner reached the limit of $path_limit paths"
  }
  set worst inf
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "hold gap: slack $slack at $name"
    }
    set worst [expr {min($worst, $slack)}]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name class [endpoint_class $pin]
    }
    if {![dict exists $endpoints $name $corner] || $slack < [lindex [dict get $endpoints $name $corner] 0]} {
      dict set endpoints $name $corner [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  puts [format "hold gap: %s corner, %d hold paths, worst slack %.2f ps" $corner [llength $paths] $worst]
}

# Write one row per endpoint
file mkdir $::env(REPORTS_DIR)
set tsv_file [file join $::env(REPORTS_DIR) hold_gap.tsv]
set stream [open $tsv_file w]
puts $stream [join [list database $odb_file] \t]
puts $stream [join [list constraints $sdc_file] \t]
puts $stream [join [list parasitics global_routing] \t]
puts $stream [join [list unit ps] \t]
set classes {}
dict for {name timing} $endpoints {
  set row [list endpoint $name [dict get $timing class]]
  foreach corner $corners {
    if {[dict exists $timing $corner]} {
      lassign [dict get $timing $corner] slack startpoint
      lappend row [format %.3f $slack] $startpoint
    } else {
      lappend row - -
    }
  }
  puts $stream [join $row \t]
  dict incr classes [dict get $timing class]
}
close $stream
dict for {class count} $classes {
  puts [format "hold gap: %6d %s endpoints" $count $class]
}
puts "hold gap: written $tsv_file, [dict size $endpoints] endpoints"
