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
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set name [$inst getName]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[regexp {^u_lane_p([01])_([rgb])\.} $name -> pixel channel]} {
    lassign [lane_centre $core [lsearch $column_names $channel] $pixel] x y
  } else {
    lassign [sink_centre $gated_net] x y
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  dict set gates $name [list $x $y [$gated_net getName]]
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

# Drive each gate's tree from a buffer beside the gate
# ICGx1 gives a 150 ps slew at SS into a tree root some tens of um away, so it drives one adjacent buffer only.
dict for {name gate} $gates {
  lassign $gate x y gated_name
  set gated_net [$block findNet $gated_name]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  regsub {\.u_clock_gate\.u_icg$} $name {} unit
  set buffered [clock_buffer BUFx8_ASAP7_75t_L clock_$unit $x [expr {$y + $row_height}] $gated_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set gates $name [list $x $y [$buffered getName]]
}

# Build the trunk from the clock pin at the south edge up the die's middle
# Branches at the pixel 1 lane row (south), between the rows (free registers) and at the pixel 0 lane row (north).
set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set south_y [lindex [lane_centre $core 1 1] 1]
set north_y [lindex [lane_centre $core 1 0] 1]
set middle_y [expr {($south_y + $north_y) / 2}]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk [clock_buffer BUFx16f_ASAP7_75t_L clock_root $trunk_x [expr {[lindex $core 1] + 1.0}] $clock_net]
set branches [dict create]
foreach {branch y} [list south $south_y middle $middle_y north $north_y] {
  dict set branches $branch [clock_buffer BUFx16f_ASAP7_75t_L clock_$branch $trunk_x $y $trunk]
}
puts [format "cts: trunk at x %.1f, branches at y %.1f, %.1f and %.1f" $trunk_x $south_y $middle_y $north_y]

# Hang each gate on the nearer lane row's branch, and sort the free registers into thirds of the core
set free {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    set y [lindex [dict get $gates [$inst getName]] 1]
    $iterm connect [dict get $branches [expr {abs($y - $south_y) < abs($y - $north_y) ? "south" : "north"}]]
  } else {
    lassign [$inst getLocation] x y
    set third [expr {min(2, int(3 * (double($x) / $dbu - [lindex $core 0]) / ([lindex $core 2] - [lindex $core 0])))}]
    dict lappend free [lindex {west centre east} $third] $iterm
  }
}

# Feed the free registers of each third from a tap at their centre on the middle branch
# The input stage lies west, the output stage east and the counters between; one tree over all three spans the die.
set group_roots [dict map {name gate} $gates {string cat CLK}]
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

# Legalize the gates, taps and trunk, and hold them in place while the trees are built
# The tree builder moves the driver of each net that it builds to the tree's root otherwise.
detailed_placement
set held [list [$block findInst clock_root]]
foreach branch [dict keys $branches] {
  lappend held [$block findInst clock_$branch]
}
dict for {name gate} $gates {
  lappend held [$block findInst $name] [[[$block findNet [lindex $gate 2]] getFirstOutput] getInst]
  lappend tree_nets [lindex $gate 2]
}
foreach net $tree_nets {
  lappend held [[[$block findNet $net] getFirstOutput] getInst]
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# Build a tree under each gate's buffer and each tap; the trunk stays as built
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer clock wires over 50 um, which reach 140 ps of slew at SS in the lanes' trees
repair_clock_nets -max_wire_length 50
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
proc balance {index input_of label target tolerance} {
  set before [mean_arrivals [clock_registers] $index]
  set early [dict filter $before script {key time} {expr {$target - $time > $tolerance}}]
  dict for {key time} $early {
    delay_clock [{*}$input_of $key]
  }
  estimate_parasitics -placement
  set after [mean_arrivals [clock_registers] $index]
  set added [dict size $early]
  dict for {key time} $early {
    set step [expr {max(5.0, [dict get $after $key] - $time)}]
    set count [expr {round(($target - [dict get $after $key]) / $step)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_clock [{*}$input_of $key]
      incr added
    }
  }
  estimate_parasitics -placement
  set final [mean_arrivals [clock_registers] $index]
  set spread [lmap time [dict values $final] {expr {$time - $target}}]
  puts [format "cts: %s balanced to %.1f ps at SS with %d buffers on %d of %d, now %.1f to %+.1f ps off" \
    $label $target $added [dict size $early] [dict size $final] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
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

# Balance the gates' trees against the latest, then the leaves against the same target
set groups [mean_arrivals [clock_registers] 1]
set target [tcl::mathfunc::max {*}[dict values $groups]]
balance 1 group_input groups $target 8.0
balance 2 leaf_input leaves $target 10.0

# Lead of each lane's banks over the lane's registers at a corner, in ps
proc bank_leads {corner} {
  global bank_buffers
  sta::worst_slack_cmd max
  set times {}
  foreach register [clock_registers] {
    dict lappend times [lindex $register 1] [arrival [lindex $register 0] $corner]
  }
  set leads {}
  dict for {lane buffers} $bank_buffers {
    set banks {}
    foreach buffer $buffers {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend banks [arrival [get_pins [[$iterm getInst] getName]/clk] $corner]
        }
      }
    }
    dict set leads $lane [expr {[mean [dict get $times $lane.u_clock_gate.u_icg]] - [mean $banks]}]
  }
  return $leads
}

# Delay the banks of each lane that leads by more than planned, 30 ps at FF, ahead of both pair buffers
# One buffer first measures the delay that a buffer adds; the rest follow at once.
proc delay_banks {lane} {
  global bank_buffers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers [dict get $bank_buffers $lane]
  set input [[lindex $buffers 0] findITerm A]
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$input getNet] getName]] \
    -load_pins [lmap buffer $buffers {get_pins [$buffer getName]/A}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay -net_name clock_delayed
}
set bank_clock_lead 30.0
set before [bank_leads FF]
set early [dict filter $before script {lane lead} {expr {$lead - $bank_clock_lead > 8.0}}]
foreach lane [dict keys $early] {
  delay_banks $lane
}
estimate_parasitics -placement
set after [bank_leads FF]
dict for {lane lead} $early {
  set step [expr {max(3.0, $lead - [dict get $after $lane])}]
  set count [expr {round(([dict get $after $lane] - $bank_clock_lead) / $step)}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    delay_banks $lane
  }
}
estimate_parasitics -placement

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
  dict for {lane lead} [bank_leads $corner] {
    puts $report [format "%s %-32s banks lead by %.1f ps" $corner $lane $lead]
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
