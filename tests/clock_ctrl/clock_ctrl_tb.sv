// Clock controller testbench

`timescale 1ps / 1ps

module clock_ctrl_tb;

  localparam int CW_PERIOD = 1000;
  localparam int ST_PERIOD = 1250;
  localparam int TS_PERIOD = 4883;
  localparam int SCAN_PERIOD = 10000;
  localparam int SHIFT_PULSES = 3;
  localparam int CHANGE_WINDOW = 5000;

  localparam int MODE_FUNC = 0;
  localparam int MODE_SHIFT = 1;
  localparam int MODE_CAPTURE = 2;

  logic cw_clk = 1'b0;
  logic st_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_pulse_cw = 1'b0;
  logic scan_pulse_st = 1'b0;
  logic cw_root;
  logic st_root;
  logic ts_root;

  int   seed = 1;
  int   patterns = 200;
  int   passed = 0;
  int   failed = 0;
  int   mode = MODE_FUNC;

  // Free-running fast clocks with their own start phase
  initial begin
    #(137);
    forever #(CW_PERIOD / 2) cw_clk = ~cw_clk;
  end

  initial begin
    #(411);
    forever #(ST_PERIOD / 2) st_clk = ~st_clk;
  end

  always #(TS_PERIOD / 2) ts_clk = ~ts_clk;

  clock_ctrl u_cw (
    .fast_clk  (cw_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_pulse(scan_pulse_cw),
    .clk_out   (cw_root)
  );

  clock_ctrl u_st (
    .fast_clk  (st_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_pulse(scan_pulse_st),
    .clk_out   (st_root)
  );

  clock_mux u_ts (
    .clk0   (ts_clk),
    .clk1   (scan_clk),
    .sel    (scan_mode),
    .clk_out(ts_root)
  );

  // Pulse records of each output (0 cw_clk, 1 st_clk, 2 ts_clk), by the mode
  // at the rising edge
  int  pulse_count [9];
  int  bad_width [9];
  int  bad_spacing [3];
  int  rise_mode [3];
  real rise_time [3];

  // Capture pulses against the fall of scan_en, for the bounds of the
  // capture constraints
  real scan_en_fall;
  int  capture_rises [2];
  int  early_capture [2];
  int  late_capture [2];
  real first_gap [2] = '{0.0, 0.0};
  real last_end [2] = '{0.0, 0.0};

  function automatic void clear_logs();
    for (int i = 0; i < 9; i++) begin
      pulse_count[i] = 0;
      bad_width[i] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      bad_spacing[c] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      capture_rises[c] = 0;
      early_capture[c] = 0;
      late_capture[c] = 0;
    end
  endfunction

  // Expected high time of a pulse in each mode
  function automatic real high_time(int pulse_mode, int fast_period);
    if (pulse_mode == MODE_SHIFT) begin
      return SCAN_PERIOD / 2;
    end
    return fast_period / 2;
  endfunction

  task automatic note_rise(input int clock, input int fast_period);
    if (mode == MODE_CAPTURE && pulse_count[3 * clock + MODE_CAPTURE] > 0) begin
      if ($realtime - rise_time[clock] != fast_period) begin
        bad_spacing[clock]++;
      end
    end

    // The first capture pulse comes at least three fast periods after the fall
    if (mode == MODE_CAPTURE && clock < 2) begin
      if (capture_rises[clock] == 0) begin
        if ($realtime - scan_en_fall < 3 * fast_period) begin
          early_capture[clock]++;
        end
        if (first_gap[clock] == 0.0 || $realtime - scan_en_fall < first_gap[clock]) begin
          first_gap[clock] = $realtime - scan_en_fall;
        end
      end
      capture_rises[clock]++;
    end
    rise_mode[clock] = mode;
    rise_time[clock] = $realtime;
  endtask

  task automatic note_fall(input int clock, input int fast_period);
    pulse_count[3 * clock + rise_mode[clock]]++;
    if ($realtime - rise_time[clock] != high_time(rise_mode[clock], fast_period)) begin
      bad_width[3 * clock + rise_mode[clock]]++;
    end

    // The second capture pulse ends within one scan_clk period of the fall
    if (rise_mode[clock] == MODE_CAPTURE && clock < 2 && capture_rises[clock] == 2) begin
      if ($realtime - scan_en_fall > SCAN_PERIOD) begin
        late_capture[clock]++;
      end
      if ($realtime - scan_en_fall > last_end[clock]) begin
        last_end[clock] = $realtime - scan_en_fall;
      end
    end
  endtask

  always @(posedge cw_root) note_rise(0, CW_PERIOD);
  always @(negedge cw_root) note_fall(0, CW_PERIOD);
  always @(posedge st_root) note_rise(1, ST_PERIOD);
  always @(negedge st_root) note_fall(1, ST_PERIOD);
  always @(posedge ts_root) note_rise(2, TS_PERIOD);
  always @(negedge ts_root) note_fall(2, TS_PERIOD);

  // Judge one controller over one pattern
  task automatic judge(input string name, input int pattern, input int clock,
                       input logic pulse_in);
    int expected;
    int errors;
    expected = pulse_in ? 2 : 0;
    errors = 0;
    if (pulse_count[3 * clock + MODE_SHIFT] != SHIFT_PULSES * 2) begin
      $display("  %s pattern %0d: %0d pulses in shift, expected %0d", name, pattern,
               pulse_count[3 * clock + MODE_SHIFT], SHIFT_PULSES * 2);
      errors++;
    end
    if (bad_width[3 * clock + MODE_SHIFT] != 0) begin
      $display("  %s pattern %0d: %0d shift pulses of wrong width", name, pattern,
               bad_width[3 * clock + MODE_SHIFT]);
      errors++;
    end
    if (pulse_count[3 * clock + MODE_CAPTURE] != expected) begin
      $display("  %s pattern %0d: %0d capture pulses, expected %0d", name, pattern,
               pulse_count[3 * clock + MODE_CAPTURE], expected);
      errors++;
    end
    if (bad_width[3 * clock + MODE_CAPTURE] != 0) begin
      $display("  %s pattern %0d: %0d truncated capture pulses", name, pattern,
               bad_width[3 * clock + MODE_CAPTURE]);
      errors++;
    end
    if (bad_spacing[clock] != 0) begin
      $display("  %s pattern %0d: capture pulses not at full rate", name, pattern);
      errors++;
    end
    if (early_capture[clock] != 0) begin
      $display("  %s pattern %0d: first capture pulse less than three fast periods after scan_en fell", name,
               pattern);
      errors++;
    end
    if (late_capture[clock] != 0) begin
      $display("  %s pattern %0d: second capture pulse ends more than one scan_clk period after scan_en fell",
               name, pattern);
      errors++;
    end
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // One scan_clk period, rising at its start when it has a pulse
  task automatic scan_period(input logic pulse);
    scan_clk = pulse;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    #(SCAN_PERIOD / 2);
  endtask

  // Place a change of scan_en in its window: at either end, or anywhere
  function automatic int change_offset(input int pick);
    if (pick == 0) begin
      return 0;
    end
    if (pick == 1) begin
      return CHANGE_WINDOW;
    end
    return $urandom_range(CHANGE_WINDOW, 0);
  endfunction

  // Shift, capture and shift again as the tester does. scan_en changes only
  // in a scan_clk period without a pulse, within 5 ns of its start. The
  // period after the fall pulses scan_clk for the ts_clk domain, and the rise
  // comes in a later period without a pulse.
  task automatic run_pattern(input int pattern, input logic pulse_cw, input logic pulse_st);
    int offset;
    clear_logs();
    scan_pulse_cw = pulse_cw;
    scan_pulse_st = pulse_st;

    mode = MODE_SHIFT;
    scan_en = 1'b1;
    repeat (SHIFT_PULSES) scan_period(1'b1);

    // Drop scan_en in a period without a pulse
    offset = change_offset(pattern % 4);
    #(offset);
    mode = MODE_CAPTURE;
    scan_en = 1'b0;
    scan_en_fall = $realtime;
    #(SCAN_PERIOD - offset);

    // Pulse scan_clk once for the ts_clk domain, then idle
    scan_period(1'b1);
    repeat ($urandom_range(2, 0)) scan_period(1'b0);

    // Raise scan_en in a period without a pulse
    offset = change_offset((pattern / 4) % 4);
    #(offset);
    mode = MODE_SHIFT;
    scan_en = 1'b1;
    #(SCAN_PERIOD - offset);
    repeat (SHIFT_PULSES) scan_period(1'b1);
    #(SCAN_PERIOD / 2);

    judge("cw_clk", pattern, 0, pulse_cw);
    judge("st_clk", pattern, 1, pulse_st);

    if (pulse_count[6 + MODE_SHIFT] != 2 * SHIFT_PULSES || pulse_count[6 + MODE_CAPTURE] != 1) begin
      $display("  ts_clk pattern %0d: %0d shift and %0d capture pulses, expected %0d and 1",
               pattern, pulse_count[6 + MODE_SHIFT], pulse_count[6 + MODE_CAPTURE], 2 * SHIFT_PULSES);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // Check that functional mode passes every fast-clock pulse
  task automatic check_functional();
    int window;
    window = 50 * SCAN_PERIOD;
    clear_logs();
    mode = MODE_FUNC;
    #(window);
    if (pulse_count[MODE_FUNC] < window / CW_PERIOD - 1 || bad_width[MODE_FUNC] != 0) begin
      $display("  cw_clk functional: %0d pulses, %0d of wrong width", pulse_count[MODE_FUNC],
               bad_width[MODE_FUNC]);
      failed++;
    end else begin
      passed++;
    end
    if (pulse_count[3 + MODE_FUNC] < window / ST_PERIOD - 1 || bad_width[3 + MODE_FUNC] != 0) begin
      $display("  st_clk functional: %0d pulses, %0d of wrong width", pulse_count[3 + MODE_FUNC],
               bad_width[3 + MODE_FUNC]);
      failed++;
    end else begin
      passed++;
    end
    if (pulse_count[6 + MODE_FUNC] < window / TS_PERIOD - 1) begin
      $display("  ts_clk functional: %0d pulses", pulse_count[6 + MODE_FUNC]);
      failed++;
    end else begin
      passed++;
    end
  endtask

  initial begin
    logic pulse_cw;
    logic pulse_st;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    $display("seed %0d", seed);
    void'($urandom(seed));
    clear_logs();

    $display("functional mode");
    #(20 * CW_PERIOD);
    check_functional();

    // Enter scan mode with a first shift that arms both controllers
    $display("scan mode, %0d patterns", patterns);
    mode = MODE_SHIFT;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    scan_mode = 1'b1;
    #(SCAN_PERIOD);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (pattern < 4) begin
        pulse_cw = pattern[0];
        pulse_st = pattern[1];
      end else begin
        pulse_cw = 1'($urandom_range(1, 0));
        pulse_st = 1'($urandom_range(1, 0));
      end
      run_pattern(pattern, pulse_cw, pulse_st);
      if (pattern % 50 == 49) begin
        $display("pattern %0d done, %0d passed, %0d failed", pattern + 1, passed, failed);
      end
    end

    // Leave scan mode
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #(5 * SCAN_PERIOD);
    $display("functional mode again");
    check_functional();

    for (int c = 0; c < 2; c++) begin
      $display("%s capture: first pulse at least %.0f ps and second pulse end at most %.0f ps after scan_en fell",
               c == 0 ? "cw_clk" : "st_clk", first_gap[c], last_end[c]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
