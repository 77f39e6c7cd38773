=============================
Mimas-ODC integration notes
=============================

Mimas-ODC is delivered as a hardened block for the display pipeline of the controller. It sits
between the scaler, which abuts its west edge, and the panel transmitter on its east side, and its
two streams cross the fabric to a DMA channel on its north side. This guide tells you what the chip
top must provide around it. The ports, packets and registers are specified in the interface
specification, and the function in the specification.

These notes describe release 1.0.1 (commit d942c5d). Its layout, netlists, GDS, SPEF, abstract and
pin order are those of release 1.0 (commit 93b387c), and it replaces release 1.0's two timing models
with the eight below. Release 1.0's run, r09, rebuilt the block from a clean checkout and gave the
same layout, views and figures as run r08, so a figure marked run r08 below holds for both
releases.

Views
=====

`make handoff` builds the views from the final database of `make signoff` into build/handoff, and
`make signoff` builds them before every sign-off run. The abstract, the eight timing models and the
pin order are also committed in views/, and the sign-off run requires them to equal the ones just
built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - mimas_odc.gds
     - The filled layout that sign-off judged, with the kit's cells and the 24 SRAM macros as
       instances
   * - LEF abstract
     - mimas_odc.lef, also in views/
     - Placement and routing at the top
   * - Liberty, early and late, SS and FF, functional and shift mode
     - mimas_odc_<mode>_<corner>_min.lib and mimas_odc_<mode>_<corner>_max.lib, mode func or
       shift, corner SS or FF, also in views/
     - Timing at the top: the early model (min) for hold, the late one (max) for setup, with the
       block's on-chip variation; see Timing models
   * - Pin order
     - mimas_odc.pins.txt, also in views/
     - Every pin with its direction, side, layer, position and order along its edge
   * - Netlists
     - mimas_odc.v, and mimas_odc_lvs.v with taps, fill and supply connections
     - Gate-level simulation and equivalence, and LVS at the top
   * - SPEF
     - mimas_odc.spef
     - Parasitics of the block's own wires
   * - SDC
     - mimas_odc_func.sdc and mimas_odc_shift.sdc
     - The constraints that the block was closed with, written out with numbers and a named
       reference register, so that they read without the project's scripts

The kit's extraction rules have a single corner, so one SPEF serves SS, TT and FF, as it does in
sign-off.

Outline and pins
================

The block is a 248.292 by 165.510 um rectangle (41,094.8 um\ :sup:`2`), with the core 1.08 um inside
each edge. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
Each interface keeps its side and its bit order.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
   * - West
     - pix_in_valid, pix_in_frame, pix_in_line, pix_in_data[59:0]
     - M4
   * - East
     - pix_out_valid, pix_out_frame, pix_out_line, pix_out_data[59:0]
     - M4
   * - North
     - cur_* from the west end, then prev_*
     - M5
   * - South
     - clk at the middle, rst_n and the scan inputs west of it, scan_out[15:0] east of it
     - M5

The pins of each interface are placed at the minimum pitch of their layer, in one group. Their
positions are in views/mimas_odc.pins.txt.

Coming in release 1.1
---------------------

Release 1.1 is in progress on the main branch and is not signed off. The views in views/ stay
release 1.0.1's until its release build commits new ones. For the chip, release 1.1 moves the pins
and keeps everything else at the boundary: the ports, their sides, their order along each edge, the
outline and the SDC budgets are release 1.0's. Each interface is spread over its own span of its
edge, with pins taking turns on two layers and at least 2 um between neighbours on one layer, so
that the top can reach it without a funnel.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Layers
   * - pix_in_*
     - West, from the south end
     - 48.0 to 118.0
     - M4, M6
   * - pix_out_*
     - East, from the south end
     - 48.0 to 118.0
     - M4, M6
   * - cur_*
     - North, from the west end
     - 56.0 to 129.0
     - M5, M7
   * - prev_*
     - North, from the west end
     - 138.0 to 214.0
     - M5, M7
   * - rst_n, scan_en, scan_mode, scan_in[15:0]
     - South, from the west end
     - 96.0 to 121.5
     - M5, M7
   * - clk
     - South
     - 124.14
     - M5
   * - scan_out[15:0]
     - South, from the west end
     - 127.0 to 152.0
     - M5, M7

The timing models will be rebuilt from release 1.1's layout and checked against its flat timing
as release 1.0.1's were.

Clock and reset
===============

The block has one clock, clk, at 1.08 GHz in functional mode and 200 MHz in scan shift. Its pin is
at the middle of the south edge, where the block's clock tree starts. Drive it from the chip's
display clock with the clock of the scaler and the transmitter, since the pixel ports are
synchronous to it and timed against its mean arrival at the block's registers.

The mean clock arrival at the registers is 361.4 ps at SS and 216.6 ps at FF (run r08). The
timing models carry it in every clock-to-output arc and in the input setup and hold arcs, so
propagate the clock at the top. With an ideal clock, the top loses the block's tree from the output
arcs.

rst_n is asynchronous and active low. Hold it low for at least 16 cycles of clk. Reset the DMA
channel that serves prev_* and cur_* with the same signal, since the block expects the channel to
forget every frame it stored before the reset. The first pixel frame after a reset passes without
overdrive, and overdrive starts at the second, once you have written the tables and set OD_ENABLE.

Port timing
===========

Each port is registered at its edge, except cur_tready, which drives the load enable of the cur_*
output registers directly. Budgets count from the mean clock arrival at the block's registers. The
hand-off SDC names the register whose clock pin stands for that mean, as its reference pin.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Budget at the top in func
   * - West
     - pix_in_*
     - 370 ps input delay
   * - East
     - pix_out_*
     - 420 ps output delay
   * - North
     - prev_*, cur_*
     - 465 ps input and output delay, 10 fF load
   * - South
     - clk, rst_n, scan_en, scan_mode, scan_in, scan_out
     - a fifth of the period

Every input is characterized with a BUFx4_ASAP7_75t_L driver, and every output with a 5 fF load
except the north ones. In scan shift, every port has a fifth of the 5.0 ns period.

Timing models
=============

Each mode has an early and a late model at SS and at FF. Both carry the block's on-chip variation
as its SDC states it (5% on cells and nets, 10% on the SRAMs): the early model times every path
inside the block early and the late one late, as the block's own sign-off does, on the input setup
and hold arcs, the clock-to-output arcs, the input-to-output arcs and the clock tree path arcs
(max_clock_tree_path late, min_clock_tree_path early). The early model has the early
clock-to-output and input-to-output arrivals, the late model the late ones, and both have the same
setup, hold and clock tree arcs. Read them with -min and -max, so that hold takes the early model
and setup the late one, and keep your own derates off the block's instance, since the models carry
its variation already:

.. code-block:: tcl

   read_liberty -min mimas_odc_func_SS_min.lib
   read_liberty -max mimas_odc_func_SS_max.lib
   # ... link the chip, which instantiates the block as u_mimas ...
   set_timing_derate -early -cell_delay 1.0 [get_cells u_mimas]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_mimas]
   set_propagated_clock [all_clocks]

With several corners in one session, give each read_liberty its -corner. Propagate the clock at the
top: with an ideal clock, OpenSTA takes the block's clock tree path out of every clock-to-output
arc.

Every arc is a table of the transitions at the block's pins: setup and hold of the clock pin's and
the data pin's transition (3 by 3), clock-to-output of the clock pin's transition and the load,
input-to-output of the input pin's transition and the load, and the clock tree path of the clock
pin's transition. OpenSTA's write_timing_model writes the arcs without variation, with an ideal
edge at every input and the late arrival only, so flow/handoff.tcl corrects its model arc by arc
to the block's flat timing of the same database with its SPEF. It times every port of the flat
design at six calibration points: the characterization point (BUFx4_ASAP7_75t_L on every input,
5 fF on every port but the north ones, which take 10 fF), BUFx16f_ASAP7_75t_L and
BUFx2_ASAP7_75t_L on the data inputs alone and on clk alone, and four times the loads on the
outputs alone. It then times a top that reads the uncorrected model at the same points, and each
table takes the flat figure less the top's figure at the transitions and loads of those points, plus
a guard of 1.0 ps towards pessimism, which covers the tables' course between and beyond the points.
The transition tables of the outputs are the model writer's.

The shift models are written with scan_en and scan_mode free, where the shift SDC holds them high,
so that the chip's scan timing has their arcs: scan_en to the scan flops and clock gates,
scan_mode through the gates of the synchronized reset to the registers and, combinationally, to
scan_out. They also hold the
functional inputs' arcs to the flops' data pins at 200 MHz, which shift does not use. The
functional models have no scan_en, scan_mode or scan_out arcs, since the functional SDC holds scan
off.

Correlation
-----------

scripts/try_views.py times every signal port, in both modes at SS and FF, on the routed design with
its SPEF and on a top that reads the views as above, both with the mode's derates, and compares
each arc: input setup and hold, clock-to-output late and early, input-to-output late and early,
and the clock tree path late and early, each for a rise and a fall. It does so at the
characterization point and at a further point that no calibration used, BUFx12f_ASAP7_75t_L on
every input and twice every load. An arc is optimistic where the top's slack is larger than the
flat design's; the check fails on any optimistic arc, on any arc more than 10 ps pessimistic and on
a port timed on one side only. It runs among the own checks of `make signoff`, and fails on the
uncorrected write_timing_model output.

In run r10, the release run of 1.0.1, it compared 9,504 arcs and found none optimistic. The
pessimism in ps, the model's slack below the flat design's, over both modes:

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

The uncorrected write_timing_model output, in the same run, was optimistic on all 9,504 arcs: by
22 to 97 ps on the input setup arcs at SS (97 ps at scan_en in shift, which drives a large net), 31
to 56 ps on the early clock-to-output arcs at SS, and 28 to 29 ps on the late clock tree path at SS.
Its table is in the run record.

The further point was used while the correction was worked out, to choose the calibration points
and the guard, so it is not held out from it. What was not checked: loads other than once and twice
the SDC's, drivers other than those named
here, and so the tables beyond four times the loads and beyond the strong and weak drivers, where
they run on linearly; the output transition tables, which are the model writer's without variation;
a top with derates other than the block's own; and several corners in one session, which OpenSTA
reads with -corner on each read_liberty but which no scripted check runs.

Power
=====

VDD and VSS are block pins on M9, 23 straps each, 1.6 um wide at a 10.8 um pitch, over an M8 and M9
mesh. Connect them from above. In sustained active video the block takes 126.7 mW at TT, of which
95.2 mW are the banks' reads at 1.5 mW each. In a stretched blank its standard cells take 1.67 mW,
5.3% of their 31.69 mW in active video (run r08).

The grid inside the block drops 1.21% of VDD at most, static, at TT, with the supplies ideal at the
M9 pins and 1.5 mW charged to each SRAM for a read in every cycle, against the 3% limit per rail.
The drop of the chip's own grid adds to it, so budget the chip grid for the remainder of the
chip's limit. The SRAM macros have a typical view only, so the power figures and the SRAM paths at
SS and FF (timed with a wider derate on the macros) are estimates.

Scan
====

The block has 16 scan chains between scan_in[15:0] and scan_out[15:0]. ASAP7 scan flops have only an
inverted output. Chains 0 to 4 hold 726 flops and pass their data unchanged, and chains 5 to 15 hold
725 and invert it. The flow writes the order of every chain to build/flow/3_scan_chains.tsv. Each
scan_out is gated by scan_mode and stays low while scan_mode is low. In scan_mode the synchronized
reset is held off, and scan_en opens every clock gate. Hold both low in functional operation.

Start-up
========

After reset, configure the block in a vertical blank:

1. Send one table packet for each of the 3 x 289 nodes. A table packet writes both lanes of its
   channel, and the tables keep their contents through later resets.
2. Send register packets for the thresholds and gain registers, then CONTROL with OD_ENABLE set.
3. The registers take effect at the next frame start.

When the frame size changes, clear OD_ENABLE for one frame. The stream frame of the previous size
does not match the new frame, and its missing blocks are handled as an underrun.
