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
  logic        port0_selected = 1'b0;
  logic        port0_rec_valid;
  logic [94:0] port0_rec_data;
  logic        port0_plc_valid;
  logic [63:0] port0_plc_time;
  logic [15:0] port0_beats_dropped_gray;
  logic [15:0] port0_codewords_errored_gray;
  logic [15:0] port0_sync_losses_gray;
  logic [15:0] port0_probes_seen_gray;

  always #0.5 clk = ~clk;

  port_lane #(
    .CONTEXTS(CONTEXTS),
    .PORT(PORT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_tvalid(in_tvalid && !port0_selected),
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

  // Port 0 lane, fed while port0_selected is set
  port_lane #(
    .CONTEXTS(CONTEXTS),
    .PORT(0)
  ) port0_lane (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_tvalid(in_tvalid && port0_selected),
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
    .rec_valid(port0_rec_valid),
    .rec_data(port0_rec_data),
    .plc_valid(port0_plc_valid),
    .plc_time(port0_plc_time),
    .beats_dropped_gray(port0_beats_dropped_gray),
    .codewords_errored_gray(port0_codewords_errored_gray),
    .sync_losses_gray(port0_sync_losses_gray),
    .probes_seen_gray(port0_probes_seen_gray)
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
  int          hunt_after_error = 0;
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
      bit lead_bad;
      int first_bad;
      int beat_end;
      int codeword_end;
      int good_from;
      frame = frames[channel][f];

      // Excuse the bytes of a plain header that lie in the last bytes of an
      // errored codeword, since its HCS vouches for them. Bad bytes run to
      // the end of their codeword, so a bad byte there marks it errored.
      codeword_end = byte_codeword_end[channel][frame.position];
      lead_bad = 1'b0;
      if (frame.plain && codeword_end < frame.position + 6) begin
        for (int i = frame.position; i < codeword_end; i++) begin
          lead_bad |= byte_bad[channel][i];
        end
      end
      good_from = lead_bad ? codeword_end : frame.position;

      // Lose lock at errored bytes before the frame or in its excused bytes
      for (int i = bad_index; i < good_from; i++) begin
        if (byte_bad[channel][i] && locked) begin
          locked = 1'b0;
          model_losses++;
        end
      end
      if (frame.position > bad_index) begin
        bad_index = frame.position;
      end

      // Find the first bad byte that counts against the frame
      contains_bad = 1'b0;
      first_bad = -1;
      for (int i = good_from; i < frame.position + frame.length; i++) begin
        if (byte_bad[channel][i] && first_bad < 0) begin
          first_bad = i;
          contains_bad = 1'b1;
        end
      end
      header_bad = 1'b0;
      for (int i = good_from; i < frame.position + 6; i++) begin
        header_bad |= byte_bad[channel][i];
      end

      // Hunt for a header with good bytes to the end of its beat, or a pointer start
      beat_end = (frame.position | 7) + 1;
      if (!locked) begin
        found = !(contains_bad && first_bad < beat_end) && (frame.plain ? !header_bad : byte_mark[channel][frame.position]);
        if (found) begin
          locked = 1'b1;
          hunt_offsets[frame.position % 8]++;
          if (codeword_end < frame.position + 6) begin
            hunt_split++;
          end
          if (lead_bad) begin
            hunt_after_error++;
            if (frame.probe) begin
              $display("channel %0d: hunted probe header of stream %0d straddles the end of an errored codeword, k=%0d",
                       channel, frame.stream, codeword_end - frame.position);
            end else begin
              $display("channel %0d: hunted header at byte %0d straddles the end of an errored codeword, k=%0d",
                       channel, frame.position, codeword_end - frame.position);
            end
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

  // Collect port 0 records
  always @(negedge clk) begin
    if (rst_n && port0_rec_valid) begin
      received.push_back(port0_rec_data);
    end
    if (rst_n && port0_plc_valid) begin
      $display("FAIL plc_valid on the port 0 lane, which gets no timestamp message");
      errors++;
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

  // Start a case on channel 0 of one lane, hunting after a lane reset
  task automatic start_case(string title, bit port0);
    $display("%s", title);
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
    next_stream = 1;
    directed_position = 0;
    directed_errored = 0;
    directed_beats.delete();
    directed_gaps.delete();

    @(negedge clk);
    port0_selected <= port0;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    base_dropped = port0 ? port0_beats_dropped_gray : beats_dropped_gray;
    base_errored = port0 ? port0_codewords_errored_gray : codewords_errored_gray;
    base_losses = port0 ? port0_sync_losses_gray : sync_losses_gray;
    base_probes = port0 ? port0_probes_seen_gray : probes_seen_gray;
  endtask

  function automatic void add_stuff(int count);
    for (int i = 0; i < count; i++) begin
      stream_bytes[0].push_back(8'hFF);
    end
  endfunction

  // Lay out stuffing, a plain frame for the hunt and two probes
  function automatic void add_lead_in();
    add_stuff(16);
    add_frame(0, 1'b0, 1'b0, 40);
    add_frame(0, 1'b1, 1'b0, 122);
    add_frame(0, 1'b1, 1'b0, 122);
  endfunction

  // Close the stream with stuffing, at least one codeword of it, so that
  // codewords of mac_length bytes from start end exactly at its end
  function automatic void add_closing_stuff(int start, int mac_length);
    add_stuff(mac_length);
    while ((stream_bytes[0].size() - start) % mac_length != 0) begin
      stream_bytes[0].push_back(8'hFF);
    end
  endfunction

  function automatic void open_byte_state();
    while (byte_bad[0].size() < stream_bytes[0].size()) begin
      byte_bad[0].push_back(1'b0);
      byte_mark[0].push_back(1'b0);
      byte_codeword_end[0].push_back(0);
      byte_time[0].push_back(0);
      byte_true_time[0].push_back(0);
      byte_untimed[0].push_back(1'b0);
    end
  endfunction

  // Cut codewords of mac_length bytes up to a stream position, merging a
  // short rest into the last one
  function automatic void cut_codewords(int end_position, int mac_length);
    while (directed_position < end_position) begin
      int rest;
      rest = end_position - directed_position;
      directed_codeword(rest < mac_length + 8 ? rest : mac_length, 1'b0, 0);
    end
  endfunction

  // Change the first byte of every plain header that checks by chance in
  // user data. Going down keeps each change from making a header that an
  // earlier step already cleared.
  function automatic void clear_false_headers(int first, int last);
    for (int p = last; p >= first; p--) begin
      forever begin
        byte unsigned header[$];
        logic [15:0] hcs;
        header = '{stream_bytes[0][p], stream_bytes[0][p+1], stream_bytes[0][p+2], stream_bytes[0][p+3]};
        hcs = crc_x25(header);
        if (hcs != {stream_bytes[0][p+5], stream_bytes[0][p+4]}) begin
          break;
        end
        stream_bytes[0][p] = stream_bytes[0][p] + 8'd1;
      end
    end
  endfunction

  // List the record of every probe that starts at or after a position
  function automatic void expect_probes(int first);
    foreach (frames[0][f]) begin
      frame_t frame;
      expect_t item;
      frame = frames[0][f];
      if (frame.probe && frame.position >= first) begin
        item.stream = frame.stream;
        item.record = {byte_untimed[0][frame.position], 16'(frame.length), 32'(byte_time[0][frame.position]),
                       frame.transmit[40:4], 9'(frame.stream)};
        expected.push_back(item);
      end
    end
  endfunction

  // Count the probes starting in [first, last) that gave a record
  function automatic int recorded_probes(int first, int last);
    int count;
    count = 0;
    foreach (frames[0][f]) begin
      if (frames[0][f].probe && frames[0][f].position >= first && frames[0][f].position < last) begin
        foreach (received[r]) begin
          if (received[r][8:0] == 9'(frames[0][f].stream)) begin
            count++;
            break;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int probes_between(int first, int last);
    int count;
    count = 0;
    foreach (frames[0][f]) begin
      if (frames[0][f].probe && frames[0][f].position >= first && frames[0][f].position < last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check the records and the four counters of the lane that the case used
  function automatic void check_case(string label, int errored, int losses);
    $display("%s records: %0d received, %0d expected", label, received.size(), expected.size());
    check_count({label, " probes_seen"}, port0_selected ? port0_probes_seen_gray : probes_seen_gray, base_probes,
                expected.size());
    check_records();
    check_count({label, " beats_dropped"}, port0_selected ? port0_beats_dropped_gray : beats_dropped_gray,
                base_dropped, 0);
    check_count({label, " codewords_errored"}, port0_selected ? port0_codewords_errored_gray : codewords_errored_gray,
                base_errored, errored);
    check_count({label, " sync_losses"}, port0_selected ? port0_sync_losses_gray : sync_losses_gray, base_losses,
                losses);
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
    check_coverage("hunted header begun in an errored codeword", hunt_after_error);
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

    // Pointer cases on port 0. An errored codeword of 40 bytes ends inside a
    // frame that runs on to MAC byte 29 of the next codeword, whose pointer is
    // 30. MAC bytes 16 to 21 there are user data that form a plain header with
    // FC 0x02 and a good HCS, and 40 probes of 128 bytes follow from byte 30
    // in codewords of 300 bytes. The look-alike HCS values below were worked
    // out from the X.25 definition, and crc_x25 must agree with them.
    begin
      int          lengths[4];
      logic [15:0] hcs_values[4];
      int          later_recorded;
      int          later_probes;
      lengths = '{1200, 1800, 2400, 3000};
      hcs_values = '{16'h1743, 16'h04E8, 16'h71B6, 16'h18C3};
      later_recorded = 0;
      later_probes = 0;
      foreach (lengths[i]) begin
        byte unsigned look_alike[$];
        logic [15:0] hcs;
        int          errored_start;
        int          pointer_start;
        int          first_probe;
        string       label;
        label = $sformatf("look-alike LEN %0d", lengths[i]);
        start_case($sformatf("pointer case: look-alike header with LEN %0d after an errored codeword, port 0",
                             lengths[i]), 1'b1);

        // Lay out the lead-in, the frame cut by the errored codeword and the probes
        add_lead_in();
        add_frame(0, 1'b0, 1'b0, 30);
        add_frame(0, 1'b0, 1'b0, 52);
        errored_start = frames[0][$].position - 10;
        pointer_start = errored_start + 38;
        first_probe = pointer_start + 30;
        for (int p = 0; p < 40; p++) begin
          add_frame(0, 1'b1, 1'b0, 122);
        end
        add_closing_stuff(pointer_start, 298);
        open_byte_state();
        if (frames[0][frames[0].size() - 40].position != first_probe) begin
          $display("FAIL %s: first probe at %0d, not at MAC byte 30 of the pointer codeword", label,
                   frames[0][frames[0].size() - 40].position);
          errors++;
        end
        if ({stream_bytes[0][first_probe], stream_bytes[0][first_probe+1], stream_bytes[0][first_probe+2],
             stream_bytes[0][first_probe+3], stream_bytes[0][first_probe+4], stream_bytes[0][first_probe+5]}
            != 48'h0000_007A_0320) begin
          $display("FAIL %s: probe header is not 00 00 00 7A 03 20", label);
          errors++;
        end

        // Write the look-alike into MAC bytes 16 to 21 of the pointer codeword
        look_alike = '{8'h02, 8'h00, 8'(lengths[i] >> 8), 8'(lengths[i])};
        hcs = crc_x25(look_alike);
        if (hcs != hcs_values[i]) begin
          $display("FAIL %s: crc_x25 gives HCS %h, worked out %h", label, hcs, hcs_values[i]);
          errors++;
        end
        look_alike.push_back(hcs_values[i][7:0]);
        look_alike.push_back(hcs_values[i][15:8]);
        foreach (look_alike[b]) begin
          stream_bytes[0][pointer_start + 16 + b] = look_alike[b];
        end
        $display("look-alike header %p at MAC byte 16, first probe at MAC byte 30", look_alike);
        clear_false_headers(errored_start + 16, pointer_start + 15);

        // Cut the lead-in, the errored codeword and the 300-byte codewords
        cut_codewords(errored_start, 30);
        directed_codeword(38, 1'b1, 0);
        cut_codewords(stream_bytes[0].size(), 298);
        $display("sending %0d beats", directed_beats.size());
        send_directed();
        repeat (20) @(posedge clk);

        // Expect every probe and two losses. The channel is locked from the
        // lead-in, so the errored codeword is the first loss. The hunt takes
        // the look-alike at byte 16, the first header that checks, and the
        // pointer's frame start at byte 30 lies inside that frame, which is
        // the second. Later pointers mark frame starts that the walk reaches.
        expect_probes(0);
        $display("%s: %0d of %0d probes from MAC byte 30 on recorded", label,
                 recorded_probes(first_probe, stream_bytes[0].size()),
                 probes_between(first_probe, stream_bytes[0].size()));
        later_recorded += recorded_probes(pointer_start + 298, stream_bytes[0].size());
        later_probes += probes_between(pointer_start + 298, stream_bytes[0].size());
        check_case(label, 1, 2);
      end
      $display("look-alike cases: %0d of %0d probes that start in later codewords recorded", later_recorded,
               later_probes);
    end

    // A codeword announced at 340 bytes runs on after 40 bytes into the 300
    // beats of the next codeword, whose NCP arrives inside it, so tlast falls
    // where the length says. The next codeword's pointer field reaches the
    // walk at a frame start as FC 0x81 and MAC_PARM 0x0E, and its first two
    // MAC bytes as LEN 0x7B28. The walk must resume at the frame start that
    // the following codeword's pointer marks.
    begin
      beat_t ncp;
      int    joined_start;
      int    junction;
      int    resume;
      int    ncp_index;
      start_case("pointer case: locked walk out of step where a codeword runs on into the next one, port 0", 1'b1);

      // Lay out the lead-in and a frame that ends where the next beats begin
      add_lead_in();
      add_frame(0, 1'b0, 1'b0, 30);
      add_frame(0, 1'b0, 1'b0, 22);
      joined_start = frames[0][$].position - 10;
      junction = joined_start + 38;

      // Add the next codeword's pointer field, pointer 270, and its MAC bytes
      stream_bytes[0].push_back(8'h81);
      stream_bytes[0].push_back(8'h0E);
      stream_bytes[0].push_back(8'h7B);
      stream_bytes[0].push_back(8'h28);
      for (int i = 2; i < 270; i++) begin
        stream_bytes[0].push_back(8'(random_below(256)));
      end
      add_frame(0, 1'b0, 1'b0, 54);
      if (frames[0][$].position != junction + 272) begin
        $display("FAIL out of step: pointer frame at %0d, expected %0d", frames[0][$].position, junction + 272);
        errors++;
      end
      resume = stream_bytes[0].size();
      for (int p = 0; p < 20; p++) begin
        add_frame(0, 1'b1, 1'b0, 122);
      end
      add_closing_stuff(junction + 300, 298);
      open_byte_state();

      // Cut the lead-in, the joined codeword with its inner NCP, and the rest
      cut_codewords(joined_start, 30);
      ncp_index = directed_beats.size();
      directed_codeword(338, 1'b0, 0);
      ncp.data = 64'd300;
      ncp.keep = 8'hFF;
      ncp.last = 1'b1;
      ncp.user = 3'd1;
      ncp.first_byte = -1;
      ncp.byte_count = 0;
      ncp.short_codeword = 1'b0;
      directed_beats.insert(ncp_index + 6, ncp);
      directed_gaps.insert(ncp_index + 6, 0);
      if (directed_beats[ncp_index + 7].first_byte != junction) begin
        $display("FAIL out of step: next codeword's beats start at %0d, expected %0d",
                 directed_beats[ncp_index + 7].first_byte, junction);
        errors++;
      end
      cut_codewords(stream_bytes[0].size(), 298);
      $display("sending %0d beats", directed_beats.size());
      send_directed();
      repeat (20) @(posedge clk);

      // Expect every probe. The channel stays locked from the lead-in, and the
      // pointer that marks a frame start inside the walked frame is the one loss.
      expect_probes(0);
      $display("out of step: %0d of %0d probes from the resumed frame start recorded",
               recorded_probes(resume, stream_bytes[0].size()), probes_between(resume, stream_bytes[0].size()));
      check_case("out of step", 0, 1);
    end

    // Straddle cases on port 1. The last k bytes of an errored codeword with
    // intact bytes are the first k bytes of a probe's plain header, and the
    // next codeword holds the rest of the probe, stuffing and a second probe
    // that its pointer marks.
    for (int k = 1; k <= 5; k++) begin
      int    probe_start;
      int    errored_start;
      string label;
      string outcome;
      label = $sformatf("straddle k=%0d", k);
      start_case($sformatf("straddle case: %0d of 6 probe header bytes at the end of an errored codeword, port 1", k),
                 1'b0);

      // Lay out the lead-in, a frame up to the probe, the probe and a second probe
      add_lead_in();
      add_frame(0, 1'b0, 1'b0, 60 + k);
      probe_start = stream_bytes[0].size();
      add_frame(0, 1'b1, 1'b0, 122);
      add_stuff(8);
      add_frame(0, 1'b1, 1'b0, 122);
      add_closing_stuff(probe_start + k, 200);
      open_byte_state();
      errored_start = probe_start + k - 40;
      clear_false_headers(probe_start - 60 - k, probe_start - 1);

      // Cut the lead-in, a clean codeword, the errored one and the rest
      cut_codewords(errored_start - 30, 30);
      directed_codeword(30, 1'b0, 0);
      directed_codeword(40, 1'b1, 0);
      cut_codewords(stream_bytes[0].size(), 200);
      $display("sending %0d beats", directed_beats.size());
      send_directed();
      repeat (20) @(posedge clk);

      // Expect every probe. Lock is lost once, at the errored codeword.
      expect_probes(0);
      outcome = recorded_probes(probe_start, probe_start + 1) != 0 ? "recorded" : "missing";
      $display("%s: straddling probe %s", label, outcome);
      check_case(label, 1, 1);
    end

    if (errors == 0) begin
      $display("PASS port_lane unit test");
    end else begin
      $fatal(1, "FAIL port_lane unit test, %0d errors", errors);
    end
    $finish;
  end

endmodule
