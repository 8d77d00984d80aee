// Framing hold-off of the crossing
`timescale 1ns/1ps

module framing_holdoff_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam int HOLDOFF_CYCLES = 10;
  localparam int LEVEL_HCLK_CYCLES = 3;
  localparam int PHASES = 8;
  localparam int TRAIN_ERRORS = 5;
  localparam int QUIET_CYCLES = 80;
  localparam int ARM_TIMEOUT = 400;
  localparam int ALIGN_TIMEOUT = 64;
  localparam int RUN_TIMEOUT = 400000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        core_alive = 1'b0;
  logic        framing_error = 1'b0;
  logic        budget_pending;
  logic        core_in_reset;
  logic        core_busy;
  logic        tile_event;
  logic        framing_event;
  logic        run;
  logic [15:0] budget;

  // The crossing samples the core reset without its scan bypass, which equals
  // rst_n here; release 1.3's crossing has no such port, so it is joined by name
  logic        sync_rst_n;

  assign sync_rst_n = rst_n;

  lzc_crossing dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .core_alive    (core_alive),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .ctrl_run      (1'b0),
    .budget_value  (16'd0),
    .budget_send   (1'b0),
    .budget_pending(budget_pending),
    .core_in_reset (core_in_reset),
    .core_busy     (core_busy),
    .tile_event    (tile_event),
    .framing_event (framing_event),
    .run           (run),
    .budget        (budget),
    .busy          (1'b0),
    .tile_sent     (1'b0),
    .framing_error (framing_error),
    .*
  );

  // Clocks
  real clk_period = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  realtime hclk_rise = 0.0;

  always @(posedge hclk) hclk_rise = $realtime;

  // Reporting
  int  level_errors = 0;
  int  other_errors = 0;
  bit  closing = 1'b0;
  bit  timed_out = 1'b0;
  int  trains = 0;
  int  errors_sent = 0;
  int  toggles = 0;
  int  events = 0;
  real shortest_level = 1.0e9;
  int  fewest_hclk_edges = 1 << 30;

  function automatic void note(string text);
    if (!closing) $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void level_error(string text);
    if (closing) return;
    level_errors++;
    $display("[%0.1f ns] ERROR level: %s", $realtime, text);
  endfunction

  function automatic void other_error(string text);
    if (closing) return;
    other_errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  // Measure one toggle level, from the toggle that started it to now
  bit      measuring = 1'b0;
  realtime level_start = 0.0;
  int      level_hclk_edges = 0;

  // The crossing's path bound of one clk period may delay a toggle's arrival at the fabric, so the
  // level is judged less one period, as the fabric may see it.
  function automatic void close_level(string ending);
    real length;
    length = $realtime - level_start;
    if (length < shortest_level) shortest_level = length;
    if (level_hclk_edges < fewest_hclk_edges) fewest_hclk_edges = level_hclk_edges;
    if (length - clk_period < LEVEL_HCLK_CYCLES * HCLK_PERIOD)
      level_error($sformatf("framing_toggle level of %0.3f ns (%0.2f fabric cycles, %0d hclk edges) ended by %s, %0.3f ns after the bound, at least %0.1f ns",
                            length, length / HCLK_PERIOD, level_hclk_edges, ending, length - clk_period,
                            LEVEL_HCLK_CYCLES * HCLK_PERIOD));
  endfunction

  task automatic finish_bench();
    string shortest;
    if (measuring) close_level("the end of the run");
    closing = 1'b1;
    if (toggles == 0) shortest = "no level";
    else shortest = $sformatf("shortest level %0.3f ns (%0.2f fabric cycles, %0.3f ns after the bound, %0d hclk edges)",
                              shortest_level, shortest_level / HCLK_PERIOD, shortest_level - clk_period,
                              fewest_hclk_edges);
    $display("framing hold-off: %0d trains, %0d errors, %0d toggles, %0d events, %s, %0d level errors, %0d other errors",
             trains, errors_sent, toggles, events, shortest, level_errors, other_errors);
    if (level_errors == 0 && other_errors == 0 && !timed_out && trains > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A run that cannot reach its checks has no verdict
  task automatic time_out(string what);
    timed_out = 1'b1;
    $display("[%0.1f ns] framing hold-off: TIMEOUT %s", $realtime, what);
    finish_bench();
  endtask

  initial begin
    repeat (RUN_TIMEOUT) @(posedge clk);
    time_out("run did not end");
  end

  // Toggles and fabric events, counted once the events are armed
  bit      watching = 1'b0;
  realtime last_toggle = 0.0;

  always @(dut.framing_toggle) begin
    if (watching) begin
      if ($isunknown(dut.framing_toggle)) other_error("framing_toggle unknown");
      if (measuring) close_level("a toggle");
      toggles++;
      last_toggle = $realtime;
      measuring = 1'b1;
      level_start = $realtime;
      level_hclk_edges = 0;
    end
  end

  always @(posedge hclk) begin
    if (measuring) level_hclk_edges++;
    if (watching && framing_event === 1'b1) events++;
    if (watching && tile_event !== 1'b0) other_error($sformatf("tile_event %b with no tile sent", tile_event));
  end

  // Both resets from power-up, falling at 1 ns so that every asynchronous reset sees an edge
  task automatic power_on();
    int waited;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(clk_period * 0.3) rst_n = 1'b1;
    repeat (5) @(posedge clk);
    core_alive <= #DRIVE 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    waited = 0;
    while (dut.events_armed !== 1'b1 || core_in_reset !== 1'b0) begin
      @(posedge hclk);
      if (++waited > ARM_TIMEOUT) time_out("events never armed after the resets");
    end
    repeat (4) @(posedge hclk);
    if (framing_event !== 1'b0 || tile_event !== 1'b0)
      other_error($sformatf("framing_event %b or tile_event %b after the resets", framing_event, tile_event));
    watching = 1'b1;
    note("out of reset, events armed");
  endtask

  // Wait for the clk edge after which the next error is driven, so that the edge that samples it
  // falls in phase bin PHASE of the hclk period
  task automatic align(int phase, output real offset);
    real low, high;
    int waited;
    low = HCLK_PERIOD * phase / PHASES;
    high = HCLK_PERIOD * (phase + 1) / PHASES;
    waited = 0;
    forever begin
      @(posedge clk);
      offset = $realtime + clk_period - hclk_rise;
      while (offset >= HCLK_PERIOD) offset -= HCLK_PERIOD;
      if (offset >= low && offset < high) break;
      if (++waited > ALIGN_TIMEOUT) begin
        other_error($sformatf("no clk edge in phase bin %0d", phase));
        break;
      end
    end
  endtask

  // One train of COUNT framing errors SPACING clk cycles apart, each one a single-cycle pulse
  // as the loader gives it, then a quiet spell in which every toggle must reach the fabric
  task automatic train(int phase, int spacing, int count);
    int toggles_before, events_before, train_toggles, train_events;
    real offset;
    realtime last_error;

    align(phase, offset);
    toggles_before = toggles;
    events_before = events;
    for (int i = 0; i < count; i++) begin
      framing_error <= #DRIVE 1'b1;
      @(posedge clk);
      if (i == count - 1) last_error = $realtime;
      framing_error <= #DRIVE 1'b0;
      if (i < count - 1) repeat (spacing - 1) @(posedge clk);
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    trains++;
    errors_sent += count;
    train_toggles = toggles - toggles_before;
    train_events = events - events_before;

    if (train_toggles == 0) other_error($sformatf("%0d errors %0d cycles apart gave no toggle", count, spacing));
    else if (last_toggle < last_error)
      other_error($sformatf("last error at %0.1f ns not reported, last toggle at %0.1f ns", last_error, last_toggle));
    if (train_toggles > count)
      other_error($sformatf("%0d errors gave %0d toggles", count, train_toggles));
    if (train_events != train_toggles)
      other_error($sformatf("%0d toggles gave %0d fabric events", train_toggles, train_events));
    note($sformatf("phase %0.2f ns, spacing %0d: %0d errors, %0d toggles, %0d events", offset, spacing, count,
                   train_toggles, train_events));
  endtask

  initial begin
    power_on();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int spacing = 1; spacing <= HOLDOFF_CYCLES + 1; spacing++) begin
        train(phase, spacing, 2);
        train(phase, spacing, TRAIN_ERRORS);
      end
      note($sformatf("phase bin %0d done, shortest level so far %0.3f ns (%0.2f fabric cycles)", phase, shortest_level,
                     shortest_level / HCLK_PERIOD));
    end
    finish_bench();
  end

endmodule
