# Port timing of the block, measured alike on the routed design and on a top that reads its views
#
# flow/handoff.tcl corrects the timing models with these figures and scripts/try_views.tcl checks
# the models against them. Every non-clock input gets a zero input delay and every output a zero
# output delay against clk, without clock uncertainty, so that each figure is the port's own timing
# as the top sees it, its driver and load included. The figures, in ps, for a rise and for a fall
# at the port (at the registers for the clock tree):
#   setup       at an input, the period less the port's worst setup slack
#   hold        at an input, the negative of its worst hold slack
#   late        at an output, the latest arrival from the clock edge (the period less setup slack)
#   early       at an output, the earliest arrival (its hold slack)
#   comb_late:<input>, comb_early:<input>
#               at an output, the latest and earliest arrival from an input with a path to it
#   tree_late, tree_early
#               at clk, the latest and earliest clock arrival at the block's registers
# Where the model's slack is larger than the flat design's, the model is optimistic: for setup,
# hold, late, comb_late and tree_late where its figure is smaller, for the early ones where larger.

namespace eval port_timing {}

# The driving cell and the loads of a mode's SDC
# Returns a dictionary with driver {cell pin} and loads {{value ports} ...}, where ports is the
# command's port expression, such as [all_inputs] or [get_ports {prev_* cur_*}].
proc port_timing::sdc_ports {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set found [dict create loads {}]
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+(\[.*\])\s*$} $command -> cell pin ports]} {
      dict set found driver [list $cell $pin $ports]
    } elseif {[regexp {^\s*set_driving_cell\M} $command]} {
      error "port_timing: unparsed driving cell command in $sdc: [string trim $command]"
    } elseif {[regexp {^\s*set_load\s+([0-9.]+)\s+(\[.*\])\s*$} $command -> value ports]} {
      dict lappend found loads [list $value $ports]
    } elseif {[regexp {^\s*set_load\M} $command]} {
      error "port_timing: unparsed load command in $sdc: [string trim $command]"
    }
    set command ""
  }
  if {![dict exists $found driver] || ![llength [dict get $found loads]]} {
    error "port_timing: $sdc has no driving cell or no load"
  }
  return $found
}

# Drive and load the ports of the current design as the SDC does, or with other drivers on the data
# inputs and on the clock input, or with the loads scaled, on every port or on the outputs alone
# OpenSTA keeps a net's parasitics as it reduced them at the first timing, with the loads of that
# time, so a session that has timed the design reads its SPEF again, given as spef, after the change.
proc port_timing::drive_and_load {ports {data_driver ""} {clock_driver ""} {load_scale 1.0} {spef ""} {scaled all}} {
  lassign [dict get $ports driver] cell pin expression
  set_driving_cell -lib_cell $cell -pin $pin [uplevel #0 [list subst $expression]]
  set described "$cell"
  if {$data_driver ne ""} {
    set_driving_cell -lib_cell $data_driver -pin $pin [all_inputs -no_clocks]
    append described ", $data_driver on the data inputs"
  }
  if {$clock_driver ne ""} {
    set_driving_cell -lib_cell $clock_driver -pin $pin [get_ports clk]
    append described ", $clock_driver on clk"
  }
  foreach load [dict get $ports loads] {
    lassign $load value expression
    foreach port [uplevel #0 [list subst $expression]] {
      set scale [expr {$scaled eq "all" || [get_property $port direction] eq "output" ? $load_scale : 1.0}]
      set_load [expr {$value * $scale}] $port
    }
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  return "$described, [expr {$scaled eq "all" ? "loads" : "output loads"}] times $load_scale"
}

# Transition at each input pin of an instance, rise and fall, in ps: {port rf ps}
proc port_timing::pin_slews {instance} {
  set found {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_property $pin lib_pin_name]
    foreach rf {rise fall} {
      set value [get_property $pin slew_max_$rf]
      if {$value ne "" && [string is double -strict $value]} {
        lappend found [list $name $rf [ps $value]]
      }
    }
  }
  return $found
}

# Read a time in the session's units as ps
proc port_timing::ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Slack of one port for a transition at it, late (max) or early (min); empty where no path is timed
proc port_timing::port_slack {port rf side} {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return ""
  }
  set value [get_property $port slack_${side}_$rf]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [ps $value]
}

# Latest and earliest clock arrival at the registers, from report_clock_latency
# Returns {rise {min max} fall {min max}}.
proc port_timing::clock_latency {} {
  sta::with_output_to_variable report {report_clock_latency -clock [get_clocks clk] -include_internal_latency -digits 4}
  set found {}
  set rf ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set rf [expr {$from eq $to ? $from : ""}]
    } elseif {$rf ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
      dict set found $rf [list $low $high]
    }
  }
  if {![dict exists $found rise] || ![dict exists $found fall]} {
    error "port_timing: report_clock_latency gave no rise or no fall latency:\n$report"
  }
  return $found
}

# Measure every figure of the current design; returns a list of {port arc rf ps}
proc port_timing::measure {} {
  set period [ps [get_property [get_clocks clk] period]]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set figures {}

  # Input-to-output paths, where the input is a start point of the output's fanin
  foreach output $outputs {
    set starts [lmap pin [get_fanin -to $output -startpoints_only -flat] {get_full_name $pin}]
    foreach input $inputs {
      if {[get_full_name $input] ni $starts} continue
      foreach rf {rise fall} {
        foreach {side arc} {max comb_late min comb_early} {
          set end [lindex [find_timing_paths -from $input -${rf}_to $output -path_delay $side -group_path_count 1] 0]
          if {$end ne ""} {
            lappend figures [list [get_full_name $output] $arc:[get_full_name $input] $rf [expr {[$end data_arrival_time] * 1e12}]]
          }
        }
      }
    }
  }

  # Clock-to-output arrivals, with the paths from inputs false
  set_false_path -from $inputs
  foreach output $outputs {
    foreach rf {rise fall} {
      set late [port_slack $output $rf max]
      set early [port_slack $output $rf min]
      if {$late ne ""} {
        lappend figures [list [get_full_name $output] late $rf [expr {$period - $late}]]
      }
      if {$early ne ""} {
        lappend figures [list [get_full_name $output] early $rf $early]
      }
    }
  }
  unset_path_exceptions -from $inputs

  # Input setup and hold, with the paths to outputs false
  set_false_path -to $outputs
  foreach input $inputs {
    foreach rf {rise fall} {
      set setup [port_slack $input $rf max]
      set hold [port_slack $input $rf min]
      if {$setup ne ""} {
        lappend figures [list [get_full_name $input] setup $rf [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        lappend figures [list [get_full_name $input] hold $rf [expr {-$hold}]]
      }
    }
  }
  unset_path_exceptions -to $outputs

  # Clock tree, latest and earliest arrival at the registers
  dict for {rf range} [clock_latency] {
    lassign $range low high
    lappend figures [list clk tree_early $rf $low] [list clk tree_late $rf $high]
  }
  return $figures
}

# Write figures to a file, a line each: port arc rf ps
proc port_timing::write {file figures} {
  set handle [open $file w]
  foreach figure [lsort -dictionary $figures] {
    lassign $figure port arc rf value
    puts $handle [format "%s %s %s %.4f" $port $arc $rf $value]
  }
  close $handle
}

# Copy a mode's SDC without the commands that match any of the patterns; returns what was dropped
proc port_timing::sdc_copy {sdc copy patterns} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set kept ""
  set dropped {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set drop 0
    foreach pattern $patterns {
      if {[regexp $pattern $command]} {
        set drop 1
      }
    }
    if {$drop} {
      lappend dropped [string trim $command]
    } else {
      append kept $command
    }
    set command ""
  }
  set handle [open $copy w]
  puts -nonewline $handle $kept
  close $handle
  return $dropped
}

# Loads that drive_and_load gives the ports at the characterization point, by port name
proc port_timing::loads {ports} {
  set found {}
  foreach load [dict get $ports loads] {
    lassign $load value expression
    foreach port [uplevel #0 [list subst $expression]] {
      dict set found [get_full_name $port] $value
    }
  }
  return $found
}

# Write and link a top that only wires the block to ports of the same names, from its LEF master
proc port_timing::link_top {top netlist} {
  set buses {}
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "port_timing: no LEF master $top"
  }
  foreach mterm [$master getMTerms] {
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
  set handle [open $netlist w]
  puts $handle "module views_top (\n[join $declarations ,\n]\n);\n  $top u_block (\n[join $connections ,\n]\n  );\nendmodule"
  close $handle
  read_verilog $netlist
  link_design views_top
  return [dict size $buses]
}

# Clock and derates of a mode's SDC on the top, with the block's instance kept out of the derates
# The models carry the block's on-chip variation, so the top must not derate the block's arcs again.
# The clock is propagated, since with an ideal clock OpenSTA takes the block's clock tree path (its
# min and max_clock_tree_path arcs) out of every clock-to-output arc.
proc port_timing::top_constraints {sdc instance} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set command ""
  set taken 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(set period |create_clock\M|set_timing_derate\M)} $command]} {
      uplevel #0 $command
      incr taken
    }
    set command ""
  }
  if {![llength [all_clocks]]} {
    error "port_timing: $sdc creates no clock"
  }
  set_propagated_clock [all_clocks]
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 [get_cells $instance]
  }
  return $taken
}

# A mode's SDC as the models are written and the flat design is timed with it
# Drivers, loads and port delays go, with the script that sets the delays; port_timing::drive_and_load
# and port_timing::measure set their own. In shift, scan_en and scan_mode are held high by case
# analysis, which leaves them without arcs and, with the kit's clock gates, the registers behind the
# gates untimed, so the case analysis goes too and the shift models have their arcs. The clock is
# propagated. Returns the names of the commands dropped.
proc port_timing::model_sdc {sdc mode copy} {
  set patterns [list {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|source)\M} {at_mean_arrival}]
  if {$mode eq "shift"} {
    lappend patterns {^\s*set_case_analysis\M}
  }
  set dropped [sdc_copy $sdc $copy $patterns]
  read_sdc $copy
  set_propagated_clock [all_clocks]
  return [lsort -unique [lmap command $dropped {lindex [split $command] 0}]]
}
