// Clock controller burst count and clock phases across both switch-overs
`timescale 1ps / 1ps

module clock_controller_tb;

  localparam int SCAN_PERIOD_PS = 10000;
  localparam int SHIFT_PULSES = 4;
  localparam int CAPTURES = 10;

  int unsigned period_ps;
  int unsigned burst_length;
  integer seed;

  logic functional_clock;
  logic scan_clock;
  logic test_mode;
  logic scan_enable;
  logic clock_out;

  clock_controller dut (
    .functional_clock (functional_clock),
    .scan_clock       (scan_clock),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .clock_out        (clock_out)
  );

  // Edge sources
  // Every output edge is traced to the input clock that moved at the same instant, and a phase
  // is held to 45% of the shorter period of the clocks that bound it.
  realtime functional_edge_time;
  realtime scan_edge_time;
  realtime last_edge_time;
  int unsigned last_edge_period;
  logic last_level;
  logic started;

  int unsigned failures;
  realtime minimum_phase [0:2][0:1];
  int unsigned phase_count [0:2][0:1];
  int unsigned rising_in_window;
  realtime burst_rise [0:3];
  logic in_window;

  always @(functional_clock) functional_edge_time = $realtime;
  always @(scan_clock) scan_edge_time = $realtime;

  function automatic int unsigned edge_period();
    if (functional_edge_time == $realtime) begin
      return period_ps;
    end
    if (scan_edge_time == $realtime) begin
      return SCAN_PERIOD_PS;
    end
    return 0;
  endfunction

  // Phase measurement
  always @(clock_out) begin
    int unsigned this_period;
    int unsigned limit_period;
    realtime duration;
    int unsigned source;

    if (clock_out !== 1'b0 && clock_out !== 1'b1) begin
      if (started) begin
        $display("ERROR: clock_out is %b at %0t ps", clock_out, $time);
        failures++;
      end
    end else begin
      this_period = edge_period();
      if (this_period == 0) begin
        $display("ERROR: clock_out edge at %0t ps follows no input clock edge", $time);
        failures++;
        this_period = period_ps;
      end

      if (started && last_edge_period != 0) begin
        duration = $realtime - last_edge_time;
        limit_period = (this_period < last_edge_period) ? this_period : last_edge_period;
        if (this_period != last_edge_period) begin
          source = 2;
        end else begin
          source = (limit_period == SCAN_PERIOD_PS) ? 1 : 0;
        end
        if (duration < 0.45 * limit_period) begin
          $display("ERROR: %s phase of %0.0f ps at %0t ps is under 45%% of %0d ps",
                   last_level ? "high" : "low", duration, $time, limit_period);
          failures++;
        end
        if (phase_count[source][last_level] == 0 || duration < minimum_phase[source][last_level]) begin
          minimum_phase[source][last_level] = duration;
        end
        phase_count[source][last_level]++;
      end

      if (clock_out && in_window) begin
        if (rising_in_window < 4) begin
          burst_rise[rising_in_window] = $realtime;
        end
        rising_in_window++;
      end

      last_edge_time = $realtime;
      last_edge_period = this_period;
      last_level = clock_out;
    end
  end

  // Functional clock
  initial begin
    functional_clock = 1'b0;
    wait (period_ps != 0);
    forever begin
      #(period_ps / 2) functional_clock = ~functional_clock;
    end
  end

  function automatic string phase_text(input int source, input int level);
    if (phase_count[source][level] == 0) begin
      return "none";
    end
    return $sformatf("%0.0f ps", minimum_phase[source][level]);
  endfunction

  task automatic report_phases(input string name, input int source, input int unsigned period);
    $display("%s phases: %0d high, shortest %s; %0d low, shortest %s; limit %0.0f ps", name,
             phase_count[source][1], phase_text(source, 1), phase_count[source][0],
             phase_text(source, 0), 0.45 * period);
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_PERIOD_PS / 2) scan_clock = 1'b1;
      #(SCAN_PERIOD_PS / 2) scan_clock = 1'b0;
    end
  endtask

  // Capture with scan_enable falling offset_ps after a functional rising edge
  task automatic capture(input int unsigned offset_ps, input int index);
    realtime spacing;

    #(SCAN_PERIOD_PS);
    @(posedge functional_clock);
    #(offset_ps);
    rising_in_window = 0;
    in_window = 1'b1;
    scan_enable = 1'b0;

    #(20 * period_ps);
    #($unsigned($random(seed)) % period_ps);
    scan_enable = 1'b1;
    in_window = 1'b0;

    spacing = (rising_in_window == 2) ? burst_rise[1] - burst_rise[0] : 0;
    $display("capture %0d: offset %0d ps, pulses %0d, spacing %0.0f ps", index, offset_ps,
             rising_in_window, spacing);
    if (rising_in_window != burst_length) begin
      $display("ERROR: capture %0d gave %0d pulses, %0d programmed", index, rising_in_window,
               burst_length);
      failures++;
    end
    if (rising_in_window == 2 && spacing != period_ps) begin
      $display("ERROR: capture %0d pulses are %0.0f ps apart, not %0d ps", index, spacing,
               period_ps);
      failures++;
    end
    #(SCAN_PERIOD_PS);
  endtask

  initial begin
    int unsigned offsets [0:CAPTURES-1];

    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 1250;
    if (!$value$plusargs("burst=%d", burst_length)) burst_length = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("clock controller: functional period %0d ps, burst %0d, seed %0d", period_ps,
             burst_length, seed);

    failures = 0;
    started = 1'b0;
    in_window = 1'b0;
    last_edge_period = 0;
    scan_clock = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;

    // Burst length as the scan chain would load it
    if (burst_length == 2) begin
      force dut.u_burst_two_reg.QN = 1'b0;
    end else begin
      force dut.u_burst_two_reg.QN = 1'b1;
    end
    #1;
    release dut.u_burst_two_reg.QN;

    // Functional mode
    #(3 * period_ps);
    started = 1'b1;
    #(20 * period_ps);

    // Into shift with scan_clock low
    #($unsigned($random(seed)) % period_ps);
    scan_enable = 1'b1;
    #($unsigned($random(seed)) % period_ps);
    test_mode = 1'b1;
    scan_pulses(SHIFT_PULSES);

    // Captures at fixed and random offsets from the functional edge
    offsets[0] = 0;
    offsets[1] = 1;
    offsets[2] = period_ps / 2 - 1;
    offsets[3] = period_ps / 2;
    offsets[4] = period_ps / 2 + 1;
    offsets[5] = period_ps - 1;
    for (int index = 6; index < CAPTURES; index++) begin
      offsets[index] = $unsigned($random(seed)) % period_ps;
    end

    for (int index = 0; index < CAPTURES; index++) begin
      capture(offsets[index], index);
      scan_pulses(SHIFT_PULSES);
    end

    report_phases("functional", 0, period_ps);
    report_phases("scan", 1, SCAN_PERIOD_PS);
    report_phases("switch-over", 2, period_ps);
    if (phase_count[1][1] == 0 || phase_count[0][1] == 0 || phase_count[2][0] == 0) begin
      $display("ERROR: a mode produced no clock phases");
      failures++;
    end

    if (failures == 0) begin
      $display("CONTROLLER PASS");
    end else begin
      $display("CONTROLLER FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
