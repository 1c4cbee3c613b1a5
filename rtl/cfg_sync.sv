// Configuration transfer from st_clk to cw_clk

module cfg_sync (
  input  logic        st_clk,
  input  logic        st_rst_n,
  input  logic [5:0]  lane_config,
  input  logic [31:0] reg_signature,
  input  logic [15:0] reg_ethertype,
  input  logic        cfg_send,
  output logic        cfg_acked,
  input  logic        cw_clk,
  input  logic        cw_rst_n,
  output logic        cfg_valid,
  output logic        cfg_probe_en,
  output logic [31:0] cfg_signature,
  output logic [15:0] cfg_ethertype,
  output logic [1:0]  cfg_time_port,
  output logic [2:0]  cfg_time_channel,
  input  logic        scan_en
);

  localparam int WORD_BITS = 54;

  logic [WORD_BITS-1:0] word_held;
  logic                 link_req;
  logic                 link_ack;
  logic                 ack_sync;
  logic                 want;
  logic                 want_sync;
  logic                 pending;
  logic                 delivered;
  logic                 start;
  logic                 finish;

  logic                 word_clk;

  logic                 req_sync;
  logic                 capture;
  logic                 copy_clk;

  // Synchronize the lane side into st_clk
  sync_2ff #(
    .WIDTH(2)
  ) u_st_sync (
    .clk(st_clk),
    .d  ({want, link_ack}),
    .q  ({want_sync, ack_sync})
  );

  // Send after reset, after each register write and when the lanes ask
  assign start = st_rst_n && (pending || want_sync) && !link_req && !ack_sync;
  assign finish = link_req && ack_sync;

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      pending <= 1'b1;
    end else if (cfg_send) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      link_req <= 1'b0;
    end else if (start) begin
      link_req <= 1'b1;
    end else if (finish) begin
      link_req <= 1'b0;
    end
  end

  // Hold the word while the request is up
  clock_gate u_word_gate (
    .clk        (st_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_held <= {lane_config, reg_signature, reg_ethertype};
  end

  // Report the current word as held by the lanes
  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      delivered <= 1'b0;
    end else if (start || cfg_send) begin
      delivered <= 1'b0;
    end else if (finish) begin
      delivered <= 1'b1;
    end
  end

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      cfg_acked <= 1'b0;
    end else begin
      cfg_acked <= delivered && !pending && !want_sync && !cfg_send;
    end
  end

  // Synchronize the request into cw_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_cw_sync (
    .clk(cw_clk),
    .d  (link_req),
    .q  (req_sync)
  );

  // Take the word once per request
  assign capture = cw_rst_n && req_sync && !link_ack;

  always_ff @(posedge cw_clk) begin
    if (!cw_rst_n) begin
      link_ack <= 1'b0;
    end else begin
      link_ack <= req_sync;
    end
  end

  // Gate the lane-side copy to the capture and the reset
  clock_gate u_copy_gate (
    .clk        (cw_clk),
    .enable     (!cw_rst_n || capture),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  // Ask for the word again after a lane-side reset
  always_ff @(posedge copy_clk) begin
    if (!cw_rst_n) begin
      want <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      want <= 1'b0;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (!cw_rst_n) begin
      cfg_probe_en <= 1'b1;
      cfg_time_port <= 2'd0;
      cfg_time_channel <= 3'd0;
      cfg_signature <= 32'h414E4847;
      cfg_ethertype <= 16'h88B5;
    end else begin
      {cfg_time_channel, cfg_time_port, cfg_probe_en, cfg_signature, cfg_ethertype} <= word_held;
    end
  end

endmodule
