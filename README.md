# Mimas-ODC

Mimas-ODC is the strobed-backlight overdrive engine of a gaming-monitor controller. It takes two
pixels per clock from the scaler at 1.08 GHz (a 3840 by 2160 panel at 240 Hz), looks up an
overdrive delta for each of the six subpixels by the previous frame's level, the target level and
the strobe phase of the pixel's row band, scales it by the band's gain and adds it to the target.
The previous frame comes back from DRAM as a block-truncation-coded stream on prev_*, and the current
frame leaves the same way on cur_*. Six lookup lanes read 24 single-port SRAM banks
(fakeram7_128x64) every cycle of active video. The block is implemented flat in ASAP7 with the
project's own Yosys and OpenROAD scripts.

The design is **signed off** as **release 1.0.1, commit d942c5d**. Its layout, netlists and GDS
are those of release 1.0 (commit 93b387c), and its hand-off timing models carry the block's on-chip
variation and its early arrivals, corrected to the block's flat timing. Run r10 ran
`make signoff NUM_CORES=8` at d942c5d on release 1.0's build: SIGNOFF PASS, the hand-off views
built and equal to the committed ones, and every own check passing and failing on its scripted
fault; `signoff run signoff/mimas_odc.toml --release` on that build also gave SIGNOFF PASS
(runs/r10_release.rst). Release 1.0's run, r09, built that layout from a clean checkout and an empty
build folder and repeats run r08, the closure run, figure for figure (runs/r09_release.rst). The
RTL of releases 1.0 and 1.0.1 is that of commit 03cda05; on the main branch, commit a17d655 adds a
reset of u_decomp.buffer_tag for release 1.1.

The main branch holds release 1.1 in progress (power and area recovery, section Release 1.1 below).
It is **not signed off**: its flow places the pins and builds the clock tree differently from
release 1.0.1, its views in views/ are still release 1.0.1's, and signoff/pending lists what is
open. To rebuild the signed-off release, check out d942c5d.

![Routed layout of release 1.0 (run r09; the picture is byte for byte that of run r08)](runs/r08_final.png)

## Targets and results

Figures are from run r09, the release run of 1.0 (commit 93b387c, built by `make signoff` from an
empty build folder), unless another run is named; the sign-off figures are the command's own. Run
r08, the closure run, gave the same figures, and run r10 (release 1.0.1, on the same build) the same
sign-off figures.

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 28 ps uncertainty | 0.9259 ns | WNS +20.9 ps at SS (func); +3,569 ps in shift | r09, signoff |
| Hold at FF and TT, 8 ps uncertainty | met | +3.3 ps at FF, +5.9 ps at TT, +10.4 ps at SS, in both modes | r09, signoff |
| Banks clocked before their lane's registers | about 30 ps | 23.3 to 33.1 ps at FF after the tree | r09, flow/cts.tcl report |
| Clock-pin slew | at most 60 ps at TT | 48.7 ps | r09, signoff |
| Port registers' clock arrival | within 5% or 30 ps of the mean | 31.2 ps from the mean at SS, the reset synchronizer's first flop (at most 46.3), after the clock ECO; 55.1 ps before it, in r08 | r09, signoff |
| Throughput | 2 pixels per cycle of active video | 2.0 | bench workload run |
| Pixel latency | constant | 25 cycles, pin to pin, every beat | bench, every run |
| Lookup latency, level registers to corner registers | at most 5 cycles | 4 on every lane and bank of the final netlist | r09, scripts/lookup_latency.py |
| Standard cells | about 50,000 | 78,682 after synthesis, 82,994 routed (taps and fill left out) | r09 |
| Outline | 1.5:1, long side east-west; die at most 41,100 um2, aspect 1.48 to 1.52 | 248.292 by 165.510 um die, 41,094.8 um2, aspect 1.5002 | r09, signoff goals, scripts/check_floorplan.tcl |
| Utilization | 50% | 49.9% routed, fill left out | r09, scripts/check_floorplan.tcl |
| Macro halo | 2 um | clear on all 24 banks | r09, scripts/check_floorplan.tcl |
| SLVT share | at most 28% of cells | 0.09% (71 cells, 6 of them clock buffers swapped by the clock ECO) | r09, scripts/check_floorplan.tcl |
| Idle power ratio at TT | at most 15% | 5.3% (1.679 of 31.701 mW), final netlist with its extracted parasitics | r09, scripts/idle_power.py |
| Static IR drop per rail | at most 3% | 1.21% (8.5 mV), static, supplies ideal at the M9 pins | r09, signoff |
| Routing | signals on M1 to M7, power on M8 and M9 | no overflow, 0 router violations, 354,860 um of wire, 173 um on M7, none on M1, M8 or M9 | r09, signoff, scripts/check_floorplan.tcl |
| DRC and LVS | clean | drc: 0 violations in 85 of 425 windows (54,874 markers of rules that stock blocks break, not judged); lvs passes (banks as black boxes) | r09, signoff |
| Scan | 16 chains, shift at 200 MHz | 16 chains of 726 and 725 flops, traced in the final database; a pattern shifts through every chain of the final netlist | r09, scripts/check_floorplan.tcl, scripts/scan_shift.py |
| No control output unknown after reset (four-state, Icarus) | none | none on the RTL and on the final netlist | r09, scripts/xcheck.py |
| Power, active video at TT | | 126.7 mW, of which 95.2 mW in the banks (1.5 mW a read, an estimate) | r09, signoff |
| Hand-off timing models against the block's flat timing | none optimistic, at most 10 ps pessimistic, at every port | none optimistic and +0.23 to +2.26 ps pessimistic over 9,504 arcs (both modes, SS and FF, early and late, at the characterization point and at twice the loads with a stronger driver); write_timing_model's own output up to 96.9 ps optimistic | r10, scripts/try_views.py |
| Sign-off | SIGNOFF PASS in every mode and corner | SIGNOFF PASS, 30 passed; N/A: frozen, antenna, levels, faults | r09 and r10, signoff |

The standard-cell count is well above the plan's estimate of 50,000. The lanes' interpolation and
gain arithmetic take about 7,500 to 8,000 cells each, against 5,000 planned, and PREFETCH_BLOCKS is
already at its smallest accepted value (4).

## Sign-off summary

`make signoff NUM_CORES=8` at commit d942c5d on release 1.0's build (run r10, release 1.0.1), with
an empty pending list, wrote build/signoff/summary.txt:

    Sign-off command:
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults
    Own checks on the final netlist and layout:
    PASS lookup latency 4 cycles (limit 5, designed 4), every lane and bank
    FAIL lookup latency 6 cycles in u_lane_p1_b, over the limit of 5 (designed 4)
    checks: the fault was caught, as it must be
    check_floorplan: PASS
    check_floorplan: FAIL, 6 violations
    checks: the fault was caught, as it must be
    PASS xcheck gates: no unknown control output in 373 cycles after reset (44 s)
    FAIL xcheck gates_fault: 372 cycles with an unknown control output or valid data: pix_out_valid (38 s)
    checks: the fault was caught, as it must be
    PASS scan_shift: 16 chains shifted; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (134 s)
    FAIL scan_shift: chains 9 of 16 failed; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (106 s)
    checks: the fault was caught, as it must be
    PASS idle power ratio 5.3% (limit 15%), 1.679 of 31.701 mW at TT, with parasitics (150 s)
    FAIL idle power ratio 69.7% (limit 15%), 25.082 of 36.010 mW at TT, with parasitics (142 s)
    checks: the fault was caught, as it must be
    PASS try_views: no arc optimistic and none more than 10 ps pessimistic; 9504 arcs compared; least pessimism +0.23 ps at shift SS further scan_out[3] input to output, late rise; most +2.26 ps at shift SS further scan_out[3] input to output, early rise
    FAIL try_views: 9504 arcs optimistic, 0 more than 10 ps pessimistic; 9504 arcs compared; least pessimism -96.85 ps at shift SS characterization scan_en input setup fall; most -0.20 ps at shift SS characterization scan_out[0] input to output, early fall
    checks: the fault was caught, as it must be

Each own check's FAIL line is that check on its scripted bad input, which must fail. The floorplan
check's fault copy of the final database has a broken chain, a chain without its scan_mode gate
and a signal wire on M8, and the timing model check's fault is write_timing_model's uncorrected
output. The sign-off run compared the ten committed views with the ones just built (rebuilt), the
outline with its goals (goals) and the main figures with runs/signoff.csv (record), and all passed.
`signoff run signoff/mimas_odc.toml --release` on the same build gave
`SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults`, as a release
(its report says so), with nothing open. At a release the clock gate testbench does not count, and
the main testbench alone catches 28 of 30 mutants and 17 of 20 in control logic (bars 26 and 14).
The whole record is runs/r10_release.rst; release 1.0's, from a clean checkout and an empty build,
is runs/r09_release.rst, and the closure that led to it runs/r08_closure.rst.

## Running

The test command is

    make ci

It runs the reference model's own tests, regenerates the test cases and requires them to equal the
committed ones, runs `signoff run signoff/mimas_odc.toml --only lock,design,bench,coverage,mutants`
(coverage is held to 90% of lines and branches there), takes the flow through a quick global
placement and holds it to its constraints (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply pin connected), runs the four-state reset check and the
lookup-latency check on the synthesized netlist, runs the band unit bench past the interval
counter's saturation on the RTL and on a mutant that it must fail (`make saturate`), places the
design, runs `signoff run --early` on
the placed database, stitches the scan chains and checks the floorplan (`make check-floorplan`, with
five faults that must fail it: a turned bank, an SLVT share over 28%, a broken chain, settings
that route signals on M8 with a database whose VSS mesh lacks its M8 stripes, and a pin out of its
span with two pins under 2 um apart). At commit a17d655 it took 27 minutes, beside a global
routing run and a detailed routing run on the same machine.
Once, with a whole sign-off run on the same machine beside it, `make ci` stopped in the mutants check
with "Text file busy" from the sign-off command's own bench runner (its test script could not be
started); the same commit, run again alone, passed. That failure lies in the command, not in the
project, and is not worked round here.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, placement,
scan stitching, clock tree, global and detailed routing, fill, the hold ECO on the extracted
routes, the clock ECO for the port registers, timing reports in both modes, the layout picture, the
GDS), builds the hand-off views (`make handoff`), then runs the whole
`signoff run signoff/mimas_odc.toml` and, beside it, the project's own checks on the final netlist
and routed database (`make -k checks-final`), and writes build/signoff/summary.txt. In r09, from an
empty build folder, it took 3 hours 34 minutes on 8 cores to GDS, 7 minutes for the views and 27
minutes for the sign-off run, 4 hours 8 minutes in all; detailed routing, in its stage and in the ECO, needs up to 31 GB of memory.
In r10, on a build whose stages were done, the views took 10.8 minutes (they now include the
corrected models) and the sign-off run 34, 45 minutes in all.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv from the run.

`make handoff` writes the views into build/handoff: the filled GDS, the abstract LEF, an early and
a late Liberty model of each mode at SS and at FF, the netlists with and without physical-only
cells, the SPEF, a stand-alone SDC for each mode and the pin order. Its openroad sessions take two
threads each and run NUM_CORES / 2 at a time. The LEF, the eight models and the pin order are
committed in views/ as generated files, and the sign-off run requires them to equal the ones just
built. The models are write_timing_model's, corrected arc by arc to the block's flat timing with its
on-chip variation (doc/integration.rst, Timing models). `python3 scripts/try_views.py` compares
them with flat timing at every port; it is one of the own checks of `make signoff`.
`make handoff-fault` makes three guards of flow/handoff.tcl fail once each: the layout step on
copies of the final database where VDD has a pin shape on M8 and where cur_tready has one inside
the die, and the functional SS model step on a copy of constraints/func.sdc without
set_driving_cell. It is not
part of `make signoff`. The guards against the tool's own output (an abstract without obstructions,
written constraints that still call a script, a model without area or without plain supply pins)
have not been made to fail: no input of the project's brings those about.

Other targets: `make synth`, `make floorplan`, `make place` (with timing reports and the picture in
build/flow/reports), `make scan`, `make cts`, `make global-route`, `make route` (to the final
database and its reports), `make gds`, `make function`, `make early`, `make checks` and
`make checks-final` and `make saturate`. `make hold-classes` counts each stage's hold buffers by the
endpoint class that they serve (scripts/hold_classes.tcl, on the build's databases). `make
xcheck-depths` runs the four-state check on netlists synthesized at PREFETCH_BLOCKS 4, 8 and 16,
and `make gate-fault` runs the testbench's table and configuration runs with write_pending held off
level_write_low, which they must fail; both are own checks of `make signoff`. `NUM_CORES` (default 8)
pins the thread count, and `PREFETCH_BLOCKS` (default 4) the buffer depth.

The project's own checks, for the targets that `signoff` does not measure, each end in one PASS or
FAIL line and each take `--fault` (or a scripted fault database) to show that they fail on a bad
input:

| Check | Script | Measures |
|---|---|---|
| Lookup latency | scripts/lookup_latency.py | clocked elements from each lane's level registers to its corner registers, through every bank |
| Floorplan | scripts/check_floorplan.tcl | utilization (standard cells and macros over the core, fill and decap left out), outline aspect, macro halos, pin sides, each interface's pins inside their span, in order, on the edge's two layers, at least 2 um apart on one layer and off the straps, bank orientation and pin reach, SLVT share, lane channel density, the 16 scan chains traced port to port with lengths within one flop, signal and clock layers in the settings within M1 to M7, supply pins on M9 and the mesh on M8 and M9, and on the routed database no signal wire on M8 or M9 |
| Four-state reset | scripts/xcheck.py | no control output unknown after reset, in Icarus, on the RTL or a netlist, or on a netlist synthesized at a given PREFETCH_BLOCKS |
| Write-path gate fault | scripts/gate_fault.py | the testbench's table and configuration runs pass on the RTL and fail with write_pending held while level_write_low is low (this check is itself a fault run) |
| Scan shift | scripts/scan_shift.py | a pattern through each of the 16 chains of a netlist |
| Idle power | scripts/idle_power.py | standard-cell power at TT in the stretched blank over that in the active window of the workload run, on a netlist with its parasitics |
| Timing models | scripts/try_views.py | every arc of the eight hand-off models at every signal port, in a top that reads them, against the routed design with its SPEF, at the characterization point and at twice the loads with a stronger driver: none optimistic, none more than 10 ps pessimistic (`--fault` reads the uncorrected write_timing_model output instead) |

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
| tb/ | self-checking top-level testbench, and the clock gate testbench around it |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | synthesis, floorplan, placement, scan, clock tree, routing, ECO, report, GDS and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface specification, plan review, integration notes |
| views/ | generated hand-off views: abstract LEF, early and late Liberty of both modes at SS and FF, pin order |
| runs/ | run table and records |

## Status

Closed: the specification and interface documents, the plan review table, the integration notes,
the reference model, the full-size RTL (03cda05 for releases 1.0 and 1.0.1), the testbench (ten
runs) and the clock gate testbench around it, the band unit bench past the interval counter's saturation, coverage
in CI (100% of lines, 99.3% of branches) and mutants (two survivors in the sign-off draw, one of
them shown equivalent and the other caught by the band unit bench, listed in
doc/design_review.rst), the constraints of both
modes, the fixed 50% outline, the 16 scan chains, the clock tree, routing with no overflow and no
router violation, the hold ECO and the clock ECO, the GDS, the hand-off views, `make signoff` from
an empty build (run r08, recorded in runs/signoff.csv) and the project's own checks on the final
netlist and layout, release 1.0 (commit 93b387c, run r09 from a clean checkout, SIGNOFF PASS
in `make signoff` and in `signoff run --release`), and release 1.0.1 (commit d942c5d, run r10: the
timing models corrected to the block's flat timing, early and late, in both modes, and checked at
every port).

Open at release 1.0.1: the clock tree spends about 150 ps of its 381 ps mean insertion delay in
trunk repeaters and balance buffers, and the reset synchronizer is clocked from the centre tap,
which the clock ECO mends with SLVT buffers rather than the tree (runs/r08_closure.rst). Both are
changed on the main branch for release 1.1 (section Release 1.1), not yet in a signed-off layout.
The standard-cell count stays well over the plan's 50,000.

## Release

**Release 1.0.1 is commit d942c5d, and it is signed off.** It is release 1.0 with new timing
models: the layout, the netlists, the GDS, the SPEF, the abstract LEF and the pin order are those of
release 1.0, as run r10 found by comparing the views it built with release 1.0's byte for byte.
Release 1.0's two models (mimas_odc_SS.lib and mimas_odc_FF.lib) left out the block's 5% on-chip
variation and the early clock-to-output arrival and read 22 to 46 ps optimistic against the
block's flat timing; release 1.0.1 has an early and a late model of each mode at SS and FF,
corrected arc by arc to flat timing with the variation, none optimistic and at most 2.3 ps
pessimistic at every port in run r10 (doc/integration.rst, Timing models). Run r10 ran
`make signoff NUM_CORES=8` at d942c5d on release 1.0's build, so no flow stage ran again: SIGNOFF
PASS, the ten committed views equal to the ones just built, every own check passing and failing on
its scripted fault. `signoff run signoff/mimas_odc.toml --release` on that build gave SIGNOFF PASS
with nothing open. Release 1.0.1 also carries the commits made after 1.0 that add the band unit
bench (`make saturate`, in CI) and the hand-off guard faults (`make handoff-fault`), which change no
design file.

**Release 1.0 is commit 93b387c.** Run r09 (runs/r09_release.rst) cloned the repository, checked
out 93b387c, linked build/ to an empty folder and ran `make signoff NUM_CORES=8`: SIGNOFF PASS (30
passed; not applicable: frozen, antenna, levels, faults), the four committed views equal to the
ones just built, and every own check passing and failing on its scripted fault. `signoff run
signoff/mimas_odc.toml --release` on that build gave SIGNOFF PASS with nothing open. The targets
table above holds that run's figures: lookup latency 4 cycles, idle ratio 5.3%, SLVT share 0.09%
(71 cells), setup +20.9 ps at SS, hold +3.3 ps at FF.

Open at 1.0.1: the items under Status (Open), none of which is a sign-off item, and these checks
that were not made or not made in full: drc ran on 85 of the die's 425 windows, as the command
draws them; the rtl equivalence check rests 92 of its 36,791 compare points on 20,000 random cycles
rather than a proof; the power and IR-drop figures rest on the SRAM's typical-only view and are
estimates; the timing models were checked at the characterization point and at one further point,
which also served to choose their calibration points and guard, and not at other drivers or loads.

The hand-off is built by `make handoff` into build/handoff: mimas_odc.gds (the filled layout that
sign-off judges), mimas_odc.lef, the eight models mimas_odc_<mode>_<corner>_min.lib and
mimas_odc_<mode>_<corner>_max.lib (mode func or shift, corner SS or FF), mimas_odc.v and
mimas_odc_lvs.v, mimas_odc.spef, mimas_odc_func.sdc and mimas_odc_shift.sdc, and
mimas_odc.pins.txt. The LEF, the eight models and the pin order are also in views/. How to use them
is in the integration notes (doc/integration.rst).

## Release 1.1 (in progress)

Release 1.1 keeps the function, the ports, their sides and order, the modes and every limit, and
takes out power and area that serve nothing. Run r11 (runs/r11_causes.rst) measured the causes on
release 1.0's databases, and run r12 (runs/r12_clock_tree.rst) judged the flow changes at the
clock-tree stage and at global routing, and routed its last trial in detail, up to the ECO. No
release 1.1 layout has been through the ECO or sign-off, so the figures below are stage figures,
not sign-off figures.

| Figure | Release 1.0 | Release 1.1 target | Release 1.1 so far | Run |
|---|---|---|---|---|
| Hold buffers, all stages | 4,742 (2,666 tree, 2,013 global route, 63 ECO) | at most 2,371 | 785 at the tree and 521 at global routing, ECO not run | r11, r12 |
| Mean register clock arrival at SS, clock-tree stage | 386.5 ps | at most 320 ps | 319.9 ps | r11, r12 (flow/cts.tcl report) |
| Port-register skew | 31.2 ps after six SLVT swaps | within 46.3 ps from the tree | 33.6 ps at SS and 24.5 ps at FF at the clock-tree stage, reset synchronizer +20.2 and -17.3 ps, no swap | r12 (flow reports) |
| Clock-pin slew | 48.7 ps at TT | at most 60 ps at TT | 49.6 ps at TT at the clock-tree stage | r12 |
| Standard-cell power, active video at TT | 31.70 mW | at most 29.0 mW | 31.39 mW routed before the ECO, without the register gates | r11, r12 (scripts/power_groups.py) |
| Clock network power, active video at TT | 7.41 mW | at most 6.5 mW | 7.22 mW routed before the ECO | r11, r12 |
| Setup, func at SS | +20.9 ps | at least +20.0 ps | +12.5 ps routed before the ECO (release 1.0: +29.0 there), in lane p0_r | r12 |
| Hold at FF, both modes | +3.3 ps | at least +3.0 ps | -9.1 ps routed before the ECO, three scan hops that the ECO repairs | r12 |
| Idle power ratio | 5.3% | at most 15% | not measured | |
| Routed utilization | 49.9% | 49 to 51% | not measured | |
| Routed standard cells | 82,994 | given by class | 79,285 before fill and the ECO | r12 |

What is in: the causes record (r11); pins spread over their interface spans on two layers, held by
the floorplan check and its new fault; a clock tree without trunk and row repeaters, with BUFx24
branch buffers and padding only for early groups; the reset synchronizer beside rst_n on a padded
branch of its own; the bank lead measured against each bank's own input registers; the scan chains
stitched again by gate and leaf after the tree; the clock ECO and the reports counting the port
registers as sign-off does (286 at r09, where they counted 223); a reset of u_decomp.buffer_tag
with the four-state check at depths 4, 8 and 16 (make xcheck-depths); and the planted
write_pending fault (make gate-fault), which the testbench's table and configuration runs catch.

What is open, each in signoff/pending:

- The clock gates on the registers that hold through active video (36 gates, 2,046 flops, 2.27 mW
  of clock-pin power at TT in r11) are not in the RTL. The clock gate testbench, locked for this
  release, binds every ICGx1 gate and requires exactly nine: with the 36 gates its three runs fail
  ("45 gates found, the design has 9"), so the bench and CI would fail. They wait until that
  testbench is updated. The power targets count on these gates.
- cur_tready stays second in the cur_ span, where the pin order puts it, rather than at the span's
  centre: +87.0 ps of setup at SS at placement, against +108.9 ps in release 1.0.
- Setup at SS is +12.5 ps in the routed trial before the ECO, against the +20 ps target: a late
  leaf inside lane p0_r launches the worst path (runs/r12_clock_tree.rst).
- The ECO, the clock ECO, the sign-off run, the power figures after the ECO and the hand-off views
  of release 1.1.

## RTL freeze

Releases 1.0 and 1.0.1 have the RTL of commit 03cda05. The first full pass (runs r05 to r07)
called for no RTL change: what it found lay in the flow. From there an RTL change needs a reason
from a report, a review or a failing test. For release 1.1 the main branch has the RTL of commit
a17d655, its one change to rtl/ since then: a reset of u_decomp.buffer_tag, so that no prefetch
entry reads as live before its first write.
