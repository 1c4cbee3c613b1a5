// Host packet engine

module packet_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          host_rx_tvalid,
  output logic          host_rx_tready,
  // Reserved command bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  host_rx_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          host_rx_tlast,
  output logic          host_tx_tvalid,
  input  logic          host_tx_tready,
  output logic [127:0]  host_tx_tdata,
  output logic          host_tx_tlast,
  output logic [31:0]   reg_config,
  output logic [31:0]   reg_signature,
  output logic [15:0]   reg_ethertype,
  output logic          cfg_send,
  input  logic          cfg_acked,
  output logic          cmd_valid,
  output logic [1:0]    cmd_kind,
  output logic [8:0]    cmd_stream,
  input  logic          cmd_ready,
  input  logic          ro_valid,
  input  logic [127:0]  ro_data,
  input  logic          ro_last,
  input  logic          clear_done,
  output logic          counter_clear,
  input  logic [255:0]  lane_counts,
  input  logic [63:0]   fifo_drops,
  input  logic [15:0]   time_loads,
  input  logic [31:0]   records_binned,
  input  logic [31:0]   records_untimed,
  input  logic          time_valid,
  output logic          snap_req,
  input  logic          snap_done,
  input  logic [63:0]   snap_time,
  input  logic          scan_en
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READOUT = 8'h03;
  localparam logic [7:0] OP_READOUT_CLEAR = 8'h04;
  localparam logic [7:0] OP_CLEAR_ALL = 8'h05;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_OPCODE = 8'd1;
  localparam logic [7:0] STATUS_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_LAST = 8'd3;

  localparam logic [31:0] IDENT = 32'h4144534D;
  localparam logic [31:0] CONFIG_RESET = 32'h00000601;
  localparam logic [31:0] CONFIG_MASK = 32'h00000F3F;
  localparam logic [31:0] SIGNATURE_RESET = 32'h414E4847;
  localparam logic [15:0] ETHERTYPE_RESET = 16'h88B5;

  localparam int DEPTH = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG_DROP,
    CFG_RETURN,
    ENGINE,
    READOUT,
    CLEAR
  } state_t;

  state_t state;
  state_t state_next;

  // Command register
  logic        accept;
  logic [7:0]  command_opcode;
  logic [7:0]  command_tag;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_last;

  assign accept = host_rx_tvalid && host_rx_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      command_opcode <= host_rx_tdata[127:120];
      command_tag <= host_rx_tdata[119:112];
      command_address <= host_rx_tdata[79:64];
      command_data <= host_rx_tdata[31:0];
      command_last <= host_rx_tlast;
    end
  end

  // Decode the address
  logic        address_known;
  logic        address_writable;
  logic [31:0] read_data;

  always_comb begin
    address_known = 1'b1;
    address_writable = 1'b0;
    read_data = '0;
    case (command_address) inside
      16'h0000: read_data = IDENT;
      16'h0001: begin
        read_data = reg_config;
        address_writable = 1'b1;
      end
      16'h0002: begin
        read_data = reg_signature;
        address_writable = 1'b1;
      end
      16'h0003: begin
        read_data = {16'd0, reg_ethertype};
        address_writable = 1'b1;
      end
      16'h0004: read_data = {30'd0, cfg_acked, time_valid};
      16'h0005: address_writable = 1'b1;
      16'h0008: address_writable = 1'b1;
      16'h0009: read_data = snap_time[63:32];
      16'h000A: read_data = snap_time[31:0];
      16'h000B: read_data = {31'd0, snap_done};
      [16'h0010:16'h001F]: read_data = {16'd0, lane_counts[16*command_address[3:0] +: 16]};
      [16'h0020:16'h0023]: read_data = {16'd0, fifo_drops[16*command_address[1:0] +: 16]};
      16'h0030: read_data = records_binned;
      16'h0031: read_data = records_untimed;
      16'h0032: read_data = {16'd0, time_loads};
      default: address_known = 1'b0;
    endcase
  end

  // Judge the command
  logic [7:0] status;
  logic       is_write;
  logic       is_readout;
  logic       is_clear_all;
  logic       is_config_write;

  always_comb begin
    if (!command_last) begin
      status = STATUS_LAST;
    end else if (command_opcode == 8'd0 || command_opcode > OP_CLEAR_ALL) begin
      status = STATUS_OPCODE;
    end else if (command_opcode == OP_WRITE && !address_writable) begin
      status = STATUS_ADDRESS;
    end else if (command_opcode == OP_READ && !address_known) begin
      status = STATUS_ADDRESS;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign is_write = status == STATUS_DONE && command_opcode == OP_WRITE;
  assign is_readout = status == STATUS_DONE && (command_opcode == OP_READOUT || command_opcode == OP_READOUT_CLEAR);
  assign is_clear_all = status == STATUS_DONE && command_opcode == OP_CLEAR_ALL;
  assign is_config_write = is_write && command_address >= 16'h0001 && command_address <= 16'h0003;

  // First answer beat
  logic [127:0] header;

  always_comb begin
    header = '0;
    header[127:120] = command_opcode;
    header[119:112] = command_tag;
    header[111:104] = status;
    header[79:64] = command_address;
    if (status == STATUS_DONE && command_opcode == OP_READ) begin
      header[31:0] = read_data;
    end
  end

  // Answer beat source
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  always_comb begin
    push = 1'b0;
    push_data = header;
    push_last = 1'b1;
    if (state == DECODE) begin
      push = !is_config_write && !is_clear_all;
      push_last = !is_readout;
    end else if (state == CFG_RETURN) begin
      push = cfg_acked;
    end else if (state == CLEAR) begin
      push = clear_done;
    end else if (state == READOUT) begin
      push = ro_valid;
      push_data = ro_data;
      push_last = ro_last;
    end
  end

  // Register the beat before the buffer
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= push;
    end
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= push_data;
    beat_last <= push_last;
  end

  // Answer buffer
  // Keep the entries packed. With a gated clock per entry, an unpacked array
  // would be inferred as a memory that synthesis does not map to flops.
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        entry_last;
  logic [2:0]              write_index;
  logic [2:0]              read_index;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    pop;
  logic                    tx_valid;

  assign pop = tx_valid && host_tx_tready;
  assign count_next = count + 3'(beat_valid) - 3'(pop);

  // Gate each entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = beat_valid && write_index == 3'(i);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[i] <= beat_data;
      entry_last[i] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      tx_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count_next;
      tx_valid <= count_next != 0;
    end
  end

  // Drive the head entry; the index register steers one mux level to the pins
  assign host_tx_tdata = entry_data[read_index];
  // Qualify tlast by tvalid, since the entries hold no reset
  assign host_tx_tlast = host_tx_tvalid && entry_last[read_index];

  // Command sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (is_config_write) begin
          state_next = CFG_DROP;
        end else if (is_readout || is_clear_all) begin
          state_next = ENGINE;
        end else begin
          state_next = IDLE;
        end
      end
      CFG_DROP: begin
        if (!cfg_acked) begin
          state_next = CFG_RETURN;
        end
      end
      CFG_RETURN: begin
        if (cfg_acked) begin
          state_next = IDLE;
        end
      end
      ENGINE: begin
        if (cmd_ready) begin
          state_next = (command_opcode == OP_CLEAR_ALL) ? CLEAR : READOUT;
        end
      end
      READOUT: begin
        if (ro_valid && ro_last) begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        if (clear_done) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Accept only with room for a whole answer
  logic rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= state_next == IDLE && !accept && cfg_acked && count_next == 0 && !push;
    end
  end

  // Gate both handshakes with the synchronized reset, which asserts between
  // clock edges. The registers see it one cycle later through their local
  // copy and hold both handshakes low until that copy is released.
  assign host_rx_tready = rx_ready && port_rst_n && cfg_acked;
  assign host_tx_tvalid = tx_valid && port_rst_n;

  // Engine command
  assign cmd_valid = state == ENGINE;
  assign cmd_stream = command_address[8:0];

  always_comb begin
    if (command_opcode == OP_CLEAR_ALL) begin
      cmd_kind = 2'd2;
    end else if (command_opcode == OP_READOUT_CLEAR) begin
      cmd_kind = 2'd1;
    end else begin
      cmd_kind = 2'd0;
    end
  end

  // Register writes and pulses
  logic write_strobe;
  logic config_clk;

  assign write_strobe = state == DECODE && is_write;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (!rst_n || (write_strobe && is_config_write)),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      reg_config <= CONFIG_RESET;
      reg_signature <= SIGNATURE_RESET;
      reg_ethertype <= ETHERTYPE_RESET;
    end else begin
      if (command_address == 16'h0001) begin
        reg_config <= command_data & CONFIG_MASK;
      end
      if (command_address == 16'h0002) begin
        reg_signature <= command_data;
      end
      if (command_address == 16'h0003) begin
        reg_ethertype <= command_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_send <= 1'b0;
      counter_clear <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      cfg_send <= write_strobe && is_config_write;
      counter_clear <= write_strobe && command_address == 16'h0005 && command_data[0];
      snap_req <= write_strobe && command_address == 16'h0008;
    end
  end

endmodule
