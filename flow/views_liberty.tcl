# Liberty view of one corner

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]

# Read the block at this corner
source [file join $project flow views_corner.tcl]

# Read the functional constraints without drivers and loads
# write_timing_model counts each input's driving cell into its arcs, and the
# clock port's into every arc (about 25 ps). The top times its own drivers, so
# they would count twice and make every clock-to-output that much later, which
# hides hold misses at the top. The output load is left out because a load set
# after read_spef is timed wrongly, and the model sets it aside anyway.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
source $project/constraints/func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}

# Write the model
write_timing_model -library_name munia_me_$corner -cell_name munia_me $views/munia_me_$corner.lib
puts "views: written $views/munia_me_$corner.lib"
