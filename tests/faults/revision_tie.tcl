# Deliberate test bug: a revision bit on the wrong tie, or a tie removed

set database build/flow/results/asap7/munia_me/base/3_place.odb
puts "revision tie: reading $database"
read_db $database
set block [ord::get_db_block]

proc revision_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "revision tie: no $name in the database"
    exit 1
  }
  $inst setDoNotTouch 0
  return $inst
}

# Move bit 3 from its low tie to its high tie, unless the environment asks
# for the open high tie of bit 6 to be removed
set fault wrong_tie
if {[info exists ::env(REVISION_FAULT)]} {
  set fault $::env(REVISION_FAULT)
}
switch -- $fault {
  wrong_tie {
    set low [revision_cell revision_3_lo]
    set high [revision_cell revision_3_hi]
    set net [[$low findITerm L] getNet]
    if {$net eq "NULL"} {
      puts "revision tie: revision_3_lo drives nothing"
      exit 1
    }
    [$low findITerm L] disconnect
    [$high findITerm H] connect $net
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts "revision tie: [$net getName] moved from revision_3_lo to revision_3_hi"
  }
  missing {
    odb::dbInst_destroy [revision_cell revision_6_hi]
    puts "revision tie: revision_6_hi removed"
  }
  default {
    puts "revision tie: REVISION_FAULT is wrong_tie or missing, not $fault"
    exit 1
  }
}

write_db $database
puts "revision tie: wrote $database"
