# Hand-off views
source flow/settings.tcl
source flow/port_timing.tcl
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
lassign [split $::env(STEP) _] step mode corner
# Two threads are enough, since reading the database and the parasitics takes most of each step.
set_thread_count 2

# Write a generated file with its first line
proc write_text {file first_line text} {
  set handle [open $file w]
  fconfigure $handle -translation lf
  puts $handle $first_line
  puts -nonewline $handle $text
  close $handle
  puts "handoff: wrote $file"
}

# Write the layout views, which need no timing
if {$step eq "layout"} {
  read_db $out_dir/final.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Copy the filled layout that sign-off judges
  file copy -force $out_dir/final.gds $handoff_dir/$top.gds
  puts "handoff: copied the filled layout to $handoff_dir/$top.gds"

  # Copy the parasitics
  # The platform's extraction rules have a single corner, so the flow extracts once and this one
  # SPEF serves SS, TT and FF, as it does in sign-off. It is no per-corner extraction.
  file copy -force $out_dir/final.spef $handoff_dir/$top.spef
  puts "handoff: copied the parasitics to $handoff_dir/$top.spef, for SS, TT and FF alike"

  # Write the netlist without taps and fillers, and the one for LVS with them and the supplies
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/$top.v
  puts "handoff: wrote $handoff_dir/$top.v without [llength $physical_only] physical-only cells"
  write_verilog -include_pwr_gnd $handoff_dir/${top}_lvs.v
  puts "handoff: wrote $handoff_dir/${top}_lvs.v with taps, fillers and supply connections"

  # Write the abstract and read back its pins and occupied layers
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
  set abstract [read [set handle [open $work_dir/abstract.lef]]]
  close $handle
  set pin_uses {}
  set pin_layers {}
  set obstruction_layers {}
  set section ""
  foreach line [split $abstract \n] {
    if {[regexp {^  PIN (\S+)$} $line -> section]} continue
    if {$line eq "  OBS"} {
      set section OBS
    } elseif {[string match "  END*" $line]} {
      set section ""
    } elseif {$section eq "OBS" && [regexp {LAYER (\S+) ;} $line -> layer]} {
      lappend obstruction_layers $layer
    } elseif {$section ne "" && [regexp {USE (\S+) ;} $line -> use]} {
      dict set pin_uses $section $use
    } elseif {$section ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
      dict lappend pin_layers $section $layer
    }
  }
  if {![llength $obstruction_layers]} {
    puts "handoff: ERROR the abstract has no obstruction"
    exit 1
  }

  # Check that the supplies are pins on M9
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pin_uses $name] || [dict get $pin_uses $name] ne $use
        || [lsort -unique [dict get $pin_layers $name]] ne $supply_pin_layer} {
      puts "handoff: ERROR $name is not a $use pin on $supply_pin_layer in the abstract"
      exit 1
    }
  }
  puts "handoff: abstract has [dict size $pin_uses] pins, VDD and VSS on $supply_pin_layer"

  # Take the routing layers that the abstract marks occupied, and the cut layers between them
  # The grid stacks vias from M1 to M9, so every cut layer between two occupied metals is used.
  # V9 stays open, since the top lands on the supply pins from above.
  set routing_layers {}
  foreach name $obstruction_layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers $layer
    }
  }
  set obstructed {}
  foreach layer [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} $routing_layers] {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "CUT" && [lsearch $obstructed [$below getLowerLayer]] >= 0} {
      lappend obstructed $below
    }
    lappend obstructed $layer
  }

  # Obstruct each layer over the die, clear of its pins by the layer's spacing
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lines {}
  foreach layer $obstructed {
    set name [$layer getName]
    set shape [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $pin_shapes $name]} {
      set spacing [$layer getSpacing]
      foreach rect [dict get $pin_shapes $name] {
        lassign $rect x0 y0 x1 y1
        set clear [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        set shape [odb::subtractSet $shape $clear]
      }
    }
    set rects [lmap rect [odb::getRectangles $shape] {list [$rect yMin] [$rect xMin] [$rect xMax] [$rect yMax]}]
    lappend lines "    LAYER $name ;"
    foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
      lassign $rect y0 x0 x1 y1
      lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
  set lef {}
  set section ""
  foreach line [split [string trimright $abstract \n] \n] {
    if {$line eq "  OBS"} {
      set section OBS
      lappend lef $line {*}$lines
    } elseif {$section eq "OBS" && $line eq "  END"} {
      set section ""
    }
    if {$section ne "OBS"} {
      lappend lef $line
    }
  }
  write_text $handoff_dir/$top.lef \
    "# Generated by flow/handoff.tcl from the final database with write_abstract_lef, obstructions cleared around the pins. Do not edit." \
    "[join $lef \n]\n"
  puts "handoff: obstructions on [join [lmap layer $obstructed {$layer getName}] { }]"

  # Find each pin's side and place along its edge
  set rows {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set figures [list [$bterm getName] $direction [[$box getTechLayer] getName] $x $y \
          [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
          lappend supplies $figures
        } elseif {[$box xMin] == [$die xMin]} {
          dict lappend rows west $figures
        } elseif {[$box xMax] == [$die xMax]} {
          dict lappend rows east $figures
        } elseif {[$box yMax] == [$die yMax]} {
          dict lappend rows north $figures
        } elseif {[$box yMin] == [$die yMin]} {
          dict lappend rows south $figures
        } else {
          puts "handoff: ERROR pin [$bterm getName] lies on no edge of the die"
          exit 1
        }
      }
    }
  }

  # Write the pin order, from the south end of the west and east edges and the west end of the others
  set format "%-18s %-9s %-6s %-5s %10s %10s %9s %9s %5s"
  set table [list \
    [format "# Pin order of %s, die %.3f by %.3f um, origin at its south-west corner" $top \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    "# Positions are the centres of the pin shapes in um. Order counts from 1 along each edge, from the south" \
    "# end of the west and east edges and from the west end of the north and south edges." \
    "" [format $format "# pin" direction side layer x_um y_um width_um height_um order]]
  foreach side {west east north south} {
    set axis [expr {$side in {west east} ? 4 : 3}]
    set order 0
    foreach figures [lsort -real -index $axis [lsort -dictionary -index 0 [dict get $rows $side]]] {
      lassign $figures name direction layer x y width height
      lappend table [format "%-18s %-9s %-6s %-5s %10.3f %10.3f %9.3f %9.3f %5d" \
        $name $direction $side $layer $x $y $width $height [incr order]]
    }
    puts "handoff: $order pins on the $side edge"
  }
  lappend table "" "# Supply pins on $supply_pin_layer, straps over the die seen from the top, in order from the west"
  set order 0
  foreach figures [lsort -real -index 3 $supplies] {
    lassign $figures name direction layer x y width height
    lappend table [format "%-18s %-9s %-6s %-5s %10.3f %10.3f %9.3f %9.3f %5d" \
      $name $direction top $layer $x $y $width $height [incr order]]
  }
  write_text $handoff_dir/$top.pins.txt \
    "# Generated by flow/handoff.tcl from the final database. Do not edit." "[join $table \n]\n"
  puts "handoff: $order supply straps on $supply_pin_layer"
  exit 0
}

# Read the final layout and its parasitics at one corner, or at each of several
proc read_layout {out_dir corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
  } else {
    foreach library [corner_libraries $corners] {
      read_liberty $library
    }
  }
  read_db $out_dir/final.odb
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $out_dir/final.spef
    }
  } else {
    read_spef $out_dir/final.spef
  }
  puts "handoff: read the final database and its parasitics at [join $corners {, }]"
}

# Constraints of one mode that stand alone
# The project's SDC resolves its port budgets against the built tree as it is read. at_mean_arrival
# names the register nearest the mean clock arrival at every corner loaded, so all three are read,
# and write_sdc then gives that register as a plain -reference_pin, with every figure as a number.
if {$step eq "sdc"} {
  read_layout $out_dir {SS TT FF}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set references [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}]]
  write_sdc -no_timestamp -digits 4 $work_dir/${mode}_written.sdc
  set written [read [set handle [open $work_dir/${mode}_written.sdc]]]
  close $handle

  # Drop the writer's banner and repeated lines, and refuse any script or budget call left in
  # The SRAM derates come once for each corner's copy of its library, under one name.
  set commands {}
  foreach line [lsearch -all -inline -not -regexp [split $written \n] {^#|^$}] {
    if {[lsearch -exact $commands $line] < 0} {
      lappend commands $line
    }
  }
  if {[llength [lsearch -all -regexp $commands {^source |at_mean_arrival|mean_clock_arrival}]]} {
    puts "handoff: ERROR the written constraints still call a script"
    exit 1
  }
  set header [list \
    "# $top constraints of mode $mode on the routed block" \
    "# Times are in ps and capacitances in fF, as in the kit's Liberty." \
    "# Port delays count from the clock arrival at [join $references {, }]," \
    "# the register nearest the mean clock arrival at SS, TT and FF." \
    "set_units -time ps -capacitance fF"]
  write_text $handoff_dir/${top}_$mode.sdc \
    "# Generated by flow/handoff.tcl from constraints/$mode.sdc and the final database. Do not edit." \
    "[join [concat $header $commands] \n]\n"
  puts "handoff: [llength $commands] constraints in mode $mode, reference pin [join $references {, }]"
  exit 0
}

# Liberty timing models of one mode at one corner
# The chip reads an early and a late model of each corner, with read_liberty -min and -max, and
# times hold with the first and setup with the second. Both must carry the block's on-chip variation
# as constraints/<mode>.sdc states it, and follow the driver and the load that the chip gives a port.
# OpenSTA's write_timing_model gives none of that: it sets the SDC's derates aside while it works,
# writes the late clock-to-output and input-to-output arrivals only, characterizes every input with
# an ideal edge and would count a port's driving cell into every arc. So the model step writes the
# tool's model without drivers or loads and times every port of the flat design at the calibration
# points below, and the views step corrects that model arc by arc to the flat timing.

# Constraints that a model is written with, see port_timing::model_sdc
proc model_constraints {mode work_dir} {
  set names [port_timing::model_sdc constraints/$mode.sdc $mode $work_dir/${mode}_for_model.sdc]
  if {"set_driving_cell" ni $names || "set_load" ni $names} {
    puts "handoff: ERROR constraints/$mode.sdc has no set_driving_cell or no set_load to drop"
    exit 1
  }
  puts "handoff: dropped commands from constraints/$mode.sdc: [join $names {, }]"
  return $work_dir/${mode}_for_model.sdc
}

# Calibration points, each with its data input driver, clock driver and output load scale: the
# characterization point (the SDC's driving cell and loads), a stronger and a weaker driver on the
# data inputs alone and on the clock input alone, which give each arc its course against the
# transition at its input pins, and four times the loads on the outputs alone, which gives an output
# arc its course against the load
set strong_driver BUFx16f_ASAP7_75t_L
set weak_driver BUFx2_ASAP7_75t_L
set load_scale 4.0
set calibration_points [list characterization {} {} 1.0 data_strong $strong_driver {} 1.0 \
  data_weak $weak_driver {} 1.0 clock_strong {} $strong_driver 1.0 clock_weak {} $weak_driver 1.0 load {} {} $load_scale]

if {$step eq "model"} {
  read_layout $out_dir $corner
  model_constraints $mode $work_dir

  # Write the model
  write_timing_model -library_name ${top}_${mode}_${corner} -cell_name $top $work_dir/${top}_${mode}_${corner}_written.lib
  set model [read [set handle [open $work_dir/${top}_${mode}_${corner}_written.lib]]]
  close $handle

  # Give the model the die's area, which the block takes at the top
  # OpenSTA writes the sum of the cells' areas, without a semicolon.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [format "%.4f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $model "\n\\1area : $area ;\n" model]} {
    puts "handoff: ERROR the model has no area"
    exit 1
  }

  # Declare the supplies as power and ground pins, which OpenSTA writes as plain inputs
  regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [[$bterm getNet] getSigType] {
      POWER { lappend supplies [$bterm getName] primary_power $voltage }
      GROUND { lappend supplies [$bterm getName] primary_ground 0 }
    }
  }
  set maps {}
  foreach {name type value} $supplies {
    set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set start [string first $plain $model]
    if {$start < 0} {
      puts "handoff: ERROR the model has no plain pin $name to declare as $type"
      exit 1
    }
    set model [string replace $model $start [expr {$start + [string length $plain] - 1}] \
      "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"]
    lappend maps "  voltage_map ($name, $value);"
  }
  regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $model "\n\\1[join $maps \n]\n" model
  set handle [open $work_dir/${top}_${mode}_${corner}_uncorrected.lib w]
  puts -nonewline $handle $model
  close $handle
  set counts [lmap type {setup_rising hold_rising rising_edge combinational} {regexp -all "timing_type : $type;" $model}]
  puts "handoff: $mode $corner model as written, [join [lmap type {setup hold clock-to-output input-to-output} count $counts {list $count $type}] {, }] arcs, area $area um2, supplies [lmap {name type value} $supplies {set name}]"

  # Time every port of the flat design, derates on, at the calibration points
  set ports [port_timing::sdc_ports constraints/$mode.sdc]
  foreach {point data_driver clock_driver scale} $calibration_points {
    set described [port_timing::drive_and_load $ports $data_driver $clock_driver $scale $out_dir/final.spef outputs]
    set figures [port_timing::measure]
    port_timing::write $work_dir/flat_${mode}_${corner}_$point.txt $figures
    puts "handoff: flat timing at the $point point, $described: [llength $figures] figures"
  }
  exit 0
}

# Delay and check tables of a Liberty model written by write_timing_model, in order of appearance
# Returns a list of {start end pin related sense type kind index values}: the character range of the
# table from its first line to its closing brace, the pin, the timing group's related pin, sense and
# type, the table (cell_rise, cell_fall, rise_constraint or fall_constraint), and its load index
# (empty for a scalar) and values. Transition tables are left out, since on-chip variation derates
# delays, not slews.
proc model_tables {model} {
  set tables {}
  set pin ""
  set start -1
  set offset 0
  foreach line [split $model \n] {
    set length [string length $line]
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    } elseif {$line eq "      timing() \{"} {
      lassign {} related sense type
    } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^        timing_sense : (\S+);$} $line -> sense]} {
    } elseif {[regexp {^        timing_type : (\S+);$} $line -> type]} {
    } elseif {[regexp {^        (cell_rise|cell_fall|rise_constraint|fall_constraint)\(\S+\) \{$} $line -> kind]} {
      set start $offset
      set index {}
      set values {}
    } elseif {$start >= 0 && [regexp {^          index_1\("([^"]+)"\);$} $line -> text]} {
      set index [lmap value [split $text ,] {string trim $value}]
    } elseif {$start >= 0 && [regexp {^          values\("([^"]+)"\);$} $line -> text]} {
      set values [lmap value [split $text ,] {string trim $value}]
    } elseif {$start >= 0 && $line eq "        \}"} {
      lappend tables [list $start [expr {$offset + $length - 1}] $pin $related $sense $type $kind $index $values]
      set start -1
    }
    incr offset [expr {$length + 1}]
  }
  return $tables
}

# Read figures written by port_timing::write into a dictionary keyed by {port arc rf}
proc read_figures {file} {
  set figures {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      puts "handoff: ERROR unparsed line in $file: $line"
      exit 1
    }
    dict set figures [lrange $line 0 2] [lindex $line 3]
  }
  close $handle
  return $figures
}

# Text of a table with one or two indexes, rows along the first, both indexes sorted ascending
proc table_text {kind template index_1 index_2 rows} {
  set order [lsort -real -indices $index_1]
  set index_1 [lmap i $order {lindex $index_1 $i}]
  set rows [lmap i $order {lindex $rows $i}]
  if {[llength $index_2]} {
    set order [lsort -real -indices $index_2]
    set index_2 [lmap i $order {lindex $index_2 $i}]
    set rows [lmap row $rows {lmap i $order {lindex $row $i}}]
  }
  foreach index [list $index_1 $index_2] {
    foreach a [lrange $index 0 end-1] b [lrange $index 1 end] {
      if {$b - $a < 0.1} {
        puts "handoff: ERROR the index [numbers $index] of a $kind table is not strictly ascending by 0.1 ps"
        exit 1
      }
    }
  }
  set lines [list "        $kind\($template\) \{" "          index_1(\"[numbers $index_1]\");"]
  if {[llength $index_2]} {
    lappend lines "          index_2(\"[numbers $index_2]\");"
  }
  lappend lines "          values([join [lmap row $rows {string cat \" [numbers $row] \"}] {, }]);" "        \}"
  return [join $lines \n]
}

proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] {, }]
}

# Early and late models of one mode at one corner, corrected to the flat timing
# The uncorrected model is read into a top that only wires the block to ports, with the mode's
# derates on the top (not on the block). Every port is timed there as in the model step at each
# calibration point, and the transition at each of the block's input pins is taken. An arc's table
# then becomes the uncorrected value plus the flat figure less the top's figure (its shift), taken at
# the pin transitions that the strong driver, the SDC's driver and the weak driver give, so that the
# top times each port as the flat design does at those points and follows it between and beyond:
#   setup and hold     3 by 3, the clock pin's transition by the data pin's, the shift at each pair
#                      the sum of the clock point's and the data point's, less the characterization
#                      point's, which is exact at the five points that set one of them
#   clock to output    the clock pin's transition by the load
#   input to output    the input pin's transition by the load
#   clock tree path    the clock pin's transition
# Along the load, the shift grows linearly from the characterization point's to the load point's at
# four times the port's load, since the flat design derates the extra delay of a heavier load and
# adds the delay of the wire from the block's driver to its pin, which the uncorrected table lacks.
# The early model takes the early figures on its clock-to-output and input-to-output tables, the late
# one the late, and both carry the same setup, hold and clock tree arcs. A guard, set below, makes
# every arc that much pessimistic at the calibration points, for the rounding of the written values
# and the course between and beyond them. scripts/try_views.py checks the models at the
# characterization point and at twice the loads with a driver between the strong and the SDC's.
set guard 1.0
if {$step eq "views"} {
  foreach lef [physical_libraries] {
    read_lef $lef
  }
  read_lef $handoff_dir/$top.lef
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  set uncorrected $work_dir/${top}_${mode}_${corner}_uncorrected.lib
  read_liberty $uncorrected
  port_timing::link_top $top $work_dir/${mode}_${corner}_top.v
  port_timing::top_constraints constraints/$mode.sdc u_block
  set ports [port_timing::sdc_ports constraints/$mode.sdc]
  set loads [port_timing::loads $ports]
  set shifts {}
  set slews {}
  foreach {point data_driver clock_driver scale} $calibration_points {
    set described [port_timing::drive_and_load $ports $data_driver $clock_driver $scale {} outputs]
    set figures [port_timing::measure]
    port_timing::write $work_dir/top_${mode}_${corner}_$point.txt $figures
    set flat [read_figures $work_dir/flat_${mode}_${corner}_$point.txt]
    foreach figure $figures {
      set key [lrange $figure 0 2]
      if {![dict exists $flat $key]} {
        puts "handoff: ERROR the top times [join $key] at the $point point, the flat design does not"
        exit 1
      }
      dict set shifts $point $key [expr {[dict get $flat $key] - [lindex $figure 3]}]
    }
    foreach key [dict keys $flat] {
      if {![dict exists $shifts $point $key]} {
        puts "handoff: ERROR the flat design times [join $key] at the $point point, the uncorrected model does not"
        exit 1
      }
    }
    foreach slew [port_timing::pin_slews u_block] {
      dict set slews $point [lrange $slew 0 1] [lindex $slew 2]
    }
    puts "handoff: the uncorrected $mode $corner model in a top at the $point point, $described"
  }

  set handle [open $uncorrected]
  set model [read $handle]
  close $handle
  if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $model -> load_index]} {
    puts "handoff: ERROR the uncorrected model has no load template template_1"
    exit 1
  }
  set templates [join [list \
    "  lu_table_template(check_slews) \{" "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"1.00000, 2.00000, 3.00000\");" "    index_2(\"1.00000, 2.00000, 3.00000\");" "  \}" \
    "  lu_table_template(slew_load) \{" "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"1.00000, 2.00000, 3.00000\");" "    index_2(\"$load_index\");" "  \}" \
    "  lu_table_template(slew) \{" "    variable_1 : input_net_transition;" "    index_1(\"1.00000, 2.00000, 3.00000\");" "  \}"] \n]
  set tables [model_tables $model]
  set used {}
  foreach side {early late} {
    set text $model
    set count 0
    # Replace from the end, so that the ranges ahead stay valid
    foreach table [lreverse $tables] {
      lassign $table start end pin related sense type kind index values
      set rf [expr {[string match *rise* $kind] ? "rise" : "fall"}]
      switch $type {
        setup_rising - hold_rising { set arc [string map {_rising {}} $type] }
        rising_edge { set arc $side }
        combinational { set arc comb_$side:$related }
        min_clock_tree_path { set arc tree_early }
        max_clock_tree_path { set arc tree_late }
        default {
          puts "handoff: ERROR the model has a $type arc at $pin, which the correction does not know"
          exit 1
        }
      }
      if {$type in {combinational min_clock_tree_path max_clock_tree_path} && $sense ne "positive_unate"} {
        puts "handoff: ERROR the $type arc at $pin is $sense, which the correction does not know"
        exit 1
      }
      set key [list $pin $arc $rf]
      set shift {}
      foreach point [dict keys $shifts] {
        if {![dict exists $shifts $point $key]} {
          puts "handoff: ERROR no figure for the $arc $rf arc of $pin at the $point point"
          exit 1
        }
        dict set shift $point [dict get $shifts $point $key]
      }
      dict set used $key 1
      set pad [expr {[string match *early* $arc] ? -$guard : $guard}]

      # The transitions that index the table, at the stronger driver, the characterization point and the
      # weaker driver, and the shifts there, with the separable sum at the pairs that no point sets
      set clock_points {clock_strong characterization clock_weak}
      set data_points {data_strong characterization data_weak}
      set clock_rf [expr {$arc in {setup hold late early} ? "rise" : $rf}]
      set clock_slews [lmap point $clock_points {dict get $slews $point [list clk $clock_rf]}]
      if {$arc in {setup hold} || [string match comb* $arc]} {
        set data_pin [expr {[string match comb* $arc] ? $related : $pin}]
        set data_slews [lmap point $data_points {dict get $slews $point [list $data_pin $rf]}]
      }
      set middle [dict get $shift characterization]
      if {$arc in {setup hold}} {
        set rows [lmap clock $clock_points {
          lmap data $data_points {expr {$values + [dict get $shift $clock] + [dict get $shift $data] - $middle + $pad}}
        }]
        set new [table_text $kind check_slews $clock_slews $data_slews $rows]
      } elseif {[string match tree* $arc]} {
        set new [table_text $kind slew $clock_slews {} [list [lmap clock $clock_points {expr {$values + [dict get $shift $clock] + $pad}}]]]
      } else {
        set load [dict get $loads $pin]
        set slope [expr {([dict get $shift load] - [dict get $shift characterization]) / (($load_scale - 1) * $load)}]
        set base [lmap value $values at $index {expr {$value + $slope * ($at - $load) + $pad}}]
        set points [expr {[string match comb* $arc] ? $data_points : $clock_points}]
        set rows [lmap point $points {set shifted [dict get $shift $point]; lmap value $base {expr {$value + $shifted}}}]
        set new [table_text $kind slew_load [expr {[string match comb* $arc] ? $data_slews : $clock_slews}] $index $rows]
      }
      set text [string replace $text $start $end $new]
      incr count
    }
    if {![regsub {library \(([^)]+)\)} $text "library (\\1_[dict get {early min late max} $side])" text]
        || ![regsub {(\n  lu_table_template\(template_1\) \{[^\}]*\}\n)} $text "\\1$templates\n" text]} {
      puts "handoff: ERROR the uncorrected model has no library name or no template_1 to follow"
      exit 1
    }
    set name ${top}_${mode}_${corner}_[dict get {early min late max} $side]
    write_text $handoff_dir/$name.lib \
      "/* Generated by flow/handoff.tcl: the $side model of mode $mode at $corner, written by write_timing_model from the routed database and its SPEF and corrected to its flat timing with on-chip variation. Do not edit. */" $text
    puts "handoff: $name with $count tables corrected"
  }
  dict for {key value} [dict get $shifts characterization] {
    if {![dict exists $used $key]} {
      puts "handoff: ERROR the flat design times [join $key] but the model has no such arc"
      exit 1
    }
  }
  set largest [lindex [lsort -real -decreasing -index 1 [lmap {key value} [dict get $shifts characterization] {list $key [expr {abs($value)}]}]] 0]
  puts [format "handoff: the largest correction at the characterization point %+.2f ps, at %s" \
    [dict get $shifts characterization [lindex $largest 0]] [join [lindex $largest 0]]]
  exit 0
}

puts "handoff: ERROR unknown step $::env(STEP)"
exit 1
