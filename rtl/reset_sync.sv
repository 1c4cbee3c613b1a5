// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_async_n,
  input  logic                                  scan_mode,
  output logic                                  rst_n,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_local_n
);

  logic [1:0] stage;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Give the tester direct control in scan mode
  assign rst_n = scan_mode ? rst_async_n : stage[1];

  // Distribute through one register per unit
  // Each copy is a plain flop that the placer puts beside its own unit. The
  // keep attribute stops synthesis from merging the equal copies into one.
  if (COPIES > 0) begin : g_local
    for (genvar i = 0; i < COPIES; i++) begin : g_copy
      logic held_n;

      (* keep *)
      always_ff @(posedge clk) begin
        held_n <= stage[1];
      end

      assign rst_local_n[i] = scan_mode ? rst_async_n : held_n;
    end
  end else begin : g_direct
    assign rst_local_n = rst_n;
  end

endmodule
