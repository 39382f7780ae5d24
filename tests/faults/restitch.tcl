# Scan re-stitch on the clock tree database

set database build/flow/results/asap7/munia_me/base/4_cts.odb
set ::env(REPORTS_DIR) [file normalize build/faults/restitch]
file mkdir $::env(REPORTS_DIR)
puts "restitch: reading $database"
read_db $database

# Stitch again as the clock tree step does, without writing the database
source flow/scan_restitch.tcl
puts "restitch: passed"
