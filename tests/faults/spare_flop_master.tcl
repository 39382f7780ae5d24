# Deliberate test bug: a spare flop of another master

set database build/flow/results/asap7/munia_me/base/3_place.odb
puts "spare flop master: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the first spare flop by name
set spares [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"
    ? [$inst getName] : [continue]}}]]
if {[llength $spares] == 0} {
  puts "spare flop master: the database holds no spare flop"
  exit 1
}
set inst [$block findInst [lindex $spares 0]]

# Swap it to its LVT twin, which has the same pins and footprint
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set kept [$inst isDoNotTouch]
$inst setDoNotTouch 0
if {![$inst swapMaster $twin]} {
  puts "spare flop master: [$inst getName] cannot take [$twin getName]"
  exit 1
}
$inst setDoNotTouch $kept
puts "spare flop master: [$inst getName] is now a [$twin getName]"

write_db $database
puts "spare flop master: wrote $database"
