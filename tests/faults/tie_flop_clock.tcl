# Deliberate test bug: a functional flop with a tied clock

set database build/flow/results/asap7/munia_me/base/4_cts.odb
puts "tie flop clock: reading $database"
read_db $database
set block [ord::get_db_block]

# Pick the result formatter's spare_valid register, a functional flop
# whose name holds the word spare
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_result_formatter[./]spare_valid} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq "NULL"} {
  puts "tie flop clock: no spare_valid register in the result formatter"
  exit 1
}

# Move its clock pin onto a new tie cell beside it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] tied_clock_fault]
set net [odb::dbNet_create $block tied_clock_fault_net]
[$tie findITerm L] connect $net
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $net
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
puts "tie flop clock: [$flop getName] now has its CLK on [$tie getName]"

write_db $database
puts "tie flop clock: wrote $database"
