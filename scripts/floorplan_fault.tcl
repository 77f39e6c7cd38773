# Database copy with scan, layer and pin faults
set database $::env(DATABASE)
set fault_database $::env(FAULT_DATABASE)
set faults $::env(FAULTS)

puts "floorplan_fault: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Move one scan input to another chain
if {"chain" in $faults} {
  set chain_table $::env(CHAIN_TABLE)
  set position 300
  set handle [open $chain_table]
  gets $handle
  set flops [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain place name
    if {$place == $position && $chain in {4 5}} {
      dict set flops $chain [$block findInst $name]
    }
  }
  close $handle
  if {[dict size $flops] != 2 || "NULL" in [dict values $flops]} {
    error "floorplan_fault: flop $position of chains 4 and 5 not found from $chain_table"
  }
  set scan_input [[dict get $flops 5] findITerm SI]
  set other_net [[[dict get $flops 4] findITerm SI] getNet]
  $scan_input disconnect
  $scan_input connect $other_net
  puts "floorplan_fault: SI of [[dict get $flops 5] getName], flop $position of chain 5, moved to net\
    [$other_net getName] of chain 4"
}

# Take the scan_mode gate out of chain 9
if {"gate" in $faults} {
  set port_net [[$block findBTerm "scan_out\[9\]"] getNet]
  set buffer_input {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }
  set gate {}
  foreach iterm [[$buffer_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {}} {
    error "floorplan_fault: scan_out\[9\] has no gate before its port buffer"
  }
  set chain_end [[$gate findITerm A] getNet]
  $buffer_input disconnect
  $buffer_input connect $chain_end
  puts "floorplan_fault: [$gate getName] bypassed, scan_out\[9\] buffered straight from net [$chain_end getName]"
}

# Remove the M8 stripes of VSS
if {"mesh" in $faults} {
  set removed 0
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {!$removed} {
    error "floorplan_fault: VSS has no M8 stripes to remove"
  }
  puts "floorplan_fault: $removed M8 stripes of VSS removed"
}

# Add a short M8 wire to the net of scan_out[0], over its port buffer
if {"wire" in $faults} {
  set net [[$block findBTerm "scan_out\[0\]"] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "floorplan_fault: net [$net getName] is not routed"
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 2 * $dbu}] $y
  $encoder end
  puts "floorplan_fault: 2 um of M8 added to signal net [$net getName]"
}

# Move the first west pin out of its span, and an east pin to within 2 um of the last pin on its layer
# The west pin moves 10.8 um south, two pitches of the M6 straps, so that it stays clear of them. The
# east pin is the first whose layer differs from the pin before and matches the one before that, and
# moves a quarter of the way back toward the pin before, so that the order holds.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
proc edge_pins {side} {
  global block
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {($side eq "west" && [$box xMin] == [$die xMin]) || ($side eq "east" && [$box xMax] == [$die xMax])} {
      lappend pins [list [$bterm getName] {*}[pin_centre $bterm]]
    }
  }
  return [lsort -integer -index 2 $pins]
}
if {"pins" in $faults} {
  lassign [lindex [edge_pins west] 0] name x y layer
  set moved [expr {double($y) / $dbu - 10.8}]
  place_pin -pin_name $name -layer $layer -location [list 0 $moved] -force_to_die_boundary
  puts [format "floorplan_fault: %s moved from %.3f to %.3f um on the west edge" $name [expr {double($y) / $dbu}] $moved]
  set east [edge_pins east]
  set found 0
  for {set index 2} {$index < [llength $east]} {incr index} {
    lassign [lindex $east [expr {$index - 2}]] same_name - same_y same_layer
    lassign [lindex $east [expr {$index - 1}]] - - before_y before_layer
    lassign [lindex $east $index] name x y layer
    if {$layer eq $same_layer && $layer ne $before_layer} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "floorplan_fault: no east pin lies between two pins of another layer"
  }
  set moved [expr {($before_y + 0.25 * ($y - $before_y)) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list [expr {double([[$block getDieArea] xMax]) / $dbu}] $moved] \
    -force_to_die_boundary
  puts [format "floorplan_fault: %s on %s moved from %.3f to %.3f um on the east edge, %.3f um from %s" $name $layer \
    [expr {double($y) / $dbu}] $moved [expr {$moved - double($same_y) / $dbu}] $same_name]
}

write_db $fault_database
puts "floorplan_fault: written $fault_database"
