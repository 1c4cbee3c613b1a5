// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CW_HALF = 0.5;
  localparam real ST_HALF = 0.625;
  localparam real TS_HALF = 2.44140625;
  localparam real SCAN_HALF = 5.0;
  localparam real RESET_LENGTH = 50.0;
  localparam real TS_PERIOD = 2.0 * TS_HALF;

  // Synchronizer release plus two cycles, counted in the slowest clock
  localparam int SETTLE_CYCLES = 4;

  // Observation after the release, in st_clk cycles
  localparam int WATCH_CYCLES = 400;

  logic         cw_clk = 1'b0;
  logic         st_clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cw_rst_n = 1'b1;
  logic         st_rst_n = 1'b1;
  logic         ts_rst_n = 1'b1;
  logic         host_rx_tready;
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

  // Every input at a known value, functional mode
  anhinga_dsm dut (
    .cw_clk        (cw_clk),
    .st_clk        (st_clk),
    .ts_clk        (ts_clk),
    .cw_rst_n      (cw_rst_n),
    .st_rst_n      (st_rst_n),
    .ts_rst_n      (ts_rst_n),
    .phy0_tvalid   (1'b0),
    .phy0_tdata    (64'd0),
    .phy0_tkeep    (8'd0),
    .phy0_tlast    (1'b0),
    .phy0_tuser    (3'd0),
    .phy0_tid      (3'd0),
    .phy1_tvalid   (1'b0),
    .phy1_tdata    (64'd0),
    .phy1_tkeep    (8'd0),
    .phy1_tlast    (1'b0),
    .phy1_tuser    (3'd0),
    .phy1_tid      (3'd0),
    .phy2_tvalid   (1'b0),
    .phy2_tdata    (64'd0),
    .phy2_tkeep    (8'd0),
    .phy2_tlast    (1'b0),
    .phy2_tuser    (3'd0),
    .phy2_tid      (3'd0),
    .phy3_tvalid   (1'b0),
    .phy3_tdata    (64'd0),
    .phy3_tkeep    (8'd0),
    .phy3_tlast    (1'b0),
    .phy3_tuser    (3'd0),
    .phy3_tid      (3'd0),
    .host_rx_tvalid(1'b0),
    .host_rx_tready(host_rx_tready),
    .host_rx_tdata (128'd0),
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

  task automatic expect_value(input string name, input logic actual, input logic expected, input string phase);
    if (actual !== expected) begin
      failed++;
      report_failure($sformatf("FAIL %s: %s is %b, expected %b", phase, name, actual, expected));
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

  // Unit registers, generated from the register list
  task automatic check_units(input string phase);
    `include "checks.svh"
  endtask

  task automatic check_all(input string phase);
    check_ports(phase);
    check_units(phase);
  endtask

  initial begin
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
    #(RESET_LENGTH - 0.1);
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

    // Watch the ports while the crossings return to idle
    repeat (WATCH_CYCLES) begin
      @(negedge st_clk);
      check_ports("watch");
    end
    $display("watched the ports for %0d st_clk cycles: %0d passed, %0d failed", WATCH_CYCLES, passed, failed);

    // Expect the idle handshake once the lanes have the configuration
    check_all("idle");
    expect_value("host_rx_tready", host_rx_tready, 1'b1, "idle");
    expect_value("host_tx_tvalid", host_tx_tvalid, 1'b0, "idle");
    expect_value("cfg_acked", dut.cfg_acked, 1'b1, "idle");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
