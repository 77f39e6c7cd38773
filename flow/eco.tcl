# Timing ECO on the routed and filled database
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)
set source_db [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$out_dir/6_fill"}]

# Read every corner, the routed design and its extracted parasitics, one copy a corner
# With one SPEF read for several corners the fast corner's hold reads a few ps off; read it for each.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $source_db.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics for each corner
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $source_db.spef
}

# Time both modes' hold in one session
# The SDC is read after the parasitics, since it picks the register that the port budgets count from
# by the registers' clock arrival when it is read, as sign-off does. scan_en is left free, so that each
# QN to the next SI is timed as in shift mode; its own paths to the scan flops and gates are left out,
# since it changes only between shift and capture. Hold does not depend on the period, and both modes
# have the same hold uncertainty.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "eco: port budgets count from [budget_reference]"

# Slack at one pin and corner, in ps
proc pin_slack {pin corner side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path slack]]
}

proc report_slack {label} {
  global corners
  set figures {}
  foreach corner $corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    lappend figures [format "%s setup %.1f hold %.1f" $corner $setup $hold]
  }
  puts "eco: $label, [join $figures {, }] ps"
}
report_slack "routed"

# Hold endpoints under the margin at any corner, with their worst slack
# The new buffers' short nets have no extracted parasitics, and every net is routed again after the
# edits, which moves slack by a few ps, so a margin of 5 ps covers both. The timing here reads the
# extracted routes as sign-off does (r06: -8.0 ps at FF in both).
set hold_margin 5.0
set setup_reserve 40.0
proc hold_endpoints {} {
  global corners hold_margin
  set worst [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [$path pin]]
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

# Record each net's pins and each instance's master and place, to find what the edits touch
proc snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Pins over their slew limit at any corner, from the checker's report
set report_dir $out_dir/reports
file mkdir $report_dir
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  foreach line [split [read [set handle [open $report]]] "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $handle
  return [lsort -unique $pins]
}
# Find what needs mending
set endpoints [hold_endpoints]
set slew_pins [slew_violators $report_dir/6_eco_slew_before.rpt]
puts "eco: [dict size $endpoints] hold endpoints under $hold_margin ps at some corner, [llength $slew_pins] pins over their slew limit"
if {[dict size $endpoints] == 0 && [llength $slew_pins] == 0} {
  puts "eco: nothing to mend, the routed database stands"
  set changed 0
} else {
  # Take the fillers out, so that new cells have room next to their loads
  set changed 1
  remove_fillers
  set before [snapshot]
  global_route -start_incremental

  # Repair slew on the extracted parasitics, with the same margins as at global routing
  if {[llength $slew_pins]} {
    set_dont_use $repair_dont_use
    repair_design -slew_margin 20 -cap_margin 10
  }

  # Delay each hold endpoint's data by buffers at its pin, while its setup slack at SS allows
  # A buffer at FF adds about 10 ps; three rounds cover a miss of up to 25 ps.
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints [hold_endpoints]
    if {[dict size $endpoints] == 0} break
    set added 0
    set skipped 0
    dict for {pin slack} $endpoints {
      if {[llength [get_ports -quiet $pin]]} {
        incr skipped
        continue
      }
      set setup [pin_slack $pin SS max]
      if {$setup < $setup_reserve} {
        incr skipped
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_eco -net_name hold_eco_net
      incr added
    }
    puts "eco: round $round, [dict size $endpoints] hold endpoints, $added buffers added, $skipped left (ports, or too little setup slack)"
    if {$added == 0} break
  }

  # Legalize the new and resized cells only, with every other cell held in place
  # A site of padding each side keeps a new cell off its routed neighbours' pins.
  set held {}
  set placed {}
  dict for {name record} [lindex $before 1] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $record 0]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend placed [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute every net whose pins changed, or whose cells moved or were resized
  set after [snapshot]
  set moved [dict create]
  dict for {name record} [lindex $after 1] {
    if {![dict exists [lindex $before 1] $name] || [dict get [lindex $before 1] $name] ne $record} {
      dict set moved $name 1
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists [lindex $before 0] $name] || [dict get [lindex $before 0] $name] ne [dict get [lindex $after 0] $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [dict size $moved] cells new, moved or resized, $unrouted nets unrouted"

  # Route the touched nets globally, then every signal net again in detail along the guides
  # Incremental detailed routing did not converge on this block: each of its passes covers the whole
  # die (about 16 minutes), and in r06 (172 buffers) and r07 (43 buffers) its third pass stopped on a
  # pin that no edit had touched (DRT-1231), after which the counts rose again. Routing every net
  # again along the kept guides is what converged in the routing stage itself.
  global_route -end_incremental
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted more nets unrouted, to route every signal net again along its guide"
  # Route, and unroute the net of any pin that the router finds no access to past the old wires
  # Such a pin (DRT-1231) can lie on a net that the edits did not touch; routed again, it is reached.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt == 4 || [llength $pins] == 0} {
      puts "eco: detailed routing failed on attempt $attempt: $message"
      exit 1
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt found no access to $pin, net [$net getName] unrouted"
    }
  }
  check_antennas -report_file $report_dir/6_eco_antennas.rpt

  # Fill the rows again and connect the supplies of the new cells
  set fillers {}
  foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# Stop on a net that shares an instance's name: netlist readers and the SPEF reader refuse it
set clashes [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes]} {
  puts "eco: [llength $clashes] nets share an instance's name: [lrange $clashes 0 4]"
  exit 1
}

# Write the final database, its DEF, the netlist and the LEF list for the stream to GDS
write_db $out_dir/final.odb
write_def $out_dir/final.def
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [list $tap_master {*}$fillers] $out_dir/final.v
set lefs [open $out_dir/final.lefs w]
puts $lefs [join [physical_libraries] "\n"]
close $lefs

# Extract the final parasitics, or keep the routed ones when nothing changed
if {$changed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/final.spef
  }
  report_slack "after the ECO"
} else {
  file copy -force $source_db.spef $out_dir/final.spef
}
puts "eco: done"
