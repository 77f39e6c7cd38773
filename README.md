# Mimas-ODC

Mimas-ODC is the strobed-backlight overdrive engine of a gaming-monitor controller. It takes two
pixels per clock from the scaler at 1.08 GHz (a 3840 by 2160 panel at 240 Hz), looks up an
overdrive delta for each of the six subpixels by the previous frame's level, the target level and
the strobe phase of the pixel's row band, scales it by the band's gain and adds it to the target.
The previous frame comes back from DRAM as a block-truncation-coded stream on prev_*, and the current
frame leaves the same way on cur_*. Six lookup lanes read 24 single-port SRAM banks
(fakeram7_128x64) every cycle of active video. The block is implemented flat in ASAP7 with the
project's own Yosys and OpenROAD scripts.

The design is **not signed off**. Run r07 was built by `make signoff` from synthesis to a routed,
filled and extracted layout after its hold ECO, with no overflow and no router violation, and the
whole `signoff run` gives SIGNOFF OPEN: 28 checks pass, and hold at FF misses by 0.4 ps on one
port input path, in both modes, which is in signoff/pending with its figure. The RTL is frozen
at commit 03cda05.

![Routed layout](runs/r07_final.png)

## Targets and results

Figures are from run r07 (flow scripts of commit dbb3c37, built by `make signoff`) unless another
run is named; the sign-off figures are the command's own.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 28 ps uncertainty | 0.9259 ns | WNS +20.1 ps at SS (func); +3,582 ps in shift | r07, signoff |
| Hold at FF and TT, 8 ps uncertainty | met | -0.4 ps at FF on 1 endpoint (prev_tdata[2] to u_decomp.port_data[2]_reg), in both modes; +6.4 ps at TT, +7.5 ps at SS; listed in signoff/pending | r07, signoff |
| Banks clocked before their lane's registers | about 30 ps | 23.9 to 37.1 ps at FF after the tree | r07, flow/cts.tcl report |
| Clock-pin slew | at most 60 ps at TT | 44.8 ps | r07, signoff |
| Port registers' clock arrival | within 5% or 30 ps of the mean | 39.5 ps from the mean at SS (at most 46.3), 29.6 at TT, 23.3 at FF | r07, signoff |
| Throughput | 2 pixels per cycle of active video | 2.0 | bench workload run |
| Pixel latency | constant | 25 cycles, pin to pin, every beat | bench, every run |
| Lookup latency, level registers to corner registers | at most 5 cycles | 4 on every lane and bank of the final netlist | r07, scripts/lookup_latency.py |
| Standard cells | about 50,000 | 78,682 after synthesis, 83,039 routed (taps and fill left out) | r07 |
| Outline | 1.5:1, long side east-west | 252.180 by 168.210 um die, 1.4992 | r07, scripts/check_floorplan.tcl |
| Utilization | 50% | 48.3% routed, fill left out | r07, scripts/check_floorplan.tcl |
| Macro halo | 2 um | clear on all 24 banks | r07, scripts/check_floorplan.tcl |
| SLVT share | at most 28% of cells | 0.09% (76 cells) | r07, scripts/check_floorplan.tcl |
| Idle power ratio at TT | at most 15% | 5.3% (1.692 of 31.703 mW), final netlist with its extracted parasitics | r07, scripts/idle_power.py |
| Static IR drop per rail | at most 3% | 1.08% (7.6 mV), static, supplies ideal at the M9 pins | r07, signoff |
| Routing | signals on M1 to M7 | no overflow, 0 router violations, 354,277 um of wire, 92 um on M7, none on M1, M8 or M9 | r07, signoff |
| DRC and LVS | clean | drc: 0 violations in 89 of 442 windows (59,797 markers of rules that stock blocks break, not judged); lvs passes (banks as black boxes) | r07, signoff |
| Scan | 16 chains, shift at 200 MHz | 16 chains of 726 and 725 flops; a pattern shifts through every chain of the final netlist | r07, scripts/scan_shift.py |
| No control output unknown after reset (four-state, Icarus) | none | none on the RTL and on the final netlist | r07, scripts/xcheck.py |
| Sign-off | SIGNOFF PASS in every mode and corner | not signed off: hold at FF, 0.4 ps on one endpoint; see signoff/pending | r07, signoff |

The standard-cell count is well above the plan's estimate of 50,000. The lanes' interpolation and
gain arithmetic take about 7,500 to 8,000 cells each, against 5,000 planned, and PREFETCH_BLOCKS is
already at its smallest accepted value (4).

## Sign-off summary

`make signoff NUM_CORES=8` on the layout of run r07, with the pending list below, wrote
build/signoff/summary.txt:

    Sign-off command:
    SIGNOFF OPEN mimas_odc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    Own checks on the final netlist and layout:
    PASS lookup latency 4 cycles (limit 5, designed 4), every lane and bank
    FAIL lookup latency 6 cycles in u_lane_p1_b, over the limit of 5 (designed 4)
    checks: the fault was caught, as it must be
    check_floorplan: PASS
    PASS xcheck gates: no unknown control output in 373 cycles after reset (22 s)
    FAIL xcheck gates_fault: 372 cycles with an unknown control output or valid data: pix_out_valid (24 s)
    checks: the fault was caught, as it must be
    PASS scan_shift: 16 chains shifted; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (81 s)
    FAIL scan_shift: chains 9 of 16 failed; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (91 s)
    checks: the fault was caught, as it must be
    PASS idle power ratio 5.3% (limit 15%), 1.692 of 31.703 mW at TT, with parasitics (128 s)
    FAIL idle power ratio 69.6% (limit 15%), 25.053 of 36.003 mW at TT, with parasitics (102 s)
    checks: the fault was caught, as it must be

Each own check's FAIL line is that check on its scripted bad input, which must fail. The one open
sign-off item is hold at FF, -0.4 ps on one port input path in both modes, listed in
signoff/pending with its figure; record compares the run with runs/signoff.csv and passes. The run
before it, with `SIGNOFF_ARGS=--record` and an empty pending list, read the same figures and SIGNOFF
FAIL (27 passed; failed: slack; record N/A, since that run wrote runs/signoff.csv). The whole record
is runs/r07_make_signoff.rst.

## Running

The test command is

    make ci

It runs the reference model's own tests, regenerates the test cases and requires them to equal the
committed ones, runs `signoff run signoff/mimas_odc.toml --only lock,design,bench,coverage,mutants`
(coverage is held to 90% of lines and branches there), takes the flow through a quick global
placement and holds it to its constraints (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), runs the four-state reset check and the
lookup-latency check on the synthesized netlist, places the design, runs `signoff run --early` on
the placed database and checks the floorplan (`make check-floorplan`, with two faults that must
fail it: a turned bank and an SLVT share over 28%). It takes about 25 minutes on 8 cores.
Once, with a whole sign-off run on the same machine beside it, `make ci` stopped in the mutants check
with "Text file busy" from the sign-off command's own bench runner (its test script could not be
started); the same commit, run again alone, passed. That failure lies in the command, not in the
project, and is not worked round here.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement,
scan stitching, clock tree, global and detailed routing, fill, the ECO stage on the extracted
routes, timing reports in both modes, the layout picture, the GDS), then runs the whole
`signoff run signoff/mimas_odc.toml` and, beside it, the project's own checks on the final netlist
and routed database (`make -k checks-final`), and writes build/signoff/summary.txt. In r07 it took
about 3 hours 40 minutes on 8 cores to GDS and 28 minutes more for the sign-off run; detailed
routing, in its stage and in the ECO, needs up to 31 GB of memory.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv from the run.

Other targets: `make synth`, `make floorplan`, `make place` (with timing reports and the picture in
build/flow/reports), `make scan`, `make cts`, `make global-route`, `make route` (to the final
database and its reports), `make gds`, `make function`, `make early`, `make checks` and
`make checks-final`. `NUM_CORES` (default 8) pins the thread count, and `PREFETCH_BLOCKS`
(default 4) the buffer depth.

The project's own checks, for the targets that `signoff` does not measure, each end in one PASS or
FAIL line and each take `--fault` (or a scripted fault database) to show that they fail on a bad
input:

| Check | Script | Measures |
|---|---|---|
| Lookup latency | scripts/lookup_latency.py | clocked elements from each lane's level registers to its corner registers, through every bank |
| Floorplan | scripts/check_floorplan.tcl | utilization (standard cells and macros over the core, fill and decap left out), outline aspect, macro halos, pin sides, bank orientation and pin reach, SLVT share, lane channel density |
| Four-state reset | scripts/xcheck.py | no control output unknown after reset, in Icarus, on the RTL or a netlist |
| Scan shift | scripts/scan_shift.py | a pattern through each of the 16 chains of a netlist |
| Idle power | scripts/idle_power.py | standard-cell power at TT in the stretched blank over that in the active window of the workload run, on a netlist with its parasitics |

The SDC limits no clock-path slew, so the project has no clock-slew script; `signoff` judges the
clock slew. The block has a single level, so flat timing across a hierarchy does not apply.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check
that the project does not measure itself), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and Python 3 with pytest. The ASAP7 platform is read where it lies in
$FLOW_HOME/platforms/asap7.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top mimas_odc |
| model/ | bit-exact reference model, test case generator, SRAM simulation model |
| tests/cases/ | generated stimulus and expected results, one folder per bench run |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | synthesis, floorplan, placement, scan, clock tree, routing, ECO, report and GDS scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface specification, plan review, integration notes |
| runs/ | run table and records |

## Status

Closed: the specification and interface documents, the plan review table, the integration notes,
the reference model, the full-size RTL (frozen at 03cda05), the testbench (ten runs, all passing),
coverage in CI (100% of lines, 99.3% of branches) and mutants (the check passes with 5 survivors,
listed in doc/design_review.rst), the constraints of both modes, the 16 scan chains, the clock tree,
routing with no overflow and no router violation, the ECO stage, the GDS, `make signoff` end to end
(run r07, recorded in runs/signoff.csv) and the project's own checks on the final netlist and layout.

Open: hold at FF, -0.4 ps on one port input path (prev_tdata[2] to u_decomp.port_data[2]_reg) in
both modes, which the ECO read at +3.4 ps or more because it reads the SDC, and so picks the port
budgets' reference register, before the parasitics. The standard-cell count stays well over the
plan's 50,000.

## RTL freeze

The RTL is frozen at commit 03cda05 (the last change to rtl/). The first full pass (runs r05 to
r07) called for no RTL change: what it found lay in the flow. From here an RTL change needs a reason
from a report, a review or a failing test.
