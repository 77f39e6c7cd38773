# Flow settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, the first gives flops, ties and clock buffers
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Libraries of one corner (SS, TT or FF), every flavour, then the SRAM
proc corner_libraries {corner} {
  global lib_dir vt_flavours vt_names
  set files {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAM view comes last: its ns and pF would otherwise set the session's units.
  lappend files $lib_dir/fakeram7_128x64.lib
  return $files
}

proc physical_libraries {} {
  global lef_dir vt_flavours
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend files $lef_dir/fakeram7_128x64.lef
  return $files
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin; every other flop is swapped for its scan version after synthesis.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set synth_dont_use [concat $repair_dont_use {SDF* ICG*}]

# Synthesis
set sram_master fakeram7_128x64
set clock_gate_master ICGx1_ASAP7_75t_L
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan
# The outline is fixed: a core of 4,558 sites by 605 rows (246.132 by 163.350 um) for 50% utilization
# by the routed area at RTL freeze, inside a 1.5:1 die of 248.292 by 165.510 um (41,094.8 um2).
set target_utilization 0.50
set aspect_ratio 1.5
set core_width 246.132
set core_height 163.350
set core_margin 1.08
# Clock tree, repair and hold buffers, over the synthesized cell area; scan flops are added exactly
set tree_and_repair_allowance 0.15
set max_projected_utilization 0.60
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set manufacturing_grid 0.001

# Lane clusters: two banks stacked on each side of a logic channel
set macro_halo 2.0
set lane_channel 22.0
set bank_gap 4.0
set lane_pin_reach 35.0
set min_row_width 14.0
set column_names {r g b}

# North-south distance between the centres of pixel 0 and pixel 1 lanes
set lane_row_pitch 58.0

# Lane centre of column (0 R, 1 G, 2 B) and pixel (0 north, 1 south) in a core box {x0 y0 x1 y1}
# The three columns of lane clusters leave equal streets between them and at the core's edges.
proc lane_centre {core column pixel} {
  global lane_row_pitch lane_channel macro_halo sram_master
  lassign $core x0 y0 x1 y1
  set sram [[ord::get_db] findMaster $sram_master]
  set sram_width [expr {double([$sram getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set cluster [expr {2 * $sram_width + $lane_channel + 2 * $macro_halo}]
  set street [expr {($x1 - $x0 - 3 * $cluster) / 4.0}]
  set x [expr {$x0 + $street + $cluster / 2 + $column * ($cluster + $street)}]
  set y [expr {($y0 + $y1) / 2.0 + ($pixel == 0 ? 0.5 : -0.5) * $lane_row_pitch}]
  return [list $x $y]
}

# Lane and parities of a bank from its instance name, as {pixel column a b}
# Lanes are u_lane_p<pixel>_<channel>; bank k of a lane holds parities {b, a} = {current, previous}.
proc bank_place {name} {
  global column_names
  set pattern {^u_lane_p([01])_([rgb])\.g_bank\\?\[([0-3])\\?\]\.u_bank\.u_ram$}
  if {![regexp $pattern $name -> pixel channel bank]} {
    return {}
  }
  return [list $pixel [lsearch $column_names $channel] [expr {$bank & 1}] [expr {$bank >> 1}]]
}

# Pins: each interface on its own span of its edge, in um from the south end of the west and east
# edges and from the west end of the north and south edges, in the committed pin order
# Pins take turns on the side's two layers, so neighbours on one layer stand about two pins apart.
# The pixel spans face the lane rows and the output stage. The current-frame span is kept near its
# least length, since the output buffer settles near its middle and cur_tready, second in its order,
# drives the load enable of every cur_* register from the span's west end. The previous-frame span
# follows it over the decompressor, and the scan pins flank the clock pin.
set pin_layers {
  west  {M4 M6}
  east  {M4 M6}
  north {M5 M7}
  south {M5 M7}
}
set pin_spacing 2.0
set pin_strap_reach 5.0
set pin_sides {
  west  {pix_in_valid pix_in_frame pix_in_line pix_in_data*} {48.0 118.0}
  east  {pix_out_valid pix_out_frame pix_out_line pix_out_data*} {48.0 118.0}
  north {cur_tvalid cur_tready cur_tlast cur_tuser cur_tdata*} {56.0 129.0}
  north {prev_tvalid prev_tready prev_tlast prev_tuser prev_tdata*} {138.0 214.0}
  south {rst_n scan_en scan_mode scan_in*} {96.0 121.5}
  south {scan_out*} {127.0 152.0}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set supply_pin_layer M9

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Placement
set place_density 0.60

# Name the register that the port budgets count from, as the last read SDC chose it
proc budget_reference {} {
  if {![array exists ::clock_arrival::chosen]} {
    return "none"
  }
  return [join [lmap key [lsort [array names ::clock_arrival::chosen]] {lindex [split $key ,] 1}] " "]
}
