// Mimas-ODC top-level testbench

`timescale 1ns/1ps

module mimas_odc_tb;

  import odc_pkg::*;

  // storage sizes
  localparam int STIM_MAX = 1 << 18;
  localparam int PIX_MAX = 1 << 17;
  localparam int CUR_MAX = 1 << 16;
  localparam int FRAME_MAX = 1024;
  localparam int STREAM_MAX = 2048;
  localparam int RESET_MAX = 256;
  localparam int STORE_MAX = 1 << 17;
  localparam int DRAIN_CYCLES = 20000;
  localparam int HISTORY_MAX = STIM_MAX + DRAIN_CYCLES + 64;
  localparam int ERROR_LIMIT = 25;
  localparam int NEVER = 32'h3fff_ffff;

  // fill patterns that reveal a case file shorter than its count
  localparam logic [63:0] STIM_FILL = 64'h5a5a_a5a5_5a5a_a5a5;
  localparam logic [127:0] PIX_FILL = {4{32'h5a5a_a5a5}};
  localparam logic [67:0] CUR_FILL = {4'h5, {4{16'ha5a5}}};
  localparam logic [31:0] WORD_FILL = 32'h5a5a_a5a5;

  // PREFETCH_BLOCKS must equal the design's default, which the bench cannot read, because every
  // stall that the cover must absorb is STALL_COVER cycles long.
  localparam int PREFETCH_BLOCKS = 4;
  localparam int STALL_COVER = 4 * PREFETCH_BLOCKS;
  localparam int TUSER_LEAD = 8;
  localparam int CUR_DRAIN_LIMIT = 48;

  // A beat presented in cycle k is taken when rst_n was high in cycle k - RESET_DELAY. The
  // synchronized reset is high from cycle RESET_HIGH after a fall of rst_n.
  localparam int RESET_DELAY = 2;
  localparam int RESET_HIGH = RESET_DELAY + 1;

  // The design may start in any state, so its outputs are judged only from this cycle on. The
  // stimulus holds rst_n low from cycle 0, and by cycle 3 the synchronizer, the reset register and
  // the port registers have cleared.
  localparam int JUDGE_FROM = RESET_HIGH;

  // ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        pix_in_valid;
  logic        pix_in_frame;
  logic        pix_in_line;
  logic [59:0] pix_in_data;
  logic        pix_out_valid;
  logic        pix_out_frame;
  logic        pix_out_line;
  logic [59:0] pix_out_data;
  logic        prev_tvalid;
  logic        prev_tready;
  logic [63:0] prev_tdata;
  logic        prev_tlast;
  logic        prev_tuser;
  logic        cur_tvalid;
  logic        cur_tready;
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

  // run selection
  string test_name;
  string case_dir;
  real   period_ns;
  bit    run_workload;
  bit    run_prev_errors;
  bit    run_cur_errors;
  bit    run_stalls;
  bit    cur_ideal;
  bit    expect_all_paired;
  bit    quiet_inputs;

  // progress and verdict
  int cycle = 0;
  int errors = 0;
  bit run_done = 0;
  bit case_ok = 0;

  // case files
  logic [63:0]  stim_mem [STIM_MAX];
  logic [127:0] pix_mem [PIX_MAX];
  logic [67:0]  cur_mem [CUR_MAX];
  logic [31:0]  meta_mem [8];
  logic [31:0]  frames_mem [FRAME_MAX];
  int stim_count = 0;
  int pix_count = 0;
  int cur_count = 0;
  int frames_count = 0;
  int resets_count = 0;

  // stimulus analysis
  int next_fall [STIM_MAX];
  int frame_at [STIM_MAX];
  int pixidx_at [STIM_MAX];
  int reset_fall [RESET_MAX];
  int reset_rise [RESET_MAX];
  int reset_total = 0;
  int pix_cycle [PIX_MAX];
  int pix_frame [PIX_MAX];
  int pix_index [PIX_MAX];
  int running_segments = 0;
  int active_input_cycles = 0;

  // started frames
  int nframes = 0;
  int fr_epoch [FRAME_MAX];
  int fr_number [FRAME_MAX];
  int fr_rise [FRAME_MAX];
  int fr_end [FRAME_MAX];
  bit fr_completed [FRAME_MAX];
  int fr_beats [FRAME_MAX];
  int fr_blocks [FRAME_MAX];
  int fr_first_pix [FRAME_MAX];

  // per-frame expectation, overdrive below block fr_under
  bit fr_decided [FRAME_MAX];
  bit fr_paired [FRAME_MAX];
  int fr_under [FRAME_MAX];
  int fr_stream [FRAME_MAX];
  bit fr_disturbed [FRAME_MAX];
  int fr_checked [FRAME_MAX];
  int fr_od_seen [FRAME_MAX];
  int fr_target_seen [FRAME_MAX];

  // expected current-frame stream
  int cf_total = 0;
  int cf_start [FRAME_MAX];
  int cf_len [FRAME_MAX];
  int cf_frame [FRAME_MAX];
  bit cf_done [FRAME_MAX];
  bit cf_skipped [FRAME_MAX];
  int frame_cf [FRAME_MAX];
  int cur_mode [FRAME_MAX];
  int cur_min_blocks [FRAME_MAX];

  // pixel output checking
  int latency = -1;
  int pix_next = 0;
  int flush_ptr = 0;
  int out_beats = 0;
  int od_distinct_seen = 0;
  logic [2:0] out_marks [HISTORY_MAX];
  int marks_checked = JUDGE_FROM;

  // DMA store of current frames
  logic [63:0] store_data [STORE_MAX];
  int store_wp = 0;
  int sq_origin [$];
  int sq_start [$];
  int sq_len [$];
  int sq_ready [$];
  bit rx_open = 0;
  int rx_origin = 0;
  int rx_start = 0;
  int rx_len = 0;
  int cur_next_frame = 0;
  int cur_deadline_ptr = 0;

  // DMA replay on the previous-frame stream
  bit rp_active = 0;
  int rp_origin = 0;
  int rp_start = 0;
  int rp_len = 0;
  int rp_send = 0;
  int rp_tlast_beat = 0;
  int rp_beat = 0;
  int rp_stream = -1;
  int rp_late_until = 0;
  int rp_want = -1;
  bit pv_pending = 0;
  logic [63:0] pv_data = '0;
  bit pv_user = 0;
  bit pv_last = 0;
  int win_ptr = 0;
  int ready_deadline = -1;
  bit ready_seen = 1;

  // stream frames and their pairing with pixel frames
  int stream_total = 0;
  int sm_origin [STREAM_MAX];
  int sm_planned [STREAM_MAX];
  int sm_accept [STREAM_MAX];
  bit sm_dropped [STREAM_MAX];
  int pair_queue [$];
  int owed = 0;
  bit epoch_started = 0;
  int frame_ptr = 0;

  // previous-stream stall engine
  int ps_left = 0;
  int ps_last_end = 0;
  int ps_next_gap = 64;
  int ps_next_len = STALL_COVER;
  bit ps_gate = 0;
  bit ps_filled = 0;
  int ps_count = 0;
  bit r3p_done [4][5];
  int r3p_count = 0;
  bit plan_long_done = 0;
  bit plan_late_set = 0;
  int plan_late_frame = -1;
  bit plan_cut_done = 0;
  bit plan_trunc_done = 0;

  // stray stream frames after the resets of the reset run
  localparam int STRAY_BEATS = 3;
  localparam int STRAY_ROOM = 16;
  bit run_reset;
  bit stray_active = 0;
  int stray_beat = 0;
  int stray_rise = 0;
  int stray_planned = 0;
  int stray_taken = 0;
  int stray_cut = 0;

  // current-stream ready engine
  int cs_left = 0;
  int cs_last_end = 0;
  int cs_next_gap = 150;
  int cs_high_run = 0;
  int cs_zero_run = 0;
  int cs_count = 0;
  bit cs_drained = 0;
  int cs_random_from = NEVER;
  int cs_random_cycles = 0;
  bit r3c_done [4][4];
  int r3c_count = 0;
  bit plan_short_done = 0;
  bit plan_lost_done = 0;

  // power windows of the workload
  int fig_active_start = -1;
  int fig_active_end = -1;
  int fig_idle_start = -1;
  int fig_idle_end = -1;
  real t_active_start = 0.0;
  real t_active_end = 0.0;
  real t_idle_start = 0.0;
  real t_idle_end = 0.0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // clock from the period plusarg

  initial begin
    real period;
    period = 0.9259;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.9259;
    forever #(period / 2.0) clk = ~clk;
  end

  // reset as the design sees it, for the assertions

  logic sync_q1 = 1'b0;
  logic sync_q2 = 1'b0;
  logic design_rst = 1'b1;
  logic outputs_rst = 1'b1;
  int   judge_edges = 0;
  wire  judge = (judge_edges > JUDGE_FROM);

  always @(posedge clk) begin
    sync_q1 <= rst_n;
    sync_q2 <= sync_q1;
    design_rst <= ~sync_q2;
    outputs_rst <= design_rst;
    if (judge_edges <= JUDGE_FROM) judge_edges <= judge_edges + 1;
  end

  function automatic void assertion_failed(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL [cycle %0d] assertion: %s", cycle, message);
  endfunction

  // outputs idle while the registers behind them are in reset
  a_reset_idle: assert property (@(posedge clk)
      (judge && outputs_rst) |-> (!pix_out_valid && !pix_out_frame && !pix_out_line && pix_out_data == '0 && !cur_tvalid))
    else assertion_failed("pixel output or cur_tvalid not idle in reset");

  // valid outputs low while rst is high
  a_valid_rst: assert property (@(posedge clk)
      (judge && design_rst) |-> (!pix_out_valid && !cur_tvalid))
    else assertion_failed("pix_out_valid or cur_tvalid high while rst is high");

  // no previous-frame beat is accepted at an edge where the decompressor is in reset
  a_prev_ready_reset: assert property (@(posedge clk)
      (judge && (design_rst || outputs_rst)) |-> !prev_tready)
    else assertion_failed("prev_tready high in a cycle whose closing edge finds rst high (while rst is high prev_tready must be 0)");

  // pixel data is zero between beats
  a_pix_data_idle: assert property (@(posedge clk)
      (judge && !pix_out_valid) |-> (pix_out_data == '0))
    else assertion_failed("pix_out_data not zero while pix_out_valid is low");

  // an output beat lies inside a line of a frame
  a_pix_marks: assert property (@(posedge clk)
      (judge && pix_out_valid) |-> (pix_out_frame && pix_out_line))
    else assertion_failed("pix_out_valid high outside pix_out_frame and pix_out_line");

  // scan_out is tied low
  a_scan_out: assert property (@(posedge clk)
      judge |-> (scan_out == '0))
    else assertion_failed("scan_out not zero");

  // AXI4-Stream source: a beat holds until it is taken
  a_cur_stable: assert property (@(posedge clk)
      (judge && cur_tvalid && !cur_tready && !design_rst)
      |=> (cur_tvalid && $stable(cur_tdata) && $stable(cur_tlast) && $stable(cur_tuser)))
    else assertion_failed("cur_* beat changed or withdrawn before cur_tready");

  // the bench's own DMA obeys the same rule, except when its reset withdraws the beat
  a_prev_stable: assert property (@(posedge clk)
      (judge && prev_tvalid && !prev_tready && rst_n)
      |=> (!rst_n || (prev_tvalid && $stable(prev_tdata) && $stable(prev_tlast) && $stable(prev_tuser))))
    else assertion_failed("bench DMA withdrew a prev_* beat");

  // stimulus access

  function automatic logic [63:0] stim_word(int k);
    if (k < 0) return 64'd0;
    if (k >= stim_count) return {1'b1, 63'd0};
    return stim_mem[k];
  endfunction

  function automatic bit stim_rst_n(int k);
    logic [63:0] word;
    word = stim_word(k);
    return word[63];
  endfunction

  // the beat of cycle k is taken when rst_n was high in cycle k - RESET_DELAY
  function automatic bit taken(int k);
    return (k >= RESET_DELAY) && stim_rst_n(k - RESET_DELAY);
  endfunction

  function automatic bit reset_falls_at(int k);
    return (k < stim_count) && !stim_rst_n(k) && (k == 0 || stim_rst_n(k - 1));
  endfunction

  function automatic int frame_at_cycle(int k);
    if (k < 0 || k >= stim_count) return -1;
    return frame_at[k];
  endfunction

  function automatic int pixidx_at_cycle(int k);
    if (k < 0 || k >= stim_count) return -1;
    return pixidx_at[k];
  endfunction

  // case files

  task automatic load_case();
    string path;
    for (int i = 0; i < 8; i++) meta_mem[i] = WORD_FILL;
    path = {case_dir, "/meta.hex"};
    $readmemh(path, meta_mem);
    if (meta_mem[4] === WORD_FILL) begin
      fail({"cannot read ", path});
      return;
    end
    stim_count = meta_mem[0];
    pix_count = meta_mem[1];
    cur_count = meta_mem[2];
    frames_count = meta_mem[3];
    resets_count = meta_mem[4];
    if (stim_count < 1 || stim_count > STIM_MAX - 2 || pix_count > PIX_MAX - 2 || cur_count > CUR_MAX - 2
        || frames_count > FRAME_MAX - 2) begin
      fail($sformatf("case too large for the bench: %0d cycles, %0d pixel beats, %0d cur beats, %0d frames",
                     stim_count, pix_count, cur_count, frames_count));
      return;
    end

    // stimulus
    for (int i = 0; i < STIM_MAX; i++) stim_mem[i] = STIM_FILL;
    $readmemh({case_dir, "/stim.hex"}, stim_mem);
    if (stim_mem[stim_count - 1] === STIM_FILL || stim_mem[stim_count] !== STIM_FILL)
      fail("stim.hex length differs from meta.hex");

    // expected pixels
    for (int i = 0; i < PIX_MAX; i++) pix_mem[i] = PIX_FILL;
    $readmemh({case_dir, "/pix.hex"}, pix_mem);
    if ((pix_count > 0 && pix_mem[pix_count - 1] === PIX_FILL) || pix_mem[pix_count] !== PIX_FILL)
      fail("pix.hex length differs from meta.hex");

    // expected current-frame beats
    for (int i = 0; i < CUR_MAX; i++) cur_mem[i] = CUR_FILL;
    $readmemh({case_dir, "/cur.hex"}, cur_mem);
    if ((cur_count > 0 && cur_mem[cur_count - 1] === CUR_FILL) || cur_mem[cur_count] !== CUR_FILL)
      fail("cur.hex length differs from meta.hex");

    // frame list
    for (int i = 0; i < FRAME_MAX; i++) frames_mem[i] = WORD_FILL;
    $readmemh({case_dir, "/frames.hex"}, frames_mem);
    if ((frames_count > 0 && frames_mem[frames_count - 1] === WORD_FILL) || frames_mem[frames_count] !== WORD_FILL)
      fail("frames.hex length differs from meta.hex");

    note($sformatf("case %s: %0d cycles, %0d pixel beats, %0d cur beats, %0d frames, %0d resets",
                   case_dir, stim_count, pix_count, cur_count, frames_count, resets_count));
  endtask

  // stimulus analysis

  task automatic analyse_stimulus();
    int fall;
    int epoch;
    int number;
    int g;
    int np;
    bit in_started;
    logic [63:0] word;
    logic [63:0] word_before;
    bit is_taken;

    // next reset fall at or after each cycle
    fall = NEVER;
    for (int k = stim_count - 1; k >= 0; k--) begin
      if (!stim_rst_n(k)) fall = k;
      next_fall[k] = fall;
    end

    // reset pulses
    reset_total = 0;
    if (stim_rst_n(0)) fail("the stimulus does not begin with a reset");
    for (int k = 0; k < stim_count; k++) begin
      if (reset_falls_at(k)) begin
        if (reset_total < RESET_MAX) begin
          reset_fall[reset_total] = k;
          reset_rise[reset_total] = NEVER;
          reset_total++;
        end
      end
      if (k > 0 && stim_rst_n(k) && !stim_rst_n(k - 1) && reset_total > 0) reset_rise[reset_total - 1] = k;
    end
    for (int i = 0; i < reset_total; i++) begin
      if (reset_rise[i] != NEVER && reset_rise[i] - reset_fall[i] < 16)
        fail($sformatf("reset at cycle %0d is %0d cycles long, below the minimum of 16",
                       reset_fall[i], reset_rise[i] - reset_fall[i]));
    end

    // frames and pixel beats
    nframes = 0;
    np = 0;
    epoch = 0;
    number = 0;
    g = -1;
    in_started = 0;
    active_input_cycles = 0;
    for (int k = 0; k <= stim_count + 1; k++) begin
      word = stim_word(k);
      word_before = stim_word(k - 1);
      is_taken = taken(k);
      if (k < stim_count) begin
        frame_at[k] = -1;
        pixidx_at[k] = -1;
      end
      if (!is_taken) begin
        if (in_started) begin
          fr_end[g] = -1;
          fr_completed[g] = 0;
          in_started = 0;
        end
      end else begin
        // frame start: a rise sampled after a low sample since reset
        if (word[61] && taken(k - 1) && !word_before[61]) begin
          if (nframes >= FRAME_MAX - 2) begin
            fail("too many frames for the bench");
            return;
          end
          g = nframes;
          nframes++;
          number++;
          fr_epoch[g] = epoch;
          fr_number[g] = number;
          fr_rise[g] = k;
          fr_end[g] = -1;
          fr_completed[g] = 0;
          fr_beats[g] = 0;
          fr_first_pix[g] = np;
          in_started = 1;
        end
        if (!word[61] && in_started) begin
          fr_end[g] = k;
          fr_completed[g] = 1;
          in_started = 0;
        end
        if (in_started && k < stim_count) frame_at[k] = g;
        if (word[62] && word[61]) begin
          if (np >= PIX_MAX - 2) begin
            fail("too many pixel beats for the bench");
            return;
          end
          if (k < stim_count) active_input_cycles++;
          pix_cycle[np] = k;
          if (in_started) begin
            pix_frame[np] = g;
            pix_index[np] = fr_beats[g];
            if (k < stim_count) pixidx_at[k] = fr_beats[g];
            fr_beats[g]++;
          end else begin
            pix_frame[np] = -1;
            pix_index[np] = 0;
            if (np == 0 || pix_frame[np - 1] != -1 || next_fall[pix_cycle[np - 1]] < k) running_segments++;
          end
          np++;
        end
      end
      // the frame count restarts after the last beat taken before the reset
      if (reset_falls_at(k - RESET_DELAY + 1)) begin
        epoch++;
        number = 0;
      end
    end

    // block counts
    for (int i = 0; i < nframes; i++) begin
      fr_blocks[i] = (fr_beats[i] + 3) / 4;
      if (fr_completed[i] && fr_beats[i] % 4 != 0)
        fail($sformatf("frame %0d has %0d pixel beats, not a multiple of 4", i, fr_beats[i]));
    end

    // pixel beats against pix.hex
    if (np != pix_count) fail($sformatf("the stimulus has %0d taken pixel beats, pix.hex %0d", np, pix_count));
    begin
      int shown;
      shown = 0;
      for (int p = 0; p < np && p < pix_count; p++) begin
        int want_number;
        logic [63:0] in_word;
        want_number = (pix_frame[p] < 0) ? 0 : fr_number[pix_frame[p]];
        in_word = stim_word(pix_cycle[p]);
        if (pix_mem[p][127:120] != want_number[7:0] || pix_mem[p][59:0] != in_word[59:0]
            || (want_number <= 1 && pix_mem[p][119:60] != pix_mem[p][59:0])) begin
          if (shown < 5) fail($sformatf("pix.hex word %0d (frame number %0d) does not match the stimulus beat of cycle %0d",
                                        p, pix_mem[p][127:120], pix_cycle[p]));
          shown++;
        end
      end
    end

    // frame list against frames.hex
    if (frames_count == nframes) begin
      for (int i = 0; i < nframes; i++) begin
        if (frames_mem[i][31:24] != fr_number[i][7:0] || frames_mem[i][23:0] != fr_beats[i][23:0])
          fail($sformatf("frames.hex entry %0d is number %0d with %0d beats, the stimulus gives number %0d with %0d",
                         i, frames_mem[i][31:24], frames_mem[i][23:0], fr_number[i], fr_beats[i]));
      end
    end else begin
      fail($sformatf("frames.hex lists %0d frames, the stimulus starts %0d (and %0d running segments)",
                     frames_count, nframes, running_segments));
    end
    if (resets_count != reset_total)
      fail($sformatf("meta.hex counts %0d resets, the stimulus has %0d", resets_count, reset_total));

    // current-frame stream: split cur.hex into frames
    cf_total = 0;
    begin
      bit open;
      open = 0;
      for (int i = 0; i < cur_count; i++) begin
        if (cur_mem[i][67:66] != 2'b00) fail($sformatf("cur.hex word %0d has bits above 65 set", i));
        if (cur_mem[i][65]) begin
          if (open) fail($sformatf("cur.hex word %0d: tuser inside a frame", i));
          cf_start[cf_total] = i;
          open = 1;
        end else if (!open) begin
          fail($sformatf("cur.hex word %0d: beat outside a frame", i));
        end
        if (cur_mem[i][64] && open) begin
          cf_len[cf_total] = i - cf_start[cf_total] + 1;
          cf_total++;
          open = 0;
        end
      end
      if (open) fail("cur.hex ends inside a frame");
    end

    // cur.hex lists the frames whose pixels were complete before any reset
    begin
      int j;
      j = 0;
      for (int i = 0; i < nframes; i++) begin
        frame_cf[i] = -1;
        if (fr_completed[i]) begin
          if (j < cf_total) begin
            cf_frame[j] = i;
            frame_cf[i] = j;
            if (cf_len[j] != (fr_blocks[i] * 80 + 63) / 64)
              fail($sformatf("cur.hex frame %0d has %0d beats, frame %0d of %0d blocks needs %0d",
                             j, cf_len[j], i, fr_blocks[i], (fr_blocks[i] * 80 + 63) / 64));
          end
          j++;
        end
      end
      if (j != cf_total) fail($sformatf("cur.hex lists %0d frames, the stimulus completes %0d started frames", cf_total, j));
    end

    note($sformatf("stimulus: %0d started frames, %0d resets, %0d pixel beats (%0d outside started frames)",
                   nframes, reset_total, np, count_running()));
  endtask

  function automatic int count_running();
    int n;
    n = 0;
    for (int p = 0; p < pix_count; p++) if (pix_frame[p] < 0) n++;
    return n;
  endfunction

  // run plans

  task automatic plan_run();
    string plan_text;
    run_workload = (test_name == "workload");
    run_prev_errors = (test_name == "prev_errors");
    run_cur_errors = (test_name == "cur_errors");
    run_stalls = (test_name == "stalls");
    run_reset = (test_name == "reset");
    cur_ideal = !(run_workload || run_cur_errors || run_stalls);
    expect_all_paired = run_workload || run_stalls;
    quiet_inputs = run_workload;
    if (!(run_workload || run_prev_errors || run_cur_errors || run_stalls || test_name == "frames"
          || test_name == "static" || test_name == "tables" || test_name == "config" || test_name == "band"
          || test_name == "reset"))
      fail({"unknown test ", test_name});

    for (int i = 0; i < FRAME_MAX; i++) begin
      fr_decided[i] = 0;
      fr_paired[i] = 0;
      fr_under[i] = 0;
      fr_stream[i] = -1;
      fr_disturbed[i] = 0;
      fr_checked[i] = 0;
      fr_od_seen[i] = 0;
      fr_target_seen[i] = 0;
      cf_done[i] = 0;
      cf_skipped[i] = 0;
      cur_mode[i] = 0;
      cur_min_blocks[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) r3p_done[i][j] = 0;
      for (int j = 0; j < 4; j++) r3c_done[i][j] = 0;
    end

    // error plans need frame numbers up to 8
    if (run_prev_errors || run_cur_errors) begin
      if (find_frame(8) < 0) fail("the error plan needs frame numbers 1 to 8 in one reset epoch");
    end
    if (run_cur_errors && find_frame(7) >= 0) cs_random_from = fr_rise[find_frame(7)];

    // power windows around the longest blank
    if (run_workload) begin
      int longest;
      int idle_frame;
      longest = 0;
      idle_frame = -1;
      for (int i = 0; i + 1 < nframes; i++) begin
        if (fr_completed[i] && fr_epoch[i + 1] == fr_epoch[i] && fr_rise[i + 1] - fr_end[i] > longest) begin
          longest = fr_rise[i + 1] - fr_end[i];
          idle_frame = i;
        end
      end
      if (idle_frame < 1 || find_frame(2) < 0 || find_frame(2) > idle_frame) begin
        fail("the workload has no stretched blank after sustained frames");
      end else begin
        fig_active_start = fr_rise[find_frame(2)];
        fig_active_end = fr_end[idle_frame];
        fig_idle_start = fr_end[idle_frame] + 256;
        fig_idle_end = fr_rise[idle_frame + 1] - 32;
        if (fig_idle_end - fig_idle_start < 256) fail($sformatf("the stretched blank of %0d cycles is too short", longest));
        note($sformatf("power windows: active cycles %0d to %0d, idle cycles %0d to %0d",
                       fig_active_start, fig_active_end, fig_idle_start, fig_idle_end));
      end
    end
    if (run_workload)
      plan_text = $sformatf("random prev stalls up to %0d cycles, random cur_tready with %0d-cycle stalls",
                            STALL_COVER, STALL_COVER);
    else if (run_prev_errors) plan_text = "prev stall beyond the cover, late tuser, cut tlast, tuser before tlast";
    else if (run_cur_errors) plan_text = "cur stall beyond the cover, stall over a whole frame, random cur_tready";
    else if (run_stalls)
      plan_text = $sformatf("%0d-cycle stalls at every block and gearbox phase on both streams", STALL_COVER);
    else plan_text = "ideal";
    note($sformatf("run %s: DMA %s", test_name, plan_text));
  endtask

  // first started frame of a given number
  function automatic int find_frame(int number);
    for (int i = 0; i < nframes; i++) begin
      if (fr_number[i] == number) return i;
    end
    return -1;
  endfunction

  // pixel output

  function automatic void check_pixel_beat(int p, logic [59:0] got);
    int g;
    bit use_od;
    logic [59:0] od;
    logic [59:0] target;
    logic [59:0] want;
    g = pix_frame[p];
    od = pix_mem[p][119:60];
    target = pix_mem[p][59:0];
    use_od = 0;
    if (g >= 0 && fr_number[g] >= 2) begin
      if (!fr_decided[g]) fail($sformatf("bench: frame %0d has no expectation", g));
      use_od = fr_paired[g] && (pix_index[p] / 4) < fr_under[g];
    end
    want = use_od ? od : target;
    if (got != want) begin
      fail($sformatf("pixel beat %0d (frame %0d number %0d, beat %0d, block %0d) expected %s %h, got %h (od %h, target %h)",
                     p, g, (g >= 0) ? fr_number[g] : 0, pix_index[p], pix_index[p] / 4, use_od ? "od" : "target",
                     want, got, od, target));
    end else if (od != target && g >= 0) begin
      if (use_od) begin
        fr_od_seen[g]++;
        od_distinct_seen++;
      end else begin
        fr_target_seen[g]++;
      end
    end
    if (g >= 0) begin
      fr_checked[g]++;
      if (fr_checked[g] == fr_beats[g])
        note($sformatf("frame %0d (number %0d) output checked: %0d beats, %0d overdriven and %0d plain where they differ",
                       g, fr_number[g], fr_beats[g], fr_od_seen[g], fr_target_seen[g]));
    end
  endfunction

  // marks expected at output cycle m
  function automatic logic [2:0] expected_marks(int m);
    int k;
    logic [63:0] word;
    k = m - latency;
    if (k < 0 || !taken(k)) return 3'b000;
    if (k < stim_count && next_fall[k] != NEVER && k + latency >= next_fall[k] + RESET_HIGH) return 3'b000;
    word = stim_word(k);
    return {word[62] & word[61], word[61], word[60]};
  endfunction

  function automatic void check_marks(int m);
    logic [2:0] want;
    want = expected_marks(m);
    if (out_marks[m] != want)
      fail($sformatf("output marks in cycle %0d are valid/frame/line %b, expected %b (input cycle %0d)",
                     m, out_marks[m], want, m - latency));
  endfunction

  task automatic check_outputs(int c);
    int p;
    int lat;

    out_marks[c] = {pix_out_valid, pix_out_frame, pix_out_line};

    // output beat
    if (pix_out_valid) begin
      out_beats++;
      if (pix_next >= pix_count) begin
        fail("pix_out_valid with no input beat left");
      end else begin
        p = pix_next;
        pix_next++;
        lat = c - pix_cycle[p];
        if (latency < 0) begin
          latency = lat;
          $display("FIGURE pixel_latency_cycles %0d", latency);
          note($sformatf("pixel latency %0d cycles, from input cycle %0d", latency, pix_cycle[p]));
          if (latency < COMP_LATENCY + LANE_LATENCY || latency > 64)
            fail($sformatf("pixel latency %0d outside %0d to 64", latency, COMP_LATENCY + LANE_LATENCY));
        end else if (lat != latency) begin
          fail($sformatf("pixel beat %0d left after %0d cycles, the latency is %0d", p, lat, latency));
        end
        check_pixel_beat(p, pix_out_data);
      end
    end

    // beats in flight when rst_n falls
    while (flush_ptr < reset_total && reset_fall[flush_ptr] + RESET_DELAY <= c) begin
      while (pix_next < pix_count && pix_cycle[pix_next] < reset_fall[flush_ptr] + RESET_DELAY) begin
        if (latency >= 0 && pix_cycle[pix_next] + latency < reset_fall[flush_ptr] + RESET_HIGH)
          fail($sformatf("pixel beat %0d from cycle %0d did not leave before the reset", pix_next, pix_cycle[pix_next]));
        pix_next++;
      end
      flush_ptr++;
    end

    // missing beat
    if (latency >= 0 && pix_next < pix_count && pix_cycle[pix_next] + latency < c) begin
      fail($sformatf("pixel beat %0d from input cycle %0d did not leave", pix_next, pix_cycle[pix_next]));
      pix_next++;
    end

    // marks, once the latency is known
    if (latency >= 0) begin
      while (marks_checked <= c) begin
        check_marks(marks_checked);
        marks_checked++;
      end
    end

    // prev_tready returns after reset
    if (ready_deadline >= 0) begin
      if (prev_tready) ready_seen = 1;
      if (c == ready_deadline && !ready_seen) fail("prev_tready did not rise within 16 cycles after reset");
      if (c >= ready_deadline) ready_deadline = -1;
    end
  endtask

  // DMA reset with the block

  task automatic dma_reset(int c);
    int j;
    note($sformatf("reset: rst_n falls; the DMA drops its store and queues"));

    // a frame cut by reset must be a prefix of its expected frame
    if (rx_open) begin
      j = frame_cf[rx_origin];
      if (j >= 0) begin
        if (rx_len > cf_len[j]) fail($sformatf("cur frame of frame %0d longer than expected before the reset", rx_origin));
        for (int b = 0; b < rx_len && b < cf_len[j]; b++) begin
          if (store_data[rx_start + b] != cur_mem[cf_start[j] + b][63:0])
            fail($sformatf("cur frame of frame %0d beat %0d before the reset: expected %h, got %h",
                           rx_origin, b, cur_mem[cf_start[j] + b][63:0], store_data[rx_start + b]));
        end
        note($sformatf("cur frame of frame %0d cut by reset after %0d beats", rx_origin, rx_len));
      end else begin
        note($sformatf("cur frame of frame %0d cut by reset after %0d beats, in a frame that the reset cuts too",
                       rx_origin, rx_len));
      end
      rx_open = 0;
    end

    // frames started before the reset never send their cur frames
    for (int i = 0; i < cf_total; i++) begin
      if (!cf_done[i] && !cf_skipped[i] && fr_rise[cf_frame[i]] < c + RESET_DELAY) begin
        cf_skipped[i] = 1;
        note($sformatf("cur frame of frame %0d not expected after the reset", cf_frame[i]));
      end
    end
    cur_next_frame = 0;
    while (cur_next_frame < nframes && fr_rise[cur_next_frame] < c + RESET_DELAY) cur_next_frame++;

    // store, replay and pairing start over
    sq_origin.delete();
    sq_start.delete();
    sq_len.delete();
    sq_ready.delete();
    if (rp_active)
      note($sformatf("replay of the stream of frame %0d cut by reset after %0d of %0d beats", rp_origin, rp_beat, rp_send));
    rp_active = 0;
    pv_pending = 0;
    pair_queue.delete();
    owed = 0;
    epoch_started = 0;
    if (stray_active) begin
      stray_active = 0;
      stray_cut++;
      note("reset: the stray stream frame is withdrawn");
    end
    ps_left = 0;
    cs_left = 0;
  endtask

  // pairing at pixel frame starts

  task automatic frame_events(int c);
    int g;
    int sid;
    int avail;
    while (frame_ptr < nframes && fr_rise[frame_ptr] <= c) begin
      g = frame_ptr;
      frame_ptr++;
      fr_decided[g] = 1;
      if (next_fall[fr_rise[g] - RESET_DELAY + 1] < fr_rise[g]) begin
        // rst_n fell before this frame start reached the design's reset, so the reset cuts the
        // frame at once and the DMA has already started over
        fr_paired[g] = 0;
        fr_under[g] = 0;
        note($sformatf("frame %0d (number %0d) starts after rst_n falls: cut by the reset", g, fr_number[g]));
      end else if (fr_number[g] == 1) begin
        epoch_started = 1;
        fr_paired[g] = 0;
        fr_under[g] = 0;
        note($sformatf("frame %0d (number 1) starts: first after reset, no overdrive", g));
      end else if (pair_queue.size() > 0) begin
        sid = pair_queue.pop_front();
        fr_paired[g] = 1;
        fr_stream[g] = sid;
        if (sm_origin[sid] != g - 1 || fr_epoch[g - 1] != fr_epoch[g])
          fail($sformatf("bench: the stream of frame %0d pairs with frame %0d, the expectation is unknown", sm_origin[sid], g));
        avail = (sm_planned[sid] * 64) / 80;
        fr_under[g] = min_int(avail, fr_blocks[g]);
        note($sformatf("frame %0d (number %0d) starts: paired with the stream of frame %0d (tuser %0d cycles ahead), overdrive to block %0d of %0d",
                       g, fr_number[g], sm_origin[sid], c - sm_accept[sid], fr_under[g], fr_blocks[g]));
      end else begin
        fr_paired[g] = 0;
        fr_under[g] = 0;
        owed++;
        note($sformatf("frame %0d (number %0d) starts: no stream frame has begun, no overdrive, %0d drop(s) owed",
                       g, fr_number[g], owed));
        if (rp_active && rp_origin == g - 1 && rp_beat == 0 && rp_want >= 0 && rp_want + 24 <= c - TUSER_LEAD)
          fail($sformatf("prev_tready held low: the stream of frame %0d waited from cycle %0d", g - 1, rp_want));
        else if (expect_all_paired)
          fail($sformatf("frame %0d passes without overdrive in a run where every frame must pair", g));
      end
    end
  endtask

  // current-frame stream

  task automatic cur_step(int c);
    bit valid;
    bit ready;
    logic [63:0] data;
    bit last;
    bit user;
    valid = cur_tvalid;
    data = cur_tdata;
    last = cur_tlast;
    user = cur_tuser;
    ready = cur_ready_policy(c);
    cur_tready = ready;
    if (!ready) cs_drained = 0;
    else if (!valid && cs_left == 0) cs_drained = 1;
    if (valid && ready && c >= JUDGE_FROM && stim_rst_n(c)) dma_receive(c, data, last, user);
  endtask

  function automatic bit cur_ready_policy(int c);
    bit ready;
    int g;
    int i;
    g = frame_at_cycle(c);
    i = pixidx_at_cycle(c);
    if (!stim_rst_n(c)) begin
      ready = 1;
    end else if (cs_left > 0) begin
      cs_left--;
      ready = 0;
      if (cs_left == 0) cs_last_end = c + 1;
    end else if (cur_stall_trigger(c, g, i)) begin
      ready = 0;
    end else if (run_workload) begin
      // random ready resumes only after the buffer has recovered from the last stall
      ready = ((g >= 0 || c < cs_last_end + 100) && c >= cs_last_end + 48) ? ($urandom_range(4) != 0) : 1'b1;
      if (c >= cs_last_end + cs_next_gap && g >= 0 && i >= 0 && fr_blocks[g] - i / 4 >= 12
          && c + STALL_COVER + 60 <= fr_end[g])
        ready = 1;
    end else if (run_cur_errors && c >= cs_random_from) begin
      ready = (cs_zero_run >= 16) ? 1'b1 : $urandom_range(1) != 0;
      cs_random_cycles++;
    end else begin
      ready = 1;
    end
    if (ready) begin
      cs_high_run++;
      cs_zero_run = 0;
    end else begin
      cs_high_run = 0;
      cs_zero_run++;
    end
    return ready;
  endfunction

  // a triggered stall holds cur_tready low from this cycle on
  function automatic bit cur_stall_trigger(int c, int g, int i);
    int len;
    int bp;
    int gp;
    int coming;
    if (g < 0 || i < 0 || fr_end[g] < 0 || cs_high_run < 8 || !cs_drained) return 0;
    len = 0;
    if (run_stalls) begin
      bp = i % 4;
      gp = (i / 4) % 4;
      if (fr_blocks[g] - i / 4 < 12 || c + STALL_COVER + 40 > fr_end[g] || r3c_done[bp][gp]) return 0;
      r3c_done[bp][gp] = 1;
      r3c_count++;
      len = STALL_COVER;
      note($sformatf("cur stall %0d: cur_tready low for %0d cycles at block phase %0d, gearbox phase %0d (frame %0d, beat %0d)",
                     r3c_count, len, bp, gp, g, i));
    end else if (run_workload) begin
      if (c < cs_last_end + cs_next_gap || fr_blocks[g] - i / 4 < 12 || c + STALL_COVER + 60 > fr_end[g]) return 0;
      len = STALL_COVER;
      cs_next_gap = 100 + $urandom_range(150);
      note($sformatf("cur stall: cur_tready low for %0d cycles (frame %0d, beat %0d)", len, g, i));
    end else if (run_cur_errors && !plan_short_done && fr_number[g] == 2) begin
      if (c < fr_rise[g] + 24 || fr_blocks[g] - i / 4 < 44) return 0;
      len = 160;
      coming = 0;
      cur_min_blocks[g] = 0;
      for (int b = 0; b < fr_blocks[g]; b++) begin
        int done_at;
        done_at = pix_cycle[fr_first_pix[g] + 4 * b + 3];
        if (done_at + 2 * COMP_LATENCY < c + STALL_COVER) cur_min_blocks[g] = b + 1;
        if (done_at >= c && done_at < c + len - 2 * COMP_LATENCY) coming++;
      end
      if (coming < 24) fail($sformatf("bench: the cur stall in frame %0d cannot force an overflow (%0d blocks)", g, coming));
      cur_mode[g] = 1;
      fr_disturbed[g + 1] = 1;
      plan_short_done = 1;
      note($sformatf("cur stall beyond the cover: cur_tready low for %0d cycles in frame %0d from beat %0d; frame must end early with at least %0d blocks",
                     len, g, i, cur_min_blocks[g]));
    end else if (run_cur_errors && !plan_lost_done && fr_number[g] == 4) begin
      if (c < fr_rise[g] + 24 || fr_blocks[g] - i / 4 < 40) return 0;
      if (g + 2 >= nframes || fr_epoch[g + 2] != fr_epoch[g] || !fr_completed[g + 1]
          || fr_end[g + 1] + 60 > fr_rise[g + 2]) begin
        fail("bench: no room for the whole-frame cur stall");
        plan_lost_done = 1;
        return 0;
      end
      len = fr_end[g + 1] + 20 - c;
      cur_mode[g] = 1;
      cur_mode[g + 1] = 2;
      cur_min_blocks[g] = 1;
      fr_disturbed[g + 1] = 1;
      fr_disturbed[g + 2] = 1;
      plan_lost_done = 1;
      note($sformatf("cur stall over a whole frame: cur_tready low for %0d cycles from frame %0d beat %0d to after frame %0d",
                     len, g, i, g + 1));
    end
    if (len == 0) return 0;
    cs_left = len - 1;
    cs_drained = 0;
    cs_count++;
    return 1;
  endfunction

  task automatic dma_receive(int c, logic [63:0] data, bit last, bit user);
    if (user) begin
      if (rx_open) fail($sformatf("cur_tuser before cur_tlast of the frame of frame %0d", rx_origin));
      rx_open = 1;
      rx_origin = cur_next_frame;
      rx_start = store_wp;
      rx_len = 0;
      if (cur_next_frame >= nframes || fr_rise[cur_next_frame] >= c) begin
        fail("cur_tuser with no started frame to send");
        rx_origin = nframes;
      end
      cur_next_frame++;
    end else if (!rx_open) begin
      fail($sformatf("cur beat outside a frame: %h", data));
      return;
    end
    if (store_wp >= STORE_MAX) begin
      fail("bench: DMA store full");
      return;
    end
    store_data[store_wp] = data;
    store_wp++;
    rx_len++;
    if (last) begin
      rx_open = 0;
      if (rx_origin < nframes) begin
        check_cur_frame(rx_origin, rx_start, rx_len, c);
        sq_origin.push_back(rx_origin);
        sq_start.push_back(rx_start);
        sq_len.push_back(rx_len);
        sq_ready.push_back(c + 1);
      end
    end
  endtask

  task automatic check_cur_frame(int g, int start, int len, int c);
    int j;
    int s;
    int bits;
    logic [63:0] mask;
    logic [63:0] want;
    int bad;
    j = frame_cf[g];
    if (j < 0) begin
      fail($sformatf("cur frame for frame %0d, which cur.hex does not list", g));
      return;
    end
    cf_done[j] = 1;
    bad = 0;
    if (cur_mode[g] == 2) begin
      // lost frame as one zero beat
      if (len != 1 || store_data[start] != '0)
        fail($sformatf("cur frame of frame %0d should be lost (one zero beat), got %0d beats", g, len));
      else note($sformatf("cur frame of frame %0d received: lost, one zero beat", g));
      return;
    end
    if (cur_mode[g] == 0 || len == cf_len[j]) begin
      if (len != cf_len[j]) fail($sformatf("cur frame of frame %0d has %0d beats, expected %0d", g, len, cf_len[j]));
      for (int b = 0; b < len && b < cf_len[j]; b++) begin
        if (store_data[start + b] != cur_mem[cf_start[j] + b][63:0]) begin
          if (bad < 4) fail($sformatf("cur frame of frame %0d beat %0d: expected %h, got %h",
                                      g, b, cur_mem[cf_start[j] + b][63:0], store_data[start + b]));
          bad++;
        end
      end
      if (cur_mode[g] == 1) fail($sformatf("cur frame of frame %0d complete, an overflow was expected", g));
      if (cur_ideal && fr_completed[g] && c > fr_end[g] + CUR_DRAIN_LIMIT)
        fail($sformatf("cur frame of frame %0d ended %0d cycles after its pixels", g, c - fr_end[g]));
      note($sformatf("cur frame of frame %0d received: %0d beats, %0d cycles after its pixels", g, len, c - fr_end[g]));
      return;
    end

    // overflow keeps a zero-padded prefix of whole blocks
    s = (len * 64) / 80;
    if ((s * 80 + 63) / 64 != len || s < 1 || s >= fr_blocks[g]) begin
      fail($sformatf("cur frame of frame %0d has %0d beats, not a prefix of whole blocks", g, len));
      return;
    end
    if (s < cur_min_blocks[g])
      fail($sformatf("cur frame of frame %0d kept %0d blocks, the stall cover guarantees %0d", g, s, cur_min_blocks[g]));
    for (int b = 0; b < len; b++) begin
      want = cur_mem[cf_start[j] + b][63:0];
      if (b == len - 1) begin
        bits = s * 80 - 64 * (len - 1);
        mask = (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
        want = want & mask;
      end
      if (store_data[start + b] != want) begin
        if (bad < 4) fail($sformatf("cur frame of frame %0d (prefix of %0d blocks) beat %0d: expected %h, got %h",
                                    g, s, b, want, store_data[start + b]));
        bad++;
      end
    end
    note($sformatf("cur frame of frame %0d received: overflow, %0d of %0d blocks in %0d beats", g, s, fr_blocks[g], len));
  endtask

  // current frames that must be out within the drain limit when cur_tready stays high
  task automatic cur_deadlines(int c);
    int g;
    while (cur_deadline_ptr < nframes) begin
      g = cur_deadline_ptr;
      if (!fr_completed[g]) begin
        cur_deadline_ptr++;
      end else if (fr_end[g] + CUR_DRAIN_LIMIT < c) begin
        if (cur_ideal && frame_cf[g] >= 0 && !cf_done[frame_cf[g]] && !cf_skipped[frame_cf[g]])
          fail($sformatf("cur frame of frame %0d not received %0d cycles after its pixels", g, CUR_DRAIN_LIMIT));
        cur_deadline_ptr++;
      end else begin
        break;
      end
    end
  endtask

  // replay of stored frames

  task automatic prev_step(int c);
    bit ready_now;
    bit present;
    ready_now = prev_tready;
    present = 0;
    if (!stim_rst_n(c) || c < JUDGE_FROM) begin
      pv_pending = 0;
      drive_prev_idle();
      return;
    end
    if (run_reset && c > 0 && !stim_rst_n(c - 1)) start_stray(c);
    if (pv_pending) present = 1;
    else present = choose_prev_beat(c, ready_now);
    if (present) begin
      prev_tvalid = 1'b1;
      prev_tdata = pv_data;
      prev_tuser = pv_user;
      prev_tlast = pv_last;
    end else begin
      drive_prev_idle();
    end
    if (present && ready_now) prev_accept(c);
    pv_pending = present && !ready_now;
    if (ready_now && !present && rp_active) ps_filled = 0;
    else if (!ready_now && rp_active && ps_left == 0) ps_filled = 1;
  endtask

  // The workload holds idle inputs steady for the power windows, and other runs drive noise around the handshake.
  task automatic drive_prev_idle();
    prev_tvalid = 1'b0;
    if (!quiet_inputs) begin
      prev_tdata = {$urandom, $urandom};
      prev_tuser = 1'($urandom_range(1));
      prev_tlast = 1'($urandom_range(1));
    end
  endtask

  function automatic int replay_target(int origin);
    if (origin + 1 < nframes && fr_epoch[origin + 1] == fr_epoch[origin]) return origin + 1;
    return -1;
  endfunction

  function automatic void start_replay(int c);
    int target;
    int n;
    rp_origin = sq_origin.pop_front();
    rp_start = sq_start.pop_front();
    rp_len = sq_len.pop_front();
    void'(sq_ready.pop_front());
    rp_active = 1;
    rp_beat = 0;
    rp_send = rp_len;
    rp_tlast_beat = rp_len - 1;
    rp_late_until = 0;
    rp_want = -1;
    rp_stream = -1;
    target = replay_target(rp_origin);
    if (run_prev_errors && target >= 0) begin
      if (fr_number[target] == 4 && !plan_late_set) begin
        // tuser after the frame mark, so the frame passes plain and the stream is dropped
        rp_late_until = fr_rise[target] + 10;
        plan_late_set = 1;
        plan_late_frame = target;
        fr_disturbed[target] = 1;
        note($sformatf("plan: the stream of frame %0d begins late, at cycle %0d or after", rp_origin, rp_late_until));
      end else if (fr_number[target] == 6 && !plan_cut_done) begin
        // early tlast that does not complete a block
        n = rp_len / 2;
        if (n % 5 == 0) n--;
        if (n < 1) n = 1;
        rp_send = n;
        rp_tlast_beat = n - 1;
        plan_cut_done = 1;
        fr_disturbed[target] = 1;
        if ((n * 64) / 80 >= fr_blocks[target]) fail("bench: the cut stream still covers its frame");
        note($sformatf("plan: the stream of frame %0d ends with tlast after %0d of %0d beats", rp_origin, n, rp_len));
      end else if (fr_number[target] == 7 && !plan_trunc_done) begin
        // stream stops without tlast, so the next tuser ends it
        n = rp_len / 2 + 1;
        if (n % 5 == 0) n++;
        if (n >= rp_len) n = rp_len - 1;
        rp_send = n;
        rp_tlast_beat = -1;
        plan_trunc_done = 1;
        fr_disturbed[target] = 1;
        if ((n * 64) / 80 >= fr_blocks[target]) fail("bench: the truncated stream still covers its frame");
        note($sformatf("plan: the stream of frame %0d stops after %0d of %0d beats without tlast", rp_origin, n, rp_len));
      end
    end
  endfunction

  // tuser is kept out of the cycles where the pairing outcome is open
  function automatic bit in_tuser_window(int c);
    while (win_ptr < nframes && fr_rise[win_ptr] < c - 1) win_ptr++;
    return (win_ptr < nframes) && (c >= fr_rise[win_ptr] - (TUSER_LEAD - 1));
  endfunction

  // A stray stream frame offered from the first cycle with rst_n high begins before the first
  // frame start after the reset, so the block must take it and drop it.
  function automatic void start_stray(int c);
    int next_rise;
    next_rise = NEVER;
    for (int i = 0; i < nframes; i++) begin
      if (fr_rise[i] >= c && fr_rise[i] < next_rise) next_rise = fr_rise[i];
    end
    if (next_rise < c + STRAY_ROOM) begin
      note($sformatf("reset: no stray stream frame, a frame starts in cycle %0d", next_rise));
      return;
    end
    stray_active = 1;
    stray_beat = 0;
    stray_rise = c;
    stray_planned++;
    note("reset: the DMA offers a stray stream frame from the first cycle with rst_n high");
  endfunction

  function automatic bit choose_prev_beat(int c, bit ready_now);
    if (stray_active) begin
      pv_data = {$urandom, $urandom};
      pv_user = (stray_beat == 0);
      pv_last = (stray_beat == STRAY_BEATS - 1);
      return 1;
    end
    if (!rp_active && sq_origin.size() > 0 && sq_ready[0] <= c) start_replay(c);
    prev_stall_engine(c);
    if (ps_left > 0) begin
      ps_left--;
      if (ps_left == 0) ps_last_end = c + 1;
      return 0;
    end
    if (!rp_active) return 0;
    if (ps_gate && !ready_now) return 0;
    if (rp_beat == 0) begin
      if (c < rp_late_until) return 0;
      if (in_tuser_window(c)) return 0;
      if (rp_want < 0) rp_want = c;
      if (!ready_now) return 0;
    end else if (run_workload && !ps_gate && $urandom_range(9) == 0) begin
      return 0;
    end
    pv_data = store_data[rp_start + rp_beat];
    pv_user = (rp_beat == 0);
    pv_last = (rp_beat == rp_tlast_beat);
    return 1;
  endfunction

  task automatic prev_accept(int c);
    int sid;
    if (stray_active) begin
      if (epoch_started) fail("bench: a stray stream beat was taken after the first frame start");
      if (pv_user)
        note($sformatf("reset: stray stream frame taken from cycle %0d, %0d cycles after rst_n rose, before the first frame start",
                       c, c - stray_rise));
      stray_beat++;
      if (stray_beat == STRAY_BEATS) begin
        stray_active = 0;
        stray_taken++;
      end
      return;
    end
    if (pv_user) begin
      if (stream_total >= STREAM_MAX) begin
        fail("bench: too many stream frames");
        return;
      end
      sid = stream_total;
      stream_total++;
      sm_origin[sid] = rp_origin;
      sm_planned[sid] = rp_send;
      sm_accept[sid] = c;
      sm_dropped[sid] = 0;
      rp_stream = sid;
      if (!epoch_started) begin
        sm_dropped[sid] = 1;
        note($sformatf("stream of frame %0d begins before the first frame start: discarded", rp_origin));
      end else if (owed > 0) begin
        owed--;
        sm_dropped[sid] = 1;
        note($sformatf("stream of frame %0d begins: dropped for a frame that passed without it", rp_origin));
      end else begin
        pair_queue.push_back(sid);
        note($sformatf("stream of frame %0d begins: %0d beats planned", rp_origin, rp_send));
      end
    end
    rp_beat++;
    if (rp_beat >= rp_send) rp_active = 0;
  endtask

  // A stall starts only when the port has refused a beat since the DMA last held one back, so the buffer is full.
  function automatic void prev_stall_engine(int c);
    int g;
    int i;
    int bp;
    int gp;
    int len;
    int c0;
    int need;
    if (ps_left > 0) return;
    ps_gate = run_stalls;
    g = frame_at_cycle(c);
    i = pixidx_at_cycle(c);
    if (g < 0 || i < 0 || !rp_active || fr_number[g] < 2 || !fr_paired[g] || rp_stream != fr_stream[g] || fr_end[g] < 0)
      return;
    if (rp_send - rp_beat < 12) return;
    len = 0;
    if (run_stalls) begin
      bp = i % 4;
      gp = rp_beat % 5;
      if (fr_blocks[g] - i / 4 < 12 || c + STALL_COVER + 40 > fr_end[g] || c - ps_last_end < 16 || r3p_done[bp][gp])
        return;
      if (!ps_filled) return;
      r3p_done[bp][gp] = 1;
      r3p_count++;
      len = STALL_COVER;
      note($sformatf("prev stall %0d: prev_tvalid low for %0d cycles at block phase %0d, gearbox phase %0d (frame %0d, beat %0d)",
                     r3p_count, len, bp, gp, g, i));
    end else if (run_workload) begin
      if (c < ps_last_end + ps_next_gap || fr_blocks[g] - i / 4 < 12 || c + ps_next_len + 40 > fr_end[g]) return;
      ps_gate = 1;
      if (!ps_filled) return;
      len = ps_next_len;
      ps_next_len = ($urandom_range(1) != 0) ? STALL_COVER : 1 + $urandom_range(STALL_COVER - 2);
      ps_next_gap = 48 + $urandom_range(120);
      note($sformatf("prev stall: prev_tvalid low for %0d cycles (frame %0d, beat %0d)", len, g, i));
    end else if (run_prev_errors) begin
      if (plan_long_done || fr_number[g] != 3 || c < fr_rise[g] + 40 || fr_blocks[g] - i / 4 < 48) return;
      ps_gate = 1;
      if (!ps_filled) return;
      len = 120;
      c0 = (rp_beat * 64) / 80;
      plan_long_done = 1;
      fr_disturbed[g] = 1;
      if (4 * c0 >= fr_beats[g]) begin
        fail("bench: the long prev stall starts after the stream covers the frame");
      end else begin
        need = pix_cycle[fr_first_pix[g] + 4 * c0];
        if (need + COMP_LATENCY + 4 > c + len)
          fail($sformatf("bench: the prefetch buffer reaches block %0d, too far for the long stall to force an underrun", c0));
        fr_under[g] = min_int(fr_under[g], c0);
      end
      note($sformatf("prev stall beyond the cover: prev_tvalid low for %0d cycles in frame %0d from beat %0d; %0d beats taken, underrun at block %0d",
                     len, g, i, rp_beat, c0));
    end
    if (len == 0) return;
    ps_left = len;
    ps_filled = 0;
    ps_count++;
  endfunction

  // stimulus drive

  task automatic drive_stimulus(int c);
    logic [63:0] word;
    word = stim_word(c);
    rst_n = word[63];
    pix_in_valid = word[62];
    pix_in_frame = word[61];
    pix_in_line = word[60];
    pix_in_data = word[59:0];
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = quiet_inputs ? 16'd0 : 16'($urandom);
    if (reset_falls_at(c)) begin
      ready_deadline = -1;
    end
    if (c > 0 && c < stim_count && word[63] && !stim_rst_n(c - 1)) begin
      ready_deadline = c + RESET_HIGH + 16;
      ready_seen = 0;
      note("reset: rst_n rises");
    end
  endtask

  // run end

  function automatic bit late_stream_dropped();
    for (int sid = 0; sid < stream_total; sid++) begin
      if (sm_origin[sid] == plan_late_frame - 1) return sm_dropped[sid];
    end
    return 0;
  endfunction

  task automatic final_checks();
    int j;
    bit plain_possible;
    string pairing;
    if (pix_count > 0 && latency < 0) fail("no pixel beat left the design");
    if (pix_next < pix_count) fail($sformatf("%0d pixel beats never left", pix_count - pix_next));
    for (int i = 0; i < cf_total; i++) begin
      if (!cf_done[i] && !cf_skipped[i]) fail($sformatf("cur frame of frame %0d never received", cf_frame[i]));
    end
    if (rx_open) fail($sformatf("cur frame of frame %0d has no tlast at the end", rx_origin));

    // disturbed frames show what the disturbance did
    for (int g = 0; g < nframes; g++) begin
      if (!fr_disturbed[g] || fr_checked[g] == 0) continue;
      if (fr_paired[g] && fr_under[g] > 0 && fr_od_seen[g] == 0)
        fail($sformatf("frame %0d: no overdriven beat differing from the target before block %0d", g, fr_under[g]));
      plain_possible = !fr_paired[g] || fr_under[g] < fr_blocks[g];
      if (plain_possible && fr_target_seen[g] == 0)
        fail($sformatf("frame %0d: the lost overdrive is not visible (od equals target after block %0d)", g, fr_under[g]));
      pairing = fr_paired[g] ? "paired" : "unpaired";
      note($sformatf("disturbed frame %0d: %s, overdrive to block %0d of %0d, %0d overdriven and %0d plain beats seen",
                     g, pairing, fr_paired[g] ? fr_under[g] : 0, fr_blocks[g], fr_od_seen[g], fr_target_seen[g]));
    end

    // plans carried out
    if (run_prev_errors) begin
      if (!plan_long_done) fail("the prev stall beyond the cover did not take place");
      if (!plan_late_set || plan_late_frame < 0 || fr_paired[plan_late_frame] || !late_stream_dropped())
        fail("the late tuser did not take place, or its stream frame was not dropped");
      if (!plan_cut_done) fail("the cut tlast did not take place");
      if (!plan_trunc_done) fail("the tuser before tlast did not take place");
    end
    if (run_cur_errors) begin
      if (!plan_short_done) fail("the cur stall beyond the cover did not take place");
      if (!plan_lost_done) fail("the whole-frame cur stall did not take place");
      if (cs_random_cycles < 200) fail("random cur_tready ran for too few cycles");
    end
    if (run_stalls) begin
      for (int bp = 0; bp < 4; bp++) begin
        j = 0;
        for (int gp = 0; gp < 5; gp++) if (r3p_done[bp][gp]) j++;
        $display("prev stalls at block phase %0d: %0d gearbox phases", bp, j);
        if (j < 4) fail($sformatf("prev stalls reached only %0d gearbox phases at block phase %0d", j, bp));
      end
      if (r3c_count < 16) fail($sformatf("cur stalls reached only %0d of 16 phase pairs", r3c_count));
    end
    if (run_reset) begin
      if (stray_taken < 4 || stray_taken + stray_cut != stray_planned)
        fail($sformatf("stray stream frames: %0d offered, %0d taken, %0d withdrawn by a reset",
                       stray_planned, stray_taken, stray_cut));
    end
    if (run_workload) begin
      if (ps_count < 4) fail($sformatf("only %0d prev stalls in the workload", ps_count));
      if (cs_count < 4) fail($sformatf("only %0d cur stalls in the workload", cs_count));
      if (od_distinct_seen == 0) fail("the workload has no overdriven beat that differs from its target");
    end
  endtask

  task automatic finish_run();
    if (case_ok) final_checks();
    $display("FIGURE cycles %0d", cycle);
    if (run_workload && active_input_cycles > 0) begin
      $display("FIGURE pixels_per_cycle %0.4f", (2.0 * out_beats) / active_input_cycles);
      $display("FIGURE active_start_ns %0.3f", t_active_start);
      $display("FIGURE active_end_ns %0.3f", t_active_end);
      $display("FIGURE idle_start_ns %0.3f", t_idle_start);
      $display("FIGURE idle_end_ns %0.3f", t_idle_end);
    end
    $display("summary: %0d cycles, %0d pixel beats out, %0d overdriven beats differing from target, %0d prev stalls, %0d cur stalls",
             cycle, out_beats, od_distinct_seen, ps_count, cs_count);
    if (errors > 0) $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Outputs of cycle c are stable at its falling edge, where the inputs for cycle c are applied.

  task automatic one_cycle(int c);
    if (c >= JUDGE_FROM) check_outputs(c);
    frame_events(c);
    if (reset_falls_at(c)) dma_reset(c);
    cur_step(c);
    prev_step(c);
    drive_stimulus(c);
    if (cur_ideal) cur_deadlines(c);

    // power window times
    if (c == fig_active_start) t_active_start = $realtime;
    if (c == fig_active_end) t_active_end = $realtime;
    if (c == fig_idle_start) t_idle_start = $realtime;
    if (c == fig_idle_end) t_idle_end = $realtime;

    if (c % 5000 == 0 && c > 0)
      note($sformatf("progress: %0d of %0d stimulus cycles, %0d pixel beats out", c, stim_count, out_beats));

    // end or watchdog
    if (c >= stim_count + ((latency > 0) ? latency : 0) + 64 && pix_next >= pix_count && !rx_open) begin
      run_done = 1;
      for (int i = 0; i < cf_total; i++) if (!cf_done[i] && !cf_skipped[i]) run_done = 0;
    end
    if (c >= stim_count + DRAIN_CYCLES) begin
      fail("watchdog: outputs still pending long after the stimulus ended");
      run_done = 1;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      run_done = 1;
    end
  endtask

  initial begin
    int c;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pix_in_valid = 1'b0;
    pix_in_frame = 1'b0;
    pix_in_line = 1'b0;
    pix_in_data = '0;
    prev_tvalid = 1'b0;
    prev_tdata = '0;
    prev_tlast = 1'b0;
    prev_tuser = 1'b0;
    cur_tready = 1'b1;
    for (int i = 0; i < HISTORY_MAX; i++) out_marks[i] = 3'b000;

    period_ns = 0.9259;
    if (!$value$plusargs("period_ns=%f", period_ns)) fail("no +period_ns given");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    $display("mimas_odc_tb: test %s, clock period %0.4f ns", test_name, period_ns);

    load_case();
    if (errors == 0) analyse_stimulus();
    if (errors == 0) plan_run();
    if (errors > 0) begin
      $display("case files unusable");
      finish_run();
    end
    case_ok = 1;

    c = 0;
    forever begin
      @(negedge clk);
      cycle = c;
      one_cycle(c);
      if (run_done) break;
      c++;
    end
    finish_run();
  end

endmodule
