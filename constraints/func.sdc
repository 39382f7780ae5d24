# Munia-ME functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical-only, so they carry twice the derate.
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# west: dispatcher
set west_in [get_ports {cmd_valid cmd_data[*] blk_valid blk_data[*]}]
set west_out [get_ports {cmd_ready blk_ready}]
set_input_delay {*}$core_edge -max 400 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 400 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# north: AXI4 read
set north_in [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set north_out [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_rready}]
set_input_delay {*}$core_edge -max 550 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 550 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# east: results
set_input_delay {*}$core_edge -max 450 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# south: register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 1800 $reg_in
set_input_delay {*}$cfg_edge -min 0 $reg_in
set_output_delay {*}$cfg_edge -max 1800 $reg_out
set_output_delay {*}$cfg_edge -min 0 $reg_out

# south: scan ports
# Nothing shifts the chains in functional operation, where the scan ports get
# the shift mode's share of the period.
set_input_delay {*}$core_edge -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# scan lockup latch
# Stitching adds a DLLx1 latch where a chain passes from cfg_clk to clk. Its
# path to the next chain's SI carries nothing while scan_en is low, and the
# shift mode times it at the tester's clock. Bound it to one core period.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
  set_max_delay 1000 -ignore_clock_latency -from $scan_lockups
  # The lockup path has no hold relation between the asynchronous clocks
  set_false_path -hold -from $scan_lockups
}

# resets
set core_reset_first [get_cells u_reset_sync?first_stage*]
set cfg_reset_first [get_cells u_cfg_reset_sync?first_stage*]

# rst_n is asynchronous and enters only the core reset synchronizer. Bound its
# wire to the first stage to one core period.
set_max_delay 1000 -from [get_ports rst_n] -to $core_reset_first
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# cfg_rst_n is asynchronous and enters only the configuration reset
# synchronizer. Bound its wire to the first stage to one core period.
set_max_delay 1000 -from [get_ports cfg_rst_n] -to $cfg_reset_first
# cfg_rst_n has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_first

# register bridge
set cfg_request [get_cells u_reg_bridge?core_request*]
set core_request_first [get_cells u_reg_bridge?u_request_sync?first_stage*]
set cfg_held [get_cells {u_reg_bridge?held_write* u_reg_bridge?held_addr* u_reg_bridge?held_wdata*}]
set core_access [get_cells {u_reg_bridge?core_write* u_reg_bridge?core_addr* u_reg_bridge?core_wdata*}]
set core_acknowledge [get_cells u_reg_bridge?core_acknowledge*]
set cfg_acknowledge_first [get_cells u_reg_bridge?u_acknowledge_sync?first_stage*]
set core_read [get_cells u_reg_bridge?core_read_data*]
set cfg_read [get_cells u_reg_bridge?reg_rdata*]

# The request crosses to clk through a two-flop synchronizer. Bound it to one
# core period.
set_max_delay 1000 -ignore_clock_latency -from $cfg_request -to $core_request_first
# The request has no hold relation between the asynchronous clocks
set_false_path -hold -from $cfg_request -to $core_request_first

# The held access is stable from before the request rises until the
# acknowledge returns, and clk samples it two synchronizer stages later.
# Bound it to one core period.
set_max_delay 1000 -ignore_clock_latency -from $cfg_held -to $core_access
# The held access has no hold relation between the asynchronous clocks
set_false_path -hold -from $cfg_held -to $core_access

# The acknowledge crosses to cfg_clk through a two-flop synchronizer. Bound it
# to one core period.
set_max_delay 1000 -ignore_clock_latency -from $core_acknowledge -to $cfg_acknowledge_first
# The acknowledge has no hold relation between the asynchronous clocks
set_false_path -hold -from $core_acknowledge -to $cfg_acknowledge_first

# The read data is stable from the access until the request falls, and
# cfg_clk takes it once the acknowledge has passed its synchronizer. Bound it
# to one core period.
set_max_delay 1000 -ignore_clock_latency -from $core_read -to $cfg_read
# The read data has no hold relation between the asynchronous clocks
set_false_path -hold -from $core_read -to $cfg_read
