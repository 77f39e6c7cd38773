// Previous-frame decompressor

module odc_decomp
  import odc_pkg::*;
#(
  parameter int PREFETCH_BLOCKS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,

  input  logic [1:0]  beat_kind,
  input  logic        beat_started,
  input  logic        beat_first,
  input  logic        frame_start,
  input  logic        frame_end,

  output logic [59:0] lane_prev,
  output logic [59:0] lane_prev_lo,
  output logic [59:0] lane_prev_hi,
  output logic        lane_prev_ok,

  input  logic        prev_tvalid,
  input  logic [63:0] prev_tdata,
  input  logic        prev_tlast,
  input  logic        prev_tuser,
  output logic        prev_tready
);

  // The first block after a stall is readable 2 cycles after its beat is taken at the
  // pins, or 3 when the gearbox was empty, so a stall of 4 * PREFETCH_BLOCKS cycles leaves
  // a gap of 4 * PREFETCH_BLOCKS + 3 cycles, which holds at most PREFETCH_BLOCKS + 1 block
  // slots. The ready rule reserves room only for beats that complete a block, so one block
  // beyond the stall cover is enough.
  localparam int CAPACITY = PREFETCH_BLOCKS + 1;
  localparam int COUNT_BITS = $clog2(CAPACITY + 4);
  localparam int BLOCK_BITS = 80;

  // A kept stream frame carries a 4-bit tag. At most 7 kept frames may wait unpaired, so
  // tags ahead of the frame in use stay within half the tag range.
  localparam int TAG_BITS = 4;
  localparam logic [TAG_BITS-1:0] TAG_RESET = '1;
  localparam int BALANCE_BITS = 8;
  localparam logic signed [BALANCE_BITS-1:0] BALANCE_MAX = 8'sd7;
  localparam logic signed [BALANCE_BITS-1:0] BALANCE_MIN = 8'sh80;

  // slot stages, counted in registers from the beat bus
  localparam int START_STAGE = COMP_LATENCY - 3;
  localparam int POP_STAGE = COMP_LATENCY - 2;

  logic gated_clk;
  logic gate_enable;
  logic beat_busy;
  logic slots_busy;
  logic ready_room;

  // slot delay line
  logic slot_pixel [1:POP_STAGE];
  logic slot_first [1:POP_STAGE];
  logic slot_frame_end [1:POP_STAGE];
  logic slot_frame_start [1:START_STAGE];
  logic slot_paired [2:START_STAGE];

  // port register
  logic        port_accept;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_user;

  // pairing
  logic                           started_seen;
  logic signed [BALANCE_BITS-1:0] balance;
  logic signed [BALANCE_BITS-1:0] balance_after_user;
  logic                           user_beat;
  logic                           user_counted;
  logic                           user_kept;
  logic                           start_counted;
  logic                           start_paired;

  // stream frame and gearbox
  logic                  in_stream;
  logic                  stream_keep;
  logic [TAG_BITS-1:0]   stream_tag;
  logic [TAG_BITS-1:0]   next_tag;
  logic [2:0]            phase;
  logic [63:0]           residue;
  logic                  frame_beat;
  logic                  beat_keep;
  logic [TAG_BITS-1:0]   beat_tag;
  logic [TAG_BITS-1:0]   stream_distance;
  logic [2:0]            beat_phase;
  logic [2:0]            phase_after;
  logic [BLOCK_BITS-1:0] block_data;
  logic                  block_ready;
  logic                  block_write;

  // prefetch buffer
  logic [BLOCK_BITS-1:0] buffer_data [CAPACITY];
  logic [TAG_BITS-1:0]   buffer_tag [CAPACITY];
  logic [CAPACITY-1:0]   write_select;
  logic [CAPACITY-1:0]   read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserve;
  logic [BLOCK_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]   head_tag;
  logic [TAG_BITS-1:0]   head_distance;
  logic                  head_valid;
  logic                  head_live;
  logic                  head_dead;

  // frame in use
  logic                frame_active;
  logic [TAG_BITS-1:0] read_tag;
  logic                block_need;
  logic                block_take;
  logic                block_pop;
  logic                frame_kill;
  logic                block_ok;
  logic [1:0]          beat_index;

  // decode slot
  logic [BLOCK_BITS-1:0] block_hold;
  logic                  decode_ok;
  logic [1:0]            decode_index;

  // clock gate
  assign beat_busy = ((beat_kind == KIND_PIXEL) & beat_started) | frame_start | frame_end;

  always_comb begin
    slots_busy = decode_ok | lane_prev_ok;
    for (int stage = 1; stage <= POP_STAGE; stage++) begin
      slots_busy = slots_busy | slot_pixel[stage] | slot_frame_end[stage];
    end
    for (int stage = 1; stage <= START_STAGE; stage++) begin
      slots_busy = slots_busy | slot_frame_start[stage];
    end
  end

  // The gate stays open while prev_tready is high or about to rise, because a beat taken at
  // the pins must be caught by the port register in that same cycle.
  assign gate_enable = rst | beat_busy | slots_busy | port_accept | prev_tready | ready_room | head_dead;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // north port register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      port_accept <= 1'b0;
    end else begin
      port_accept <= prev_tvalid & prev_tready;
    end
  end

  always_ff @(posedge gated_clk) begin
    port_data <= prev_tdata;
    port_last <= prev_tlast;
    port_user <= prev_tuser;
  end

  // slot marks
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= POP_STAGE; stage++) begin
        slot_pixel[stage] <= 1'b0;
        slot_first[stage] <= 1'b0;
        slot_frame_end[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= START_STAGE; stage++) begin
        slot_frame_start[stage] <= 1'b0;
      end
      for (int stage = 2; stage <= START_STAGE; stage++) begin
        slot_paired[stage] <= 1'b0;
      end
    end else begin
      slot_pixel[1] <= (beat_kind == KIND_PIXEL) & beat_started;
      slot_first[1] <= (beat_kind == KIND_PIXEL) & beat_started & beat_first;
      slot_frame_end[1] <= frame_end;
      slot_frame_start[1] <= frame_start;
      slot_paired[2] <= start_paired;
      for (int stage = 2; stage <= POP_STAGE; stage++) begin
        slot_pixel[stage] <= slot_pixel[stage - 1];
        slot_first[stage] <= slot_first[stage - 1];
        slot_frame_end[stage] <= slot_frame_end[stage - 1];
      end
      for (int stage = 2; stage <= START_STAGE; stage++) begin
        slot_frame_start[stage] <= slot_frame_start[stage - 1];
      end
      for (int stage = 3; stage <= START_STAGE; stage++) begin
        slot_paired[stage] <= slot_paired[stage - 1];
      end
    end
  end

  // Pairing by count. A tuser in the port register and a frame start in the first slot in
  // the same cycle count in that order, so a tuser taken at the pins up to the cycle in
  // which frame_start is on the beat bus is in time. A positive balance counts kept stream
  // frames still unpaired, a negative one the owed drops.
  assign user_beat = port_accept & port_user;
  assign user_counted = user_beat & started_seen & (balance != BALANCE_MAX);
  assign user_kept = user_counted & ~balance[BALANCE_BITS-1];
  assign balance_after_user = balance + {{(BALANCE_BITS-1){1'b0}}, user_counted};
  assign start_counted = slot_frame_start[1] & started_seen;
  assign start_paired = start_counted & (balance_after_user > 0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started_seen <= 1'b0;
      balance <= '0;
    end else begin
      started_seen <= started_seen | slot_frame_start[1];
      if (start_counted & (balance_after_user != BALANCE_MIN)) begin
        balance <= balance_after_user - 8'sd1;
      end else begin
        balance <= balance_after_user;
      end
    end
  end

  // stream framing
  assign frame_beat = port_accept & (port_user | in_stream);
  assign stream_distance = stream_tag - read_tag;
  assign beat_keep = port_user ? user_kept : (stream_keep & ~stream_distance[TAG_BITS-1]);
  assign beat_tag = port_user ? next_tag : stream_tag;
  assign beat_phase = port_user ? 3'd0 : phase;
  assign block_ready = frame_beat & (beat_phase != 3'd0);
  assign block_write = block_ready & beat_keep;

  always_comb begin
    phase_after = phase;
    if (frame_beat) begin
      if (port_last | (beat_phase == 3'd4)) begin
        phase_after = 3'd0;
      end else begin
        phase_after = beat_phase + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      in_stream <= 1'b0;
      stream_keep <= 1'b0;
      stream_tag <= '0;
      next_tag <= '0;
      phase <= 3'd0;
    end else begin
      if (frame_beat) begin
        in_stream <= ~port_last;
        stream_keep <= beat_keep;
        stream_tag <= beat_tag;
      end
      if (user_kept) begin
        next_tag <= next_tag + 1'b1;
      end
      phase <= phase_after;
    end
  end

  // Gearbox: the residue holds 64, 48, 32 or 16 stream bits in phases 1 to 4.
  always_comb begin
    case (beat_phase)
      3'd1:    block_data = {port_data[15:0], residue[63:0]};
      3'd2:    block_data = {port_data[31:0], residue[47:0]};
      3'd3:    block_data = {port_data[47:0], residue[31:0]};
      default: block_data = {port_data[63:0], residue[15:0]};
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (frame_beat) begin
      case (beat_phase)
        3'd0:    residue <= port_data;
        3'd1:    residue[47:0] <= port_data[63:16];
        3'd2:    residue[31:0] <= port_data[63:32];
        3'd3:    residue[15:0] <= port_data[63:48];
        default: ;
      endcase
    end
  end

  // prefetch buffer write
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < CAPACITY; entry++) begin
      if (block_write & write_select[entry]) begin
        buffer_data[entry] <= block_data;
      end
    end
  end

  // The tags reset to one behind read_tag, the tag of a dropped frame, so that an entry never
  // reads as live before its first write and the head logic never sees an unknown tag.
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < CAPACITY; entry++) begin
      if (rst) begin
        buffer_tag[entry] <= TAG_RESET;
      end else if (block_write & write_select[entry]) begin
        buffer_tag[entry] <= beat_tag;
      end
    end
  end

  // The ready rule counts the block completed now, one from a beat that may be taken now,
  // and one from a beat that may be taken next cycle. It leaves out the pop of this cycle
  // to keep the pop decision off this path.
  assign reserve = count
                 + COUNT_BITS'(block_ready)
                 + COUNT_BITS'(prev_tready & (phase_after != 3'd0))
                 + COUNT_BITS'(prev_tready | (phase_after != 3'd0));
  assign ready_room = reserve <= COUNT_BITS'(CAPACITY);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_select <= CAPACITY'(1);
      read_select <= CAPACITY'(1);
      count <= '0;
    end else begin
      if (block_write) begin
        write_select <= {write_select[CAPACITY-2:0], write_select[CAPACITY-1]};
      end
      if (block_pop) begin
        read_select <= {read_select[CAPACITY-2:0], read_select[CAPACITY-1]};
      end
      count <= count + COUNT_BITS'(block_write) - COUNT_BITS'(block_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | rst_next) begin
      prev_tready <= 1'b0;
    end else begin
      prev_tready <= ready_room;
    end
  end

  // buffer head
  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int entry = 0; entry < CAPACITY; entry++) begin
      head_data = head_data | ({BLOCK_BITS{read_select[entry]}} & buffer_data[entry]);
      head_tag = head_tag | ({TAG_BITS{read_select[entry]}} & buffer_tag[entry]);
    end
  end

  // Blocks of frames behind the one in use (a used, ended or underrun frame) are dropped
  // from the head one per cycle.
  assign head_valid = count != '0;
  assign head_distance = head_tag - read_tag;
  assign head_live = head_valid & (head_tag == read_tag);
  assign head_dead = head_valid & head_distance[TAG_BITS-1];

  // block use and underrun
  assign block_need = slot_first[POP_STAGE] & frame_active;
  assign block_take = block_need & head_live;
  assign frame_kill = (block_need & ~head_live) | (slot_frame_end[POP_STAGE] & frame_active);
  assign block_pop = block_take | head_dead;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      read_tag <= '0;
    end else begin
      if (slot_frame_start[START_STAGE]) begin
        frame_active <= slot_paired[START_STAGE];
      end else if (frame_kill) begin
        frame_active <= 1'b0;
      end
      if (frame_active & (frame_kill | slot_frame_start[START_STAGE])) begin
        read_tag <= read_tag + 1'b1;
      end
    end
  end

  // beat position in the block
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      block_ok <= 1'b0;
      beat_index <= 2'd0;
      decode_ok <= 1'b0;
      decode_index <= 2'd0;
    end else begin
      if (slot_first[POP_STAGE]) begin
        block_ok <= block_take;
      end
      if (slot_pixel[POP_STAGE]) begin
        beat_index <= slot_first[POP_STAGE] ? 2'd1 : beat_index + 2'd1;
      end
      decode_ok <= slot_pixel[POP_STAGE] & (slot_first[POP_STAGE] ? block_take : block_ok);
      decode_index <= slot_first[POP_STAGE] ? 2'd0 : beat_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_need) begin
      block_hold <= head_data;
    end
  end

  // Decode. Channel c of pixel p sits at bits 30 * p + 10 * c, with c = 0 for B, 1 for G
  // and 2 for R, while the block holds R at bit 0, G at bit 26 and B at bit 54.
  logic [59:0] decode_level;
  logic [59:0] decode_low;
  logic [59:0] decode_high;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : pixels

    odc_decomp_channel #(
      .LEVEL_BITS (9)
    ) u_red (
      .field (block_hold[25:0]),
      .index ({decode_index, 1'(pixel)}),
      .level (decode_level[30*pixel+20 +: 10]),
      .low   (decode_low[30*pixel+20 +: 10]),
      .high  (decode_high[30*pixel+20 +: 10])
    );

    odc_decomp_channel #(
      .LEVEL_BITS (10)
    ) u_green (
      .field (block_hold[53:26]),
      .index ({decode_index, 1'(pixel)}),
      .level (decode_level[30*pixel+10 +: 10]),
      .low   (decode_low[30*pixel+10 +: 10]),
      .high  (decode_high[30*pixel+10 +: 10])
    );

    odc_decomp_channel #(
      .LEVEL_BITS (9)
    ) u_blue (
      .field (block_hold[79:54]),
      .index ({decode_index, 1'(pixel)}),
      .level (decode_level[30*pixel +: 10]),
      .low   (decode_low[30*pixel +: 10]),
      .high  (decode_high[30*pixel +: 10])
    );

  end

  // lane registers
  always_ff @(posedge gated_clk) begin
    if (rst | ~decode_ok) begin
      lane_prev <= '0;
      lane_prev_lo <= '0;
      lane_prev_hi <= '0;
    end else begin
      lane_prev <= decode_level;
      lane_prev_lo <= decode_low;
      lane_prev_hi <= decode_high;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_prev_ok <= 1'b0;
    end else begin
      lane_prev_ok <= decode_ok;
    end
  end

endmodule
