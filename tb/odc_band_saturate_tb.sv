// Band unit testbench: a refresh interval longer than the interval counter holds

`timescale 1ns/1ps

// The specification (Band computation) gives the interval counter 25 bits that saturate at
// 33,554,431 cycles. This bench drives the band unit alone through one interval of
// GAP_CYCLES cycles, longer than that, and checks the phase plane that the published table gives.
// The top-level benches cannot reach the saturation: their runs must stay short, and the
// shortest interval that saturates is 33.5 million cycles.
//
// Registers: TH0 = 33,554,430 and TH1 = TH2 = 33,554,431 (the largest 25-bit values). No pixel
// beat and no line comes between the frame starts, so the active time is 1 and the line count 0:
// every band's first line is 0, its settle time S = interval - (1 * (2b + 1)) >> 5 = interval,
// and its plane counts the thresholds below S. A saturated interval (33,554,431) lies above TH0
// only, so every row reads plane 1; a counter that stops early, or wraps, gives plane 0. The slope
// is 0, so every gain is GAIN_BASE.
module odc_band_saturate_tb;

  localparam int COUNT_MAX = (1 << 25) - 1;
  localparam int GAP_CYCLES = COUNT_MAX + 4096;
  localparam int LOOKUP_CYCLES = 16;
  localparam logic [7:0] GAIN_BASE = 8'd77;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        beat_frame = 1'b0;
  logic        frame_start = 1'b0;
  logic        line_start = 1'b0;
  logic [11:0] row = 12'd0;
  logic [1:0]  lane_plane;
  logic [7:0]  lane_gain;
  int          errors = 0;
  int          checked = 0;

  always #0.5 clk = ~clk;

  odc_band dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .beat_frame  (beat_frame),
    .frame_start (frame_start),
    .frame_end   (1'b0),
    .line_start  (line_start),
    .row         (row),
    .th0         (25'(COUNT_MAX - 1)),
    .th1         (25'(COUNT_MAX)),
    .th2         (25'(COUNT_MAX)),
    .gain_base   (GAIN_BASE),
    .gain_slope  (16'd0),
    .gain_shift  (5'd0),
    .lane_plane  (lane_plane),
    .lane_gain   (lane_gain)
  );

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse_frame_start();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // Rows 0, 1000 and 2159 are looked up in beats of the frame; each result leaves the unit
  // COMP_LATENCY cycles after its beat, so a run of beats is read from its tenth cycle on.
  task automatic lookup(input logic [1:0] plane, input string what);
    for (int i = 0; i < 3 * LOOKUP_CYCLES; i++) begin
      @(negedge clk);
      beat_frame = 1'b1;
      row = (i < LOOKUP_CYCLES) ? 12'd0 : (i < 2 * LOOKUP_CYCLES) ? 12'd1000 : 12'd2159;
      if (i % LOOKUP_CYCLES >= 12) begin
        checked++;
        if (lane_plane !== plane || lane_gain !== GAIN_BASE) begin
          errors++;
          if (errors <= 5)
            $display("odc_band_saturate_tb: %s: plane %0d gain %0d, expected plane %0d gain %0d",
                     what, lane_plane, lane_gain, plane, GAIN_BASE);
        end
      end
    end
    @(negedge clk);
    beat_frame = 1'b0;
  endtask

  initial begin
    idle(4);
    rst = 1'b0;
    idle(4);

    // Before any table is published, every row reads plane 0 and GAIN_BASE.
    lookup(2'd0, "after reset");

    // The first frame start arms the measurement, the second captures the interval.
    pulse_frame_start();
    $display("odc_band_saturate_tb: frame start, then %0d idle cycles", GAP_CYCLES - 1);
    idle(GAP_CYCLES - 1);
    if (dut.interval_count !== 25'(COUNT_MAX)) begin
      errors++;
      $display("odc_band_saturate_tb: interval counter at %0d before the frame start, expected %0d",
               dut.interval_count, COUNT_MAX);
    end
    pulse_frame_start();

    // The band computation takes at most 512 cycles; the next frame start publishes its table.
    idle(1000);
    pulse_frame_start();
    lookup(2'd1, "saturated interval");

    $display("odc_band_saturate_tb: %0d lookups checked, %0d errors", checked, errors);
    if (errors == 0 && checked == 2 * 3 * (LOOKUP_CYCLES - 12)) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(1.0 * (GAP_CYCLES + 20000));
    $display("odc_band_saturate_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
