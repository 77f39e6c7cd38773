================================================
r06: first full pass to GDS and the whole run
================================================

The scan-stitched placement of r03 was taken through the clock tree, global and detailed routing,
fill and extraction on 8 threads, from commit c4b89de (its flow scripts are those of 34eddef; the
stages up to the clock tree were kept from earlier runs, since their inputs' content had not
changed). The ECO stage that follows did not converge in its incremental routing and was stopped
(see ECO below). The whole ``signoff run`` and the project's own checks were therefore run on the
layout of the fill stage, before the ECO: its database (build/flow/6_fill.odb) was written out as
final.odb, final.def and final.v by the ECO script's own write steps, by hand, and streamed to GDS
by flow/gds.py. That layout has the hold misses that the ECO was to mend.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Clock tree and repair
     - 10.8
   * - Global routing and repair
     - 13.6
   * - Detailed routing
     - 79.8
   * - Fill and extraction
     - 0.7
   * - ECO (stopped)
     - 96
   * - GDS
     - 0.5
   * - ``signoff run``, all groups, on 6 threads
     - about 28

Clock tree
==========

The tree is that of r04, with its nets named apart from their buffers and with the net of
scan_mode repaired. After repair on estimated wires setup at SS read +2.5 ps and hold at FF +4.9 ps,
with 3,153 hold buffers. The banks lead their lanes' registers at FF by 22.8 to 41.7 ps:

::

    FF u_lane_p0_b                      banks lead by 22.8 ps
    FF u_lane_p0_g                      banks lead by 28.1 ps
    FF u_lane_p0_r                      banks lead by 26.8 ps
    FF u_lane_p1_b                      banks lead by 29.2 ps
    FF u_lane_p1_g                      banks lead by 31.4 ps
    FF u_lane_p1_r                      banks lead by 41.7 ps

Routing
=======

Global routing gated the 16 scan_out ports with scan_mode and left no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              870737        224742           25.81%             0 /  0 /  0
    M3             1158236        247518           21.37%             0 /  0 /  0
    M4              889220         82233            9.25%             0 /  0 /  0
    M5              936109         18925            2.02%             0 /  0 /  0
    M6              685704         31064            4.53%             0 /  0 /  0
    M7              692650            95            0.01%             0 /  0 /  0
    Total          5232656        604577           11.55%             0 /  0 /  0
    global_route: routed, setup SS -43.1 ps (total -238.9), hold SS 12.8 ps (total 0.0), hold FF -8.9 ps (total -44.6)
    global_route: repaired, setup SS 0.5 ps (total 0.0), hold SS 18.4 ps (total 0.0), hold FF 8.0 ps (total 0.0)

Hold repair with an 8 ps margin added 583 buffers. Detailed routing converged in seven iterations
(17,115, 1,544, 752, 13, 2, 2 and 0 violations) at a peak of 27.6 GB.

ECO
===

On the extracted routes, with the SPEF read once for each corner:

::

    eco: routed, SS setup 32.6 hold 2.3, TT setup 155.3 hold -1.3, FF setup 220.3 hold -8.0 ps
    eco: 166 hold endpoints under 4.0 ps at some corner, 0 pins over their slew limit
    eco: round 1, 166 hold endpoints, 166 buffers added, 0 left (ports, or too little setup slack)
    eco: round 2, 5 hold endpoints, 5 buffers added, 0 left (ports, or too little setup slack)
    eco: round 3, 1 hold endpoints, 1 buffers added, 0 left (ports, or too little setup slack)
    eco: 172 cells new, moved or resized, 166 nets unrouted
    eco: attempt 1 found no access to u_band.shadow_gain\[0\]\[0\]_reg/SI, net _001646_ unrouted

The router's iterations each cover the whole die, about 16 minutes apiece whatever the count of
violations. They went 275 and 113; the third stopped on a pin that no edit had touched (DRT-1231),
the stage unrouted that pin's net and routed again, and the count went 389, 227 and 231. The run was
stopped there, after 96 minutes, as not converging. The next run should repair hold with more
margin at global routing, so that the ECO has few or no endpoints, and route an ECO only in windows
around the new cells.

Own checks
==========

The project's scripts on the same final netlist, its parasitics and database, each with its fault:

::

    PASS lookup latency 4 cycles (limit 5, designed 4), every lane and bank
    FAIL lookup latency 6 cycles in u_lane_p1_b, over the limit of 5 (designed 4)
    PASS xcheck gates: no unknown control output in 373 cycles after reset (39 s)
    FAIL xcheck gates_fault: 372 cycles with an unknown control output or valid data: pix_out_valid (28 s)
    PASS scan_shift: 16 chains shifted; lengths 726 726 726 726 726 726 726 726 725 725 725 725 725 725 725 725 (120 s)
    FAIL scan_shift: chains 9 of 16 failed; lengths 726 726 726 726 726 726 726 726 725 725 725 725 725 725 725 725 (98 s)
    PASS idle power ratio 5.3% (limit 15%), 1.664 of 31.446 mW at TT, with parasitics (436 s)
    FAIL idle power ratio 70.1% (limit 15%), 25.044 of 35.750 mW at TT, with parasitics (394 s)
    check_floorplan: standard cells 11209.8 um2 with 6869 taps, fill and decap left out; macros 8667.6 um2
    check_floorplan: core 249.426 x 165.510 um, 41282.5 um2; die 251.586 x 167.670 um, 42183.4 um2
    check_floorplan: utilization 48.1%
    check_floorplan: for 50% utilization at 1.5:1 the core would be 244.890 x 162.540 um and the die 247.050 x 164.700 um (utilization 49.9%, aspect 1.5000)
    check_floorplan: SLVT share 0.09%, 74 of 81313 standard cells (LVT 22489, RVT 58750, other 0)
    check_floorplan: outline 251.586 x 167.670 um, aspect 1.5005
    check_floorplan: PASS

The second line of each pair is the check on its scripted bad input: a lane delayed by two stages,
pix_out_valid's register fed from its own output, chain 9 broken, every clock gate held open.
The floorplan check's faults (a turned bank, 30% SLVT) run on the placed database in CI.

Outline figures
===============

For fixing the outline in the limits, from this routed layout before its ECO (which adds 172
BUFx2 cells, about 15 um\ :sup:`2`):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area, taps included, fill and decap left out
     - 11,209.8 um\ :sup:`2`
   * - Macro area, 24 banks
     - 8,667.6 um\ :sup:`2`
   * - Utilization of the present core (249.426 by 165.510 um)
     - 48.1%
   * - 1.5:1 core for 50%
     - 244.890 by 162.540 um
   * - 1.5:1 die for 50%, with the present core margins
     - 247.050 by 164.700 um

Lane channels (R12): density 43.8 to 54.2%, against 41.4 to 48.4% at placement.

Sign-off
========

``signoff run signoff/mimas_odc.toml -j 8`` on that layout, from a second checkout of c4b89de
(so the lock check read N/A; CI compares the lock), with the pending list of the placed design. An
earlier start of the same run was ended by the kernel for memory while the ECO's router ran beside
it, and was started again alone. Its last line:

::

    SIGNOFF FAIL mimas_odc (not signed off): 6 passed; failed: gatesim, equiv, structure, crossings,
      placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
      constrained, exceptions; open: rtl, slack, electrical, record; not applicable: lock, frozen,
      rebuilt, levels, faults

Every check named "failed" failed only on its pending row ("nothing fails under the pending row:
remove the row"); those rows are removed. What fails:

::

    fail hold/func/FF: -0.008008 ns (at least 0), level_p1_r[9]_reg/QN to u_lane_p0_r.gain_pipe[0][49]_reg/SI;
      18 of 24977 endpoints miss, by 0.04177 ns in all
    fail hold/func/TT: -0.001261 ns (at least 0), u_lane_p1_r.fraction_cur_pipe[0][7]_reg/QN to frame_end_reg/SI;
      1 of 24977 endpoints miss, by 0.001261 ns in all
    (the same in shift mode)
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    fail registers: 396 of 11573 registers' next states differ from the RTL: beat_data[0], ...
    error run: runs/signoff.csv has no row for mimas_odc: run once with --record, and commit it

Main figures of the run: setup slack +28.9 ps at SS in func and +3,568 ps in shift; clock latency
364 ps at SS, clock slew 58.4 ps, worst port register 25.3 ps from the mean; 347,902 um of wire,
79 um on M7, none on M1, M8 or M9, 720,467 vias, no router violation; drc 0 violations in 89 of
the die's 442 windows (59,514 markers in 16 rules that stock blocks break too, not judged); lvs,
grid, macros and placement pass; power 126.5 mW at TT in the active window, of which 95.2 mW is the
banks' stated figure; static IR drop 1.14% (8.0 mV) with the supplies ideal at the M9 pins;
gatesim passes on the final netlist from every start.

- Hold: extraction read hold at FF up to 16 ps worse than the global-routing estimate; the 8 ps
  margin left 18 endpoints. The ECO would have mended them.
- port_buffers: the scan_out gate was put between the port's buffer and the port. It belongs ahead
  of the buffer.
- rtl: synthesis recodes u_input.packet_class one-hot under the RTL register's names and widens 55
  memories, so the check pairs registers that hold different things (band 8's gain under band 1's
  name, for one). A synthesis script without state-machine recoding and memory widening passed rtl
  on its synthesized netlist (+0.9% area); it needs a whole new run.

