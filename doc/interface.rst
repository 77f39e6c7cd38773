===================
Mimas-ODC interface
===================

Mimas-ODC takes two pixels per cycle on its west edge and gives the overdriven pixels on its east
edge a constant number of cycles later. On its north edge it sends the current frame to DRAM as a
compressed AXI4-Stream and takes the previous frame back the same way. You configure it with packets
sent on the pixel input during vertical blanking. All ports are synchronous to the rising edge of
clk, and the block has no other clock.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 8 7 8 14 46

   * - Name
     - Dir
     - Width
     - Side
     - Budget in func
     - Meaning
   * - clk
     - in
     - 1
     - south
     -
     - Clock, 1.08 GHz in func, 200 MHz in shift
   * - rst_n
     - in
     - 1
     - south
     - 20% of period
     - Reset, asynchronous, active low
   * - scan_en
     - in
     - 1
     - south
     - 20% of period
     - Scan shift enable. Opens all clock gates
   * - scan_mode
     - in
     - 1
     - south
     - 20% of period
     - Scan test mode. Holds the synchronized reset off
   * - scan_in
     - in
     - 16
     - south
     - 20% of period
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - 20% of period
     - Scan chain outputs, low until the chains are stitched
   * - pix_in_valid
     - in
     - 1
     - west
     - 370 ps input
     - Beat valid
   * - pix_in_frame
     - in
     - 1
     - west
     - 370 ps input
     - Frame mark
   * - pix_in_line
     - in
     - 1
     - west
     - 370 ps input
     - Line mark
   * - pix_in_data
     - in
     - 60
     - west
     - 370 ps input
     - Two target pixels, or a configuration beat
   * - pix_out_valid
     - out
     - 1
     - east
     - 420 ps output
     - Beat valid, pixel beats only
   * - pix_out_frame
     - out
     - 1
     - east
     - 420 ps output
     - Frame mark
   * - pix_out_line
     - out
     - 1
     - east
     - 420 ps output
     - Line mark
   * - pix_out_data
     - out
     - 60
     - east
     - 420 ps output
     - Two overdriven pixels, zero when pix_out_valid is low
   * - prev_tvalid
     - in
     - 1
     - north
     - 465 ps
     - Previous-frame stream valid
   * - prev_tready
     - out
     - 1
     - north
     - 465 ps
     - Previous-frame stream ready, from a register
   * - prev_tdata
     - in
     - 64
     - north
     - 465 ps
     - Previous-frame stream data
   * - prev_tlast
     - in
     - 1
     - north
     - 465 ps
     - Last beat of a stream frame
   * - prev_tuser
     - in
     - 1
     - north
     - 465 ps
     - First beat of a stream frame
   * - cur_tvalid
     - out
     - 1
     - north
     - 465 ps
     - Current-frame stream valid
   * - cur_tready
     - in
     - 1
     - north
     - 465 ps
     - Current-frame stream ready, not registered
   * - cur_tdata
     - out
     - 64
     - north
     - 465 ps
     - Current-frame stream data
   * - cur_tlast
     - out
     - 1
     - north
     - 465 ps
     - Last beat of a stream frame
   * - cur_tuser
     - out
     - 1
     - north
     - 465 ps
     - First beat of a stream frame

Budgets count from the mean clock arrival at the registers. In shift all ports have 20% of the
5.0 ns period. Inputs are driven by BUFx4_ASAP7_75t_L, and outputs carry 10 fF on the north side and
5 fF elsewhere. Each input except cur_tready goes straight into a register at its edge, and each
output comes straight from a register. The parameter PREFETCH_BLOCKS (4 by default, 4 to 16) sets
the stall cover of both streams.

Pixel input and output
======================

Beat and marks
--------------

pix_in_data carries pixel 0, the earlier one, in [29:0] and pixel 1 in [59:30]. Each pixel is
{R[29:20], G[19:10], B[9:0]}, with 10-bit levels from 0 to 1023. The marks are levels.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mark
     - High
   * - pix_in_frame
     - Over the active lines of a frame
   * - pix_in_line
     - Over the beats of a line
   * - pix_in_valid
     - On each beat of a line, and on each configuration beat

A beat with valid and frame high is a pixel beat. A beat with valid high and frame low is a
configuration beat. You must keep the following rules:

- Between two lines, line is low for at least one cycle.
- Between two frames, frame is low for at least 64 cycles. Longer blanks are normal, and a stretched
  VRR blank can be as long as you need.
- Each line is a multiple of 8 pixels (4 beats) wide and holds whole blocks.
- A frame has at most 4,095 lines.

The frame size comes from the marks, so a testbench can use small frames. Because consecutive frames
are paired block by block in order, keep the frame size constant while overdrive is on. Around a
size change, clear OD_ENABLE for one frame.

Frame start
-----------

A frame start is a rise of pix_in_frame (sampled high after a low sample) when pix_in_frame has been
sampled low at least once since reset ended. A frame is started from its frame start until
pix_in_frame falls. Pixel beats outside a started frame, which are the rest of a frame that was
running when reset ended, pass unchanged, produce no cur_* blocks and are not measured or counted.

Output
------

pix_out_valid, pix_out_frame and pix_out_line are the input marks delayed by the pixel latency, with
valid cleared wherever the input frame mark was low, and configuration beats do not appear there.
pix_out_data is zero whenever pix_out_valid is low. The pixel latency is constant, and the
specification gives its value in section Data flow.

A pixel beat leaves overdriven, except that all subpixels equal their targets in the following
cases:

- the active OD_ENABLE is 0
- the frame is not started, or is the first started frame after reset
- the frame has no stream frame paired with it, or its stream frame underran at or before this block
- the subpixel is static (the specification, section Static rule)

Configuration packets
=====================

A configuration packet is a header beat followed by its payload beats on consecutive cycles. The
header carries the type in [59:56], the length (the number of payload beats) in [55:48] and an
argument in [47:0].

.. list-table::
   :header-rows: 1
   :widths: 8 13 29 10 40

   * - Type
     - Name
     - Argument
     - Length
     - Payload
   * - 1
     - PKT_REG
     - [7:0] first register address A
     - 0 to 255
     - Beat k writes data[31:0] to register A + k (8-bit address, wrapping)
   * - 2
     - PKT_TABLE
     - [17:16] channel (0 R, 1 G, 2 B), [12:8] node i, [4:0] node j
     - 2
     - Beat 0 holds plane 0 in [15:0] and plane 1 in [31:16]. Beat 1 holds plane 2 in [15:0] and
       plane 3 in [31:16]

Other bits of the argument are ignored. Bits of a payload beat above [31:0], and bits above a
register's width, are ignored too. Node i runs
along the previous level and node j along the current level, each from 0 to 16, and an entry is a
signed 16-bit delta in units of 1/16 output level at unit gain. A table packet writes its node into
both lanes of the channel (pixel 0 and pixel 1) when its second payload beat arrives. A register
packet writes nothing to unknown addresses, and one of length 0 writes nothing.

A packet is skipped whole, by its length, and writes nothing when it is a table packet with a length
other than 2, channel 3, i above 16 or j above 16, or when its type is neither 1 nor 2.

Framing
-------

- A cycle without a configuration beat (valid low, or frame high) ends any packet in progress, and
  this also holds for a packet being skipped. The payload beats that have not arrived are not taken
  and the rest of the effect of the packet is discarded. A table packet cut before its second
  payload beat writes nothing. The register payload beats that arrived before the cut stay written.
- The next configuration beat after such a cycle is a header.
- Packets can follow back to back, with a header right after the last payload beat of the previous
  packet.
- After reset, the parser accepts a header only after it has seen one cycle without a configuration
  beat. A reset that ends in the middle of an upload therefore takes nothing from it.

A frame start is a cycle without a configuration beat, and a packet must therefore fit in one blank.

Registers
=========

Each register has a pending copy, written by packets, and an active copy loaded from it at each
frame start. The lanes and the band unit use only the active copies. The band computation that
starts at a frame start uses the values that became active at that same frame start. The registers
cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 16 36

   * - Address
     - Name
     - Bits
     - Reset
     - Takes effect
   * - 0x00
     - CONTROL
     - [0] OD_ENABLE
     - 0
     - At the next frame start
   * - 0x01
     - TH0
     - [24:0] unsigned
     - 0x1FFFFFF
     - In the band computation that starts at the next frame start
   * - 0x02
     - TH1
     - [24:0] unsigned
     - 0x1FFFFFF
     - In the band computation that starts at the next frame start
   * - 0x03
     - TH2
     - [24:0] unsigned
     - 0x1FFFFFF
     - In the band computation that starts at the next frame start
   * - 0x04
     - GAIN_BASE
     - [7:0] unsigned
     - 128
     - In the band computation that starts at the next frame start, and directly at that frame start
       until the first band table after reset
   * - 0x05
     - GAIN_SLOPE
     - [15:0] signed
     - 0
     - In the band computation that starts at the next frame start
   * - 0x06
     - GAIN_SHIFT
     - [4:0] unsigned
     - 24
     - In the band computation that starts at the next frame start

OD_ENABLE set to 1 allows overdrive. TH0 to TH2 are settle-time thresholds in cycles, and the phase
plane of a band is the number of thresholds below its settle time. GAIN_BASE, GAIN_SLOPE and
GAIN_SHIFT set each band's gain, in Q1.7 (128 is 1.0), from its settle time. The specification gives
the formulas in section Band unit. The thresholds and the three gain registers reach the rows
through the band computation that starts at the frame start where they become active. A value
written in the blank before frame n thus shapes the band table of frame n + 1. Until the first band
table after reset is published, all rows use the active GAIN_BASE directly.

Streams
=======

Both streams are AXI4-Stream with 64-bit tdata, tlast and tuser, and no other side signals. A beat
is transferred at a rising edge of clk where tvalid and tready are both high. A source holds tvalid
and its beat until the beat is transferred.

A stream frame carries the BTC blocks of one pixel frame in frame order, packed into 64-bit beats as
the specification describes in sections BTC block and Stream packing. tuser is high on its first
beat and tlast on its last, a one-beat frame has both, and the last beat is padded with zeros. A
frame of B blocks has ceil(80 * B / 64) beats. A frame without blocks is sent as a one-beat frame
with data zero. Each stream averages 20 bits per cycle of active video.

Current frame (cur_*)
---------------------

The block sends one stream frame for each started pixel frame, in order. cur_tvalid, cur_tdata,
cur_tlast and cur_tuser come from registers. cur_tready is not registered. It drives the load enable
of those registers and the read of the output buffer directly. You can change it in any cycle within
its 465 ps budget.

A cur_tready stall of up to 4 * PREFETCH_BLOCKS cycles at any block or beat phase causes no
overflow when cur_tready was high in the 4 * PREFETCH_BLOCKS cycles before it. If a block completes
when the output buffer has no room, that block and the rest of the frame are dropped and the frame
ends with tlast on the last block stored. A frame that lost all its blocks is sent later, in order,
as a one-beat frame with data zero and tuser and tlast both high. A one-beat frame takes one beat
of the output buffer, and a block that completes while a lost frame still waits for room is dropped
as in an overflow.

Previous frame (prev_*)
-----------------------

prev_tready comes from a register and is high when the prefetch buffer has room for all beats that
may be in flight. A prev_tvalid stall of up to 4 * PREFETCH_BLOCKS cycles, starting at any block or
gearbox phase in a cycle in which prev_tready is low (the prefetch buffer full), causes no
underrun. The specification gives the pairing and error rules in section Streams, pairing and
errors.

The DMA's side
--------------

The DMA channel that serves the two streams must do the following:

- Store each cur_* frame from its tuser beat to its tlast beat, shortened and one-beat frames
  included.
- Return each stored frame once on prev_*, whole and in order, as the stream frame of the pixel
  frame that follows the one it was sent from.
- Transfer that frame's tuser beat no later than 2 cycles after the first cycle in which the
  pixel frame's pix_in_frame is high. A tuser transferred later is late. The DMA should keep a wide
  margin, since a tuser that arrives this close to the frame start leaves no time to prefetch.
- Transfer the beat that completes each block no later than 8 cycles after the first pixel beat of
  its position at pix_in. A later block underruns.
- Reset together with the block. When rst_n falls it drops all stored frames and any partial cur_*
  frame and stops any replay, and a frame stored before the reset is not returned.

A late stream frame leaves its pixel frame without overdrive and is dropped whole when it arrives,
and the frames after it pair correctly again.

Reset
=====

rst_n is asynchronous at the pin and active low, and it resets the whole block, which has a single
clock domain. Its minimum low time is 16 cycles, and the specification derives it in section Reset.
In scan_mode the synchronized reset is held off.

A beat presented at pix_in in cycle k is taken exactly when rst_n was high in cycle k - 2. After a
reset, the first beat taken is therefore the one in the second cycle after the first cycle with
rst_n high.

Count the first cycle in which rst_n is low as cycle 0. The synchronized reset is high from cycle 3
until three cycles after rst_n rises. Beats that are already in flight may still leave in cycles 0
to 2, and beats that have not left by then do not leave. prev beats transferred in those cycles
are discarded. From cycle 3 on, while the synchronized reset is high, pix_out_valid, cur_tvalid and
prev_tready are low and neither stream transfers a beat. Their port registers are cleared one edge
early for this, from the last synchronizer stage. pix_out_frame and pix_out_line are low from
cycle 3 until the first beat taken after the reset leaves.

After a reset:

- the registers hold their reset values, and overdrive stays off until you set OD_ENABLE and a frame
  start makes it active
- the tables keep their contents
- the parser waits for a cycle without a configuration beat before it accepts a header
- a frame start needs a low sample of pix_in_frame first
- prev beats transferred up to 2 cycles after the first cycle with pix_in_frame high of the first
  frame start, where the decompressor sees that start, are accepted and discarded, and a stream
  frame begun by then is discarded whole
- the first started frame passes without overdrive, the second uses plane 0 and the active GAIN_BASE
  in all rows, and the third uses the first band table

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or states
that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A bank read and a table write
     - Never in one cycle, because a write has a beat slot of its own. A write right behind the last
       pixel of a frame follows that pixel's reads, and a pixel after the write reads the new node.
   * - Both lanes of a channel written by one packet
     - Both replicas are written in the same cycle at the same word. A later pixel reads the new
       node in either lane.
   * - Two table packets for one node
     - The entries of the later packet stay.
   * - A table written while a frame is running
     - Cannot happen. Configuration beats exist only while frame is low, and tables are therefore
       written between frames and each node is used from the next pixel on. The tables have no
       shadow copy, so an upload spread over several blanks gives the frames between them a mix of
       old and new nodes. To avoid that, clear OD_ENABLE before the upload and set it again after.
   * - A register written while a frame is running (in the blank after its active lines)
     - Only the pending copy changes. The lanes and the band computation that started at the start
       of that frame keep the active values, and the new value takes effect at the next frame start.
   * - One register written twice before a frame start
     - The later value becomes active.
   * - A packet cut by a frame start
     - Discarded from the cut. A table packet cut before its second payload beat writes nothing, and
       register beats that arrived stay written.
   * - An unknown header, or a table packet with a bad length or field
     - Skipped whole by its length, even when a payload beat looks like a header.
   * - The output buffer without room when a block completes (overflow)
     - That block and the rest of the frame are dropped, and the frame ends with tlast on the last
       stored block. A frame with no stored block is sent later as a one-beat frame, which takes
       one beat of the output buffer. A block that completes while such a frame still waits for
       room is dropped in the same way.
   * - The prefetch buffer empty when a block is due (underrun)
     - That block and the rest of the pixel frame pass without overdrive, and the stream frame is
       discarded up to its tlast. The next tuser pairs with the next pixel frame.
   * - A tuser before the tlast of the current stream frame
     - The old stream frame ends there, as if its tlast had come early, and a new stream frame
       begins.
   * - A tlast that does not complete the last block of the frame
     - Underrun from the first block that is missing.
   * - A stream frame longer than its pixel frame needs
     - The unused blocks and beats are discarded when the pixel frame ends.
   * - A tuser transferred in the same cycle as the frame start reaches the decompressor (2 cycles
       after the first cycle with pix_in_frame high)
     - The tuser counts first, so the stream frame is in time.
   * - A late tuser (transferred 3 or more cycles after the first cycle with pix_in_frame high)
     - The pixel frame passes without overdrive and owes a drop, and the stream frame is discarded
       whole when it arrives.
   * - Reset in mid-transfer on prev_*
     - Beats in flight are discarded and prev_tready is low from cycle 3. The DMA, reset with the
       block, does not return a frame stored before the reset. prev beats up to 2 cycles after the
       first cycle with pix_in_frame high of the first frame start after reset are discarded, with
       any stream frame begun by then.
   * - Reset in mid-transfer on cur_*
     - The frame in progress ends without tlast, cur_tvalid is low from cycle 3, and the DMA drops
       the partial frame. The first cur_* beat after reset is the tuser beat of the first started
       frame.
   * - Reset in mid-packet
     - The packet is discarded and the parser ignores the rest of the upload until a cycle without a
       configuration beat. A table packet whose last payload beat is taken within the 16 cycles
       before rst_n falls, or in cycle 0 or 1 of the reset, may or may not be written, and the order
       is free. One taken earlier is written.
   * - Reset ending inside a frame
     - The rest of that frame passes unchanged, sends no blocks and is not measured. The next rise
       of pix_in_frame is the first frame start.
   * - A frame start while the band computation is unfinished
     - The computation is abandoned, the active band table stays, and a new computation starts from
       the new measurement with the values that became active at this frame start.

Counter limits
==============

The block counts three kinds of pending frames, and each count has a limit that ordinary operation
never reaches.

.. list-table::
   :header-rows: 1

   * - Count
     - Limit
     - Beyond the limit
   * - Stream frames begun on prev_* and not yet paired
     - 7
     - A further tuser is dropped without being counted
   * - Drops owed by unpaired pixel frames
     - 128
     - The count saturates
   * - Lost current frames not yet in the output buffer
     - 255
     - The count saturates, so a longer stall can break the pairing
