# Database copy with a hand-off fault, for the guards of the layout step of flow/handoff.tcl
#   supply: VDD gains a pin shape on M8 beside its M9 straps
#   edge:   a signal port gains a pin shape inside the die, on no edge
set database $::env(DATABASE)
set fault_database $::env(FAULT_DATABASE)
set faults $::env(FAULTS)

puts "handoff_fault: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set y_mid [expr {([$die yMin] + [$die yMax]) / 2}]
set size [expr {$dbu / 2}]

proc add_pin {bterm layer_name x y size} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "handoff_fault: no layer $layer_name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $size}] [expr {$y + $size}]
  $bpin setPlacementStatus PLACED
  puts "handoff_fault: [$bterm getName] gained a $layer_name pin shape at\
    [format "%.3f %.3f" [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]] um"
}

if {"supply" in $faults} {
  set bterm [$block findBTerm VDD]
  if {$bterm eq "NULL"} {
    error "handoff_fault: no VDD port"
  }
  add_pin $bterm M8 $x_mid $y_mid $size
}

if {"edge" in $faults} {
  set bterm [$block findBTerm cur_tready]
  if {$bterm eq "NULL"} {
    error "handoff_fault: no cur_tready port"
  }
  add_pin $bterm M4 $x_mid $y_mid $size
}

write_db $fault_database
puts "handoff_fault: wrote $fault_database"
