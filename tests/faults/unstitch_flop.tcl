# Deliberate test bug: a functional flop left off its chain

set database build/flow/results/asap7/munia_me/base/4_cts.odb
puts "unstitch flop: reading $database"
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
  puts "unstitch flop: no spare_valid register in the result formatter"
  exit 1
}

# Walk each chain back from scan_out to find the pin that the flop feeds
set after NULL
for {set chain 0} {$chain < 16 && $after eq "NULL"} {incr chain} {
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {$inst eq $flop} {
      set after $pin
      break
    }
    set cell [[$inst getMaster] getName]
    switch -regexp -- $cell {
      {^SDFH} { set pin [$inst findITerm SI] }
      {^DLL} { set pin [$inst findITerm D] }
      {^(BUF|HB)} { set pin [$inst findITerm A] }
      default { break }
    }
    set net [$pin getNet]
  }
}
if {$after eq "NULL"} {
  puts "unstitch flop: [$flop getName] is on no chain"
  exit 1
}

# Join the chain around the flop and leave its SI open
set scan_input [$flop findITerm SI]
set upstream [$scan_input getNet]
$after disconnect
$after connect $upstream
$scan_input disconnect
puts "unstitch flop: [$flop getName] taken off chain [expr {$chain - 1}], its SI open"

write_db $database
puts "unstitch flop: wrote $database"
