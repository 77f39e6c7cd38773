====
Runs
====

Each row is one run of the flow that decided something. Slacks are setup at SS and hold at FF,
both with 5% OCV (10% on the SRAMs) and the SDC's uncertainty, with an ideal clock up to placement
and the built tree after it. Routed runs are timed on the extracted parasitics.

signoff.csv in this folder is generated, not edited: ``signoff run --record`` writes it (``make signoff
SIGNOFF_ARGS=--record``), from run r08, and later runs' record check compares their main figures
with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 02aaffe
     - synthesis
     - not timed
     -
     -
     -
     -
     - 83,734
     - not recorded
   * - `r02 <r02_synthesis_script.rst>`_
     - 3316784
     - placement
     - +43.0
     - 0
     - -15.9
     - not run
     - not run
     - 79,466
     - 10,194 (synthesized)
   * - `r03 <r03_prefetch_depth.rst>`_
     - 4478e9d
     - placement
     - +65.4
     - 0
     - -16.0
     - not run
     - not run
     - 77,163
     - 10,767 (placed)
   * - `r04 <r04_clock_tree.rst>`_
     - 6d066e3
     - clock tree and repair
     - +7.1
     - 0
     - +4.0
     - not run
     - not run
     - 80,868
     - not recorded
   * - `r05 <r05_first_route.rst>`_
     - 6d066e3
     - GDS
     - +31.0
     - 0
     - -7.1
     - 0
     - 0
     - 81,059
     - 11,217 (routed)
   * - `r06 <r06_signoff_pass.rst>`_
     - c4b89de
     - GDS before the ECO; whole sign-off run
     - +28.9
     - 0
     - -8.0
     - 0
     - 0
     - 81,313
     - 11,209.8 (routed, taps included)
   * - `r07 <r07_make_signoff.rst>`_
     - dbb3c37
     - GDS after the ECO, by make signoff; whole sign-off run
     - +20.1
     - 0
     - -0.4
     - 0
     - 0
     - 83,039
     - 11,390.5 (routed, taps included)
   * - `r08 <r08_closure.rst>`_
     - 6c8cc9f, clock ECO 4643405
     - GDS after both ECOs, from an empty build; whole sign-off runs
     - +20.9
     - 0
     - +3.3
     - 0
     - 0
     - 82,994
     - 11,382.1 (routed, taps included)
   * - `r09 <r09_release.rst>`_
     - 93b387c (release 1.0)
     - GDS after both ECOs, from a clean checkout and an empty build; whole sign-off run, then a
       release run
     - +20.9
     - 0
     - +3.3
     - 0
     - 0
     - 82,994
     - 11,382.1 (routed, taps included)
   * - `r10 <r10_release.rst>`_
     - d942c5d (release 1.0.1)
     - hand-off views and timing models on release 1.0's build (no flow stage ran); whole sign-off
       run, then a release run
     - +20.9
     - 0
     - +3.3
     - 0
     - 0
     - 82,994
     - 11,382.1 (routed, taps included)
   * - `r11 <r11_causes.rst>`_
     - d942c5d (release 1.0.1's build, measured only)
     - causes of release 1.0's hold buffers, clock arrival and power, on its databases
     - +20.9
     - 0
     - +3.3
     - 0
     - 0
     - 82,994
     - 11,382.1 (routed, taps included)
   * - `r12 <r12_clock_tree.rst>`_
     - e4396d1
     - global routing and repair, release 1.1 clock tree (trial 7)
     - +0.1
     - 0
     - +9.8
     - 0
     - not run
     - 79,285
     - not recorded
