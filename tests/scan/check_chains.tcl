# Scan chain balance check

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set chain_count 16
set spread_limit 0.05

# Count the scan flops, leaving out the spare flops
# A spare flop is an SDFHx1_ASAP7_75t_R whose name begins with spare_. It
# has every input tied and belongs to no chain.
set scan_flops 0
set spare_flops {}
set unchained {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDFH* $cell]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && $cell eq "SDFHx1_ASAP7_75t_R"} {
    dict set spare_flops [$inst getName] 1
    continue
  }
  incr scan_flops
  dict set unchained [$inst getName] 1
}
puts "chain check: $scan_flops scan flops, [dict size $spare_flops] spare flops left out"

# Walk each chain back from scan_out, one driver at a time, so that
# functional loads on the QN nets never lead the trace astray
set chain_problems {}
set chain_lengths {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$scan_out eq "NULL" ? "NULL" : [$scan_out getNet]}]
  set length 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "is open"
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} {
        set problem "starts at $port"
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set problem "has no driver on [$net getName]"
      break
    }
    set cell [[$driver getMaster] getName]
    if {[dict exists $spare_flops [$driver getName]]} {
      set problem "passes through the spare flop [$driver getName]"
    } elseif {[string match SDFH* $cell]} {
      if {[dict exists $chained [$driver getName]]} {
        set problem "meets [$driver getName] twice"
        break
      }
      dict set chained [$driver getName] $chain
      dict unset unchained [$driver getName]
      incr length
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match DLL* $cell]} {
      set net [[$driver findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set problem "is driven by [$driver getName] ($cell)"
    }
  }
  if {$problem ne ""} {
    lappend chain_problems "chain $chain $problem"
  }
  lappend chain_lengths $length
  puts [format "chain %2d: %4d flops%s" $chain $length [expr {$problem eq "" ? "" : ", $problem"}]]
}

# Judge the count and the spread of lengths
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set spread [expr {$longest > 0 ? ($longest - $shortest) / double($longest) : 1.0}]
if {[dict size $unchained]} {
  lappend chain_problems "[dict size $unchained] scan flops are on no chain, such as\
    [join [lrange [lsort [dict keys $unchained]] 0 2] {, }]"
}
if {$spread > $spread_limit} {
  lappend chain_problems [format "spread %.1f%% is over %.0f%%" [expr {100 * $spread}] [expr {100 * $spread_limit}]]
}
puts [format "chain check: %d of %d scan flops on %d chains, lengths %d to %d (spread %.1f%%)" \
  [dict size $chained] $scan_flops $chain_count $shortest $longest [expr {100 * $spread}]]
if {[llength $chain_problems]} {
  error "chain check failed: [join $chain_problems {; }]"
}
puts "chain check: passed"
