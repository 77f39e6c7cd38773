======================================================
r08: closure on the fixed outline, from an empty build
======================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` built the block from an empty build folder at
commit 6c8cc9f, which fixes the outline at 50% utilization and reads every SDC after the
parasitics. The RTL is unchanged (frozen at 03cda05). That run's sign-off found two items (see
Sign-off), which led to the clock ECO stage of commit 4643405. ``make signoff NUM_CORES=8`` then ran
on the same build at commit 58bed89. Its stages are keyed by the content of their inputs, and the
commits in between touch no input of a stage before the clock ECO, so it ran only the clock ECO,
the GDS, the timing reports, the hand-off views and the sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.6
   * - Floorplan, global placement, detailed placement, scan stitching
     - 10.4
   * - Clock tree and repair
     - 10.8
   * - Global routing and repair
     - 22.5
   * - Detailed routing
     - 70.6
   * - Fill and extraction
     - 0.7
   * - ECO: hold buffers, every signal net routed again, fill, extraction
     - 89.4
   * - Clock ECO on the port registers' branches
     - 4.4
   * - GDS
     - 0.5
   * - Timing reports in both modes and the picture
     - 6.8
   * - Hand-off views
     - 8
   * - ``signoff run``, all groups, on 8 threads
     - 32

Other work shared the machine during the run (a CI run on 4 threads, view and clock-tree trials on
2 to 4 threads), so the stage times are longer than r07's by up to a fifth.

Outline
=======

The floorplan now states the outline as fixed numbers: a core of 4,558 sites by 605 rows (246.132 by
163.350 um) inside a die of 248.292 by 165.510 um, 41,094.8 um\ :sup:`2` at an aspect of 1.5002,
against the goals of at most 41,100 um\ :sup:`2` and 1.48 to 1.52. It no longer sizes the core from
the synthesized area. It projects the utilization from the synthesized cells, the scan flops and an
allowance of 15% for the tree and repair, and stops above 60%:

::

    floorplan: cells 9845.9 um2, SRAMs 8667.6 um2, allowance 2322.9 um2 (scan 846.0, tree and repair 15%)
    floorplan: core 246.132 x 163.350 um, die 248.292 x 165.510 um, 41094.8 um2, aspect 1.5002
    floorplan: projected utilization 51.8% (target 50%)

The banks, lane channels and pin spans are placed by query on the new core, as before. The floorplan
check on the stitched placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (252.180 by 168.210 um die)
     - r08 (248.292 by 165.510 um die)
   * - Utilization after scan stitching
     - not recorded
     - 48.4%
   * - Utilization routed, fill left out
     - 48.3%
     - 49.9%
   * - Farthest bank pin from its lane's centre (limit 35 um)
     - 34.5 um
     - 34.53 um
   * - Lane channel density (at most 70%, finding R12)
     - 43.2 to 54.4%
     - 39.8 to 47.8% placed, 44.2 to 53.9% routed
   * - Global routing overflow
     - 0
     - 0 (480,365 um of global route)

The layout picture shows the same arrangement as r07: three columns of lane clusters over two
rows, the compressor north-west, the decompressor north of the centre, the input and band logic
along the south and the output stage on the east edge. The streets between the columns are about
1 um narrower, and the empty rows along the die's edges are fewer, since the core shrank by 3.9 um
in width and 2.7 um in height.

Clock tree and routing
======================

The tree balanced its groups to 306.6 ps and added 2,666 hold buffers. The banks lead their lanes'
registers at FF by 23.3 to 33.1 ps. After repair on estimated wires: setup at SS +5.8 ps, hold at SS
+5.5 and at FF +4.8 ps. Global routing read the SDC once its parasitics were estimated:

::

    global_route: port budgets count from u_lane_p1_g.g_bank[3].u_bank.bank_wdata[25]_reg/CLK
    global_route: routed, setup SS -31.3 ps (total -386.1), hold SS 9.6 ps (total 0.0), hold FF -4.0 ps (total -28.6)
    global_route: repaired, setup SS 0.1 ps (total 0.0), hold SS 18.4 ps (total 0.0), hold FF 10.7 ps (total 0.0)

Hold repair with the 12 ps margin added 2,013 buffers (1,716 in r07). Detailed routing converged in
five passes (16,738, 1,569, 763, 20 and 0 violations) at a peak of 27.2 GB.

ECO
===

The ECO now reads the SPEF for each corner and then the SDC, so that the port budgets count from a
register chosen on the extracted parasitics. With three corners loaded, it picks the register
nearest the mean at all three, where sign-off, one corner a session, picks the one nearest each
corner's mean:

::

    eco: port budgets count from u_comp.slot_data[6][18]_reg/CLK
    eco: routed, SS setup 29.0 hold -5.4, TT setup 157.5 hold 0.9, FF setup 218.2 hold 1.5 ps
    eco: 40 hold endpoints under 5.0 ps at some corner, 0 pins over their slew limit
    eco: round 1, 40 hold endpoints, 40 buffers added, 0 left (ports, or too little setup slack)
    eco: round 2, 21 hold endpoints, 21 buffers added, 0 left (ports, or too little setup slack)
    eco: round 3, 2 hold endpoints, 2 buffers added, 0 left (ports, or too little setup slack)
    eco: 63 cells new, moved or resized, 40 nets unrouted
    eco: 84578 more nets unrouted, to route every signal net again along its guide
    eco: after the ECO, SS setup 20.9 hold 10.4, TT setup 157.0 hold 5.9, FF setup 218.3 hold 3.3 ps

Routing every signal net again along its guide converged in seven passes (16,837, 1,587, 786, 30,
7, 1 and 0 violations) in 77 minutes at a peak of 31.0 GB. It cost 8.1 ps of setup at SS (29.0 to
20.9 ps), since each net's detailed route moved within its guide. The setup margin of r07
(+20.1 ps) is kept.

Correlation
===========

The flow's final reports read one corner a session, the SPEF first and then the SDC, as sign-off
does. The ECO's figures are from its own session with all three corners loaded. The table is from
the record run, before the clock ECO. After it, the reports read setup +20.9, +157.0 and +219.3 ps
and hold +10.4, +5.9 and +3.3 ps at SS, TT and FF in func, from other reference registers
(u_lane_p0_g.fraction_cur_pipe[6][2]_reg at SS), since the swaps moved the mean arrival by 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ECO setup, hold (ps)
     - Final reports setup, hold (ps)
     - Sign-off setup, hold (ps)
     - Reference register of the reports and sign-off
     - Largest difference to sign-off (ps)
   * - func, SS
     - 20.9, 10.4
     - 20.9, 10.4
     - 20.9, 10.4
     - u_input.pending_gain_slope[9]_reg
     - 0.0
   * - func, TT
     - 157.0, 5.9
     - 157.4, 5.9
     - 157.4, 5.9
     - u_lane_p1_r.g_bank[0].u_bank.bank_wdata[46]_reg
     - 0.4
   * - func, FF
     - 218.3, 3.3
     - 218.7, 3.3
     - 218.7, 3.3
     - u_lane_p1_b.gain_product_low[14]_reg
     - 0.4
   * - shift, SS
     - hold 10.4 (scan_en free)
     - 3,728.3, 33.4
     - 3,569.5, 10.4
     - reports u_input.port_data[13]_reg, sign-off u_input.pending_gain_slope[9]_reg
     - ECO 0.0; reports 158.8 and 23.0, a finding
   * - shift, TT
     - hold 5.9 (scan_en free)
     - not run
     - 3,696.5, 5.9
     - sign-off u_lane_p1_r.g_bank[0].u_bank.bank_wdata[46]_reg
     - ECO 0.0
   * - shift, FF
     - hold 3.3 (scan_en free)
     - 3,851.7, 10.0
     - 3,757.8, 3.3
     - reports frame_end_reg, sign-off u_lane_p1_b.gain_product_low[14]_reg
     - ECO 0.0; reports 93.9 and 6.7, a finding

In func, the ECO reads within 0.4 ps of sign-off at every corner, and the final reports equal it,
with the same reference register. In shift, the flow's reports hold scan_en at 1 by case analysis,
so OpenSTA passes no clock through the clock gates and times only the shift paths of the ungated
registers, from a reference register among those. Sign-off times both capture and shift paths in
that mode, and its worst hold there is the functional path of each corner. The ECO leaves scan_en
free, so its hold covers both, and it reads the shift mode's worst hold within 0.4 ps. The shift
rows of the flow's reports are therefore not comparable to sign-off's, and the difference is
listed as a finding of the report script, not of the layout.

Clock insertion delay
=====================

The clock path to a register at the median arrival of r07 (384.1 ps at SS, mean 381.2 ps), read
stage by stage from r07's routed database with its SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Stages
     - Cells
     - Fanout
     - Cell delay (ps)
     - Wire delay (ps)
   * - Clock port and root
     - BUFx16f
     - 1
     - 24.3
     - 11.6
   * - Trunk repeaters to the north branch, and the branch buffer
     - 2 BUFx6f, BUFx16f
     - 2 to 3
     - 68.5
     - 12.2
   * - Row repeaters to the lane's gate
     - 2 BUFx4f
     - 1 to 2
     - 43.5
     - 5.6
   * - Balance buffers ahead of the gate
     - 2 BUFx4
     - 1
     - 53.0
     - 2.5
   * - Clock gate and the buffer beside it
     - ICGx1, BUFx8
     - 1 to 2
     - 43.7
     - 0.2
   * - Tree below the gate, one balance buffer, the leaf
     - 3 BUFx12, BUFx4
     - 1 to 30
     - 112.3
     - 6.5

Every stage costs 21 to 31 ps of cell delay at SS whatever it drives, wire is 9 to 15% of a path,
and no stage is slowed by slew (12 to 34 ps inside the tree). The delay is the number of levels:
14 here. repair_clock_nets -max_wire_length 50 put 64 repeaters into the trunk and row nets (the
tool warns that lengths under 151 um add delay, RSZ-0065), and the balance step then pads every
group up to the slowest lane, whose gate input arrives after five repeaters. Over all registers the
repeaters take 78.8 ps and the balance buffers 71.5 ps of the mean. A stronger root does not help,
since BUFx16f already runs at 24 ps into its light load.

The change that follows from these numbers is to keep the root and branch nets out of
repair_clock_nets, so that the root drives the three branch buffers and each branch drives its
row's gates and taps directly. set_dont_touch on those nets stops repair_clock_nets with an error
in this OpenROAD (RSZ-3006); marking them special for that one call works. Tried at the clock-tree
stage on r08's stitched placement (4 threads, not carried further):

.. list-table::
   :header-rows: 1

   * - At the clock-tree stage
     - r08 as built
     - Root and branches unrepaired
   * - Register arrival at SS, min, mean, max (ps)
     - 361.0, 386.5, 450.0
     - 305.2, 331.3, 380.5
   * - Mean arrival at FF and TT (ps)
     - 229.5, 285.9
     - 205.6, 250.6
   * - Worst slew at a gate's clock input, SS and TT (ps)
     - 22.6, 17.6
     - 68.1, 59.2
   * - Clock buffers (repeaters, balance buffers)
     - 677 (54, 121)
     - 636 (39, 95)
   * - Hold buffers
     - 2,666
     - 2,856
   * - Setup at SS, hold at FF after repair (ps)
     - +5.8, 4.8
     - +8.4, 2.8

It lowers the mean arrival by 55 ps at SS (about 5 ps less OCV pessimism on a path that diverges at
the root), less than the 70 ps estimated, since the trees below the gates see the slower slew from
the unrepeated rows. It costs 190 hold buffers, and the slew at the gates' clock inputs comes within
1 ps of the 60 ps limit at TT on estimated wires, so it needs a stronger branch buffer or one
repeater on the root net before it goes into a full run. It is not in the flow of this run. Moving
the lane gates to their registers' centre gained another 8 ps at SS for 132 more hold buffers and
67 ps of slew at a gate at TT, and is not worth it.

Port skew
=========

The sign-off run of this build failed one item of clocks:

::

    fail port_skew/func/SS/clk: 0.055057 ns (at most 0.046295), u_reset_sync.sync_first_reg/CLK at 0.4165, mean 0.3615; 1 of 286 port registers over

The flop samples rst_n at the south edge, 8 um from the clock root, but the tree clocks it from the
centre tap through five balance buffers, the tap's tree and two repeaters down to the edge. r07 had
the same branch (420.7 ps against a mean of 381.2). The flow's own figure left the flop out, since
the timing reports did not count rst_n's register among the port registers; they now do.

A new stage, flow/eco_clock.tcl, runs after the ECO on the final database with its SPEF at SS, TT
and FF. For each port register more than three quarters of the limit from the mean, it swaps the
clock buffers on that register's branch, nearest first and only those that clock at most 64
registers, to their SLVT twins. The twins share the footprint and pins, so no wire moves and the
extracted parasitics stay valid. A swap that takes setup at SS under 15 ps or hold under 2 ps at any
corner is undone.

::

    eco_clock: 223 port registers
    eco_clock: before, setup SS 20.9 ps, hold 3.3 ps, limit 46.3 ps, target 34.7 ps
    eco_clock: u_reset_sync.sync_first_reg is +55.1 ps from the mean
    eco_clock: max_length2960 (2 registers) to BUFx4f_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +50.6 ps
    eco_clock: clkbuf_2_3__f_clock_free_centre_net (9 registers) to BUFx12_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +46.6 ps
    eco_clock: clock_delay3076 (9 registers) to BUFx4_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +42.4 ps
    eco_clock: clkbuf_0_clock_free_centre_net (43 registers) to BUFx12_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +38.4 ps
    eco_clock: clock_free_centre (43 registers) to BUFx12_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +35.0 ps
    eco_clock: clock_delay2980 (43 registers) to BUFx4_ASAP7_75t_SL, u_reset_sync.sync_first_reg now +31.2 ps
    eco_clock: after, 6 buffers swapped, worst port register u_reset_sync.sync_first_reg at +31.2 ps, setup SS 20.9 ps, hold 3.3 ps

The stage counts 223 port registers, where sign-off counts 286, so its own figure is not the
sign-off figure; the sign-off run below judges the result. The cause lies in the tree: the
synchronizer's flops belong near the root, on a branch of their own. That change, with the trunk
change above, waits for the next full run.

Hand-off views
==============

`make handoff` built the views from the final database after the clock ECO in 8 minutes (the two
SDC sessions take three corners each, the two models one corner each). scripts/try_views.py read the
LEF and each model into a small top and compared the arcs with flat timing of the same paths:

::

    port           arc                     model ps  flat ps  difference  flat, no OCV  difference
    prev_tdata[2]  hold                       242.4    265.3       -22.9         242.4        +0.0
    rst_n          setup                     -162.3   -134.5       -27.8        -162.3        +0.0
    cur_tready     setup                      -23.3      7.9       -31.2         -23.3        +0.0
    cur_tdata[0]   clock to output, late      521.3    547.9       -26.6         521.8        -0.5
    cur_tdata[0]   clock to output, early     518.5    472.3       +46.2         497.2       +21.4
    try_views: SS done, largest difference of model from flat +46.2 ps (cur_tdata[0] clock to output, early)
    try_views: FF done, largest difference of model from flat +25.1 ps (cur_tdata[0] clock to output, early)

OpenSTA's write_timing_model leaves out the 5% derates, and writes one clock-to-output value, the
late one, so the models are optimistic by 22 to 31 ps at SS on the input arcs and by up to 46 ps on
the early output arcs. Without derates the input arcs equal flat timing. The integration notes give
the margins. The LEF abstract and the pin order did not change with the clock ECO; the models did,
since the clock arc follows the tree.

Sign-off
========

The record run, from the empty build at 6c8cc9f, with the two hold rows of r07 still pending:

::

    FAIL  slack        36 of 38 items passed, 658 s
            fail pending/hold/func/FF: nothing fails under the pending row mimas_odc:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row mimas_odc:slack:hold/shift/FF: remove the row
    FAIL  clocks       9 of 10 items passed, 1251 s
            fail port_skew/func/SS/clk: 0.055057 ns (at most 0.046295), u_reset_sync.sync_first_reg/CLK at 0.4165, mean 0.3615; 1 of 286 port registers over
    SIGNOFF FAIL mimas_odc (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That run lay in a second work tree outside the project's usual place, where the sign-off command
found no locked limits to compare (lock N/A); the run below compared them. It wrote
runs/signoff.csv. After the clock ECO, with the views committed and the pending list empty,
``make signoff NUM_CORES=8`` at 58bed89:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 812 s
    PASS  clocks       10 of 10 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 2070 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup at SS, func (ps)
     - +20.1
     - +20.9
   * - Hold at FF, TT, SS (ps)
     - -0.4, +6.4, +7.5
     - +3.3, +5.9, +10.4
   * - Port registers from the mean at SS (ps, at most 46.3)
     - 39.5
     - 31.2
   * - Clock-pin slew at TT (ps, at most 60)
     - 44.8
     - 48.7
   * - Die area (um2, at most 41,100), aspect
     - 42,419.2, 1.4992
     - 41,094.8, 1.5002
   * - Utilization routed
     - 48.3%
     - 49.9%
   * - Wire, vias
     - 354,277 um, 737,641
     - 354,860 um, 736,476
   * - DRC violations (windows)
     - 0 (89 of 442)
     - 0 (85 of 425)
   * - Power at TT, IR drop
     - 126.7 mW, 1.08%
     - 126.7 mW, 1.21%
   * - Hold buffers (tree, global routing, ECO)
     - 3,025, 1,716, 82
     - 2,666, 2,013, 63

The own checks on the final netlist and database, beside it (build/signoff/summary.txt): lookup
latency 4 cycles, no unknown control output after reset, 16 chains shifted, idle power ratio 5.3%
(1.679 of 31.701 mW), and the floorplan check with chains and layers, each passing and each failing
on its scripted fault.

Not run or not checked
======================

- Release 1.0: no run from a clean checkout at the final commit with an empty build folder.
- The drc check ran on 85 of the die's 425 windows, as the command draws them.
- The clock ECO's swaps were judged by sign-off, not by a check of the project's own; the stage
  counts fewer port registers than sign-off does.
- The guards inside flow/handoff.tcl (supply pins on M9, obstructions present, every pin on an edge)
  have not been made to fail on a bad input.
- The flow's shift-mode reports time only the ungated shift paths (see Correlation).
- The trunk change was judged at the clock-tree stage only, on estimated wires.
