// Statistics bank slice

module stat_bank #(
  parameter int KIND  = 0,  // 0 bins, 1 byte count, 2 maximum latency
  parameter int INDEX = 0,  // bins bank number
  parameter int WIDTH = 128,
  parameter int HOLD  = WIDTH / 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            slot_record,
  input  logic            slot_readout,
  input  logic            slot_clear,
  input  logic            slot_invalid,
  input  logic [7:0]      slot_row,
  input  logic            slot_half,
  input  logic [3:0]      slot_bin,
  input  logic [15:0]     slot_length,
  input  logic [31:0]     slot_latency,
  input  logic [HOLD-1:0] shift_in,
  output logic [HOLD-1:0] hold,
  input  logic            scan_en
);

  localparam int LANES = WIDTH / 32;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  // Macro input registers
  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic [WIDTH-1:0] sram_rdata;

  // Read and compute stages
  logic                 s3_touch;
  logic                 s3_record;
  logic                 s3_readout;
  logic                 s3_clear;
  logic                 s3_invalid;
  logic [7:0]           s3_row;
  logic [LANE_BITS-1:0] s3_lane;
  logic                 s3_half;
  logic [31:0]          s3_operand;
  logic                 s4_touch;
  logic                 s4_record;
  logic                 s4_readout;
  logic                 s4_clear;
  logic                 s4_invalid;
  logic [7:0]           s4_row;
  logic [LANE_BITS-1:0] s4_lane;
  logic                 s4_half;
  logic [31:0]          s4_operand;
  logic                 s5_touch;
  logic                 s5_record;
  logic                 s5_readout;
  logic                 s5_clear;
  logic                 s5_invalid;
  logic                 s5_forward;
  logic [LANES-1:0]     s5_forward_word;
  logic [7:0]           s5_row;
  logic [LANE_BITS-1:0] s5_lane;
  logic [LANE_BITS-1:0] s5_lane_write;
  logic                 s5_half;
  logic [31:0]          s5_operand;
  logic [WIDTH-1:0]     read_word;

  // Last write of this bank
  logic       last_valid;
  logic [7:0] last_row;

  // Merge and update
  logic             target;
  logic             touch;
  logic [WIDTH-1:0] base;
  logic [31:0]      lane_value;
  logic [32:0]      lane_sum;
  logic [31:0]      lane_next;
  logic [WIDTH-1:0] next_word;
  logic             write_now;
  logic [2:0]       drain_count;
  logic             write_clk;
  logic             hold_load;
  logic             hold_shift;
  logic             hold_clk;

  // Decode the slot for this bank
  always_comb begin
    if (KIND == 0) begin
      target = slot_bin[3:1] == INDEX[2:0];
    end else begin
      target = 1'b1;
    end
  end

  assign touch = slot_readout || (slot_record && (target || slot_invalid));

  // Follow the slot to the compute stage
  // The keep attribute on this bank's control registers stops synthesis from
  // merging them with the equal registers of the other banks, which would
  // leave one register driving all ten banks across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_touch <= 1'b0;
      s4_touch <= 1'b0;
      s5_touch <= 1'b0;
    end else begin
      s3_touch <= touch;
      s4_touch <= s3_touch;
      s5_touch <= s4_touch;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    s3_record <= slot_record && target;
    s3_readout <= slot_readout;
    s3_clear <= slot_clear;
    s3_invalid <= slot_invalid;
    s3_row <= slot_row;
    s3_half <= slot_half;
    s4_record <= s3_record;
    s4_readout <= s3_readout;
    s4_clear <= s3_clear;
    s4_invalid <= s3_invalid;
    s4_row <= s3_row;
    s4_lane <= s3_lane;
    s4_half <= s3_half;
    s5_record <= s4_record;
    s5_readout <= s4_readout;
    s5_clear <= s4_clear;
    s5_invalid <= s4_invalid;
    s5_row <= s4_row;
    s5_lane <= s4_lane;
    s5_lane_write <= s4_lane;
    s5_half <= s4_half;
  end

  // Select the lane of this bank
  (* keep *)
  always_ff @(posedge clk) begin
    if (KIND == 0) begin
      s3_lane <= LANE_BITS'({slot_half, slot_bin[0]});
    end else begin
      s3_lane <= LANE_BITS'(slot_half);
    end
  end

  // Carry the operand to the compute stage
  always_ff @(posedge clk) begin
    if (KIND == 0) begin
      s3_operand <= '0;
    end else if (KIND == 1) begin
      s3_operand <= {16'd0, slot_length};
    end else begin
      s3_operand <= slot_latency;
    end
    s4_operand <= s3_operand;
    s5_operand <= s4_operand;
  end

  // Register the macro output every cycle; it is used only after a read
  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  // Compare with the pending write one stage early
  // The forward select is copied for the lane operand and for each 32-bit
  // lane of the word, so that no one register selects all of the bank's bits.
  (* keep *)
  always_ff @(posedge clk) begin
    s5_forward <= last_valid && last_row == s4_row;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_forward
    (* keep *)
    always_ff @(posedge clk) begin
      s5_forward_word[l] <= last_valid && last_row == s4_row;
    end
  end

  // Choose the current word: invalid row, pending write or macro
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (s5_invalid) begin
        base[32*l +: 32] = '0;
      end else if (s5_forward_word[l]) begin
        base[32*l +: 32] = sram_wdata[32*l +: 32];
      end else begin
        base[32*l +: 32] = read_word[32*l +: 32];
      end
    end
  end

  // Choose the lane operand the same way, from the lane's own sources
  always_comb begin
    if (s5_invalid) begin
      lane_value = '0;
    end else if (s5_forward) begin
      lane_value = sram_wdata[32*s5_lane +: 32];
    end else begin
      lane_value = read_word[32*s5_lane +: 32];
    end
  end

  // Increment with a two-level carry lookahead, written out because mapping
  // otherwise chains the carry through the lane
  logic [7:0]  nibble_ones;
  logic [7:0]  nibble_carry;
  logic [31:0] bit_carry;
  logic [31:0] lane_increment;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      nibble_ones[g] = &lane_value[4*g +: 4];
    end
    for (int g = 0; g < 8; g++) begin
      nibble_carry[g] = 1'b1;
      for (int h = 0; h < g; h++) begin
        nibble_carry[g] = nibble_carry[g] && nibble_ones[h];
      end
    end
    for (int i = 0; i < 32; i++) begin
      bit_carry[i] = nibble_carry[i / 4];
      for (int k = 4 * (i / 4); k < i; k++) begin
        bit_carry[i] = bit_carry[i] && lane_value[k];
      end
    end
    lane_increment = (lane_value ^ bit_carry) | {32{&nibble_ones}};
  end

  // Saturating add or maximum
  always_comb begin
    lane_sum = {1'b0, lane_value} + {1'b0, s5_operand};
    if (KIND == 0) begin
      lane_next = lane_increment;
    end else if (KIND == 2) begin
      if (s5_operand > lane_value) begin
        lane_next = s5_operand;
      end else begin
        lane_next = lane_value;
      end
    end else if (lane_sum[32]) begin
      lane_next = '1;
    end else begin
      lane_next = lane_sum[31:0];
    end
  end

  // Build the write word
  // Write each half and lane through a constant part-select, because Yosys
  // turns a variable-index write into a shift by a negative index that
  // simulators then read as out of range
  always_comb begin
    next_word = base;
    for (int h = 0; h < 2; h++) begin
      if (s5_clear && s5_half == h) begin
        next_word[HOLD*h +: HOLD] = '0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (s5_record && s5_lane_write == l) begin
        next_word[32*l +: 32] = lane_next;
      end
    end
  end

  assign write_now = s5_touch && (!s5_readout || s5_clear || s5_invalid);

  // Load the macro inputs: a write in the compute cycle, else a read
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_now || (touch && !slot_invalid);
      sram_we <= write_now;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (write_now) begin
      sram_addr <= s5_row;
    end else begin
      sram_addr <= slot_row;
    end
  end

  // Gate the write word and the row of the last write
  // Their gate opens exactly on write_now, so they need no hold mux.
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_now),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= next_word;
  end

  // Remember the row of the last write
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (write_now) begin
      last_valid <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge write_clk) begin
    last_row <= s5_row;
  end

  // Count the drain beats of a bins bank
  if (KIND == 0) begin : g_drain
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_count <= '0;
      end else if (s5_touch && s5_readout) begin
        drain_count <= 3'd4;
      end else if (drain_count != 0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end else begin : g_no_drain
    assign drain_count = '0;
  end

  // Hold the readout and shift it toward pair 0
  // The bins banks shift for four cycles after the load, so their gate stays
  // open while drain_count runs down as well as in the readout slot.
  assign hold_load = s5_touch && s5_readout;
  assign hold_shift = KIND == 0 && drain_count != 0;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_load || hold_shift),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold <= base[HOLD*s5_half +: HOLD];
    end else begin
      hold <= shift_in;
    end
  end

  // Macro
  if (WIDTH == 128) begin : g_wide
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end else begin : g_narrow
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end

endmodule
