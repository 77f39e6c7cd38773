# Fill, supplies and extraction
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)

read_db $out_dir/5_route.odb

# Fill every gap in the rows, with fillers of each flavour's implant
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Connect the supplies of every cell added since the floorplan
global_connect

# Write the filled database, then extract its parasitics with the platform's rules for the ECO
write_db $out_dir/6_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_fill.spef
