# Timing reports at one corner
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(NUM_CORES)

# Read the corner's libraries and the layout
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $database
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Take the parasitics from extraction after routing, else estimate them from the routes or the placement
# Clock wires are estimated on M5, where the tree runs.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$clock_tree} {
  set_wire_rc -clock -layer M5
}
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# Read the mode's constraints on those parasitics, since the port budgets count from the registers'
# mean clock arrival as the SDC measures it when read
read_sdc constraints/$mode.sdc

# Report setup at the slow corner and hold at the fast one
set name [file rootname [file tail $database]]_${mode}_$corner
set report_dir $out_dir/reports
file mkdir $report_dir
set check [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $check -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report_dir/$name.paths.txt
report_checks -path_delay $check -group_path_count 200 -format end > $report_dir/$name.ends.txt

# Summarize slack and the cell mix
set block [ord::get_db_block]
set counts [dict create cells 0 L 0 R 0 SL 0 scan_flops 0 flops 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
  dict incr counts cells
  dict incr counts $flavour
  if {[string match SDF* $master]} { dict incr counts scan_flops }
  if {[string match DFF* $master]} { dict incr counts flops }
}
set summary [open $report_dir/$name.summary.txt w]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst_hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "budget_reference [budget_reference]"
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_master"] -filter "direction == input"]
# In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the
# banks have no timed path there: the line then says so, and sign-off times them.
if {[llength $macro_inputs]} {
  set worst [lindex [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1] 0]
  if {$worst eq ""} {
    puts $summary "bank_input_hold_slack_ps untimed"
  } else {
    puts $summary [format "bank_input_hold_slack_ps %.1f" [sta::time_sta_ui [$worst slack]]]
  }
}
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]

# Summarize the clock tree: arrival at the registers, the port registers' distance from the mean and clock-pin slew
if {$clock_tree} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] [expr {1e12 * [lindex $corners 1]}]
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
  set port_registers {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
  }
  set port_registers [lsort -unique $port_registers]
  set offset 0.0
  set farthest none
  foreach register $port_registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_clock"] {
      if {[dict exists $arrivals [get_full_name $pin]]} {
        set distance [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
        if {abs($distance) > abs($offset)} {
          set offset $distance
          set farthest $register
        }
      }
    }
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock_arrival_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
  puts $summary [format "clock_arrival_mean_ps %.1f" $mean]
  puts $summary [format "clock_arrival_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
  puts $summary [format "port_registers %d" [llength $port_registers]]
  puts $summary [format "port_register_offset_ps %.1f" $offset]
  puts $summary "port_register_farthest $farthest"
  puts $summary [format "clock_pin_slew_ps %.1f" $slew]
}
close $summary
puts [read [open $report_dir/$name.summary.txt]]
