// Four-state reset check top

`timescale 1ns/1ps

module xcheck_top;

  localparam real PERIOD_NS = 0.9259;
  localparam int RESET_CYCLES = 16;
  localparam int JUDGE_FROM = 4;
  localparam int LINE_BEATS = 8;
  localparam int FRAME_LINES = 3;
  localparam int BLANK_CYCLES = 70;
  localparam int STREAM_BEATS = 8;
  localparam int DRAIN_CYCLES = 80;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_frame = 1'b0;
  logic        pix_in_line = 1'b0;
  logic [59:0] pix_in_data = '0;
  logic        pix_out_valid;
  logic        pix_out_frame;
  logic        pix_out_line;
  logic [59:0] pix_out_data;
  logic        prev_tvalid = 1'b0;
  logic        prev_tready;
  logic [63:0] prev_tdata = '0;
  logic        prev_tlast = 1'b0;
  logic        prev_tuser = 1'b0;
  logic        cur_tvalid;
  logic        cur_tready = 1'b1;
  logic [63:0] cur_tdata;
  logic        cur_tlast;
  logic        cur_tuser;

  mimas_odc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_in_valid  (pix_in_valid),
    .pix_in_frame  (pix_in_frame),
    .pix_in_line   (pix_in_line),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_frame (pix_out_frame),
    .pix_out_line  (pix_out_line),
    .pix_out_data  (pix_out_data),
    .prev_tvalid   (prev_tvalid),
    .prev_tready   (prev_tready),
    .prev_tdata    (prev_tdata),
    .prev_tlast    (prev_tlast),
    .prev_tuser    (prev_tuser),
    .cur_tvalid    (cur_tvalid),
    .cur_tready    (cur_tready),
    .cur_tdata     (cur_tdata),
    .cur_tlast     (cur_tlast),
    .cur_tuser     (cur_tuser)
  );

  // clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // cycle count, one per rising edge
  int cycle = -1;
  int unknown_cycles = 0;
  int reported = 0;
  int pixel_beats_out = 0;
  int stream_beats_out = 0;
  int stream_beats_in = 0;

  // unknown cycles and the first of them, per judged output
  localparam int JUDGED = 10;
  string judged_names [JUDGED] = '{"pix_out_valid", "pix_out_frame", "pix_out_line", "prev_tready", "cur_tvalid",
                                   "cur_tlast", "cur_tuser", "scan_out", "pix_out_data", "cur_tdata"};
  int unknown_counts [JUDGED];
  int first_unknown [JUDGED];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // previous-frame beat taken at this edge
  bit prev_taken;

  always @(posedge clk) begin
    prev_taken <= (prev_tvalid === 1'b1) && (prev_tready === 1'b1);
  end

  // Judge the outputs in the middle of every cycle, where they are stable.
  always @(negedge clk) begin
    string unknown;
    unknown = "";
    if (cycle >= JUDGE_FROM) begin
      logic [JUDGED-1:0] unknown_bits;
      unknown_bits = {cur_tvalid === 1'b1 && $isunknown(cur_tdata),
                      pix_out_valid === 1'b1 && $isunknown(pix_out_data),
                      $isunknown(scan_out), $isunknown(cur_tuser), $isunknown(cur_tlast), $isunknown(cur_tvalid),
                      $isunknown(prev_tready), $isunknown(pix_out_line), $isunknown(pix_out_frame),
                      $isunknown(pix_out_valid)};
      for (int output_index = 0; output_index < JUDGED; output_index++) begin
        if (unknown_bits[output_index]) begin
          unknown = {unknown, " ", judged_names[output_index]};
          if (unknown_counts[output_index] == 0) first_unknown[output_index] = cycle;
          unknown_counts[output_index]++;
        end
      end
      if (unknown != "") begin
        unknown_cycles++;
        if (reported < 20) begin
          $display("xcheck: cycle %0d unknown:%s", cycle, unknown);
          reported++;
        end
      end
      if (pix_out_valid === 1'b1) pixel_beats_out++;
      if (cur_tvalid === 1'b1 && cur_tready === 1'b1) stream_beats_out++;
    end
  end

  // one input beat for the next rising edge
  task automatic pixel_cycle(input bit valid, input bit frame, input bit line, input logic [59:0] data);
    @(negedge clk);
    pix_in_valid = valid;
    pix_in_frame = frame;
    pix_in_line = line;
    pix_in_data = valid ? data : '0;
  endtask

  // idle inputs
  task automatic idle(input int cycles);
    repeat (cycles) pixel_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  // configuration packet, header and payload
  task automatic packet(input logic [3:0] kind, input logic [47:0] argument, input logic [31:0] payload [], input int length);
    pixel_cycle(1'b1, 1'b0, 1'b0, {kind, 8'(length), argument});
    for (int beat = 0; beat < length; beat++) begin
      pixel_cycle(1'b1, 1'b0, 1'b0, {28'd0, payload[beat]});
    end
  endtask

  // pixel frame of short lines
  task automatic frame(input int number);
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        pixel_cycle(1'b1, 1'b1, 1'b1, {10'(5 * number + 1), 10'(3 * beat + 7), 10'(9 * line + 2),
                                       10'(3 * number + line), 10'(7 * beat + 5), 10'(beat + line + 11)});
      end
      pixel_cycle(1'b0, 1'b1, 1'b0, '0);
    end
  endtask

  // one previous-frame stream frame of zeros, as the ready allows
  task automatic stream_frame();
    @(negedge clk);
    for (int beat = 0; beat < STREAM_BEATS; beat++) begin
      prev_tvalid = 1'b1;
      prev_tuser = (beat == 0);
      prev_tlast = (beat == STREAM_BEATS - 1);
      prev_tdata = '0;
      do @(negedge clk); while (!prev_taken);
      stream_beats_in++;
    end
    prev_tvalid = 1'b0;
    prev_tuser = 1'b0;
    prev_tlast = 1'b0;
    prev_tdata = '0;
  endtask

  // stimulus
  initial begin
    logic [31:0] payload [];

    $display("xcheck: reset low for %0d cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: reset released at cycle %0d, inputs idle", cycle);
    idle(20);

    $display("xcheck: configuration packets at cycle %0d", cycle);
    payload = new[1];
    payload[0] = 32'd1;
    packet(4'd1, 48'h00, payload, 1);

    // Levels stay below 64, so only nodes 0 and 1 are read, and only those are written.
    payload = new[2];
    for (int channel = 0; channel < 3; channel++) begin
      for (int node = 0; node < 4; node++) begin
        payload[0] = {16'(40 * node - 60), 16'(25 * channel + 17 * node + 9)};
        payload[1] = {16'(-33 * node), 16'(70 - 11 * channel)};
        packet(4'd2, {30'd0, 2'(channel), 3'd0, 5'(node >> 1), 3'd0, 5'(node & 1)}, payload, 2);
      end
    end
    idle(2);

    $display("xcheck: frame 1 at cycle %0d", cycle);
    frame(1);

    // Frame 2 consumes the stream frame, so it is offered in the background.
    fork
      stream_frame();
    join_none
    idle(BLANK_CYCLES);
    $display("xcheck: frame 2 at cycle %0d", cycle);
    frame(2);
    idle(BLANK_CYCLES);

    // current-frame stream stall during frame 3
    $display("xcheck: frame 3 with a stream stall at cycle %0d", cycle);
    fork
      frame(3);
      begin
        repeat (6) @(negedge clk);
        cur_tready = 1'b0;
        repeat (8) @(negedge clk);
        cur_tready = 1'b1;
      end
    join
    idle(DRAIN_CYCLES);

    $display("xcheck: %0d cycles judged from cycle %0d, %0d pixel beats and %0d stream beats out, %0d stream beats in",
             cycle - JUDGE_FROM + 1, JUDGE_FROM, pixel_beats_out, stream_beats_out, stream_beats_in);
    for (int output_index = 0; output_index < JUDGED; output_index++) begin
      if (unknown_counts[output_index] > 0) begin
        $display("xcheck: %s unknown in %0d cycles, first at cycle %0d", judged_names[output_index],
                 unknown_counts[output_index], first_unknown[output_index]);
      end
    end
    if (unknown_cycles > 0) begin
      string outputs;
      outputs = "";
      for (int output_index = 0; output_index < JUDGED; output_index++) begin
        if (unknown_counts[output_index] > 0) outputs = {outputs, " ", judged_names[output_index]};
      end
      $display("XCHECK FAIL %0d cycles with an unknown control output or valid data:%s", unknown_cycles, outputs);
    end else if (pixel_beats_out == 0 || stream_beats_out == 0) begin
      $display("XCHECK FAIL the design sent no pixel or stream beat, so nothing was exercised");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 2000);
    $display("XCHECK FAIL watchdog: the stimulus did not finish");
    $finish;
  end

endmodule
