==================================================
r07: make signoff end to end, with the ECO routed
==================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to GDS and ran
the whole ``signoff run`` beside the project's own checks on the final netlist and layout. The flow
scripts are those of commit dbb3c37 (synthesis without FSM recoding or memory widening, the scan_out
gate ahead of its port buffer, a hold margin of 12 ps at global routing, the ECO that routes every
signal net again). The first start of the ECO stage, with incremental routing, was stopped (see
ECO below); the final timing reports stopped once in shift mode and were mended in dbb3c37 before
the run went on from there, since every earlier stage's inputs were unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.4
   * - Floorplan, global placement, detailed placement, scan stitching
     - 8.8
   * - Clock tree and repair
     - 8.6
   * - Global routing and repair
     - 20.1
   * - Detailed routing
     - 60.0
   * - Fill and extraction
     - 0.7
   * - ECO: hold buffers, every signal net routed again, fill, extraction
     - 72.1
   * - GDS
     - 0.4
   * - Timing reports in both modes and the picture
     - 5.2
   * - ``signoff run``, all groups, on 8 threads
     - about 28

Synthesis
=========

The coarse steps of Yosys's synth run by hand, without fsm and with memory -nowiden, so that every
register keeps its RTL element's name: 78,682 cells (LVT 22,164, RVT 56,518), 11,605 flops and 9
clock gates, against 78,118 and 11,608 with the stock script.

Clock tree
==========

After repair on estimated wires: setup at SS +4.4 ps, hold at SS +8.0 and at FF +5.0 ps, with
3,025 hold buffers. The banks lead their lanes' registers at FF by 23.9 to 37.1 ps:

::

    FF u_lane_p0_b                      banks lead by 23.9 ps
    FF u_lane_p0_g                      banks lead by 36.0 ps
    FF u_lane_p0_r                      banks lead by 30.9 ps
    FF u_lane_p1_b                      banks lead by 31.6 ps
    FF u_lane_p1_g                      banks lead by 30.3 ps
    FF u_lane_p1_r                      banks lead by 37.1 ps

Routing
=======

Global routing gated the 16 scan_out chain ends with scan_mode ahead of their port buffers and left
no overflow (480,034 um of global route):

::

    global_route: 16 scan_out gates added
    global_route: routed, setup SS -43.2 ps (total -325.2), hold SS 2.7 ps (total 0.0), hold FF -1.9 ps (total -5.8)
    global_route: repaired, setup SS 0.5 ps (total 0.0), hold SS 23.3 ps (total 0.0), hold FF 10.8 ps (total 0.0)

Hold repair with a 12 ps margin added 1,716 buffers (583 at 8 ps in r06). Detailed routing converged
in eight passes (17,557, 1,610, 743, 16, 2, 1, 1 and 0 violations) at a peak of 27.4 GB.

ECO
===

On the extracted routes, with the SPEF read once for each corner:

::

    eco: routed, SS setup 18.4 hold 4.6, TT setup 137.7 hold -1.6, FF setup 199.0 hold -4.0 ps
    eco: 80 hold endpoints under 5.0 ps at some corner, 0 pins over their slew limit
    eco: round 1, 80 hold endpoints, 80 buffers added, 0 left (ports, or too little setup slack)
    eco: round 2, 2 hold endpoints, 2 buffers added, 0 left (ports, or too little setup slack)
    eco: 82 cells new, moved or resized, 80 nets unrouted
    eco: 84564 more nets unrouted, to route every signal net again along its guide
    eco: after the ECO, SS setup 20.1 hold 10.4, TT setup 140.4 hold 7.0, FF setup 202.9 hold 3.4 ps

The first start of the stage, with a 2 ps margin and incremental routing, added 43 buffers; its
router went 133 and 104 violations in two whole-die passes of 18 and 16 minutes, then stopped on
u_comp.block_high[1][0]_reg/SE (DRT-1231), a pin on an untouched net with no new cell within 15 um,
as in r06. It was stopped. Routing every signal net again along its guide converged in seven passes
(17,651, 1,546, 734, 35, 3, 3 and 0 violations) in 62 minutes at a peak of 31.4 GB.

Own checks
==========

The project's scripts on the final netlist, its parasitics and database, each with its fault
(from build/signoff/checks_final.log):

::

    PASS lookup latency 4 cycles (limit 5, designed 4), every lane and bank
    FAIL lookup latency 6 cycles in u_lane_p1_b, over the limit of 5 (designed 4)
    PASS xcheck gates: no unknown control output in 373 cycles after reset (21 s)
    FAIL xcheck gates_fault: 372 cycles with an unknown control output or valid data: pix_out_valid (29 s)
    PASS scan_shift: 16 chains shifted; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (73 s)
    FAIL scan_shift: chains 9 of 16 failed; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (69 s)
    PASS idle power ratio 5.3% (limit 15%), 1.692 of 31.703 mW at TT, with parasitics (389 s)
    FAIL idle power ratio 69.6% (limit 15%), 25.053 of 36.003 mW at TT, with parasitics (380 s)
    check_floorplan: standard cells 11390.5 um2 with 6995 taps, fill and decap left out; macros 8667.6 um2
    check_floorplan: core 250.020 x 166.050 um, 41515.8 um2; die 252.180 x 168.210 um, 42419.2 um2
    check_floorplan: utilization 48.3%
    check_floorplan: for 50% utilization at 1.5:1 the core would be 246.132 x 163.350 um and the die 248.292 x 165.510 um (utilization 49.9%, aspect 1.5002)
    check_floorplan: SLVT share 0.09%, 76 of 83039 standard cells (LVT 21979, RVT 60984, other 0)
    check_floorplan: outline 252.180 x 168.210 um, aspect 1.4992
    check_floorplan: PASS

The second line of each pair is the check on its scripted bad input: a lane delayed by two stages,
pix_out_valid's register fed from its own output, chain 9 broken, every clock gate held open.
The floorplan check's faults (a turned bank, 30% SLVT) run on the placed database in CI.

Outline figures
===============

For fixing the outline in the limits, from this routed layout after its ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area, taps included, fill and decap left out
     - 11,390.5 um\ :sup:`2`
   * - Macro area, 24 banks
     - 8,667.6 um\ :sup:`2`
   * - Utilization of the present core (250.020 by 166.050 um)
     - 48.3%
   * - 1.5:1 core for 50%
     - 246.132 by 163.350 um
   * - 1.5:1 die for 50%, with the present core margins
     - 248.292 by 165.510 um

Lane channels (R12): density 43.2 to 54.4%.

Sign-off
========

The whole ``signoff run signoff/mimas_odc.toml -j 8 --record``, made by ``make signoff`` with the
pending list emptied (every row of r06 was expected to pass). Its last line:

::

    SIGNOFF FAIL mimas_odc (not signed off): 27 passed; failed: slack; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

What fails:

::

    fail hold/func/FF: -0.000444 ns (at least 0), prev_tdata[2] to u_decomp.port_data[2]_reg/D;
      1 of 24971 endpoints miss, by 0.000444 ns in all
    fail hold/shift/FF: -0.000444 ns (at least 0), prev_tdata[2] to u_decomp.port_data[2]_reg/D;
      1 of 24971 endpoints miss, by 0.000444 ns in all

rtl, electrical and lvs now pass; record read N/A, since this run wrote runs/signoff.csv. The ECO
read the same path at +3.4 ps or more: its session reads the SDC before the SPEF, and the port
budgets count from the register whose clock arrival is nearest the mean, which the SDC picks when
it is read, here without parasitics (sign-off picks u_band.settle[17]_reg, whose arrival at FF is
212.6 ps). The two failing items are in signoff/pending with that figure. Reading the SPEF ahead of
the SDC in the ECO, and repairing this endpoint, needs another ECO run.

Main figures of the run: setup slack +20.1 ps at SS in func and +3,582 ps in shift; hold +7.5 ps at
SS and +6.4 ps at TT; clock latency 381 ps at SS, clock-pin slew 44.8 ps at TT, the worst port
register 39.5 ps from the mean at SS (at most 46.3); 354,277 um of wire, 92 um on M7, none on M1, M8
or M9, 737,641 vias, no router violation; drc 0 violations in 89 of the die's 442 windows (59,797
markers in 15 rules that stock blocks break too, not judged); lvs, grid, macros, placement,
gatesim, equiv, rtl, structure and crossings pass; power 126.7 mW at TT in the active window, of
which 95.2 mW is the banks' stated figure; static IR drop 1.08% (7.6 mV) with the supplies ideal at
the M9 pins.

The same ``make signoff NUM_CORES=8`` was then run again, without --record, with the two hold items
in signoff/pending and runs/signoff.csv from the first run in place. The stages were all up to date,
so it ran only the sign-off command and the own checks; their figures equal the first run's:

::

    SIGNOFF OPEN mimas_odc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna,
      rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
