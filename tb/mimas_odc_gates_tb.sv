// Mimas-ODC clock gate testbench

`timescale 1ns/1ps

// Gated clock probe. It is bound into every clock gate cell, so it finds the gates by cell
// type both in the RTL and in a flattened netlist, where the unit hierarchy is gone.
module mimas_odc_gate_probe (
  input logic GCLK
);

  int index = -1;

  initial begin
    index = mimas_odc_gates_tb.probes;
    mimas_odc_gates_tb.probes++;
    if (index < mimas_odc_gates_tb.GATES) mimas_odc_gates_tb.names[index] = $sformatf("%m");
  end

  always @(posedge GCLK) begin
    if (index >= 0 && index < mimas_odc_gates_tb.GATES) mimas_odc_gates_tb.edges[index]++;
  end

endmodule

bind ICGx1_ASAP7_75t_L mimas_odc_gate_probe probe (.GCLK(GCLK));

module mimas_odc_gates_tb;

  import odc_pkg::*;

  localparam int GATES = 9;

  // A lane holds a beat from 2 + COMP_LATENCY to 1 + COMP_LATENCY + LANE_LATENCY cycles after
  // the pins, and the decompressor up to 2 + COMP_LATENCY cycles after them. The quiet spans
  // below add a margin to both.
  localparam int LANE_QUIET = COMP_LATENCY + LANE_LATENCY + 10;
  localparam int DECOMP_QUIET = COMP_LATENCY + 14;
  localparam int NEVER_BEFORE = -1000000;

  // top-level testbench, run unchanged
  mimas_odc_tb bench ();

  // gates found by the probes
  int    probes = 0;
  string names [GATES];
  int    edges [GATES];
  int    seen [GATES];
  bit    moved [GATES];
  int    unit [GATES];

  localparam int UNIT_LANE = 0;
  localparam int UNIT_DECOMP = 1;
  localparam int UNIT_OTHER = 2;

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    for (int gate = 0; gate < GATES; gate++) edges[gate] = 0;
    #1;
    for (int gate = 0; gate < GATES && gate < probes; gate++) begin
      unit[gate] = has_text(names[gate], "u_lane_") ? UNIT_LANE : has_text(names[gate], "u_decomp.") ? UNIT_DECOMP
                 : UNIT_OTHER;
    end
    $display("clock gates: %0d gates found, %0d of them lanes and %0d decompressor", probes, count_unit(UNIT_LANE),
             count_unit(UNIT_DECOMP));
    if (probes != GATES || count_unit(UNIT_LANE) != 6 || count_unit(UNIT_DECOMP) != 1) begin
      bench.errors++;
      $display("BENCH FAIL clock gates: %0d gates found, the design has %0d (6 lanes, 1 decompressor)", probes, GATES);
    end
  end

  function automatic int count_unit(int kind);
    int count;
    count = 0;
    for (int gate = 0; gate < GATES && gate < probes; gate++) if (unit[gate] == kind) count++;
    return count;
  endfunction

  // Inputs change at the falling edge, so the rising edge that closes a cycle still sees that
  // cycle's inputs.
  int last_pixel = NEVER_BEFORE;
  int last_config = NEVER_BEFORE;
  int last_frame_change = NEVER_BEFORE;
  int last_transfer = NEVER_BEFORE;
  int last_reset = 0;
  bit frame_before = 0;
  int falls = 0;

  always @(posedge bench.clk) begin
    int c;
    c = falls - 1;
    if (c >= 0) begin
      if (bench.pix_in_valid && bench.pix_in_frame) last_pixel = c;
      if (bench.pix_in_valid && !bench.pix_in_frame) last_config = c;
      if (bench.pix_in_frame != frame_before) last_frame_change = c;
      if (bench.prev_tvalid && bench.prev_tready) last_transfer = c;
      if (!bench.rst_n) last_reset = c;
      frame_before = bench.pix_in_frame;
    end
  end

  // Outputs and the bench's copy of rst are steady at the falling edge. A gate latches its enable
  // while clk is low, so the enable of cycle c decides the edge that closes it.
  bit ready_before = 0;
  bit reset_before = 1;
  int reported [GATES];
  int open_cycles = 0;
  int closed_cycles = 0;
  int lane_cycles = 0;
  int decomp_cycles = 0;
  int decomp_frame_cycles = 0;

  function automatic void gate_failed(int gate, int c, string rule);
    if (reported[gate] >= 3) return;
    reported[gate]++;
    bench.errors++;
    $display("BENCH FAIL [cycle %0d] clock gate %s %s", c, names[gate], rule);
  endfunction

  always @(negedge bench.clk) begin
    int  c;
    bit  expect_open;
    bit  idle_blank;
    bit  lane_idle;
    bit  decomp_idle;

    // edges that closed cycle c
    c = falls - 1;
    for (int gate = 0; gate < GATES; gate++) begin
      moved[gate] = edges[gate] != seen[gate];
      seen[gate] = edges[gate];
    end

    if (c >= 0 && bench.judge) begin
      // every gate open while rst is high
      expect_open = reset_before;

      // every gate closed in the stretched blank of the workload
      idle_blank = bench.fig_idle_start >= 0 && c >= bench.fig_idle_start && c <= bench.fig_idle_end;

      // a lane gate closed once no beat is left in the lane
      lane_idle = c - last_pixel > LANE_QUIET && c - last_config > LANE_QUIET && c - last_reset > LANE_QUIET;

      // the decompressor's gate closed once no pixel beat or frame mark is left in it, while
      // prev_tready stays low and no stream beat is in its port register
      decomp_idle = c - last_pixel > DECOMP_QUIET && c - last_frame_change > DECOMP_QUIET
                    && c - last_reset > DECOMP_QUIET && c - last_transfer > 2 && !ready_before && !bench.prev_tready;

      for (int gate = 0; gate < GATES && gate < probes; gate++) begin
        if (expect_open && !moved[gate]) gate_failed(gate, c, "held back the edge that closes this cycle while rst is high");
        if (idle_blank && moved[gate])
          gate_failed(gate, c, "passed the edge that closes this cycle, in the stretched blank");
        if (lane_idle && unit[gate] == UNIT_LANE && moved[gate])
          gate_failed(gate, c, $sformatf("passed the edge that closes this cycle with no beat at pix_in for %0d cycles",
                                         LANE_QUIET));
        if (decomp_idle && unit[gate] == UNIT_DECOMP && moved[gate])
          gate_failed(gate, c, $sformatf("passed the edge that closes this cycle with prev_tready low and no pixel beat or frame mark for %0d cycles",
                                         DECOMP_QUIET));
      end
      if (expect_open) open_cycles++;
      if (idle_blank) closed_cycles++;
      if (lane_idle) lane_cycles++;
      if (decomp_idle) decomp_cycles++;
      if (decomp_idle && bench.frame_at_cycle(c) >= 0) decomp_frame_cycles++;
      if (bench.fig_idle_start >= 0 && c == bench.fig_idle_end)
        $display("[cycle %0d] clock gates: %0d cycles of the stretched blank judged", c, closed_cycles);
    end

    ready_before = bench.prev_tready;
    reset_before = bench.design_rst;
    falls++;
  end

  // report progress with the bench
  always @(negedge bench.clk) begin
    if (falls % 5000 == 0 && falls > 0)
      $display("[cycle %0d] clock gates: %0d cycles judged in reset, %0d in the stretched blank, %0d with the lanes idle, %0d with the decompressor idle (%0d inside a frame)",
               falls - 1, open_cycles, closed_cycles, lane_cycles, decomp_cycles, decomp_frame_cycles);
  end

  // A run that judged nothing fails.
  final begin
    if (open_cycles == 0) $display("BENCH FAIL clock gates: no cycle with rst high was judged");
    if (bench.run_workload && closed_cycles == 0) $display("BENCH FAIL clock gates: the stretched blank was not judged");
    if (lane_cycles == 0) $display("BENCH FAIL clock gates: no cycle with idle lanes was judged");
    if (decomp_cycles == 0) $display("BENCH FAIL clock gates: no cycle with an idle decompressor was judged");
  end

endmodule
