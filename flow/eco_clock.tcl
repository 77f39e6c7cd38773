# Clock ECO for the port registers
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

# Read every corner, the final database and its parasitics, then the functional constraints
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $out_dir/final.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Port registers: the first register behind each input, the last ahead of each output
# rst_n counts too: its synchronizer's first flop is the register at that port.
set port_registers {}
set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[$path_end pin] instance]]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[[[$path_end path] start_path] pin] instance]]
}
set port_registers [lsort -unique $port_registers]
puts "eco_clock: [llength $port_registers] port registers"

# Offset of each port register's clock arrival from the mean over all registers, in ps, at each corner
# The arrival is midway between early and late, as the port budgets count it.
proc port_offsets {} {
  global corners port_registers
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means {}
  foreach corner $corners {
    set sum 0.0
    dict for {pin times} $arrivals {
      set sum [expr {$sum + [dict get $times $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $arrivals]}]
  }
  set offsets {}
  dict for {pin times} $arrivals {
    set register [get_full_name [$pin instance]]
    if {$register ni $port_registers} continue
    foreach corner $corners {
      dict set offsets $register $corner [expr {1e12 * ([dict get $times $corner] - [dict get $means $corner])}]
    }
  }
  return $offsets
}

proc worst_offset {times} {
  set worst 0.0
  dict for {corner offset} $times {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc timing_margins {} {
  global corners
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold 1e6
  foreach corner $corners {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return [list $setup $hold]
}

# Registers clocked below a clock buffer, through further buffers
proc clock_cone {inst} {
  set count 0
  set stack [list [[$inst getFirstOutput] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend stack [[[$iterm getInst] getFirstOutput] getNet]
      } elseif {[$iterm isClocked] || [$master isBlock]} {
        incr count
      }
    }
  }
  return $count
}

# Clock buffers from a register's clock pin back to the root, nearest first
proc clock_buffers {register} {
  set buffers {}
  set net [[[ord::get_db_block] findInst $register] findITerm CLK]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend buffers $driver
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $buffers
}

# Mend each late or early port register by faster clock buffers on its own branch
# A buffer of the same size in SLVT has the same footprint and pins, so no wire moves and the
# extracted parasitics stay valid. Buffers that clock more than max_cone registers are left alone,
# and a swap that costs setup below setup_floor or hold below hold_floor at any corner is undone.
set limit [expr {0.05 * 925.9}]
set target [expr {0.75 * $limit}]
set max_cone 64
set setup_floor 15.0
set hold_floor 2.0
set offsets [port_offsets]
lassign [timing_margins] setup hold
puts [format "eco_clock: before, setup SS %.1f ps, hold %.1f ps, limit %.1f ps, target %.1f ps" $setup $hold $limit $target]
set swapped 0
dict for {register times} $offsets {
  set worst [worst_offset $times]
  if {abs($worst) <= $target} continue
  puts [format "eco_clock: %s is %+.1f ps from the mean" $register $worst]
  if {$worst < 0} {
    puts "eco_clock: $register is early, which faster buffers cannot mend"
    continue
  }
  set candidates {}
  foreach buffer [clock_buffers $register] {
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
    set cone [clock_cone $buffer]
    if {$cone > $max_cone} continue
    lappend candidates [list $cone [$buffer getName] $stem]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cone name stem
    set old [[[$block findInst $name] getMaster] getName]
    replace_cell $name ${stem}SL
    lassign [timing_margins] setup hold
    set times [dict get [port_offsets] $register]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      replace_cell $name $old
      puts [format "eco_clock: %s back to %s, setup SS %.1f ps, hold %.1f ps" $name $old $setup $hold]
      continue
    }
    incr swapped
    set worst [worst_offset $times]
    puts [format "eco_clock: %s (%d registers) to %sSL, %s now %+.1f ps" $name $cone $stem $register $worst]
    if {abs($worst) <= $target} break
  }
}

# Report every port register's offset after the swaps
set offsets [port_offsets]
set worst 0.0
dict for {register times} $offsets {
  set offset [worst_offset $times]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_register $register
  }
}
lassign [timing_margins] setup hold
puts [format "eco_clock: after, %d buffers swapped, worst port register %s at %+.1f ps, setup SS %.1f ps, hold %.1f ps" \
  $swapped $worst_register $worst $setup $hold]
if {abs($worst) > $limit} {
  puts "eco_clock: a port register is still over the limit"
  exit 1
}

# Write the final database, its DEF and netlist again; the routes and parasitics are unchanged
if {$swapped} {
  write_db $out_dir/final.odb
  write_def $out_dir/final.def
  set fillers {}
  foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells [list $tap_master {*}$fillers] $out_dir/final.v
}
puts "eco_clock: done"
