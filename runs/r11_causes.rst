=====================================================
r11: causes of release 1.0's hold buffers and power
=====================================================

Before any change for release 1.1, release 1.0's databases were measured for what their hold
buffers serve, where the clock's arrival goes and which registers take the clock while they hold.
The databases are those of release 1.0.1 (commit d942c5d, the build of runs r09 and r10), read
only: 3_scan.odb, 4_cts.odb, 5_global_route.odb, 6_fill.odb with 6_fill.spef, and final.odb with
final.spef and final.v. Three scripts do the measuring, and each takes its databases from the
command line, so that the same commands measure release 1.1:

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Minutes on 4 threads
   * - scripts/hold_classes.tcl
     - Hold buffers of one stage by the endpoint class that they serve, and slack before repair
     - 4.1 (clock tree), 14 to 17 (global route, most of it pin access), 3.6 (ECO)
   * - scripts/clock_cells.tcl
     - Clock tree cells by kind, arrival by gate, the split of the mean and each bank's lead over its
       own input registers, one corner a session
     - 0.8 (4_cts.odb), 1.1 to 1.5 (final.odb with its SPEF)
   * - scripts/power_groups.py
     - Power of the workload's active window at TT by group and by register group
     - 2.6, or about 8 with the gate-level simulation built from nothing

With ``R`` set to release 1.0's flow folder:

::

    HOLD_STAGE=cts HOLD_BEFORE=$R/3_scan.odb HOLD_AFTER=$R/4_cts.odb HOLD_FINAL=$R/final.odb \
      HOLD_REPORT=build/causes/hold_cts.txt NUM_CORES=4 openroad -exit -no_init -no_splash scripts/hold_classes.tcl
    HOLD_STAGE=global_route HOLD_BEFORE=$R/4_cts.odb HOLD_AFTER=$R/5_global_route.odb HOLD_FINAL=$R/final.odb \
      HOLD_REPORT=build/causes/hold_global_route.txt NUM_CORES=4 openroad -exit -no_init -no_splash scripts/hold_classes.tcl
    HOLD_STAGE=eco HOLD_BEFORE=$R/6_fill.odb HOLD_SPEF=$R/6_fill.spef HOLD_AFTER=$R/final.odb HOLD_FINAL=$R/final.odb \
      HOLD_REPORT=build/causes/hold_eco.txt NUM_CORES=4 openroad -exit -no_init -no_splash scripts/hold_classes.tcl
    CLOCK_DATABASE=$R/4_cts.odb CLOCK_CORNER=SS CLOCK_REPORT=build/causes/clock_4_cts_SS.txt NUM_CORES=4 \
      openroad -exit -no_init -no_splash scripts/clock_cells.tcl
    CLOCK_DATABASE=$R/final.odb CLOCK_SPEF=$R/final.spef CLOCK_CORNER=SS CLOCK_REPORT=build/causes/clock_final_SS.txt \
      NUM_CORES=4 openroad -exit -no_init -no_splash scripts/clock_cells.tcl
    python3 scripts/power_groups.py --netlist $R/final.v --spef $R/final.spef --work build/causes/power

The clock cells ran at FF in the same way. Each hold buffer's output is followed through any chain
of hold buffers to the pins that it drives. Where a chain ends on a gate's input (the inverter
between a register's QN and a bank pin, an input port's buffer), the worst hold path through that
pin names the endpoint. An endpoint's class comes from its pin and the start of its worst hold
path: the reset synchronizer first (u_reset_sync's flops as start or end), then output ports, bank
pins by kind, input ports, SI pins fed from a register (scan hops) and D pins fed from a register.
A buffer that serves endpoints of several classes counts with its worst endpoint (217 buffers at
the clock tree, 150 at global routing, none in the ECO).

Hold buffers by class
=====================

Each stage's hold buffers are the cells named hold<N> that its database has and the one before
does not, and hold_eco<N> for the ECO. All 4,742 survive into final.odb.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree
     - Global route
     - ECO
     - All
     - Share
   * - Scan hops, a register's QN to the next SI
     - 1,838
     - 1,388
     - 6
     - 3,232
     - 68.2%
   * - Bank wd_in
     - 209
     - 303
     - 41
     - 553
     - 11.7%
   * - Bank addr_in, we_in, ce_in
     - 6, 2, 2
     - 20, 3, 2
     - 4, 0, 0
     - 30, 5, 4
     - 0.8%
   * - Register to register, D pins
     - 246
     - 204
     - 2
     - 452
     - 9.5%
   * - Input port to register
     - 315
     - 85
     - 0
     - 400
     - 8.4%
   * - scan_in port to a chain's first SI
     - 31
     - 7
     - 10
     - 48
     - 1.0%
   * - Register to output port
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Reset synchronizer
     - 17
     - 1
     - 0
     - 18
     - 0.4%
   * - All
     - 2,666
     - 2,013
     - 63
     - 4,742
     -

Each stage was timed again as it stood before its hold repair, with its own corners, margin and
SDC handling (func.sdc read after the parasitics with the tree built, scan_en's case analysis
lifted and a false path from scan_en):

- Clock tree: 4_cts.odb with its 2,666 hold buffers taken out by name, placement estimate with
  clock wires on M5, SS and FF, margin 5 ps. 4_cts.odb was legalized after the repair, so this
  reads 0.2 to 0.3 ps off the stage's own figures (FF -62.6 against -62.4 ps, SS -96.3 against
  -96.0 ps, 226 bank inputs under 5 ps at FF against 229).
- Global routing: 5_global_route.odb with its 2,013 hold buffers taken out, pin access and global
  routing run again, global route estimate, SS and FF, margin 12 ps. The stage's slew and setup
  repair stay in, so this is not exactly the state the stage repaired (worst FF -3.0 ps here,
  -4.0 ps in the stage's log before any repair; 2,008 endpoints under 12 ps here, 2,060 in its log).
- ECO: 6_fill.odb with 6_fill.spef read for each corner, SS, TT and FF, margin 5 ps. This is the
  ECO's own starting point, and it reads the same 40 endpoints and -5.4 ps at SS as the ECO's log.

Worst hold slack before repair in ps, and the endpoints under the stage's margin at any corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree FF, SS
     - Under 5 ps
     - Global route FF, SS
     - Under 12 ps
     - ECO FF, SS
     - Under 5 ps
   * - Scan hops
     - -46.4, -59.8
     - 1,299
     - -3.0, +9.9
     - 1,391
     - +1.7, +11.8
     - 6
   * - Bank wd_in
     - -4.6, +43.3
     - 213
     - +5.3, +59.8
     - 287
     - +1.5, +49.1
     - 26
   * - Bank addr_in, we_in, ce_in
     - -5.1 (ce_in), +42.5
     - 13
     - +8.2 (ce_in), +62.4
     - 25
     - +2.2 (addr_in), +53.9
     - 2
   * - Register to register
     - -38.1, -42.3
     - 192
     - -1.1, +22.0
     - 217
     - +3.8, +26.8
     - 2
   * - Input port to register
     - -23.6, -22.5
     - 130
     - +3.9, +31.8
     - 80
     - +10.1, +43.3
     - 0
   * - scan_in port to first SI
     - -39.2, -55.9
     - 14
     - +5.9, +15.2
     - 7
     - +1.7, -5.4
     - 4
   * - Register to output port
     - +47.8, +99.3
     - 0
     - +47.8, +99.7
     - 0
     - +50.3, +103.8
     - 0
   * - Reset synchronizer
     - -62.6, -96.3
     - 5
     - +9.5, +46.5
     - 1
     - +15.6, +49.9
     - 0

The script's own lines for the scan hops and the register paths, by where their two flops sit on
the tree, at the clock tree and at global routing:

::

    hold_classes: tree scan hop (QN to SI)        one leaf                   7758 paths,     0 under the margin,     0 buffers
    hold_classes: tree scan hop (QN to SI)        two leaves of one gate     2313 paths,   138 under the margin,   135 buffers
    hold_classes: tree scan hop (QN to SI)        two gates or taps          1512 paths,  1161 under the margin,  1703 buffers
    hold_classes: tree register to register (D)   two gates or taps           875 paths,   187 under the margin,   241 buffers

    hold_classes: tree scan hop (QN to SI)        one leaf                   7758 paths,     0 under the margin,     0 buffers
    hold_classes: tree scan hop (QN to SI)        two leaves of one gate     2313 paths,   690 under the margin,   674 buffers
    hold_classes: tree scan hop (QN to SI)        two gates or taps          1512 paths,   701 under the margin,   714 buffers
    hold_classes: tree register to register (D)   two leaves of one gate     6377 paths,    59 under the margin,    60 buffers
    hold_classes: tree register to register (D)   two gates or taps           879 paths,   158 under the margin,   144 buffers

Scan hops are the largest class by far. A hop has no logic between QN and SI, so its hold slack is
the flop's clock-to-output less the skew between the two clock pins. None of the 7,758 hops
between flops of one leaf came within a margin at any stage. The 1,512 hops (13%) whose flops hang
from different gates or taps take 2,423 of the 3,232 hop buffers, and the 2,313 hops between two
leaves of one gate take 809, mostly at global routing, where the 12 ps margin catches hops that
already meet hold (worst -3.0 ps). The chains were stitched by location before the tree existed,
so they cross gate boundaries wherever two groups' registers lie side by side (the lanes'
target_pipe registers lead the list). Ordering each chain by gate and then by leaf after the tree
is built removes the cause.

The bank inputs take 592 buffers, all of them between a register's QN and the inverter that drives
the macro pin. Before repair, no bank pin misses hold by more than 5.1 ps at the clock tree, and at
global routing none misses at all (+5.3 ps at FF), so the buffers come from the 5 and 12 ps margins
on paths within a few ps of the macro's hold. scripts/clock_cells.tcl measures each bank's lead over
the 73 registers that drive its inputs (through the inverters), at FF:

.. list-table::
   :header-rows: 1

   * - Lane
     - Lead over its own registers, clock tree (ps)
     - Earliest register, clock tree (ps)
     - Lead over its own registers, routed (ps)
     - wd_in buffers, clock tree and global route
   * - u_lane_p0_r
     - 22.8 to 26.4
     - 18.9
     - 22.4 to 27.1
     - 34, 44
   * - u_lane_p0_g
     - 27.5 to 37.3
     - 24.1
     - 24.6 to 36.2
     - 0, 34
   * - u_lane_p0_b
     - 19.5 to 20.3
     - 10.3
     - 19.5 to 21.4
     - 141, 84
   * - u_lane_p1_r
     - 23.0 to 36.4
     - 21.3
     - 20.3 to 32.9
     - 33, 6
   * - u_lane_p1_g
     - 28.8 to 33.6
     - 20.9
     - 29.1 to 31.8
     - 1, 0
   * - u_lane_p1_b
     - 24.4 to 27.1
     - 22.2
     - 22.9 to 25.0
     - 0, 135

The flow's report gives u_lane_p0_b a lead of 23.3 ps over the lane's mean, where its banks lead
their own input registers by only 19.5 to 20.3 ps and the earliest of them by 10.3 ps. Banks whose
lead over their own registers stays under about 25 ps collect the buffers, so the lead is to be
measured against those registers and held above that figure on every bank.

Register-to-register buffers serve paths between two gates' trees (241 of 246 at the clock tree),
mostly the lanes' level registers loaded from the input stage's lane_prev and lane_target
registers, and at global routing the compressor's slot_data and pix_out_data. The input ports'
buffers serve u_input.port_data and u_decomp.port_data. Their hold check sets the reference
register's early clock against the port register's late clock, each derated over the whole tree
with no common path credited, so on-chip variation alone takes about a tenth of the insertion
delay, which the input buffer's 14 to 15 ps does not cover. At FF on 4_cts.odb (the path's hold
buffers left in):

::

     24.0  212.4 ^ clkbuf_leaf_54_clock_u_comp_net/Y (BUFx12_ASAP7_75t_L)
      0.7  213.2 ^ u_comp.slot_data[5][39]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0  213.2 v input external delay
    ...
     26.1  240.7 ^ clkbuf_leaf_17_clock_u_decomp_net/Y (BUFx12_ASAP7_75t_L)
      1.3  241.9 ^ u_decomp.port_data[34]_reg/CLK (SDFHx1_ASAP7_75t_L)
      8.0  249.9   clock uncertainty
      0.0  249.9   clock reconvergence pessimism
      6.0  255.9   library hold time

A shorter tree shrinks this class in proportion. The reset synchronizer's 18 are 6 on rst_n
to sync_first's D and 12 on scan hops into and out of its flops, whose chain neighbours are lane
registers: the synchronizer hangs on the centre tap, whose registers arrive up to 450 ps at SS,
64 ps after the mean, which gives the worst hold of all before repair (-96.3 ps at SS).

Clock tree
==========

The tree's cells, from scripts/clock_cells.tcl, are the same 686 on 4_cts.odb and final.odb. The
clock ECO's six swaps show as SLVT cells in final.odb (one group balance buffer, one tap, one leaf
balance buffer, two leaf tree buffers and one leaf tree repeater).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Masters
   * - Root (clock_root)
     - 1
     - BUFx16f
   * - Trunk repeaters, on the root net
     - 2
     - BUFx6f, one of them SLVT
   * - Branch buffers (clock_south, clock_middle, clock_north)
     - 3
     - BUFx16f
   * - Row repeaters, from the branches to the gates and taps
     - 13
     - BUFx3 to BUFx6f, 11 of them SLVT
   * - Group balance buffers, ahead of a gate or tap
     - 32
     - BUFx4
   * - Gates
     - 9
     - ICGx1
   * - Gate buffers (clock_<unit>)
     - 9
     - BUFx8
   * - Taps (clock_free_west, centre, east)
     - 3
     - BUFx12
   * - Leaf balance buffers, ahead of a leaf
     - 81
     - BUFx4
   * - Leaf tree buffers (clkbuf_*)
     - 474
     - BUFx12
   * - Repeaters inside the gates' and taps' trees
     - 39
     - BUFx3 to BUFx16f, 34 of them SLVT in 4_cts.odb
   * - Bank pair buffers
     - 12
     - BUFx12
   * - Bank delay buffers
     - 8
     - BUFx4
   * - All
     - 686
     - 677 buffers and 9 gates

Mean register clock arrival by gate in ps. The clock-tree stage's figures are the flow's own report
(reports/4_cts_tree.txt); the routed ones are final.odb with final.spef, one corner a session, both
midway between early and late as the flow counts them. On 4_cts.odb after its legalization,
scripts/clock_cells.tcl reads 385.5 and 228.9 ps for all registers, 1.0 and 0.6 ps under the
report.

.. list-table::
   :header-rows: 1

   * - Gate or tap
     - Registers
     - Clock tree SS
     - Clock tree FF
     - Routed SS
     - Routed FF
   * - u_lane_p0_r, p0_g, p0_b
     - 1,212, 1,214, 1,212
     - 385.6, 385.7, 380.5
     - 231.9, 230.1, 225.0
     - 354.9, 362.4, 351.2
     - 216.2, 217.8, 210.1
   * - u_lane_p1_r, p1_g, p1_b
     - 1,212, 1,214, 1,212
     - 392.0, 389.5, 397.2
     - 233.4, 229.6, 234.8
     - 368.6, 366.0, 364.3
     - 221.5, 217.2, 217.8
   * - u_comp, u_decomp, u_band
     - 1,869, 893, 975
     - 382.0, 382.6, 387.4
     - 227.0, 225.2, 229.6
     - 357.5, 356.8, 372.8
     - 214.2, 211.8, 222.7
   * - clock_free_west, centre, east
     - 486, 43, 63
     - 380.9, 387.8, 389.2
     - 227.9, 232.1, 231.5
     - 364.8, 354.4, 367.2
     - 220.5, 217.7, 220.6
   * - All registers
     - 11,605
     - 386.5
     - 229.5
     - 361.4
     - 216.6

The routed mean at SS (361.4 ps) agrees with sign-off's 361.5 ps. The mean at SS split by the kind
of cell that each stage of the path passes (cell delay and the wire after it), over all registers
and over the lanes' 7,276:

.. list-table::
   :header-rows: 1

   * - Kind
     - Clock tree, all (ps)
     - Clock tree, lanes (ps)
     - Routed, all (ps)
     - Routed, lanes (ps)
   * - Root, with the port's driver
     - 38.2
     - 38.2
     - 37.8
     - 37.8
   * - Trunk repeaters
     - 45.5
     - 42.6
     - 39.3
     - 36.8
   * - Branch buffers
     - 27.7
     - 27.4
     - 25.3
     - 24.9
   * - Row repeaters
     - 31.4
     - 34.3
     - 27.6
     - 29.7
   * - Group balance buffers
     - 58.3
     - 48.7
     - 57.0
     - 47.6
   * - Gate, gate buffer or tap
     - 47.8
     - 50.8
     - 45.9
     - 48.3
   * - Leaf balance buffers
     - 6.0
     - 9.4
     - 5.7
     - 9.0
   * - Leaf tree buffers
     - 114.6
     - 110.3
     - 108.0
     - 103.6
   * - Repeaters inside the gates' trees
     - 16.1
     - 25.5
     - 14.8
     - 23.5
   * - Mean arrival
     - 385.5
     - 387.4
     - 361.4
     - 361.2

The path to the lane register nearest the lanes' mean at the clock-tree stage:

::

    clock_cells: path   clock_root                               root                 BUFx16f_ASAP7_75t_L      11.1 to   38.2 ps,  27.1 ps
    clock_cells: path   wire2919                                 trunk repeater       BUFx6f_ASAP7_75t_L       38.2 to   66.3 ps,  28.0 ps
    clock_cells: path   clock_south                              branch buffer        BUFx16f_ASAP7_75t_L      66.3 to   92.8 ps,  26.5 ps
    clock_cells: path   clock_delay2967                          group balance buffer BUFx4_ASAP7_75t_L        92.8 to  117.9 ps,  25.2 ps
    clock_cells: path   clock_delay2981                          group balance buffer BUFx4_ASAP7_75t_L       117.9 to  142.3 ps,  24.4 ps
    clock_cells: path   clock_delay2982                          group balance buffer BUFx4_ASAP7_75t_L       142.3 to  166.7 ps,  24.4 ps
    clock_cells: path   clock_delay2983                          group balance buffer BUFx4_ASAP7_75t_L       166.7 to  193.5 ps,  26.8 ps
    clock_cells: path   u_lane_p1_g.u_clock_gate.u_icg           gate                 ICGx1_ASAP7_75t_L       193.5 to  211.5 ps,  18.0 ps
    clock_cells: path   clock_u_lane_p1_g                        gate buffer          BUFx8_ASAP7_75t_L       211.5 to  247.7 ps,  36.2 ps
    clock_cells: path   clkbuf_0_clock_u_lane_p1_g_net           leaf tree buffer     BUFx12_ASAP7_75t_L      247.7 to  286.8 ps,  39.1 ps
    clock_cells: path   clkbuf_2_3_0_clock_u_lane_p1_g_net       leaf tree buffer     BUFx12_ASAP7_75t_L      286.8 to  324.4 ps,  37.6 ps
    clock_cells: path   clock_delay3038                          leaf balance buffer  BUFx4_ASAP7_75t_L       324.4 to  354.4 ps,  29.9 ps
    clock_cells: path   clkbuf_leaf_4_clock_u_lane_p1_g_net      leaf tree buffer     BUFx12_ASAP7_75t_L      354.4 to  387.4 ps,  35.0 ps

At the clock-tree stage the trunk and row repeaters take 76.9 ps of the mean at SS and the balance
buffers 64.3 ps (58.3 ahead of the gates and taps, 6.0 ahead of leaves). Run r08 gave 78.8 and
71.5 ps from r07's routed database, and those figures should not be quoted for release 1.0. The
repeaters inside the gates' trees add another 16.1 ps. Keeping the root and row nets out of
repeater insertion saves up to the 76.9 ps, and balancing only a group that is late saves most of
the 58.3 ps, since the group balance buffers pad every group up to the slowest lane's gate input.
The leaf tree itself (three BUFx12 levels under each gate buffer, 114.6 ps) is left as it is.

Power in the active window
==========================

scripts/power_groups.py builds the gate-level simulation of final.v with the idle power check's own
functions, runs the workload, dumps its active window (3,120.6 to 6,201.4 ns, 3,327 cycles) and
reads it in OpenSTA at TT with final.spef: all 283,357 pins take their activity from the
simulation, and no driver lacks parasitics. It then reads every instance's power and each
register's output activity. A register holds through the window if none of its outputs toggles.

::

    power_groups: standard cells 31.701 mW at TT, macros 59.127 mW
    power_groups: group                      cells       mW   share
    power_groups: clock                        686    7.412   23.4%
    power_groups: sequential                 11605   15.879   50.1%
    power_groups: combinational              65961    7.954   25.1%
    power_groups: hold buffers                4742    0.456    1.4%

The groups are OpenSTA's (the clock network is every cell that drives a clock net), with the hold
buffers taken out of the combinational group. The cells' 31.701 mW and the clock's 7.412 mW are the
idle power check's and sign-off's figures; the sequential group reads 15.88 mW (release 1.0's
notes give 15.7 mW). The hold buffers cost 1.4% of the power and about 6% of the cells.

Register groups (a register's instance path with its bit indices dropped) that hold through the
whole window, with at least 8 flops. Clock pin power is the flops' internal power read again with
their data and scan inputs held, which leaves the clock pin's; it is within 0.3% of their whole
power. The pin load is 1/2 C V\ :sup:`2` of their clock pins at the clock's toggle rate, part of
the clock group.

.. list-table::
   :header-rows: 1

   * - Register group
     - Groups
     - Flops
     - Power (mW)
     - Clock pin (mW)
     - Pin load (mW)
   * - u_lane_*.g_bank[*].u_bank.bank_wdata
     - 24
     - 1,536
     - 1.706
     - 1.702
     - 0.321
   * - u_lane_*.level_tw_data
     - 6
     - 264
     - 0.293
     - 0.292
     - 0.055
   * - u_lane_*.write_low
     - 6
     - 192
     - 0.213
     - 0.213
     - 0.040
   * - u_lane_*.write_address (7 flops a lane)
     - 6
     - 42
     - 0.047
     - 0.047
     - 0.009
   * - u_lane_*.write_bank (2 flops a lane)
     - 6
     - 12
     - 0.013
     - 0.013
     - 0.003
   * - Lanes' table-write path
     - 48
     - 2,046
     - 2.272
     - 2.267
     - 0.427
   * - th0, th1, th2 (top level)
     - 3
     - 75
     - 0.104
     - 0.103
     - 0.020
   * - u_input.pending_th0, pending_th1, pending_th2
     - 3
     - 75
     - 0.104
     - 0.103
     - 0.020
   * - gain_slope (top level), u_input.pending_gain_slope
     - 2
     - 32
     - 0.044
     - 0.044
     - 0.008
   * - gain_base (top level), u_input.pending_gain_base
     - 2
     - 16
     - 0.022
     - 0.022
     - 0.004
   * - u_input.register_address, u_input.remaining
     - 2
     - 16
     - 0.022
     - 0.022
     - 0.004
   * - u_comp.slot_od_enable
     - 1
     - 9
     - 0.010
     - 0.010
     - 0.002
   * - u_comp.u_packer.lost_frames
     - 1
     - 8
     - 0.009
     - 0.009
     - 0.002
   * - Other groups of at least 8 flops
     - 14
     - 231
     - 0.315
     - 0.314
     - 0.059

Each lane's table-write path is 341 flops that hold, 2,046 in all, 2.27 mW or 7.2% of the cells'
power, almost all of it at their clock pins, with 0.43 mW more in the clock group to switch those
pins. The lane gates are closed for a fifth of the window, so the lanes' registers take the clock
on 80% of its edges and the top-level registers on all of them. The other fourteen groups, 231 flops and 0.32 mW, are configuration registers that
load only from a packet in blanking (the pending thresholds and gains, and their active copies at
the top level, which load at a frame start), the packet parser's address and length, the
compressor's per-slot enables and the lost-frame counter. A further 66 flops in groups of fewer
than 8 also hold (write_pending, the banks' bank_we and similar single bits). Twelve more groups,
among them the band unit's active and shadow tables, have 8 or more holding flops (279 in all)
beside flops that toggle, so they change in the window and are no candidates for a gate of their
own.

Not measured or approximate
===========================

- The state before repair is rebuilt, not the stage's own: the clock-tree figures come from the
  legalized database, and the global routing figures include that stage's slew and setup repair
  and a new global route (see above). The ECO's is exact.
- TT was not timed at the clock-tree and global routing stages, where the flow does not repair at
  TT. Shift mode is timed as the flow times it, with scan_en free in the functional constraints.
- A buffer serving endpoints of several classes counts once, with its worst endpoint.
- The clock arrival split assigns each wire to the cell that drives it. The routed split is not
  the clock-tree stage's tree: the clock ECO's swaps and extracted wires are in it.
- Power is one workload's active window. Leaf buffers that would stop with a gate on the holding
  registers, and any buffer removed by a new gate, are not counted in the figures above. The
  bank macros' power (59.1 mW here, from their Liberty) is not part of any figure.
- remove_buffers in this OpenROAD takes every buffer of the design when it gets its instances as
  one list argument (5,115 removed in a first try, with the clock tree). The script names the
  buffers one argument each and stops when the count taken out is not the stage's count.
