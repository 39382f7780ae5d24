# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Put the core clock at the south centre, under the root of its tree
set centre [expr {round(($die_left + $die_right) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.168} -force_to_die_boundary

# Keep every other pin to its side, by prefix
set_io_pin_constraint -region left:* -pin_names [get_ports {cmd_* blk_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports res_*]
set_io_pin_constraint -region top:* -pin_names [get_ports axi_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {cfg_clk rst_n cfg_rst_n reg_* scan_*}]
