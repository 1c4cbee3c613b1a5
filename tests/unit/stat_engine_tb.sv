// Statistics and packet engine unit testbench

`timescale 1ns / 1ps

module stat_engine_tb;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READOUT = 8'h03;
  localparam logic [7:0] OP_READOUT_CLEAR = 8'h04;
  localparam logic [7:0] OP_CLEAR_ALL = 8'h05;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = !clk;

  // Host streams
  logic         host_rx_tvalid = 1'b0;
  logic         host_rx_tready;
  logic [127:0] host_rx_tdata = '0;
  logic         host_rx_tlast = 1'b0;
  logic         host_tx_tvalid;
  logic         host_tx_tready = 1'b1;
  logic [127:0] host_tx_tdata;
  logic         host_tx_tlast;

  // Engine links
  logic [31:0]  reg_config;
  logic [31:0]  reg_signature;
  logic [15:0]  reg_ethertype;
  logic         cfg_send;
  logic         cfg_acked = 1'b0;
  logic         cmd_valid;
  logic [1:0]   cmd_kind;
  logic [8:0]   cmd_stream;
  logic         cmd_ready;
  logic         ro_valid;
  logic [127:0] ro_data;
  logic         ro_last;
  logic         clear_done;
  logic         counter_clear;
  logic [31:0]  records_binned;
  logic [31:0]  records_untimed;
  logic         snap_req;
  logic         snap_done = 1'b0;
  logic [63:0]  snap_time = 64'h0123_4567_89AB_CDEF;
  logic [255:0] lane_counts;
  logic [63:0]  fifo_drops;
  logic [15:0]  time_loads = 16'h0BAD;
  logic         time_valid = 1'b1;

  logic [3:0]   fifo_valid = '0;
  logic [379:0] fifo_data = '0;
  logic [3:0]   fifo_ready;

  for (genvar i = 0; i < 16; i++) begin : g_lane_counts
    assign lane_counts[16*i +: 16] = 16'h1000 + 16'(i * 16'h0111);
  end

  for (genvar i = 0; i < 4; i++) begin : g_fifo_drops
    assign fifo_drops[16*i +: 16] = 16'hD000 + 16'(i);
  end

  packet_engine dut_packet (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (rst_n),
    .host_rx_tvalid  (host_rx_tvalid),
    .host_rx_tready  (host_rx_tready),
    .host_rx_tdata   (host_rx_tdata),
    .host_rx_tlast   (host_rx_tlast),
    .host_tx_tvalid  (host_tx_tvalid),
    .host_tx_tready  (host_tx_tready),
    .host_tx_tdata   (host_tx_tdata),
    .host_tx_tlast   (host_tx_tlast),
    .reg_config      (reg_config),
    .reg_signature   (reg_signature),
    .reg_ethertype   (reg_ethertype),
    .cfg_send        (cfg_send),
    .cfg_acked       (cfg_acked),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_stream      (cmd_stream),
    .cmd_ready       (cmd_ready),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_last         (ro_last),
    .clear_done      (clear_done),
    .counter_clear   (counter_clear),
    .lane_counts     (lane_counts),
    .fifo_drops      (fifo_drops),
    .time_loads      (time_loads),
    .records_binned  (records_binned),
    .records_untimed (records_untimed),
    .time_valid      (time_valid),
    .snap_req        (snap_req),
    .snap_done       (snap_done),
    .snap_time       (snap_time),
    .scan_en         (1'b0)
  );

  stat_engine dut_stat (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .bin_shift       (reg_config[11:8]),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_stream      (cmd_stream),
    .cmd_ready       (cmd_ready),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_last         (ro_last),
    .clear_done      (clear_done),
    .counter_clear   (counter_clear),
    .records_binned  (records_binned),
    .records_untimed (records_untimed),
    .scan_en         (1'b0)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("  MISMATCH at %0t: %s", $time, text);
  endtask

  // Configuration handshake stand-in
  int cfg_timer = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_acked <= 1'b0;
      cfg_timer <= 12;
    end else if (cfg_send) begin
      cfg_acked <= 1'b0;
      cfg_timer <= 9;
    end else if (cfg_timer > 0) begin
      cfg_timer <= cfg_timer - 1;
      if (cfg_timer == 1) begin
        cfg_acked <= 1'b1;
      end
    end
  end

  // Snapshot stand-in
  int snap_timer = 0;
  int snap_requests = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      snap_done <= 1'b0;
      snap_timer <= 0;
    end else if (snap_req) begin
      snap_done <= 1'b0;
      snap_timer <= 6;
      snap_requests <= snap_requests + 1;
    end else if (snap_timer > 0) begin
      snap_timer <= snap_timer - 1;
      if (snap_timer == 1) begin
        snap_done <= 1'b1;
      end
    end
  end

  int counter_clears = 0;

  always @(posedge clk) begin
    if (rst_n && counter_clear) begin
      counter_clears <= counter_clears + 1;
    end
  end

  // Reference statistics
  logic [31:0] model_bins [512][16];
  logic [31:0] model_bytes [512];
  logic [31:0] model_max [512];
  logic [31:0] model_binned;
  logic [31:0] model_untimed;

  function automatic logic [31:0] saturate_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic void model_clear_all();
    for (int s = 0; s < 512; s++) begin
      for (int b = 0; b < 16; b++) begin
        model_bins[s][b] = '0;
      end
      model_bytes[s] = '0;
      model_max[s] = '0;
    end
  endfunction

  function automatic logic [3:0] model_bin(input logic [31:0] latency, input logic [3:0] shift);
    int msb;
    int offset;
    msb = 0;
    for (int i = 0; i < 32; i++) begin
      if (latency[i]) begin
        msb = i;
      end
    end
    offset = msb - int'(shift);
    if (offset < 0) begin
      offset = 0;
    end
    if (offset > 15) begin
      offset = 15;
    end
    return 4'(offset);
  endfunction

  // Record builder: transmit time T[40:4] and arrival chosen for a latency
  function automatic logic [94:0] make_record(input logic [8:0] stream, input logic [31:0] latency,
                                              input logic [15:0] length, input logic untimed);
    logic [31:0] coarse;
    logic [4:0]  fine;
    logic [31:0] ticks;
    logic [94:0] record;
    coarse = $urandom();
    fine = 5'($urandom_range(0, 19));
    ticks = coarse * 32'd20 + 32'(fine);
    record = '0;
    record[8:0] = stream;
    record[45:9] = {coarse, fine};
    record[77:46] = ticks + latency;
    record[93:78] = length;
    record[94] = untimed;
    return record;
  endfunction

  // Record sources
  logic [94:0] lane_queue [4][$];

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      fifo_valid[i] = lane_queue[i].size() > 0;
      fifo_data[95*i +: 95] = fifo_valid[i] ? lane_queue[i][0] : 95'd0;
    end
  end

  // Slot schedule as seen from the ports
  logic        phase = 1'b0;
  longint      cycle = 0;
  logic [94:0] scheduled [longint];
  logic        command_pending = 1'b0;
  logic [1:0]  command_kind = '0;
  logic [8:0]  command_stream = '0;
  longint      last_readout = -100;
  logic [3:0]  shift_before = 4'd6;
  logic [127:0] expected_beats [$];
  int          clear_done_expected = 0;
  int          slots_records = 0;
  int          slots_commands = 0;
  longint      previous_slot = -10;
  logic [7:0]  previous_row = '0;
  int          same_row_records = 0;
  int          same_row_readouts = 0;

  task automatic model_record(input logic [94:0] record, input logic [3:0] shift);
    logic [8:0]  stream;
    logic [31:0] ticks;
    logic [31:0] latency;
    logic [3:0]  bin;
    stream = record[8:0];
    ticks = record[45:14] * 32'd20 + 32'(record[13:9]);
    latency = record[77:46] - ticks;
    bin = model_bin(latency, shift);
    model_bins[stream][bin] = saturate_add(model_bins[stream][bin], 32'd1);
    model_bytes[stream] = saturate_add(model_bytes[stream], 32'(record[93:78]));
    if (latency > model_max[stream]) begin
      model_max[stream] = latency;
    end
    model_binned = saturate_add(model_binned, 32'd1);
  endtask

  task automatic model_command();
    logic [127:0] beat;
    if (command_kind == 2'd2) begin
      model_clear_all();
      clear_done_expected++;
      return;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        beat[32*i +: 32] = model_bins[command_stream][4*k + i];
      end
      expected_beats.push_back(beat);
    end
    beat = '0;
    beat[31:0] = model_bytes[command_stream];
    beat[63:32] = model_max[command_stream];
    expected_beats.push_back(beat);
    if (command_kind == 2'd1) begin
      for (int b = 0; b < 16; b++) begin
        model_bins[command_stream][b] = '0;
      end
      model_bytes[command_stream] = '0;
      model_max[command_stream] = '0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      cycle = 0;
      scheduled.delete();
      command_pending = 1'b0;
      last_readout = -100;
      model_binned = '0;
      model_untimed = '0;
      model_clear_all();
    end else begin
      phase <= !phase;
      cycle++;

      // Issue one slot in the issue phase
      if (phase) begin
        if (scheduled.exists(cycle)) begin
          if (previous_slot == cycle - 2 && previous_row == scheduled[cycle][8:1]) begin
            same_row_records++;
          end
          previous_slot = cycle;
          previous_row = scheduled[cycle][8:1];
          model_record(scheduled[cycle], shift_before);
          scheduled.delete(cycle);
          slots_records++;
        end else if (command_pending && (command_kind == 2'd2 || cycle >= last_readout + 6)) begin
          if (previous_slot == cycle - 2 && previous_row == command_stream[8:1] && command_kind != 2'd2) begin
            same_row_readouts++;
          end
          previous_slot = cycle;
          previous_row = command_stream[8:1];
          model_command();
          if (command_kind != 2'd2) begin
            last_readout = cycle;
          end
          command_pending = 1'b0;
          slots_commands++;
        end
      end

      // Take pops from the record sources
      for (int i = 0; i < 4; i++) begin
        if (fifo_valid[i] && fifo_ready[i]) begin
          logic [94:0] record;
          logic [31:0] latency;
          record = lane_queue[i].pop_front();
          if (phase) begin
            fail("record popped in the issue phase");
          end
          latency = record[77:46] - (record[45:14] * 32'd20 + 32'(record[13:9]));
          if (record[94] || latency[31]) begin
            model_untimed = saturate_add(model_untimed, 32'd1);
          end else begin
            if (scheduled.exists(cycle + 3)) begin
              fail("two records popped for one slot");
            end
            scheduled[cycle + 3] = record;
          end
        end
      end
      if ($countones(fifo_ready) > 1) begin
        fail("more than one FIFO popped");
      end

      // Take the engine command
      if (cmd_valid && cmd_ready) begin
        if (command_pending) begin
          fail("second engine command accepted before the first was issued");
        end
        command_pending = 1'b1;
        command_kind = cmd_kind;
        command_stream = cmd_stream;
      end

      // The bin is found one cycle before the issue
      shift_before = reg_config[11:8];

      if (clear_done) begin
        clear_done_expected--;
        if (clear_done_expected != 0) begin
          fail("clear_done without a clear");
        end
      end
    end
  end

  // Answer checker
  typedef struct {
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
    logic        check_data;
  } answer_t;

  answer_t expected_answers [$];
  int      beats_to_come = 0;
  int      answers_seen = 0;
  logic    tx_random = 1'b0;

  always @(negedge clk) begin
    host_tx_tready = tx_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && host_tx_tvalid && host_tx_tready) begin
      if (beats_to_come == 0) begin
        if (expected_answers.size() == 0) begin
          fail("answer without a command");
        end else begin
          answer_t answer;
          answer = expected_answers.pop_front();
          checks++;
          if (host_tx_tdata[127:120] != answer.opcode || host_tx_tdata[119:112] != answer.tag
              || host_tx_tdata[111:104] != answer.status || host_tx_tdata[79:64] != answer.address) begin
            fail($sformatf("header %h, expected opcode %h tag %h status %h address %h", host_tx_tdata,
                           answer.opcode, answer.tag, answer.status, answer.address));
          end
          if (answer.check_data && host_tx_tdata[31:0] != answer.data) begin
            fail($sformatf("read data %h, expected %h (address %h)", host_tx_tdata[31:0], answer.data,
                           answer.address));
          end
          if (host_tx_tdata[103:80] != 0 || host_tx_tdata[63:32] != 0) begin
            fail("reserved answer bits set");
          end
          if ((answer.opcode == OP_READOUT || answer.opcode == OP_READOUT_CLEAR) && answer.status == 0) begin
            beats_to_come = 5;
            if (host_tx_tlast) begin
              fail("tlast on a readout header");
            end
          end else if (!host_tx_tlast) begin
            fail("tlast missing on a one-beat answer");
          end
          answers_seen++;
        end
      end else begin
        logic [127:0] beat;
        beats_to_come--;
        if (expected_beats.size() == 0) begin
          fail("readout beat before its slot was modelled");
        end else begin
          beat = expected_beats.pop_front();
          checks++;
          if (host_tx_tdata != beat) begin
            fail($sformatf("readout beat %0d: %h, expected %h", 5 - beats_to_come, host_tx_tdata, beat));
          end
        end
        if (host_tx_tlast != (beats_to_come == 0)) begin
          fail("tlast misplaced in a readout");
        end
      end
    end
  end

  // Host command driver
  int tag_count = 0;

  task automatic send(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                      input logic [7:0] status, input logic [31:0] read_data, input logic check_data,
                      input logic last = 1'b1);
    answer_t answer;
    logic [7:0] tag;
    tag = 8'(tag_count);
    tag_count++;
    answer.opcode = opcode;
    answer.tag = tag;
    answer.status = status;
    answer.address = address;
    answer.data = read_data;
    answer.check_data = check_data;
    expected_answers.push_back(answer);
    @(negedge clk);
    host_rx_tvalid = 1'b1;
    host_rx_tdata = '0;
    host_rx_tdata[127:120] = opcode;
    host_rx_tdata[119:112] = tag;
    host_rx_tdata[79:64] = address;
    host_rx_tdata[31:0] = data;
    host_rx_tlast = last;
    while (!host_rx_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    host_rx_tvalid = 1'b0;
    host_rx_tlast = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    send(OP_WRITE, address, data, 8'd0, 32'd0, 1'b1);
  endtask

  task automatic reg_read(input logic [15:0] address, input logic [31:0] expected);
    send(OP_READ, address, 32'd0, 8'd0, expected, 1'b1);
  endtask

  task automatic readout(input logic [8:0] stream, input logic clear);
    send(clear ? OP_READOUT_CLEAR : OP_READOUT, {7'd0, stream}, 32'd0, 8'd0, 32'd0, 1'b1);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() == 0
          && scheduled.size() == 0 && !command_pending && expected_answers.size() == 0 && beats_to_come == 0
          && !host_tx_tvalid && !host_rx_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic offer(input int lane, input logic [8:0] stream, input logic [31:0] latency,
                       input logic [15:0] length, input logic untimed = 1'b0);
    lane_queue[lane].push_back(make_record(stream, latency, length, untimed));
  endtask

  function automatic logic [31:0] random_latency();
    int width;
    width = $urandom_range(0, 31);
    return $urandom() & ((32'd1 << width) - 1);
  endfunction

  task automatic offer_random(input logic [8:0] stream);
    offer($urandom_range(0, 3), stream, random_latency(), 16'($urandom_range(128, 1600)),
          $urandom_range(0, 15) == 0);
  endtask

  // Read every stream in a list
  task automatic readout_all(input logic [8:0] streams [$]);
    foreach (streams[i]) begin
      readout(streams[i], 1'b0);
    end
  endtask

  // Command latency at the engine ports
  localparam int COMMAND_WAIT = 6;
  localparam int LOAD_HOLD = 600;
  localparam int GROUPS = 7;

  longint port_cycle = 0;
  int     engine_commands = 0;
  longint accept_cycle [int];
  logic   accept_phase [int];
  logic   accept_loaded [int];
  int     effect_latency [int];
  int     readouts_waiting [$];
  int     clears_waiting [$];
  logic   readout_beats = 1'b0;
  logic   load_on = 1'b0;
  longint load_stop = 0;
  int     load_cycles = 0;
  int     load_slots = 0;
  int     load_pops = 0;
  logic   count_pops = 1'b0;
  int     case_pops = 0;

  task automatic take_effect(input int number);
    effect_latency[number] = int'(port_cycle - accept_cycle[number]);
  endtask

  always @(posedge clk) begin
    port_cycle++;
    if (load_on) begin
      load_cycles++;
    end else begin
      load_cycles = 0;
    end
    if (!rst_n) begin
      readouts_waiting = {};
      clears_waiting = {};
      readout_beats = 1'b0;
    end else begin
      // Check that the load keeps every FIFO busy
      if (load_cycles > 2) begin
        if (fifo_valid != 4'hF) begin
          fail("record load left a FIFO empty");
        end
        if (!phase) begin
          load_slots++;
          if (fifo_ready != 0) begin
            load_pops++;
          end
        end
      end
      if (count_pops) begin
        case_pops += $countones(fifo_valid & fifo_ready);
      end

      // Note each command at its acceptance
      if (cmd_valid && cmd_ready) begin
        accept_cycle[engine_commands] = port_cycle;
        accept_phase[engine_commands] = phase;
        accept_loaded[engine_commands] = load_cycles > 2;
        if (cmd_kind == 2'd2) begin
          clears_waiting.push_back(engine_commands);
        end else begin
          readouts_waiting.push_back(engine_commands);
        end
        engine_commands++;
      end

      // Match each effect to its command
      if (ro_valid && !readout_beats) begin
        if (readouts_waiting.size() == 0) begin
          fail("readout beats without a readout command");
        end else begin
          take_effect(readouts_waiting.pop_front());
        end
      end
      if (ro_valid) begin
        readout_beats = !ro_last;
      end
      if (clear_done) begin
        if (clears_waiting.size() == 0) begin
          fail("clear_done without a CLEAR_ALL command");
        end else begin
          take_effect(clears_waiting.pop_front());
        end
      end
    end
  end

  // Saturated record load
  // Only timed records are offered, because an untimed record or one of
  // 2^31 ticks or more takes no slot and would leave the slot to a command.
  always @(negedge clk) begin
    if (load_on) begin
      for (int i = 0; i < 4; i++) begin
        while (lane_queue[i].size() < 4) begin
          offer(i, 9'($urandom_range(0, 31)), random_latency() & 32'h7FFF_FFFF, 16'($urandom_range(128, 1600)));
        end
      end
    end
  end

  // Command groups of the latency case
  function automatic int group_size(input int group);
    return (group < 3) ? 1 : 2;
  endfunction

  function automatic logic [7:0] group_opcode(input int group, input int position);
    case (2 * group + position)
      0, 6, 9, 12, 13: return OP_READOUT;
      2, 7, 10: return OP_READOUT_CLEAR;
      default: return OP_CLEAR_ALL;
    endcase
  endfunction

  function automatic logic [8:0] group_stream(input int group, input int position);
    case (2 * group + position)
      0: return 9'd5;
      2: return 9'd9;
      6, 7: return 9'd12;
      9: return 9'd3;
      10: return 9'd20;
      12: return 9'd30;
      13: return 9'd31;
      default: return 9'd0;
    endcase
  endfunction

  function automatic string command_name(input int group, input int position);
    case (group_opcode(group, position))
      OP_READOUT: return $sformatf("READOUT %0d", group_stream(group, position));
      OP_READOUT_CLEAR: return $sformatf("READOUT_CLEAR %0d", group_stream(group, position));
      default: return "CLEAR_ALL";
    endcase
  endfunction

  // Send a group back to back
  logic group_sending = 1'b0;

  task automatic send_group(input int group);
    for (int p = 0; p < group_size(group); p++) begin
      if (group_opcode(group, p) == OP_CLEAR_ALL) begin
        send(OP_CLEAR_ALL, 16'h0000, 32'd0, 8'd0, 32'd0, 1'b0);
      end else begin
        send(group_opcode(group, p), {7'd0, group_stream(group, p)}, 32'd0, 8'd0, 32'd0, 1'b1);
      end
    end
    group_sending = 1'b0;
  endtask

  // Run a group, then judge each latency against the one with no load
  int quiet_latency [int];

  task automatic run_group(input int group, input logic start_phase, input logic loaded);
    int first;
    first = engine_commands;
    while (phase != start_phase) begin
      @(negedge clk);
    end
    group_sending = 1'b1;
    fork
      send_group(group);
    join_none

    // Stop a load that holds a command far too long, so that it can finish
    for (int p = 0; p < group_size(group); p++) begin
      while (!effect_latency.exists(first + p)) begin
        @(negedge clk);
        if (load_on && accept_cycle.exists(first + p) && port_cycle - accept_cycle[first + p] > LOAD_HOLD) begin
          load_on = 1'b0;
          load_stop = port_cycle;
          $display("  record load stopped at cycle %0d, %0d cycles after %s was accepted", port_cycle,
                   port_cycle - accept_cycle[first + p], command_name(group, p));
        end
      end
    end
    while (group_sending || expected_answers.size() != 0 || beats_to_come != 0 || host_tx_tvalid) begin
      @(negedge clk);
    end

    for (int p = 0; p < group_size(group); p++) begin
      int    number;
      int    key;
      string effect;
      number = first + p;
      key = 4 * group + 2 * p + int'(accept_phase[number]);
      effect = (group_opcode(group, p) == OP_CLEAR_ALL) ? "clear_done" : "first readout beat";
      if (!loaded) begin
        if (quiet_latency.exists(key) && quiet_latency[key] != effect_latency[number]) begin
          $display("  note: %s with no load took %0d cycles, before %0d, the larger is kept",
                   command_name(group, p), effect_latency[number], quiet_latency[key]);
        end
        if (!quiet_latency.exists(key) || quiet_latency[key] < effect_latency[number]) begin
          quiet_latency[key] = effect_latency[number];
        end
        $display("  no load: %s accepted in phase %0d%s, %s after %0d cycles", command_name(group, p),
                 accept_phase[number], (p == 0) ? "" : $sformatf(", %0d cycles after the one before it",
                 accept_cycle[number] - accept_cycle[number - 1]), effect, effect_latency[number]);
      end else begin
        checks++;
        if (!quiet_latency.exists(key)) begin
          fail($sformatf("%s accepted in phase %0d has no latency with no load to compare", command_name(group, p),
                         accept_phase[number]));
        end else if (!accept_loaded[number]) begin
          fail($sformatf("%s accepted after the record load stopped, so not measured under it",
                         command_name(group, p)));
        end else begin
          $display("  under load: %s accepted in phase %0d, %s after %0d cycles, bound %0d%s",
                   command_name(group, p), accept_phase[number], effect, effect_latency[number],
                   quiet_latency[key] + COMMAND_WAIT, (load_stop > accept_cycle[number]) ?
                   $sformatf(", %0d cycles after the load stopped",
                             accept_cycle[number] + effect_latency[number] - load_stop) : "");
          if (effect_latency[number] > quiet_latency[key] + COMMAND_WAIT) begin
            fail($sformatf("%s: %s %0d cycles after acceptance under the record load, bound %0d (%0d with no load + %0d)",
                           command_name(group, p), effect, effect_latency[number],
                           quiet_latency[key] + COMMAND_WAIT, quiet_latency[key], COMMAND_WAIT));
          end
        end
      end
    end
  endtask

  // Stimulus
  logic [8:0]  streams [$];
  int          ready_in_reset = 0;
  logic [31:0] binned_before;
  logic [31:0] untimed_before;

  always @(posedge clk) begin
    if ((!rst_n || !cfg_acked) && host_rx_tready) begin
      ready_in_reset++;
    end
  end

  initial begin
    for (int i = 0; i < 4; i++) begin
      lane_queue[i] = {};
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    $display("step 1: reset values and register access");
    reg_read(16'h0000, 32'h4144534D);
    reg_read(16'h0001, 32'h00000601);
    reg_read(16'h0002, 32'h414E4847);
    reg_read(16'h0003, 32'h000088B5);
    reg_read(16'h0004, 32'h00000003);
    reg_write(16'h0002, 32'hCAFE_F00D);
    reg_read(16'h0002, 32'hCAFE_F00D);
    reg_write(16'h0003, 32'h1234_ABCD);
    reg_read(16'h0003, 32'h0000_ABCD);
    reg_write(16'h0001, 32'hFFFF_FFFF);
    reg_read(16'h0001, 32'h0000_0F3F);
    reg_write(16'h0001, 32'h0000_0601);
    reg_read(16'h0001, 32'h0000_0601);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        reg_read(16'h0010 + 16'(4 * p + k), {16'd0, lane_counts[16*(4*p+k) +: 16]});
      end
      reg_read(16'h0020 + 16'(p), {16'd0, fifo_drops[16*p +: 16]});
    end
    reg_read(16'h0032, {16'd0, time_loads});
    reg_read(16'h0005, 32'd0);
    reg_write(16'h0008, 32'd1);
    wait_quiet();
    reg_read(16'h0009, snap_time[63:32]);
    reg_read(16'h000A, snap_time[31:0]);
    reg_read(16'h000B, 32'd1);

    $display("step 2: error answers");
    send(OP_WRITE, 16'h0000, 32'd5, 8'd2, 32'd0, 1'b1);
    send(OP_WRITE, 16'h0030, 32'd5, 8'd2, 32'd0, 1'b1);
    send(OP_READ, 16'h0006, 32'd0, 8'd2, 32'd0, 1'b1);
    send(OP_READ, 16'h0024, 32'd0, 8'd2, 32'd0, 1'b1);
    send(8'h00, 16'h0000, 32'd0, 8'd1, 32'd0, 1'b1);
    send(8'h7F, 16'h0000, 32'd0, 8'd1, 32'd0, 1'b1);
    send(OP_READOUT, 16'h0001, 32'd0, 8'd3, 32'd0, 1'b1, 1'b0);
    send(OP_READ, 16'h0000, 32'd0, 8'd3, 32'd0, 1'b1, 1'b0);
    reg_read(16'h0000, 32'h4144534D);
    wait_quiet();
    if (snap_requests != 1) begin
      fail("TIME_SNAP write did not give one snapshot request");
    end

    $display("step 3: records to a set of streams, then readout");
    streams = '{9'd0, 9'd1, 9'd2, 9'd3, 9'd100, 9'd101, 9'd254, 9'd255, 9'd256, 9'd510, 9'd511};
    for (int n = 0; n < 300; n++) begin
      offer_random(streams[$urandom_range(0, streams.size() - 1)]);
    end
    for (int b = 0; b < 16; b++) begin
      offer(b % 4, 9'd7, (b == 0) ? 32'd0 : (32'd1 << (b + 5)), 16'd200);
    end
    offer(0, 9'd7, 32'h7FFF_FFFF, 16'd200);
    offer(1, 9'd7, 32'h8000_0000, 16'd200);
    wait_quiet();
    readout_all(streams);
    readout(9'd7, 1'b0);
    readout(9'd6, 1'b0);
    readout(9'd300, 1'b0);
    wait_quiet();
    reg_read(16'h0030, model_binned);
    reg_read(16'h0031, model_untimed);

    $display("step 4: readout right after records to the same row and to other rows");
    tx_random = 1'b1;
    for (int n = 0; n < 12; n++) begin
      for (int r = 0; r < 6; r++) begin
        offer_random(9'd40);
        offer_random(9'd41);
        offer_random(9'(200 + r));
      end
      repeat ($urandom_range(0, 20)) @(negedge clk);
      readout(9'd40, 1'b0);
      readout(9'd41, 1'b0);
      readout(9'(200 + n % 6), 1'b0);
    end
    wait_quiet();
    readout(9'd40, 1'b0);
    readout(9'd41, 1'b0);
    wait_quiet();

    $display("step 5: readout with clear");
    readout(9'd40, 1'b1);
    readout(9'd40, 1'b0);
    readout(9'd41, 1'b0);
    for (int n = 0; n < 10; n++) begin
      offer_random(9'd40);
      offer_random(9'd41);
      offer_random(9'd40);
      readout(9'd40, 1'b1);
      readout(9'd41, $urandom_range(0, 1) == 1);
    end
    wait_quiet();
    readout(9'd40, 1'b0);
    readout(9'd41, 1'b0);

    $display("step 6: clear all with records in flight");
    for (int n = 0; n < 6; n++) begin
      for (int r = 0; r < 40; r++) begin
        offer_random(9'($urandom_range(0, 15)));
      end
      repeat ($urandom_range(0, 30)) @(negedge clk);
      send(OP_CLEAR_ALL, 16'h0000, 32'd0, 8'd0, 32'd0, 1'b0);
      wait_quiet();
      for (int s = 0; s < 16; s++) begin
        readout(9'(s), 1'b0);
      end
      wait_quiet();
    end
    readout(9'd40, 1'b0);
    readout(9'd511, 1'b0);

    $display("step 7: sustained mixed traffic");
    for (int n = 0; n < 400; n++) begin
      if ($urandom_range(0, 99) < 62) begin
        offer_random(9'($urandom_range(0, 63)));
      end
      if ($urandom_range(0, 99) < 5) begin
        readout(9'($urandom_range(0, 63)), $urandom_range(0, 3) == 0);
      end else begin
        @(negedge clk);
      end
    end
    wait_quiet();
    for (int s = 0; s < 64; s++) begin
      readout(9'(s), 1'b0);
    end
    wait_quiet();

    $display("step 8: commands under a saturated record load");
    tx_random = 1'b0;
    wait_quiet();
    for (int g = 0; g < GROUPS; g++) begin
      for (int start = 0; start < 2; start++) begin
        run_group(g, 1'(start), 1'b0);
        repeat (20) @(negedge clk);
      end
    end
    binned_before = records_binned;
    untimed_before = records_untimed;
    case_pops = 0;
    count_pops = 1'b1;
    load_on = 1'b1;
    repeat (800) @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      for (int start = 0; start < 2; start++) begin
        if (!load_on) begin
          load_on = 1'b1;
          $display("  record load restarted at cycle %0d", port_cycle);
          repeat (200) @(negedge clk);
        end
        repeat ($urandom_range(50, 300)) @(negedge clk);
        run_group(g, 1'(start), 1'b1);
      end
    end
    repeat (400) @(negedge clk);
    load_on = 1'b0;
    wait_quiet();
    count_pops = 1'b0;
    $display("  slots with every FIFO busy: %0d, %0d took a record", load_slots, load_pops);

    // Check that every popped record reached the counters and the streams
    checks++;
    if ((records_binned - binned_before) + (records_untimed - untimed_before) != 32'(case_pops)) begin
      fail($sformatf("%0d records popped, the counters rose by %0d binned and %0d untimed", case_pops,
                     records_binned - binned_before, records_untimed - untimed_before));
    end
    for (int s = 0; s < 32; s++) begin
      readout(9'(s), 1'b0);
    end
    wait_quiet();
    reg_read(16'h0030, model_binned);
    reg_read(16'h0031, model_untimed);
    wait_quiet();

    $display("step 9: counters and counter clear");
    tx_random = 1'b0;
    reg_read(16'h0030, model_binned);
    reg_read(16'h0031, model_untimed);
    reg_write(16'h0005, 32'd0);
    reg_read(16'h0030, model_binned);
    reg_write(16'h0005, 32'd1);
    wait_quiet();
    model_binned = '0;
    model_untimed = '0;
    reg_read(16'h0030, 32'd0);
    reg_read(16'h0031, 32'd0);
    if (counter_clears != 1) begin
      fail("COUNTER_CLEAR pulses");
    end

    $display("step 10: bin shift");
    reg_write(16'h0001, 32'h0000_0001);
    for (int b = 0; b < 24; b++) begin
      offer(b % 4, 9'd77, (32'd1 << b), 16'd128);
    end
    wait_quiet();
    readout(9'd77, 1'b0);
    reg_write(16'h0001, 32'h0000_0F01);
    for (int b = 0; b < 31; b++) begin
      offer(b % 4, 9'd78, (32'd1 << b) | 32'd1, 16'd128);
    end
    wait_quiet();
    readout(9'd78, 1'b0);
    wait_quiet();

    $display("step 11: saturation by preset memory words");
    reg_write(16'h0001, 32'h0000_0601);
    offer(0, 9'd91, 32'd200, 16'd1000);
    wait_quiet();
    offer(1, 9'd93, 32'd200, 16'd1000);
    wait_quiet();
    dut_stat.g_bins[0].u_bank.g_wide.u_sram.u_macro.mem[45][127:96] = 32'hFFFF_FFFE;
    dut_stat.u_bytes.g_narrow.u_sram.u_macro.mem[45][63:32] = 32'hFFFF_FE00;
    dut_stat.g_bins[0].u_bank.g_wide.u_sram.u_macro.mem[45][95:64] = 32'h7FFF_FFFF;
    dut_stat.g_bins[1].u_bank.g_wide.u_sram.u_macro.mem[45][95:64] = 32'h00FF_FFF0;
    model_bins[91][1] = 32'hFFFF_FFFE;
    model_bins[91][0] = 32'h7FFF_FFFF;
    model_bins[91][2] = 32'h00FF_FFF0;
    model_bytes[91] = 32'hFFFF_FE00;
    for (int n = 0; n < 17; n++) begin
      offer(n % 4, 9'd91, (n == 0) ? 32'd5 : 32'd300, 16'd1);
    end
    offer(2, 9'd91, 32'd200, 16'd300);
    offer(3, 9'd91, 32'd200, 16'd300);
    offer(0, 9'd91, 32'd200, 16'd300);
    wait_quiet();
    readout(9'd91, 1'b0);
    wait_quiet();
    if (model_bins[91][1] != 32'hFFFF_FFFF || model_bytes[91] != 32'hFFFF_FFFF || model_bins[91][0] != 32'h8000_0000
        || model_bins[91][2] != 32'h0100_0000) begin
      fail("saturation case not reached");
    end
    dut_stat.binned_count = 32'hFFFF_FFFE;
    model_binned = 32'hFFFF_FFFE;
    offer(0, 9'd95, 32'd200, 16'd300);
    offer(1, 9'd95, 32'd200, 16'd300);
    offer(2, 9'd95, 32'd200, 16'd300);
    wait_quiet();
    reg_read(16'h0030, 32'hFFFF_FFFF);

    $display("step 12: reset in mid-traffic");
    for (int r = 0; r < 20; r++) begin
      offer_random(9'd60);
    end
    repeat (15) @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lane_queue[i] = {};
    end
    expected_answers = {};
    expected_beats = {};
    beats_to_come = 0;
    repeat (4) @(negedge clk);
    if (host_rx_tready || host_tx_tvalid) begin
      fail("host streams active in reset");
    end
    rst_n = 1'b1;
    offer(0, 9'd60, 32'd300, 16'd500);
    reg_read(16'h0002, 32'h414E4847);
    wait_quiet();
    readout(9'd60, 1'b0);
    readout(9'd61, 1'b0);
    wait_quiet();

    if (ready_in_reset != 0) begin
      fail("host_rx_tready high in reset or before the configuration was acknowledged");
    end
    $display("slots: %0d records, %0d commands; %0d answers, %0d checks", slots_records, slots_commands,
             answers_seen, checks);
    $display("back-to-back slots on one row: %0d record after record, %0d readout after record or readout",
             same_row_records, same_row_readouts);
    if (same_row_records < 10 || same_row_readouts < 5) begin
      fail("too few back-to-back slots on one row");
    end
    if (errors == 0 && checks > 100) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
