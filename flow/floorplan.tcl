# Floorplan, scan flops and power grid
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read the kit and the netlist, without timing views
suppress_message ORD 2011
foreach lef [physical_libraries] {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and SRAM areas, and the area that the scan flops will add
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

# Project the utilization after scan, the tree and repair on the fixed core
set allowance [expr {$scan_area + $tree_and_repair_allowance * $cell_area}]
set projected [expr {($cell_area + $allowance + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, allowance %.1f um2 (scan %.1f, tree and repair %.0f%%)" \
  $cell_area $sram_area $allowance $scan_area [expr {100 * $tree_and_repair_allowance}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2, aspect %.4f" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: projected utilization %.1f%% (target %.0f%%)" [expr {100 * $projected}] [expr {100 * $target_utilization}]]
if {$projected > $max_projected_utilization} {
  error [format "floorplan: the netlist does not fit the outline, projected utilization %.1f%% is over %.0f%%" \
    [expr {100 * $projected}] [expr {100 * $max_projected_utilization}]]
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the banks by master and name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set place [bank_place $name]
  if {![llength $place]} {
    error "floorplan: SRAM $name is not in a lane's bank"
  }
  lappend banks [list $name {*}$place]
}
puts "floorplan: [llength $banks] banks"

# Place each bank beside its lane channel, pins facing the channel
# Previous-level parity 0 goes west (MY) and 1 east (R0); current-level parity 0 north, 1 south.
set core [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set sram [[$block findInst [lindex $banks 0 0]] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
foreach bank $banks {
  lassign $bank name pixel column a b
  lassign [lane_centre $core $column $pixel] centre_x centre_y
  if {$a == 0} {
    set x [expr {$centre_x - $lane_channel / 2 - $sram_width}]
    set orientation MY
  } else {
    set x [expr {$centre_x + $lane_channel / 2}]
    set orientation R0
  }
  if {$b == 0} {
    set y [expr {$centre_y + $bank_gap / 2}]
  } else {
    set y [expr {$centre_y - $bank_gap / 2 - $sram_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set placed [$block findInst $name]
  $placed setPlacementStatus FIRM
  lassign [$placed getLocation] placed_x placed_y
  puts [format "floorplan: %-28s %s at %.3f %.3f" $name $orientation \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}

# Place the clock pin at the middle of the south edge, under the clock trunk
set middle [expr {$manufacturing_grid * round($die_width / 2 / $manufacturing_grid)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary

# Keep every interface on its side, in bit order
set edge_names {west left east right north top south bottom}
foreach {side patterns span} $pin_sides {
  lassign $span start end
  set length [expr {$side in {west east} ? $die_height : $die_width}]
  set region [format "%s:%.3f-%.3f" [dict get $edge_names $side] \
    [expr {$start * $length}] [expr {$end * $length}]]
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set_io_pin_constraint -pin_names $names -region $region -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096

# Swap each flop for the scan flop of the same flavour and size
# SE goes to scan_en and SI to one tie cell, until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "floorplan: no scan flop for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Insert taps and end caps, and drop rows too short for a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, straps and the top mesh with the block pins
# M6 and M8 both run east-west, so M7 straps carry the supplies between them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts apart: the default arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the banks' M4 supply pins with M5 straps
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

write_db $out_dir/2_floorplan.odb
