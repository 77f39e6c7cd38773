# Database copy with too many SLVT cells
set database $::env(DATABASE)
set fault_database $::env(FAULT_DATABASE)
set wanted_share 0.30

puts "slvt_fault: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the standard cells as the floorplan check counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  lappend cells $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set wanted [expr {int(ceil($wanted_share * [llength $cells]))}]

# Swap cells to their SLVT twins in database order until the share is reached
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr slvt
  incr swapped
}
puts [format "slvt_fault: %d cells swapped to SLVT masters, %d of %d standard cells are SLVT (%.2f%%)" \
  $swapped $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
if {$slvt < $wanted} {
  puts "slvt_fault: only $slvt cells could be SLVT, $wanted wanted"
  exit 1
}

write_db $fault_database
puts "slvt_fault: written $fault_database"
