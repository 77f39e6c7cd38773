# Hand-off views
source flow/settings.tcl
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
lassign [split $::env(STEP) _] step variant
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
  set mode $variant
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

# Liberty timing model of one corner in functional mode
if {$step eq "model"} {
  set corner $variant
  read_layout $out_dir $corner

  # Read the functional constraints without their driving cells and loads
  # write_timing_model keeps a port's driving cell, the clock port's too, in every arc (about 25 ps),
  # and OpenSTA has no command that takes a driving cell away again. It sets the loads aside, but the
  # parasitics keep the load they were first reduced with, so an output table would count the SDC's
  # load twice (7.5 ps at 5 fF at SS in r07). The model therefore reads a copy of constraints/func.sdc
  # without set_driving_cell and set_load. Its inputs see an ideal edge and its outputs a table of load.
  set text [read [set handle [open constraints/func.sdc]]]
  close $handle
  set kept {}
  set command ""
  set dropped {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(set_driving_cell|set_load)\M} $command -> name]} {
      lappend dropped $name
    } else {
      append kept $command
    }
    set command ""
  }
  if {"set_driving_cell" ni $dropped || "set_load" ni $dropped} {
    puts "handoff: ERROR constraints/func.sdc has no set_driving_cell or no set_load to drop"
    exit 1
  }
  set handle [open $work_dir/func_for_model.sdc w]
  puts -nonewline $handle $kept
  close $handle
  puts "handoff: dropped [llength $dropped] commands from constraints/func.sdc: [lsort -unique $dropped]"
  set ::clock_tree_built 1
  read_sdc $work_dir/func_for_model.sdc

  # Write the model
  # write_timing_model sets the SDC's port delays, loads and derates aside while it works, so the
  # arcs are the corner's own delays, without on-chip variation, and outputs are tables of load.
  write_timing_model -library_name ${top}_$corner -cell_name $top $work_dir/${top}_$corner.lib
  set model [read [set handle [open $work_dir/${top}_$corner.lib]]]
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

  set setup [regexp -all {timing_type : setup_rising;} $model]
  set hold [regexp -all {timing_type : hold_rising;} $model]
  set outputs [regexp -all {timing_type : rising_edge;} $model]
  write_text $handoff_dir/${top}_$corner.lib \
    "/* Generated by flow/handoff.tcl from the routed database and its SPEF at $corner in mode func. Do not edit. */" $model
  puts "handoff: $corner model with $setup setup arcs, $hold hold arcs, $outputs clock-to-output arcs, area $area um2, supplies [lmap {name type value} $supplies {set name}]"
  exit 0
}

puts "handoff: ERROR unknown step $::env(STEP)"
exit 1
