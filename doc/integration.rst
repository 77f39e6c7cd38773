=============================
Mimas-ODC integration notes
=============================

Mimas-ODC is delivered as a hardened block for the display pipeline of the controller. It sits
between the scaler, which abuts its west edge, and the panel transmitter on its east side, and its
two streams cross the fabric to a DMA channel on its north side. This guide tells you what the chip
top must provide around it. The ports, packets and registers are specified in the interface
specification, and the function in the specification.

Views
=====

The block is handed over as these views, all built by make from the repository:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - The signed-off layout, with the kit's cells and the 24 SRAM macros as instances
   * - LEF abstract
     - Placement and routing at the top, with pins on M4 and M5 and supply pins on M9
   * - Liberty, SS and FF
     - Timing at the top, one view for each corner, each written in a session of its own
   * - Netlist
     - Gate-level simulation and equivalence at the top
   * - SPEF
     - Parasitics of the block's own wires
   * - SDC
     - The functional and scan-shift constraints that the block was closed with

The routed layout, and therefore every view but the netlist of synthesis, follows from the first
routed run. Until then the repository builds the design to placement only.

Clock and reset
===============

The block has one clock, clk, at 1.08 GHz in functional mode and 200 MHz in scan shift. Its pin is
at the middle of the south edge, where the block's clock tree starts. Drive it from the chip's
display clock with the clock of the scaler and the transmitter, since the pixel ports are
synchronous to it and timed against its mean arrival at the block's registers.

rst_n is asynchronous and active low. Hold it low for at least 16 cycles of clk. Reset the DMA
channel that serves prev_* and cur_* with the same signal, since the block expects the channel to
forget every frame it stored before the reset. The first pixel frame after a reset passes without
overdrive, and overdrive starts at the second, once you have written the tables and set OD_ENABLE.

Port timing
===========

Each port is registered at its edge, except cur_tready, which drives the load enable of the cur_*
output registers directly. Budgets count from the mean clock arrival at the block's registers.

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

Power
=====

VDD and VSS are block pins on M9 over an M8 and M9 mesh. The grid inside the block is designed
for a static IR drop of at most 3% per rail at TT, with 1.5 mW charged to each SRAM for a read in
every cycle. The drop of the chip's own grid adds to it, so budget the chip grid for the remainder
of the chip's limit.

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
