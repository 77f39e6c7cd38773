# Integrator trial of the hand-off timing models: one session of scripts/try_views.py
# PART=flat times every port of the routed design with its SPEF, PART=model a top that reads the
# block's views. Both use flow/port_timing.tcl, at the characterization point (the SDC's driving
# cell and loads) and at a further point (a stronger driver and twice the loads), and write their
# figures to $WORK/<part>_<point>.txt.
source flow/settings.tcl
source flow/port_timing.tcl
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set further_driver $::env(FURTHER_DRIVER)
set further_loads $::env(FURTHER_LOADS)
file mkdir $work
set_thread_count 2

if {$::env(PART) eq "model"} {
  # The views as the chip reads them: the abstract, and the early and late models with -min and
  # -max, or one model for both where LIBERTY names one file
  foreach lef [physical_libraries] {
    read_lef $lef
  }
  read_lef $::env(VIEWS_DIR)/$top.lef
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  if {[info exists ::env(LIBERTY)]} {
    read_liberty $::env(LIBERTY)
    puts "try_views: read $::env(LIBERTY) for early and late timing"
  } else {
    read_liberty -min $::env(VIEWS_DIR)/${top}_${mode}_${corner}_min.lib
    read_liberty -max $::env(VIEWS_DIR)/${top}_${mode}_${corner}_max.lib
    puts "try_views: read ${top}_${mode}_${corner}_min.lib with -min and ${top}_${mode}_${corner}_max.lib with -max"
  }
  set count [port_timing::link_top $top $work/views_top.v]
  port_timing::top_constraints constraints/$mode.sdc u_block
  puts "try_views: top views_top links $top from its LEF and Liberty, $count ports and buses, derates off the block"
} else {
  # The routed design with its parasitics, as the models were written
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(OUT_DIR)/final.odb
  set dropped [port_timing::model_sdc constraints/$mode.sdc $mode $work/${mode}_for_flat.sdc]
  puts "try_views: read the final database at $corner, and constraints/$mode.sdc without [join $dropped {, }]; the SPEF is read after the drivers and loads of each point"
}

set ports [port_timing::sdc_ports constraints/$mode.sdc]
set spef [expr {$::env(PART) eq "flat" ? "$::env(OUT_DIR)/final.spef" : ""}]
foreach point {characterization further} driver [list "" $further_driver] scale [list 1.0 $further_loads] {
  set described [port_timing::drive_and_load $ports $driver $driver $scale $spef]
  set figures [port_timing::measure]
  port_timing::write $work/$::env(PART)_$point.txt $figures
  puts "try_views: $point point, $described: [llength $figures] figures"
}

# Show which model the top takes for hold at an output and for setup
if {$::env(PART) eq "model"} {
  set output [lindex [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] 0]
  set_false_path -from [all_inputs -no_clocks]
  foreach side {min max} {
    set end [lindex [find_timing_paths -to [get_ports $output] -path_delay $side -group_path_count 1] 0]
    if {$end ne ""} {
      set arc [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
      puts [format "try_views: %s path to %s, %.2f ps from the block's clock pin to the output" $side $output $arc]
    }
  }
}
