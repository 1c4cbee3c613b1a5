// Record FIFO between cw_clk and st_clk

module record_fifo #(
  parameter int WIDTH = 95,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [15:0]      wr_drops_gray,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  input  logic             scan_en
);

  localparam int ADDR = $clog2(DEPTH);

  // Keep the rows in a packed array. Each row has its own gated clock, and an
  // unpacked array would be inferred as one memory with sixteen write clocks,
  // which synthesis does not map to flops.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDR:0]    wr_bin;
  logic [ADDR-1:0]  wr_bin_low;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    wr_gray;
  logic             wr_req;
  logic             wr_ack;
  logic [ADDR:0]    rd_gray_sync;
  logic             rd_req_sync;
  logic             rd_ack_sync;
  logic             wr_block;
  logic             wr_full;
  logic             wr_push;
  logic             wr_drop;
  logic             wr_clear;
  logic             wr_open;
  logic             drop_clk;

  logic [ADDR:0]    rd_bin;
  logic [ADDR-1:0]  rd_bin_low;
  logic [ADDR:0]    rd_bin_next;
  logic [ADDR:0]    rd_gray;
  logic             rd_req;
  logic             rd_ack;
  logic [ADDR:0]    wr_gray_sync;
  logic             wr_req_sync;
  logic             wr_ack_sync;
  logic             rd_block;
  logic             rd_empty;
  logic             rd_load;
  logic             rd_clear;
  logic             output_clk;

  // Synchronize the read side into wr_clk
  sync_2ff #(
    .WIDTH(ADDR + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_rd_req_sync (
    .clk(wr_clk),
    .d  (rd_req),
    .q  (rd_req_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_rd_ack_sync (
    .clk(wr_clk),
    .d  (rd_ack),
    .q  (rd_ack_sync)
  );

  // Synchronize the write side into rd_clk
  sync_2ff #(
    .WIDTH(ADDR + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_wr_req_sync (
    .clk(rd_clk),
    .d  (wr_req),
    .q  (wr_req_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_wr_ack_sync (
    .clk(rd_clk),
    .d  (wr_ack),
    .q  (wr_ack_sync)
  );

  // Write side status
  assign wr_block = !wr_rst_n || wr_req || wr_ack || rd_req_sync;
  assign wr_full = (wr_gray == {~rd_gray_sync[ADDR:ADDR-1], rd_gray_sync[ADDR-2:0]});
  assign wr_push = wr_valid && !wr_full && !wr_block;
  assign wr_drop = wr_valid && !wr_push;
  assign wr_clear = rd_req_sync || (wr_req && rd_ack_sync);
  assign wr_bin_next = wr_bin + 1'b1;

  // Take the binary top bit from the Gray pointer, where it is the same bit.
  // A second copy would start apart from the first at power-up.
  assign wr_bin = {wr_gray[ADDR], wr_bin_low};

  // Request a flush from reset until both pointers are zero on this side.
  // The request stays up for the whole reset, so a stale acknowledge from an
  // earlier exchange has died away before it can end the new one.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_req <= 1'b1;
    end else if (rd_ack_sync && (wr_bin == '0) && (rd_gray_sync == '0)) begin
      wr_req <= 1'b0;
    end
  end

  // Acknowledge a read-side flush once pushes are blocked
  always_ff @(posedge wr_clk) begin
    wr_ack <= rd_req_sync;
  end

  // Clear the write pointer only while the read side is blocked. The flush
  // exchange is the reset of the pointers.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_low <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin_low <= wr_bin_next[ADDR-1:0];
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Store a record, one clock gate per row
  // wr_valid arrives too late for a gate enable, so a row's gate opens
  // whenever the write pointer rests on it and a push is not refused. The
  // push itself stays the hold condition under the gate.
  assign wr_open = !wr_full && !wr_block;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (wr_open && wr_bin_low == ADDR'(r)),
      .test_enable(scan_en),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (wr_push && wr_bin_low == ADDR'(r)) begin
        storage[r] <= wr_data;
      end
    end
  end

  // Count dropped records, free running in Gray code without reset, so that
  // the count survives wr_rst_n. A drop needs a full or blocked write side,
  // which opens the gate without waiting for wr_valid.
  clock_gate u_drop_gate (
    .clk        (wr_clk),
    .enable     (!wr_open),
    .test_enable(scan_en),
    .gclk       (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (wr_drop) begin
      wr_drops_gray <= gray_count_pkg::gray_increment(wr_drops_gray);
    end
  end

  // Read side status
  assign rd_block = !rd_rst_n || rd_req || rd_ack || wr_req_sync;
  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_load = !rd_block && !rd_empty && (!rd_valid || rd_ready);
  assign rd_clear = wr_req_sync || (rd_req && wr_ack_sync);
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_bin = {rd_gray[ADDR], rd_bin_low};

  // Request a flush from reset until both pointers are zero on this side
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_req <= 1'b1;
    end else if (wr_ack_sync && (rd_bin == '0) && (wr_gray_sync == '0)) begin
      rd_req <= 1'b0;
    end
  end

  // Acknowledge a write-side flush once pops are blocked
  always_ff @(posedge rd_clk) begin
    rd_ack <= wr_req_sync;
  end

  // Clear the read pointer only while the write side is blocked
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_low <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin_low <= rd_bin_next[ADDR-1:0];
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Fill the output register
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk        (rd_clk),
    .enable     (rd_load),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  // Load through the gate, which opens only on rd_load
  always_ff @(posedge output_clk) begin
    rd_data <= storage[rd_bin[ADDR-1:0]];
  end

endmodule
