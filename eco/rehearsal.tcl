# Rehearsal fix in the sequencer

# Rebuild only gates of the sequencer with this much setup slack at SS (ps)
set unit u_sequencer/
set minimum_slack 100.0

# Clone the register
# The clone stays off the scan chains, with SE and SI on its group's tie, so
# it loads D in shift mode too and no chain length changes.
set original [register u_sequencer/stage3_first_x\[2\]]
set clone [spare SDFH [list $original]]
foreach pin {SE SI} {
  if {[tie_level $clone $pin] ne "low"} {
    error "rehearsal: $clone/$pin is not tied low"
  }
}
connect $clone D [pin_net $original D]
connect $clone CLK [clock_leaf $clone $original]
set clone_output [new_net rehearsal_clone_qn]
connect $clone QN $clone_output

# Move the half of the functional loads that lies nearest the clone
set functional {}
foreach load [loads [pin_net $original QN]] {
  lassign $load name pin
  if {$pin ne "SI"} {
    lappend functional [list $name $pin [distance $name [list $clone]]]
  }
}
set functional [lsort -real -index 2 $functional]
set moved [lrange $functional 0 [expr {[llength $functional] / 2 - 1}]]
foreach load $moved {
  lassign $load name pin away
  connect $name $pin $clone_output
}
puts "rehearsal: [llength $moved] of [llength $functional] loads of $original moved to $clone"

# Find the gate of a kind nearest the register with slack to spare
set rebuilt {}
proc nearest_gate {kind} {
  global unit original minimum_slack rebuilt
  set candidates {}
  foreach name [cells_of_kind $kind $unit] {
    set output [pin_net $name Y]
    if {$output eq "" || [dict exists $rebuilt $name] || [llength [loads $output]] == 0
        || [llength [[$::block findNet $output] getBTerms]]} {
      continue
    }
    lappend candidates [list $name [distance $name [list $original]]]
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {[setup_slack $name Y] >= $minimum_slack} {
      dict set rebuilt $name $kind
      puts [format "rehearsal: rebuilding %s (%s), %.1f um from the register, %.1f ps of setup slack" \
        $name $kind [lindex $candidate 1] [setup_slack $name Y]]
      return $name
    }
  }
  error "rehearsal: no $kind gate in $unit with $minimum_slack ps of slack"
}

# Move every load of a gate to a new output
proc move_output {gate net} {
  foreach load [loads [pin_net $gate Y]] {
    connect {*}$load $net
  }
}

# Rebuild A1&A2 | B1&B2 as NAND2 into NAND2
set gate [nearest_gate AO22]
set left [spare NAND2 [list $gate]]
set right [spare NAND2 [list $gate]]
set join [spare NAND2 [list $gate]]
connect $left A [pin_net $gate A1]
connect $left B [pin_net $gate A2]
connect $right A [pin_net $gate B1]
connect $right B [pin_net $gate B2]
set left_net [new_net rehearsal_ao22_left]
set right_net [new_net rehearsal_ao22_right]
connect $left Y $left_net
connect $right Y $right_net
connect $join A $left_net
connect $join B $right_net
set output [new_net rehearsal_ao22]
connect $join Y $output
move_output $gate $output

# Rebuild A1&A2 | B as NAND2 into NAND2, with B inverted
set gate [nearest_gate AO21]
set product [spare NAND2 [list $gate]]
set invert [spare INV [list $gate]]
set join [spare NAND2 [list $gate]]
connect $product A [pin_net $gate A1]
connect $product B [pin_net $gate A2]
connect $invert A [pin_net $gate B]
set product_net [new_net rehearsal_ao21_product]
set invert_net [new_net rehearsal_ao21_b]
connect $product Y $product_net
connect $invert Y $invert_net
connect $join A $product_net
connect $join B $invert_net
set output [new_net rehearsal_ao21]
connect $join Y $output
move_output $gate $output

# Rebuild (A1 | A2) & B as NOR2 into NOR2, with B inverted
set gate [nearest_gate OA21]
set sum [spare NOR2 [list $gate]]
set invert [spare INV [list $gate]]
set join [spare NOR2 [list $gate]]
connect $sum A [pin_net $gate A1]
connect $sum B [pin_net $gate A2]
connect $invert A [pin_net $gate B]
set sum_net [new_net rehearsal_oa21_sum]
set invert_net [new_net rehearsal_oa21_b]
connect $sum Y $sum_net
connect $invert Y $invert_net
connect $join A $sum_net
connect $join B $invert_net
set output [new_net rehearsal_oa21]
connect $join Y $output
move_output $gate $output

# Rebuild a second A1&A2 | B1&B2 as AOI22 and INV
set gate [nearest_gate AO22]
set term [spare AOI22 [list $gate]]
set invert [spare INV [list $gate]]
foreach pin {A1 A2 B1 B2} {
  connect $term $pin [pin_net $gate $pin]
}
set term_net [new_net rehearsal_aoi22]
connect $term Y $term_net
connect $invert A $term_net
set output [new_net rehearsal_ao22_second]
connect $invert Y $output
move_output $gate $output
