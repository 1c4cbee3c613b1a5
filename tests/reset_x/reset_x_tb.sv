// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CW_HALF = 0.5;
  localparam real ST_HALF = 0.625;
  localparam real TS_HALF = 2.44140625;
  localparam real SCAN_HALF = 5.0;
  localparam real RESET_LENGTH = 50.0;
  localparam real TS_PERIOD = 2.0 * TS_HALF;

  // Every unit has taken its reset by then, so no counter event is pending
  localparam real SEED_DELAY = 25.0;

  // Synchronizer release plus two cycles, counted in the slowest clock
  localparam int SETTLE_CYCLES = 4;

  // Longest wait for the lanes' acknowledge after the release, in st_clk cycles
  localparam int WATCH_CYCLES = 400;

  // Longest wait for a host answer or a time load, in st_clk cycles
  localparam int ANSWER_CYCLES = 100;
  localparam int LOAD_CYCLES = 400;

  localparam int LANES = 4;

  // An errored codeword of stuff bytes long enough to reach the frame walk
  localparam int CODEWORD_BEATS = 4;

  // Beyond any accepted CONTEXTS, so the lane drops the beat
  localparam logic [2:0] DROPPED_CHANNEL = 3'd7;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;

  localparam logic [1:0] BLOCK_PAYLOAD = 2'd0;
  localparam logic [1:0] BLOCK_PLC = 2'd2;

  // Loaded time, T[8:4] below 20
  localparam logic [63:0] LOAD_TIME = 64'h0000_0500_0000_0000;

  logic         cw_clk = 1'b0;
  logic         st_clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cw_rst_n = 1'b1;
  logic         st_rst_n = 1'b1;
  logic         ts_rst_n = 1'b1;
  logic         phy_tvalid [LANES];
  logic [63:0]  phy_tdata [LANES];
  logic [7:0]   phy_tkeep [LANES];
  logic         phy_tlast [LANES];
  logic [2:0]   phy_tuser [LANES];
  logic [2:0]   phy_tid [LANES];
  logic         host_rx_tvalid = 1'b0;
  logic         host_rx_tready;
  logic [127:0] host_rx_tdata = '0;
  logic         host_tx_tvalid;
  logic [127:0] host_tx_tdata;
  logic         host_tx_tlast;
  logic [15:0]  scan_out;

  int passed = 0;
  int failed = 0;
  string skip_reset = "";

  always #(CW_HALF) cw_clk = ~cw_clk;
  always #(ST_HALF) st_clk = ~st_clk;
  always #(TS_HALF) ts_clk = ~ts_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  initial begin
    for (int p = 0; p < LANES; p++) begin
      phy_tvalid[p] = 1'b0;
      phy_tdata[p] = '0;
      phy_tkeep[p] = '0;
      phy_tlast[p] = 1'b0;
      phy_tuser[p] = '0;
      phy_tid[p] = '0;
    end
  end

  // Every input at a known value, functional mode
  anhinga_dsm dut (
    .cw_clk        (cw_clk),
    .st_clk        (st_clk),
    .ts_clk        (ts_clk),
    .cw_rst_n      (cw_rst_n),
    .st_rst_n      (st_rst_n),
    .ts_rst_n      (ts_rst_n),
    .phy0_tvalid   (phy_tvalid[0]),
    .phy0_tdata    (phy_tdata[0]),
    .phy0_tkeep    (phy_tkeep[0]),
    .phy0_tlast    (phy_tlast[0]),
    .phy0_tuser    (phy_tuser[0]),
    .phy0_tid      (phy_tid[0]),
    .phy1_tvalid   (phy_tvalid[1]),
    .phy1_tdata    (phy_tdata[1]),
    .phy1_tkeep    (phy_tkeep[1]),
    .phy1_tlast    (phy_tlast[1]),
    .phy1_tuser    (phy_tuser[1]),
    .phy1_tid      (phy_tid[1]),
    .phy2_tvalid   (phy_tvalid[2]),
    .phy2_tdata    (phy_tdata[2]),
    .phy2_tkeep    (phy_tkeep[2]),
    .phy2_tlast    (phy_tlast[2]),
    .phy2_tuser    (phy_tuser[2]),
    .phy2_tid      (phy_tid[2]),
    .phy3_tvalid   (phy_tvalid[3]),
    .phy3_tdata    (phy_tdata[3]),
    .phy3_tkeep    (phy_tkeep[3]),
    .phy3_tlast    (phy_tlast[3]),
    .phy3_tuser    (phy_tuser[3]),
    .phy3_tid      (phy_tid[3]),
    .host_rx_tvalid(host_rx_tvalid),
    .host_rx_tready(host_rx_tready),
    .host_rx_tdata (host_rx_tdata),
    .host_rx_tlast (1'b1),
    .host_tx_tvalid(host_tx_tvalid),
    .host_tx_tready(1'b1),
    .host_tx_tdata (host_tx_tdata),
    .host_tx_tlast (host_tx_tlast),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_pulse_cw (1'b0),
    .scan_pulse_st (1'b0)
  );

  // Show the first failures, count the rest
  localparam int SHOWN_FAILURES = 20;

  task automatic report_failure(input string message);
    if (failed <= SHOWN_FAILURES) begin
      $display("%s", message);
    end
    if (failed == SHOWN_FAILURES) begin
      $display("further failures are counted but not shown");
    end
  endtask

  task automatic expect_known(input string name, input logic unknown, input string phase);
    if (unknown) begin
      failed++;
      report_failure($sformatf("FAIL %s: %s is unknown at %0.3f ns", phase, name, $realtime));
    end else begin
      passed++;
    end
  endtask

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected,
                              input string phase);
    if (actual !== expected) begin
      failed++;
      report_failure($sformatf("FAIL %s: %s is %h, expected %h", phase, name, actual, expected));
    end else begin
      passed++;
    end
  endtask

  // Control outputs
  task automatic check_ports(input string phase);
    expect_known("host_rx_tready", $isunknown(host_rx_tready), phase);
    expect_known("host_tx_tvalid", $isunknown(host_tx_tvalid), phase);
    expect_known("host_tx_tlast", $isunknown(host_tx_tlast), phase);
    expect_known("scan_out", $isunknown(scan_out), phase);
    if (host_tx_tvalid === 1'b1) begin
      expect_known("host_tx_tdata", $isunknown(host_tx_tdata), phase);
    end
  endtask

  // Registers with a reset in the RTL, generated
  task automatic check_units(input string phase);
    `include "known.svh"
  endtask

  task automatic check_all(input string phase);
    check_ports(phase);
    check_units(phase);
  endtask

  // Free-running Gray counters have no reset, and any start value is a valid
  // count. Icarus would carry X through them for good, so each gets a random
  // value once its events are known.
  task automatic seed_counters();
    `include "counters.svh"
  endtask

  // Register map of the interface description, generated
  localparam int MAX_REGISTERS = 256;

  int          register_count = 0;
  string       register_name [MAX_REGISTERS];
  string       register_kind [MAX_REGISTERS];
  logic [15:0] register_address [MAX_REGISTERS];
  logic [31:0] register_reset [MAX_REGISTERS];
  logic [31:0] expected [MAX_REGISTERS];

  function automatic void add_register(input string name, input string kind, input logic [15:0] address,
                                       input logic [31:0] reset);
    register_name[register_count] = name;
    register_kind[register_count] = kind;
    register_address[register_count] = address;
    register_reset[register_count] = reset;
    register_count++;
  endfunction

  function automatic int register_index(input string name);
    for (int i = 0; i < register_count; i++) begin
      if (register_name[i] == name) begin
        return i;
      end
    end
    $display("FAIL register %s is not in the register map", name);
    $finish;
    return 0;
  endfunction

  // Send one command and take its one-beat answer
  task automatic host_command(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [31:0] answer_data, output bit answered);
    bit taken;
    answered = 1'b0;
    status = 'x;
    answer_data = 'x;
    @(negedge st_clk);
    host_rx_tdata = '0;
    host_rx_tdata[127:120] = opcode;
    host_rx_tdata[79:64] = address;
    host_rx_tdata[31:0] = data;
    host_rx_tvalid = 1'b1;
    taken = 1'b0;
    for (int cycle = 0; cycle < ANSWER_CYCLES && !taken; cycle++) begin
      taken = host_rx_tready === 1'b1;
      @(negedge st_clk);
    end
    host_rx_tvalid = 1'b0;
    if (!taken) begin
      return;
    end
    for (int cycle = 0; cycle < ANSWER_CYCLES; cycle++) begin
      check_ports("answer");
      if (host_tx_tvalid === 1'b1) begin
        status = host_tx_tdata[111:104];
        answer_data = host_tx_tdata[31:0];
        answered = host_tx_tlast === 1'b1 && host_tx_tdata[127:120] === opcode;
        @(negedge st_clk);
        return;
      end
      @(negedge st_clk);
    end
  endtask

  task automatic read_register(input int index, output logic [31:0] value, input string phase);
    logic [7:0] status;
    bit answered;
    host_command(OP_READ, register_address[index], 32'd0, status, value, answered);
    if (!answered || status !== 8'd0) begin
      failed++;
      report_failure($sformatf("FAIL %s: READ of %s got %s, status %h", phase, register_name[index],
                               answered ? "an answer" : "no one-beat answer", status));
      value = 'x;
    end
  endtask

  task automatic write_register(input string name, input logic [31:0] value, input string phase);
    logic [7:0] status;
    logic [31:0] answer_data;
    bit answered;
    host_command(OP_WRITE, register_address[register_index(name)], value, status, answer_data, answered);
    if (!answered || status !== 8'd0) begin
      failed++;
      report_failure($sformatf("FAIL %s: WRITE of %s got %s, status %h", phase, name,
                               answered ? "an answer" : "no one-beat answer", status));
    end
  endtask

  // Read every register and compare with the expected values
  task automatic check_registers(input string phase);
    logic [31:0] value;
    for (int i = 0; i < register_count; i++) begin
      read_register(i, value, phase);
      expect_value(register_name[i], value, expected[i], phase);
    end
    $display("%s: read %0d registers: %0d passed, %0d failed", phase, register_count, passed, failed);
  endtask

  // PHY beats on one port, one a cw_clk cycle
  task automatic send_beat(input int p, input logic [63:0] data, input logic last, input logic [2:0] user,
                           input logic [2:0] channel);
    @(negedge cw_clk);
    phy_tvalid[p] = 1'b1;
    phy_tdata[p] = data;
    phy_tkeep[p] = 8'hFF;
    phy_tlast[p] = last;
    phy_tuser[p] = user;
    phy_tid[p] = channel;
    @(negedge cw_clk);
    phy_tvalid[p] = 1'b0;
    phy_tlast[p] = 1'b0;
  endtask

  function automatic logic [63:0] byte_swap(input logic [63:0] value);
    for (int k = 0; k < 8; k++) begin
      byte_swap[8 * k +: 8] = value[63 - 8 * k -: 8];
    end
  endfunction

  function automatic void count_one(input string name);
    int index;
    index = register_index(name);
    expected[index] = register_reset[index] + 32'd1;
  endfunction

  task automatic wait_register(input string name, input logic [31:0] mask, input logic [31:0] value,
                               input string phase);
    logic [31:0] read_value;
    int index;
    index = register_index(name);
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle += 10) begin
      read_register(index, read_value, phase);
      if ((read_value & mask) === value) begin
        return;
      end
      repeat (10) @(negedge st_clk);
    end
    failed++;
    report_failure($sformatf("FAIL %s: %s never read %h under mask %h", phase, name, value, mask));
  endtask

  logic [31:0] config_value;
  logic [31:0] snap_high;
  logic [31:0] snap_low;
  realtime     loaded_at;
  longint      snap_ticks;
  longint      load_ticks;
  longint      elapsed_ticks;
  int          time_port;
  int          time_channel;

  initial begin
    `include "registers.svh"
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "cw" && skip_reset != "st" && skip_reset != "ts") begin
      $display("FAIL unknown +skip_reset=%s", skip_reset);
      $display("0 passed, 1 failed");
      $finish;
    end

    // Run the clocks from an unknown state
    $display("clocks running, every register unknown");
    repeat (4) @(posedge ts_clk);

    // Assert every reset for the minimum length
    #0.2;
    if (skip_reset != "cw") cw_rst_n = 1'b0;
    if (skip_reset != "st") st_rst_n = 1'b0;
    if (skip_reset != "ts") ts_rst_n = 1'b0;
    if (skip_reset != "") begin
      $display("%s_rst_n left high", skip_reset);
    end
    $display("resets asserted for %0.1f ns at %0.3f ns", RESET_LENGTH, $realtime);
    #(SEED_DELAY);
    seed_counters();
    #(RESET_LENGTH - SEED_DELAY - 0.1);
    check_all("end of reset");
    $display("end of reset: %0d passed, %0d failed", passed, failed);
    #0.1;
    cw_rst_n = 1'b1;
    st_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // Let every reset synchronizer release
    #(SETTLE_CYCLES * TS_PERIOD);
    check_all("after release");
    $display("after release: %0d passed, %0d failed", passed, failed);

    // Watch the ports until the lanes have the configuration
    for (int cycle = 0; cycle < WATCH_CYCLES && host_rx_tready !== 1'b1; cycle++) begin
      @(negedge st_clk);
      check_ports("watch");
    end
    $display("watched the ports up to %0.3f ns: %0d passed, %0d failed", $realtime, passed, failed);
    check_all("idle");
    expect_value("host_rx_tready", 32'(host_rx_tready), 32'd1, "idle");
    expect_value("host_tx_tvalid", 32'(host_tx_tvalid), 32'd0, "idle");
    if (host_rx_tready !== 1'b1) begin
      $display("no command can be sent, so the register checks are left out");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Expect every reset value. No command is taken before CFG_ACKED is set,
    // so STATUS reads with that bit set.
    for (int i = 0; i < register_count; i++) begin
      expected[i] = register_reset[i];
    end
    expected[register_index("STATUS")] = register_reset[register_index("STATUS")] | 32'h2;
    check_registers("reset values");

    // Count one dropped beat and one errored codeword on every lane
    config_value = register_reset[register_index("CONFIG")];
    time_port = config_value[2:1];
    time_channel = config_value[5:3];
    $display("dropping a beat and sending an errored codeword on every lane, time message on lane %0d channel %0d",
             time_port, time_channel);
    for (int p = 0; p < LANES; p++) begin
      send_beat(p, 64'd0, 1'b1, {1'b0, BLOCK_PAYLOAD}, DROPPED_CHANNEL);
      for (int beat = 0; beat < CODEWORD_BEATS; beat++) begin
        send_beat(p, beat == 0 ? 64'hFFFF_FFFF_FFFF_0000 : '1, beat == CODEWORD_BEATS - 1, {1'b1, BLOCK_PAYLOAD},
                  3'(p % 2));
      end
    end

    // Load the time from a PLC timestamp message
    send_beat(time_port, 64'h01, 1'b0, {1'b0, BLOCK_PLC}, 3'(time_channel));
    send_beat(time_port, byte_swap(LOAD_TIME), 1'b1, {1'b0, BLOCK_PLC}, 3'(time_channel));
    loaded_at = $realtime;
    wait_register("STATUS", 32'h1, 32'h1, "time load");

    // Expect each counter one up from its reset value
    for (int p = 0; p < LANES; p++) begin
      count_one($sformatf("LANE_COUNTERS_p%0d_k0", p));
      count_one($sformatf("LANE_COUNTERS_p%0d_k1", p));
    end
    count_one("TIME_LOADS");
    expected[register_index("STATUS")] = expected[register_index("STATUS")] | 32'h1;
    check_registers("after events");

    // Take a snapshot of the loaded time
    write_register("TIME_SNAP", 32'd1, "snapshot");
    wait_register("TIME_STATUS", 32'h1, 32'h1, "snapshot");
    read_register(register_index("TIME_SNAP_HI"), snap_high, "snapshot");
    read_register(register_index("TIME_SNAP_LO"), snap_low, "snapshot");
    snap_ticks = 20 * longint'({snap_high, snap_low} >> 9) + longint'(snap_low[8:4]);
    load_ticks = 20 * longint'(LOAD_TIME >> 9) + longint'(LOAD_TIME[8:4]);
    elapsed_ticks = longint'(($realtime - loaded_at) / TS_PERIOD) + 2;
    if ($isunknown({snap_high, snap_low}) || snap_ticks < load_ticks || snap_ticks > load_ticks + elapsed_ticks) begin
      failed++;
      report_failure($sformatf("FAIL snapshot: %h%h is not within %0d ticks after the loaded time %h", snap_high,
                               snap_low, elapsed_ticks, LOAD_TIME));
    end else begin
      passed++;
      $display("snapshot %h%h, %0d ticks after the loaded time", snap_high, snap_low, snap_ticks - load_ticks);
    end

    check_all("end");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
