=======================
r05: first routed run
=======================

The tree of r04 was routed, filled, extracted and streamed to GDS by make route and make gds, on
8 threads, from commit 6d066e3 with the fillers of every flavour that commit 34eddef holds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Scan stitching
     - 0.3
   * - Clock tree and repair
     - 14
   * - Global routing and repair
     - 13.5
   * - Detailed routing
     - 77
   * - Fill, final database, extraction
     - 1.3
   * - Reports, five sessions
     - 8
   * - GDS
     - 0.5

Global routing left no overflow. Most of its time went to pin access (6 minutes) and repair; the
routing itself took 19 seconds:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              870734        226076           25.96%             0 /  0 /  0
    M3             1158236        249707           21.56%             0 /  0 /  0
    M4              889220         82678            9.30%             0 /  0 /  0
    Total          5232653        610040           11.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 477404 um

Detailed routing converged in seven iterations (9,318, 988, 475, 16, 1, 1 and 0 violations) at a
peak of 26 GB. It left 350,784 um of signal wire, none on M1 and 60 um on M7, and 721,776 vias.
check_antennas found nothing, as the kit's technology file has no antenna rules.

Filling stopped at first:

::

    [ERROR DPL-0050] No fillers found for RVTN.

Each threshold flavour has its own implant, so every flavour's fillers are now given.

Timing, one corner a session; after global routing with the routes' estimated parasitics, and on the
final layout with OpenRCX's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routing
     - Final, extracted
   * - Setup WNS at SS (ps)
     - +1.0
     - +31.0
   * - Hold WNS at FF (ps)
     - +5.0
     - -7.1 (total -142.5)
   * - Hold WNS at TT (ps)
     - not timed
     - -2.8
   * - Hold WNS at FF, shift mode (ps)
     - not timed
     - +2.2
   * - Hold at the bank inputs, FF (ps)
     - not timed
     - +10.0
   * - Clock arrival at SS, min to max (ps)
     - 372 to 457
     - 319 to 406
   * - Port registers' distance from the mean, SS (ps)
     - 29.6
     - 25.4
   * - Worst clock-pin slew at TT (ps)
     - not timed
     - 54.4

The extracted wires are faster than the platform's estimates, the clock's most (its mean arrival at
SS fell from 400 to 351 ps), so the skew moved and hold at FF failed on 54 endpoints, 50 scan
inputs and 4 pix_out registers' data inputs, by up to 7.1 ps. Repair had kept only a 5 ps margin.

signoff run --only timing on this layout agreed on every figure that both measure (clock latency
351 ps at SS, port skew 25.5 ps, clock slew 54.36 ps at TT, hold -7.103 ps at FF) and found three
more faults:

::

    fail SS: 132 of 82746 loaded nets have no or partial parasitics (unrouted or open?): clock_u_comp, ...
    fail slew/func/SS: 10 pins over; worst _121356_/A 0.5977 ns (at most 0.32), ...
    fail slew/func/FF: 12 pins over; worst _121713_/A2 0.3287 ns (at most 0.32), ...

- The nets that flow/cts.tcl and insert_buffer created carried their buffer's name, and the SPEF
  reader annotates no net that shares its name with an instance. They are now named apart.
- The 10 pins at SS are the loads of the inverter on scan_mode, 100 um of wire from one INVx1. Both
  modes hold scan_mode constant, so no repair had seen the net; the clock tree stage now repairs it
  with the case analysis lifted, as it does scan_en.
- The pins at FF are on a net of 83 loads that placement had buffered. Repair at global routing now
  keeps a fifth of margin on slew and a tenth on capacitance.

A whole ``signoff run`` on a copy of this layout (the configuration of commit 46cadcf) found the
rest. drc found no violation in 89 of the die's 442 windows of 10 um, outside the 59,608 markers of
the 16 rules that stock blocks break too. lvs, routing, grid, macros, placement, corners, clocks,
sdc, constrained and exceptions passed. Every check that reads the final netlist stopped at once:

::

    error run: yosys exited with 1: .../layout/final.v:288237: ERROR: Cannot add cell `\clock_delay2883'
      because a signal with the same name was already created at .../layout/final.v:60929.7-60929.22!

With the 140 clashing nets renamed in a copy of the database, structure, crossings, equiv and
parasitics passed, and two more faults came out:

::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [cycle 3] assertion:
      scan_out not zero, ...
    fail registers: 396 of 11573 registers' next states differ from the RTL: beat_data[0], ...

- The stitched chains drive scan_out from their last flops in every mode, while the RTL ties the
  ports low and the testbench requires that. The ECO stage now gates each chain's end to its port
  with scan_mode.
- The rtl check's differing registers are in the configuration path (the pending registers of
  odc_input, the band's shadow gains, the beat bus). equiv passed, and every bench run passed on
  the synthesized netlist from random starts.

The next run (r06) repairs hold at global routing with an 8 ps margin and mends what extraction
shows by an ECO stage on the routed database (flow/eco.tcl): hold buffers at the failing endpoints
at SS, TT and FF, slew repair, and the scan_out gates, with only the touched nets routed again.
Power and IR drop were not judged on this layout, since the workload failed on its netlist.
