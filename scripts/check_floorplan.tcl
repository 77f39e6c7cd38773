# Floorplan and scan check

# Read the flow settings, or the copy named in SETTINGS
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
set database $::env(DATABASE)
set violations 0

proc violation {message} {
  global violations
  puts "check_floorplan: $message"
  incr violations
}

puts "check_floorplan: reading $database with the settings of $settings"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]

# Sum the areas: taps count as standard cells, fill and decap do not
set cell_area 0.0
set macro_area 0.0
set vt_cells [dict create L 0 R 0 SL 0]
set other_cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr vt_cells $flavour
  } else {
    incr other_cells
  }
}
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts [format "check_floorplan: standard cells %.1f um2 with %d taps, fill and decap left out; macros %.1f um2" \
  $cell_area $taps $macro_area]
puts [format "check_floorplan: core %.3f x %.3f um, %.1f um2; die %.3f x %.3f um, %.1f um2" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width * $die_height}]]

# Check utilization: cells, taps and macros over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_floorplan: utilization %.1f%%" $utilization]
if {$utilization < 45.0 || $utilization > 55.0} {
  violation [format "utilization %.1f%% is outside 45%% to 55%%" $utilization]
}

# Size the outline for the target utilization, keeping the present core margins
# The die is held at the aspect ratio: (ratio * H - margins_x) * (H - margins_y) = core area.
set margin_x [expr {double([$core xMin] - [$die xMin] + [$die xMax] - [$core xMax]) / $dbu}]
set margin_y [expr {double([$core yMin] - [$die yMin] + [$die yMax] - [$core yMax]) / $dbu}]
set wanted_core [expr {($cell_area + $macro_area) / $target_utilization}]
set linear [expr {$aspect_ratio * $margin_y + $margin_x}]
set die_height_wanted [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * ($margin_x * $margin_y - $wanted_core))) \
  / (2.0 * $aspect_ratio)}]
set core_height_wanted [expr {$row_height * ceil(($die_height_wanted - $margin_y) / $row_height)}]
set core_width_wanted [expr {$site_width * round(($aspect_ratio * ($core_height_wanted + $margin_y) - $margin_x) / $site_width)}]
puts [format "check_floorplan: for %.0f%% utilization at %.1f:1 the core would be %.3f x %.3f um and the die %.3f x %.3f um (utilization %.1f%%, aspect %.4f)" \
  [expr {100.0 * $target_utilization}] $aspect_ratio $core_width_wanted $core_height_wanted \
  [expr {$core_width_wanted + $margin_x}] [expr {$core_height_wanted + $margin_y}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width_wanted * $core_height_wanted)}] \
  [expr {($core_width_wanted + $margin_x) / ($core_height_wanted + $margin_y)}]]

# Check the SLVT share of the standard cells, taps left out
set slvt_limit 28.0
set logic_cells [expr {[dict get $vt_cells L] + [dict get $vt_cells R] + [dict get $vt_cells SL] + $other_cells}]
if {$logic_cells == 0} {
  violation "no standard cells found"
} else {
  set slvt_share [expr {100.0 * [dict get $vt_cells SL] / $logic_cells}]
  puts [format "check_floorplan: SLVT share %.2f%%, %d of %d standard cells (LVT %d, RVT %d, other %d)" \
    $slvt_share [dict get $vt_cells SL] $logic_cells [dict get $vt_cells L] [dict get $vt_cells R] $other_cells]
  if {$slvt_share > $slvt_limit} {
    violation [format "SLVT share %.2f%% is over %.0f%%" $slvt_share $slvt_limit]
  }
}

# Check the outline: 1.5:1 within 2%, long side east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check_floorplan: outline %.3f x %.3f um, aspect %.4f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
if {abs($aspect / $aspect_ratio - 1.0) > 0.02} {
  violation [format "outline aspect %.4f is not %.2f within 2%%, long side east-west" $aspect $aspect_ratio]
}

# Keep standard cells out of the macro halos
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 10} {
        violation "[$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 10} {
  violation "[expr {$intruders - 10}] more cells lie in macro halos"
}
puts "check_floorplan: [llength $keepouts] macro halos checked"

# Check each bank's orientation by its side of the lane centre, and its pins' reach
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set place [bank_place $name]
  if {![llength $place]} {
    violation "SRAM $name is not in a lane's bank"
    continue
  }
  incr banks
  lassign $place pixel column
  lassign [lane_centre $core_box $column $pixel] centre_x centre_y
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set planned [expr {$middle < $centre_x ? "MY" : "R0"}]
  if {[$inst getOrient] ne $planned} {
    violation "bank $name is [$inst getOrient], planned $planned"
  }
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    set reach [expr {abs(double($x) / $dbu - $centre_x) + abs(double($y) / $dbu - $centre_y)}]
    set farthest [expr {max($farthest, $reach)}]
    if {$reach > $lane_pin_reach} {
      violation [format "bank %s pin %s is %.2f um from its lane centre" $name [[$iterm getMTerm] getName] $reach]
    }
  }
  puts [format "check_floorplan: %s %s, farthest pin %.2f um" $name [$inst getOrient] $farthest]
}
if {$banks != 24} {
  violation "found $banks banks, planned 24"
}

# Report the placement density of each lane's channel, between its west and east banks
# A figure for the plan review only; the plan's 70% is not checked here.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {^(u_lane_p[01]_[rgb])\.} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  if {![dict exists $lanes $lane]} {
    dict set lanes $lane [list -1e18 1e18 1e18 -1e18]
  }
  lassign [dict get $lanes $lane] x0 x1 y0 y1
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {max($x0, [$box xMax])}]
  } else {
    set x1 [expr {min($x1, [$box xMin])}]
  }
  dict set lanes $lane [list $x0 $x1 [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
}
dict for {lane channel} $lanes {
  lassign $channel x0 x1 y0 y1
  if {$x1 <= $x0} {
    puts "check_floorplan: $lane has no channel between its banks"
    continue
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set density [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "check_floorplan: %s channel %.2f x %.2f um, density %.1f%%" $lane \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $density]
}

# Check that each pin lies on its side, and find where it lies along the edge
set edges [dict create west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set sides [dict create clk south]
set interfaces {}
foreach {side patterns span} $pin_sides {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    foreach name $matched {
      dict set sides $name $side
    }
    lappend names {*}$matched
  }
  lappend interfaces [list $side $names $span]
}
set pins 0
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $sides $name]} {
    violation "pin $name has no planned side"
    continue
  }
  set side [dict get $sides $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge [dict get $edges $side]
  set touches [switch $side {
    west  {expr {[$box xMin] == $edge}}
    east  {expr {[$box xMax] == $edge}}
    south {expr {[$box yMin] == $edge}}
    north {expr {[$box yMax] == $edge}}
  }]
  if {!$touches} {
    violation "pin $name is not on the $side edge"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$side in {west east}} {
    dict set placed $name [list $side $layer [$box yMin] [$box yMax]]
  } else {
    dict set placed $name [list $side $layer [$box xMin] [$box xMax]]
  }
  incr pins
}
puts "check_floorplan: $pins signal pins checked"

# Check each interface: every pin inside its span, in bit order, on both layers of its side
foreach interface $interfaces {
  lassign $interface side names span
  lassign $span start end
  set layers [dict get $pin_layers $side]
  set counts [dict create {*}[concat {*}[lmap layer $layers {list $layer 0}]]]
  set positions {}
  set previous {}
  foreach name $names {
    if {![dict exists $placed $name]} continue
    lassign [dict get $placed $name] side layer low high
    set centre [expr {($low + $high) / 2.0 / $dbu}]
    lappend positions $centre
    if {$centre < $start || $centre > $end} {
      violation [format "pin %s at %.3f um lies outside its span of %.3f to %.3f um on the %s edge" \
        $name $centre $start $end $side]
    }
    if {[llength $previous] && $centre <= [lindex $previous 1]} {
      violation [format "pin %s at %.3f um is not past %s at %.3f um, out of bit order" $name $centre {*}$previous]
    }
    set previous [list $name $centre]
    if {$layer in $layers} {
      dict incr counts $layer
    } else {
      violation "pin $name is on $layer, not on [join $layers { or }] of the $side edge"
    }
  }
  if {![llength $positions]} {
    violation "the pins [lindex $names 0] to [lindex $names end] are missing"
    continue
  }
  dict for {layer count} $counts {
    if {!$count && [llength $names] > 1} {
      violation "the pins [lindex $names 0] to [lindex $names end] have none on $layer"
    }
  }
  puts [format "check_floorplan: %s to %s, %d pins on the %s edge, %s, from %.3f to %.3f um in a span of %.3f to %.3f um" \
    [lindex $names 0] [lindex $names end] [llength $names] $side \
    [join [lmap {layer count} $counts {format "%d on %s" $count $layer}] " and "] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] $start $end]
}

# Check that pins on one layer of an edge stand pin_spacing apart and keep off the supply straps
# A strap counts when it comes within pin_strap_reach of the edge. A pin is on it when the pin's
# shape, widened by the layer's spacing, overlaps the strap along the edge.
set tech [[ord::get_db] getTech]
set reach [expr {round($pin_strap_reach * $dbu)}]
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      dict for {side gap} $gaps {
        if {$gap > $reach || $layer ni [dict get $pin_layers $side]} continue
        set along [expr {$side in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        dict lappend straps "$side $layer" [list {*}$along [$net getName]]
      }
    }
  }
}
set spacing [expr {round($pin_spacing * $dbu)}]
set closest [dict create]
foreach side {west east north south} {
  foreach layer [lsort -unique [lmap {name pin} $placed {expr {[lindex $pin 0] eq $side ? [lindex $pin 1] : [continue]}}]] {
    set row [lsort -integer -index 1 [lmap {name pin} $placed {
      expr {[lrange $pin 0 1] eq [list $side $layer] ? [list $name {*}[lrange $pin 2 3]] : [continue]}
    }]]
    set clearance [[$tech findLayer $layer] getSpacing]
    foreach pin $row {
      lassign $pin name low high
      foreach strap [expr {[dict exists $straps "$side $layer"] ? [dict get $straps "$side $layer"] : {}}] {
        lassign $strap strap_low strap_high supply
        if {$low - $clearance < $strap_high && $high + $clearance > $strap_low} {
          violation [format "pin %s on %s at %.3f um lies on a %s strap from %.3f to %.3f um" $name $layer \
            [expr {($low + $high) / 2.0 / $dbu}] $supply [expr {double($strap_low) / $dbu}] [expr {double($strap_high) / $dbu}]]
        }
      }
    }
    foreach pin [lrange $row 0 end-1] next [lrange $row 1 end] {
      set gap [expr {[lindex $next 1] - [lindex $pin 2]}]
      if {![dict exists $closest $side] || $gap < [dict get $closest $side]} {
        dict set closest $side $gap
      }
      if {$gap < $spacing} {
        violation [format "pins %s and %s on %s stand %.3f um apart on the %s edge, under %.1f um" \
          [lindex $pin 0] [lindex $next 0] $layer [expr {double($gap) / $dbu}] $side $pin_spacing]
      }
    }
  }
}
puts "check_floorplan: [llength [concat {*}[dict values $straps]]] strap shapes on pin layers within $pin_strap_reach um of an edge,\
  closest pins on one layer\
  [join [lmap {side gap} $closest {format "%.3f um %s" [expr {double($gap) / $dbu}] $side}] {, }]"

# Check the order along each edge against the committed pin-order view
set view "views/[$block getName].pins.txt"
if {![file exists $view]} {
  violation "pin-order view $view is missing"
} else {
  set handle [open $view]
  set listed [dict create]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [llength $line] != 9} continue
    lassign $line name direction side layer x y width height order
    if {$side ne "top"} {
      dict lappend listed $side [list $order $name]
    }
  }
  close $handle
  set departures 0
  set counts {}
  foreach side {west east north south} {
    set entries [expr {[dict exists $listed $side] ? [dict get $listed $side] : {}}]
    set planned [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    set found [lmap entry [lsort -integer -index 1 [lmap {name pin} $placed {
      expr {[lindex $pin 0] eq $side ? [list $name [lindex $pin 2]] : [continue]}
    }]] {lindex $entry 0}]
    lappend counts "[llength $planned] $side"
    if {$found ne $planned} {
      set index 0
      while {[lindex $found $index] eq [lindex $planned $index]} {
        incr index
      }
      violation "the pin order on the $side edge departs from $view at pin [expr {$index + 1}]:\
        [lindex $found $index] here, [lindex $planned $index] in the view"
      incr departures
    }
  }
  if {!$departures} {
    puts "check_floorplan: pin order on each edge as in $view, [join $counts {, }]"
  }
}

# Check the flow's routing layers against M1 to M7
# Each setting is a range of two layers, lowest first, as set_routing_layers takes it.
set signal_range {M1 M2 M3 M4 M5 M6 M7}
foreach {use layers} [list signal $signal_layers clock $clock_layers] {
  set outside 0
  foreach layer $layers {
    if {$layer ni $signal_range} {
      violation "$use routing layer $layer in the flow settings is outside M1 to M7"
      incr outside
    }
  }
  if {!$outside && ([llength $layers] != 2
      || [lsearch $signal_range [lindex $layers 0]] > [lsearch $signal_range [lindex $layers 1]])} {
    violation "$use routing layers {$layers} in the flow settings are not a range from low to high"
  }
}
dict for {side layers} $pin_layers {
  set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  foreach layer $layers {
    if {$layer ni $signal_range} {
      violation "pin layer $layer of the $side edge in the flow settings is outside M1 to M7"
    } elseif {[[$tech findLayer $layer] getDirection] ne $direction} {
      violation "pin layer $layer of the $side edge in the flow settings does not run along the edge"
    }
  }
  if {[llength [lsort -unique $layers]] != 2} {
    violation "the $side edge has pin layers {$layers} in the flow settings, not two layers"
  }
}
puts "check_floorplan: settings route signals on [join $signal_layers { to }], clocks on [join $clock_layers { to }],\
  pins on [join [lmap {side layers} $pin_layers {format "%s %s" [join $layers { and }] $side}] {, }], supply pins on $supply_pin_layer"

# Check the supply pins on M9 and the mesh on M8 and M9
# Each rail's stripes on a mesh layer must reach across 80% of the core both ways.
set supply_layer M9
set mesh_layers {M8 M9}
if {$supply_pin_layer ne $supply_layer} {
  violation "supply pin layer $supply_pin_layer in the flow settings is not $supply_layer"
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set shapes 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          violation "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {!$shapes} {
    violation "supply $name has no pin"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    violation "supply net $name is missing"
    continue
  }
  set stripes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $mesh_layers} continue
      if {![dict exists $stripes $layer]} {
        dict set stripes $layer [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [dict get $stripes $layer] count x0 y0 x1 y1
      dict set stripes $layer [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set mesh {}
  foreach layer $mesh_layers {
    if {![dict exists $stripes $layer]} {
      violation "supply $name has no stripe on $layer"
      continue
    }
    lassign [dict get $stripes $layer] count x0 y0 x1 y1
    set across [expr {100.0 * (min($x1, [$core xMax]) - max($x0, [$core xMin])) / [$core dx]}]
    set up [expr {100.0 * (min($y1, [$core yMax]) - max($y0, [$core yMin])) / [$core dy]}]
    lappend mesh [format "%d stripes on %s over %.0f%% x %.0f%% of the core" $count $layer $across $up]
    if {$across < 80.0 || $up < 80.0} {
      violation [format "the %s stripes of %s reach over only %.0f%% x %.0f%% of the core" $layer $name $across $up]
    }
  }
  puts "check_floorplan: $name has $shapes pin shapes, mesh [join $mesh {, }]"
}

# Check that signal wires stay on M1 to M7
# A via counts on both its layers, so a via up to M8 counts as wiring on M8.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set layer_nets [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_nets [$layer getName] 0
  }
}
set routed 0
set unrouted 0
set stray_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set segments {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
      } else {
        lappend segments [[$box getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  } else {
    incr routed
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend vias [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
        } else {
          lappend segments [[$shape getTechLayer] getName]
        }
      }
    }
  }
  foreach layer [lsort -unique $segments] {
    dict incr layer_nets $layer
  }
  set outside {}
  foreach layer [lsort -unique [concat $segments $vias]] {
    if {$layer ni $signal_range} {
      lappend outside $layer
    }
  }
  if {[llength $outside] && [incr stray_nets] <= 10} {
    violation "signal net [$net getName] has wiring on [join $outside { and }]"
  }
}
if {$stray_nets > 10} {
  violation "[expr {$stray_nets - 10}] more signal nets have wiring outside M1 to M7"
}
set routed_required [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  puts "check_floorplan: $routed signal nets routed, $unrouted with two or more pins unrouted"
  puts "check_floorplan: signal nets with wire on each layer: [join [lmap {layer count} $layer_nets {list $layer $count}] {, }]"
} else {
  puts "check_floorplan: no signal wires in this database, so their layers were not checked"
}
if {$routed_required && (!$routed || $unrouted)} {
  violation "the database is not routed, $unrouted signal nets with two or more pins have no wire"
}

# Trace a net back through buffers and inverters to its port or its first other driver
# Returns {port name inverters buffers}, {cell output_pin inverters buffers} or {none net_name ...}.
proc trace_back {net} {
  set inverters 0
  set buffers 0
  for {set step 0} {$step < 64} {incr step} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inverters $buffers]
        }
      }
      return [list none "undriven net [$net getName]" $inverters $buffers]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      return [list cell $driver $inverters $buffers]
    }
    if {$kind eq "INV"} {
      incr inverters
    } else {
      incr buffers
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list none "unconnected input of [$inst getName]" $inverters $buffers]
    }
  }
  return [list none "a string of $step buffers" $inverters $buffers]
}

# Check that every flop is a scan flop on scan_en
set scan_flops 0
set plain_flops 0
set scan_enable_sources [dict create]
set enable_misses 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      set source "nothing"
    } else {
      if {![dict exists $scan_enable_sources $net]} {
        dict set scan_enable_sources $net [lrange [trace_back $net] 0 1]
      }
      set source [dict get $scan_enable_sources $net]
    }
    if {$source ne {port scan_en} && [incr enable_misses] <= 10} {
      violation "scan flop [$inst getName] has SE on [lindex $source end], not on scan_en"
    }
  } elseif {[string match DFF* $master]} {
    if {[incr plain_flops] <= 10} {
      violation "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
if {$plain_flops > 10} {
  violation "[expr {$plain_flops - 10}] more flops are not scan flops"
}
if {$enable_misses > 10} {
  violation "[expr {$enable_misses - 10}] more scan flops have SE off scan_en"
}
puts "check_floorplan: $scan_flops scan flops, $plain_flops plain flops"

# Trace each chain back from scan_out to scan_in
# Buffers, inverters and one AND gate with scan_mode at the chain's end may stand between the flops.
# Global routing adds that gate, so every chain of a routed database must have it.
set chain_count 16
set chain_of [dict create]
set chain_orders [dict create]
set lengths {}
set gated_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  if {[$block findBTerm $scan_in] eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    violation "chain $chain has no $scan_in or $scan_out port"
    continue
  }
  set net [[$block findBTerm $scan_out] getNet]
  set flops {}
  set inverters 0
  set buffers 0
  set gated 0
  set start {}
  while {1} {
    lassign [trace_back $net] kind found inverted buffered
    incr inverters $inverted
    incr buffers $buffered
    if {$kind eq "port"} {
      set start $found
      break
    }
    if {$kind ne "cell"} {
      violation "chain $chain breaks at $found after [llength $flops] flops from its end"
      break
    }
    set inst [$found getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set name [$inst getName]
      if {[dict exists $chain_of $name]} {
        violation "chain $chain runs into flop $name of chain [dict get $chain_of $name]"
        break
      }
      dict set chain_of $name $chain
      set flops [linsert $flops 0 $name]
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        violation "chain $chain ends at flop $name, whose SI is unconnected"
        break
      }
      continue
    }
    set next {}
    if {[string match AND2* $master] && ![llength $flops] && !$gated} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[lrange [trace_back [$iterm getNet]] 0 1] eq {port scan_mode}} {
          set gated 1
        } else {
          set next [$iterm getNet]
        }
      }
    }
    if {!$gated || $next eq {}} {
      violation "chain $chain passes through [$inst getName] ($master) [llength $flops] flops from its end"
      break
    }
    set net $next
  }
  incr gated_chains $gated
  set length [llength $flops]
  if {$start eq {}} continue
  if {$start ne $scan_in} {
    violation "chain $chain starts at $start, planned $scan_in"
    continue
  }
  if {$inverters % 2} {
    violation "chain $chain passes through an odd number of inverters ($inverters), which turns its polarity"
  }
  if {$routed_required && !$gated} {
    violation "chain $chain reaches $scan_out without the gate on scan_mode"
  }
  lappend lengths $length
  puts [format "check_floorplan: chain %2d  %d flops, %s, %d buffers and %d inverters, %s" $chain $length \
    [expr {$length % 2 ? "inverting" : "non-inverting"}] $buffers $inverters [expr {$gated ? "gated by scan_mode" : "not gated"}]]
  dict set chain_orders $chain $flops
}

# Check the chain lengths and that every scan flop lies in one chain
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "check_floorplan: [llength $lengths] chains traced, $shortest to $longest flops, [dict size $chain_of] of $scan_flops scan flops"
  if {$longest - $shortest > 1} {
    violation "chain lengths run from $shortest to $longest flops, more than one flop apart"
  }
}
if {[llength $lengths] != $chain_count} {
  violation "[llength $lengths] of $chain_count chains traced from scan_in to scan_out"
}
foreach pattern {scan_in* scan_out*} {
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]]
  if {$ports != $chain_count} {
    violation "found $ports $pattern ports, planned $chain_count"
  }
}
set missing [expr {$scan_flops - [dict size $chain_of]}]
if {$missing} {
  violation "$missing scan flops lie in no chain"
}
if {$gated_chains != 0 && $gated_chains != $chain_count} {
  violation "$gated_chains of $chain_count scan_out ports are gated by scan_mode"
}

# Compare the chains with the scan stage's table
if {[info exists ::env(CHAIN_TABLE)]} {
  set table $::env(CHAIN_TABLE)
  if {![file exists $table]} {
    violation "chain table $table is missing"
  } else {
    set listed [dict create]
    set handle [open $table]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] chain position name
      dict lappend listed $chain $name
    }
    close $handle
    set matching 0
    dict for {chain flops} $chain_orders {
      if {![dict exists $listed $chain] || [dict get $listed $chain] ne $flops} {
        violation "chain $chain differs from its order in $table"
      } else {
        incr matching
      }
    }
    puts "check_floorplan: $matching traced chains as listed in $table"
  }
}

if {$violations} {
  puts "check_floorplan: FAIL, $violations violations"
  exit 1
}
puts "check_floorplan: PASS"
