// Port lane

module port_lane #(
  parameter int CONTEXTS = 4,
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_tvalid,
  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic [2:0]  in_tuser,
  input  logic [2:0]  in_tid,
  input  logic [31:0] time_ticks,
  input  logic        time_untimed,
  input  logic [1:0]  time_epoch,
  input  logic [31:0] time_reference,
  input  logic        cfg_valid,
  input  logic        cfg_probe_en,
  input  logic [31:0] cfg_signature,
  input  logic [15:0] cfg_ethertype,
  input  logic [1:0]  cfg_time_port,
  input  logic [2:0]  cfg_time_channel,
  output logic        rec_valid,
  output logic [94:0] rec_data,
  output logic        plc_valid,
  output logic [63:0] plc_time,
  output logic [15:0] beats_dropped_gray,
  output logic [15:0] codewords_errored_gray,
  output logic [15:0] sync_losses_gray,
  output logic [15:0] probes_seen_gray
);

  localparam logic [1:0] BLOCK_PAYLOAD = 2'd0;
  localparam logic [1:0] BLOCK_NCP = 2'd1;
  localparam logic [1:0] BLOCK_PLC = 2'd2;
  localparam logic [1:0] BLOCK_RESERVED = 2'd3;
  localparam logic [3:0] CONTEXT_LIMIT = 4'(CONTEXTS);
  localparam logic [1:0] PORT_INDEX = 2'(PORT);
  localparam int HELD_BITS = 27;

  localparam logic [1:0] PLC_IDLE = 2'd0;
  localparam logic [1:0] PLC_HEADER = 2'd1;
  localparam logic [1:0] PLC_OTHER = 2'd2;

  // ===================================================================
  // L0 input register
  // ===================================================================

  logic            in_accept;
  logic            beat_valid0;
  logic            drop0;
  logic [7:0][7:0] data0;
  logic [7:0]      keep0;
  logic [7:1]      reach0;
  logic            last0;
  logic [1:0]      type0;
  logic            errored0;
  logic [CONTEXTS-1:0] channel1;
  logic [CONTEXTS-1:0] payload1;
  logic [32:0]     stamp0;
  logic [1:0]      epoch0;
  logic [31:0]     reference0;
  logic [HELD_BITS-1:0] held0;

  // Drop beats of unknown channels and reserved blocks
  assign in_accept = in_tvalid && in_tuser[1:0] != BLOCK_RESERVED && {1'b0, in_tid} < CONTEXT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload1 <= '0;
      beat_valid0 <= 1'b0;
      drop0 <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        payload1[c] <= in_accept && in_tuser[1:0] == BLOCK_PAYLOAD && in_tid == 3'(c);
      end
      beat_valid0 <= in_accept;
      drop0 <= in_tvalid && !in_accept;
    end
  end

  // Compare the byte count with each remainder count at the pins
  // The emission decision selects about 160 remainder bits, so whether a beat
  // reaches 8 - r bytes is registered with the beat, and only the choice by
  // the remainder count r is left to stage 0. Reaching 8 bytes is keep0[7]
  // itself, which is not registered twice.
  logic [7:1] in_reach;

  always_comb begin
    for (int r = 1; r < 8; r++) begin
      in_reach[r] = |(in_tkeep >> (7 - r));
    end
  end

  // Sample beat and arrival time
  always_ff @(posedge clk) begin
    data0 <= in_tdata;
    keep0 <= in_tkeep;
    reach0 <= in_reach;
    last0 <= in_tlast;
    type0 <= in_tuser[1:0];
    errored0 <= in_tuser[2];
    for (int c = 0; c < CONTEXTS; c++) begin
      channel1[c] <= in_tid == 3'(c);
    end
  end

  // The top registers the time once for all four lanes, so that no lane
  // holds a copy that could start apart from the others
  assign stamp0 = {time_untimed, time_ticks};
  assign epoch0 = time_epoch;
  assign reference0 = time_reference;

  // Hold arrival times as the untimed flag, the load count and the low 24 tick bits
  assign held0 = {stamp0[32], epoch0, stamp0[23:0]};

  // ===================================================================
  // L1 codeword cut, realignment and header checks
  // ===================================================================

  // Alignment bank
  logic                  ncp_ok_bank [CONTEXTS];
  logic [10:0]           ncp_last_beat_bank [CONTEXTS];
  logic [2:0]            ncp_last_byte_bank [CONTEXTS];
  logic                  in_codeword_bank [CONTEXTS];
  logic                  ncp_single_bank [CONTEXTS];
  logic [10:0]           limit_left_bank [CONTEXTS];
  logic                  limit_here_bank [CONTEXTS];
  logic [2:0]            limit_byte_bank [CONTEXTS];
  logic                  codeword_bad_bank [CONTEXTS];
  logic                  pointer_ok_bank [CONTEXTS];
  logic [10:0]           pointer_left_bank [CONTEXTS];
  logic                  pointer_here_bank [CONTEXTS];
  logic [2:0]            pointer_byte_bank [CONTEXTS];
  logic [2:0]            remainder_count_bank [CONTEXTS];
  logic [6:0][7:0]       remainder_data_bank [CONTEXTS];
  logic [6:0]            remainder_mark_bank [CONTEXTS];
  logic [6:0]            remainder_bad_bank [CONTEXTS];
  logic [1:0][HELD_BITS-1:0] remainder_segment_bank [CONTEXTS];
  logic [2:0]            remainder_split_bank [CONTEXTS];
  logic                  previous_ok_bank [CONTEXTS];
  logic [7:0][7:0]       previous_data_bank [CONTEXTS];
  logic [7:0]            previous_mark_bank [CONTEXTS];
  logic [7:0]            previous_bad_bank [CONTEXTS];
  logic [2:0][HELD_BITS-1:0] previous_segment_bank [CONTEXTS];
  logic [1:0][2:0]       previous_split_bank [CONTEXTS];
  logic [1:0]            plc_state_bank [CONTEXTS];

  logic                  ncp_ok_read;
  logic [10:0]           ncp_last_beat_read;
  logic [2:0]            ncp_last_byte_read;
  logic                  in_codeword_read;
  logic                  ncp_single_read;
  logic [10:0]           limit_left_read;
  logic                  limit_here_read;
  logic [2:0]            limit_byte_read;
  logic                  codeword_bad_read;
  logic                  pointer_ok_read;
  logic [10:0]           pointer_left_read;
  logic                  pointer_here_read;
  logic [2:0]            pointer_byte_read;
  logic [2:0]            remainder_count_read;
  logic [6:0][7:0]       remainder_data_read;
  logic [6:0]            remainder_mark_read;
  logic [6:0]            remainder_bad_read;
  logic [1:0][HELD_BITS-1:0] remainder_segment_read;
  logic [2:0]            remainder_split_read;
  logic                  previous_ok_read;
  logic [7:0][7:0]       previous_data_read;
  logic [7:0]            previous_mark_read;
  logic [7:0]            previous_bad_read;
  logic [2:0][HELD_BITS-1:0] previous_segment_read;
  logic [1:0][2:0]       previous_split_read;
  logic [1:0]            plc_state_read;

  // Read alignment bank
  always_comb begin
    remainder_data_read = '0;
    remainder_mark_read = '0;
    remainder_bad_read = '0;
    remainder_segment_read = '0;
    remainder_split_read = '0;
    previous_data_read = '0;
    previous_mark_read = '0;
    previous_bad_read = '0;
    previous_segment_read = '0;
    previous_split_read = '0;
    plc_state_read = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      remainder_data_read |= remainder_data_bank[c] & {56{channel1[c]}};
      remainder_mark_read |= remainder_mark_bank[c] & {7{channel1[c]}};
      remainder_bad_read |= remainder_bad_bank[c] & {7{channel1[c]}};
      remainder_segment_read |= remainder_segment_bank[c] & {2*HELD_BITS{channel1[c]}};
      remainder_split_read |= remainder_split_bank[c] & {3{channel1[c]}};
      previous_data_read |= previous_data_bank[c] & {64{channel1[c]}};
      previous_mark_read |= previous_mark_bank[c] & {8{channel1[c]}};
      previous_bad_read |= previous_bad_bank[c] & {8{channel1[c]}};
      previous_segment_read |= previous_segment_bank[c] & {3*HELD_BITS{channel1[c]}};
      previous_split_read |= previous_split_bank[c] & {6{channel1[c]}};
      plc_state_read |= plc_state_bank[c] & {2{channel1[c]}};
    end
  end

  logic        is_payload;
  logic        is_ncp;
  logic        is_plc;
  logic        first_beat;
  logic [2:0]  keep_last;
  logic        keep_empty;
  logic        keep_full;
  logic [3:0]  valid_count;
  logic [10:0] limit_left;
  logic [2:0]  limit_byte;
  logic        announced;
  logic        at_limit;
  logic        length_bad;
  logic        bad_before;
  logic        codeword_bad;
  logic        errored_event;

  assign is_payload = beat_valid0 && type0 == BLOCK_PAYLOAD;
  assign is_ncp = beat_valid0 && type0 == BLOCK_NCP;
  assign is_plc = beat_valid0 && type0 == BLOCK_PLC;
  assign first_beat = !in_codeword_read;

  // Count valid bytes
  always_comb begin
    keep_last = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (keep0[k]) begin
        keep_last = 3'(k);
      end
    end
  end

  assign keep_empty = keep0 == 8'h00;
  assign keep_full = keep0 == 8'hFF;
  assign valid_count = keep_empty ? 4'd0 : {1'b0, keep_last} + 4'd1;

  // Check codeword length against its NCP, by beats left to the last one
  assign limit_left = first_beat ? ncp_last_beat_read : limit_left_read;
  assign limit_byte = first_beat ? ncp_last_byte_read : limit_byte_read;
  assign announced = !first_beat || ncp_ok_read;
  assign at_limit = first_beat ? ncp_single_read : limit_here_read;
  assign length_bad = last0 ? !(at_limit && keep_last == limit_byte && !keep_empty) : (at_limit || !keep_full);
  assign bad_before = !first_beat && codeword_bad_read;
  assign codeword_bad = errored0 || !announced || bad_before || length_bad;
  assign errored_event = is_payload && codeword_bad && !bad_before;

  // Locate the pointer target
  logic        pointer_flag;
  logic [13:0] pointer_value;
  logic [13:0] pointer_target;
  logic        pointer_ok;
  logic [10:0] pointer_left;
  logic [2:0]  pointer_byte;
  logic        mark_beat;
  logic [7:0]  mark_raw;

  assign pointer_flag = data0[0][7];
  assign pointer_value = {data0[0][5:0], data0[1]};
  assign pointer_target = pointer_value + 14'd2;
  assign pointer_ok = first_beat ? pointer_flag : pointer_ok_read;
  assign pointer_left = first_beat ? pointer_target[13:3] : pointer_left_read;
  assign pointer_byte = first_beat ? pointer_target[2:0] : pointer_byte_read;
  assign mark_beat = first_beat ? pointer_flag && pointer_value[13:3] == 11'd0 && pointer_value[2:0] < 3'd6 : pointer_here_read;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mark_raw[k] = mark_beat && pointer_byte == 3'(k);
    end
  end

  // Join MAC bytes behind the remainder
  logic [3:0]      mac_first;
  logic [7:0]      emit_next;
  logic [7:0]      emit_first;
  logic [2:0]      mac_count;
  logic [2:0]      total_count;
  logic            emit;
  logic [3:0]      shift_index;
  logic [9:0]      shift_select;
  logic [14:0][7:0] join_data;
  logic [14:0]     join_mark;
  logic [6:0]      below_remainder;
  logic [7:0][7:0] combined_data;
  logic [7:0]      combined_mark;
  logic [7:0]      combined_bad;
  logic            remainder_push;

  // Decide emission per remainder count
  // A later beat emits when r + bytes >= 8. The first beat's MAC bytes are two
  // fewer, so its decision at r is the later beats' at r - 2.
  assign mac_first = valid_count > 4'd2 ? valid_count - 4'd2 : 4'd0;
  assign emit_next = {reach0, keep0[7]};
  assign emit_first = {emit_next[5:0], 2'b00};
  assign emit = first_beat ? emit_first[remainder_count_read] : emit_next[remainder_count_read];
  assign mac_count = first_beat ? mac_first[2:0] : valid_count[2:0];
  assign total_count = remainder_count_read + mac_count;
  assign shift_index = {1'b0, remainder_count_read} + (first_beat ? 4'd0 : 4'd2);

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      shift_select[i] = shift_index == 4'(i);
    end
  end

  // Raw byte k lands at position k + remainder - pointer field
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      join_data[j] = 8'h00;
      join_mark[j] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (j - k + 2 >= 0 && j - k + 2 < 10) begin
          join_data[j] |= data0[k] & {8{shift_select[j-k+2]}};
          join_mark[j] |= mark_raw[k] & shift_select[j-k+2];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      below_remainder[j] = 3'(j) < remainder_count_read;
    end
  end

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      combined_data[j] = below_remainder[j] ? remainder_data_read[j] : join_data[j];
      combined_mark[j] = below_remainder[j] ? remainder_mark_read[j] : join_mark[j];
      combined_bad[j] = below_remainder[j] ? remainder_bad_read[j] : codeword_bad;
    end
    combined_data[7] = join_data[7];
    combined_mark[7] = join_mark[7];
    combined_bad[7] = codeword_bad;
  end

  // Open a second remainder segment, else merge new bytes into the newer one
  assign remainder_push = !emit && remainder_split_read == 3'd0 && mac_count != 3'd0;

  // Decode NCP
  logic [13:0] ncp_length;
  logic [13:0] ncp_last;
  logic        ncp_good;

  assign ncp_length = {data0[1][5:0], data0[0]};
  assign ncp_last = ncp_length - 14'd1;
  assign ncp_good = ncp_length >= 14'd3;

  // Follow PLC blocks
  logic [1:0] plc_state_next;
  logic       plc_selected;
  logic       plc_fire;

  always_comb begin
    plc_selected = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      plc_selected |= channel1[c] && cfg_time_channel == 3'(c);
    end
    plc_selected &= cfg_time_port == PORT_INDEX;
  end
  assign plc_fire = is_plc && plc_state_read == PLC_HEADER && last0 && plc_selected;

  always_comb begin
    if (last0) begin
      plc_state_next = PLC_IDLE;
    end else if (plc_state_read == PLC_IDLE && data0[0] == 8'h01) begin
      plc_state_next = PLC_HEADER;
    end else begin
      plc_state_next = PLC_OTHER;
    end
  end

  // Control fields after this beat
  logic        ncp_ok_post;
  logic [10:0] ncp_last_beat_post;
  logic [2:0]  ncp_last_byte_post;
  logic        ncp_single_post;
  logic        in_codeword_post;
  logic [10:0] limit_left_post;
  logic        limit_here_post;
  logic [2:0]  limit_byte_post;
  logic        codeword_bad_post;
  logic        pointer_ok_post;
  logic [10:0] pointer_left_post;
  logic        pointer_here_post;
  logic [2:0]  pointer_byte_post;
  logic [2:0]  remainder_count_post;
  logic        previous_ok_post;

  always_comb begin
    ncp_ok_post = is_ncp ? ncp_good : ncp_ok_read && !(is_payload && first_beat);
    ncp_last_beat_post = is_ncp ? ncp_last[13:3] : ncp_last_beat_read;
    ncp_last_byte_post = is_ncp ? ncp_last[2:0] : ncp_last_byte_read;
    ncp_single_post = is_ncp ? ncp_last[13:3] == 11'd0 : ncp_single_read;
    in_codeword_post = is_payload ? !last0 : in_codeword_read;
    limit_left_post = is_payload ? limit_left - 11'd1 : limit_left_read;
    limit_here_post = is_payload ? limit_left == 11'd1 : limit_here_read;
    limit_byte_post = is_payload && first_beat ? limit_byte : limit_byte_read;
    codeword_bad_post = is_payload ? codeword_bad : codeword_bad_read;
    pointer_ok_post = is_payload && first_beat ? pointer_ok : pointer_ok_read;
    pointer_left_post = is_payload ? pointer_left - 11'd1 : pointer_left_read;
    pointer_here_post = is_payload ? pointer_ok && pointer_left == 11'd1 : pointer_here_read;
    pointer_byte_post = is_payload && first_beat ? pointer_byte : pointer_byte_read;
    remainder_count_post = is_payload ? total_count : remainder_count_read;
    previous_ok_post = previous_ok_read || (is_payload && emit);
  end

  // Read the control fields one cycle ahead from the channel tag at the
  // pins, bypassing the write of a beat of the same channel, so the
  // alignment loop starts from registers
  logic [CONTEXTS-1:0]   in_select;
  logic                  control_bypass;
  logic                        ncp_ok_ahead;
  logic [10:0]                 ncp_last_beat_ahead;
  logic [2:0]                  ncp_last_byte_ahead;
  logic                        in_codeword_ahead;
  logic                        ncp_single_ahead;
  logic [10:0]                 limit_left_ahead;
  logic                        limit_here_ahead;
  logic [2:0]                  limit_byte_ahead;
  logic                        codeword_bad_ahead;
  logic                        pointer_ok_ahead;
  logic [10:0]                 pointer_left_ahead;
  logic                        pointer_here_ahead;
  logic [2:0]                  pointer_byte_ahead;
  logic [2:0]                  remainder_count_ahead;
  logic                        previous_ok_ahead;

  always_comb begin
    ncp_ok_ahead = '0;
    ncp_last_beat_ahead = '0;
    ncp_last_byte_ahead = '0;
    in_codeword_ahead = '0;
    ncp_single_ahead = '0;
    limit_left_ahead = '0;
    limit_here_ahead = '0;
    limit_byte_ahead = '0;
    codeword_bad_ahead = '0;
    pointer_ok_ahead = '0;
    pointer_left_ahead = '0;
    pointer_here_ahead = '0;
    pointer_byte_ahead = '0;
    remainder_count_ahead = '0;
    previous_ok_ahead = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      in_select[c] = in_tid == 3'(c);
      ncp_ok_ahead |= ncp_ok_bank[c] & {1{in_select[c]}};
      ncp_last_beat_ahead |= ncp_last_beat_bank[c] & {11{in_select[c]}};
      ncp_last_byte_ahead |= ncp_last_byte_bank[c] & {3{in_select[c]}};
      in_codeword_ahead |= in_codeword_bank[c] & {1{in_select[c]}};
      ncp_single_ahead |= ncp_single_bank[c] & {1{in_select[c]}};
      limit_left_ahead |= limit_left_bank[c] & {11{in_select[c]}};
      limit_here_ahead |= limit_here_bank[c] & {1{in_select[c]}};
      limit_byte_ahead |= limit_byte_bank[c] & {3{in_select[c]}};
      codeword_bad_ahead |= codeword_bad_bank[c] & {1{in_select[c]}};
      pointer_ok_ahead |= pointer_ok_bank[c] & {1{in_select[c]}};
      pointer_left_ahead |= pointer_left_bank[c] & {11{in_select[c]}};
      pointer_here_ahead |= pointer_here_bank[c] & {1{in_select[c]}};
      pointer_byte_ahead |= pointer_byte_bank[c] & {3{in_select[c]}};
      remainder_count_ahead |= remainder_count_bank[c] & {3{in_select[c]}};
      previous_ok_ahead |= previous_ok_bank[c] & {1{in_select[c]}};
    end
  end

  assign control_bypass = beat_valid0 && |(channel1 & in_select);

  always_ff @(posedge clk) begin
    ncp_ok_read <= control_bypass ? ncp_ok_post : ncp_ok_ahead;
    ncp_last_beat_read <= control_bypass ? ncp_last_beat_post : ncp_last_beat_ahead;
    ncp_last_byte_read <= control_bypass ? ncp_last_byte_post : ncp_last_byte_ahead;
    in_codeword_read <= control_bypass ? in_codeword_post : in_codeword_ahead;
    ncp_single_read <= control_bypass ? ncp_single_post : ncp_single_ahead;
    limit_left_read <= control_bypass ? limit_left_post : limit_left_ahead;
    limit_here_read <= control_bypass ? limit_here_post : limit_here_ahead;
    limit_byte_read <= control_bypass ? limit_byte_post : limit_byte_ahead;
    codeword_bad_read <= control_bypass ? codeword_bad_post : codeword_bad_ahead;
    pointer_ok_read <= control_bypass ? pointer_ok_post : pointer_ok_ahead;
    pointer_left_read <= control_bypass ? pointer_left_post : pointer_left_ahead;
    pointer_here_read <= control_bypass ? pointer_here_post : pointer_here_ahead;
    pointer_byte_read <= control_bypass ? pointer_byte_post : pointer_byte_ahead;
    remainder_count_read <= control_bypass ? remainder_count_post : remainder_count_ahead;
    previous_ok_read <= control_bypass ? previous_ok_post : previous_ok_ahead;
  end

  // Write the alignment bank on gated clocks
  // The codeword gate opens for the context's beats of every block type and
  // in reset, so each field under it keeps its own write condition.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_align
    logic                      codeword_enable;
    logic                      codeword_clk;
    logic                      payload_clk;
    logic                      ncp_ok_stored;
    logic [10:0]               ncp_last_beat_stored;
    logic [2:0]                ncp_last_byte_stored;
    logic                      ncp_single_stored;
    logic                      in_codeword_stored;
    logic [2:0]                remainder_count_stored;
    logic                      previous_ok_stored;
    logic [1:0]                plc_state_stored;
    logic [2:0]                remainder_split_stored;
    logic [1:0][2:0]           previous_split_stored;
    logic [10:0]               limit_left_stored;
    logic                      limit_here_stored;
    logic [2:0]                limit_byte_stored;
    logic                      codeword_bad_stored;
    logic                      pointer_ok_stored;
    logic [10:0]               pointer_left_stored;
    logic                      pointer_here_stored;
    logic [2:0]                pointer_byte_stored;
    logic [6:0][7:0]           remainder_data_stored;
    logic [6:0]                remainder_mark_stored;
    logic [6:0]                remainder_bad_stored;
    logic [1:0][HELD_BITS-1:0] remainder_segment_stored;
    logic [7:0][7:0]           previous_data_stored;
    logic [7:0]                previous_mark_stored;
    logic [7:0]                previous_bad_stored;
    logic [2:0][HELD_BITS-1:0] previous_segment_stored;

    assign codeword_enable = !rst_n || payload1[c] || (channel1[c] && (is_ncp || is_plc));

    clock_gate u_codeword_gate (
      .clk        (clk),
      .enable     (codeword_enable),
      .test_enable(scan_en),
      .gclk       (codeword_clk)
    );

    clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (payload1[c]),
      .test_enable(scan_en),
      .gclk       (payload_clk)
    );

    // Write codeword state
    always_ff @(posedge codeword_clk) begin
      if (!rst_n) begin
        ncp_ok_stored <= 1'b0;
        in_codeword_stored <= 1'b0;
        remainder_count_stored <= 3'd0;
        previous_ok_stored <= 1'b0;
        plc_state_stored <= PLC_IDLE;
      end else begin
        if (channel1[c] && is_ncp) begin
          ncp_ok_stored <= ncp_good;
        end else if (payload1[c] && first_beat) begin
          ncp_ok_stored <= 1'b0;
        end
        if (payload1[c]) begin
          in_codeword_stored <= !last0;
          remainder_count_stored <= total_count;
        end
        if (payload1[c] && emit) begin
          previous_ok_stored <= 1'b1;
        end
        if (channel1[c] && is_plc) begin
          plc_state_stored <= plc_state_next;
        end
      end
    end

    // Keep the NCP fields out of the reset branch, since they have no reset
    // and still load from a beat at the first reset edge
    always_ff @(posedge codeword_clk) begin
      if (channel1[c] && is_ncp) begin
        ncp_last_beat_stored <= ncp_last[13:3];
        ncp_last_byte_stored <= ncp_last[2:0];
        ncp_single_stored <= ncp_last[13:3] == 11'd0;
      end
    end

    // The split points decide which segment time each byte takes and when the
    // remainder pushes, so they are control state and reset with the count
    always_ff @(posedge codeword_clk) begin
      if (!rst_n) begin
        remainder_split_stored <= 3'd0;
        previous_split_stored <= '0;
      end else begin
        if (payload1[c] && (emit || remainder_push)) begin
          remainder_split_stored <= emit ? 3'd0 : remainder_count_read;
        end
        if (payload1[c] && emit) begin
          previous_split_stored <= {remainder_count_read, remainder_split_read};
        end
      end
    end

    // Step the length and pointer counts
    always_ff @(posedge payload_clk) begin
      limit_left_stored <= limit_left - 11'd1;
      limit_here_stored <= limit_left == 11'd1;
      pointer_left_stored <= pointer_left - 11'd1;
      pointer_here_stored <= pointer_ok && pointer_left == 11'd1;
      codeword_bad_stored <= codeword_bad;
      if (first_beat) begin
        limit_byte_stored <= limit_byte;
        pointer_ok_stored <= pointer_ok;
        pointer_byte_stored <= pointer_byte;
      end
    end

    // Write remainder, only the bytes that change
    always_ff @(posedge payload_clk) begin
      for (int j = 0; j < 7; j++) begin
        if (emit || !below_remainder[j]) begin
          remainder_data_stored[j] <= emit ? join_data[j+8] : join_data[j];
          remainder_mark_stored[j] <= emit ? join_mark[j+8] : join_mark[j];
          remainder_bad_stored[j] <= codeword_bad;
        end
      end
    end

    // Write remainder segments
    always_ff @(posedge payload_clk) begin
      if (remainder_push) begin
        remainder_segment_stored[0] <= remainder_segment_read[1];
      end
      if (emit || remainder_push) begin
        remainder_segment_stored[1] <= held0;
      end
    end

    // Keep the aligned beat for the next window
    always_ff @(posedge payload_clk) begin
      if (emit) begin
        previous_data_stored <= combined_data;
        previous_mark_stored <= combined_mark;
        previous_bad_stored <= combined_bad;
        previous_segment_stored <= {held0, remainder_segment_read};
      end
    end

    // Drive the bank arrays from the context's own registers. An array that
    // several gated clocks write would be read by synthesis as a memory.
    assign ncp_ok_bank[c] = ncp_ok_stored;
    assign ncp_last_beat_bank[c] = ncp_last_beat_stored;
    assign ncp_last_byte_bank[c] = ncp_last_byte_stored;
    assign ncp_single_bank[c] = ncp_single_stored;
    assign in_codeword_bank[c] = in_codeword_stored;
    assign remainder_count_bank[c] = remainder_count_stored;
    assign previous_ok_bank[c] = previous_ok_stored;
    assign plc_state_bank[c] = plc_state_stored;
    assign remainder_split_bank[c] = remainder_split_stored;
    assign previous_split_bank[c] = previous_split_stored;
    assign limit_left_bank[c] = limit_left_stored;
    assign limit_here_bank[c] = limit_here_stored;
    assign limit_byte_bank[c] = limit_byte_stored;
    assign codeword_bad_bank[c] = codeword_bad_stored;
    assign pointer_ok_bank[c] = pointer_ok_stored;
    assign pointer_left_bank[c] = pointer_left_stored;
    assign pointer_here_bank[c] = pointer_here_stored;
    assign pointer_byte_bank[c] = pointer_byte_stored;
    assign remainder_data_bank[c] = remainder_data_stored;
    assign remainder_mark_bank[c] = remainder_mark_stored;
    assign remainder_bad_bank[c] = remainder_bad_stored;
    assign remainder_segment_bank[c] = remainder_segment_stored;
    assign previous_data_bank[c] = previous_data_stored;
    assign previous_mark_bank[c] = previous_mark_stored;
    assign previous_bad_bank[c] = previous_bad_stored;
    assign previous_segment_bank[c] = previous_segment_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_valid <= 1'b0;
    end else begin
      plc_valid <= plc_fire;
    end
  end

  // Hold the time for the crossing
  always_ff @(posedge clk) begin
    if (plc_fire) begin
      for (int k = 0; k < 8; k++) begin
        plc_time[63-8*k -: 8] <= data0[k];
      end
    end
  end

  // Register the window
  logic [12:0][7:0]    window;
  logic [12:0]         window_bad;
  logic                check_valid;
  logic                errored1;
  logic [CONTEXTS-1:0] check_channel;
  logic [12:0][7:0]    check_window;
  logic [12:0]         check_window_bad;
  logic [7:0]          check_mark;
  logic [2:0][HELD_BITS-1:0] check_segment;
  logic [1:0][2:0]     check_split;

  assign window = {combined_data[4:0], previous_data_read};
  assign window_bad = {combined_bad[4:0], previous_bad_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      errored1 <= 1'b0;
    end else begin
      check_valid <= is_payload && emit && previous_ok_read;
      errored1 <= errored_event;
    end
  end

  always_ff @(posedge clk) begin
    check_channel <= channel1;
    check_window <= window;
    check_window_bad <= window_bad;
    check_mark <= previous_mark_read;
    check_segment <= previous_segment_read;
    check_split <= previous_split_read;
  end

  // ===================================================================
  // L1 second cycle, plain header checks at the eight offsets
  // ===================================================================

  logic [7:0][1:0] crc_match;
  logic [11:0] bad_rise;
  logic [7:0] high_ok;
  logic [7:0] header_clear;
  logic [7:0] header_good;
  logic [7:0] stuff_byte;
  logic [7:0] pointer_start;
  logic [7:0] pointer_first;
  logic [7:0] pointer_before;
  logic       pointer_found;
  logic [7:0] hunt_start;
  logic [7:3] tail_clear;

  // Mark each good byte that a bad one follows
  always_comb begin
    for (int p = 0; p < 12; p++) begin
      bad_rise[p] = !check_window_bad[p] && check_window_bad[p+1];
    end
  end

  for (genvar o = 0; o < 8; o++) begin : g_check
    localparam int CLEAR_END = o + 5 > 7 ? o + 5 : 7;

    hcs_check u_hcs_check (
      .header(check_window[o+5:o]),
      .match (crc_match[o])
    );

    // A header whose HCS checks can begin in the last bytes of an errored
    // codeword, so bad bytes may lead it. From the first good byte to the
    // end of the header and of the beat, every byte must be good.
    assign header_clear[o] = !check_window_bad[o+5] && !(|bad_rise[CLEAR_END-1:o]);

    // Register the high byte compare apart, ANDed in L2, to split the
    // XOR trees from their zero detect
    assign header_good[o] = crc_match[o][0] && !check_window[o][0] && header_clear[o];
    assign high_ok[o] = crc_match[o][1] || check_window[o][0];
    assign stuff_byte[o] = check_window[o] == 8'hFF;
    assign pointer_start[o] = check_mark[o] && !stuff_byte[o] && !(|check_window_bad[7:o]);
  end

  // Take the first pointer start ahead of every header candidate
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      pointer_first[o] = pointer_start[o];
      pointer_before[o] = !pointer_start[o];
      for (int p = 0; p < o; p++) begin
        pointer_first[o] &= !pointer_start[p];
        pointer_before[o] &= !pointer_start[p];
      end
    end
  end

  assign pointer_found = |pointer_start;
  assign hunt_start = (header_good & ~{8{pointer_found}}) | pointer_first;

  // Check the bytes after a header tail, for a header at offset o that
  // leaves its last o - 2 bytes to this beat
  always_comb begin
    for (int o = 3; o < 8; o++) begin
      tail_clear[o] = !(|(check_window_bad[7:0] >> (o - 2)));
    end
  end

  // Precompute the walk step of a start at each offset
  logic [7:0][15:0] length_field;
  logic [7:0][16:0] next_gap;
  logic [7:0]       start_ok;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      length_field[o] = {check_window[o+2], check_window[o+3]};
      next_gap[o] = {1'b0, length_field[o]} + 17'(o) - 17'd2;
      start_ok[o] = (header_good[o] || check_window[o][0]) && (|length_field[o][15:1]);
    end
  end

  logic                walk_valid;
  logic [CONTEXTS-1:0] walk_channel;
  logic [10:0][7:0]    walk_window;
  logic [7:0][7:0]     walk_data;
  logic [7:0]          walk_stuff;
  logic [7:0]          walk_pointer;
  logic [7:0]          walk_before;
  logic [7:3]          walk_tail;
  logic [7:0]          walk_hunt;
  logic [7:0]          walk_hunt_ok;
  logic [7:0]          walk_start_ok;
  logic [7:0]          walk_high_ok;
  logic [7:0]          walk_bad;
  logic [7:0][13:0]    walk_step_high;
  logic [7:0][13:0]    walk_next_high;
  logic [7:0]          walk_next_near;
  logic [7:0][7:0]     walk_next_after;
  logic [7:0][7:0]     walk_parm;
  logic [7:0][15:0]    walk_length;
  logic [2:0][HELD_BITS-1:0] walk_segment;
  logic [7:0]          walk_first_mask;
  logic [7:0]          walk_second_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_channel <= check_channel;
    walk_window <= check_window[10:0];
    walk_stuff <= stuff_byte;
    walk_pointer <= pointer_first;
    walk_before <= pointer_before & ~stuff_byte;
    walk_tail <= {5{check_window_bad[7]}};
    walk_hunt <= hunt_start;
    walk_hunt_ok <= high_ok | pointer_first;
    walk_start_ok <= start_ok;
    walk_high_ok <= high_ok;
    walk_bad <= check_window_bad[7:0];
    walk_segment <= check_segment;
    for (int o = 0; o < 8; o++) begin
      walk_first_mask[o] <= 3'(o) < check_split[0];
      walk_second_mask[o] <= 3'(o) < check_split[1];
      if (o != 2) begin
        walk_step_high[o] <= next_gap[o][16:3];
      end
      walk_next_near[o] <= next_gap[o][16:3] == 14'd0;
      for (int i = 0; i < 8; i++) begin
        walk_next_after[o][i] <= 3'(i) >= next_gap[o][2:0];
      end
    end
  end

  // Read the data, parameter and length bytes from one window register, so
  // that no byte is held twice. At offset 2 the step adds nothing, so its high
  // part is the length field's own.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      walk_data[o] = walk_window[o];
      walk_parm[o] = walk_window[o+1];
      walk_length[o] = {walk_window[o+2], walk_window[o+3]};
      walk_next_high[o] = walk_step_high[o];
    end
    walk_next_high[2] = {1'b0, walk_length[2][15:3]};
  end

  // ===================================================================
  // L2 frame walk
  // ===================================================================

  // The distance to the next frame boundary is kept as its beat count (high),
  // a flag for a boundary inside the next beat (near) and a mask of the bytes
  // at or after the boundary (after), so no compare sits in the loop.
  logic                locked_bank [CONTEXTS];
  logic                near_bank [CONTEXTS];
  logic [13:0]         high_bank [CONTEXTS];
  logic [7:0]          after_bank [CONTEXTS];
  logic [7:3]          tail_bank [CONTEXTS];
  logic                locked_read;
  logic                near_read;
  logic [13:0]         high_read;
  logic [7:0]          after_read;
  logic                walk_blocked;
  logic                walk_held;

  logic        walking;
  logic [7:0]  walk_mask;
  logic [7:0]  start_mask;
  logic [7:0]  first_start;
  logic        found;
  logic        start_valid;
  logic [13:0] high_select;
  logic        near_select;
  logic [7:0]  after_select;
  logic [13:0] high_next;
  logic        near_next;
  logic [7:0]  after_next;
  logic [7:3]  tail_next;
  logic        locked_next;
  logic        pointer_reached;
  logic        out_of_step;
  logic        lock_lost;
  logic        frame_ends;
  logic [7:0]  head_mask;
  logic        end_ok;

  // Walk by length while locked, else hunt. A pointer start stands alone
  // among the hunt candidates, so a beat that holds one takes the hunt's
  // mask, locked or not.
  assign walking = locked_read && !walk_held;
  assign walk_mask = {8{near_read}} & after_read & ~walk_stuff;
  assign start_mask = walking ? walk_mask : walk_hunt & walk_hunt_ok;

  // Take the first start
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      first_start[o] = start_mask[o];
      for (int p = 0; p < o; p++) begin
        first_start[o] &= !start_mask[p];
      end
    end
  end

  assign found = |start_mask;
  assign start_valid = |(first_start & walk_start_ok & walk_high_ok);

  always_comb begin
    high_select = '0;
    near_select = 1'b0;
    after_select = '0;
    for (int o = 0; o < 8; o++) begin
      high_select |= walk_next_high[o] & {14{first_start[o]}};
      near_select |= walk_next_near[o] & first_start[o];
      after_select |= walk_next_after[o] & {8{first_start[o]}};
    end
  end

  // Step a beat, or restart after stuff bytes, or take the new frame
  always_comb begin
    if (found) begin
      high_next = high_select;
      near_next = near_select;
      after_next = after_select;
    end else if (near_read) begin
      high_next = 14'd0;
      near_next = 1'b1;
      after_next = 8'hFF;
    end else begin
      high_next = high_read - 14'd1;
      near_next = high_read == 14'd1;
      after_next = after_read;
    end
  end

  // Note the tail of a hunted header whose bad bytes run into the next beat
  assign tail_next = first_start[7:3] & walk_tail;

  assign locked_next = found ? start_valid : walking;

  // Find a walk out of step, whose next frame start is not the pointer start
  assign pointer_reached = near_read && |(after_read & walk_pointer) && !(|(after_read & walk_before));
  assign out_of_step = locked_read && !walk_blocked && |walk_pointer && !pointer_reached;
  assign lock_lost = locked_read && (walk_blocked || (found && !start_valid) || out_of_step);

  // Frame end, valid when no errored byte precedes it and the walk is in step
  assign frame_ends = locked_read && ((near_read && after_read != 8'hFF) || (high_read == 14'd1 && after_read == 8'hFF));
  assign head_mask = near_read ? ~after_read : 8'hFF;
  assign end_ok = frame_ends && !(|(walk_bad & head_mask)) && !out_of_step;

  // Keep the lock bit on the free clock with its reset, so that the walk
  // gate needs no reset term and its bank no hold muxes
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        locked_bank[c] <= 1'b0;
      end else if (walk_valid && walk_channel[c]) begin
        locked_bank[c] <= locked_next;
      end
    end
  end

  // Write the walk distance on a clock gated by the context's walk beats
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_walk
    logic        walk_clk;
    logic        near_stored;
    logic [13:0] high_stored;
    logic [7:0]  after_stored;
    logic [7:3]  tail_stored;

    clock_gate u_walk_gate (
      .clk        (clk),
      .enable     (walk_valid && walk_channel[c]),
      .test_enable(scan_en),
      .gclk       (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      near_stored <= near_next;
      high_stored <= high_next;
      after_stored <= after_next;
      tail_stored <= tail_next;
    end

    // Drive the bank arrays
    assign near_bank[c] = near_stored;
    assign high_bank[c] = high_stored;
    assign after_bank[c] = after_stored;
    assign tail_bank[c] = tail_stored;
  end

  // Read the walk bank one cycle ahead, bypassing the write of a beat of the
  // same channel, so the loop starts from registers
  logic                locked_ahead;
  logic                near_ahead;
  logic [13:0]         high_ahead;
  logic [7:0]          after_ahead;
  logic [7:3]          tail_ahead;
  logic                walk_bypass;
  logic                tail_excused;

  always_comb begin
    locked_ahead = 1'b0;
    near_ahead = 1'b0;
    high_ahead = '0;
    after_ahead = '0;
    tail_ahead = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      locked_ahead |= locked_bank[c] & check_channel[c];
      near_ahead |= near_bank[c] & check_channel[c];
      high_ahead |= high_bank[c] & {14{check_channel[c]}};
      after_ahead |= after_bank[c] & {8{check_channel[c]}};
      tail_ahead |= tail_bank[c] & {5{check_channel[c]}};
    end
  end

  assign walk_bypass = walk_valid && |(check_channel & walk_channel);

  // Excuse the bad bytes of a hunted header's tail in the next beat, since
  // its HCS vouches for them
  assign tail_excused = walk_bypass ? |(first_start[7:3] & walk_tail & tail_clear) : |(tail_ahead & tail_clear);

  always_ff @(posedge clk) begin
    locked_read <= walk_bypass ? locked_next : locked_ahead;
    near_read <= walk_bypass ? near_next : near_ahead;
    high_read <= walk_bypass ? high_next : high_ahead;
    after_read <= walk_bypass ? after_next : after_ahead;
    walk_blocked <= |check_window_bad[7:0] && !tail_excused;
    walk_held <= (|check_window_bad[7:0] && !tail_excused) || pointer_found;
  end

  // Select the header fields of the start
  logic [2:0]  start_offset;
  logic [7:0]  start_fc;
  logic [7:0]  start_parm;
  logic [15:0] start_length;
  logic        start_in_first;
  logic        start_in_second;
  logic [HELD_BITS-1:0] start_time;

  always_comb begin
    start_offset = '0;
    start_fc = '0;
    start_parm = '0;
    start_length = '0;
    for (int o = 0; o < 8; o++) begin
      start_offset |= 3'(o) & {3{first_start[o]}};
      start_fc |= walk_data[o] & {8{first_start[o]}};
      start_parm |= walk_parm[o] & {8{first_start[o]}};
      start_length |= walk_length[o] & {16{first_start[o]}};
    end
  end

  // Take the time of the segment that holds the start
  assign start_in_first = |(first_start & walk_first_mask);
  assign start_in_second = |(first_start & walk_second_mask);
  assign start_time = start_in_first ? walk_segment[0] : start_in_second ? walk_segment[1] : walk_segment[2];

  logic            valid2;
  logic            lost2;
  logic [CONTEXTS-1:0] channel3;
  logic [7:0][7:0] data2;
  logic            start2;
  logic            end2;
  logic            abort2;
  logic [2:0]      start_offset2;
  logic [7:0]      start_fc2;
  logic [7:0]      start_parm2;
  logic [15:0]     start_length2;
  logic [HELD_BITS-1:0] start_time2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      lost2 <= 1'b0;
    end else begin
      valid2 <= walk_valid;
      lost2 <= walk_valid && lock_lost;
    end
  end

  always_ff @(posedge clk) begin
    channel3 <= walk_channel;
    data2 <= walk_data;
    start2 <= found && start_valid;
    end2 <= end_ok;
    abort2 <= lock_lost;
    start_offset2 <= start_offset;
    start_fc2 <= start_fc;
    start_parm2 <= start_parm;
    start_length2 <= start_length;
    start_time2 <= start_time;
  end

  // ===================================================================
  // L3 probe extraction
  // ===================================================================

  logic                active_bank [CONTEXTS];
  logic [6:0]          relative_bank [CONTEXTS];
  logic [2:0]          hit_bank [CONTEXTS];
  logic [2:0]          phase_bank [CONTEXTS];
  logic                mismatch_bank [CONTEXTS];
  logic [8:0]          stream_bank [CONTEXTS];
  logic [36:0]         transmit_bank [CONTEXTS];
  logic [15:0]         length_bank [CONTEXTS];
  logic [HELD_BITS-1:0] arrival_bank [CONTEXTS];

  logic                active_read;
  logic [6:0]          relative_read;
  logic [2:0]          hit_read;
  logic [2:0]          phase_read;
  logic                mismatch_read;
  logic [8:0]          stream_read;
  logic [36:0]         transmit_read;
  logic [15:0]         length_read;
  logic [HELD_BITS-1:0] arrival_read;

  always_comb begin
    active_read = 1'b0;
    relative_read = '0;
    hit_read = '0;
    phase_read = '0;
    mismatch_read = 1'b0;
    stream_read = '0;
    transmit_read = '0;
    length_read = '0;
    arrival_read = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      active_read |= active_bank[c] & channel3[c];
      relative_read |= relative_bank[c] & {7{channel3[c]}};
      hit_read |= hit_bank[c] & {3{channel3[c]}};
      phase_read |= phase_bank[c] & {3{channel3[c]}};
      mismatch_read |= mismatch_bank[c] & channel3[c];
      stream_read |= stream_bank[c] & {9{channel3[c]}};
      transmit_read |= transmit_bank[c] & {37{channel3[c]}};
      length_read |= length_bank[c] & {16{channel3[c]}};
      arrival_read |= arrival_bank[c] & {HELD_BITS{channel3[c]}};
    end
  end

  // Place the probe fields of a new frame
  logic [8:0]  header_length;
  logic [8:0]  field_position;
  logic        long_enough;
  logic        probe_start;
  logic [15:0] frame_length;

  assign header_length = 9'd6 + (start_fc2[0] ? {1'b0, start_parm2} : 9'd0);
  assign field_position = {6'd0, start_offset2} + header_length + 9'd12;
  assign long_enough = {1'b0, start_length2} >= {8'd0, header_length} + 17'd22;
  assign probe_start = start_fc2[7:1] == 7'd0 && long_enough;
  assign frame_length = start_length2 > 16'd65529 ? 16'hFFFF : start_length2 + 16'd6;

  // Capture PDU bytes 12 to 27
  logic [7:2][7:0] rotated;
  logic [2:0]      relative_hit;
  logic [15:0][4:0] field_sum;
  logic [15:0]     capture;
  logic [5:0][7:0] expected;
  logic            field_mismatch;
  logic [8:0]      stream_now;
  logic [36:0]     transmit_now;

  always_comb begin
    for (int i = 2; i < 8; i++) begin
      rotated[i] = data2[3'(i) + phase_read];
    end
  end

  assign relative_hit = hit_read;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      field_sum[j] = {2'b00, phase_read} + 5'(j);
      capture[j] = relative_hit[field_sum[j][4:3]];
    end
  end

  assign expected = {cfg_signature[7:0], cfg_signature[15:8], cfg_signature[23:16], cfg_signature[31:24], cfg_ethertype[7:0], cfg_ethertype[15:8]};

  // Compare every byte with every field before the phase is known
  logic [7:0][6:0] byte_equal;
  logic [6:0]      field_equal;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int j = 0; j < 6; j++) begin
        byte_equal[o][j] = data2[o] == expected[j];
      end
      byte_equal[o][6] = data2[o][7:1] == 7'd0;
    end
  end

  always_comb begin
    field_mismatch = 1'b0;
    for (int j = 0; j < 7; j++) begin
      field_equal[j] = byte_equal[3'(j) + phase_read][j];
      field_mismatch |= capture[j] && !field_equal[j];
    end
  end

  assign stream_now[8] = capture[6] ? rotated[6][0] : stream_read[8];
  assign stream_now[7:0] = capture[7] ? rotated[7] : stream_read[7:0];
  assign transmit_now[36] = capture[10] ? rotated[2][0] : transmit_read[36];
  assign transmit_now[35:28] = capture[11] ? rotated[3] : transmit_read[35:28];
  assign transmit_now[27:20] = capture[12] ? rotated[4] : transmit_read[27:20];
  assign transmit_now[19:12] = capture[13] ? rotated[5] : transmit_read[19:12];
  assign transmit_now[11:4] = capture[14] ? rotated[6] : transmit_read[11:4];
  assign transmit_now[3:0] = capture[15] ? rotated[7][7:4] : transmit_read[3:0];

  // Keep the active bit on the free clock with its reset, so that the probe
  // gate needs no reset term and its bank no hold muxes
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        active_bank[c] <= 1'b0;
      end else if (valid2 && channel3[c]) begin
        active_bank[c] <= start2 ? probe_start : active_read && !end2 && !abort2;
      end
    end
  end

  // Write the probe fields on clocks gated by the context's walked beats,
  // and the frame fields by its frame starts alone
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_probe
    logic                 probe_clk;
    logic                 frame_clk;
    logic [6:0]           relative_stored;
    logic [2:0]           hit_stored;
    logic                 mismatch_stored;
    logic [8:0]           stream_stored;
    logic [36:0]          transmit_stored;
    logic [2:0]           phase_stored;
    logic [15:0]          length_stored;
    logic [HELD_BITS-1:0] arrival_stored;

    clock_gate u_probe_gate (
      .clk        (clk),
      .enable     (valid2 && channel3[c]),
      .test_enable(scan_en),
      .gclk       (probe_clk)
    );

    clock_gate u_frame_gate (
      .clk        (clk),
      .enable     (valid2 && channel3[c] && start2),
      .test_enable(scan_en),
      .gclk       (frame_clk)
    );

    always_ff @(posedge probe_clk) begin
      if (start2) begin
        relative_stored <= 7'd1 - {1'b0, field_position[8:3]};
      end else if (relative_read != 7'd3) begin
        relative_stored <= relative_read + 7'd1;
      end
      hit_stored <= start2 ? 3'b000 : {hit_read[1:0], relative_read == 7'h7F};
      if (start2 || field_mismatch) begin
        mismatch_stored <= !start2;
      end
      stream_stored <= stream_now;
      transmit_stored <= transmit_now;
    end

    always_ff @(posedge frame_clk) begin
      phase_stored <= field_position[2:0];
      length_stored <= frame_length;
      arrival_stored <= start_time2;
    end

    // Drive the bank arrays
    assign relative_bank[c] = relative_stored;
    assign hit_bank[c] = hit_stored;
    assign mismatch_bank[c] = mismatch_stored;
    assign stream_bank[c] = stream_stored;
    assign transmit_bank[c] = transmit_stored;
    assign phase_bank[c] = phase_stored;
    assign length_bank[c] = length_stored;
    assign arrival_bank[c] = arrival_stored;
  end

  // Offer the record at the frame's last byte
  logic        record_fire;
  logic [HELD_BITS+61:0] record_build;
  logic        record_valid4;
  logic [HELD_BITS+61:0] record_data4;

  assign record_fire = valid2 && end2 && active_read && !mismatch_read && !field_mismatch && cfg_valid && cfg_probe_en;
  assign record_build = {arrival_read, length_read, transmit_now, stream_now};

  // ===================================================================
  // L4, L5 record path
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid4 <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      record_valid4 <= record_fire;
      rec_valid <= record_valid4;
    end
  end

  // Rebuild the arrival tick count from the current time. The held low
  // bits are exact while the first byte waits less than 2^24 ticks. A first
  // byte held across one load takes the high bits from the last time before
  // that load, so the record keeps the old time. Across two or more loads
  // that time is gone and the record is untimed.
  logic [HELD_BITS-1:0] record_held;
  logic [1:0]  record_loads;
  logic        record_untimed;
  logic        current_borrow;
  logic        reference_borrow;
  logic [7:0]  arrival_high;

  assign record_held = record_data4[HELD_BITS+61:62];
  assign record_loads = epoch0 - record_held[25:24];
  assign record_untimed = record_held[26] || record_loads[1];
  assign current_borrow = record_held[23:0] > stamp0[23:0];
  assign reference_borrow = record_held[23:0] > reference0[23:0];
  assign arrival_high = record_loads[0] ? reference0[31:24] - {7'd0, reference_borrow}
                                        : stamp0[31:24] - {7'd0, current_borrow};

  always_ff @(posedge clk) begin
    record_data4 <= record_build;
    rec_data <= {record_untimed, record_data4[61:46], arrival_high, record_held[23:0], record_data4[45:0]};
  end

  // ===================================================================
  // Event counters
  // ===================================================================

  // Count in Gray code without reset, so the count survives cw_rst_n
  logic [3:0]       count_event;
  logic [3:0][15:0] count_gray;

  assign count_event = {record_valid4, lost2, errored1, drop0};

  for (genvar n = 0; n < 4; n++) begin : g_counter
    logic [15:0] gray;

    always_ff @(posedge clk) begin
      if (count_event[n]) begin
        gray <= gray_count_pkg::gray_increment(gray);
      end
    end

    assign count_gray[n] = gray;
  end

  assign beats_dropped_gray = count_gray[0];
  assign codewords_errored_gray = count_gray[1];
  assign sync_losses_gray = count_gray[2];
  assign probes_seen_gray = count_gray[3];

endmodule
