// Record FIFO testbench

`timescale 1ps / 1ps

module record_fifo_tb;

  localparam int WIDTH = 95;
  localparam int WR_PERIOD = 1000;
  localparam int RD_PERIOD = 1250;
  localparam int RESET_LENGTH = 50000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_port_n = 1'b0;
  logic             rd_rst_port_n = 1'b0;
  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic [15:0]      wr_drops_gray;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready = 1'b0;

  int seed = 1;
  int passed = 0;
  int failed = 0;
  int errors = 0;

  // Traffic settings, changed by the phases below
  int offer_percent = 0;
  int ready_percent = 70;

  // Clocks with a small random jitter so that the phase drifts
  initial begin
    forever begin
      #(WR_PERIOD / 2 + $urandom_range(7, 0)) wr_clk = ~wr_clk;
    end
  end

  initial begin
    #(333);
    forever begin
      #(RD_PERIOD / 2 + $urandom_range(9, 0)) rd_clk = ~rd_clk;
    end
  end

  reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_async_n(wr_rst_port_n),
    .scan_mode  (1'b0),
    .rst_n      (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_clk),
    .rst_async_n(rd_rst_port_n),
    .scan_mode  (1'b0),
    .rst_n      (rd_rst_n)
  );

  record_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(16)
  ) dut (
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_drops_gray(wr_drops_gray),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .scan_en      (1'b0)
  );

  // Reference contents: records pushed and not yet loaded into the output
  // register. The read pointer is cleared after the write side has stopped
  // pushing for the flush, so the first cycle of a read-side clear empties it.
  int          expected [$];
  int          output_seq;
  int          next_seq = 1;
  int          last_popped = 0;
  int          offered = 0;
  int          pushed = 0;
  int          dropped = 0;
  int          popped = 0;
  int          flushed = 0;
  int          drops_at_start;
  logic        rd_clear_before = 1'b0;
  realtime     last_reset = 0;
  logic [15:0] drops_binary;
  logic [WIDTH-1:0] stored;

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] binary;
    binary = gray;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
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

  // Offer records on the write side, each with a new sequence number
  always @(posedge wr_clk) begin
    if (wr_valid) begin
      offered++;
      if (dut.wr_push) begin
        pushed++;
        expected.push_back(int'(wr_data[31:0]));
      end else begin
        dropped++;
      end
    end
    wr_valid <= ($urandom_range(99, 0) < offer_percent);
    wr_data <= {63'($urandom()), 32'(next_seq)};
    next_seq++;
  end

  // Pop records on the read side and compare with the reference
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      popped++;
      if (int'(rd_data[31:0]) != output_seq) begin
        fail($sformatf("popped record %0d, loaded %0d", rd_data[31:0], output_seq));
      end
      if (int'(rd_data[31:0]) <= last_popped) begin
        fail($sformatf("popped record %0d after %0d (stale or duplicated)", rd_data[31:0],
                       last_popped));
      end
      last_popped = int'(rd_data[31:0]);
    end
    if (dut.rd_clear && !rd_clear_before) begin
      if ($realtime - last_reset > 100000) begin
        fail("read pointer cleared with no reset");
      end
      flushed += expected.size();
      expected.delete();
    end
    rd_clear_before = dut.rd_clear;
    if (dut.rd_load) begin
      if (expected.size() == 0) begin
        fail("loaded a record from an empty FIFO");
      end else begin
        output_seq = expected.pop_front();
        stored = WIDTH'(dut.storage >> (WIDTH * dut.rd_bin[3:0]));
        if (int'(stored[31:0]) != output_seq) begin
          fail($sformatf("loaded record %0d, expected %0d", stored[31:0], output_seq));
        end
      end
    end
    rd_ready <= ($urandom_range(99, 0) < ready_percent);
  end

  // Measure the flush exchange: from the reset to pointers cleared behind a
  // raised acknowledge and seen through both synchronizers, and from the end
  // of the reset until both sides run again
  realtime worst_clear = 0;
  realtime worst_resume = 0;

  task automatic apply_reset(input int sides, input int length);
    realtime reset_start;
    realtime reset_end;
    reset_start = $realtime;
    last_reset = $realtime;
    if (sides[0]) wr_rst_port_n = 1'b0;
    if (sides[1]) rd_rst_port_n = 1'b0;
    fork
      begin
        wait ((!sides[0] || dut.rd_ack) && (!sides[1] || dut.wr_ack)
              && dut.wr_bin == 0 && dut.rd_bin == 0
              && dut.wr_gray_sync == 0 && dut.rd_gray_sync == 0);
        if ($realtime - reset_start > worst_clear) worst_clear = $realtime - reset_start;
      end
    join_none
    #(length);
    if (sides[0]) wr_rst_port_n = 1'b1;
    if (sides[1]) rd_rst_port_n = 1'b1;
    reset_end = $realtime;
    last_reset = $realtime;
    if (length >= RESET_LENGTH && (dut.wr_bin != 0 || dut.rd_bin != 0 || dut.wr_gray_sync != 0
                                   || dut.rd_gray_sync != 0)) begin
      fail("pointers not cleared by the end of the reset");
    end
    #1;
    wait (!dut.wr_block && !dut.rd_block);
    if ($realtime - reset_end > worst_resume) worst_resume = $realtime - reset_end;
  endtask

  task automatic check_phase(input string name);
    drops_binary = gray_to_binary(wr_drops_gray) - 16'(drops_at_start);
    if (drops_binary !== 16'(dropped)) begin
      fail($sformatf("drop counter %0d, dropped %0d", drops_binary, dropped));
    end
    if (offered != pushed + dropped) begin
      fail($sformatf("offered %0d, pushed %0d, dropped %0d", offered, pushed, dropped));
    end
    if (errors == 0) begin
      passed++;
      $display("%s: passed (offered %0d, pushed %0d, dropped %0d, popped %0d, flushed %0d)",
               name, offered, pushed, dropped, popped, flushed);
    end else begin
      failed++;
      $display("%s: FAILED with %0d errors", name, errors);
    end
    errors = 0;
  endtask

  // Wait for the FIFO to run empty with traffic stopped
  task automatic drain();
    offer_percent = 0;
    ready_percent = 100;
    repeat (40) @(posedge rd_clk);
    if (expected.size() != 0 || rd_valid) begin
      fail($sformatf("%0d records left after draining", expected.size()));
    end
  endtask

  initial begin
    int length;
    int start;
    int target;
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    void'($urandom(seed));

    // Start the free-running drop counter from an arbitrary value, as the
    // silicon does
    dut.wr_drops_gray = 16'($urandom());

    // Power up with both sides in reset
    #(RESET_LENGTH);
    wr_rst_port_n = 1'b1;
    rd_rst_port_n = 1'b1;
    repeat (10) @(posedge rd_clk);
    drops_at_start = int'(gray_to_binary(wr_drops_gray));
    dropped = 0;
    offered = 0;
    pushed = 0;

    // Plain traffic
    offer_percent = 40;
    ready_percent = 60;
    repeat (2000) @(posedge wr_clk);
    drain();
    check_phase("traffic");

    // Full FIFO with a slow reader
    offer_percent = 80;
    ready_percent = 10;
    repeat (2000) @(posedge wr_clk);
    drain();
    check_phase("full FIFO drops");

    // Write-side reset on an empty FIFO, with both pointers at 9 first and
    // then at random values, from random phases
    offer_percent = 0;
    ready_percent = 100;
    for (int trial = 0; trial < 100; trial++) begin
      target = (trial == 0) ? 9 : $urandom_range(15, 1);
      repeat (20) @(posedge wr_clk);
      while (dut.wr_bin[3:0] != 4'(target)) begin
        @(negedge wr_clk);
        wr_valid = 1'b1;
        @(negedge wr_clk);
        wr_valid = 1'b0;
        repeat (12) @(posedge rd_clk);
      end
      repeat (12) @(posedge rd_clk);
      if (dut.rd_bin[3:0] != 4'(target) || rd_valid) begin
        fail($sformatf("pointers not at %0d with the FIFO empty", target));
      end
      length = popped;
      #($urandom_range(RD_PERIOD, 0));
      apply_reset(1, RESET_LENGTH);
      repeat (40) @(posedge rd_clk);
      if (popped != length) begin
        fail($sformatf("popped a record after a write-side reset of an empty FIFO at %0d", target));
      end
    end
    check_phase("write reset, empty FIFO");

    // Each side alone and both, in mid-traffic, at the minimum length and
    // from random start points
    for (int round = 0; round < 60; round++) begin
      offer_percent = 30 + $urandom_range(60, 0);
      ready_percent = 20 + $urandom_range(80, 0);
      start = $urandom_range(200000, 1000);
      #(start);
      length = (round % 4 == 3) ? $urandom_range(3 * RESET_LENGTH, RESET_LENGTH) : RESET_LENGTH;
      apply_reset(round % 3 + 1, length);
      // Offer and pop in the first cycles after the reset ends
      offer_percent = 100;
      ready_percent = 100;
      repeat (20) @(posedge wr_clk);
    end
    repeat (500) @(posedge wr_clk);
    drain();
    check_phase("resets in mid-traffic");

    $display("flush exchange: cleared within %0.2f ns of the reset, both sides running %0.2f ns after it",
             worst_clear / 1000.0, worst_resume / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
