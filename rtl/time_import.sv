// Time import into cw_clk

module time_import (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] time_gray,
  input  logic        time_guard,
  output logic [31:0] time_ticks,
  output logic        time_untimed,
  output logic [1:0]  time_epoch,
  output logic [31:0] time_reference
);

  logic [31:0] gray_sync;
  logic        guard_sync;
  logic [31:0] binary;

  // Synchronize the Gray time and the guard once for all lanes
  sync_2ff #(
    .WIDTH(33)
  ) u_time_sync (
    .clk(clk),
    .d  ({time_guard, time_gray}),
    .q  ({guard_sync, gray_sync})
  );

  // Convert to binary by a parallel prefix of XORs, five levels deep
  // Each level is kept as a signal of its own. Without that, mapping turns
  // the prefix back into a chain of XORs as long as the word.
  (* keep *)
  logic [5:0][31:0] prefix;

  assign prefix[0] = gray_sync;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    assign prefix[level + 1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  assign binary = prefix[5];

  // Register for the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_ticks <= '0;
      time_untimed <= 1'b1;
    end else begin
      time_ticks <= binary;
      time_untimed <= guard_sync;
    end
  end

  // Count guard rises and keep the last time before each. The Gray time
  // moves only after the guard has risen, so the sample registered in the
  // cycle of the rise is still the old time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_epoch <= '0;
      time_reference <= '0;
    end else if (guard_sync && !time_untimed) begin
      time_epoch <= time_epoch + 2'd1;
      time_reference <= time_ticks;
    end
  end

endmodule
