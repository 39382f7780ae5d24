# Hold delay cells

# Free the kit's hold delay cells (HB1xp67 to HB4xp67) for hold repair. The
# platform's pattern *xp*_ASAP7* in DONT_USE_CELLS bars them with the other
# small cells, so every hold repair was a string of BUFx2. The stages after
# this hook apply DONT_USE_CELLS again, so the pattern is replaced there by
# the names it matches, less the delay cells.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne "*xp*_ASAP7*"} {
    lappend barred $pattern
    continue
  }
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7* $name] && $name ni $barred} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) $barred
foreach cell [get_lib_cells */HB*xp67_ASAP7*] {
  unset_dont_use $cell
}
puts "Hold cells: [llength [get_lib_cells HB*xp67_ASAP7*]] delay cells free for hold repair"
