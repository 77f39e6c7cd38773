# Clock tree and timing repair
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read both corners, the placed design and the functional constraints
# Setup is repaired at SS and hold at FF, so this session holds both; reports take one corner a session.
define_corners SS FF
foreach corner {SS FF} {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(INPUT_DATABASE)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[llength [get_nets -quiet scan_tie_low]]} {
  set_dont_touch [get_nets scan_tie_low]
}

# Estimate clock wires on M5, where the trunk runs; the platform's clock RC is a lower layer's (51 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Put a buffer between each switching port and the logic; the clock port gets the trunk's root buffer
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer scan_en, which reaches every scan flop and clock gate, and what scan_mode drives
# Both modes hold them constant, so repair sees their nets only with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_enable getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] -load_pins $loads \
  -buffer_name scan_enable_port -net_name scan_enable
estimate_parasitics -placement
repair_design
puts "cts: ports and scan_en buffered, [llength [$block getInsts]] instances"

set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set core [lmap value [list [$core_area xMin] [$core_area yMin] [$core_area xMax] [$core_area yMax]] {
  expr {double($value) / $dbu}
}]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of the input pins of a net, in um
proc sink_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Buffer of a clock net at a place, driving a new net named after it
# A net that shares its name with an instance gets no parasitics from the SPEF reader.
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Place the clock gates at the trunk's branch points
# A lane's gate sits at the lane's centre; the band, compressor and decompressor gates at their registers' centre.
# A gate behind another gate (a write-path group) sits at its own registers' centre.
set clock_net [$block findNet clk]
set gates {}
set nested_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set name [$inst getName]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    lassign [sink_centre $gated_net] x y
    dict set nested_gates $name [list $x $y [$gated_net getName]]
  } elseif {[regexp {^u_lane_p([01])_([rgb])\.u_clock_gate\.} $name -> pixel channel]} {
    lassign [lane_centre $core [lsearch $column_names $channel] $pixel] x y
    dict set gates $name [list $x $y [$gated_net getName]]
  } else {
    lassign [sink_centre $gated_net] x y
    dict set gates $name [list $x $y [$gated_net getName]]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  puts [format "cts: gate %s at %.1f %.1f" $name $x $y]
}

# Take the banks off their lanes' gated clocks; they rejoin the lanes' trees once these are built
# The tree builder would give them a macro tree of their own, clocked far from the lanes' registers.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict lappend bank_clocks [[$iterm getNet] getName] $inst
  $iterm disconnect
}

# Drive each top gate's tree from a BUFx12 beside the gate
# ICGx1 gives a 150 ps slew at SS into a tree root some tens of um away, so it drives one adjacent buffer only.
dict for {name gate} $gates {
  lassign $gate x y gated_name
  set gated_net [$block findNet $gated_name]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  regsub {\.u_clock_gate\.u_icg$} $name {} unit
  set buffered [clock_buffer BUFx12_ASAP7_75t_L clock_$unit $x [expr {$y + $row_height}] $gated_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set gates $name [list $x $y [$buffered getName]]
}

# Build the trunk from the clock pin at the south edge up the die's middle
# Branches at the pixel 1 lane row (south), between the rows (free registers) and at the pixel 0 lane row (north).
# BUFx24 drivers keep the slew at the far gates' clock inputs without repeaters on the root and row nets.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set south_y [lindex [lane_centre $core 1 1] 1]
set north_y [lindex [lane_centre $core 1 0] 1]
set middle_y [expr {($south_y + $north_y) / 2}]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_y [expr {[lindex $core 1] + 1.0}]
set trunk_master BUFx24_ASAP7_75t_L
set trunk [clock_buffer $trunk_master clock_root $trunk_x $root_y $clock_net]
# Each lane row has a west and an east branch buffer side by side, so that each drives half the row's wire.
set branches [dict create]
foreach {branch y} [list south_west $south_y south_east $south_y middle $middle_y north_west $north_y north_east $north_y] {
  dict set branches $branch [clock_buffer $trunk_master clock_$branch $trunk_x $y $trunk]
}
puts [format "cts: trunk at x %.1f, branches at y %.1f, %.1f and %.1f" $trunk_x $south_y $middle_y $north_y]

# Hang each gate on the nearer lane row's branch on its side, set the reset synchronizer aside, and sort the
# free registers into thirds of the core
set free {}
set synchronizer {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lassign [dict get $gates [$inst getName]] x y
    set row [expr {abs($y - $south_y) < abs($y - $north_y) ? "south" : "north"}]
    $iterm connect [dict get $branches ${row}_[expr {$x < $trunk_x ? "west" : "east"}]]
  } elseif {[string match u_reset_sync.* [$inst getName]]} {
    lappend synchronizer $iterm
  } else {
    lassign [$inst getLocation] x y
    set third [expr {min(2, int(3 * (double($x) / $dbu - [lindex $core 0]) / ([lindex $core 2] - [lindex $core 0])))}]
    dict lappend free [lindex {west centre east} $third] $iterm
  }
}
if {[llength $synchronizer] != 3} {
  error "cts: found [llength $synchronizer] reset synchronizer flops, expected 3"
}

# Feed the free registers of each third from a tap at their centre on the middle branch
# The input stage lies west, the output stage east and the counters between; one tree over all three spans the die.
set group_roots [dict map {name gate} [dict merge $gates $nested_gates] {string cat CLK}]
set tree_nets {}
dict for {side iterms} $free {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / $dbu / [llength $iterms]}]
    set y [expr {$y + double($inst_y) / $dbu / [llength $iterms]}]
  }
  set tap [clock_buffer BUFx12_ASAP7_75t_L clock_free_$side $x $y [dict get $branches middle]]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  dict set group_roots clock_free_$side A
  lappend tree_nets [$tap getName]
  puts [format "cts: tap clock_free_%s at %.1f %.1f, %d registers" $side $x $y [llength $iterms]]
}

# Clock the reset synchronizer from a branch of its own that leaves the root
# Its flops sit beside rst_n at the south edge. Delay buffers at the branch's start, added once the
# tree is balanced, bring them to the registers' mean arrival.
set x 0.0
set y 0.0
foreach iterm $synchronizer {
  lassign [[$iterm getInst] getLocation] inst_x inst_y
  set x [expr {$x + double($inst_x) / $dbu / 3}]
  set y [expr {$y + double($inst_y) / $dbu / 3}]
}
set reset_branch [clock_buffer BUFx4_ASAP7_75t_L clock_reset $x $y $trunk]
foreach iterm $synchronizer {
  $iterm connect $reset_branch
}
dict set group_roots clock_reset A
puts [format "cts: reset synchronizer branch at %.1f %.1f" $x $y]

# Legalize the gates, taps and trunk, and hold them in place while the trees are built
# The tree builder moves the driver of each net that it builds to the tree's root otherwise.
detailed_placement
set held [list [$block findInst clock_root] [$block findInst clock_reset]]
foreach branch [dict keys $branches] {
  lappend held [$block findInst clock_$branch]
}
dict for {name gate} $gates {
  lappend held [$block findInst $name] [[[$block findNet [lindex $gate 2]] getFirstOutput] getInst]
  lappend tree_nets [lindex $gate 2]
}
dict for {name gate} $nested_gates {
  lappend held [$block findInst $name]
  lappend tree_nets [lindex $gate 2]
}
foreach net $tree_nets {
  lappend held [[[$block findNet $net] getFirstOutput] getInst]
}
set held [lsort -unique $held]
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# Build a tree under each gate's buffer, each nested gate and each tap; the trunk stays as built
# Clusters of up to 30 registers keep three levels under each gate.
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -sink_buffer_max_cap_derate 0.05 \
  -dont_use_dummy_load -repair_clock_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Hang each nested gate at the root of its parent's tree
# The tree builder clocks the gate like a register, at a leaf; from the root its own tree ends level with the parent's registers.
set gate_roots [lmap gate [dict values $gates] {lindex $gate 2}]
dict for {name gate} $nested_gates {
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  while {[$net getName] ni $gate_roots} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} {
      error "cts: $name is not below a gate's buffer"
    }
    set net [$input getNet]
  }
  $iterm disconnect
  $iterm connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer clock wires over 80 um inside the trees
# Repeaters at 50 um took 16 ps of the mean in release 1.0 and up to two stages on a lane's path.
# The root, row and gate buffer nets are left out: repeaters there cost 79 ps of the mean arrival in
# release 1.0, and one more on each lane's gate buffer net to its tree root and bank buffers.
# set_dont_touch stops repair_clock_nets with an error (RSZ-3006), so these nets are special for the call.
set trunk_nets [list [$block findNet clock_root_net]]
foreach branch [dict keys $branches] {
  lappend trunk_nets [$block findNet clock_${branch}_net]
}
dict for {name gate} $gates {
  lappend trunk_nets [$block findNet [lindex $gate 2]]
}
foreach net $trunk_nets {
  $net setSpecial
}
repair_clock_nets -max_wire_length 80
foreach net $trunk_nets {
  $net clearSpecial
}
estimate_parasitics -placement

# Clock arrival at a pin and corner, in ps, midway between early and late
proc arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers of the tree as {pin group leaf}: the gate or tap above each one and its driver
proc clock_registers {} {
  global clock_gate_master group_roots
  set block [ord::get_db_block]
  set found {}
  set stack [list [list [$block findNet clk] trunk]]
  while {[llength $stack]} {
    set stack [lassign $stack top]
    lassign $top net group
    set output [$net getFirstOutput]
    set driver [expr {$output eq "NULL" ? "port" : [$output getInst]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $clock_gate_master || [string match BUFx* [$master getName]]} {
        set next [expr {[dict exists $group_roots [$inst getName]] ? [$inst getName] : $group}]
        lappend stack [list [[$inst getFirstOutput] getNet] $next]
      } elseif {![$master isBlock]} {
        lappend found [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $group $driver]
      }
    }
  }
  return $found
}

# Mean arrival of the registers under each key (group or leaf), as a dictionary, averaged over SS and FF
# Delay buffers scale with the corner and wires don't, so balancing the average splits the error between them.
proc mean_arrivals {registers index} {
  sta::worst_slack_cmd max
  set times {}
  foreach register $registers {
    set pin [lindex $register 0]
    dict lappend times [lindex $register $index] [expr {([arrival $pin SS] + [arrival $pin FF]) / 2}]
  }
  return [dict map {key values} $times {mean $values}]
}

# Registers of the tree without the reset synchronizer's branch, which is padded on its own
proc tree_registers {} {
  return [lmap register [clock_registers] {expr {[lindex $register 1] eq "clock_reset" ? [continue] : $register}}]
}

# Delay the clock at an input pin by one buffer placed beside it
proc delay_clock {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay -net_name clock_delayed
}

# Delay every key (gate or leaf) that arrives early against a target, at the input that the key names
# One buffer at each early key first measures the delay that a buffer adds there; the rest follow at once.
# A buffer adds 20 to 30 ps at SS and 12 to 18 ps at FF.
proc balance {index input_of label targets tolerance} {
  set before [mean_arrivals [tree_registers] $index]
  set early [dict filter $before script {key time} {
    expr {[dict exists $targets $key] && [dict get $targets $key] - $time > $tolerance}
  }]
  dict for {key time} $early {
    delay_clock [{*}$input_of $key]
  }
  estimate_parasitics -placement
  set after [mean_arrivals [tree_registers] $index]
  set added [dict size $early]
  dict for {key time} $early {
    set step [expr {max(5.0, [dict get $after $key] - $time)}]
    set count [expr {round(([dict get $targets $key] - [dict get $after $key]) / $step)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_clock [{*}$input_of $key]
      incr added
    }
  }
  estimate_parasitics -placement
  set final [mean_arrivals [tree_registers] $index]
  set spread [lmap {key time} $final {expr {[dict exists $targets $key] ? $time - [dict get $targets $key] : [continue]}}]
  puts [format "cts: %s balanced with %d buffers on %d of %d, now %.1f to %+.1f ps off their targets over SS and FF" \
    $label $added [dict size $early] [dict size $final] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# Input of a group's tree: the gate's clock pin or the tap's input
proc group_input {group} {
  global group_roots
  return [[[ord::get_db_block] findInst $group] findITerm [dict get $group_roots $group]]
}

# Input of a leaf: the clock pin of the buffer or gate that drives registers
proc leaf_input {leaf} {
  global clock_gate_master
  return [$leaf findITerm [expr {[[$leaf getMaster] getName] eq $clock_gate_master ? "CLK" : "A"}]]
}

# Hang each pair of banks on a buffer of its own, fed from the lane gate's buffer
# The west (MY) and east (R0) pairs face the lane channel; one buffer drives the two clock pins of a pair.
set bank_buffers {}
foreach banks [dict values $bank_clocks] {
  regexp {^(u_lane_p[01]_[rgb])\.} [[lindex $banks 0] getName] -> lane
  set gated_net [$block findNet [lindex [dict get $gates $lane.u_clock_gate.u_icg] 2]]
  set pairs {}
  foreach bank $banks {
    dict lappend pairs [expr {[$bank getOrient] eq "MY" ? "west" : "east"}] $bank
  }
  dict for {side pair} $pairs {
    set x 0.0
    set y 0.0
    foreach bank $pair {
      lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $pair]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $pair]}]
    }
    set net [clock_buffer BUFx12_ASAP7_75t_L ${lane}_bank_clock_$side $x $y $gated_net]
    foreach bank $pair {
      [$bank findITerm clk] connect $net
    }
    dict lappend bank_buffers $lane [$block findInst ${lane}_bank_clock_$side]
  }
}
estimate_parasitics -placement

# Balance the early groups against the median group, then the early leaves against the same target
# Padding every group to the slowest lane cost 72 ps of the mean arrival in release 1.0.
set groups [mean_arrivals [tree_registers] 1]
dict for {group time} $groups {
  puts [format "cts: group %-40s mean arrival %.1f ps over SS and FF" $group $time]
}
set sorted [lsort -real [dict values [dict remove $groups {*}[dict keys $nested_gates]]]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "cts: unit groups balanced to the median %.1f ps over SS and FF" $target]

# Aim a nested gate's group at its parent's registers, where those are later than the median
# A nested gate hangs at the root of its parent's tree, so its registers come early otherwise.
proc parent_group {name} {
  global gates
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  dict for {gate value} $gates {
    if {[lindex $value 2] eq [$net getName]} {
      return $gate
    }
  }
  error "cts: the parent of $name is not a gate's buffer"
}
set group_targets {}
dict for {group time} $groups {
  if {[dict exists $nested_gates $group]} {
    dict set group_targets $group [expr {max($target, [dict get $groups [parent_group $group]])}]
  } else {
    dict set group_targets $group $target
  }
}
balance 1 group_input groups $group_targets 8.0
set leaf_targets {}
foreach register [tree_registers] {
  dict set leaf_targets [lindex $register 2] [dict get $group_targets [lindex $register 1]]
}
balance 2 leaf_input leaves $leaf_targets 10.0

# Pad the reset synchronizer's branch at its start until its flops meet the registers' mean arrival
# A buffer adds about the same share of the mean at SS and at FF, so one count serves both corners.
proc corner_means {registers} {
  set means {}
  foreach corner {SS FF} {
    dict set means $corner [mean [lmap register $registers {arrival [lindex $register 0] $corner}]]
  }
  return $means
}
proc reset_offset {means} {
  global synchronizer
  sta::worst_slack_cmd max
  set pins [lmap iterm $synchronizer {get_pins [[$iterm getInst] getName]/CLK}]
  set offsets {}
  foreach corner {SS FF} {
    lappend offsets [expr {[mean [lmap pin $pins {arrival $pin $corner}]] - [dict get $means $corner]}]
  }
  return $offsets
}
set means [corner_means [tree_registers]]
set offsets [reset_offset $means]
set head [$block findInst clock_reset]
set root_location [list $trunk_x $root_y]
set padding 0
set step {0.0 0.0}
proc worst_of {offsets} {
  return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}
while {[lindex $offsets 0] + [lindex $offsets 1] < 0 && $padding < 30} {
  if {$padding && [worst_of [lmap offset $offsets added $step {expr {$offset + $added}}]] >= [worst_of $offsets]} {
    break
  }
  set before $offsets
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets clock_root_net] -load_pins [get_pins [$head getName]/A] \
    -location $root_location -buffer_name clock_reset_delay -net_name clock_reset_delayed
  set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
  incr padding
  estimate_parasitics -placement
  set offsets [reset_offset $means]
  set step [lmap offset $offsets previous $before {expr {$offset - $previous}}]
}
puts [format "cts: reset synchronizer padded with %d buffers, %+.1f ps from the mean at SS and %+.1f ps at FF" \
  $padding {*}$offsets]

# Input registers of a bank: the flops whose outputs reach its pins through buffers and inverters only
proc bank_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set driver NULL
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
      dict set found [[$driver getInst] getName] 1
    }
  }
  return [lmap name [dict keys $found] {get_pins $name/CLK}]
}

# Lead of each pair of banks over the earliest of their own input registers at a corner, in ps
# The macro needs 50 ps of hold; with 8 ps of uncertainty and 4 ps of variation, less the register's
# early clock-to-output into the 5 fF pin (about 41 ps at FF), a lead of about 21 ps meets it.
proc bank_leads {corner} {
  global bank_buffers
  sta::worst_slack_cmd max
  set leads {}
  foreach buffer [concat {*}[dict values $bank_buffers]] {
    set lead Inf
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set bank [$iterm getInst]
      set bank_time [arrival [get_pins [$bank getName]/clk] $corner]
      foreach pin [bank_registers $bank] {
        set lead [expr {min($lead, [arrival $pin $corner] - $bank_time)}]
      }
    }
    dict set leads [$buffer getName] $lead
  }
  return $leads
}

# Delay each pair of banks that leads by more than it needs at FF, ahead of its buffer
# The target keeps the hold repair margin of 5 ps above the 21 ps. A BUFx4 there adds about 15 ps at FF,
# so a pair is delayed only where its lead stays at the target after it; one buffer first measures the
# delay that a buffer adds, the rest follow at once.
proc delay_banks {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [[[ord::get_db_block] findInst $name] findITerm A]
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] -load_pins [get_pins $name/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay -net_name clock_delayed
}
set bank_clock_lead 26.0
set bank_buffer_delay 15.0
set before [bank_leads FF]
set early [dict filter $before script {name lead} {expr {$lead - $bank_buffer_delay >= $bank_clock_lead}}]
foreach name [dict keys $early] {
  delay_banks $name
}
estimate_parasitics -placement
set after [bank_leads FF]
dict for {name lead} $early {
  set step [expr {max(3.0, $lead - [dict get $after $name])}]
  set count [expr {int(([dict get $after $name] - $bank_clock_lead) / $step)}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    delay_banks $name
  }
}
estimate_parasitics -placement
dict for {name lead} [bank_leads FF] {
  puts [format "cts: %s leads its banks' input registers by %.1f ps at FF, %.1f before" $name $lead [dict get $before $name]]
}

# Legalize the gates and the clock buffers
detailed_placement
estimate_parasitics -placement

# Report the tree: arrival by gate at both corners, the banks' lead and the worst clock-pin slew
set report_dir $out_dir/reports
file mkdir $report_dir
set report [open $report_dir/4_cts_tree.txt w]
set registers [clock_registers]
foreach corner {SS FF} {
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::worst_slack_cmd max
  set times {}
  set slews {}
  set all {}
  foreach register $registers {
    lassign $register pin group
    set time [arrival $pin $corner]
    dict lappend times $group $time
    lappend all $time
    lappend slews [get_property $pin slew_max]
  }
  dict for {group values} $times {
    puts $report [format "%s %-32s registers %5d  arrival min %6.1f mean %6.1f max %6.1f ps" $corner $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  puts $report [format "%s all registers %d  arrival min %.1f mean %.1f max %.1f ps, worst clock-pin slew over both corners %.1f ps" $corner \
    [llength $all] [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::max {*}$slews]]
  set bank_slews {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bank_slews [get_property [get_pins [$inst getName]/clk] slew_max]
    }
  }
  dict for {name lead} [bank_leads $corner] {
    puts $report [format "%s %-32s banks lead their input registers by %.1f ps" $corner $name $lead]
  }
  puts $report [format "%s worst bank clock-pin slew over both corners %.1f ps" $corner [tcl::mathfunc::max {*}$bank_slews]]
}
set buffers 0
set stack [list [$block findNet clk]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match BUFx* [$master getName]] || [$master getName] eq $clock_gate_master)} {
      incr buffers [string match BUFx* [$master getName]]
      lappend stack [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}
puts $report "clock buffers $buffers"
close $report
puts [read [open $report_dir/4_cts_tree.txt]]

# Stitch each chain again so that consecutive flops share a clock leaf, and leaves of one gate follow each other
# A shift hop from QN to SI meets hold only by the skew between its two flops, and hops between gates
# were the largest class of hold buffers in release 1.0 (1,703 of 2,666 at the tree). Each chain keeps
# its flops, so lengths and port order stay. Its gates follow from the latest to the earliest, so that
# every hop between gates goes to an earlier clock, and the leaves of a gate in the order of their
# flops' mean position in the placed chain.
set chain_file [open $out_dir/3_scan_chains.tsv]
gets $chain_file
set chains {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain [$block findInst $name]
}
close $chain_file
proc leaf_of {inst} {
  return [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
}
proc leaf_changes {order} {
  global leaf_groups
  set leaves 0
  set gates 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set leaf [leaf_of [lindex $order $index]]
    set previous [leaf_of [lindex $order $index-1]]
    incr leaves [expr {$leaf ne $previous}]
    incr gates [expr {[dict get $leaf_groups $leaf] ne [dict get $leaf_groups $previous]}]
  }
  return [list $leaves $gates]
}
set leaf_groups {}
foreach register [tree_registers] {
  dict set leaf_groups [lindex $register 2] [lindex $register 1]
}
dict set leaf_groups [$block findInst clock_reset] clock_reset
set group_times [mean_arrivals [tree_registers] 1]
dict set group_times clock_reset [dict get $group_times [lindex [lsort -real -stride 2 -index 1 $group_times] 0]]
set changes_before {0 0}
set changes_after {0 0}
sta::worst_slack_cmd max
set report [open $out_dir/4_cts_chains.tsv w]
puts $report "chain\tposition\tinstance"
dict for {chain order} $chains {
  set positions {}
  set index 0
  foreach inst $order {
    dict lappend positions [leaf_of $inst] $index
    incr index
  }
  set keyed [lmap {leaf indices} $positions {
    set group [dict get $leaf_groups $leaf]
    list [expr {-[dict get $group_times $group]}] $group [mean $indices] $leaf
  }]
  set leaves [lmap entry [lsort -real -index 0 [lsort -real -index 2 $keyed]] {lindex $entry 3}]
  set first_group [lindex [lsort -real -index 0 [lsort -real -index 2 $keyed]] 0 1]

  # Keep the reset synchronizer's leaf off the chain's ends
  set reset_leaf [$block findInst clock_reset]
  set at [lsearch $leaves $reset_leaf]
  if {$at == 0 && [llength $leaves] > 1} {
    set leaves [linsert [lreplace $leaves 0 0] 1 $reset_leaf]
  } elseif {$at >= 0 && $at == [llength $leaves] - 1 && [llength $leaves] > 1} {
    set leaves [linsert [lreplace $leaves end end] end-1 $reset_leaf]
  }
  set grouped {}
  foreach inst $order {
    dict lappend grouped [leaf_of $inst] $inst
  }

  # Start the chain on the leaf nearest the mean arrival among the first four of its first gate
  # The first flop is the register of its scan_in port, which sign-off holds to the port-register skew limit.
  set best 0
  set best_offset Inf
  for {set index 0} {$index < min(4, [llength $leaves])} {incr index} {
    set leaf [lindex $leaves $index]
    if {$leaf eq $reset_leaf || [dict get $leaf_groups $leaf] ne $first_group} continue
    set pin [get_pins [[lindex [dict get $grouped $leaf] 0] getName]/CLK]
    set offset [expr {max(abs([arrival $pin SS] - [dict get $means SS]), abs([arrival $pin FF] - [dict get $means FF]))}]
    if {$offset < $best_offset} {
      set best $index
      set best_offset $offset
    }
  }
  set leaves [linsert [lreplace $leaves $best $best] 0 [lindex $leaves $best]]
  set new_order [concat {*}[lmap leaf $leaves {dict get $grouped $leaf}]]
  if {[string match u_reset_sync.* [[lindex $new_order 0] getName]] || [string match u_reset_sync.* [[lindex $new_order end] getName]]} {
    error "cts: chain $chain starts or ends on a reset synchronizer flop"
  }
  set changes_before [lmap total $changes_before added [leaf_changes $order] {expr {$total + $added}}]
  set changes_after [lmap total $changes_after added [leaf_changes $new_order] {expr {$total + $added}}]

  # Reconnect SI from scan_in or the previous QN, and the scan_out buffer to the last QN
  set driver_net [[[lindex $order 0] findITerm SI] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer {}
  while {![[[[$net getFirstOutput] getInst] getMaster] isSequential]} {
    set out_buffer [[[$net getFirstOutput] getInst] findITerm A]
    if {$out_buffer eq "NULL"} {
      error "cts: scan_out\[$chain\] is not reached through buffers"
    }
    set net [$out_buffer getNet]
  }
  if {[[$net getFirstOutput] getInst] ne [lindex $order end] || $out_buffer eq ""} {
    error "cts: scan_out\[$chain\] is not driven from the last flop of its chain"
  }
  set position 0
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $driver_net
    set driver_net [[$inst findITerm QN] getNet]
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }
  $out_buffer disconnect
  $out_buffer connect $driver_net
}
close $report
puts [format "cts: chains stitched again by clock leaf, hops across leaves %d before and %d after, across gates %d before and %d after" \
  [lindex $changes_before 0] [lindex $changes_after 0] [lindex $changes_before 1] [lindex $changes_after 1]]
estimate_parasitics -placement

# Time the ports against the registers' mean arrival, now that the tree is built
# scan_en is left free, so that the shift paths from each QN to the next SI get hold repair too; its own
# paths to the scan flops and gates are left out, since it changes only between shift and capture.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "cts: port budgets count from [budget_reference]"

# Report the worst slack at each corner, and hold at the banks' inputs at FF
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
proc report_slack {label} {
  global bank_inputs report_dir
  set figures [list $label]
  foreach {corner side} {SS max SS min FF min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    lappend figures [format "%s %s %.1f ps (total %.1f)" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $total]
  }
  foreach corner {SS FF} {
    set classes [dict create bank 0 port 0 register 0]
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 5 -group_path_count 100000 -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      if {[$start is_top_level_port]} {
        dict incr classes port
      } elseif {[get_property [[$path_end pin] instance] ref_name] eq $::sram_master} {
        dict incr classes bank
      } else {
        dict incr classes register
      }
    }
    lappend figures [format "hold under 5 ps at %s: %d bank inputs, %d from ports, %d between registers" $corner \
      [dict get $classes bank] [dict get $classes port] [dict get $classes register]]
  }
  puts "cts: [join $figures {, }]"
  set report [open $report_dir/4_cts_repair.txt a]
  puts $report [join $figures "\n"]
  close $report
  report_checks -path_delay min -scenes FF -to $bank_inputs -format end -group_path_count 5 >> $report_dir/4_cts_repair.txt
}
file delete $report_dir/4_cts_repair.txt
report_slack "before repair"

# Repair setup at SS, then hold at both corners with a margin for the routed parasitics
set cells [llength [$block getInsts]]
repair_timing -setup -setup_margin 0 -verbose
set setup_cells [expr {[llength [$block getInsts]] - $cells}]
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells}]
puts "cts: setup repair added $setup_cells cells, hold repair added $hold_buffers buffers"
set report [open $report_dir/4_cts_repair.txt a]
puts $report "setup repair added $setup_cells cells, hold repair added $hold_buffers buffers"
close $report

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "after repair"
report_design_area

write_db $out_dir/4_cts.odb
