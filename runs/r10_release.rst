========================================================
r10: release 1.0.1, timing models with on-chip variation
========================================================

Release 1.0.1 is commit d942c5d. It keeps release 1.0's layout and replaces its two timing models,
which left out the block's on-chip variation and the early clock-to-output arrival, with an early
and a late model of each mode at SS and FF, corrected to the block's flat timing (integration notes,
Timing models). Between 93b387c (release 1.0) and d942c5d no RTL, constraint, stage script, flow
setting or GDS script changed: the commits in between change flow/handoff.tcl, add
flow/port_timing.tcl, rewrite scripts/try_views.py and scripts/try_views.tcl, change the Makefile,
the [[rebuilt]] entries of signoff/mimas_odc.toml and the views, and add a bench, a fault script
and documents.

The run cloned the repository, checked out d942c5d and linked build/ to release 1.0's build, the
folder of run r09. Its stages are keyed by content, so ``make signoff NUM_CORES=8`` ran no flow
stage: it built the hand-off views, ran the whole ``signoff run`` and, beside it, the project's own
checks. It then ran ``signoff run signoff/mimas_odc.toml --release -j 8`` on the same build, into
a folder of its own. The work tree lay beside the usual one, so the sign-off command compared the
locked limits (lock passes). No other flow, check or CI job ran on the machine during either run.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Hand-off views: layout step, then the four model steps (7.6 to 8.5 minutes each, side by
       side), the four views steps and the two SDC steps
     - 10.8
   * - ``signoff run``, all groups, on 8 threads, with the own checks beside it (they ended
       12 minutes before it)
     - 33.9
   * - Whole ``make signoff``
     - 45.0

Sign-off
========

``make signoff NUM_CORES=8`` wrote build/signoff/summary.txt:

::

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

Each FAIL line is an own check on its scripted bad input, which must fail; the last is the timing
model check reading the uncorrected write_timing_model output. The sign-off command's groups, in
the order they ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  bench        13 of 13 items passed, 99 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  crossings    3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  placement    4 of 4 items passed, 399 s
    PASS  grid         7 of 7 items passed, 467 s
    PASS  macros       7 of 7 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  electrical   13 of 13 items passed, 772 s
    PASS  parasitics   3 of 3 items passed, 777 s
    PASS  corners      11 of 11 items passed, 784 s
    PASS  slack        36 of 36 items passed, 784 s
    PASS  power        3 of 3 items passed, 953 s
    PASS  gatesim      20 of 20 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  rtl          7 of 7 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1425 s
    PASS  constrained  19 of 19 items passed, 1426 s
    PASS  clocks       10 of 10 items passed, 1426 s
    PASS  sdc          20 of 20 items passed, 1427 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  routing      6 of 6 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 2035 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults

rebuilt now compares ten views: the abstract, the pin order and the eight models, each equal to
the one in views/. record compared the main figures with runs/signoff.csv and all 22 passed, as the
layout is release 1.0's.

``signoff run signoff/mimas_odc.toml --release -j 8`` on the same build then gave, in 26.7 minutes,
with its report marked as a release (``"release": true`` in report.json) and no item open or not
run:

::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 1367 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults

Its groups are those of the run above, with the same items. Of the report's 102 figures, 100 equal
the first run's: at a release the clock gate testbench (an extra bench) does not count, so the
share of control mutants caught is 85.0% (17 of 20; the first run gives 100.0%) and 93.3% over all
modules (28 of 30), with the same five survivors as release 1.0's release run, and the RTL
simulation time differs. The first run's 102 figures equal run r09's but for the RTL simulation
time.

The views against release 1.0
=============================

The views that the run built were compared with release 1.0's, copied from the same build folder
before the run, with cmp: the abstract (mimas_odc.lef), the pin order, the GDS, both netlists
(mimas_odc.v and mimas_odc_lvs.v), the SPEF and both stand-alone SDC files are equal byte for byte.
Their SHA-256 digests begin:

::

    a16f36cf4d8abecc  mimas_odc.lef
    8b89fb9b91071485  mimas_odc.pins.txt
    1d7afdd2831686be  mimas_odc.gds
    6c2517371afc72b3  mimas_odc.v
    1325a4dbea776173  mimas_odc_lvs.v
    1f0245e865468441  mimas_odc.spef

The committed views/mimas_odc.lef and views/mimas_odc.pins.txt are unchanged since 93b387c. The
eight models that the run built equal the ones committed at d942c5d, which an earlier build of the
same views on the run r08 database (the same netlist and parasitics) had written.

Correlation of the models with flat timing
==========================================

scripts/try_views.py times every signal port in both modes at SS and FF, on the routed design with
its SPEF and on a top that reads the views, at the characterization point (the SDC's
BUFx4_ASAP7_75t_L driver and 5 or 10 fF loads) and at a further point that no calibration used
(BUFx12f_ASAP7_75t_L on every input, twice every load). The pessimism is the model's slack below the
flat design's, in ps; a negative figure is optimistic. Over both modes, the models of this release
(the check's main run):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS, characterization
     - SS, further point
     - FF, characterization
     - FF, further point
   * - Input setup
     - +1.00
     - +0.80 to +1.53
     - +1.00
     - +0.90 to +1.19
   * - Input hold
     - +1.00
     - +0.80 to +1.63
     - +1.00
     - +0.93 to +1.32
   * - Clock to output, late
     - +1.01 to +1.06
     - +0.55 to +1.85
     - +1.01 to +1.05
     - +0.68 to +1.77
   * - Clock to output, early
     - +0.98 to +1.01
     - +0.59 to +1.57
     - +0.97 to +1.00
     - +0.39 to +1.36
   * - Input to output, late (shift)
     - +1.02 to +1.04
     - +0.23 to +0.73
     - +1.01 to +1.03
     - +0.53 to +0.96
   * - Input to output, early (shift)
     - +0.99 to +1.01
     - +1.38 to +2.26
     - +0.99 to +1.00
     - +1.13 to +1.55
   * - Clock tree path, late
     - +1.00
     - +0.80 to +0.95
     - +1.00
     - +0.92 to +0.98
   * - Clock tree path, early
     - +1.00
     - +1.16 to +1.37
     - +1.00
     - +1.11 to +1.17

The same comparison with the uncorrected write_timing_model output in the top, read for early and
late alike (the check's fault run, on the same flat figures), as release 1.0's models stood but for
their names:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS, characterization
     - SS, further point
     - FF, characterization
     - FF, further point
   * - Input setup
     - -96.8 to -22.3
     - -95.9 to -21.3
     - -67.7 to -13.1
     - -68.6 to -12.7
   * - Input hold
     - -35.5 to -15.9
     - -30.4 to -17.1
     - -21.4 to -10.5
     - -18.4 to -10.8
   * - Clock to output, late
     - -44.5 to -32.5
     - -41.0 to -29.8
     - -23.9 to -17.7
     - -22.9 to -16.9
   * - Clock to output, early
     - -56.4 to -30.8
     - -58.6 to -33.0
     - -31.7 to -17.8
     - -32.4 to -18.4
   * - Input to output, late (shift)
     - -15.3 to -12.2
     - -8.8 to -8.0
     - -4.0 to -1.9
     - -3.2 to -2.3
   * - Input to output, early (shift)
     - -4.2 to -0.2
     - -4.5 to -3.3
     - -7.7 to -5.2
     - -5.9 to -4.6
   * - Clock tree path, late
     - -29.2 to -28.2
     - -25.7 to -25.0
     - -16.2 to -15.4
     - -14.8 to -14.3
   * - Clock tree path, early
     - -9.2 to -7.8
     - -11.5 to -9.9
     - -5.9 to -5.8
     - -6.7 to -6.6

Release 1.0's models had no shift mode and no early arcs; the functional rows of the uncorrected
output are theirs, and the shift rows show what a shift model written the same way would have read.
The largest corrections are at the shift-mode scan_en input (+96.9 ps on setup at SS), whose port
drives a large buffered net: with the ideal input edge of the uncorrected model, the port's
BUFx4_ASAP7_75t_L driver and its slow edge are missing.

A top that reads the views takes the early model for hold. At cur_tdata[0], the top's min path runs
494.85 ps at SS and 281.73 ps at FF from the block's clock pin to the output, and its max path
573.68 and 326.27 ps; with the uncorrected model read for both, the two differ only by the rise and
fall of the one table (305.46 and 306.10 ps at FF, in the fault run).

How the models came to this
===========================

These steps were taken on the run r08 database before the release commit, with the check of the
time, and are not part of the release run:

- The first flat timing took both points in one session. OpenSTA keeps a net's parasitics as it
  reduced them with the loads of the first timing, so the second point's figures were off by up to
  2.7 ps against a fresh session. The SPEF is now read again after every change of driver or load
  (port_timing::drive_and_load).
- A first correction shifted write_timing_model's scalar and load tables by the flat figure less
  the top's at the characterization point alone, with the derate on the load slope. With the
  stronger driver and twice the loads of the further point, hold and early arcs then read up to
  2.3 ps optimistic (from the faster clock and data edges, which a scalar arc cannot follow), and
  input-to-output arcs up to 7.7 ps pessimistic.
- Tables of the clock and data pins' transition, calibrated with a weaker driver only, left up to
  2.3 ps optimistic at the further point's stronger driver, which they reached by extrapolation; a
  stronger calibration driver (BUFx16f_ASAP7_75t_L) put the further point between calibration
  points.
- The load slope of the written tables, the output driver's own table with the derate on it, left
  the late clock-to-output arcs up to 0.93 ps optimistic at twice the loads, since the flat design
  adds the delay of the wire from the block's output driver to its pin. The load point (four times
  the output loads) now sets the slope.
- With a guard of 0.5 ps, 33 arcs at the further point were still up to 0.27 ps optimistic (the
  scan_mode to scan_out arcs at SS and early clock-to-output arcs at FF), from the tables' course
  between the calibration points; the guard was raised to 1.0 ps.

The further point thus steered the choice of calibration points and the guard: it is not a point
held out from the design of the correction, and no other point checks the final tables.

Not run or not checked
======================

- The models were checked at the characterization point and at one further point, BUFx12f with
  twice the loads. Other drivers and loads, the tables beyond the calibration points (four times
  the loads, BUFx16f and BUFx2), the output transition tables (the model writer's, without
  variation), a top with its own derates and several corners in one session were not checked.
- ``make handoff-fault`` was not part of the release run; at d942c5d it passed on the run r08
  database (the layout step stopped on the supply pin off M9 and on the pin inside the die, the
  functional SS model step on an SDC without set_driving_cell).
- No flow stage ran: the layout, netlists and GDS are release 1.0's, and the stage figures of the
  README's targets table are run r09's.
