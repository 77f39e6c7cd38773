# Hold buffers by the endpoint class that they serve
source flow/settings.tcl
set stage $::env(HOLD_STAGE)
set report_path $::env(HOLD_REPORT)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set hold_pattern [expr {[info exists ::env(HOLD_BUFFERS)] ? $::env(HOLD_BUFFERS) : {^hold(_eco)?[0-9]+$}}]
set reset_sync u_reset_sync

# Each stage is timed as it was before its hold repair, with its corners and margin
# The clock-tree and global routing stages are timed on their own database with their hold buffers
# taken out; the ECO's state before repair is the filled database with its extracted parasitics.
switch $stage {
  cts {
    set corners {SS FF}
    set margin 5.0
    set timed $::env(HOLD_AFTER)
    set parasitics placement
  }
  global_route {
    set corners {SS FF}
    set margin 12.0
    set timed $::env(HOLD_AFTER)
    set parasitics global_route
  }
  eco {
    set corners {SS TT FF}
    set margin 5.0
    set timed $::env(HOLD_BEFORE)
    set parasitics spef
  }
  default {
    error "hold_classes: HOLD_STAGE is cts, global_route or eco, not $stage"
  }
}
if {[info exists ::env(HOLD_PARASITICS)]} {
  set parasitics $::env(HOLD_PARASITICS)
}

# Instance names of a database, read apart from the timed one
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc is_hold_buffer {inst} {
  global hold_pattern
  return [regexp $hold_pattern [$inst getName]]
}

# The stage's hold buffers: in the database after the stage and not in the one before
puts "hold_classes: reading [file tail $::env(HOLD_BEFORE)] and [file tail $::env(HOLD_AFTER)]"
set before_block [read_block $::env(HOLD_BEFORE)]
set after_block [read_block $::env(HOLD_AFTER)]
set earlier [dict create]
foreach inst [$before_block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict set earlier [$inst getName] 1
  }
}
set buffers {}
foreach inst [$after_block getInsts] {
  if {[is_hold_buffer $inst] && ![dict exists $earlier [$inst getName]]} {
    lappend buffers $inst
  }
}
puts "hold_classes: stage $stage added [llength $buffers] hold buffers ([dict size $earlier] before it)"
if {[llength $buffers] == 0} {
  error "hold_classes: no hold buffer matches $hold_pattern in [file tail $::env(HOLD_AFTER)] that is not in [file tail $::env(HOLD_BEFORE)]"
}

# Survivors in the final database
set survivors [dict create]
if {[info exists ::env(HOLD_FINAL)] && $::env(HOLD_FINAL) ne ""} {
  set final_block [read_block $::env(HOLD_FINAL)]
  foreach inst $buffers {
    if {[$final_block findInst [$inst getName]] ne "NULL"} {
      dict set survivors [$inst getName] 1
    }
  }
}

# Name without the escapes that the database keeps before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Pins that a buffer's output reaches through any chain of hold buffers, as inst/pin or a port name
proc chain_ends {inst} {
  set ends {}
  set stack [list $inst]
  while {[llength $stack]} {
    set stack [lassign $stack buffer]
    set net [[$buffer getFirstOutput] getNet]
    foreach bterm [$net getBTerms] {
      lappend ends [plain [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend stack [$iterm getInst]
      } else {
        lappend ends [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $ends]
}

# Driver ahead of a buffer's chain of hold buffers
proc chain_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    if {![is_hold_buffer [$driver getInst]]} {
      return [plain [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set inst [$driver getInst]
  }
}

set served [dict create]
foreach inst $buffers {
  dict set served [$inst getName] [list [chain_ends $inst] [chain_start $inst] [[$inst getMaster] getName]]
}
set buffer_names [lmap inst $buffers {$inst getName}]

# Read the timed database and its corners
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $timed
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[llength [get_nets -quiet scan_tie_low]]} {
  set_dont_touch [get_nets scan_tie_low]
}

# Take the stage's hold buffers out, naming each one
# remove_buffers with no instance, or with one list argument, removes every buffer, the clock tree's too.
if {$timed eq $::env(HOLD_AFTER)} {
  set cells [llength [$block getInsts]]
  set found [get_cells $buffer_names]
  if {[llength $found] != [llength $buffer_names]} {
    error "hold_classes: [llength $found] of [llength $buffer_names] hold buffers found in [file tail $timed]"
  }
  remove_buffers {*}$found
  set removed [expr {$cells - [llength [$block getInsts]]}]
  if {$removed != [llength $buffer_names]} {
    error "hold_classes: remove_buffers took out $removed instances, not the [llength $buffer_names] hold buffers"
  }
  puts "hold_classes: $removed hold buffers taken out of [file tail $timed]"
}

# Estimate or read the parasitics as the stage did
switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics_label "placement estimate (clock wires on M5), as at the clock-tree stage"
  }
  global_route {
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    pin_access
    global_route
    estimate_parasitics -global_routing
    set parasitics_label "global route estimate, routed again after the hold buffers were taken out"
  }
  spef {
    foreach corner $corners {
      read_spef -corner $corner $::env(HOLD_SPEF)
    }
    set parasitics_label "SPEF [file tail $::env(HOLD_SPEF)], read for each corner"
  }
  default {
    error "hold_classes: parasitics are placement, global_route or spef, not $parasitics"
  }
}

# Read the constraints as the stages do before hold repair
# scan_en is left free, so that each QN to the next SI is timed as in shift, and its own paths are false.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "hold_classes: port budgets count from [budget_reference]"

# Master of each instance by its plain name
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [plain [$inst getName]] [[$inst getMaster] getName]
}

# Class of an endpoint from its pin and the start of its worst hold path
proc endpoint_class {end start} {
  global reset_sync sram_master masters
  set end_inst [lindex [split $end /] 0]
  set end_pin [lindex [split $end /] end]
  set start_inst [lindex [split $start /] 0]
  set start_is_port [expr {[string first / $start] < 0}]
  set end_is_port [expr {[string first / $end] < 0}]
  if {[string match $reset_sync.* $end_inst] || [string match $reset_sync.* $start_inst]} {
    return "reset synchronizer"
  }
  if {$end_is_port} {
    return "register to output port"
  }
  set master [dict get $masters $end_inst]
  if {$master eq $sram_master} {
    regsub {\[\d+\]$} $end_pin {} kind
    return "bank $kind"
  }
  if {$start_is_port} {
    return [expr {$end_pin eq "SI" ? "scan_in port to first SI" : "input port to register"}]
  }
  set start_master [dict get $masters $start_inst]
  if {$end_pin eq "SI"} {
    return "scan hop (QN to SI)"
  }
  if {$start_master eq $sram_master} {
    return "bank output to register"
  }
  if {$end_pin eq "D"} {
    return "register to register (D)"
  }
  return "other ($end_pin)"
}

# Worst hold path to every endpoint at each corner, with its start
set worst [dict create]
foreach corner $corners {
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 1000 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [plain [get_full_name [$path_end pin]]]
    set start [plain [get_full_name [[[$path_end path] start_path] pin]]]
    set slack [sta::time_sta_ui [$path_end slack]]
    dict set worst $end $corner [list $slack $start]
    incr ends
  }
  puts "hold_classes: $ends endpoints timed for hold at $corner"
}

# Class each endpoint by the start of its worst path at the fast corner, else the first corner that has one
set classes [dict create]
dict for {end times} $worst {
  set start ""
  foreach corner [concat FF $corners] {
    if {[dict exists $times $corner]} {
      set start [lindex [dict get $times $corner] 1]
      break
    }
  }
  dict set classes $end [endpoint_class $end $start]
}

# Worst slack and endpoints within the margin, by class and corner
set table [dict create]
dict for {end times} $worst {
  set class [dict get $classes $end]
  set under 0
  dict for {corner record} $times {
    set slack [lindex $record 0]
    set key [list $class $corner]
    if {![dict exists $table $key worst] || $slack < [dict get $table $key worst]} {
      dict set table $key worst $slack
    }
    if {$slack < $margin} {
      dict set table $key under [expr {[dict exists $table $key under] ? [dict get $table $key under] + 1 : 1}]
      set under 1
    }
  }
  if {$under} {
    dict set table [list $class any] under [expr {[dict exists $table [list $class any] under] ? [dict get $table [list $class any] under] + 1 : 1}]
  }
}

# Endpoints that a buffer's chain reaches through logic, where no hold path runs through its end
# Hold repair also buffers a gate's input when every endpoint behind that gate needs delay (ahead of
# the inverter on a QN that drives a bank input, for one). The search stops at timed endpoints.
proc reached_endpoints {ends} {
  global after_block worst registered
  set found {}
  set seen [dict create]
  set stack $ends
  while {[llength $stack] && [dict size $seen] < 5000} {
    set stack [lassign $stack end]
    if {[dict exists $seen $end]} continue
    dict set seen $end 1
    if {[dict exists $worst $end]} {
      lappend found $end
      continue
    }
    set inst_name [lindex [split $end /] 0]
    if {[string first / $end] < 0 || [dict exists $registered $inst_name]} continue
    set inst [$after_block findInst [dict get $::raw_names $inst_name]]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        lappend stack [plain [$bterm getName]]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend stack [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

# Endpoints of the worst hold path through each chain end at each corner
proc through_endpoints {ends} {
  global worst corners raw_names
  set found {}
  foreach end $ends {
    if {[dict exists $worst $end]} {
      lappend found $end
      continue
    }
    lassign [split $end /] inst_name pin_name
    set pin [get_pins -quiet [dict get $raw_names $inst_name]/$pin_name]
    if {![llength $pin]} continue
    foreach corner $corners {
      foreach path_end [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set reached [plain [get_full_name [$path_end pin]]]
        if {[dict exists $worst $reached]} {
          lappend found $reached
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Instances that own a timed endpoint, where the search stops, and the database names of the rest
set registered [dict create]
dict for {end times} $worst {
  if {[string first / $end] >= 0} {
    dict set registered [lindex [split $end /] 0] 1
  }
}
set raw_names [dict create]
foreach inst [$after_block getInsts] {
  dict set raw_names [plain [$inst getName]] [$inst getName]
}

# Class each buffer by the worst endpoint that it serves
set buffer_classes [dict create]
set buffer_ends [dict create]
set through [dict create]
set mixed 0
dict for {name record} $served {
  lassign $record ends start master
  set direct [expr {[llength [lmap end $ends {expr {[dict exists $worst $end] ? $end : [continue]}}]] == [llength $ends]}]
  set reached [through_endpoints $ends]
  if {![llength $reached]} {
    set reached [reached_endpoints $ends]
  }
  set best ""
  set best_end ""
  set best_slack 1e6
  set seen {}
  foreach end $reached {
    lappend seen [dict get $classes $end]
    dict for {corner timing} [dict get $worst $end] {
      if {[lindex $timing 0] < $best_slack} {
        set best_slack [lindex $timing 0]
        set best [dict get $classes $end]
        set best_end $end
      }
    }
  }
  if {[llength [lsort -unique $seen]] > 1} {
    incr mixed
  }
  if {$best eq ""} {
    set best "no timed endpoint"
  }
  dict set buffer_classes $name $best
  dict set buffer_ends $name $best_end
  if {!$direct} {
    dict set through $name 1
  }
}

# Write the buffers, then the table by class
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc say {line} {
  global report
  puts $report $line
  puts "hold_classes: $line"
}
set tsv [open [file rootname $report_path].buffers.tsv w]
puts $tsv "buffer\tmaster\tclass\tsurvives\tthrough_logic\tdriver\tworst_endpoint\tchain_ends"
dict for {name record} $served {
  lassign $record ends start master
  puts $tsv [join [list $name $master [dict get $buffer_classes $name] [dict exists $survivors $name] \
    [dict exists $through $name] $start [dict get $buffer_ends $name] [join $ends " "]] \t]
}
close $tsv

say "stage $stage: [llength $buffers] hold buffers, timed on [file tail $timed] without them, corners $corners, margin $margin ps"
say "parasitics: $parasitics_label"
say "buffers serving endpoints of more than one class: $mixed (counted with the class of their worst endpoint)"
say "buffers whose chain ends on a gate's input, classed by the endpoints behind it: [dict size $through]"
set all_classes [lsort -unique [concat [dict values $classes] [dict values $buffer_classes]]]
set header [format "%-28s %7s %9s %7s %9s" class buffers survivors through endpoints]
foreach corner $corners {
  append header [format " %10s %7s" "worst $corner" "<$margin $corner"]
}
append header [format " %8s" "<$margin any"]
say $header
set totals [dict create]
foreach class $all_classes {
  set count 0
  set kept 0
  set logic 0
  set ends {}
  dict for {name value} $buffer_classes {
    if {$value ne $class} continue
    incr count
    incr kept [dict exists $survivors $name]
    incr logic [dict exists $through $name]
    lappend ends [dict get $buffer_ends $name]
  }
  set line [format "%-28s %7d %9d %7d %9d" $class $count $kept $logic [llength [lsort -unique $ends]]]
  foreach corner $corners {
    set key [list $class $corner]
    set slack [expr {[dict exists $table $key worst] ? [format %.1f [dict get $table $key worst]] : "-"}]
    set under [expr {[dict exists $table $key under] ? [dict get $table $key under] : 0}]
    append line [format " %10s %7d" $slack $under]
  }
  set key [list $class any]
  append line [format " %8d" [expr {[dict exists $table $key under] ? [dict get $table $key under] : 0}]]
  say $line
  dict incr totals buffers $count
  dict incr totals kept $kept
}
say [format "%-28s %7d %9d" all [dict get $totals buffers] [dict get $totals kept]]

# Register groups behind each class's buffers, the five with most buffers
proc register_group {end} {
  set name [lindex [split $end /] 0]
  regsub {_reg$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}
foreach class $all_classes {
  set counts [dict create]
  dict for {name value} $buffer_classes {
    if {$value eq $class} {
      dict incr counts [register_group [dict get $buffer_ends $name]]
    }
  }
  if {[dict size $counts] == 0} continue
  set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 9]
  say "groups $class: [join [lmap {group count} $top {string cat "$group $count"}] {, }]"
}

# Leaf and gate of a register's clock, from the net at its clock pin up to the gate or tap
proc clock_leaf {inst_name} {
  global block raw_names
  set inst [$block findInst [dict get $raw_names $inst_name]]
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $leaf root]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || [string match clock_free_* [$cell getName]]} {
      return [list $leaf [$cell getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Register paths by where the two flops sit on the tree: one leaf, two leaves of one gate, or two gates
proc tree_place {end start} {
  lassign [clock_leaf [lindex [split $end /] 0]] end_leaf end_gate
  lassign [clock_leaf [lindex [split $start /] 0]] start_leaf start_gate
  if {$end_leaf eq $start_leaf} {
    return "one leaf"
  }
  return [expr {$end_gate eq $start_gate ? "two leaves of one gate" : "two gates or taps"}]
}
foreach class {"scan hop (QN to SI)" "register to register (D)"} {
  set places [dict create]
  dict for {end value} $classes {
    if {$value ne $class} continue
    set under 0
    dict for {corner record} [dict get $worst $end] {
      if {[lindex $record 0] < $margin} {
        set under 1
      }
      set start [lindex $record 1]
    }
    set place [tree_place $end $start]
    dict incr places "$place,all"
    if {$under} {
      dict incr places "$place,under"
    }
  }
  dict for {name value} $buffer_classes {
    if {$value ne $class} continue
    set end [dict get $buffer_ends $name]
    dict incr places "[tree_place $end [lindex [lindex [dict values [dict get $worst $end]] 0] 1]],buffers"
  }
  foreach place {"one leaf" "two leaves of one gate" "two gates or taps"} {
    set figures [lmap what {all under buffers} {expr {[dict exists $places "$place,$what"] ? [dict get $places "$place,$what"] : 0}}]
    say [format "tree %-26s %-24s %6d paths, %5d under the margin, %5d buffers" $class $place {*}$figures]
  }
}
close $report
