=====================================================
r12: release 1.1 clock tree, judged to global routing
=====================================================

The causes record (r11) put two thirds of release 1.0's hold buffers on scan hops between two
gates' trees, 141 ps of the mean clock arrival at SS in trunk and row repeaters and balance buffers,
and the reset synchronizer on the centre tap. This run took the flow changes for those causes
through the clock-tree stage in five trials and through global routing in three, on 6 threads (4
for the global-route trials beside them), in build folders of their own. The RTL is that of
release 1.0 with the reset of u_decomp.buffer_tag, which moves no register. Trial 1 started from
release 1.0's stitched placement; the later trials placed the spread pins of commit e98babd.

Changes, in the order they were tried:

- Trial 1: the root and three branch buffers became BUFx24, and the root and row nets were left out
  of repair_clock_nets by marking them special for the call (set_dont_touch stops it with
  RSZ-3006). The unit groups were padded only up to the median group instead of the slowest lane,
  and leaves up to their group's target. The reset synchronizer's three flops got a branch of
  their own from the root, padded at its start with BUFx2 cells until they met the registers' mean.
  Bank pairs were measured against the earliest of their own input registers. Each scan chain was
  stitched again after the tree, grouped by clock leaf.
- Trial 2: the synchronizer's flops were placed beside rst_n at the south edge in flow/place.tcl.
- Trial 4: the spread pins, and chains ordered by gate from the latest to the earliest before
  leaf, so that each hop between gates goes to an earlier clock. A bank pair is padded only where
  its lead stays at 26 ps or more after the buffer; trial 1 padded one pair from 33.6 to 19.0 ps.
- Trial 7: the gate buffers became BUFx12 and their nets joined the root and row nets outside
  repair_clock_nets, which now buffers wires over 80 um instead of 50 um; each lane row got a west
  and an east BUFx24 branch buffer side by side.

Trials 5 and 6 did not finish. Each stopped at the end of the stage (``invalid command name "}"``
and ``[ERROR STA-0341] incomplete command at end of file``) because flow/cts.tcl was edited while
they ran: OpenROAD reads a script as it runs it, so an edit shifts what it reads next. Their
figures are not used, and the global-route trial started from trial 6's database in fact read
trial 4's. Flow scripts are now left alone while a stage runs.

.. figure:: r12_place.png

   The placement of trials 4 to 7 with the spread pins (written by flow/image.tcl from
   3_place.odb): each interface on its span, cur_* and prev_* on the north edge, the pixel ports on
   the west and east edges, clock, reset and scan on the south edge.

Results
=======

Figures are from the flow's own reports: flow/cts.tcl's tree report and hold repair, the
clock-tree and global-route timing reports (flow/report_timing.tcl, one corner a session), and
scripts/hold_classes.tcl on trial 7's clock-tree database.

.. list-table::
   :header-rows: 1

   * - At the clock-tree stage
     - Release 1.0 (r09)
     - Trial 1
     - Trial 4
     - Trial 7
   * - Mean register arrival at SS and FF (ps)
     - 386.5, 229.5
     - 319.7, 200.9
     - 328.2, 206.8
     - 319.9, 205.8
   * - Latest register at SS (ps)
     - 450.0
     - 361.5
     - 387.1
     - 365.6
   * - Clock buffers
     - 677
     - 595
     - 633
     - 588
   * - Hold buffers at the tree
     - 2,666
     - 998
     - 1,026
     - 785
   * - Scan hops across gates, after stitching again
     - 1,512 (no stitching after the tree)
     - not counted
     - 74 (1,918 in the placed order)
     - 74 (1,918 in the placed order)
   * - Setup at SS after repair (ps)
     - +5.8
     - +0.8
     - +0.3
     - +1.2
   * - Hold buffers at global routing (12 ps margin)
     - 2,013
     - 607
     - 458
     - 521
   * - Setup at SS after global-route repair (ps)
     - +0.1
     - +0.7
     - +0.1
     - +0.1

Trial 7's tree, at the clock-tree stage:

::

    SS u_lane_p1_b.u_clock_gate.u_icg   registers  1212  arrival min  315.7 mean  338.2 max  356.7 ps
    SS u_comp.u_clock_gate.u_icg        registers  1869  arrival min  313.2 mean  319.7 max  326.9 ps
    SS clock_reset                      registers     3  arrival min  352.5 mean  352.6 max  352.6 ps
    SS all registers 11605  arrival min 292.3 mean 319.9 max 365.6 ps, worst clock-pin slew over both corners 50.9 ps
    cts: reset synchronizer padded with 14 buffers, +20.2 ps from the mean at SS and -17.3 ps at FF
    cts: chains stitched again by clock leaf, hops across leaves 4065 before and 817 after, across gates 1918 before and 74 after
    cts: setup repair added 0 cells, hold repair added 785 buffers

Hold buffers of trial 7 by class, against release 1.0's (r11), from scripts/hold_classes.tcl
(``make hold-classes`` runs it on a whole build):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, tree
     - Trial 7, tree
     - Release 1.0, global route
     - Trial 7, global route
   * - Scan hops (QN to SI)
     - 1,838
     - 45
     - 1,388
     - 111
   * - Bank inputs
     - 219
     - 0
     - 328
     - 58
   * - Register to register
     - 246
     - 412
     - 204
     - 240
   * - Input port to register
     - 315
     - 308
     - 85
     - 106
   * - scan_in port to a chain's first SI
     - 31
     - 17
     - 7
     - 6
   * - Reset synchronizer
     - 17
     - 3
     - 1
     - 0
   * - All
     - 2,666
     - 785
     - 2,013
     - 521

At global routing 55 of the 58 bank buffers serve u_lane_p1_g's write-data pins, whose worst
hold before repair is +5.7 ps at FF against the 12 ps margin. The scan hops and the bank inputs are
gone as classes at the tree: every hop between gates now goes to an
earlier clock, and every bank pair leads its own input registers by 27.0 to 39.0 ps at FF (26 ps
is the target), with no bank input within 5 ps of hold before repair. Register-to-register hold
rose from 246 to 412 buffers. They serve paths between two gates' trees (404 of the 412), mostly
the lanes' level registers loaded from the input stage and the compressor's slot registers: with
groups padded only to the median, a lane arrives up to 20 ps after the free registers that feed
it. The input ports stay at about 310 buffers, since their cause is on-chip variation over the
insertion delay, which falls only by a fifth.

At the clock-tree stage, trial 7 holds the port registers within 33.6 ps of the mean at SS and
24.5 ps at FF (limit 46.3 ps) with no swap, the reset synchronizer at +20.2 and -17.3 ps. The
clock-pin slew is 49.6 ps at TT (limit 60) at the clock-tree stage, and 71.3 ps at SS on the global
routes' estimate (TT was not reported there). The global routes have no overflow (12.9% of M2 to
M7 used).

Detailed routing of trial 7
===========================

Trial 7 went on through detailed routing and fill with extraction (``make finish NUM_CORES=8``,
flow/route.tcl and flow/finish.tcl unchanged) in 80 and 1 minutes: 0 router violations, 0 antenna
violations, 378,493 um of wire (release 1.0: 354,860 um after the ECO). The ECO, the clock ECO and
the sign-off run were not run. flow/report_timing.tcl read 6_fill.odb with 6_fill.spef, one corner
a session, in functional mode:

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - Release 1.0 (6_fill, first line of its ECO log, both modes)
     - Trial 7
   * - Setup at SS (ps)
     - +29.0
     - +12.5
   * - Hold at SS, TT and FF (ps)
     - -5.4, +0.9, +1.5
     - -10.9, -7.1, -9.1
   * - Mean register clock arrival at SS, TT and FF (ps)
     - 361.4 at SS after the ECO
     - 300.2, 232.7, 194.1
   * - Port registers' farthest offset at SS, TT and FF (ps)
     - 31.2 at SS after the clock ECO
     - 36.3 (reset synchronizer), 23.5, 20.0
   * - Clock-pin slew at TT (ps)
     - 48.7 after the ECO
     - 49.7

scripts/power_groups.py on the same routed design (a netlist written from 6_fill.odb, with
6_fill.spef), in the workload's active window at TT, the same script and window as release 1.0's
figures in r11:

.. list-table::
   :header-rows: 1

   * - Group at TT, active window
     - Release 1.0 (r11, final)
     - Trial 7 (routed, before the ECO)
   * - Clock network (mW, cells)
     - 7.412, 686
     - 7.220, 597
   * - Sequential (mW)
     - 15.879
     - 15.970
   * - Combinational without hold buffers (mW)
     - 7.954
     - 8.018
   * - Hold buffers (mW, cells)
     - 0.456, 4,742
     - 0.184, 1,306
   * - Standard cells (mW)
     - 31.701
     - 31.391

The tree and the hold buffers save 0.3 mW. The write-path flops that hold through active video
still take 2.52 mW at their clock pins, since their clock gates are not in the RTL; the standard
cell target of 29.0 mW and the clock network's 6.5 mW are not reached without them.

The worst setup path at SS is inside lane p0_r (product_10_high to horizontal_0[20], +12.5 ps),
then cur_tready's cur_tdata registers (+25.4 ps) and another p0_r product path (+25.8 ps). Release
1.0's worst path (gain_high to gain_product_high) is not among them. At FF the hold misses are
three scan hops into u_lane_p1_b (-9.1, -2.2 and -1.5 ps), which the ECO repairs. The setup target
of +20 ps is not met before the ECO by 7.5 ps in one lane; the ECO repairs hold only where setup
allows and does not repair setup. The path's cause is skew inside the lane: it is launched from a
leaf behind a repeater (max_length2968) at 358.9 ps and captured at 272.4 ps at SS, 86.5 ps apart
less 33.8 ps of common path, through NAND2x1 and OR2x2 cells at fanout 3 with slews up to 96 ps.
Leaves were padded only where early, so a late leaf inside a lane stays late (up to 45.7 ps over
its group's target at the tree).

Found and left open
===================

- The mean arrival meets the 320 ps target by 0.1 ps in trial 7 (trial 4, the same tree with the
  spread pins and no other change, read 328.2 ps). The lanes are the latest groups, 314 to 338 ps
  at SS, through four tree levels and a repeater; the R and B lanes' gates also take 16 ps more than
  the G lanes' from the slower slew at the far ends of the unbuffered rows.
- The worst setup paths at global routing are cur_tready's into the cur_tdata registers (+1.3 ps
  before repair) and the lanes' horizontal_step registers. cur_tready's margin is what review
  finding R17 foresaw.
- The ECO's hold buffer count, the clock ECO, power on the routed design and the sign-off figures
  are not known for release 1.1.
