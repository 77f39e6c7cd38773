==========================================
r04: clock tree from the data flow, repair
==========================================

The tree is built by flow/cts.tcl on the scan-stitched placement. The clock pin sits at the middle of
the south edge, and a BUFx16f root drives a trunk up the die's middle with branch buffers at the
pixel 1 lane row, between the rows and at the pixel 0 lane row. Each lane's clock gate is placed at
the lane's centre, the compressor, decompressor and band gates at their registers' centre, and each
gate drives one BUFx8 beside it, held in place while the trees are built (left free, the tree
builder moved it 55 um away and ICGx1 then gave 150 ps of slew at SS). The banks are taken off their lanes' gated clocks before the tree
builder runs, so that it does not give them a macro tree of their own, and rejoin the lanes' trees
afterwards. Clock wires are estimated on M5. Groups and leaves are then balanced with buffers to a
common arrival.

::

    cts: groups balanced to 305.8 ps at SS with 28 buffers on 11 of 12, now -8.6 to +9.7 ps off
    cts: leaves balanced to 305.8 ps at SS with 77 buffers on 74 of 411, now -13.0 to +50.4 ps off
    SS all registers 11608  arrival min 358.3 mean 386.1 max 444.5 ps, worst clock-pin slew over both corners 64.9 ps
    FF all registers 11608  arrival min 211.5 mean 228.9 max 261.9 ps, worst clock-pin slew over both corners 64.9 ps
    FF u_lane_p1_g                      banks lead by 31.4 ps

The banks lead their lanes' registers by 23 to 42 ps at FF and 34 to 66 ps at SS, which covers
the macro's 50 ps input hold as finding R11 of the plan review intends. The worst clock-pin slew,
64.9 ps over SS and FF, is above the 60 ps that sign-off allows at TT; the TT figure was not
extracted separately in this run.

Repair in one session with SS and FF loaded, after the SDC was read again with the tree built:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS (ps)
     - -694.3
     - -29.1
   * - Hold WNS at SS (ps)
     - -61.6
     - +6.5
   * - Hold WNS at FF (ps)
     - -46.3
     - +4.0
   * - Bank inputs within 5 ps of hold at FF
     - 337
     - 2

Repair added 166 cells for setup and 3,154 hold buffers, which is fewer than the 3,500 to 5,300 that
the review foresaw for the bank inputs alone without the early bank clock. Timing read afterwards one
corner a session, with estimated wires:

::

    SS  worst_setup_slack_ps 7.1   worst_hold_slack_ps 3.6
    FF  worst_setup_slack_ps 214.9 worst_hold_slack_ps 4.0
    TT  worst_setup_slack_ps 148.7 worst_hold_slack_ps 8.1

The worst setup path is again a lane's horizontal interpolation (u_lane_p0_r.horizontal_step[18]
at +7.1 ps). The repair session lifted the case analysis on scan_en, so that the shift paths from
each QN to the next SI got hold repair; that also timed scan_en's own paths to the 11,608 SE pins,
which gave the -694.3 ps (8,605 SE endpoints) and the -29.1 ps left after repair, and took 166 cells.
The one-corner reports hold scan_en at 0 and do not see those paths. Later runs leave scan_en's own
paths out of repair with a false path in the flow's session only.
