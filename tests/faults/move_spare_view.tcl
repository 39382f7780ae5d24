# Deliberate test bug: a spare cell listed one site off its place

set list_file build/views/munia_me_spares.txt
puts "move spare view: reading $list_file"
set stream [open $list_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[llength $lines] < 2} {
  puts "move spare view: $list_file lists no spare cell"
  exit 1
}

# Move the first listed cell one 0.054 um site to the right
set fields [split [lindex $lines 1] \t]
lset fields 2 [format %.3f [expr {[lindex $fields 2] + 0.054}]]
lset lines 1 [join $fields \t]
puts "move spare view: [lindex $fields 0] now listed at x [lindex $fields 2] um"

set stream [open $list_file w]
puts $stream [join $lines \n]
close $stream
puts "move spare view: wrote $list_file"
