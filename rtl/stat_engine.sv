// Statistics engine

module stat_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    fifo_valid,
  input  logic [379:0]  fifo_data,
  output logic [3:0]    fifo_ready,
  input  logic [3:0]    bin_shift,
  input  logic          cmd_valid,
  input  logic [1:0]    cmd_kind,
  input  logic [8:0]    cmd_stream,
  output logic          cmd_ready,
  output logic          ro_valid,
  output logic [127:0]  ro_data,
  output logic          ro_last,
  output logic          clear_done,
  input  logic          counter_clear,
  output logic [31:0]   records_binned,
  output logic [31:0]   records_untimed,
  input  logic          scan_en
);

  localparam logic [1:0] KIND_READOUT_CLEAR = 2'd1;
  localparam logic [1:0] KIND_CLEAR_ALL = 2'd2;

  // Slot phase: pop in one cycle, issue in the next
  logic issue_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;
    end
  end

  // Round-robin arbiter
  logic [1:0]  last_grant;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic        grant_any;
  logic [94:0] grant_data;

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    grant_any = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (!grant_any && fifo_valid[2'(last_grant + 2'(i))]) begin
        grant_any = 1'b1;
        grant_index = 2'(last_grant + 2'(i));
      end
    end
    grant[grant_index] = grant_any;
  end

  // Pop in the pop phase, except before a slot kept for a command
  logic slot_kept;
  logic pop;

  assign pop = !issue_phase && !slot_kept && grant_any;
  assign fifo_ready = (issue_phase || slot_kept) ? 4'd0 : grant;
  assign grant_data = fifo_data[95*grant_index +: 95];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (pop) begin
      last_grant <= grant_index;
    end
  end

  // Popped record
  logic        pop_valid;
  logic [8:0]  pop_stream;
  logic [36:0] pop_transmit;
  logic [31:0] pop_arrival;
  logic [15:0] pop_length;
  logic        pop_untimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_stream <= grant_data[8:0];
    pop_transmit <= grant_data[45:9];
    pop_arrival <= grant_data[77:46];
    pop_length <= grant_data[93:78];
    pop_untimed <= grant_data[94];
  end

  // Convert the transmit time to ticks and subtract
  logic [31:0] transmit_coarse;
  logic [31:0] transmit_ticks;
  logic        late_valid;
  logic [8:0]  late_stream;
  logic [31:0] late_latency;
  logic [15:0] late_length;
  logic        late_untimed;

  assign transmit_coarse = pop_transmit[36:5];
  assign transmit_ticks = (transmit_coarse << 4) + (transmit_coarse << 2) + 32'(pop_transmit[4:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_stream <= pop_stream;
    late_latency <= pop_arrival - transmit_ticks;
    late_length <= pop_length;
    late_untimed <= pop_untimed;
  end

  // Find the bin
  logic [4:0] msb_position;
  logic [5:0] bin_offset;
  logic [3:0] bin;

  always_comb begin
    msb_position = '0;
    for (int i = 1; i < 32; i++) begin
      if (late_latency[i]) begin
        msb_position = 5'(i);
      end
    end
  end

  assign bin_offset = {1'b0, msb_position} - {2'b00, bin_shift};

  always_comb begin
    if (bin_offset[5]) begin
      bin = 4'd0;
    end else if (bin_offset[4]) begin
      bin = 4'd15;
    end else begin
      bin = bin_offset[3:0];
    end
  end

  // Record waiting for its slot
  logic        record_valid;
  logic        record_untimed;
  logic [8:0]  record_stream;
  logic [3:0]  record_bin;
  logic [31:0] record_latency;
  logic [15:0] record_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_untimed <= 1'b0;
    end else begin
      record_valid <= late_valid && !late_untimed && !late_latency[31];
      record_untimed <= late_valid && (late_untimed || late_latency[31]);
    end
  end

  always_ff @(posedge clk) begin
    record_stream <= late_stream;
    record_bin <= bin;
    record_latency <= late_latency;
    record_length <= late_length;
  end

  // Host command register
  logic       command_valid;
  // Keep the kind as written. Recoded as a state machine, it would lose code
  // 3, which a power-up state can hold.
  (* fsm_encoding = "none" *)
  logic [1:0] command_kind;
  logic [8:0] command_stream;

  assign cmd_ready = !command_valid;

  // Slot choice, readouts three slots apart
  logic [1:0] readout_gap;
  logic       command_allowed;
  logic       command_lost;
  logic [1:0] slots_lost;
  logic       issue_record;
  logic       issue_command;
  logic       issue_readout;
  logic       issue_clear_all;
  logic [8:0] issue_stream;

  assign command_allowed = command_valid && (command_kind == KIND_CLEAR_ALL || readout_gap == 0);
  assign issue_record = issue_phase && record_valid;
  assign issue_command = issue_phase && !record_valid && command_allowed;
  assign issue_readout = issue_command && command_kind != KIND_CLEAR_ALL;
  assign issue_clear_all = issue_command && command_kind == KIND_CLEAR_ALL;
  assign issue_stream = record_valid ? record_stream : command_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      command_valid <= 1'b1;
    end else if (issue_command) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_kind <= cmd_kind;
      command_stream <= cmd_stream;
    end
  end

  // Keep every fourth slot for a waiting command
  // A popped record issues in the next slot, so a slot is kept by skipping
  // the pop before it. The skip follows two lost slots once the record for
  // the third is popped. Records that are not popped wait in their FIFOs.
  assign command_lost = issue_phase && command_allowed && record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_lost <= '0;
    end else if (command_lost) begin
      slots_lost <= slots_lost + 2'd1;
    end else if (issue_phase) begin
      slots_lost <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_kept <= 1'b0;
    end else begin
      slot_kept <= command_lost && slots_lost == 2'd1 && pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_gap <= '0;
    end else if (issue_readout) begin
      readout_gap <= 2'd2;
    end else if (issue_phase && readout_gap != 0) begin
      readout_gap <= readout_gap - 2'd1;
    end
  end

  // Row valid bits, gated in groups of 16 rows
  logic [255:0] row_valid;
  logic         row_invalid;
  logic         row_mark;

  assign row_invalid = !row_valid[issue_stream[8:1]];
  assign row_mark = issue_record || issue_readout;

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic        group_mark;
    logic        group_clk;
    logic [15:0] valid;

    assign group_mark = row_mark && issue_stream[8:5] == 4'(g);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || issue_clear_all || group_mark),
      .test_enable(scan_en),
      .gclk       (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else if (issue_clear_all) begin
        valid <= '0;
      end else begin
        valid[issue_stream[4:1]] <= 1'b1;
      end
    end

    assign row_valid[16*g +: 16] = valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= issue_clear_all;
    end
  end

  // Slot command
  logic        slot_record;
  logic        slot_readout;
  logic        slot_clear;
  logic        slot_invalid;
  logic [8:0]  slot_stream;
  logic [3:0]  slot_bin;
  logic [15:0] slot_length;
  logic [31:0] slot_latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_record <= 1'b0;
      slot_readout <= 1'b0;
    end else begin
      slot_record <= issue_record;
      slot_readout <= issue_readout;
    end
  end

  always_ff @(posedge clk) begin
    slot_clear <= issue_readout && command_kind == KIND_READOUT_CLEAR;
    slot_invalid <= row_invalid;
    slot_stream <= issue_stream;
    slot_bin <= record_bin;
    slot_length <= record_length;
    slot_latency <= record_latency;
  end

  // Broadcast stage at each bank pair
  logic [4:0]      pair_record;
  logic [4:0]      pair_readout;
  logic [4:0]      pair_clear;
  logic [4:0]      pair_invalid;
  logic [4:0][7:0] pair_row;
  logic [4:0]      pair_half;
  logic [3:0][3:0] pair_bin;
  logic [15:0]     pair_length;
  logic [31:0]     pair_latency;

  // Keep each pair's copy apart
  // Synthesis would otherwise merge the five equal copies into one register
  // that drives every bank across the die.
  for (genvar p = 0; p < 5; p++) begin : g_pair
    logic       record;
    logic       readout;
    logic       clear;
    logic       invalid;
    logic [7:0] row;
    logic       half;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record <= 1'b0;
        readout <= 1'b0;
      end else begin
        record <= slot_record;
        readout <= slot_readout;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      clear <= slot_clear;
      invalid <= slot_invalid;
      row <= slot_stream[8:1];
      half <= slot_stream[0];
    end

    assign pair_record[p] = record;
    assign pair_readout[p] = readout;
    assign pair_clear[p] = clear;
    assign pair_invalid[p] = invalid;
    assign pair_row[p] = row;
    assign pair_half[p] = half;

    if (p < 4) begin : g_bin
      logic [3:0] bin;

      (* keep *)
      always_ff @(posedge clk) begin
        bin <= slot_bin;
      end

      assign pair_bin[p] = bin;
    end
  end

  // Operands of the 64-bit pair
  always_ff @(posedge clk) begin
    pair_length <= slot_length;
    pair_latency <= slot_latency;
  end

  // Banks: 0 to 7 bins, 8 byte count, 9 maximum latency
  logic [63:0] bins_hold [8];
  logic [31:0] bytes_hold;
  logic [31:0] max_hold;
  logic [63:0] bins_shift [8];

  for (genvar j = 0; j < 8; j++) begin : g_bins
    if (j < 6) begin : g_inner
      assign bins_shift[j] = bins_hold[j + 2];
    end else if (j == 6) begin : g_join
      assign bins_shift[j] = {max_hold, bytes_hold};
    end else begin : g_end
      assign bins_shift[j] = '0;
    end

    stat_bank #(
      .KIND  (0),
      .INDEX (j),
      .WIDTH (128)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_record  (pair_record[j / 2]),
      .slot_readout (pair_readout[j / 2]),
      .slot_clear   (pair_clear[j / 2]),
      .slot_invalid (pair_invalid[j / 2]),
      .slot_row     (pair_row[j / 2]),
      .slot_half    (pair_half[j / 2]),
      .slot_bin     (pair_bin[j / 2]),
      .slot_length  (16'd0),
      .slot_latency (32'd0),
      .shift_in     (bins_shift[j]),
      .hold         (bins_hold[j]),
      .scan_en      (scan_en)
    );
  end

  stat_bank #(
    .KIND  (1),
    .INDEX (0),
    .WIDTH (64)
  ) u_bytes (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_record  (pair_record[4]),
    .slot_readout (pair_readout[4]),
    .slot_clear   (pair_clear[4]),
    .slot_invalid (pair_invalid[4]),
    .slot_row     (pair_row[4]),
    .slot_half    (pair_half[4]),
    .slot_bin     (4'd0),
    .slot_length  (pair_length),
    .slot_latency (pair_latency),
    .shift_in     ('0),
    .hold         (bytes_hold),
    .scan_en      (scan_en)
  );

  stat_bank #(
    .KIND  (2),
    .INDEX (0),
    .WIDTH (64)
  ) u_max (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_record  (pair_record[4]),
    .slot_readout (pair_readout[4]),
    .slot_clear   (pair_clear[4]),
    .slot_invalid (pair_invalid[4]),
    .slot_row     (pair_row[4]),
    .slot_half    (pair_half[4]),
    .slot_bin     (4'd0),
    .slot_length  (pair_length),
    .slot_latency (pair_latency),
    .shift_in     ('0),
    .hold         (max_hold),
    .scan_en      (scan_en)
  );

  // Drain the hold registers over the return bus
  logic [3:0] readout_delay;
  logic [2:0] beats_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_delay <= '0;
    end else begin
      readout_delay <= {readout_delay[2:0], slot_readout};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (readout_delay[3]) begin
      beats_left <= 3'd5;
    end else if (beats_left != 0) begin
      beats_left <= beats_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end else begin
      ro_valid <= beats_left != 0;
      ro_last <= beats_left == 3'd1;
    end
  end

  // Gate the return data to the drain beats and the reset
  logic draining;
  logic return_clk;

  assign draining = beats_left != 0;

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (!rst_n || draining),
    .test_enable(scan_en),
    .gclk       (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      ro_data <= '0;
    end else begin
      ro_data <= {bins_hold[1], bins_hold[0]};
    end
  end

  // Record counters, each behind its own gate
  logic [31:0] binned_count;
  logic [31:0] untimed_count;
  logic        binned_step;
  logic        untimed_step;
  logic        binned_clk;
  logic        untimed_clk;

  assign binned_step = issue_record && binned_count != '1;
  assign untimed_step = record_untimed && untimed_count != '1;

  clock_gate u_binned_gate (
    .clk        (clk),
    .enable     (!rst_n || counter_clear || binned_step),
    .test_enable(scan_en),
    .gclk       (binned_clk)
  );

  always_ff @(posedge binned_clk) begin
    if (!rst_n || counter_clear) begin
      binned_count <= '0;
    end else begin
      binned_count <= binned_count + 32'd1;
    end
  end

  clock_gate u_untimed_gate (
    .clk        (clk),
    .enable     (!rst_n || counter_clear || untimed_step),
    .test_enable(scan_en),
    .gclk       (untimed_clk)
  );

  always_ff @(posedge untimed_clk) begin
    if (!rst_n || counter_clear) begin
      untimed_count <= '0;
    end else begin
      untimed_count <= untimed_count + 32'd1;
    end
  end

  assign records_binned = binned_count;
  assign records_untimed = untimed_count;

endmodule
