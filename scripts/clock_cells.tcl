# Clock tree cells by kind and register clock arrival
source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read one corner and the database
define_corners $corner
foreach library [corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# Read the extracted parasitics, or estimate them from placement as the clock-tree stage does
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::worst_slack_cmd max
puts "clock_cells: [file tail $::env(CLOCK_DATABASE)] at $corner, $parasitics"

# Clock arrival at a pin, in ps, midway between early and late
proc arrival {pin} {
  global corner
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    error "clock_cells: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_clock_cell {inst} {
  global clock_gate_master
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || $master eq $clock_gate_master}]
}

proc clock_input {inst} {
  global clock_gate_master
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate_master ? "CLK" : "A"}]]
}

# Registers and bank clock pins below each clock cell
proc count_sinks {inst} {
  global sinks
  if {[dict exists $sinks [$inst getName]]} {
    return [dict get $sinks [$inst getName]]
  }
  set registers 0
  set banks 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load]} {
      lassign [count_sinks $load] below_registers below_banks
      incr registers $below_registers
      incr banks $below_banks
    } elseif {[[$load getMaster] isBlock]} {
      incr banks
    } else {
      incr registers
    }
  }
  dict set sinks [$inst getName] [list $registers $banks]
  return [list $registers $banks]
}

# Kind of a clock cell from its name and its place in the tree
# The region is trunk up to the branch buffers, row from there to the gates and taps, group below them.
proc cell_kind {inst region} {
  global clock_gate_master
  set name [$inst getName]
  lassign [count_sinks $inst] registers banks
  if {$name eq "clock_root"} {
    return root
  } elseif {[regexp {^clock_(south|middle|north)$} $name]} {
    return "branch buffer"
  } elseif {[[$inst getMaster] getName] eq $clock_gate_master} {
    return gate
  } elseif {[string match clock_u_* $name]} {
    return "gate buffer"
  } elseif {[string match clock_free_* $name]} {
    return tap
  } elseif {[string match *_bank_clock_* $name]} {
    return "bank pair buffer"
  } elseif {[string match clkbuf_* $name]} {
    return "leaf tree buffer"
  } elseif {$registers == 0 && $banks > 0} {
    return [expr {[string match clock_delay* $name] ? "bank delay buffer" : "bank net repeater"}]
  } elseif {[string match clock_delay* $name]} {
    return [expr {$region eq "group" ? "leaf balance buffer" : "group balance buffer"}]
  } elseif {$region eq "trunk"} {
    return "trunk repeater"
  } elseif {$region eq "row"} {
    return "row repeater"
  }
  return "leaf tree repeater"
}

# Walk the tree from the clock port, adding each stage's delay (cell and the wire after it) to its kind
# Each register gets its group (gate or tap above it) and the delay of its path by kind.
set sinks [dict create]
set kinds [dict create]
set masters [dict create]
set kind_of [dict create]
set registers {}
set bank_pins {}
set stack [list [list [$block findNet clk] trunk trunk 0.0 root {}]]
while {[llength $stack]} {
  set stack [lassign $stack top]
  lassign $top net region group before kind parts
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    set time [arrival $pin]
    set path $parts
    set previous [expr {[dict exists $path $kind] ? [dict get $path $kind] : 0.0}]
    dict set path $kind [expr {$previous + $time - $before}]
    if {[is_clock_cell $inst]} {
      set next_kind [cell_kind $inst $region]
      dict incr kinds $next_kind
      dict incr masters "$next_kind,[[$inst getMaster] getName]"
      dict set kind_of [$inst getName] $next_kind
      set next_region $region
      set next_group $group
      if {$next_kind eq "branch buffer"} {
        set next_region row
      } elseif {$next_kind in {gate tap}} {
        set next_region group
        set next_group [$inst getName]
      }
      lappend stack [list [[$inst getFirstOutput] getNet] $next_region $next_group $time $next_kind $path]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend bank_pins [list [$inst getName] $time]
    } else {
      lappend registers [list [$inst getName] $group $time $path]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
proc say {line} {
  global report
  puts $report $line
  puts "clock_cells: $line"
}
say "database [file tail $::env(CLOCK_DATABASE)], corner $corner, parasitics: $parasitics"

# Count the cells by kind
set order {root "trunk repeater" "branch buffer" "row repeater" "group balance buffer" gate "gate buffer" tap
  "leaf balance buffer" "leaf tree buffer" "leaf tree repeater" "bank pair buffer" "bank delay buffer" "bank net repeater"}
set total 0
foreach kind $order {
  if {![dict exists $kinds $kind]} continue
  set cells [dict get $kinds $kind]
  incr total $cells
  set by_master [dict filter $masters key "$kind,*"]
  set listed [lmap {key count} $by_master {string cat "[lindex [split $key ,] 1] $count"}]
  say [format "cells %-22s %4d  %s" $kind $cells [join $listed ", "]]
}
foreach kind [dict keys $kinds] {
  if {$kind ni $order} {
    error "clock_cells: kind $kind has no place in the report"
  }
}
say [format "cells %-22s %4d" "all clock cells" $total]

# Mean arrival by gate or tap
set times [dict create]
foreach register $registers {
  dict lappend times [lindex $register 1] [lindex $register 2]
}
foreach group [lsort [dict keys $times]] {
  set values [dict get $times $group]
  say [format "arrival %-32s registers %5d  min %6.1f mean %6.1f max %6.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set all [lmap register $registers {lindex $register 2}]
say [format "arrival %-32s registers %5d  min %6.1f mean %6.1f max %6.1f ps" "all registers" [llength $all] \
  [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all]]
set bank_times [lmap bank $bank_pins {lindex $bank 1}]
say [format "arrival %-32s pins      %5d  min %6.1f mean %6.1f max %6.1f ps" "bank clock pins" [llength $bank_times] \
  [tcl::mathfunc::min {*}$bank_times] [mean $bank_times] [tcl::mathfunc::max {*}$bank_times]]

# Split the mean arrival by kind, over every register and over the lanes' registers
proc split_mean {selected} {
  global order
  set sums [dict create]
  foreach register $selected {
    dict for {kind delay} [lindex $register 3] {
      set previous [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : 0.0}]
      dict set sums $kind [expr {$previous + $delay}]
    }
  }
  return [dict map {kind sum} $sums {expr {$sum / [llength $selected]}}]
}
set lanes [lsearch -all -inline -regexp $registers {^\S+ u_lane_p[01]_[rgb]\.u_clock_gate}]
set split_all [split_mean $registers]
set split_lanes [split_mean $lanes]
say [format "split %-22s %9s %9s" "kind (cell and wire)" "all ps" "lanes ps"]
foreach kind $order {
  if {![dict exists $split_all $kind] && ![dict exists $split_lanes $kind]} continue
  set value_all [expr {[dict exists $split_all $kind] ? [dict get $split_all $kind] : 0.0}]
  set value_lanes [expr {[dict exists $split_lanes $kind] ? [dict get $split_lanes $kind] : 0.0}]
  say [format "split %-22s %9.1f %9.1f" $kind $value_all $value_lanes]
}
say [format "split %-22s %9.1f %9.1f" "sum" [tcl::mathop::+ {*}[dict values $split_all]] [tcl::mathop::+ {*}[dict values $split_lanes]]]

# Lead of each bank's clock over the registers that drive its inputs, through buffers and inverters
set register_times [dict create]
foreach register $registers {
  dict set register_times [lindex $register 0] [lindex $register 2]
}
foreach bank [lsort -index 0 $bank_pins] {
  lassign $bank name bank_time
  set times {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      if {[dict exists $register_times [$source getName]]} {
        lappend times [dict get $register_times [$source getName]]
        break
      }
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
      set net [[lindex [lmap input [$source getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
  }
  if {![llength $times]} {
    error "clock_cells: no register drives the inputs of $name"
  }
  say [format "bank %-40s clock %6.1f ps, %3d input registers, lead mean %5.1f min %5.1f ps" \
    [string map {\\ {}} $name] $bank_time [llength $times] [expr {[mean $times] - $bank_time}] \
    [expr {[tcl::mathfunc::min {*}$times] - $bank_time}]]
}

# Show the clock path of the lane register nearest the lanes' mean
set target [mean [lmap register $lanes {lindex $register 2}]]
set nearest [lindex [lsort -real -index 0 [lmap register $lanes {list [expr {abs([lindex $register 2] - $target)}] {*}$register}]] 0]
lassign $nearest offset name group time
say [format "path to %s (%s), %.1f ps against the lanes' mean %.1f ps" [string map {\\ {}} $name] $group $time $target]
set iterm [[$block findInst $name] findITerm CLK]
set stages {}
while {1} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  set input [clock_input $inst]
  lappend stages [list [$inst getName] [dict get $kind_of [$inst getName]] [arrival [sta_pin $input]] [arrival [sta_pin $iterm]]]
  set iterm $input
}
foreach stage [lreverse $stages] {
  lassign $stage cell kind start end
  set master [[[$block findInst $cell] getMaster] getName]
  say [format "path   %-40s %-20s %-22s %6.1f to %6.1f ps, %5.1f ps" $cell $kind $master $start $end [expr {$end - $start}]]
}
close $report