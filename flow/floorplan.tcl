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

# Place the pins once the grid is built, so that each keeps off the straps of its layer
# A pin is clear of a strap when its shape, widened by the layer's spacing, misses the strap along the
# edge. Only straps that come within pin_strap_reach of the edge count, since the pin's wire meets
# those first.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
proc strap_spans {side layer} {
  global die pin_strap_reach dbu tech supply_nets
  set reach [expr {round($pin_strap_reach * $dbu)}]
  set tech_layer [$tech findLayer $layer]
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set spans {}
  foreach net $supply_nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        if {[dict get $gaps $side] > $reach} continue
        if {$side in {west east}} {
          lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# First track of a layer at or past a position along the side's edge, clear of the straps
proc clear_track {side layer position} {
  global block tech dbu tracks blocked
  set key $side/$layer
  if {![info exists tracks($key)]} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks($key) [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set blocked($key) [strap_spans $side $layer]
  }
  foreach track [lrange $tracks($key) [expr {max(0, [lsearch -bisect -integer $tracks($key) $position])}] end] {
    if {$track < $position} continue
    set clear 1
    foreach span $blocked($key) {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $track
    }
  }
  error [format "floorplan: no clear %s track on the %s edge past %.3f um" $layer $side [expr {double($position) / $dbu}]]
}

# Place a pin by its position along its side's edge
proc edge_pin {name side layer position} {
  global die dbu
  set along [expr {double($position) / $dbu}]
  set locations [dict create west [list 0 $along] east [list [expr {double([$die xMax]) / $dbu}] $along] \
    south [list $along 0] north [list $along [expr {double([$die yMax]) / $dbu}]]]
  place_pin -pin_name $name -layer $layer -location [dict get $locations $side] -force_to_die_boundary
}

# Place the clock pin at the middle of the south edge, under the clock trunk
set clock_layer [lindex [dict get $pin_layers south] 0]
set clock_pitch [[$tech findLayer $clock_layer] getPitch]
edge_pin clk south $clock_layer [clear_track south $clock_layer [expr {([$die xMax] - $clock_pitch) / 2}]]

# Spread each interface over its span in bit order on the side's two layers
# Each pin goes to the first clear track at or past its even share of the span that leaves pin_spacing
# to the last pin on its layer, on whichever layer gives the nearer track. On a tie it takes the other
# layer than the pin before, so the layers take turns except where a strap is in the way.
set spacing [expr {round($pin_spacing * $dbu)}]
foreach {side patterns span} $pin_sides {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  lassign [lmap end $span {expr {round($end * $dbu)}}] first last
  set layers [dict get $pin_layers $side]
  set track_pitch [tcl::mathfunc::max {*}[lmap layer $layers {[$tech findLayer $layer] getPitch}]]
  # Leave one track pitch at the end, since each pin moves up to its next track
  set step [expr {double($last - $first - $track_pitch) / max(1, [llength $names] - 1)}]
  set last_on_layer [dict create]
  set positions {}
  set layer [lindex $layers end]
  set shift 0
  foreach name $names {
    set index [llength $positions]
    set even_share [expr {round($first + $index * $step)}]
    set position $even_share
    if {$index} {
      set position [expr {max($position, [lindex $positions end] + 1)}]
    }
    set choices {}
    foreach candidate [list [lindex $layers [expr {1 - [lsearch $layers $layer]}]] $layer] {
      set earliest $position
      if {[dict exists $last_on_layer $candidate]} {
        set width [[$tech findLayer $candidate] getWidth]
        set earliest [expr {max($earliest, [dict get $last_on_layer $candidate] + $spacing + $width)}]
      }
      lappend choices [list [clear_track $side $candidate $earliest] $candidate]
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] track layer
    if {$track > $last} {
      error [format "floorplan: %s does not fit in %.3f to %.3f um on the %s edge" $name \
        [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] $side]
    }
    set shift [expr {max($shift, $track - $even_share)}]
    edge_pin $name $side $layer $track
    dict set last_on_layer $layer $track
    lappend positions $track
  }
  puts [format "floorplan: %s to %s, %d pins on the %s edge on %s, %.3f to %.3f um, %.3f um apart, at most %.3f um past even" \
    [lindex $names 0] [lindex $names end] [llength $names] $side [join $layers " and "] \
    [expr {double([lindex $positions 0]) / $dbu}] [expr {double([lindex $positions end]) / $dbu}] \
    [expr {$step / $dbu}] [expr {double($shift) / $dbu}]]
}

write_db $out_dir/2_floorplan.odb
