# Deliberate test bug: scan flops moved to another chain

set database build/flow/results/asap7/munia_me/base/4_cts.odb
set chain_report build/flow/reports/asap7/munia_me/base/scan_chains.txt
puts "move scan segment: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the flop order of every chain from the stitching report
set channel [open $chain_report]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain element instance cell
  if {[string match SDFH* $cell]} {
    dict lappend chains $chain $instance
  }
}
close $channel

proc scan_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "move scan segment: no instance $name"
    exit 1
  }
  return [$inst findITerm SI]
}

# Take 40 flops out of the middle of chain 3
set from_flops [dict get $chains 3]
set to_flops [dict get $chains 4]
set segment_first [scan_input [lindex $from_flops 300]]
set segment_after [scan_input [lindex $from_flops 340]]
set segment_in [$segment_first getNet]
set segment_out [$segment_after getNet]
$segment_after disconnect
$segment_after connect $segment_in

# Splice them into the middle of chain 4
set target [scan_input [lindex $to_flops 300]]
set target_in [$target getNet]
$segment_first disconnect
$segment_first connect $target_in
$target disconnect
$target connect $segment_out
puts "move scan segment: flops 300 to 339 of chain 3 now lie ahead of flop 300 of chain 4"

write_db $database
puts "move scan segment: wrote $database"
