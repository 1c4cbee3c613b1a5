// Clock controller testbench on the routed netlist

`timescale 1ns / 1fs

module clock_ctrl_netlist_tb;

  // Every time below is in ps. The testbench keeps ns as its unit, because
  // Icarus reads the SDF wire delays in the unit of the module above the
  // netlist.
  localparam real PS = 0.001;
  localparam int CW_PERIOD = 1000;
  localparam int ST_PERIOD = 1250;
  localparam int TS_PERIOD = 4883;
  localparam int SCAN_PERIOD = 10000;
  localparam int SHIFT_PULSES = 3;
  localparam int CHANGE_WINDOW = 5000;
  localparam int TOLERANCE = 2;

  localparam int MODE_FUNC = 0;
  localparam int MODE_SHIFT = 1;
  localparam int MODE_CAPTURE = 2;
  localparam int MODE_IDLE = 3;

  logic cw_clk = 1'b0;
  logic st_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_pulse_cw = 1'b0;
  logic scan_pulse_st = 1'b0;
  wire  cw_root;
  wire  st_root;
  wire  ts_root;

  int    seed = 1;
  int    patterns = 400;
  int    passed = 0;
  int    failed = 0;
  int    mode = MODE_IDLE;
  string sdf_file;

  initial begin
    #(137 * PS);
    forever #((CW_PERIOD / 2) * PS) cw_clk = ~cw_clk;
  end

  initial begin
    #(411 * PS);
    forever #((ST_PERIOD / 2) * PS) st_clk = ~st_clk;
  end

  always #((TS_PERIOD / 2.0) * PS) ts_clk = ~ts_clk;

  clock_ctrl_netlist u_dut (
    .cw_clk       (cw_clk),
    .st_clk       (st_clk),
    .ts_clk       (ts_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_pulse_cw(scan_pulse_cw),
    .scan_pulse_st(scan_pulse_st),
    .cw_root      (cw_root),
    .st_root      (st_root),
    .ts_root      (ts_root)
  );

  // Pulse records of each root (0 cw, 1 st, 2 ts) by the mode at the rise.
  // Pulses while the test pins change mode are not judged.
  int  pulse_count [12];
  int  bad_width [12];
  int  bad_spacing [3];
  int  unknown [3];
  int  rise_mode [3] = '{MODE_IDLE, MODE_IDLE, MODE_IDLE};
  real rise_time [3];
  real fall_time [3];
  real first_rise [3];
  real narrowest_high [12];
  real narrowest_low [12];
  real widest_high [12];
  real reference_high [12];
  real reference_low [12];
  int  capture_rises [3];
  real scan_en_fall;
  real capture_end [3];
  int  late_capture [3];
  real capture_start [3];
  int  early_capture [3];

  // Fast and scan clock edges, for the insertion delays
  real port_rise [3];
  real port_fall [3];
  real scan_rise;
  real scan_fall;
  real insertion [3][4];
  real expected [3][4];
  string root_name [3] = '{"cw_root", "st_root", "ts_root"};
  string path_name [4] = '{"fast_rise", "fast_fall", "scan_rise", "scan_fall"};

  always @(posedge cw_clk) port_rise[0] = now();
  always @(negedge cw_clk) port_fall[0] = now();
  always @(posedge st_clk) port_rise[1] = now();
  always @(negedge st_clk) port_fall[1] = now();
  always @(posedge ts_clk) port_rise[2] = now();
  always @(negedge ts_clk) port_fall[2] = now();
  always @(posedge scan_clk) scan_rise = now();
  always @(negedge scan_clk) scan_fall = now();

  function automatic void clear_logs();
    for (int i = 0; i < 12; i++) begin
      pulse_count[i] = 0;
      bad_width[i] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      bad_spacing[c] = 0;
      capture_rises[c] = 0;
    end
  endfunction

  function automatic real now();
    return $realtime * 1000.0;
  endfunction

  function automatic real period_of(int clock);
    return clock == 0 ? CW_PERIOD : (clock == 1 ? ST_PERIOD : TS_PERIOD);
  endfunction

  // Judge one edge against the first pulse of its mode
  task automatic note_rise(input int clock);
    int index;
    real low;
    index = 4 * clock + mode;
    low = now() - fall_time[clock];
    if (fall_time[clock] > 0 && (low < narrowest_low[index] || narrowest_low[index] == 0)) begin
      narrowest_low[index] = low;
    end
    if (mode == MODE_CAPTURE && clock < 2) begin
      // The first pulse must come at least three fast periods after the fall
      if (capture_rises[clock] == 0) begin
        if (now() - scan_en_fall < 3 * period_of(clock)) begin
          early_capture[clock]++;
        end
        if (capture_start[clock] == 0 || now() - scan_en_fall < capture_start[clock]) begin
          capture_start[clock] = now() - scan_en_fall;
        end
      end
      if (capture_rises[clock] > 0) begin
        if (now() - rise_time[clock] > period_of(clock) + TOLERANCE ||
            now() - rise_time[clock] < period_of(clock) - TOLERANCE) begin
          bad_spacing[clock]++;
        end
        if (reference_low[4 * clock + MODE_FUNC] == 0 ||
            low < reference_low[4 * clock + MODE_FUNC] - TOLERANCE) begin
          bad_width[index]++;
        end
      end
      capture_rises[clock]++;
    end
    rise_mode[clock] = mode;
    rise_time[clock] = now();
    if (mode == MODE_FUNC && first_rise[clock] > 0 && reference_low[index] == 0) begin
      reference_low[index] = low;
    end
    if (mode == MODE_FUNC) begin
      insertion[clock][0] = now() - port_rise[clock];
    end
    if (mode == MODE_SHIFT) begin
      insertion[clock][2] = now() - scan_rise;
    end
    if (first_rise[clock] == 0) begin
      first_rise[clock] = now();
    end
  endtask

  task automatic note_fall(input int clock);
    int index;
    real high;
    index = 4 * clock + rise_mode[clock];
    high = now() - rise_time[clock];
    fall_time[clock] = now();
    pulse_count[index]++;
    if (high < narrowest_high[index] || narrowest_high[index] == 0) begin
      narrowest_high[index] = high;
    end
    if (high > widest_high[index]) begin
      widest_high[index] = high;
    end
    if (reference_high[index] == 0) begin
      reference_high[index] = high;
    end

    // A capture pulse must match a free-running pulse of the same root
    if (rise_mode[clock] == MODE_CAPTURE) begin
      if (high < reference_high[4 * clock + MODE_FUNC] - TOLERANCE ||
          high > reference_high[4 * clock + MODE_FUNC] + TOLERANCE) begin
        bad_width[index]++;
      end
    end else if (high < reference_high[index] - TOLERANCE || high > reference_high[index] + TOLERANCE) begin
      bad_width[index]++;
    end

    // The second pulse must end while scan_en is still low
    if (rise_mode[clock] == MODE_CAPTURE && clock < 2 && capture_rises[clock] == 2) begin
      if (now() - scan_en_fall > capture_end[clock]) begin
        capture_end[clock] = now() - scan_en_fall;
      end
      if (now() - scan_en_fall > SCAN_PERIOD) begin
        late_capture[clock]++;
      end
    end
    if (rise_mode[clock] == MODE_FUNC) begin
      insertion[clock][1] = now() - port_fall[clock];
    end
    if (rise_mode[clock] == MODE_SHIFT) begin
      insertion[clock][3] = now() - scan_fall;
    end
  endtask

  task automatic note_unknown(input int clock, input logic value);
    if (value !== 1'b0 && value !== 1'b1 && now() > 20 * CW_PERIOD) begin
      unknown[clock]++;
    end
  endtask

  always @(posedge cw_root) note_rise(0);
  always @(negedge cw_root) note_fall(0);
  always @(posedge st_root) note_rise(1);
  always @(negedge st_root) note_fall(1);
  always @(posedge ts_root) note_rise(2);
  always @(negedge ts_root) note_fall(2);
  always @(cw_root) note_unknown(0, cw_root);
  always @(st_root) note_unknown(1, st_root);
  always @(ts_root) note_unknown(2, ts_root);

  // Judge one controller over one pattern
  task automatic judge(input string name, input int pattern, input int clock, input logic pulse_in);
    int expected_pulses;
    int errors;
    expected_pulses = pulse_in ? 2 : 0;
    errors = 0;
    if (pulse_count[4 * clock + MODE_SHIFT] != SHIFT_PULSES * 2) begin
      $display("  %s pattern %0d: %0d pulses in shift, expected %0d", name, pattern,
               pulse_count[4 * clock + MODE_SHIFT], SHIFT_PULSES * 2);
      errors++;
    end
    if (bad_width[4 * clock + MODE_SHIFT] != 0) begin
      $display("  %s pattern %0d: %0d shift pulses of another width", name, pattern,
               bad_width[4 * clock + MODE_SHIFT]);
      errors++;
    end
    if (pulse_count[4 * clock + MODE_CAPTURE] != expected_pulses) begin
      $display("  %s pattern %0d: %0d capture pulses, expected %0d", name, pattern,
               pulse_count[4 * clock + MODE_CAPTURE], expected_pulses);
      errors++;
    end
    if (bad_width[4 * clock + MODE_CAPTURE] != 0) begin
      $display("  %s pattern %0d: %0d capture pulses or gaps unlike the free-running clock", name,
               pattern, bad_width[4 * clock + MODE_CAPTURE]);
      errors++;
    end
    if (bad_spacing[clock] != 0) begin
      $display("  %s pattern %0d: capture pulses not at full rate", name, pattern);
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
    #((SCAN_PERIOD / 2) * PS) scan_clk = 1'b0;
    #((SCAN_PERIOD / 2) * PS);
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

    offset = change_offset(pattern % 4);
    #(offset * PS);
    mode = MODE_CAPTURE;
    scan_en = 1'b0;
    scan_en_fall = now();
    #((SCAN_PERIOD - offset) * PS);

    scan_period(1'b1);
    repeat ($urandom_range(2, 0)) scan_period(1'b0);

    offset = change_offset((pattern / 4) % 4);
    #(offset * PS);
    mode = MODE_SHIFT;
    scan_en = 1'b1;
    #((SCAN_PERIOD - offset) * PS);
    repeat (SHIFT_PULSES) scan_period(1'b1);
    #((SCAN_PERIOD / 2) * PS);

    judge("cw_root", pattern, 0, pulse_cw);
    judge("st_root", pattern, 1, pulse_st);

    if (pulse_count[8 + MODE_SHIFT] != 2 * SHIFT_PULSES || pulse_count[8 + MODE_CAPTURE] != 1) begin
      $display("  ts_root pattern %0d: %0d shift and %0d capture pulses, expected %0d and 1",
               pattern, pulse_count[8 + MODE_SHIFT], pulse_count[8 + MODE_CAPTURE], 2 * SHIFT_PULSES);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // Check that functional mode passes every fast-clock pulse alike
  task automatic check_functional();
    int window;
    window = 50 * SCAN_PERIOD;
    clear_logs();
    mode = MODE_FUNC;
    #(window * PS);
    for (int clock = 0; clock < 3; clock++) begin
      if (pulse_count[4 * clock + MODE_FUNC] < $floor(window / period_of(clock)) - 1 ||
          bad_width[4 * clock + MODE_FUNC] != 0) begin
        $display("  %s functional: %0d pulses, %0d of another width", root_name[clock],
                 pulse_count[4 * clock + MODE_FUNC], bad_width[4 * clock + MODE_FUNC]);
        failed++;
      end else begin
        passed++;
      end
    end
  endtask

  // Compare the measured insertion delays with the SDF
  task automatic check_insertion();
    for (int clock = 0; clock < 3; clock++) begin
      for (int path = 0; path < 4; path++) begin
        if (insertion[clock][path] < expected[clock][path] - TOLERANCE ||
            insertion[clock][path] > expected[clock][path] + TOLERANCE) begin
          $display("  %s %s: insertion %.2f ps, the SDF gives %.2f ps", root_name[clock],
                   path_name[path], insertion[clock][path], expected[clock][path]);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  endtask

  task automatic report();
    string modes [3] = '{"functional", "shift", "capture"};
    for (int clock = 0; clock < 3; clock++) begin
      $display("%s insertion from its fast clock %.2f ps rise, %.2f ps fall; from scan_clk %.2f ps rise, %.2f ps fall",
               root_name[clock], insertion[clock][0], insertion[clock][1],
               insertion[clock][2], insertion[clock][3]);
      for (int m = 0; m < 3; m++) begin
        $display("%s %s: narrowest high %.1f ps, widest high %.1f ps, narrowest low %.1f ps",
                 root_name[clock], modes[m], narrowest_high[4 * clock + m],
                 widest_high[4 * clock + m], narrowest_low[4 * clock + m]);
      end
      if (clock < 2) begin
        $display("%s capture: first pulse at least %.1f ps, second pulse ends at most %.1f ps after scan_en falls",
                 root_name[clock], capture_start[clock], capture_end[clock]);
      end
      if (early_capture[clock] != 0) begin
        $display("  %s: %0d first pulses less than three fast periods after scan_en falls", root_name[clock],
                 early_capture[clock]);
        failed++;
      end
      if (late_capture[clock] != 0) begin
        $display("  %s: %0d second pulses end more than one scan_clk period after scan_en falls",
                 root_name[clock], late_capture[clock]);
        failed++;
      end
      if (unknown[clock] != 0) begin
        $display("  %s: %0d unknown values after the first cycles", root_name[clock], unknown[clock]);
        failed++;
      end
    end
  endtask

  initial begin
    logic pulse_cw;
    logic pulse_st;
    real  delay;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FAIL: +sdf must be given");
      $finish(1);
    end
    for (int clock = 0; clock < 3; clock++) begin
      for (int path = 0; path < 4; path++) begin
        if (!$value$plusargs({root_name[clock], "_", path_name[path], "=%f"}, delay)) begin
          $display("FAIL: +%s_%s is not given", root_name[clock], path_name[path]);
          $finish(1);
        end
        expected[clock][path] = delay;
      end
    end
    $display("seed %0d, delays from %s", seed, sdf_file);
    $sdf_annotate(sdf_file, u_dut);
    void'($urandom(seed));
    clear_logs();

    $display("functional mode");
    #((20 * CW_PERIOD) * PS);
    check_functional();

    $display("scan mode, %0d patterns", patterns);
    mode = MODE_IDLE;
    scan_en = 1'b1;
    #(SCAN_PERIOD * PS);
    scan_mode = 1'b1;
    #(SCAN_PERIOD * PS);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (pattern < 4) begin
        pulse_cw = pattern[0];
        pulse_st = pattern[1];
      end else begin
        pulse_cw = 1'($urandom_range(1, 0));
        pulse_st = 1'($urandom_range(1, 0));
      end
      run_pattern(pattern, pulse_cw, pulse_st);
      if (pattern % 25 == 24) begin
        $display("pattern %0d done, %0d passed, %0d failed", pattern + 1, passed, failed);
      end
    end

    mode = MODE_IDLE;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #((5 * SCAN_PERIOD) * PS);
    $display("functional mode again");
    check_functional();
    check_insertion();
    report();

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
