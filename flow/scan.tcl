# Scan chain stitching
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read the legal placement
read_db $out_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the chains from the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {!$chain_count} {
  error "scan: no scan_in ports"
}

# Centre of a pin, and place of a port, in microns
proc pin_point {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc port_point {name} {
  global block dbu
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  if {!$found} {
    error "scan: port $name is not placed"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the clock nets: clk and the outputs of the clock gates on it, and of gates below those
set clock_net [[$block findBTerm clk] getNet]
set clock_nets [list $clock_net]
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[[$inst findITerm CLK] getNet] in $clock_nets && $gated_net ni $clock_nets} {
      lappend clock_nets $gated_net
      set found 1
    }
  }
}

# Collect the scan flops, each as {instance x y} at its SI pin
# Every flop is an SDFH, clocked on the rising edge, so chains need no lockup latch between clock nets.
set flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {![string match SDF* [[$inst getMaster] getName]] || $si eq "NULL"} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is not a rising-edge scan flop"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan: [$inst getName] has SE off scan_en"
  }
  if {[[$inst findITerm CLK] getNet] ni $clock_nets} {
    error "scan: [$inst getName] is clocked neither by clk nor by a clock gate on it"
  }
  lappend flops [list $inst {*}[pin_point $si]]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops in $chain_count chains"

# Length of a path through points, Manhattan, in microns
proc path_length {points} {
  set length 0.0
  set previous {}
  foreach point $points {
    lassign $point x y
    if {[llength $previous]} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

# Serpentine order of flops in bands of one height, upward or downward, first band from the west or east
proc serpentine {flops band upward from_west} {
  if {![llength $flops]} {
    return {}
  }
  set ys [lmap flop $flops {lindex $flop 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {int(($upward ? $y - $bottom : $top - $y) / $band)}]
    set eastward [expr {($index % 2 == 0) == $from_west}]
    lappend keyed [list $index [expr {$eastward ? $x : -$x}] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Split flops at a coordinate (1 x, 2 y) into parts of the given sizes, lowest first
proc split_by {flops index sizes} {
  set sorted [lsort -real -index $index $flops]
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

# Balance the chain lengths within one flop
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$base + ($chain < $longer ? 1 : 0)}]
}

# Cut the die into one strip of equal flop count per chain, west to east in port order
# The scan ports sit in the middle of the south edge, and strips that run from the south edge to the
# north edge gave a quarter less scan wire than a grid of four by four regions.
set strips [split_by $flops 1 $sizes]

# Order each strip by the shortest of several serpentines, port wires included
# A chain either runs through its strip in one serpentine, or goes up one half of the strip and down
# the other, so that it starts and ends on the south side, nearest the ports.
set band_heights {}
for {set rows_per_band 4} {$rows_per_band <= 40} {incr rows_per_band 2} {
  lappend band_heights [expr {$rows_per_band * $row_height}]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lindex $strips $chain]
  set scan_in_point [port_point "scan_in\[$chain\]"]
  set scan_out_point [port_point "scan_out\[$chain\]"]
  set half [expr {[llength $strip] / 2}]
  lassign [split_by $strip 1 [list $half [expr {[llength $strip] - $half}]]] west east
  set best {}
  set best_length Inf
  foreach band $band_heights {
    set candidates {}
    foreach from_west {0 1} {
      lappend candidates [serpentine $strip $band 1 $from_west]
      foreach east_from_west {0 1} {
        lappend candidates [concat [serpentine $west $band 1 $from_west] [serpentine $east $band 0 $east_from_west]]
        lappend candidates [concat [serpentine $east $band 1 $from_west] [serpentine $west $band 0 $east_from_west]]
      }
    }
    foreach candidate $candidates {
      set points [list $scan_in_point {*}[lmap flop $candidate {lrange $flop 1 2}] $scan_out_point]
      set length [path_length $points]
      if {$length < $best_length} {
        set best_length $length
        set best $candidate
      }
    }
  }
  lappend chains [lmap flop $best {lindex $flop 0}]
}

# Keep the reset synchronizer's flops off the chain ends
# The last flop of a chain drives scan_out in every mode, and a synchronizer's first stage may feed
# only its second stage. Either flop found at a chain's end is therefore swapped inward.
set synchronizer_flops {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[string match u_reset_sync.sync_* [$inst getName]]} {
    lappend synchronizer_flops $inst
  }
}
if {[llength $synchronizer_flops] != 2} {
  error "scan: found [llength $synchronizer_flops] reset synchronizer flops, expected 2"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    set inward $end
    while {[lindex $order $inward] in $synchronizer_flops} {
      incr inward $step
    }
    set moved [lindex $order $end]
    lset order $end [lindex $order $inward]
    lset order $inward $moved
  }
  if {[lindex $order 0] in $synchronizer_flops || [lindex $order end] in $synchronizer_flops} {
    error "scan: chain $chain starts or ends on a reset synchronizer flop"
  }
  lset chains $chain $order
}

# Output net of a flop, created if the flop drives nothing
proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Buffer that drives an output port
proc port_buffer {name} {
  global block
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "scan: $name is not driven by a buffer"
}

# Release the tie that placement kept untouched
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

# Stitch each chain: scan_in to the first SI, each QN to the next SI, the last QN to the scan_out buffer
set scan_length 0.0
set port_total 0.0
set clock_net_changes 0
set report [open $out_dir/3_scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set driver_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_point [port_point "scan_in\[$chain\]"]
  set previous_clock {}
  set chain_length 0.0
  set port_length 0.0
  set chain_changes 0
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $driver_net
    lassign [pin_point $si] x y
    lassign $previous_point px py
    set link [expr {abs($x - $px) + abs($y - $py)}]
    set chain_length [expr {$chain_length + $link}]
    if {!$position} {
      set port_length $link
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr chain_changes
    }
    set previous_clock $clock
    set driver_net [output_net $inst]
    set previous_point [pin_point [$inst findITerm QN]]
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }

  # Hand the last QN to the buffer that drives scan_out, in place of its tie
  set buffer_input [[port_buffer "scan_out\[$chain\]"] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $driver_net
  lassign [pin_point $buffer_input] x y
  lassign $previous_point px py
  set link [expr {abs($x - $px) + abs($y - $py)}]
  set chain_length [expr {$chain_length + $link}]
  set port_length [expr {$port_length + $link}]

  set scan_length [expr {$scan_length + $chain_length}]
  set port_total [expr {$port_total + $port_length}]
  incr clock_net_changes $chain_changes
  set inverted [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]
  puts [format "scan: chain %2d  %4d flops  %s  %6.0f um, %4.0f um of it to the ports  %3d clock net changes  first %s  last %s" \
    $chain [llength $order] $inverted $chain_length $port_length $chain_changes \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts [format "scan: scan wire estimate %.0f um, Manhattan from pin to pin, %.0f um of it to the ports" $scan_length $port_total]
puts "scan: $clock_net_changes links join flops on different clock nets, among clk and [expr {[llength $clock_nets] - 1}] clock gates on it"

# Report where the synchronizer flops sit
foreach inst $synchronizer_flops {
  set name [$inst getName]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position [lsearch [lindex $chains $chain] $inst]
    if {$position >= 0} {
      puts "scan: $name is flop $position of [llength [lindex $chains $chain]] in chain $chain"
    }
  }
}

# Remove the tie cells that drive nothing any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    set name [$inst getName]
    if {$net ne "NULL"} {
      puts "scan: removed tie $name and its net [$net getName]"
      odb::dbNet_destroy $net
    } else {
      puts "scan: removed tie $name"
    }
    odb::dbInst_destroy $inst
    break
  }
}

# Trace each chain from scan_in to scan_out through the database
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_net [[[port_buffer "scan_out\[$chain\]"] findITerm A] getNet]
  set count 0
  while {$net ne $end_net} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || $count > $flop_count} {
      error "scan: chain $chain breaks after $count flops at net [$net getName]"
    }
    set net [[[[lindex $inputs 0] getInst] findITerm QN] getNet]
    incr count
  }
  if {$count != [lindex $sizes $chain]} {
    error "scan: chain $chain traces $count flops, planned [lindex $sizes $chain]"
  }
  incr traced $count
}
if {$traced != $flop_count} {
  error "scan: the chains hold $traced of $flop_count scan flops"
}
puts "scan: $traced flops traced from scan_in to scan_out"

# Check that the placement is still legal
check_placement -verbose

write_db $out_dir/3_scan.odb
