# Placement repair and legalization
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, the global placement and the functional constraints
foreach library [corner_libraries SS] {
  read_liberty $library
}
read_db $out_dir/3_global_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_touch [get_nets scan_tie_low]

# Place the reset synchronizer's three flops beside rst_n at the south edge
# The clock tree gives them a branch of their own from the root, padded to the registers' mean arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_bottom [[$block getCoreArea] yMin]
set step [expr {round(2.0 * $dbu)}]
set offset [expr {-$step}]
foreach name {sync_first_reg sync_second_reg reset_register_reg} {
  set inst [$block findInst u_reset_sync.$name]
  if {$inst eq "NULL"} {
    error "place: u_reset_sync.$name not found"
  }
  $inst setLocation [expr {$pin_x + $offset}] $core_bottom
  $inst setPlacementStatus PLACED
  incr offset $step
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
