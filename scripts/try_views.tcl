# Integrator trial of the hand-off views
source flow/settings.tcl
set top $::env(TOP)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
set_thread_count 2

# Print the timing of one port in ps, in the terms of write_timing_model
# An input's setup is its data delay less the register's clock delay plus the setup time, and its
# hold the clock delay less the data delay plus the hold time. An output's arrival counts from the edge.
proc port_figures {source port} {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "input"} {
    foreach {arc side} {setup max hold min} {
      set end [lindex [find_timing_paths -from $pin -path_delay $side -group_path_count 1] 0]
      if {$end eq ""} {
        puts "try_views: figure $source $port $arc none"
        continue
      }
      set path [$end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock [$end target_clk_delay]
      set value [expr {$arc eq "setup" ? $data - $clock + [$end margin] : $clock - $data + [$end margin]}]
      puts [format "try_views: figure %s %s %s %.2f %s" $source $port $arc [sta::time_sta_ui $value] \
        [get_full_name [$end pin]]]
    }
  } else {
    foreach {arc side} {output_late max output_early min} {
      set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
      if {$end eq ""} {
        puts "try_views: figure $source $port $arc none"
        continue
      }
      puts [format "try_views: figure %s %s %s %.2f %s" $source $port $arc \
        [sta::time_sta_ui [$end data_arrival_time]] [get_full_name [[[$end path] start_path] pin]]]
    }
  }
}
set ports [split $::env(PORTS) ,]

# Time the block as an integrator sees it, by its views in a top that only wires it to ports
if {$::env(PART) eq "model"} {
  foreach lef [physical_libraries] {
    read_lef $lef
  }
  set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $handoff_dir}]
  read_lef $views_dir/$top.lef
  read_liberty $views_dir/${top}_$corner.lib

  # Write the top netlist from the abstract's signal pins
  set buses {}
  foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $direction $index
    } else {
      dict set buses $name [list $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name figures} [lsort -stride 2 -index 0 $buses] {
    set range ""
    if {[llength $figures] > 1} {
      set indices [lmap {direction index} $figures {set index}]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [lindex $figures 0] $range$name"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $work_dir/views_top.v w]
  puts $handle "module views_top (\n[join $declarations ,\n]\n);\n  $top u_block (\n[join $connections ,\n]\n  );\nendmodule"
  close $handle
  read_verilog $work_dir/views_top.v
  link_design views_top
  puts "try_views: top views_top links $top from its LEF and its $corner Liberty, [dict size $buses] ports and buses"

  # Clock the block from a port that adds no latency, and load the outputs as the functional SDC does
  # The clock must be propagated, since with an ideal clock OpenSTA takes the block's clock tree path
  # (its min and max_clock_tree_path arcs) out of every clock-to-output arc. No figure depends on
  # the period.
  create_clock -name clk -period 925.9 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 10 [get_ports -quiet {prev_* cur_*}]
  set_load 5 [get_ports -quiet {pix_out_* scan_out*}]
  foreach port $ports {
    port_figures model $port
  }
  exit 0
}

# Time the same ports on the routed design, with the same constraints as the model
set ::clock_tree_built 1
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(OUT_DIR)/final.odb
read_spef $::env(OUT_DIR)/final.spef
puts "try_views: read the final database and its parasitics at $corner"

# Read constraints/func.sdc without its driving cells, as the model was written
set kept {}
set command ""
foreach line [split [read [set handle [open constraints/func.sdc]]] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
close $handle
set handle [open $work_dir/try_views_func.sdc w]
puts -nonewline $handle $kept
close $handle
read_sdc $work_dir/try_views_func.sdc
foreach port $ports {
  port_figures flat $port
}

# Time them again without the derates, which write_timing_model sets aside
unset_timing_derate
foreach port $ports {
  port_figures nominal $port
}
