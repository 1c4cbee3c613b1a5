// Anhinga-DSM flow-latency monitor

module anhinga_dsm #(
  parameter int CONTEXTS = 3
) (
  input  logic         cw_clk,
  input  logic         st_clk,
  input  logic         ts_clk,
  input  logic         cw_rst_n,
  input  logic         st_rst_n,
  input  logic         ts_rst_n,
  input  logic         phy0_tvalid,
  input  logic [63:0]  phy0_tdata,
  input  logic [7:0]   phy0_tkeep,
  input  logic         phy0_tlast,
  input  logic [2:0]   phy0_tuser,
  input  logic [2:0]   phy0_tid,
  input  logic         phy1_tvalid,
  input  logic [63:0]  phy1_tdata,
  input  logic [7:0]   phy1_tkeep,
  input  logic         phy1_tlast,
  input  logic [2:0]   phy1_tuser,
  input  logic [2:0]   phy1_tid,
  input  logic         phy2_tvalid,
  input  logic [63:0]  phy2_tdata,
  input  logic [7:0]   phy2_tkeep,
  input  logic         phy2_tlast,
  input  logic [2:0]   phy2_tuser,
  input  logic [2:0]   phy2_tid,
  input  logic         phy3_tvalid,
  input  logic [63:0]  phy3_tdata,
  input  logic [7:0]   phy3_tkeep,
  input  logic         phy3_tlast,
  input  logic [2:0]   phy3_tuser,
  input  logic [2:0]   phy3_tid,
  input  logic         host_rx_tvalid,
  output logic         host_rx_tready,
  input  logic [127:0] host_rx_tdata,
  input  logic         host_rx_tlast,
  output logic         host_tx_tvalid,
  input  logic         host_tx_tready,
  output logic [127:0] host_tx_tdata,
  output logic         host_tx_tlast,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_pulse_cw,
  input  logic         scan_pulse_st
);

  localparam int LANES = 4;
  localparam int RECORD_BITS = 95;

  // Local reset copies of the cw_clk domain
  localparam int CW_LANE = 0;
  localparam int CW_FIFO = 4;
  localparam int CW_TIME = 8;
  localparam int CW_LINK = 9;
  localparam int CW_CFG = 10;
  localparam int CW_COPIES = 11;

  // Local reset copies of the st_clk domain
  localparam int ST_FIFO = 0;
  localparam int ST_COUNT = 4;
  localparam int ST_TIME = 5;
  localparam int ST_CFG = 6;
  localparam int ST_ENGINE = 7;
  localparam int ST_PACKET = 8;
  localparam int ST_COPIES = 9;

  logic cw_root;
  logic st_root;
  logic ts_root;
  logic cw_rst_sync_n;
  logic st_rst_sync_n;
  logic ts_rst_sync_n;
  logic [CW_COPIES-1:0] cw_rst_local_n;
  logic [ST_COPIES-1:0] st_rst_local_n;

  logic [LANES-1:0]             phy_tvalid;
  logic [LANES-1:0][63:0]       phy_tdata;
  logic [LANES-1:0][7:0]        phy_tkeep;
  logic [LANES-1:0]             phy_tlast;
  logic [LANES-1:0][2:0]        phy_tuser;
  logic [LANES-1:0][2:0]        phy_tid;

  logic [31:0]                  time_ticks;
  logic                         time_untimed;
  logic [1:0]                   time_epoch;
  logic [31:0]                  time_reference;
  logic [31:0]                  lane_ticks;
  logic                         lane_untimed;
  logic [1:0]                   lane_epoch;
  logic [31:0]                  lane_reference;
  logic [31:0]                  time_gray;
  logic                         time_guard;
  logic [15:0]                  time_loads_gray;
  logic                         time_valid;
  logic                         load_req;
  logic [63:0]                  load_time;
  logic                         load_ack;
  logic                         snap_req;
  logic                         snap_done;
  logic [63:0]                  snap_time;

  logic                         cfg_valid;
  logic                         cfg_probe_en;
  logic [31:0]                  cfg_signature;
  logic [15:0]                  cfg_ethertype;
  logic [1:0]                   cfg_time_port;
  logic [2:0]                   cfg_time_channel;
  logic [31:0]                  reg_config;
  logic [31:0]                  reg_signature;
  logic [15:0]                  reg_ethertype;
  logic                         cfg_send;
  logic                         cfg_acked;

  logic [LANES-1:0]             rec_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] rec_data;
  logic [LANES-1:0]             plc_valid;
  logic [LANES*64-1:0]          plc_time;
  logic [LANES*4-1:0][15:0]     lane_counts_gray;
  logic [LANES*4*16-1:0]        lane_counts;
  logic [LANES-1:0][15:0]       drops_gray;
  logic [LANES*16-1:0]          fifo_drops;
  logic [15:0]                  time_loads;

  logic [LANES-1:0]             fifo_valid;
  logic [LANES*RECORD_BITS-1:0] fifo_data;
  logic [LANES-1:0]             fifo_ready;

  logic                         cmd_valid;
  logic [1:0]                   cmd_kind;
  logic [8:0]                   cmd_stream;
  logic                         cmd_ready;
  logic                         ro_valid;
  logic [127:0]                 ro_data;
  logic                         ro_last;
  logic                         clear_done;
  logic                         counter_clear;
  logic [31:0]                  records_binned;
  logic [31:0]                  records_untimed;

  // Clock roots
  clock_ctrl u_cw_clock (
    .fast_clk  (cw_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_pulse(scan_pulse_cw),
    .clk_out   (cw_root)
  );

  clock_ctrl u_st_clock (
    .fast_clk  (st_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_pulse(scan_pulse_st),
    .clk_out   (st_root)
  );

  // The ts_clk domain shifts and captures on scan_clk
  clock_mux u_ts_clock (
    .clk0   (ts_clk),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(ts_root)
  );

  // Reset synchronizers
  reset_sync #(
    .COPIES(CW_COPIES)
  ) u_cw_reset (
    .clk        (cw_root),
    .rst_async_n(cw_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (cw_rst_sync_n),
    .rst_local_n(cw_rst_local_n)
  );

  reset_sync #(
    .COPIES(ST_COPIES)
  ) u_st_reset (
    .clk        (st_root),
    .rst_async_n(st_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (st_rst_sync_n),
    .rst_local_n(st_rst_local_n)
  );

  reset_sync u_ts_reset (
    .clk        (ts_root),
    .rst_async_n(ts_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (ts_rst_sync_n),
    .rst_local_n()
  );

  // Gather the PHY ports
  assign phy_tvalid[0] = phy0_tvalid;
  assign phy_tvalid[1] = phy1_tvalid;
  assign phy_tvalid[2] = phy2_tvalid;
  assign phy_tvalid[3] = phy3_tvalid;

  assign phy_tdata[0] = phy0_tdata;
  assign phy_tdata[1] = phy1_tdata;
  assign phy_tdata[2] = phy2_tdata;
  assign phy_tdata[3] = phy3_tdata;

  assign phy_tkeep[0] = phy0_tkeep;
  assign phy_tkeep[1] = phy1_tkeep;
  assign phy_tkeep[2] = phy2_tkeep;
  assign phy_tkeep[3] = phy3_tkeep;

  assign phy_tlast[0] = phy0_tlast;
  assign phy_tlast[1] = phy1_tlast;
  assign phy_tlast[2] = phy2_tlast;
  assign phy_tlast[3] = phy3_tlast;

  assign phy_tuser[0] = phy0_tuser;
  assign phy_tuser[1] = phy1_tuser;
  assign phy_tuser[2] = phy2_tuser;
  assign phy_tuser[3] = phy3_tuser;

  assign phy_tid[0] = phy0_tid;
  assign phy_tid[1] = phy1_tid;
  assign phy_tid[2] = phy2_tid;
  assign phy_tid[3] = phy3_tid;

  // Time import for the lanes
  time_import u_time_import (
    .clk           (cw_root),
    .rst_n         (cw_rst_local_n[CW_TIME]),
    .time_gray     (time_gray),
    .time_guard    (time_guard),
    .time_ticks    (time_ticks),
    .time_untimed  (time_untimed),
    .time_epoch    (time_epoch),
    .time_reference(time_reference)
  );

  // Sample the time once for all lanes
  always_ff @(posedge cw_root) begin
    lane_ticks <= time_ticks;
    lane_untimed <= time_untimed;
    lane_epoch <= time_epoch;
    lane_reference <= time_reference;
  end

  // Port lanes and record FIFOs
  for (genvar p = 0; p < LANES; p++) begin : g_lane
    port_lane #(
      .CONTEXTS(CONTEXTS),
      .PORT    (p)
    ) u_lane (
      .clk                   (cw_root),
      .rst_n                 (cw_rst_local_n[CW_LANE+p]),
      .scan_en               (scan_en),
      .in_tvalid             (phy_tvalid[p]),
      .in_tdata              (phy_tdata[p]),
      .in_tkeep              (phy_tkeep[p]),
      .in_tlast              (phy_tlast[p]),
      .in_tuser              (phy_tuser[p]),
      .in_tid                (phy_tid[p]),
      .time_ticks            (lane_ticks),
      .time_untimed          (lane_untimed),
      .time_epoch            (lane_epoch),
      .time_reference        (lane_reference),
      .cfg_valid             (cfg_valid),
      .cfg_probe_en          (cfg_probe_en),
      .cfg_signature         (cfg_signature),
      .cfg_ethertype         (cfg_ethertype),
      .cfg_time_port         (cfg_time_port),
      .cfg_time_channel      (cfg_time_channel),
      .rec_valid             (rec_valid[p]),
      .rec_data              (rec_data[p]),
      .plc_valid             (plc_valid[p]),
      .plc_time              (plc_time[p*64 +: 64]),
      .beats_dropped_gray    (lane_counts_gray[4*p]),
      .codewords_errored_gray(lane_counts_gray[4*p+1]),
      .sync_losses_gray      (lane_counts_gray[4*p+2]),
      .probes_seen_gray      (lane_counts_gray[4*p+3])
    );

    record_fifo #(
      .WIDTH(RECORD_BITS),
      .DEPTH(16)
    ) u_fifo (
      .wr_clk       (cw_root),
      .wr_rst_n     (cw_rst_local_n[CW_FIFO+p]),
      .wr_valid     (rec_valid[p]),
      .wr_data      (rec_data[p]),
      .wr_drops_gray(drops_gray[p]),
      .rd_clk       (st_root),
      .rd_rst_n     (st_rst_local_n[ST_FIFO+p]),
      .rd_valid     (fifo_valid[p]),
      .rd_data      (fifo_data[p*RECORD_BITS +: RECORD_BITS]),
      .rd_ready     (fifo_ready[p]),
      .scan_en      (scan_en)
    );

    count_sync u_drops_count (
      .clk    (st_root),
      .rst_n  (st_rst_local_n[ST_COUNT]),
      .clear  (counter_clear),
      .gray_in(drops_gray[p]),
      .count  (fifo_drops[p*16 +: 16])
    );
  end

  // Lane counters into st_clk
  for (genvar k = 0; k < LANES * 4; k++) begin : g_lane_count
    count_sync u_count (
      .clk    (st_root),
      .rst_n  (st_rst_local_n[ST_COUNT]),
      .clear  (counter_clear),
      .gray_in(lane_counts_gray[k]),
      .count  (lane_counts[k*16 +: 16])
    );
  end

  // PLC timestamps into ts_clk
  time_link u_time_link (
    .clk          (cw_root),
    .rst_n        (cw_rst_local_n[CW_LINK]),
    .cfg_valid    (cfg_valid),
    .cfg_time_port(cfg_time_port),
    .plc_valid    (plc_valid),
    .plc_time     (plc_time),
    .load_req     (load_req),
    .load_time    (load_time),
    .load_ack     (load_ack)
  );

  time_unit u_time_unit (
    .clk            (ts_root),
    .rst_n          (ts_rst_sync_n),
    .load_req       (load_req),
    .load_time      (load_time),
    .load_ack       (load_ack),
    .time_gray      (time_gray),
    .time_guard     (time_guard),
    .time_loads_gray(time_loads_gray),
    .st_clk         (st_root),
    .st_rst_n       (st_rst_local_n[ST_TIME]),
    .snap_req       (snap_req),
    .snap_done      (snap_done),
    .snap_time      (snap_time),
    .time_valid     (time_valid)
  );

  count_sync u_loads_count (
    .clk    (st_root),
    .rst_n  (st_rst_local_n[ST_COUNT]),
    .clear  (counter_clear),
    .gray_in(time_loads_gray),
    .count  (time_loads)
  );

  // Configuration into cw_clk
  cfg_sync u_cfg_sync (
    .st_clk          (st_root),
    .st_rst_n        (st_rst_local_n[ST_CFG]),
    .lane_config     (reg_config[5:0]),
    .reg_signature   (reg_signature),
    .reg_ethertype   (reg_ethertype),
    .cfg_send        (cfg_send),
    .cfg_acked       (cfg_acked),
    .cw_clk          (cw_root),
    .cw_rst_n        (cw_rst_local_n[CW_CFG]),
    .cfg_valid       (cfg_valid),
    .cfg_probe_en    (cfg_probe_en),
    .cfg_signature   (cfg_signature),
    .cfg_ethertype   (cfg_ethertype),
    .cfg_time_port   (cfg_time_port),
    .cfg_time_channel(cfg_time_channel),
    .scan_en         (scan_en)
  );

  // Statistics engine
  stat_engine u_stat_engine (
    .clk            (st_root),
    .rst_n          (st_rst_local_n[ST_ENGINE]),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .bin_shift      (reg_config[11:8]),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_stream     (cmd_stream),
    .cmd_ready      (cmd_ready),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .clear_done     (clear_done),
    .counter_clear  (counter_clear),
    .records_binned (records_binned),
    .records_untimed(records_untimed),
    .scan_en        (scan_en)
  );

  // Packet engine
  packet_engine u_packet_engine (
    .clk            (st_root),
    .rst_n          (st_rst_local_n[ST_PACKET]),
    .port_rst_n     (st_rst_sync_n),
    .host_rx_tvalid (host_rx_tvalid),
    .host_rx_tready (host_rx_tready),
    .host_rx_tdata  (host_rx_tdata),
    .host_rx_tlast  (host_rx_tlast),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tready (host_tx_tready),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tlast  (host_tx_tlast),
    .reg_config     (reg_config),
    .reg_signature  (reg_signature),
    .reg_ethertype  (reg_ethertype),
    .cfg_send       (cfg_send),
    .cfg_acked      (cfg_acked),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_stream     (cmd_stream),
    .cmd_ready      (cmd_ready),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .clear_done     (clear_done),
    .counter_clear  (counter_clear),
    .lane_counts    (lane_counts),
    .fifo_drops     (fifo_drops),
    .time_loads     (time_loads),
    .records_binned (records_binned),
    .records_untimed(records_untimed),
    .time_valid     (time_valid),
    .snap_req       (snap_req),
    .snap_done      (snap_done),
    .snap_time      (snap_time),
    .scan_en        (scan_en)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
