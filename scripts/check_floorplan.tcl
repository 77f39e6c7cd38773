# Floorplan and scan check
source flow/settings.tcl
set database $::env(DATABASE)
set violations 0

proc violation {message} {
  global violations
  puts "check_floorplan: $message"
  incr violations
}

puts "check_floorplan: reading $database"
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

# Check that each pin lies on its side
set edges [dict create west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set sides [dict create clk south]
foreach {side patterns span} $pin_sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        dict set sides [$bterm getName] $side
      }
    }
  }
}
set pins 0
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
  incr pins
}
puts "check_floorplan: $pins signal pins checked"

# Check the flow's routing layers: signals on M1 to M7
foreach {use layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    if {![regexp {^M([1-7])$} $layer]} {
      violation "$use routing layer $layer in the flow settings is outside M1 to M7"
    }
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {![regexp {^M([1-7])$} $layer]} {
    violation "pin layer $layer in the flow settings is outside M1 to M7"
  }
}

# Check that the supply pins are on M9
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    violation "supply $net has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        violation "supply pin $net has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Check that every flop is a scan flop
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    if {[incr plain_flops] <= 10} {
      violation "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
if {$plain_flops > 10} {
  violation "[expr {$plain_flops - 10}] more flops are not scan flops"
}
puts "check_floorplan: $scan_flops scan flops, $plain_flops plain flops"

if {$violations} {
  puts "check_floorplan: FAIL, $violations violations"
  exit 1
}
puts "check_floorplan: PASS"
