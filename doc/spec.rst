=======================
Mimas-ODC specification
=======================

Design
======

Mimas-ODC is the overdrive engine of a gaming-monitor controller. It sits between the scaler at its
west edge and the panel transmitter at its east edge, and serves a 3840 by 2160 panel at up to
240 Hz. The panel takes 2.16 Gpixel/s, which the block handles as two pixels per cycle at 1.08 GHz.

For each of the six subpixels of a beat, a lookup lane reads an overdrive delta from a 17 by 17 grid
indexed by the previous frame's level and the target level, in the phase plane of the row band that
holds the pixel. The lane scales the delta by the gain of that band and adds it to the target. The
previous frame comes back from DRAM as a compressed stream, and the current frame leaves for DRAM
the same way.

Both levels that index the table are block truncation coding (BTC) reconstructions. The previous
level is decoded from the stream, and the current level is encoded and decoded again on the way in,
so a still picture compares like with like. The delta is added to the exact target, and a subpixel
that the static rule finds unchanged gets no delta at all.

The block has one clock (clk) and one reset (rst_n). It is placed flat in ASAP7 with about 50,000
standard cells and 24 SRAM banks. The ports, packets and registers are specified in the interface
specification.

Data flow
---------

::

    pix_in ──> input stage ──> compressor ──┬──> output buffer ──> cur_*    (north)
     (west)        │              │         │
                   │              │ exact   │ current, reconstructed
                   │              │ target  v
                   │              └──> 6 lookup lanes ──> output stage ──> pix_out (east)
                   │                    ^   ^
                   │  table writes      │   └── decompressor <── prefetch buffer <── prev_*  (north)
                   └────────────────────┤        (previous, reconstructed)
                      line, band        └── band unit (plane and gain of 16 row bands)

The input stage registers the pins and, one cycle later, presents each beat on the beat bus with its
kind (a pixel beat, the first or second half of a table write, or none), its marks and the active
register values. The compressor gathers the four beats of each block, encodes the block, queues it
for the current-frame stream and decodes it again for the lanes, while the exact target is delayed
to match. The decompressor takes the block of the previous frame at the same position from its
prefetch buffer and decodes it. The band unit gives each row its phase plane and gain. All of these
reach the lanes COMP_LATENCY (10) cycles after the beat bus. The lanes add LANE_LATENCY (12) cycles,
and the output stage registers the result at the east edge.

All units except the band unit are fixed-latency pipelines. An output beat leaves a constant number
of cycles after its input beat, with valid and the marks delayed alike. The pixel latency from pin
to pin is 25 cycles. Nothing applies backpressure to the pixel path. The current frame
that is stored is the target (the input pixels), since that is the level the panel is driven toward.

Units
-----

The planned cell counts were estimates. PREFETCH_BLOCKS (4 to 16 accepted, 8 planned) is the
parameter that moves size most. The first synthesis of the whole design counted 83,734 cells at 8,
so the depth is set to 4, the accepted value nearest 50,000. The unit counts in the table come from
each unit synthesized alone at SS in LVT (the lane with the flow's delay-mapping script), and the
total from the flow's synthesis of the whole design at depth 4 (run r03).

.. list-table::
   :header-rows: 1
   :widths: 14 14 48 12 12

   * - Unit
     - Module
     - Function
     - Planned cells
     - Synthesized cells
   * - Input stage
     - odc_input
     - Registers the input beat, separates pixels from configuration beats, parses packets, holds
       the configuration registers, drives the table-write slots, counts lines and gives each row
       its index
     - 2,000
     - 1,386
   * - Band unit
     - odc_band
     - Measures the refresh interval, active time and line count, and computes 16 bands with one
       sequential controller into a double-buffered band table
     - 2,500
     - 5,526
   * - Decompressor
     - odc_decomp
     - AXI4-Stream sink, 64-to-80-bit gearbox, prefetch buffer, BTC decode of two previous pixels
       per cycle in step with the beat bus
     - 5,000
     - 4,039
   * - Compressor
     - odc_comp
     - Gathers blocks of 8 pixels, BTC encode, decode of the current reconstruction, output buffer,
       80-to-64-bit gearbox, AXI4-Stream source
     - 7,000
     - 5,414
   * - Lookup lane (six)
     - odc_lane
     - Bank addresses, bilinear interpolation, gain, add and clamp. Contains its crossbar
       (odc_xbar), its four banks (odc_bank) and its clock gate
     - 5,000 each
     - 8,013
   * - Output stage
     - odc_output
     - Delays the marks and registers the output beat at the east edge
     - 500
     - 338
   * - Wrappers
     - odc_clock_gate, odc_reset_sync
     - Integrated clock gate with test enable (ICGx1_ASAP7_75t_L), two-flop reset synchronizer
     -
     -
   * - Total
     - mimas_odc
     -
     - about 50,000
     - 78,841

The bank wrapper odc_bank holds one fakeram7_128x64 macro and the 16-bit register that selects the
phase plane from its read word. The kit ships only an empty module for the macro, and the project
keeps a simulation model of it (model/fakeram7_128x64.sv). At a rising clk edge with ce_in high, the
model writes wd_in to addr_in when we_in is high, and otherwise loads rd_out from addr_in. rd_out
keeps its value on a write and when ce_in is low, and it changes only after the edge that samples
the address.

Formats
=======

Pixel beat and configuration packets
------------------------------------

A beat carries two 30-bit pixels, each {R[29:20], G[19:10], B[9:0]}, with pixel 0 (the earlier) in
data[29:0]. A beat with valid high and frame low is a configuration beat. The marks, their timing
rules, the packet formats and the register map are given in the interface specification, sections
Pixel input and output, Configuration packets and Registers.

Pixel k of a block (k = 0 to 7, 0 earliest) is pixel k & 1 of beat k >> 1 of the block. A block
begins at beat 4n of a line, counting the first beat of the line as beat 0.

BTC block
---------

A block is 8 consecutive pixels of one line. For each channel the compressor takes the minimum mn
and the maximum mx of the 8 exact values, and sets bitmap bit k when 2 * v\ :sub:`k` >= mn + mx. G
keeps both levels at 10 bits (lo = mn, hi = mx). R and B keep 9 bits (lo9 = mn >> 1, hi9 = mx >> 1).
The block therefore holds 26 + 28 + 26 = 80 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Channel
     - Bitmap
     - Low level
     - High level
   * - R
     - [7:0]
     - lo9 [16:8]
     - hi9 [25:17]
   * - G
     - [33:26]
     - lo [43:34]
     - hi [53:44]
   * - B
     - [61:54]
     - lo9 [70:62]
     - hi9 [79:71]

Bitmap bit k of each field belongs to pixel k of the block.

The reconstruction of pixel k is hi where its bit is 1 and lo where it is 0. For R and B the 9-bit
level x (hi9 or lo9) is widened to 10 bits as {x, x[8]}, which maps 0 to 0 and 511 to 1023.

The half-range of a previous pixel is the set of exact levels that would have given its bitmap bit
against the same block levels. The static rule uses it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - Bit 1
     - Bit 0
   * - G
     - (lo + hi + 1) >> 1 to hi
     - lo to ((lo + hi + 1) >> 1) - 1
   * - R, B
     - lo9 + hi9 to 2 * hi9 + 1
     - 2 * lo9 to lo9 + hi9

The R and B ranges are widened by the truncated bit. The exact minimum lies in 2 * lo9 to
2 * lo9 + 1 and the exact maximum in 2 * hi9 to 2 * hi9 + 1. The threshold (mn + mx) / 2 therefore
lies between lo9 + hi9 and lo9 + hi9 + 1, and any exact level that could have produced the stored
bit falls in the range above.

Stream packing
--------------

The blocks of a frame form one stream in frame order. Block n occupies stream bits [80n+79:80n], and
beat m of the stream frame carries stream bits [64m+63:64m]. The last beat is padded with zeros. A
frame of B blocks takes ceil(80 * B / 64) beats, and four blocks fill five beats. A frame without
blocks is sent as a one-beat frame with data zero. The first beat carries tuser and the last beat
tlast, and a one-beat frame carries both.

Because block offsets within a beat repeat as 0, 16, 32 and 48 bits, each block spans two beats
(64 + 16, 48 + 32, 32 + 48 or 16 + 64 bits). The gearboxes use this.

Lookup lane
===========

Lane (p, c) serves pixel p (0 or 1) and channel c (0 R, 1 G, 2 B). Its inputs are the previous
reconstruction P, the current reconstruction C, the exact target T, the half-range LO to HI of the
previous pixel, the plane (2 bits) and gain (8 bits), and od, which allows overdrive for the beat.
od is high for a pixel beat of a started frame when the active OD_ENABLE is set and the decompressor
has the previous block for it.

Grid and banks
--------------

A level has 10 bits. The grid index is level[9:6] and the fraction level[5:0]. The corners of a cell
are then nodes i and i + 1 of 17 along the previous level (i = P[9:6], fp = P[5:0]) and nodes j and
j + 1 along the current level (j = C[9:6], fc = C[5:0]). Node a lies at level 64 * a, and level 1023
interpolates between nodes 15 and 16 with a weight of 63/64.

Node (a, b), with a along the previous level and b along the current level, is stored in the bank of
parity (a & 1, b & 1) at word (a >> 1) * 9 + (b >> 1). The four corners of a cell have four
different parities, and each bank of the lane is read once per pixel. The parities hold 81, 72, 72
and 64 of the 289 nodes, in words 0 to 80 of 128. A word holds the entries of phase planes 0 to 3 at
bits [15:0], [31:16], [47:32] and [63:48].

The crossbar sends bank (pa, pb) the corner whose parities match it. That is node a = i when
i & 1 = pa and a = i + 1 otherwise, and likewise b from j and pb. On the way back it returns the
four entries to corner order, E00 = E(i, j), E10 = E(i + 1, j), E01 = E(i, j + 1) and
E11 = E(i + 1, j + 1).

The two lanes of a channel hold replicas of the table of that channel. The 24 banks thus hold two
copies of three tables.

Pipeline
--------

Each row names the register that loads at that clock edge, counted from the level registers of the
lane. LANE_LATENCY is the 12 registers from edge 0 to edge 11.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Stage
     - Registers loaded
   * - 0
     - Levels
     - P, C, T, LO, HI, plane, gain, od and the beat kind, at the lane input
   * - 1
     - Address
     - The four word addresses, routed by parity, and the plane, into address registers placed at
       the banks
   * - 2
     - Macro
     - The bank samples its address. The word follows 218 ps after this edge in the typical-only
       view, 240 ps with the 10% SRAM derate
   * - 3
     - Plane
     - The entry of the plane of the row, selected from the word into a 16-bit register at the bank
   * - 4
     - Corners
     - The four entries, returned by the crossbar to corner order, into the corner registers
   * - 5, 6
     - Horizontal
     - h0 and h1, in two stages
   * - 7, 8
     - Vertical
     - v, in two stages
   * - 9, 10
     - Gain
     - The product of v and the gain, and the rounded delta, in two stages
   * - 11
     - Output
     - The output level

The lookup latency, from the level registers to the corner registers, is therefore 4 cycles against
the limit of 5. The spare cycle is not used, and placement, not an added stage, must bring the
farthest bank within the 4 cycles. Because a difference, a 17 by 6 bit product and a sum do not fit
one cycle at SS in LVT, each interpolation and the gain product take two stages. This moves only the
pixel latency.

Selecting the phase plane at the bank cuts the read data that crosses the crossbar from 1,536 bits
per cycle (24 words of 64 bits) to 384 bits (24 entries of 16 bits).

Table writes
------------

A table packet reaches the lanes as two beat slots, one per payload beat. The first slot (kind
TW_LO) carries the entries of planes 0 and 1 with the channel and the node (i, j), and the lanes of
that channel hold them. In the second slot (kind TW_HI), which carries planes 2 and 3, each of those
two lanes writes the 64-bit word to the bank of parity (i & 1, j & 1) at word
(i >> 1) * 9 + (j >> 1). The address register is loaded at edge 1 as for a read, and the macro
writes at edge 2.

Because a write travels in a beat slot that carries no pixel, it cannot share a cycle with a read,
and it stays in order with the pixels around it. A write right behind the last pixel of a frame
follows that pixel's reads, and a pixel after the write reads the new node.

Arithmetic
==========

Entries are signed 16-bit deltas in units of 1/16 output level at unit gain. The gain is unsigned
Q1.7, with 128 for 1.0 and 255 for 1.99. All intermediate values below are exact, and only the final
delta is rounded.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Value
     - Definition
     - Width
   * - P, C, T
     - Previous and current reconstruction, exact target
     - 10 bits unsigned
   * - fp, fc
     - P[5:0], C[5:0]
     - 6 bits unsigned
   * - E00 to E11
     - Corner entries
     - 16 bits signed
   * - h0
     - E00 * 64 + (E10 - E00) * fp
     - 23 bits signed
   * - h1
     - E01 * 64 + (E11 - E01) * fp
     - 23 bits signed
   * - v
     - h0 * 64 + (h1 - h0) * fc, the bilinear value times 4096
     - 29 bits signed
   * - product
     - v * gain + 2\ :sup:`22`
     - 36 bits signed
   * - delta
     - product >>> 23 (arithmetic shift)
     - 13 bits signed
   * - out
     - clamp(T + delta, 0, 1023) when od is high and the subpixel is not static, T otherwise
     - 10 bits unsigned

The shift of 23 is 12 bits for the two interpolation weights of 64, 7 bits for the Q1.7 gain and
4 bits for the 1/16 entry unit. Adding 2\ :sup:`22` before the arithmetic shift rounds half up
(toward positive infinity). Because h0 and h1 are weighted sums of entries with weights that add to
64, v is within -2\ :sup:`27` to 2\ :sup:`27`. The product therefore stays within 36 bits and the
delta within -4080 to +4080 levels. T + delta needs 14 bits signed before the clamp.

Static rule
-----------

A subpixel is static when P equals C, or when the exact target T lies in the half-range LO to HI of
the previous pixel (bounds included). A static subpixel leaves with out = T.

The first test removes the permanent delta that bilinear interpolation gives a still picture between
nodes, where the rise and fall entries of the table differ. The second keeps an unchanged pixel from
taking a full-swing delta when a neighbour in its block moves slightly and its bitmap bit flips. For
example, a G pixel at 505 in a block of 200 and 800 decodes as 800, and when a neighbour moves from
200 to 215 it decodes as 215, yet 505 lies in the half-range 500 to 800 of the previous block, and
the pixel gets no delta.

Band unit
=========

The band unit is the one sequential controller. Each frame it measures the refresh interval and
recomputes the phase plane and gain of 16 row bands.

Measurement
-----------

Three counters run on the free clock from each frame start to the next.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Counter
     - Counts
     - Width
   * - Interval I
     - Cycles from the frame start (included) to the next
     - 25 bits, saturating
   * - Active A
     - Cycles with pix_in_frame high since the frame start
     - 25 bits, saturating
   * - Lines N
     - Rises of pix_in_line with pix_in_frame high since the frame start, a line that starts with
       the frame included
     - 12 bits, saturating

At a frame start the three values of the frame just ended are captured, but only when the frame
start before it also followed reset. The first frame start after reset therefore captures nothing.
A frame without lines gives N = 0, and the table computed from it puts every row in band 15.

Computation
-----------

For each band b from 0 to 15, with the captured I, A and N and the register values that became
active at the same frame start, the band unit computes:

- first[b] = (N * b) >> 4, the first row of band b
- S[b] = I - ((A * (2b + 1)) >> 5), 26 bits signed, the settle time from the scan of the middle row
  of band b to the end of the interval
- plane[b] = (S > TH0) + (S > TH1) + (S > TH2), with S compared as signed and the thresholds as
  unsigned
- gain[b] = clamp(GAIN_BASE + ((GAIN_SLOPE * S) >>> GAIN_SHIFT), 0, 255), with the 42-bit signed
  product shifted arithmetically

A * (2b + 1) needs 30 bits and its shifted value fits 25. S therefore lies strictly within
-2\ :sup:`25` to 2\ :sup:`25` and fits 26 bits signed. A 16-bit signed slope times S needs 42 bits
signed. The largest S is 2\ :sup:`25` - 1, which equals the reset thresholds, and no band leaves
plane 0 until you lower them.

One shift-add datapath is stepped band after band into a shadow table. The computation takes
260 cycles, so it is published at the next frame start when the frame interval is at least 260
cycles. At the next frame start a finished shadow table becomes active. An unfinished one is
abandoned, the active table stays, and the computation restarts from the new capture.

A row uses band(r), the largest b with first[b] <= r, where r counts the lines of the frame from 0.
Until the first table is published after reset, all rows use plane 0 and the active GAIN_BASE. The
first table comes from the interval between the first and second frame starts after reset and serves
the third frame.

A shift of 24 suits a panel. Between 240 Hz (4.5 million cycles per frame) and 48 Hz (22.5 million)
at the same active time, S changes by about 18 million cycles, and one step of GAIN_SLOPE moves the
gain of a band by 18,000,000 / 2\ :sup:`24`, about 1.07 levels. A shift of 16 would move it 275
levels per step. Smaller shifts serve the short frames of a testbench.

Streams, pairing and errors
===========================

Decompressor
------------

Stream frames on prev_* are paired with started pixel frames by count, in order.

- Until the decompressor sees the first frame start after reset, 2 cycles after the first cycle
  with pix_in_frame high, prev beats are accepted and discarded, and a stream frame begun by then
  is discarded whole.
- A beat with tuser begins a new stream frame and ends any old one. A stream frame ends at its
  tlast. Beats outside a stream frame are discarded.
- Each started pixel frame after the first since reset expects one stream frame. At its frame start
  it is paired with the oldest stream frame that has begun (its tuser accepted) and is not yet
  paired. When there is none, the pixel frame passes without overdrive and owes a drop. The next
  stream frame to begin is then discarded whole. Owed drops accumulate.
- A tuser accepted at the pins no later than 2 cycles after the first cycle with pix_in_frame high
  is in time, since the decompressor sees the frame start on the beat bus then and counts a tuser
  of the same cycle first. One accepted later is late.
- The blocks of a paired stream frame are used in order, one per 4 pixel beats. If a block is not in
  the prefetch buffer when the first beat of its position needs it, that block and the rest of the
  frame pass without overdrive (underrun), and the rest of that stream frame up to its tlast is
  discarded. A block whose completing prev beat is transferred no later than 8 cycles after the
  first pixel beat of its position is at pix_in is in time, and a later one underruns. An early
  tlast, one whose beat does not complete the last block of the frame, is therefore an underrun.
- When a pixel frame ends, the blocks and beats of its stream frame that were not used are
  discarded.

The prefetch buffer holds PREFETCH_BLOCKS + 1 (5) blocks. prev_tready is a register, high when the
buffer has room for all beats that may already be in flight.

Compressor
----------

Only blocks of started frames are sent, with cur_tuser on the first beat of a frame and cur_tlast on
its last. The output buffer holds ceil(80 * (PREFETCH_BLOCKS + 2) / 64) beats of 64 bits (8),
which is PREFETCH_BLOCKS + 2 blocks of one frame. Each frame's last beat takes a whole beat, and the
cur_* port registers hold one beat more.

- If a block completes when the output buffer has no room, that block and the rest of the frame are
  dropped (overflow), and the frame ends with tlast on the last block that was stored.
- A frame none of whose blocks was stored is sent later, in order, as a one-beat frame with data
  zero and tuser and tlast both high. The decompressor meets it as an early tlast, which is an
  underrun, so the pairing count stays aligned.
- A one-beat frame takes one beat of the output buffer, and a block that completes while a lost
  frame still waits for room is dropped as in an overflow.

The pixel frame paired with an overflowed stream frame has overdrive up to the last stored block and
underruns after it.

Reset
=====

rst_n is asynchronous at the pin. odc_reset_sync samples it in two plain flip-flops (q1, then q2).
A third register (q3) loads ~q2 at every edge and drives the synchronous, active-high reset
rst = q3 & ~scan_mode. No register in the block has an asynchronous reset, since the ASAP7 scan
flops have none. Registers that need a reset use rst, and all clock gates are forced open while rst
is high, which resets idle units too. The port registers of pix_out_valid, cur_tvalid and
prev_tready also clear on rst_next = ~q2 & ~scan_mode, the value that rst takes at the next edge,
so that no port offers or accepts a transfer in the first cycle of reset. q3 is there so that
rst_next can come from the last synchronizer stage, because q1 must feed nothing but q2.

Count the first cycle in which rst_n is low as cycle 0. rst is high from cycle 3, and a beat
presented at pix_in in cycle k is taken exactly when rst_n was high in cycle k - 2. After a reset,
the first beat taken is the one in the second cycle after the first cycle with rst_n high.

The minimum length of rst_n is 16 cycles. Inside the block a reset needs at most 5 cycles, which are
two cycles in the synchronizer, one in q3, one cycle for a clock gate whose latch had closed to take
the forced enable, and one edge at which all pipeline registers load their reset values. The other
11 cycles are margin for the DMA channel, which is reset by the same rst_n together with the block
and must drop its stored frames and stop any replay.

A reset clears the following:

- the pending and active registers, to the values of the register map, with overdrive off
- the band table, to plane 0 and GAIN_BASE for all rows, and the measurement
- the pipelines, the prefetch and output buffers, the gearboxes, and the pairing count with its owed
  drops
- the packet parser, which then accepts a header only after a cycle without a configuration beat
- the frame-start detector, which then needs a low sample of pix_in_frame before a rise counts

The table contents in the 24 banks survive reset. After a reset you need not upload the tables
again. Until a frame start follows reset, pixel beats pass unchanged, no blocks are sent and nothing
is measured. The first started frame after reset passes without overdrive because it has no stream
frame.

The block has a single clock domain, and a reset always resets the whole block. In scan_mode the
synchronized reset is held off.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Mode
     - Period of clk
     - Held inputs
     - Corners
   * - func (main)
     - 0.9259 ns (1.08 GHz)
     - scan_en = 0, scan_mode = 0
     - Setup at SS (0.63 V, 100 C), hold at SS and FF
   * - shift
     - 5.0 ns (200 MHz)
     - scan_en = 1, scan_mode = 1
     - The same

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. On-chip variation is 5% on
standard cells and 10% on the SRAM macros, whose Liberty view is typical only. Figures that rest on
that view are estimates.

Clock gates
-----------

odc_clock_gate wraps ICGx1_ASAP7_75t_L, with scan_en on its test enable. The gates stop the
following when they are idle:

- each lane's registers and its four banks, one gate per lane
- the decompressor
- the compressor
- the band unit's controller, datapath and tables

The input stage, the output stage, the measurement counters of the band unit and the reset
synchronizer stay on the free clock. A gate may close only when the outputs of its unit already hold
their idle value (beat kind none, valid low), and it must open in time for any input that changes
the state of the unit. In a stretched VRR blank with pixels stopped, only the free-clock logic and
the clock tree to the gates still switch. The target is idle standard-cell power within 15% of
sustained active power, and the planned gates give an estimate near 8%.

The clock gate testbench (section Verification) holds the gates to these rules at every edge of clk.
Inside a frame only the lanes and the decompressor close, in line blanks longer than their
pipelines. The compressor and the band unit stay clocked over a whole started frame.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gates
     - Rule
   * - All nine
     - Open at every edge while the synchronized reset is high. Closed at every edge of the
       stretched VRR blank of the workload run, from 256 cycles after the last frame ends to 32
       cycles before the next one starts, which is the idle window of the power figure.
   * - Each lane
     - Closed once more than 32 cycles have passed since the last pixel or configuration beat at
       pix_in and the last cycle with rst_n low. That is longer than the 2 + COMP_LATENCY +
       LANE_LATENCY cycles that a beat spends in the input stage, the compressor and the lane.
   * - Decompressor
     - Closed once more than 24 cycles have passed since the last pixel beat, change of
       pix_in_frame or cycle with rst_n low, while prev_tready is low in that cycle and the next and
       no prev beat was transferred in the two cycles before.

Scan
----

The 11,605 flops form 16 scan chains from scan_in[15:0] to scan_out[15:0], stitched by location
after placement. The die is cut into 16 strips of equal flop count, west to east in port order, and
each chain runs through its strip in the order of shortest wire. Chains 0 to 4 hold 726 flops and
chains 5 to 15 hold 725. Once the tree is built, each chain is stitched again with the same flops.
Its flops are grouped by clock leaf, the leaves of one gate follow each other, and the gates follow
from the latest to the earliest, so that every hop between gates goes to an earlier clock and needs
no hold buffer for the skew. The chain starts on the leaf nearest the mean arrival, since its first
flop is the register of its scan_in port. scan_out is tied low in the RTL. After stitching, each chain's last flop
reaches its scan_out port through an AND gate with scan_mode, so that the port stays low in
functional operation as the RTL has it. In
scan_mode the synchronized reset is held off, and scan_en opens all clock gates, so no lockup latch
is needed on this single rising-edge clock. ASAP7 scan flops have only a QN output, so a chain of
odd length inverts its data and one of even length does not. The reset synchronizer's flops lie
inside chain 6, beside the rst_n pin, and none of them is the last flop of its chain.

Port timing
-----------

Each port is registered at its edge, and budgets count from the mean clock arrival at the registers.
The period is 925.9 ps, or 897.9 ps after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Left inside the block
   * - pix_in_*
     - 370 ps input
     - 527.9 ps to the port register
   * - pix_out_*
     - 420 ps output
     - 477.9 ps from the port register
   * - prev_*, cur_*
     - 465 ps
     - 432.9 ps
   * - rst_n, scan_en, scan_mode, scan_in, scan_out, and all ports in shift
     - 20% of the period
     - 185 ps in func, 1,000 ps in shift

cur_tready is the one input without a port register. It drives the load enable of the 67 cur_*
output registers and the read of the output buffer directly, because a registered ready would take
one beat twice on a rising ready and skip one on a falling ready. Its path has about 430 ps
(925.9 - 465 - 28 ps). The cur_* registers and the read side of the buffer are therefore placed at
the north edge next to the pins.

Floorplan
=========

The outline is a 1.5:1 rectangle with its long side east-west, at 50% utilization, where utilization
is standard-cell and macro area over core area. Each macro has a 2 um halo.

::

                        north: prev_*, cur_*
      +--------------------------------------------------------+
      |  compressor, output buffer  |  decompressor, prefetch  |
      |                                                        |
    w |  [R p0]           [G p0]           [B p0]              | e
    e |  [R p1]           [G p1]           [B p1]              | a
    s |  input stage, band unit         (clock trunk)  output  | s
    t |                                                        | t
      +--------------------------------------------------------+
                    south: clk, rst_n, scan

Sizes
-----

At 16.72 by 21.6 um each, the 24 banks take 8,668 um\ :sup:`2`. The first estimate of the core, 233
by 155 um (36,115 um\ :sup:`2`, 1.50:1) leaves, at 50% utilization, 9,390 um\ :sup:`2` for standard
cells after scan, the clock tree and repair have added their 8 to 24%. A core sized from the netlist
area alone would reach 53 to 59% once those are in. The outline is therefore set at RTL freeze from
the routed area of the first full pass. That core is 249.858 by 165.780 um in the trial placement (run r03).

Lane clusters
-------------

Each lane is a cluster of its four banks in two pairs, with the lane logic in a channel between the
pairs. In each pair the two banks are stacked north and south, 4 um apart (two halos). All 138 pins
of a bank lie on one long edge, on M4, and the control pins (clk, ce_in, we_in, addr_in) are at the
north end of that edge. The west pair is mirrored (MY) and the east pair unmirrored (R0), and all
bank pins face the channel.

The channel is about 22 um wide between the bank edges. The farthest pin, at the north end of an
upper bank, is then 11 + 2 + 21.4 = 34.4 um (Manhattan) from the lane's centre, inside the 35 um set
for the bank pins. The 2 um halos leave 18 um of rows in the channel, and lane logic that does not
fit there at 70% density is placed in the rows north and south of the pairs. The lane channels'
placement density is 50 to 58% in run r02.

The two lanes of a channel share one column, pixel 0 north of pixel 1, and a table write reaches
both replicas in one place. Columns run R, G and B from west to east, with standard-cell streets
between them. The compressor sits in the north-west, on the same side as the input stage, since it
is in the pixel path, and the decompressor in the north centre near its stream pins.

Pins
----

The pixel input is on the west edge, where the scaler abuts, and the pixel output on the east edge
toward the panel transmitter. Both streams are on the north edge. Clock, reset and scan are on the
south edge. The pin order is part of the hand-off.

Each interface is spread over its own span of its edge, in pin order, so that the chip reaches it
without a funnel. Pins take turns on the edge's two layers, clear of the power straps, and
neighbours on one layer stand at least 2 um apart. Spans are measured from the south end of the
west and east edges and from the west end of the north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Layers
   * - pix_in_* (63 pins)
     - West
     - 48.0 to 118.0
     - M4, M6
   * - pix_out_* (63 pins)
     - East
     - 48.0 to 118.0
     - M4, M6
   * - cur_* (68 pins)
     - North
     - 56.0 to 129.0
     - M5, M7
   * - prev_* (68 pins)
     - North
     - 138.0 to 214.0
     - M5, M7
   * - rst_n, scan_en, scan_mode, scan_in[15:0]
     - South
     - 96.0 to 121.5
     - M5, M7
   * - clk
     - South
     - 124.14, under the trunk
     - M5
   * - scan_out[15:0]
     - South
     - 127.0 to 152.0
     - M5, M7

cur_tready keeps its place in the pin order, second in the span of cur_*. It drives the load enable of
the cur_* output registers directly, so its net reaches along the span, and its setup slack is
read at placement and at sign-off.

Clock structure
===============

The clock enters at the south edge and runs north up a central trunk. The lane clock gates sit at
the branch points of the trunk, one per lane, and the gates of the compressor, decompressor and band
unit sit where the trunk reaches those units. Each lane gate drives the registers and the four banks
of its lane.

A BUFx24 root beside the clock pin drives five BUFx24 branch buffers on the trunk: a west and an
east buffer side by side at each of the two lane rows, each driving the gates on its side of that
row, and one between the rows, which drives the taps of the free registers. Each branch drives its
gates and taps over an unbuffered wire. Repeaters on these nets added 79 ps to the mean arrival in
release 1.0 for no gain in slew. Below each gate a BUFx12 drives a tree of up to 30 registers a
leaf. The unit groups are balanced against the median group, and only a group or leaf that arrives
early is padded. The planned mean register arrival at SS is at most 320 ps at the clock-tree stage.

The reset synchronizer's three flops sit at the south edge beside rst_n and take their clock from a
branch of their own that leaves the root. The branch starts with delay buffers, so that the flops
reach the mean arrival of the registers within the port-register skew limit at SS and at FF. A
short branch would clock them about 230 ps ahead of the mean.

The macro's inputs need 50 ps of hold in its typical-only view. With address registers beside the
banks, meeting it at FF would take two or three hold buffers on each of the 1,752 bank inputs (73
per bank), 3,500 to 5,300 cells. The tree therefore clocks each pair of banks ahead of its own input
registers. The 50 ps of hold and 8 ps of uncertainty, plus about 4 ps of on-chip variation, less the
register's early clock-to-output into the 5 fF macro pin (about 41 ps at FF), need a lead of 21 ps
over the earliest of those registers. The tree keeps at least 26 ps at FF, the 21 ps and the 5 ps
hold repair margin, and pads a pair only where its lead stays at or above that. The read path from
the macro to the plane register gains the lead.

Power
=====

The grid has M1 and M2 rails, M5 and M6 straps over the standard cells, M7 straps (0.544 um wide,
a VDD and a VSS strap every 10.8 um over the core) that connect M6 to M8, M5 straps over the macros
to reach their M4 supply pins, and an M8 and M9 mesh with the VDD and VSS block pins on M9. Signals
use M1 to M7, on M7 between its straps.

Static IR drop stays within 3% per rail at TT, which is 21 mV of the 0.7 V supply on VDD and on VSS
alike. The power analysis charges each bank its Liberty clock energy, 1.345 pJ per clock edge or
2.9 mW at 1.08 GHz, plus 1.5 mW for a read in each cycle. That is 4.4 mW, and the grid over the lane
columns is sized for 4.5 mW per bank, 108 mW for the 24 banks.

LVT is the main threshold flavour, SLVT is kept to at most 28% of cells, and RVT may be used.

Sizes and margins
=================

Stream rate
   A block of 8 pixels is 80 bits and takes 4 beats. Each stream therefore carries 80 bits per
   4 cycles, or 20 bits per cycle of active video. That is 31.25% of a 64-bit port and 21.6 Gbit/s
   at 1.08 GHz. A full 3840 by 2160 frame is 1,036,800 blocks in 1,296,000 beats.

Stall cover
   With one block used each 4 cycles, PREFETCH_BLOCKS blocks cover a stream stall of
   4 * PREFETCH_BLOCKS cycles, which is 16 at the chosen 4 and 16 to 64 over the accepted range. A
   prev_tvalid stall of that length that starts at any block or gearbox phase in a cycle in which
   prev_tready is low (the prefetch buffer full) causes no underrun. A cur_tready stall of that
   length at any block or beat phase causes no overflow when cur_tready was high in the
   4 * PREFETCH_BLOCKS cycles before it.

Buffer capacities
   After a stall ends, the first new block still passes through the restart path (port register,
   gearbox and buffer write), and a block needs two beats at any phase. Blocks keep leaving the
   prefetch buffer while this happens, and keep arriving at the output buffer while its gearbox and
   port registers restart. Each buffer therefore holds, on top of PREFETCH_BLOCKS, the blocks that
   its restart path keeps in flight. The prefetch buffer holds PREFETCH_BLOCKS + 1 (5) blocks. The
   output buffer holds ceil(80 * (PREFETCH_BLOCKS + 2) / 64) beats of 64 bits (8), which is
   PREFETCH_BLOCKS + 2 blocks of one frame. Each frame's last beat takes a whole beat, and the
   cur_* port registers hold one beat more. The prefetch buffer refills one block late after a
   stall, and the output buffer also holds the newest block, and the beat that it shares with the
   block before it, back until the next one or the frame end shows whether it is the frame's last.

Lookup latency
   4 cycles from level registers to corner registers against the limit of 5, with one cycle for the
   address hop to the banks and one for the return through the crossbar.

cur_tready path
   About 430 ps after its 465 ps budget and the 28 ps uncertainty.

Band computation
   260 cycles, against at least 4,500,000 cycles between frame starts at 240 Hz. The 25 bits
   of the interval counter hold 33,554,431 cycles (31.1 ms, a 32.2 Hz frame) and saturates only
   below the lowest panel rate of 48 Hz (22,500,000 cycles). The 12 bits of the line counter hold
   4,095 lines against 2,160. A frame interval shorter than 260 cycles, which only a
   testbench uses, abandons the computation and keeps the active table.

Table upload
   The three tables are 3 * 289 nodes of one 3-beat packet each, 2,601 configuration beats. The
   registers take one 8-beat packet.

Reset
   5 cycles needed inside the block against the minimum of 16.

Hold repair margins
   Hold is repaired with 5 ps of margin after the tree and in the ECO on the extracted routes, and
   with 12 ps at global routing. Extraction read hold at FF up to 12 ps worse than the global
   routes' estimate (run r05), and the ECO reroutes every signal net, so a miss left for it costs a
   detailed route. In release 1.0 that margin caught 1,391 scan hops, the worst of them at -3.0 ps,
   which took 1,388 of the stage's 2,013 buffers (run r11). With the chains stitched by gate the stage adds 521
   (run r12).

Verification
============

The reference model is model/odc_model.py. model/make_cases.py runs it to write the files of each
case into tests/cases/<case>/, and the generated files are kept in the repository. The self-checking
testbench (tb/mimas_odc_tb.sv, top mimas_odc_tb) is written from this specification and the
interface specification, independently of the RTL. It has one run per case, selected with
+test=<case>, and reads only the files of its case. It writes no files and does not look inside the
design.

No port shows a clock gate, so a second top, the clock gate testbench (tb/mimas_odc_gates_tb.sv, top
mimas_odc_gates_tb), runs the testbench unchanged and binds a probe into every clock gate cell
(ICGx1_ASAP7_75t_L), in the RTL and in a flattened netlist alike. It checks the rules in section
Clock gates in the runs workload, frames and reset, the last from a second random start. The
sign-off configuration runs it as an extra bench, which counts for coverage and mutants.

The interval counter saturates only after 33,554,431 cycles, beyond any short run, so a third top,
the band unit testbench (tb/odc_band_saturate_tb.sv, top odc_band_saturate_tb), drives the band
unit alone through one interval of 33,558,527 cycles with no pixel beat and no line, with TH0 at
33,554,430 and TH1 and TH2 at 33,554,431. By section Band computation every band's settle time is
then the saturated interval, which lies above TH0 only, so the published table must give plane 1
and GAIN_BASE for every row; it checks rows 0, 1,000 and 2,159, and plane 0 and GAIN_BASE before
any table is published. `make saturate` runs it on the RTL and on a copy whose saturation compare
reads bit 12 of the counter as 1, which must fail. It takes about 30 s a run, too long for the
sign-off command's benches (all runs together under 40 s), so it is in `make ci` only and does not
count for coverage or mutants.

Files of a case
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Contents
   * - stim.hex
     - One 64-bit word per cycle, {rst_n, pix_in_valid, pix_in_frame, pix_in_line,
       pix_in_data[59:0]}. The testbench drives word k in cycle k, changing the inputs shortly after
       the rising edge, and then drives idle inputs (rst_n high, marks low).
   * - pix.hex
     - One 128-bit word per pixel beat that the block takes, in order, {frame number since the last
       reset (8 bits), overdriven output (60 bits), target (60 bits)}. Frame number 0 marks a pixel
       of a frame already running when reset ended. The overdriven output assumes that all stream
       frames arrive in time with no underrun or overflow, and equals the target in frames 0 and 1.
   * - cur.hex
     - The expected cur_* beats of each started frame, {tuser, tlast, tdata[63:0]}. A frame cut by a
       reset is not listed.
   * - meta.hex
     - Counts of stimulus cycles, pix.hex words, cur.hex words, started frames and resets.
   * - frames.hex
     - One word per started frame, {frame number since the last reset, pixel beats of the frame}.

A DMA model in the testbench stores each cur_* frame from tuser to tlast, and returns each stored
frame once on prev_*, whole and in order, as soon as its tlast has been received. It drives
prev_tvalid and cur_tready as each run asks (stalls, random ready, a late tuser, a cut tlast, an
extra tuser). While rst_n is low it empties its store and queues and stops any replay. The stimulus
comes from the model. Which frames the DMA disturbs is chosen by the testbench, which derives the
expected output of each such frame from the rules in Streams, pairing and errors.

Checks in all runs
------------------

- Each output pixel beat is compared with pix.hex, with the target expected in frames that the
  pairing rules leave without overdrive, and from the block of an underrun to the end of its frame.
- Each cur_* beat is compared with cur.hex, or in overflow runs with the overflow rules.
- The pixel latency of the first beat is measured and all later beats must match it.
- pix_out_valid, cur_tvalid and prev_tready must be low in every cycle in which the synchronized
  reset is high, from cycle 3 of a reset (counting the first cycle with rst_n low as cycle 0).
  Expected beats that were due by cycle 2 must have left, and the others are dropped.
- Each beat is taken or ignored by the rule in section Reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Rules it checks
     - DMA behaviour
   * - workload
     - All three tables and all registers written in the first blank, six 64 by 16 frames of varied
       content, a stretched VRR blank of four frame times with idle inputs, one more frame. Prints
       FIGURE pixels_per_cycle, which must be at least 2, and the start and end times of the active
       and idle windows for the power analysis.
     - prev stalls of up to 16 cycles at random points, random cur_tready with 16-cycle stalls
   * - frames
     - Frame sizes from the marks: 8x1, 8x3, 16x4, 24x5, 40x2 and 64x8, each three times, with
       line blanks of 1, 40 and 5 cycles
     - Ideal
   * - static
     - Static rule: two identical frames with gradients and odd R and B levels, the unchanged pixel
       beside a slightly changed one (200, 800, 505), equal levels between nodes with asymmetric
       tables
     - Ideal
   * - tables
     - Table writes back to back, a write right after the last pixel of a frame, a register written
       after a frame's active lines taking effect at the next frame start, a single-pixel impulse in
       one node that checks the alignment of the lane pipeline
     - Ideal
   * - config
     - A packet cut by a frame start, an unknown header whose payload looks like a table header, a
       table packet of bad length, a register packet of length 0
     - Ideal
   * - band
     - Intervals of scaled 240, 144, 60 and 48 Hz frames, zero and negative slopes, a small
       GAIN_SHIFT, thresholds that split bands across planes, the first table after reset
     - Ideal
   * - reset
     - Resets of the minimum length in mid-frame, in a blank with all gated units idle, during a
       table upload, back to back, and ending inside a frame. An access in the first cycle after
       each reset. Register values before the first reset are random.
     - Ideal, reset with the block. From the first cycle with rst_n high after each reset it
       offers a stray stream frame of 3 beats, which the block must take and drop, unless a frame
       starts within 16 cycles
   * - prev_errors
     - Underrun from a prev stall beyond the cover, a late tuser, a cut tlast, a tuser before tlast
     - As named
   * - cur_errors
     - Overflow from a cur stall beyond the cover, a stall covering a whole frame (one-beat frame),
       cur_tready toggled at random in each cycle
     - As named
   * - stalls
     - Stall cover: 16-cycle stalls starting at each of 4 block phases by 4 gearbox phases on both
       streams, with no underrun and no overflow
     - As named

Reset tests
-----------

The block has one clock and one reset, rst_n, with a minimum length of 16 cycles (section Reset).
The table names the run that covers each part of the reset requirement.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requirement
     - Run that covers it
   * - Each reset alone
     - Run reset. rst_n is the only reset, so each of its eight resets is the reset alone: at cycle
       0, in mid-frame, in a blank with all gated units idle, during a table upload, two back to
       back, one ending inside a frame, and one with overdriven beats in flight at the outputs.
   * - In mid-traffic
     - Run reset. Six resets cut a prev_* replay with beats still to come, the mid-frame reset also
       cuts a pixel frame, another cuts a table upload, and the last one cuts a cur_* frame after 6
       beats while overdriven pixel beats are in flight at the outputs.
   * - An access in the first cycle after the reset ends
     - Run reset: a register packet as the first beat taken, which the parser must ignore, a pixel
       beat of a running frame as the first beat taken, a frame start at the second beat taken, and
       the stray stream frame on prev_*, offered from the first cycle with rst_n high, taken in the
       first cycle with prev_tready high (4 cycles after rst_n rises) and then dropped.
   * - At its minimum length
     - Every reset of every run lasts exactly 16 cycles, and the testbench fails a case with a
       shorter one.
   * - Alone and together
     - There is no second reset. The DMA channel resets with the block from the same rst_n
       (interface specification, section The DMA's side), and the DMA model does so in every
       reset of every run. The clock gate testbench checks that all nine gates stay open while the
       synchronized reset is high, so that idle units are reset with the rest.
   * - From a random start state
     - Run reset on the RTL with random initial values (+verilator+rand+reset+2, seed 7), the clock
       gate testbench's run reset with seed 11, and the sign-off gatesim check, which repeats every
       run on the synthesized and the final netlist from three random starts and from all ones.
       scripts/xcheck.py starts the RTL or a netlist from unknown values in Icarus, and with
       --prefetch-blocks N it synthesizes a netlist at that depth and checks it.
   * - In each cycle of a transfer between clocks
     - Does not apply. The block has one clock, and rst_n, which odc_reset_sync samples, is its
       only asynchronous input.

The project's scripts cover what the testbench cannot. They measure the lookup latency on the final
netlist, run a four-state simulation in Icarus in which no control output is unknown after reset,
shift a pattern through each scan chain, and compute the idle power ratio from the activity of the
workload run at TT.

RTL freeze
==========

The RTL of releases 1.0 and 1.0.1 is frozen at commit 03cda05. The first full pass to GDS (runs r05
to r07) called for no change to it: what those runs found lay in the flow (net names after the clock
tree, the scan_out ports of the stitched chains, hold and slew after extraction, register names
after synthesis, the ECO's routing). From here an RTL change needs a reason from a report, a review
or a failing test. Release 1.1 adds a reset of u_decomp.buffer_tag (commit a17d655). The tags reset
to 15, one behind the reset value of read_tag, so that no prefetch entry reads as live before its
first write. Without that reset the head tag is unknown until the head entry is first written, and
only the zero count keeps it from the head logic.
