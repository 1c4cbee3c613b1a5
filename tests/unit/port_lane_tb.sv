// Port lane unit testbench

`timescale 1ns / 1ps

module port_lane_tb;

  localparam int CONTEXTS = 4;
  localparam int PORT = 1;
  localparam int TIME_CHANNEL = 2;
  localparam int FRAMES = 120;
  localparam int TAIL_CHANNEL = 0;
  localparam longint JUMP_CYCLE = 3840;

  localparam int GOOD = 0;
  localparam int LDPC = 1;
  localparam int LONG = 2;
  localparam int SHORT = 3;
  localparam int UNANNOUNCED = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_tvalid = 1'b0;
  logic [63:0] in_tdata = '0;
  logic [7:0]  in_tkeep = '0;
  logic        in_tlast = 1'b0;
  logic [2:0]  in_tuser = '0;
  logic [2:0]  in_tid = '0;
  logic [31:0] time_ticks = 32'hFFFF_F800;
  logic        time_untimed = 1'b0;
  logic [31:0] lane_ticks;
  logic        lane_untimed;
  logic        rec_valid;
  logic [94:0] rec_data;
  logic        plc_valid;
  logic [63:0] plc_time;
  logic [15:0] beats_dropped_gray;
  logic [15:0] codewords_errored_gray;
  logic [15:0] sync_losses_gray;
  logic [15:0] probes_seen_gray;

  always #0.5 clk = ~clk;

  port_lane #(
    .CONTEXTS(CONTEXTS),
    .PORT(PORT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_tvalid(in_tvalid),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .in_tid(in_tid),
    .time_ticks(lane_ticks),
    .time_untimed(lane_untimed),
    .time_epoch(2'd0),
    .time_reference(32'd0),
    .cfg_valid(1'b1),
    .cfg_probe_en(1'b1),
    .cfg_signature(32'h414E4847),
    .cfg_ethertype(16'h88B5),
    .cfg_time_port(2'(PORT)),
    .cfg_time_channel(3'(TIME_CHANNEL)),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .plc_valid(plc_valid),
    .plc_time(plc_time),
    .beats_dropped_gray(beats_dropped_gray),
    .codewords_errored_gray(codewords_errored_gray),
    .sync_losses_gray(sync_losses_gray),
    .probes_seen_gray(probes_seen_gray)
  );

  // Test state
  typedef struct {
    int          position;
    int          length;
    int          header;
    bit          plain;
    bit          probe;
    int          stream;
    longint      transmit;
  } frame_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [2:0]  user;
    int          first_byte;
    int          byte_count;
    bit          short_codeword;
  } beat_t;

  typedef struct {
    int          stream;
    logic [94:0] record;
  } expect_t;

  int unsigned seed = 32'h2468ACE1;
  byte unsigned stream_bytes[CONTEXTS][$];
  bit          byte_bad[CONTEXTS][$];
  bit          byte_mark[CONTEXTS][$];
  int          byte_codeword_end[CONTEXTS][$];
  longint      byte_time[CONTEXTS][$];
  longint      byte_true_time[CONTEXTS][$];
  bit          byte_untimed[CONTEXTS][$];
  frame_t      frames[CONTEXTS][$];
  beat_t       beats[CONTEXTS][$];
  expect_t     expected[$];
  logic [94:0] received[$];
  logic [63:0] plc_expected[$];
  int          errors = 0;
  int          errored_codewords = 0;
  int          dropped_beats = 0;
  int          model_losses = 0;
  int          next_stream = 1;
  int          walk_offsets[8];
  int          hunt_offsets[8];
  int          hunt_split = 0;
  int          walk_split = 0;
  int          held_probes = 0;
  int          untimed_probes = 0;
  int          channel_records[CONTEXTS];
  int          tail_start[CONTEXTS];
  int          forced_lengths[CONTEXTS][$];
  int          tail_probe = -1;
  int          tail_probe_merged = 0;
  int          held_count[CONTEXTS];
  int          held_split[CONTEXTS];
  longint      held_newest_time[CONTEXTS];
  bit          held_newest_untimed[CONTEXTS];
  bit          held_short[CONTEXTS];
  int          merges = 0;
  int          merged_probes = 0;
  int          long_holds = 0;
  int          borrows = 0;
  int          plc_seen = 0;
  int          directed_position = 0;
  int          directed_errored = 0;
  beat_t       directed_beats[$];
  int          directed_gaps[$];
  longint      cycle = 0;
  logic [15:0] base_dropped;
  logic [15:0] base_errored;
  logic [15:0] base_losses;
  logic [15:0] base_probes;

  function automatic int unsigned random_below(int unsigned limit);
    seed = seed * 32'd1103515245 + 32'd12345;
    return ((seed >> 8) % limit);
  endfunction

  function automatic logic [15:0] crc_x25(byte unsigned header[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (header[b]) begin
      crc = crc ^ {8'h00, header[b]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Append one MAC frame to a channel's byte stream
  function automatic void add_frame(int channel, bit probe, bit extended, int pdu_length);
    byte unsigned header[$];
    frame_t frame;
    logic [15:0] hcs;
    int extended_length;
    extended_length = extended ? 3 + random_below(6) : 0;
    frame.position = stream_bytes[channel].size();
    frame.plain = !extended;
    frame.probe = probe;
    frame.header = 6 + extended_length;
    frame.length = 6 + extended_length + pdu_length;
    frame.stream = probe ? next_stream : 0;
    frame.transmit = {32'(random_below(32'hFFFFFFFF)), 32'(random_below(32'hFFFFFFFF))};
    if (probe) begin
      next_stream++;
    end
    header.push_back(extended ? 8'h01 : (probe ? 8'h00 : 8'hC2 & 8'hFE));
    header.push_back(8'(extended_length));
    header.push_back(8'((extended_length + pdu_length) >> 8));
    header.push_back(8'(extended_length + pdu_length));
    for (int i = 0; i < extended_length; i++) begin
      header.push_back(8'(random_below(256)));
    end
    hcs = crc_x25(header);
    header.push_back(hcs[7:0]);
    header.push_back(hcs[15:8]);
    foreach (header[i]) begin
      stream_bytes[channel].push_back(header[i]);
    end
    for (int i = 0; i < pdu_length; i++) begin
      byte unsigned value;
      value = 8'(random_below(256));
      if (probe) begin
        case (i)
          12: value = 8'h88;
          13: value = 8'hB5;
          14: value = 8'h41;
          15: value = 8'h4E;
          16: value = 8'h48;
          17: value = 8'h47;
          18: value = 8'(frame.stream >> 8);
          19: value = 8'(frame.stream);
          default: begin
            if (i >= 20 && i < 28) begin
              value = 8'(frame.transmit >> (8 * (27 - i)));
            end
          end
        endcase
      end
      stream_bytes[channel].push_back(value);
    end
    frames[channel].push_back(frame);
  endfunction

  // Build frames with stuffing, extended headers and probes of all lengths
  function automatic void build_stream(int channel);
    for (int f = 0; f < FRAMES; f++) begin
      int kind;
      kind = random_below(10);
      if (kind < 5) begin
        add_frame(channel, 1'b1, 1'b0, 28 + random_below(100));
      end else if (kind < 7) begin
        add_frame(channel, 1'b0, 1'b1, 2 + random_below(60));
      end else begin
        add_frame(channel, 1'b0, 1'b0, 2 + random_below(60));
      end
      if (random_below(4) == 0) begin
        int stuff;
        stuff = 1 + random_below(12);
        for (int i = 0; i < stuff; i++) begin
          stream_bytes[channel].push_back(8'hFF);
        end
      end
    end
    add_frame(channel, 1'b0, 1'b0, 40);
    for (int i = 0; i < 24; i++) begin
      stream_bytes[channel].push_back(8'hFF);
    end
  endfunction

  // Append a filler frame and a probe whose first byte lands in a merged
  // remainder segment: a long codeword leaves one byte held, two codewords of
  // 3 MAC bytes follow and the probe starts in the second one.
  function automatic void add_tail(int channel);
    int start;
    int probe;
    start = stream_bytes[channel].size();
    probe = start + 40;
    while (probe % 8 != 4) begin
      probe++;
    end
    tail_start[channel] = start;
    add_frame(channel, 1'b0, 1'b0, probe - start - 6);
    tail_probe = probe;
    add_frame(channel, 1'b1, 1'b0, 60);
    add_frame(channel, 1'b0, 1'b0, 40);
    for (int i = 0; i < 24; i++) begin
      stream_bytes[channel].push_back(8'hFF);
    end
    forced_lengths[channel].push_back(probe - 3 - start);
    forced_lengths[channel].push_back(3);
    forced_lengths[channel].push_back(3);
  endfunction

  // Cut the stream into codewords and beats
  function automatic void build_beats(int channel);
    int position;
    int frame_index;
    bit after_error;
    position = 0;
    frame_index = 0;
    after_error = 1'b0;
    for (int i = 0; i < stream_bytes[channel].size(); i++) begin
      byte_bad[channel].push_back(1'b0);
      byte_mark[channel].push_back(1'b0);
      byte_codeword_end[channel].push_back(0);
      byte_time[channel].push_back(0);
      byte_true_time[channel].push_back(0);
      byte_untimed[channel].push_back(1'b0);
    end
    while (position < stream_bytes[channel].size()) begin
      int mac_length;
      int kind;
      int announced;
      int length;
      int first_frame;
      int pointer;
      bit pointer_valid;
      int sent;
      bit bad_from_here;
      while (frame_index < frames[channel].size() && frames[channel][frame_index].position < position) begin
        frame_index++;
      end
      if (random_below(8) == 0) begin
        mac_length = 1 + random_below(5);
      end else begin
        mac_length = 10 + random_below(140);
      end
      // End the codeword after an error a few bytes into the next header
      if (after_error && frame_index < frames[channel].size() && random_below(2) == 0) begin
        if (frames[channel][frame_index].position - position < 300) begin
          mac_length = frames[channel][frame_index].position - position + 1 + random_below(5);
        end
      end
      if (position < tail_start[channel] && position + mac_length > tail_start[channel]) begin
        mac_length = tail_start[channel] - position;
      end
      if (position >= tail_start[channel] && forced_lengths[channel].size() != 0) begin
        mac_length = forced_lengths[channel].pop_front();
      end
      if (position + mac_length > stream_bytes[channel].size()) begin
        mac_length = stream_bytes[channel].size() - position;
      end
      kind = GOOD;
      if (!after_error && position > 200 && position + 400 < tail_start[channel] && random_below(5) == 0) begin
        kind = 1 + random_below(4);
      end
      length = mac_length + 2;
      announced = length;
      if (kind == LONG) begin
        announced = length + 1 + random_below(9);
      end
      if (kind == SHORT) begin
        announced = length > 12 ? length - 1 - random_below(9) : length + 1;
        if (announced < 3) begin
          announced = 3;
        end
        if (announced == length) begin
          announced = length + 1;
        end
      end
      if (kind != GOOD) begin
        errored_codewords++;
      end
      after_error = kind != GOOD;

      // Point at the first frame that starts in the codeword
      first_frame = -1;
      for (int f = frame_index; f < frames[channel].size(); f++) begin
        if (frames[channel][f].position >= position + mac_length) begin
          break;
        end
        if (frames[channel][f].position >= position) begin
          first_frame = f;
          break;
        end
      end
      pointer_valid = first_frame >= 0 && random_below(3) != 0;
      pointer = first_frame >= 0 ? frames[channel][first_frame].position - position : 0;

      // NCP block
      if (kind != UNANNOUNCED) begin
        beat_t ncp;
        ncp.data = 64'(announced) | (64'(random_below(32'hFFFF)) << 20);
        ncp.keep = 8'hFF;
        ncp.last = 1'b1;
        ncp.user = 3'd1;
        ncp.first_byte = -1;
        ncp.byte_count = 0;
        ncp.short_codeword = 1'b0;
        beats[channel].push_back(ncp);
      end

      // Payload beats, bad from the beat where the error shows
      sent = 0;
      bad_from_here = kind == LDPC || kind == UNANNOUNCED;
      while (sent < length) begin
        beat_t beat;
        int count;
        int beat_number;
        count = length - sent > 8 ? 8 : length - sent;
        beat_number = sent / 8;
        beat.data = '0;
        beat.keep = 8'hFF >> (8 - count);
        beat.last = sent + count == length;
        beat.user = {kind == LDPC, 2'd0};
        beat.short_codeword = mac_length < 8;
        if (kind == LONG && beat.last) begin
          bad_from_here = 1'b1;
        end
        if (kind == SHORT && (beat_number == (announced - 1) / 8) && !(beat.last && (sent + count == announced))) begin
          bad_from_here = 1'b1;
        end
        if (kind == SHORT && beat.last && beat_number < (announced - 1) / 8) begin
          bad_from_here = 1'b1;
        end
        for (int k = 0; k < count; k++) begin
          int index;
          index = sent + k;
          if (index == 0) begin
            beat.data[8*k +: 8] = {pointer_valid, 1'b0, 6'(pointer >> 8)};
          end else if (index == 1) begin
            beat.data[8*k +: 8] = 8'(pointer);
          end else begin
            beat.data[8*k +: 8] = stream_bytes[channel][position + index - 2];
            byte_bad[channel][position + index - 2] = bad_from_here;
            byte_codeword_end[channel][position + index - 2] = position + mac_length;
            if (pointer_valid && index - 2 == pointer && !bad_from_here) begin
              byte_mark[channel][position + index - 2] = 1'b1;
            end
          end
        end
        beat.first_byte = sent == 0 ? position : position + sent - 2;
        beat.byte_count = sent == 0 ? count - 2 : count;
        if (beat.byte_count < 0) begin
          beat.byte_count = 0;
        end
        beats[channel].push_back(beat);
        sent += count;
      end

      // PLC blocks now and then
      if (random_below(12) == 0) begin
        beat_t plc;
        bit message;
        message = random_below(3) != 0;
        plc.data = {56'(random_below(32'hFFFFFF)), message ? 8'h01 : 8'h05};
        plc.keep = 8'hFF;
        plc.last = 1'b0;
        plc.user = 3'd2;
        plc.first_byte = -1;
        plc.short_codeword = 1'b0;
        plc.byte_count = message ? -2 : -3;
        beats[channel].push_back(plc);
        plc.data = {random_below(32'hFFFFFFFF), random_below(32'hFFFFFFFF)};
        plc.last = 1'b1;
        plc.byte_count = message ? -4 : -3;
        beats[channel].push_back(plc);
      end
      position += mac_length;
    end
  endfunction

  // Follow lock per channel and list the records that must appear
  function automatic void build_expectations(int channel);
    bit locked;
    int bad_index;
    locked = 1'b0;
    bad_index = 0;
    foreach (frames[channel][f]) begin
      frame_t frame;
      bit contains_bad;
      bit found;
      bit header_bad;
      int first_bad;
      int beat_end;
      frame = frames[channel][f];
      // Errored bytes before the frame
      for (int i = bad_index; i < frame.position; i++) begin
        if (byte_bad[channel][i] && locked) begin
          locked = 1'b0;
          model_losses++;
        end
      end
      if (frame.position > bad_index) begin
        bad_index = frame.position;
      end
      contains_bad = 1'b0;
      first_bad = -1;
      for (int i = frame.position; i < frame.position + frame.length; i++) begin
        if (byte_bad[channel][i] && first_bad < 0) begin
          first_bad = i;
          contains_bad = 1'b1;
        end
      end
      header_bad = 1'b0;
      for (int i = frame.position; i < frame.position + 6; i++) begin
        header_bad |= byte_bad[channel][i];
      end
      beat_end = (frame.position | 7) + 1;
      if (!locked) begin
        found = !(contains_bad && first_bad < beat_end) && (frame.plain ? !header_bad : byte_mark[channel][frame.position]);
        if (found) begin
          locked = 1'b1;
          hunt_offsets[frame.position % 8]++;
          if (byte_codeword_end[channel][frame.position] < frame.position + 6) begin
            hunt_split++;
          end
        end else begin
          continue;
        end
      end else begin
        walk_offsets[frame.position % 8]++;
        if (byte_codeword_end[channel][frame.position] < frame.position + 6) begin
          walk_split++;
        end
      end
      if (contains_bad) begin
        locked = 1'b0;
        model_losses++;
        bad_index = frame.position + frame.length;
        continue;
      end
      bad_index = frame.position + frame.length;
      if (frame.probe) begin
        expect_t item;
        logic [31:0] arrival;
        logic [31:0] true_arrival;
        longint held;
        arrival = 32'(byte_time[channel][frame.position]);
        true_arrival = 32'(byte_true_time[channel][frame.position]);
        if (int'(true_arrival - arrival) < 0) begin
          $display("FAIL stream %0d stamped %h, later than its arrival %h", frame.stream, arrival, true_arrival);
          errors++;
        end
        if (arrival != true_arrival) begin
          merged_probes++;
          if (channel == TAIL_CHANNEL && frame.position == tail_probe) begin
            tail_probe_merged++;
          end
        end
        item.stream = frame.stream;
        item.record = {byte_untimed[channel][frame.position], 16'(frame.length), arrival, frame.transmit[40:4], 9'(frame.stream)};
        expected.push_back(item);
        held = byte_true_time[channel][(frame.position | 7)] - byte_true_time[channel][frame.position];
        if (held > 20) begin
          held_probes++;
        end
        if (byte_untimed[channel][frame.position]) begin
          untimed_probes++;
        end
      end
    end
  endfunction

  // Stamp the MAC bytes of a payload beat. The held bytes keep at most two
  // times, so bytes that join two held times without completing an aligned
  // beat take the newer held time.
  function automatic void stamp_bytes(int channel, beat_t beat);
    longint stamp_time;
    bit     stamp_untimed;
    bit     merge;
    merge = 1'b0;
    stamp_time = longint'(time_ticks);
    stamp_untimed = time_untimed;
    if (held_count[channel] + beat.byte_count >= 8) begin
      held_count[channel] = held_count[channel] + beat.byte_count - 8;
      held_split[channel] = 0;
      held_short[channel] = beat.short_codeword;
    end else if (beat.byte_count != 0) begin
      if (held_split[channel] == 0) begin
        held_split[channel] = held_count[channel];
      end else begin
        merge = 1'b1;
        stamp_time = held_newest_time[channel];
        stamp_untimed = held_newest_untimed[channel];
      end
      held_count[channel] += beat.byte_count;
      held_short[channel] |= beat.short_codeword;
    end
    if (merge) begin
      merges++;
      if (!held_short[channel]) begin
        $display("FAIL merge of held times without a codeword under 8 MAC bytes, channel %0d byte %0d", channel, beat.first_byte);
        errors++;
      end
    end
    if (beat.byte_count > 0) begin
      held_newest_time[channel] = stamp_time;
      held_newest_untimed[channel] = stamp_untimed;
    end
    for (int i = 0; i < beat.byte_count; i++) begin
      byte_time[channel][beat.first_byte + i] = stamp_time;
      byte_untimed[channel][beat.first_byte + i] = stamp_untimed;
      byte_true_time[channel][beat.first_byte + i] = longint'(time_ticks);
    end
  endfunction

  // Drive one beat and note the arrival of its bytes
  task automatic drive_beat(int channel, beat_t beat);
    in_tvalid <= 1'b1;
    in_tdata <= beat.data;
    in_tkeep <= beat.keep;
    in_tlast <= beat.last;
    in_tuser <= beat.user;
    in_tid <= 3'(channel);
    if (beat.user[1:0] == 2'd0) begin
      stamp_bytes(channel, beat);
    end
    if (beat.byte_count == -4 && channel == TIME_CHANNEL) begin
      logic [63:0] value;
      for (int k = 0; k < 8; k++) begin
        value[63-8*k -: 8] = beat.data[8*k +: 8];
      end
      plc_expected.push_back(value);
    end
  endtask

  // Collect outputs
  always @(negedge clk) begin
    if (rst_n && rec_valid) begin
      received.push_back(rec_data);
      if (time_ticks - rec_data[77:46] > 32'h0080_0000) begin
        long_holds++;
      end
      if (time_ticks[23:0] >= 24'd8 && rec_data[69:46] > time_ticks[23:0]) begin
        borrows++;
      end
    end
    if (rst_n && plc_valid) begin
      plc_seen++;
      if (plc_expected.size() == 0) begin
        $display("FAIL plc_valid without a timestamp message");
        errors++;
      end else begin
        if (plc_time !== plc_expected[0]) begin
          $display("FAIL plc_time %h, expected %h", plc_time, plc_expected[0]);
          errors++;
        end
        void'(plc_expected.pop_front());
      end
    end
  end

  // Register the time for the lane, as the top does
  always @(posedge clk) begin
    lane_ticks <= time_ticks;
    lane_untimed <= time_untimed;
  end

  // Count ticks, with one forward jump to 16 ticks before a wrap of the low
  // 24 bits, so bytes held across it wait almost 2^24 ticks
  always @(posedge clk) begin
    if (cycle == JUMP_CYCLE) begin
      time_ticks <= {time_ticks[31:24], 24'hFF_FFF0};
    end else begin
      time_ticks <= time_ticks + 32'd1;
    end
    cycle <= cycle + 1;
  end

  // Schedule beats: bursts, interleaving, pauses and dropped beats
  task automatic run_traffic();
    longint pause_until[CONTEXTS];
    int burst_channel;
    int burst_left;
    burst_channel = 0;
    burst_left = 0;
    foreach (pause_until[c]) begin
      pause_until[c] = 0;
    end
    forever begin
      int pending;
      int channel;
      int tries;
      pending = 0;
      foreach (beats[c]) begin
        pending += beats[c].size();
      end
      if (pending == 0) begin
        break;
      end
      @(negedge clk);
      in_tvalid <= 1'b0;
      time_untimed = (cycle % 3000) > 2700;
      if (random_below(60) == 0) begin
        in_tvalid <= 1'b1;
        if (random_below(2) == 0) begin
          in_tid <= 3'(CONTEXTS + random_below(8 - CONTEXTS));
          in_tuser <= 3'd0;
        end else begin
          in_tid <= 3'(random_below(CONTEXTS));
          in_tuser <= 3'd3;
        end
        in_tkeep <= 8'hFF;
        in_tlast <= 1'b1;
        dropped_beats++;
        continue;
      end
      if (random_below(6) == 0) begin
        continue;
      end
      if (burst_left == 0) begin
        burst_channel = random_below(CONTEXTS);
        burst_left = random_below(3) == 0 ? 1 + random_below(12) : 1;
      end
      channel = burst_channel;
      tries = 0;
      while ((beats[channel].size() == 0 || pause_until[channel] > cycle) && tries < CONTEXTS) begin
        channel = (channel + 1) % CONTEXTS;
        tries++;
      end
      if (beats[channel].size() == 0 || pause_until[channel] > cycle) begin
        continue;
      end
      burst_left--;
      drive_beat(channel, beats[channel][0]);
      if (beats[channel][0].last && beats[channel][0].user[1:0] == 2'd0 && random_below(5) == 0) begin
        pause_until[channel] = cycle + 40 + random_below(200);
      end
      void'(beats[channel].pop_front());
    end
    @(negedge clk);
    in_tvalid <= 1'b0;
  endtask

  // Cut the next codeword of the directed stream on channel 0, pointing at
  // the first frame that starts in it
  function automatic void directed_codeword(int mac_length, bit errored, int gap);
    int position;
    int length;
    int pointer;
    bit pointer_valid;
    int sent;
    beat_t ncp;
    position = directed_position;
    length = mac_length + 2;
    pointer = 0;
    pointer_valid = 1'b0;
    foreach (frames[0][f]) begin
      if (!pointer_valid && frames[0][f].position >= position && frames[0][f].position < position + mac_length) begin
        pointer = frames[0][f].position - position;
        pointer_valid = 1'b1;
      end
    end
    if (errored) begin
      directed_errored++;
    end

    // NCP block
    ncp.data = 64'(length);
    ncp.keep = 8'hFF;
    ncp.last = 1'b1;
    ncp.user = 3'd1;
    ncp.first_byte = -1;
    ncp.byte_count = 0;
    ncp.short_codeword = 1'b0;
    directed_beats.push_back(ncp);
    directed_gaps.push_back(0);

    // Payload beats, the gap only after the first one
    sent = 0;
    while (sent < length) begin
      beat_t beat;
      int count;
      count = length - sent > 8 ? 8 : length - sent;
      beat.data = '0;
      beat.keep = 8'hFF >> (8 - count);
      beat.last = sent + count == length;
      beat.user = {errored, 2'd0};
      beat.short_codeword = mac_length < 8;
      for (int k = 0; k < count; k++) begin
        int index;
        index = sent + k;
        if (index == 0) begin
          beat.data[8*k +: 8] = {pointer_valid, 1'b0, 6'(pointer >> 8)};
        end else if (index == 1) begin
          beat.data[8*k +: 8] = 8'(pointer);
        end else begin
          beat.data[8*k +: 8] = stream_bytes[0][position + index - 2];
          byte_bad[0][position + index - 2] = errored;
          byte_codeword_end[0][position + index - 2] = position + mac_length;
          if (pointer_valid && index - 2 == pointer && !errored) begin
            byte_mark[0][position + index - 2] = 1'b1;
          end
        end
      end
      beat.first_byte = sent == 0 ? position : position + sent - 2;
      beat.byte_count = sent == 0 ? count - 2 : count;
      directed_beats.push_back(beat);
      directed_gaps.push_back(sent == 0 ? gap : 0);
      sent += count;
    end
    directed_position += mac_length;
  endfunction

  // Send the directed beats on channel 0 with their idle gaps
  task automatic send_directed();
    time_untimed = 1'b0;
    foreach (directed_beats[b]) begin
      @(negedge clk);
      drive_beat(0, directed_beats[b]);
      for (int i = 0; i < directed_gaps[b]; i++) begin
        @(negedge clk);
        in_tvalid <= 1'b0;
      end
    end
    @(negedge clk);
    in_tvalid <= 1'b0;
  endtask

  function automatic void check_records();
    foreach (received[r]) begin
      int stream;
      int match;
      stream = int'(received[r][8:0]);
      match = -1;
      foreach (expected[e]) begin
        if (expected[e].stream == stream) begin
          match = e;
        end
      end
      if (match < 0) begin
        $display("FAIL unexpected record for stream %0d: %h", stream, received[r]);
        errors++;
        continue;
      end
      if (received[r] !== expected[match].record) begin
        $display("FAIL stream %0d record fields:", stream);
        $display("     transmit %h expected %h", received[r][45:9], expected[match].record[45:9]);
        $display("     arrival  %h expected %h", received[r][77:46], expected[match].record[77:46]);
        $display("     length   %0d expected %0d", received[r][93:78], expected[match].record[93:78]);
        $display("     untimed  %0d expected %0d", received[r][94], expected[match].record[94]);
        errors++;
      end
      expected.delete(match);
    end
    foreach (expected[e]) begin
      $display("FAIL missing record for stream %0d", expected[e].stream);
      errors++;
    end
  endfunction

  function automatic void check_count(string name, logic [15:0] gray, logic [15:0] base, int value);
    int count;
    count = int'(gray_to_binary(gray) - gray_to_binary(base));
    if (count != value) begin
      $display("FAIL counter %s is %0d, expected %0d", name, count, value);
      errors++;
    end else begin
      $display("counter %s = %0d", name, count);
    end
  endfunction

  function automatic void check_coverage(string name, int value);
    if (value == 0) begin
      $display("FAIL no case of %s", name);
      errors++;
    end
  endfunction

  initial begin
    $display("building streams");
    for (int c = 0; c < CONTEXTS; c++) begin
      build_stream(c);
      tail_start[c] = stream_bytes[c].size();
      if (c == TAIL_CHANNEL) begin
        add_tail(c);
      end
      build_beats(c);
    end

    $display("reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    base_dropped = beats_dropped_gray;
    base_errored = codewords_errored_gray;
    base_losses = sync_losses_gray;
    base_probes = probes_seen_gray;

    $display("sending traffic");
    run_traffic();
    repeat (20) @(posedge clk);

    $display("checking");
    for (int c = 0; c < CONTEXTS; c++) begin
      int previous_count;
      previous_count = expected.size();
      build_expectations(c);
      channel_records[c] = expected.size() - previous_count;
    end
    $display("records: %0d received, %0d expected", received.size(), expected.size());
    $display("walked header offsets: %p", walk_offsets);
    $display("hunted header offsets: %p", hunt_offsets);
    $display("headers split by a pointer field: %0d walked, %0d hunted", walk_split, hunt_split);
    $display("probes held in the remainder: %0d, untimed: %0d", held_probes, untimed_probes);
    $display("timestamp messages: %0d", plc_seen);
    $display("merged held times: %0d, probes stamped from a merged time: %0d", merges, merged_probes);
    $display("records held near 2^24 ticks: %0d, with a borrow: %0d", long_holds, borrows);
    check_count("probes_seen", probes_seen_gray, base_probes, received.size());
    check_records();
    check_count("beats_dropped", beats_dropped_gray, base_dropped, dropped_beats);
    check_count("codewords_errored", codewords_errored_gray, base_errored, errored_codewords);
    check_count("sync_losses", sync_losses_gray, base_losses, model_losses);
    for (int o = 0; o < 8; o++) begin
      check_coverage($sformatf("walked header at offset %0d", o), walk_offsets[o]);
      check_coverage($sformatf("hunted header at offset %0d", o), hunt_offsets[o]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      check_coverage($sformatf("record on channel %0d", c), channel_records[c]);
    end
    check_coverage("hunted header split by a pointer field", hunt_split);
    check_coverage("walked header split by a pointer field", walk_split);
    check_coverage("probe held in the remainder", held_probes);
    check_coverage("untimed probe", untimed_probes);
    check_coverage("timestamp message", plc_seen);
    check_coverage("probe after a short codeword, stamped from a merged time", tail_probe_merged);
    check_coverage("probe held near 2^24 ticks", long_holds);
    check_coverage("arrival rebuilt with a borrow", borrows);
    if (plc_expected.size() != 0) begin
      $display("FAIL %0d timestamp messages not seen", plc_expected.size());
      errors++;
    end

    // The alignment bank loads a codeword's last byte, pointer flag and
    // pointer byte at its first beat. An idle cycle after that beat makes
    // the second beat read them from the bank, not from the bypass, and a
    // codeword sent without gaps ahead of it leaves different values there.
    $display("directed case: codeword state read back after an idle gap");
    received.delete();
    expected.delete();
    stream_bytes[0].delete();
    byte_bad[0].delete();
    byte_mark[0].delete();
    byte_codeword_end[0].delete();
    byte_time[0].delete();
    byte_true_time[0].delete();
    byte_untimed[0].delete();
    frames[0].delete();
    held_count[0] = 0;
    held_split[0] = 0;
    held_short[0] = 1'b0;

    // Reset the lane so channel 0 hunts
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    base_dropped = beats_dropped_gray;
    base_errored = codewords_errored_gray;
    base_losses = sync_losses_gray;
    base_probes = probes_seen_gray;

    // Lay out stuffing, an extended probe, a plain probe, stuffing, a plain
    // frame, an extended probe and a closing frame
    for (int i = 0; i < 32; i++) begin
      stream_bytes[0].push_back(8'hFF);
    end
    add_frame(0, 1'b1, 1'b1, 40);
    add_frame(0, 1'b1, 1'b0, 60);
    for (int i = 0; i < 4; i++) begin
      stream_bytes[0].push_back(8'hFF);
    end
    add_frame(0, 1'b0, 1'b0, 15);
    add_frame(0, 1'b1, 1'b1, 40);
    add_frame(0, 1'b0, 1'b0, 40);
    for (int i = 0; i < 24; i++) begin
      stream_bytes[0].push_back(8'hFF);
    end
    foreach (stream_bytes[0][i]) begin
      byte_bad[0].push_back(1'b0);
      byte_mark[0].push_back(1'b0);
      byte_codeword_end[0].push_back(0);
      byte_time[0].push_back(0);
      byte_true_time[0].push_back(0);
      byte_untimed[0].push_back(1'b0);
    end

    // Raise the pointer flag, pointing into the third beat at the same byte
    directed_position = 0;
    directed_errored = 0;
    directed_beats.delete();
    directed_gaps.delete();
    directed_codeword(16, 1'b0, 0);
    directed_codeword(32, 1'b0, 2);

    // Move the last byte from 3 to 4 inside the plain probe
    directed_codeword(frames[0][1].position + 2 - directed_position, 1'b0, 0);
    directed_codeword(18, 1'b0, 0);
    directed_codeword(19, 1'b0, 2);

    // Move the pointer byte from 5, in an errored codeword, to 2 in the second beat
    directed_codeword(frames[0][2].position - 3 - directed_position, 1'b0, 0);
    directed_codeword(16, 1'b1, 0);
    directed_codeword(32, 1'b0, 2);

    // Close the stream in codewords of 30 MAC bytes or more
    while (directed_position < stream_bytes[0].size()) begin
      int rest;
      rest = stream_bytes[0].size() - directed_position;
      directed_codeword(rest < 60 ? rest : 30, 1'b0, 0);
    end

    $display("sending %0d directed beats", directed_beats.size());
    send_directed();
    repeat (20) @(posedge clk);

    // Check records and counts against the walk rules
    begin
      int losses_before;
      losses_before = model_losses;
      build_expectations(0);
      $display("directed records: %0d received, %0d expected", received.size(), expected.size());
      check_count("directed probes_seen", probes_seen_gray, base_probes, expected.size());
      check_records();
      check_count("directed beats_dropped", beats_dropped_gray, base_dropped, 0);
      check_count("directed codewords_errored", codewords_errored_gray, base_errored, directed_errored);
      check_count("directed sync_losses", sync_losses_gray, base_losses, model_losses - losses_before);
    end

    if (errors == 0) begin
      $display("PASS port_lane unit test");
    end else begin
      $fatal(1, "FAIL port_lane unit test, %0d errors", errors);
    end
    $finish;
  end

endmodule
