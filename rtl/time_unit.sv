// DOCSIS time unit

module time_unit #(
  parameter int LOAD_DELAY = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_req,
  input  logic [63:0] load_time,
  output logic        load_ack,
  output logic [31:0] time_gray,
  output logic        time_guard,
  output logic [15:0] time_loads_gray,
  input  logic        st_clk,
  input  logic        st_rst_n,
  input  logic        snap_req,
  output logic        snap_done,
  output logic [63:0] snap_time,
  output logic        time_valid
);

  logic        req_sync;
  logic        accept;
  logic        busy;
  logic [63:4] message;
  logic        message_valid;
  logic [2:0]  held;
  logic [4:0]  message_delay;

  logic [5:0]  phase_sum;
  logic        phase_carry;
  logic [54:0] target_coarse;
  logic [4:0]  target_phase;
  logic        target_legal;
  logic        target_valid;
  logic [59:0] target_full;

  logic [54:0] coarse;
  logic [4:0]  phase;
  logic [31:0] ticks;
  logic [31:0] ticks_next;
  logic [59:0] running_full;
  logic [59:0] delta;
  logic [59:0] delta_offset;
  logic        near;
  logic        loaded;
  logic        load_start;
  logic [2:0]  step;
  logic        load_now;


  logic        snap_req_sync;
  logic        snap_accept;
  logic        snap_link_ack;
  logic [63:0] snap_hold;
  logic        snap_link_req;
  logic        snap_ack_sync;
  logic        snap_pending;
  logic        snap_start;
  logic        snap_finish;
  logic        guard_st_sync;

  // Synchronize the load request from cw_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (load_req),
    .q  (req_sync)
  );

  // Take one message at a time
  assign busy = message_valid || target_valid || (step != 3'd0);
  assign accept = rst_n && req_sync && !load_ack && !busy;

  // Acknowledge a request met in reset without loading it, so the link's
  // exchange ends while the reset lasts and no stale message loads after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ack <= req_sync;
    end else if (accept) begin
      load_ack <= 1'b1;
    end else if (!req_sync) begin
      load_ack <= 1'b0;
    end
  end

  // Count the cycles that a request waits for a load sequence to end
  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      held <= '0;
    end else if (req_sync && !load_ack && busy && held != 3'd7) begin
      held <= held + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      message <= load_time[63:4];
      message_delay <= 5'(LOAD_DELAY) + 5'(held);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      message_valid <= accept;
      target_valid <= message_valid;
    end
  end

  // Add the transfer delay to the message time. LOAD_DELAY counts from the
  // link's request register to the load: two or three ts_clk cycles of
  // synchronizer up to the message register and four of pipeline. A request
  // that arrives during a load sequence waits, and its wait is added too, so
  // the message does not age. The sum stays below 20, so the phase carries
  // at most once.
  assign phase_sum = {1'b0, message[8:4]} + {1'b0, message_delay};
  assign phase_carry = (phase_sum >= 6'd20);

  always_ff @(posedge clk) begin
    if (message_valid) begin
      target_coarse <= message[63:9] + 55'(phase_carry);
      target_phase <= phase_carry ? 5'(phase_sum - 6'd20) : phase_sum[4:0];
      target_legal <= (message[8:4] < 5'd20);
    end
  end

  // Compare with the count as it will stand at the load, three cycles on
  assign target_full = {1'b0, target_coarse, 4'b0} + {3'b0, target_coarse, 2'b0} + {55'b0, target_phase};
  assign running_full = {1'b0, coarse, 4'b0} + {3'b0, coarse, 2'b0} + {55'b0, phase};
  assign delta = target_full - running_full - 60'd3;
  assign delta_offset = delta + 60'd64;
  assign near = (delta_offset <= 60'd128);
  assign load_start = target_valid && target_legal && (!loaded || !near);

  // Sequence a load: guard up, jump two cycles later, guard down two after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (load_start) begin
      step <= 3'd1;
    end else if (step == 3'd4) begin
      step <= 3'd0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  assign load_now = (step == 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_guard <= 1'b1;
    end else if (load_start) begin
      time_guard <= 1'b1;
    end else if (step == 3'd4) begin
      time_guard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load_now) begin
      loaded <= 1'b1;
    end
  end

  // Count extended time and ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse <= '0;
      phase <= '0;
    end else if (load_now) begin
      coarse <= target_coarse;
      phase <= target_phase;
    end else if (phase == 5'd19) begin
      coarse <= coarse + 55'd1;
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  assign ticks_next = load_now ? target_full[31:0] : ticks + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
    end else begin
      ticks <= ticks_next;
    end
  end

  // The Gray register has no reset and holds during reset, so its jump after
  // reset falls two or more cycles after the guard has risen.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      time_gray <= ticks_next ^ (ticks_next >> 1);
    end
  end

  // Count loads, free running in Gray code without reset, so that the count
  // survives ts_rst_n
  always_ff @(posedge clk) begin
    if (load_now) begin
      time_loads_gray <= gray_count_pkg::gray_increment(time_loads_gray);
    end
  end

  // Answer a snapshot request from st_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_snap_req_sync (
    .clk(clk),
    .d  (snap_link_req),
    .q  (snap_req_sync)
  );

  assign snap_accept = rst_n && snap_req_sync && !snap_link_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_link_ack <= 1'b0;
    end else if (snap_accept) begin
      snap_link_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_link_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_accept) begin
      snap_hold <= {coarse, phase, 4'b0};
    end
  end

  // Request a snapshot on st_clk
  sync_2ff #(
    .WIDTH(2)
  ) u_st_sync (
    .clk(st_clk),
    .d  ({time_guard, snap_link_ack}),
    .q  ({guard_st_sync, snap_ack_sync})
  );

  assign snap_start = snap_pending && !snap_link_req && !snap_ack_sync;
  assign snap_finish = snap_link_req && snap_ack_sync;

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      snap_pending <= 1'b0;
    end else if (snap_req) begin
      snap_pending <= 1'b1;
    end else if (snap_start) begin
      snap_pending <= 1'b0;
    end
  end

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      snap_link_req <= 1'b0;
    end else if (snap_start) begin
      snap_link_req <= 1'b1;
    end else if (snap_finish) begin
      snap_link_req <= 1'b0;
    end
  end

  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      snap_done <= 1'b0;
      snap_time <= '0;
    end else begin
      if (snap_req) begin
        snap_done <= 1'b0;
      end else if (snap_finish && !snap_pending) begin
        snap_done <= 1'b1;
      end
      if (snap_finish) begin
        snap_time <= snap_hold;
      end
    end
  end

  // Report a loaded time on st_clk
  always_ff @(posedge st_clk) begin
    if (!st_rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= !guard_st_sync;
    end
  end

endmodule
