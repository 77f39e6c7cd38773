# Synthesis
yosys -import
source flow/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set threads $::env(NUM_CORES)

# Map to LVT and RVT only: SLVT, capped at 28% of the cells, is left to timing repair.
set libraries [lsearch -all -inline -not -glob [lrange [corner_libraries SS] 0 end-1] *_SLVT_*]

# Read cells and the SRAM as black boxes
foreach library [corner_libraries SS] {
  read_liberty -lib -overwrite $library
}

# Elaborate the SystemVerilog sources
set source_files [split [string trim [read [open $::env(SOURCE_LIST)]]] "\n"]
read_slang -j $threads --top $top --ignore-assertions \
  -G PREFETCH_BLOCKS=$::env(PREFETCH_BLOCKS) {*}$source_files
hierarchy -check -top $top

# Keep the SRAMs and clock gates, which stand in the RTL by name
setattr -set keep 1 t:$sram_master t:$clock_gate_master

# Synthesize to generic gates, flattened
# The adder map stays empty: the kit's full and half adders make slow carry chains at this size.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# The coarse steps run by hand, without FSM recoding and with memories kept at their RTL width,
# so that every register keeps the name of its RTL element; the stock script renamed 396 of them.
synth -top $top -run :coarse
yosys proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
synth -top $top -run fine:check -noabc -extra-map $extra_map
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Map logic for delay against the platform's driver and load
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
setundef -zero
# This script maps for delay and then sizes; the usual &if and &synch2 script left the lane adders 330 ps slower.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Write the netlist and its statistics
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
tee -q -o $out_dir/1_synth_stat.txt stat {*}$liberty_args

# Count cells by flavour and kind
set counts [dict create total 0 L 0 R 0 SL 0 flops 0 clock_gates 0 srams 0]
set netlist [open $out_dir/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell]} {
    if {$cell eq $sram_master} {
      dict incr counts srams
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} continue
    dict incr counts total
    dict incr counts $flavour
    if {[string match DFF* $cell]} { dict incr counts flops }
    if {[string match ICG* $cell]} { dict incr counts clock_gates }
  }
}
close $netlist
set report [open $out_dir/1_synth_cells.txt w]
dict for {name value} $counts {
  puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]]
close $report
puts [read [open $out_dir/1_synth_cells.txt]]
