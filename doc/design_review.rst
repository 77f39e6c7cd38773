=======================
Mimas-ODC design review
=======================

The plan was reviewed against the customer's requirements before design work began, by working
concrete cases through it. Findings R1 to R12 come from the plan review, S1 to S5 from a second
reading of the plan, and R13 to R17 from the review of the release 1.1 changes (power and area
recovery). Each finding was fixed in the plan, and the specification carries the fix.
Bench runs are the +test runs of the testbench, and the other checks are runs of the flow or of the
project scripts. A later change to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A still block of G levels 400 to 470 decodes as 400 or 470, and six of its eight pixels got a
       delta on each frame of a still picture.
     - High
     - The table is indexed by the reconstructions of both the previous and the current pixel, and
       the delta is added to the exact target.
     - Bench run static
   * - R2
     - With cur_tready behind a port register, a rising ready took a beat twice and a falling ready
       skipped one, with the beat count intact.
     - High
     - cur_tready drives the output registers' load enable and the buffer read directly, in the
       430 ps left after its budget.
     - Bench run cur_errors
   * - R3
     - With 8 blocks buffered, a 32-cycle prev_tvalid stall at an unlucky gearbox phase refilled the
       buffer one cycle after the block was due.
     - High
     - Each buffer holds PREFETCH_BLOCKS plus the blocks that its restart path keeps in flight.
     - Bench run stalls
   * - R4
     - The lane table had no row for the macro's sampling edge, and delay lines sized from it added
       each delta to the wrong beat's target.
     - Medium
     - The pipeline is counted by register edge 0 to 11, with the macro at edge 2 and the corners at
       edge 4.
     - Bench run tables (single-pixel impulse), lookup-latency script on the final netlist
   * - R5
     - GAIN_BASE + (GAIN_SLOPE * S) >> 16 shifts the whole sum, giving gain 0 at slope 0, and a
       shift of 16 moves the gain 275 levels per slope step between 240 and 48 Hz.
     - Medium
     - The gain is clamp(GAIN_BASE + ((GAIN_SLOPE * S) >>> GAIN_SHIFT), 0, 255), with a signed
       16-bit slope and a 5-bit shift register.
     - Bench run band
   * - R6
     - After a mid-frame reset or a tuser 10 cycles late, all later stream frames paired with the
       wrong pixel frames.
     - High
     - Stream frames pair with pixel frames by count. Frames that begin before the first frame start
       after reset are dropped, a late frame is dropped whole, and a tuser before tlast starts the
       next frame.
     - Bench runs prev_errors and reset
   * - R7
     - A reset while a unit was idle found its clock gate closed, and an old band table or old
       blocks survived it.
     - Medium
     - All clock gates are forced open while the synchronized reset is asserted.
     - Bench run reset, netlist runs from random start states
   * - R8
     - A reset ending in a blank gave a partial first interval and a line count of 0, which put all
       rows of the second frame in one band.
     - Medium
     - A band table is published only from a measurement between two frame starts that both follow
       reset.
     - Bench runs reset and band
   * - R9
     - The vertical interpolation as one stage took about 1,150 ps at SS in LVT against 898 ps, and
       SLVT there would break the 28% share.
     - High
     - Each interpolation and the gain product take two stages. Only the pixel latency moves.
     - Synthesis of odc_lane alone at SS in LVT with its worst paths, SLVT share script on the
       placed design
   * - R10
     - A 217 by 145 um core sized from netlist area reaches 53 to 59% utilization once scan, the
       clock tree, repair and hold buffers are in.
     - Medium
     - The outline is set at RTL freeze from the routed area of the first full pass.
     - Utilization of the first routed run against the area the outline was sized from
   * - R11
     - The macro's 50 ps input hold needs two or three hold buffers at FF on each of 1,752 bank
       inputs, 3,500 to 5,300 cells.
     - Medium
     - The tree reaches the bank clock pins of each lane about 30 ps before the registers of the
       lane.
     - FF hold at the bank pins after clock tree synthesis, with the count of hold buffers inserted
   * - R12
     - Keeping each bank within one bank height of the lane centre leaves a 14 um channel for about
       706 um\ :sup:`2` of lane logic, near 98% density.
     - Low
     - The lane channel is about 22 um wide at no more than 70% density, with all bank pins within
       35 um of the lane centre.
     - Placement density of the lane channels in the floorplan check
   * - S1
     - A G block holds 200, 800 and six pixels at 505, so the 505s decode as 800 (midpoint 500).
       When only the 800 moves to 820 the midpoint is 510, the unchanged 505s decode as 200, and
       they get the full 800 to 200 delta.
     - High
     - No delta when the exact target lies in the half-range that the previous block's levels and
       bitmap bit imply, widened by one level for the truncated R and B levels.
     - Bench run static
   * - S2
     - A cur_tready stall over a whole frame stored none of its blocks. The DMA then returned one
       stream frame too few, each later pixel frame owed a drop, and overdrive stayed off until
       reset.
     - High
     - Such a frame is sent later as a one-beat frame with tuser and tlast. The decompressor meets
       it as an early tlast, an underrun, which keeps the pairing count aligned.
     - Bench run cur_errors
   * - S3
     - Skipping an unknown packet beat by beat let a payload beat that looks like a table header
       write a node, and a reset ending in mid-upload could take payload for a header.
     - Medium
     - Packets are skipped by length. A packet has no gaps and a gap ends it. After reset a header
       is accepted only after a cycle without a configuration beat.
     - Bench run config
   * - S4
     - A still pixel at level 96, halfway between nodes 1 and 2 on both axes, got a quarter of
       E(2, 1) + E(1, 2) on each frame, even with a zero diagonal, which is not zero when the rise
       and fall entries differ.
     - High
     - No delta when the previous and current reconstructions are equal.
     - Bench run static
   * - S5
     - After a reset in mid-frame, the rest of that frame counted as a whole frame. Its blocks were
       sent and paired with the next frame, and its partial interval was measured.
     - Medium
     - A frame start is a rise of the frame mark after it has been sampled low since reset. Until
       then pixels pass unchanged, no blocks are sent and nothing is measured.
     - Bench run reset
   * - R13
     - The reset synchronizer on a short branch of its own near the root is clocked at about 60 ps
       at SS against a register mean under 300 ps, about 233 ps outside the 46.3 ps port-register
       skew limit (170 ps at FF), and the offset lands as a hold deficit on its outputs.
     - High
     - Its three flops sit beside rst_n and take a branch from the root padded at its start, so
       that they reach the mean within the skew target at SS and at FF.
     - Sign-off port skew at SS, the flow's port-register offset at SS and FF, hold on the
       synchronizer's paths, and the clock ECO's swap count for it
   * - R14
     - Gating write_pending with write_address, write_bank and write_low on level_write_low leaves
       it at 1 after a TW_HI, so the next channel's TW_HI writes word 80 of bank 0 of the R lanes
       with G's entries, and a packet cut after its TW_LO writes the cut node.
     - High
     - A register joins a gated group only if its next value equals its present value, or nothing
       reads it before its next load, at every edge where the enable is low. write_pending and the
       banks' write-enable and chip-enable registers stay ungated.
     - scripts/gate_fault.py (make gate-fault): bench runs tables and config with write_pending
       held while level_write_low is low
   * - R15
     - The lead rule took the input register's clock-to-output as 55 ps at FF, giving a lead of
       about 10 ps and -11 ps of hold at every bank input; measured against the lane's mean, a
       register on an early leaf is short by its offset.
     - Medium
     - The lead is 21 ps plus a 5 ps repair margin over the earliest of each bank pair's own input
       registers at FF, measured against those registers.
     - FF hold at every bank input after the tree and after routing, with the hold buffers on bank
       inputs counted by scripts/hold_classes.tcl
   * - R16
     - Most of release 1.0's 4,742 hold buffers lie off the bank inputs, so a larger bank lead
       cannot bring the count under 1,200, and the area it saves does not move the outline.
     - Medium
     - Hold buffers are counted by the endpoint class that they serve and each class is fixed at
       its cause. The outline stays release 1.0's while routed utilization stays within 49 to 51%.
     - scripts/hold_classes.tcl on release 1.0 (run r11) and on release 1.1, by class
   * - R17
     - Spreading the cur_* output registers along the north edge lengthens cur_tready's load-enable
       net from about 6 to about 100 um, 40 to 50 ps at SS against a margin of about 49 ps.
     - Low
     - cur_tready's path is timed at placement before the span is fixed. Its pin keeps its place in
       the pin order rather than the span's centre (see Results so far).
     - Placed and signed-off setup of the cur_tready paths at SS

Results so far
==============

These figures come from the runs named. Findings whose run has not happened yet say so.

R9
   odc_lane synthesized alone at SS in LVT with an ideal clock. With each interpolation split as a
   product stage and a sum stage, the product stages had -476 ps of slack under a plain ABC
   mapping. With the finer split of the final RTL and the delay-mapping script,
   every stage has at least 165 ps. In the whole design the worst placed path is a lane partial
   product at +65.4 ps with no SLVT cell (run r03).

R10
   The outline is fixed at a 246.132 by 163.350 um core inside a 248.292 by 165.510 um die
   (41,094.8 um\ :sup:`2`, aspect 1.5002), sized for 50% from the routed area of r07. In run r08
   the floorplan projected 51.8% from 9,845.9 um\ :sup:`2` of synthesized cells, 846.0 of scan and
   a 15% allowance for the tree and repair (2,322.9 in all), with 8,667.6 of banks. After the ECO
   the standard cells take 11,382.1 um\ :sup:`2` (6,809 taps included, fill left out) and
   utilization is 49.9% (scripts/check_floorplan.tcl on the final database of r08).

R11
   After the clock tree of r08 the banks lead their lanes' registers by 23.3 to 33.1 ps at FF.
   Hold repair added 2,666 buffers after the tree, 2,013 at global routing (12 ps margin) and 63 in
   the ECO on the extracted routes, ports and register paths included, against 3,500 to 5,300
   foreseen for the bank inputs alone. On the final extracted routes of r08 the worst hold slack
   at a bank input at FF is +4.4 ps (flow/report_timing.tcl), and sign-off reads +3.3 ps at FF
   over the whole design.

R12
   The lane channels are 22 um between bank edges (halos included) and 47.2 um tall. In the routed
   run r08 their placement density is 44.2 to 53.9% (r07: 43.2 to 54.4%; 41.4 to 48.4% at the
   placement of r03), and the farthest bank pin lies 34.53 um from its lane centre.

R13
   At the clock-tree stage of run r12 the synchronizer's flops, beside rst_n on a branch padded with
   14 BUFx2 cells, arrive 20.2 ps after the registers' mean at SS and 17.3 ps before it at FF, and
   the port registers stay within 33.6 ps at SS and 24.5 ps at FF (limit 46.3 ps) with no swap.
   Three hold buffers serve the synchronizer's paths at the tree (17 in release 1.0). The sign-off
   figure and the clock ECO's swap count wait for release 1.1's routed run.

R14
   The register gates are not in the RTL (README, section Release 1.1). The planted fault does not
   need them: scripts/gate_fault.py holds write_pending while level_write_low is low, as a gate on
   the TW_LO fields would, and bench runs tables and config fail on it and pass on the RTL as it is.

R15
   In run r12 every bank pair leads the earliest of its own input registers by 27.0 to 39.0 ps at FF
   after the tree, and no bank input is within 5 ps of hold before repair at the tree (229 in
   release 1.0). No hold buffer serves a bank input at the tree (219 in release 1.0). Routed figures
   wait for release 1.1's routed run.

R16
   Release 1.0 has 4,742 hold buffers: 3,232 on scan hops, 592 on bank inputs, 452 between
   registers, 448 from ports and 18 on the reset synchronizer (run r11). At release 1.1's clock-tree
   stage there are 785 (45 on scan hops, none on bank inputs, 412 between registers, 325 from
   ports, 3 on the synchronizer) and 521 at global routing (run r12).

R17
   cur_tready is second in the committed pin order of the cur_* interface, so the pin order and the
   span's centre cannot both hold. The pin keeps its place in the order. At placement its paths
   have +87.0 ps of setup at SS with the cur_* span at 56 to 129 um (release 1.0: +108.9 ps; with the
   span at 32 to 105 um, +61.5 ps; with the pin moved to the centre, +130.6 ps). At global routing
   the cur_tdata registers are the worst endpoints, +1.3 ps before repair (run r12).

Mutant survivors
================

The mutant check passes. Of the mutants it draws, five survived the testbench alone. Three of them
hold a clock gate open, which no port shows, and the clock gate testbench (the specification,
section Verification) now catches them by the rules in section Clock gates. Two remain in the
sign-off draw: one is shown equivalent, and the band unit bench of the same section catches the
other outside the sign-off benches. At a release the clock gate testbench does not count, so the three
clock gate mutants stand as survivors there too: the release run of 1.0 (run r09) caught 28 of 30
mutants and 17 of 20 in control logic with the main testbench alone, against bars of 26 and 14.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Status
     - Test that catches it, or why none can
   * - u_comp.u_packer.busy: held_valid | (residue_parts != 0) | write_valid stuck at 1, which holds
       the compressor's gate open
     - Caught
     - Clock gate testbench, run workload: the compressor's gate passes edges in the stretched blank.
   * - u_comp.slots_busy: slot_busy[stage] inverted, which holds the compressor's gate open
     - Caught
     - Clock gate testbench, run workload, as above.
   * - u_decomp.beat_busy: beat_kind == KIND_PIXEL stuck at 1, which holds the decompressor's gate
       open over a whole started frame
     - Caught
     - Clock gate testbench, run frames: the decompressor's gate passes edges in a 40-cycle line
       blank while prev_tready is low.
   * - u_input.th1[5] inverted at the register output
     - Equivalent
     - The inverted output also feeds the register's hold path, so after each load the bit toggles
       in every cycle and holds its true value in the odd cycles after the load. TH1 loads only at
       the edge that registers the band unit's frame start, and the band unit compares it only in
       the last multiply step of each band b, in cycle 17 + 16b after that edge, which is always
       odd. No input moves that step to an even cycle, so no test can tell the mutant apart.
       An inverted bit that holds its value is caught by run band, whose generator checks that
       inverting any bit of TH0, TH1 or TH2 changes the output.
   * - u_band.interval_count[12] stuck at 1 in the saturation compare
     - Caught by the band unit bench; survives in the sign-off draw
     - The counter then stops at 2\ :sup:`25` - 4,097 instead of 2\ :sup:`25` - 1. Only an
       interval of at least 33,550,336 cycles (31.1 ms) between two frame starts after reset shows
       it, about 2,300 times the longest run (band, 14,388 cycles), and the gatesim check repeats
       every run on two netlists from four starts, so no run of the sign-off benches reaches it and
       the coverage check reports the same compare's else branch (rtl/odc_band.sv, line 41) as not
       taken. The band unit bench (`make saturate`, in CI) runs an interval of 33,558,527 cycles
       and fails on this mutant: the published table gives plane 0 where the saturated interval
       gives plane 1 (13 errors in 24 checks). It takes about 30 s, over the sign-off command's
       40 s for all bench runs together, so the sign-off mutants check still counts it a survivor.
