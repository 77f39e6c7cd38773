# Global routing and timing repair on its parasitics
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read both corners, the clock tree and the functional constraints with the tree built
define_corners SS FF
foreach corner {SS FF} {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $out_dir/4_cts.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
if {[llength [get_nets -quiet scan_tie_low]]} {
  set_dont_touch [get_nets scan_tie_low]
}

# Gate each chain's end with scan_mode ahead of its scan_out port buffer
# The RTL ties scan_out low, and the stitched chains would drive it in every mode. The gate stands
# before the port buffer, so that the port is still driven by a buffer alone.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gates 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "global_route: [$bterm getName] is not driven by a port buffer"
  }
  set port_buffer [$driver getInst]
  set buffer_input {}
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  regsub -all {[][]} [$bterm getName] _ suffix
  set chain_end [$buffer_input getNet]
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$suffix]
  set gated [odb::dbNet_create $block scan_out_gated_$suffix]
  $buffer_input disconnect
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated
  $buffer_input connect $gated
  lassign [$port_buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gates
}
detailed_placement
global_connect
puts "global_route: $gates scan_out gates added"

# Route signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry the supplies
# The platform's adjustment leaves a quarter of each layer's tracks to the detailed router.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Find the pins' access points, then route
set report_dir $out_dir/reports
file mkdir $report_dir
pin_access
global_route -congestion_report_file $report_dir/5_global_route_congestion.rpt -verbose

# Read the functional constraints on the routes' parasitics
# The port budgets count from the registers' mean clock arrival, which the SDC measures when it is
# read, so it is read once the parasitics are estimated. scan_en is left free, so that the shift paths
# from each QN to the next SI get hold repair too; its own paths to the scan flops and gates are left
# out, since it changes only between shift and capture.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "global_route: port budgets count from [budget_reference]"

# Report slack on the routes' parasitics
proc report_slack {label} {
  set figures {}
  foreach {corner side} {SS max SS min FF min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    lappend figures [format "%s %s %.1f ps (total %.1f)" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $total]
  }
  puts "global_route: $label, [join $figures {, }]"
}
report_slack "routed"

# Repair slew, capacitance and timing on the routes, rerouting what moved
# Extraction in r05 read hold at FF up to 12 ps worse than these estimates, and slew on long nets up to
# a tenth higher, so slew keeps a fifth of margin. In r06 a hold margin of 8 ps left 166 endpoints within
# 4 ps after extraction (worst -8.0 ps at FF), too many for the ECO's incremental routing to converge,
# and at 15 ps in r05 3,508 endpoints fell within the margin and repair made no headway in 30 minutes.
# Hold keeps 12 ps, and the ECO on the extracted routes mends the rest.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_global_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "repaired"
check_placement -verbose
report_design_area

write_db $out_dir/5_global_route.odb
