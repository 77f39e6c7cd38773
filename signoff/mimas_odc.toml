include = "signoff/mimas_odc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin, sampled by the two-flop synchronizer in odc_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched by location after placement"

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"

[[extra_bench]]
top = "mimas_odc_gates_tb"
files = ["tb/mimas_odc_tb.sv", "tb/mimas_odc_gates_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=frames", "+test=reset +verilator+rand+reset+2 +verilator+seed+11"]

# Hand-off views, committed with their generator flow/handoff.tcl and rebuilt by make handoff
[[rebuilt]]
committed = "views/mimas_odc.lef"
built = "build/handoff/mimas_odc.lef"

[[rebuilt]]
committed = "views/mimas_odc_func_SS_min.lib"
built = "build/handoff/mimas_odc_func_SS_min.lib"

[[rebuilt]]
committed = "views/mimas_odc_func_SS_max.lib"
built = "build/handoff/mimas_odc_func_SS_max.lib"

[[rebuilt]]
committed = "views/mimas_odc_func_FF_min.lib"
built = "build/handoff/mimas_odc_func_FF_min.lib"

[[rebuilt]]
committed = "views/mimas_odc_func_FF_max.lib"
built = "build/handoff/mimas_odc_func_FF_max.lib"

[[rebuilt]]
committed = "views/mimas_odc_shift_SS_min.lib"
built = "build/handoff/mimas_odc_shift_SS_min.lib"

[[rebuilt]]
committed = "views/mimas_odc_shift_SS_max.lib"
built = "build/handoff/mimas_odc_shift_SS_max.lib"

[[rebuilt]]
committed = "views/mimas_odc_shift_FF_min.lib"
built = "build/handoff/mimas_odc_shift_FF_min.lib"

[[rebuilt]]
committed = "views/mimas_odc_shift_FF_max.lib"
built = "build/handoff/mimas_odc_shift_FF_max.lib"


[[rebuilt]]
committed = "views/mimas_odc.pins.txt"
built = "build/handoff/mimas_odc.pins.txt"
