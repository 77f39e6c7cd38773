=======================================
r09: release 1.0, from a clean checkout
=======================================

Release 1.0 is commit 93b387c. The run cloned the repository, checked out that commit, linked
build/ to a new, empty folder and ran ``make signoff NUM_CORES=8``: synthesis to GDS, the hand-off
views, the whole ``signoff run`` and the project's own checks on the final netlist and layout. It
then ran ``signoff run signoff/mimas_odc.toml --release -j 8`` on the same build, into a folder of
its own. The work tree lay beside the usual one, so the sign-off command compared the locked limits
(lock passes in both runs).

Beside the run, the machine also ran one CI run (``make ci`` on 6 threads, at a later commit that
adds a testbench, during placement) and short Verilator and OpenROAD jobs on 2 to 4 threads; no
other job ran during detailed routing, the ECO or the sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.8
   * - Floorplan, global placement, detailed placement, scan stitching
     - 12.7
   * - Clock tree and repair
     - 10.5
   * - Global routing and repair
     - 25.7
   * - Detailed routing
     - 73.3
   * - Fill and extraction
     - 0.7
   * - ECO: hold buffers, every signal net routed again, fill, extraction
     - 80.4
   * - Clock ECO on the port registers' branches
     - 3.1
   * - GDS
     - 0.4
   * - Timing reports in both modes and the picture
     - 5.6
   * - Hand-off views
     - 6.8
   * - ``signoff run``, all groups, on 8 threads, with the own checks beside it
     - 27.0
   * - Whole ``make signoff``
     - 248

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
    PASS xcheck gates: no unknown control output in 373 cycles after reset (35 s)
    FAIL xcheck gates_fault: 372 cycles with an unknown control output or valid data: pix_out_valid (29 s)
    checks: the fault was caught, as it must be
    PASS scan_shift: 16 chains shifted; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (97 s)
    FAIL scan_shift: chains 9 of 16 failed; lengths 726 726 726 726 726 725 725 725 725 725 725 725 725 725 725 725 (95 s)
    checks: the fault was caught, as it must be
    PASS idle power ratio 5.3% (limit 15%), 1.679 of 31.701 mW at TT, with parasitics (407 s)
    FAIL idle power ratio 69.7% (limit 15%), 25.082 of 36.010 mW at TT, with parasitics (373 s)
    checks: the fault was caught, as it must be

Each FAIL line there is an own check on its scripted bad input, which must fail. The sign-off
command's groups, in the order they ended:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 97 s
    PASS  crossings    3 of 3 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  placement    4 of 4 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 300 s
    PASS  grid         7 of 7 items passed, 337 s
    PASS  macros       7 of 7 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  slack        36 of 36 items passed, 494 s
    PASS  corners      11 of 11 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  power        3 of 3 items passed, 799 s
    PASS  rtl          7 of 7 items passed, 917 s
    PASS  exceptions   3 of 3 items passed, 1034 s
    PASS  constrained  19 of 19 items passed, 1035 s
    PASS  clocks       10 of 10 items passed, 1035 s
    PASS  sdc          20 of 20 items passed, 1035 s
    PASS  gatesim      20 of 20 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 1293 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 1606 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/mimas_odc.toml --release -j 8`` on the same build then gave, with its
report marked as a release (``"release": true`` in report.json) and no item open or not run:

::

    PASS  coverage     3 of 3 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mimas_odc: 30 passed; not applicable: frozen, antenna, levels, faults

Its groups are those of the run above, with the same items and the same figures but two: the
share of control mutants caught is 85.0% where the first run gives 100.0%, since at a release the
clock gate testbench (an extra bench) does not count, and the RTL simulation time differs.

Against run r08
===============

The release build repeats run r08 exactly, as a flow pinned to 8 threads should:

- Every stage log from the clock tree to the final reports equals r08's, once times, memory and
  paths are left out; synthesis differs only in the path of its constraint file and a cache line.
- The final netlist equals r08's byte for byte, the SPEF but for its date line, and the GDS record
  for record but for the dates in its library and structure headers (13,744,830 records).
- Of the sign-off report's 102 figures, 101 equal r08's; the RTL simulation time differs.
- The views just built (LEF, SS and FF models, pin order) equal the committed ones in views/ byte
  for byte, and the own checks' summary equals r08's but for their run times.
- The layout picture equals runs/r08_final.png byte for byte, so it is not committed again.

So the figures of the README's targets table, first measured in r08, are those of this run.

Found in the run and left open
==============================

- rtl (the RTL against the final netlist) passes, and the command notes that 92 of its 36,791
  compare points (bits of the lanes' horizontal_step registers among them) rest on 20,000 random
  cycles rather than a proof. The same note stood in r08 and had not been written down.
- At a release the extra bench does not count: coverage (100.0% of lines, 99.3% of branches) and
  mutants (28 of 30 over all modules, 17 of 20 in control logic, against bars of 26 and 14) are the
  main testbench's alone, and pass. The release run lists five survivors: u_input.th1[5], shown
  equivalent; u_band.interval_count[12], which the band unit bench of ``make saturate`` catches
  outside the sign-off benches; and the three clock-gate enables held open, which the clock gate
  testbench catches (doc/design_review.rst).
- drc ran on 85 of the die's 425 windows, as the command draws them; 54,874 markers of 14 rules
  that stock blocks break too are not judged.
- The power and IR-drop figures rest on the SRAM's typical-only view and are estimates.

Not run or not checked
======================

- The guards inside flow/handoff.tcl were not exercised on bad input in this run; at a later
  commit, ``make handoff-fault`` made three of them fail on the r08 database (see README).
- The band unit bench and the hand-off guard faults were added after the release commit; they
  change no design, flow or view file, and are not part of release 1.0.
