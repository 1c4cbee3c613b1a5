// Time unit testbench

`timescale 1ps / 1ps

module time_unit_tb;

  localparam int CW_PERIOD = 1000;
  localparam int ST_PERIOD = 1250;
  localparam int TS_PERIOD = 4882;
  localparam int RESET_LENGTH = 50000;

  logic          cw_clk = 1'b0;
  logic          st_clk = 1'b0;
  logic          ts_clk = 1'b0;
  logic          cw_rst_port_n = 1'b0;
  logic          st_rst_port_n = 1'b0;
  logic          ts_rst_port_n = 1'b0;
  logic          cw_rst_n;
  logic          st_rst_n;
  logic          ts_rst_n;

  logic [3:0]    plc_valid = '0;
  logic [255:0]  plc_time = '0;
  logic [1:0]    time_port = 2'd2;
  logic          load_req;
  logic [63:0]   load_time;
  logic          load_ack;
  logic [31:0]   time_gray;
  logic          time_guard;
  logic [15:0]   time_loads_gray;
  logic          snap_req = 1'b0;
  logic          snap_done;
  logic [63:0]   snap_time;
  logic          time_valid;

  int seed = 1;
  int passed = 0;
  int failed = 0;
  int errors = 0;

  initial forever #(CW_PERIOD / 2) cw_clk = ~cw_clk;

  initial begin
    #(271);
    forever #(ST_PERIOD / 2) st_clk = ~st_clk;
  end

  initial begin
    #(1123);
    forever #(TS_PERIOD / 2) ts_clk = ~ts_clk;
  end

  reset_sync u_cw_reset (
    .clk        (cw_clk),
    .rst_async_n(cw_rst_port_n),
    .scan_mode  (1'b0),
    .rst_n      (cw_rst_n)
  );

  reset_sync u_st_reset (
    .clk        (st_clk),
    .rst_async_n(st_rst_port_n),
    .scan_mode  (1'b0),
    .rst_n      (st_rst_n)
  );

  reset_sync u_ts_reset (
    .clk        (ts_clk),
    .rst_async_n(ts_rst_port_n),
    .scan_mode  (1'b0),
    .rst_n      (ts_rst_n)
  );

  time_link u_link (
    .clk          (cw_clk),
    .rst_n        (cw_rst_n),
    .cfg_valid    (1'b1),
    .cfg_time_port(time_port),
    .plc_valid    (plc_valid),
    .plc_time     (plc_time),
    .load_req     (load_req),
    .load_time    (load_time),
    .load_ack     (load_ack)
  );

  time_unit dut (
    .clk            (ts_clk),
    .rst_n          (ts_rst_n),
    .load_req       (load_req),
    .load_time      (load_time),
    .load_ack       (load_ack),
    .time_gray      (time_gray),
    .time_guard     (time_guard),
    .time_loads_gray(time_loads_gray),
    .st_clk         (st_clk),
    .st_rst_n       (st_rst_n),
    .snap_req       (snap_req),
    .snap_done      (snap_done),
    .snap_time      (snap_time),
    .time_valid     (time_valid)
  );

  function automatic logic [31:0] gray_to_binary(logic [31:0] gray);
    logic [31:0] binary;
    binary = gray;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
    return binary;
  endfunction

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("  error at %0t: %s", $time, text);
    end
    errors++;
  endtask

  task automatic check_phase(input string name);
    if (errors == 0) begin
      passed++;
      $display("%s: passed", name);
    end else begin
      failed++;
      $display("%s: FAILED with %0d errors", name, errors);
    end
    errors = 0;
  endtask

  // Reference time: tick value of the last loading message and the time at
  // which the lane offered it
  longint  reference_ticks = 0;
  realtime reference_at = 0;
  logic    reference_valid = 1'b0;
  int      loads_seen = 0;

  // Check the Gray register on every ts_clk cycle. A step other than +1 is
  // a jump, which must have the guard high two samples before it and one
  // after it.
  logic [31:0] gray_before;
  logic [3:0]  guard_history = '0;
  logic        jump_pending = 1'b0;
  int          jumps = 0;
  int          guarded_cycles = 0;
  real         offset_low = 1.0e9;
  real         offset_high = -1.0e9;

  always @(negedge ts_clk) begin
    if (ts_rst_n && gray_before !== 'x) begin
      if ($isunknown(time_gray)) begin
        fail("Gray time unknown");
      end else if (gray_to_binary(time_gray) != gray_to_binary(gray_before) + 32'd1) begin
        jumps++;
        if (!(guard_history[1] && guard_history[0] && time_guard)) begin
          fail("Gray time jumped without two cycles of guard before it");
        end
        jump_pending = 1'b1;
      end else if (jump_pending) begin
        if (!time_guard) begin
          fail("guard fell less than two cycles after the jump");
        end
        jump_pending = 1'b0;
      end
    end
    if (ts_rst_n) begin
      gray_before = time_gray;
    end
    guard_history = {guard_history[2:0], time_guard};
    if (time_guard) begin
      guarded_cycles++;
    end

    // The extended time and the tick count agree
    if (ts_rst_n && dut.phase >= 5'd20) begin
      fail($sformatf("phase %0d", dut.phase));
    end
    if (ts_rst_n && 32'(20 * longint'(dut.coarse) + longint'(dut.phase)) != dut.ticks) begin
      fail("tick count and extended time disagree");
    end

    // The count leads the reference message, aged from the link's request
    // register, by 0 to +1 tick. The margin below 0 covers a request that
    // changes inside the synchronizer's window and resolves a cycle late.
    if (ts_rst_n && reference_valid && !time_guard) begin
      real    elapsed;
      longint whole;
      longint expected;
      real    offset;
      elapsed = ($realtime - TS_PERIOD / 2 - reference_at) / TS_PERIOD;
      whole = longint'($floor(elapsed));
      expected = reference_ticks + whole;
      offset = real'($signed(dut.ticks - 32'(expected))) - (elapsed - real'(whole));
      if (offset < offset_low) offset_low = offset;
      if (offset > offset_high) offset_high = offset;
      if (offset < -0.05 || offset > 1.0) begin
        fail($sformatf("tick count %0d is %.2f ticks from the message time %0d", dut.ticks, offset,
                       expected & 64'hFFFF_FFFF));
      end
    end
  end

  // Offer a PLC timestamp on the selected port at a cw_clk edge
  task automatic send_message(input logic [63:0] value, input logic expect_load);
    logic [15:0] loads_start;
    loads_start = time_loads_gray;
    if (expect_load) begin
      reference_valid = 1'b0;
    end
    @(negedge cw_clk);
    plc_time[time_port*64 +: 64] = value;
    plc_valid[time_port] = 1'b1;
    @(negedge cw_clk);
    plc_valid = '0;
    if (expect_load) begin
      reference_ticks = 20 * longint'(value[63:9]) + longint'(value[8:4]);
      reference_at = $realtime - CW_PERIOD / 2;
    end
    repeat (30) @(posedge ts_clk);
    if ($isunknown(time_loads_gray)) begin
      fail("load counter unknown");
    end
    if (expect_load && time_loads_gray == loads_start) begin
      fail("message did not load");
    end
    if (!expect_load && time_loads_gray != loads_start) begin
      fail("message loaded although it should not");
    end
    if (time_loads_gray != loads_start) begin
      loads_seen++;
      if (gray_to_binary({16'b0, time_loads_gray}) != gray_to_binary({16'b0, loads_start}) + 1) begin
        fail("load counter did not step by one");
      end
    end
    if (expect_load) begin
      reference_valid = 1'b1;
    end
  endtask

  // Ask for a snapshot and compare it with the reference time
  task automatic check_snapshot();
    longint snap_ticks;
    longint expected;
    realtime asked_at;
    @(negedge st_clk);
    snap_req = 1'b1;
    asked_at = $realtime;
    @(negedge st_clk);
    snap_req = 1'b0;
    if (snap_done) begin
      fail("snapshot done not cleared by the request");
    end
    fork
      wait (snap_done);
      #(200000);
    join_any
    disable fork;
    if (!snap_done) begin
      fail("snapshot not answered");
    end else if (snap_time[3:0] != 4'b0 || snap_time[8:4] >= 5'd20) begin
      fail("snapshot format");
    end else if (reference_valid) begin
      snap_ticks = 20 * longint'(snap_time[63:9]) + longint'(snap_time[8:4]);
      expected = reference_ticks + longint'((asked_at - reference_at) / TS_PERIOD);
      if (snap_ticks < expected - 1 || snap_ticks > expected + 6) begin
        fail($sformatf("snapshot %0d ticks, expected %0d to %0d", snap_ticks, expected,
                       expected + 6));
      end
    end
  endtask

  // Offer a message without knowing whether it will load, then follow the
  // count to it if it did. Returns whether the link took the offer.
  task automatic offer_message(input logic [63:0] value, output logic taken);
    @(negedge cw_clk);
    plc_time[time_port*64 +: 64] = value;
    plc_valid[time_port] = 1'b1;
    @(posedge cw_clk);
    taken = u_link.start;
    @(negedge cw_clk);
    plc_valid = '0;
  endtask

  // Tick value of a message on the reference timeline, as the link samples it
  // at the next cw_clk edge but one
  function automatic longint timeline_now(input longint ticks, input realtime at, input longint shift);
    return ticks + longint'($floor(($realtime + 1.5 * CW_PERIOD - at) / TS_PERIOD)) + shift;
  endfunction

  function automatic logic [63:0] ticks_message(input longint ticks);
    return {55'(ticks / 20), 5'(ticks % 20), 4'($urandom_range(15, 0))};
  endfunction

  // Watch snapshots taken while a load sequence runs
  int snapshots_in_load = 0;

  always @(posedge ts_clk) begin
    if (dut.snap_accept && dut.step != 3'd0) begin
      snapshots_in_load++;
    end
  end

  // Ask for a snapshot around a load and accept the old or the new time
  task automatic snapshot_either(input longint old_ticks, input realtime old_at);
    longint  snap_ticks;
    longint  old_expected;
    longint  new_expected;
    realtime asked_at;
    @(negedge st_clk);
    snap_req = 1'b1;
    asked_at = $realtime;
    @(negedge st_clk);
    snap_req = 1'b0;
    fork
      wait (snap_done);
      #(200000);
    join_any
    disable fork;
    if (!snap_done) begin
      fail("snapshot during a load not answered");
    end else begin
      snap_ticks = 20 * longint'(snap_time[63:9]) + longint'(snap_time[8:4]);
      old_expected = old_ticks + longint'((asked_at - old_at) / TS_PERIOD);
      new_expected = reference_ticks + longint'((asked_at - reference_at) / TS_PERIOD);
      if (!(snap_ticks >= old_expected - 1 && snap_ticks <= old_expected + 6)
          && !(snap_ticks >= new_expected - 1 && snap_ticks <= new_expected + 12)) begin
        fail($sformatf("snapshot %0d ticks during a load, expected about %0d or %0d", snap_ticks,
                       old_expected, new_expected));
      end
    end
  endtask

  initial begin
    logic [63:0] message;
    longint now_ticks;
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    void'($urandom(seed));

    // Start the free-running load counter from an arbitrary value, as the
    // silicon does
    dut.time_loads_gray = 16'($urandom());

    #(RESET_LENGTH);
    cw_rst_port_n = 1'b1;
    st_rst_port_n = 1'b1;
    ts_rst_port_n = 1'b1;

    // Guard high and time invalid until the first load
    repeat (40) @(posedge ts_clk);
    if (!time_guard || time_valid) begin
      fail("time valid before the first load");
    end
    check_snapshot();
    check_phase("reset state");

    // First message loads whatever its value
    message = {$urandom(), $urandom()};
    message[8:4] = 5'd19;
    message[3:0] = 4'hA;
    send_message(message, 1'b1);
    repeat (20) @(posedge st_clk);
    if (time_guard || !time_valid) begin
      fail("time not valid after the first load");
    end
    repeat (200) @(posedge ts_clk);
    check_snapshot();
    check_phase("first load");

    // Messages within 64 ticks of the count change nothing, others load
    for (int trial = 0; trial < 40; trial++) begin
      int delta;
      logic load;
      delta = (trial % 2 == 0) ? $urandom_range(124, 0) - 62 : $urandom_range(4000, 66);
      if (trial % 4 == 3) begin
        delta = -delta;
      end
      load = (delta > 62 || delta < -62);
      @(negedge cw_clk);
      now_ticks = reference_ticks + longint'(($realtime + CW_PERIOD - reference_at) / TS_PERIOD)
                  + delta;
      message = {55'(now_ticks / 20), 5'(now_ticks % 20), 4'($urandom_range(15, 0))};
      send_message(message, load);
      repeat ($urandom_range(100, 10)) @(posedge ts_clk);
    end
    check_snapshot();
    check_phase("tolerance and reloads");

    // A far jump between steady messages of the old time. The message after
    // the jump follows it by 1 to 80 cw_clk cycles. It must load back to the
    // old time whenever the link takes it, whatever the time unit is doing,
    // and be ignored only while the link is still transferring the jump.
    begin
      int      late_loads;
      int      ignored;
      longint  old_ticks;
      realtime old_at;
      late_loads = 0;
      ignored = 0;
      for (int gap = 1; gap <= 80; gap++) begin
        logic [15:0] loads_start;
        logic        jump_taken;
        logic        back_taken;
        longint      jump;
        logic [63:0] jump_message;
        logic [63:0] back_message;
        longint      jump_ticks;
        realtime     jump_at;
        longint      back_ticks;
        realtime     back_at;
        int          loads_added;

        // Run steady messages of the old time first
        old_ticks = reference_ticks;
        old_at = reference_at;
        for (int i = 0; i < 2; i++) begin
          send_message(ticks_message(timeline_now(old_ticks, old_at, 0)), 1'b0);
        end

        // Jump by 1000 to 2^30 ticks either way
        jump = longint'($urandom_range(32'h4000_0000, 1000));
        if (gap % 2 == 0) begin
          jump = -jump;
        end
        reference_valid = 1'b0;
        loads_start = time_loads_gray;
        jump_ticks = timeline_now(old_ticks, old_at, jump);
        jump_message = ticks_message(jump_ticks);
        offer_message(jump_message, jump_taken);
        jump_at = $realtime - CW_PERIOD / 2;
        if (!jump_taken) begin
          fail("idle link did not take the jump");
        end

        // Follow with a steady message of the old time
        repeat (gap - 1) @(negedge cw_clk);
        back_ticks = timeline_now(old_ticks, old_at, 0);
        back_message = ticks_message(back_ticks);
        offer_message(back_message, back_taken);
        back_at = $realtime - CW_PERIOD / 2;
        repeat (40) @(posedge ts_clk);

        loads_added = 16'(gray_to_binary({16'b0, time_loads_gray}) - gray_to_binary({16'b0, loads_start}));
        if (loads_added != 1 + int'(back_taken)) begin
          fail($sformatf("gap %0d: %0d loads, expected %0d", gap, loads_added, 1 + int'(back_taken)));
        end
        if (back_taken) begin
          reference_ticks = 20 * longint'(back_message[63:9]) + longint'(back_message[8:4]);
          reference_at = back_at;
          late_loads++;
        end else begin
          reference_ticks = 20 * longint'(jump_message[63:9]) + longint'(jump_message[8:4]);
          reference_at = jump_at;
          ignored++;
        end
        reference_valid = 1'b1;
        loads_seen += loads_added;
        repeat (20) @(posedge ts_clk);

        // Return to the old time for the next gap
        if (!back_taken) begin
          send_message(ticks_message(timeline_now(old_ticks, old_at, 0)), 1'b1);
        end
      end
      $display("  %0d messages after a jump loaded, %0d ignored during its transfer", late_loads, ignored);
      if (late_loads == 0 || ignored == 0) begin
        fail("gaps did not cover both outcomes");
      end
    end
    check_phase("jump between steady messages");

    // A snapshot requested around a load is answered with the old or the new
    // time
    for (int trial = 0; trial < 24; trial++) begin
      longint      old_ticks;
      realtime     old_at;
      logic [63:0] jump_message;
      logic        taken;
      old_ticks = reference_ticks;
      old_at = reference_at;
      fork
        begin
          jump_message = ticks_message(timeline_now(old_ticks, old_at, 5000 + 100 * trial));
          reference_valid = 1'b0;
          offer_message(jump_message, taken);
          reference_ticks = 20 * longint'(jump_message[63:9]) + longint'(jump_message[8:4]);
          reference_at = $realtime - CW_PERIOD / 2;
        end
        begin
          #(10000 + trial * 1250);
          snapshot_either(old_ticks, old_at);
        end
      join
      reference_valid = 1'b1;
      repeat (40) @(posedge ts_clk);
    end
    $display("  %0d snapshots taken during a load sequence", snapshots_in_load);
    if (snapshots_in_load == 0) begin
      fail("no snapshot met a load sequence");
    end
    check_phase("snapshot during a load");

    // A message with a phase of 20 or more is ignored
    message = {55'(1234567), 5'd25, 4'd0};
    send_message(message, 1'b0);
    check_phase("illegal phase ignored");

    // Reset of ts_clk alone: guard until the next load, snapshot answered
    time_port = 2'd1;
    repeat (50) @(posedge ts_clk);
    reference_valid = 1'b0;
    fork
      begin
        #($urandom_range(20000, 0));
        ts_rst_port_n = 1'b0;
        #(RESET_LENGTH);
        ts_rst_port_n = 1'b1;
      end
      check_snapshot();
    join
    repeat (50) @(posedge ts_clk);
    if (!time_guard || time_valid) begin
      fail("time valid after a ts_clk reset");
    end
    message = {$urandom(), $urandom()};
    message[8:4] = 5'd7;
    send_message(message, 1'b1);
    repeat (100) @(posedge ts_clk);
    check_snapshot();
    check_phase("ts_clk reset");

    // Reset of cw_clk alone during a transfer, then a load after it
    reference_valid = 1'b0;
    fork
      begin
        @(negedge cw_clk);
        plc_time[time_port*64 +: 64] = 64'h0123_4567_89AB_C000;
        plc_valid[time_port] = 1'b1;
        @(negedge cw_clk);
        plc_valid = '0;
      end
      begin
        #($urandom_range(12000, 1000));
        cw_rst_port_n = 1'b0;
        #(RESET_LENGTH);
        cw_rst_port_n = 1'b1;
      end
    join
    repeat (100) @(posedge ts_clk);
    message = {$urandom(), $urandom()};
    message[8:4] = 5'd3;
    send_message(message, 1'b1);
    repeat (100) @(posedge ts_clk);
    check_snapshot();
    check_phase("cw_clk reset during a transfer");

    // Reset of st_clk alone during a snapshot
    fork
      begin
        @(negedge st_clk);
        snap_req = 1'b1;
        @(negedge st_clk);
        snap_req = 1'b0;
      end
      begin
        #($urandom_range(8000, 0));
        st_rst_port_n = 1'b0;
        #(RESET_LENGTH);
        st_rst_port_n = 1'b1;
      end
    join
    if (snap_done || snap_time != 0) begin
      fail("snapshot state not cleared by st_clk reset");
    end
    repeat (20) @(posedge st_clk);
    check_snapshot();
    check_phase("st_clk reset during a snapshot");

    if (jumps == 0 || guarded_cycles == 0) begin
      fail("no guarded jump seen");
    end
    check_phase("guard around every jump");
    $display("%0d loads, %0d Gray jumps checked, count minus message time %.2f to %.2f ticks",
             loads_seen, jumps, offset_low, offset_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
