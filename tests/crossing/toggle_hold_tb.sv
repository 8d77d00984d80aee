// Event toggle hold of the crossing
`timescale 1ns/1ps

module toggle_hold_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam int FRAMING_SPACING = 24;
  localparam int OVERLAP_HCLK_CYCLES = 20;
  localparam int SETTLE_HCLK_CYCLES = 16;
  localparam int WAIT_TIMEOUT = 400;
  localparam int RUN_TIMEOUT = 200000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        tile_sent = 1'b0;
  logic        framing_error = 1'b0;
  logic        port_clear;
  logic        core_rst_n;
  logic        core_sync_rst_n;
  logic        core_alive;
  logic        budget_pending;
  logic        core_in_reset;
  logic        core_busy;
  logic        tile_event;
  logic        framing_event;
  logic        run;
  logic [15:0] budget;

  // Core reset sequencer and crossing, joined as in the block
  lzc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .port_clear  (port_clear),
    .reset_out_n (core_rst_n),
    .sync_reset_n(core_sync_rst_n),
    .alive       (core_alive)
  );

  lzc_crossing dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (core_rst_n),
    .sync_rst_n    (core_sync_rst_n),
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
    .tile_sent     (tile_sent),
    .framing_error (framing_error)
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

  // Reporting
  string case_name = "power-on";
  int    cases = 0;
  int    tiles = 0;
  int    framing_errors = 0;
  int    tile_events = 0;
  int    framing_events = 0;
  int    toggle_errors = 0;
  int    event_errors = 0;
  int    other_errors = 0;
  bit    closing = 1'b0;
  bit    timed_out = 1'b0;

  function automatic void note(string text);
    if (!closing) $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void toggle_error(string text);
    if (closing) return;
    toggle_errors++;
    $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, text);
  endfunction

  function automatic void event_error(string text);
    if (closing) return;
    event_errors++;
    $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, text);
  endfunction

  function automatic void other_error(string text);
    if (closing) return;
    other_errors++;
    $display("[%0.1f ns] ERROR %s: %s", $realtime, case_name, text);
  endfunction

  task automatic finish_bench();
    closing = 1'b1;
    $display("toggle hold: %0d cases, %0d tiles, %0d framing errors, %0d tile events, %0d framing events, %0d toggle errors, %0d event errors, %0d other errors",
             cases, tiles, framing_errors, tile_events, framing_events, toggle_errors, event_errors, other_errors);
    if (toggle_errors == 0 && event_errors == 0 && other_errors == 0 && !timed_out && cases > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A run that cannot reach its checks has no verdict
  task automatic time_out(string what);
    timed_out = 1'b1;
    $display("[%0.1f ns] toggle hold: TIMEOUT %s", $realtime, what);
    finish_bench();
  endtask

  initial begin
    repeat (RUN_TIMEOUT) @(posedge clk);
    time_out("run did not end");
  end

  // Expected toggles: a tile flips tile_toggle on the edge that samples it, and a lone framing error
  // flips framing_toggle one edge later, when the hold-off fires it
  logic tile_expected = 1'b0;
  logic framing_expected = 1'b0;
  logic framing_due = 1'b0;
  bit   watching = 1'b0;
  bit   tile_reported = 1'b0;
  bit   framing_reported = 1'b0;

  always @(posedge clk) begin
    if (tile_sent === 1'b1) tile_expected <= !tile_expected;
    if (framing_due) framing_expected <= !framing_expected;
    framing_due <= (framing_error === 1'b1);
  end

  // Compare between edges, once per case and toggle
  always @(negedge clk) begin
    if (watching && !tile_reported && dut.tile_toggle !== tile_expected) begin
      tile_reported = 1'b1;
      toggle_error($sformatf("tile_toggle %b, expected %b", dut.tile_toggle, tile_expected));
    end
    if (watching && !framing_reported && dut.framing_toggle !== framing_expected) begin
      framing_reported = 1'b1;
      toggle_error($sformatf("framing_toggle %b, expected %b", dut.framing_toggle, framing_expected));
    end
  end

  // Fabric events
  always @(posedge hclk) begin
    if (tile_event === 1'b1) tile_events++;
    if (framing_event === 1'b1) framing_events++;
    if (watching && hresetn === 1'b1 && ($isunknown(tile_event) || $isunknown(framing_event)))
      other_error($sformatf("tile_event %b, framing_event %b", tile_event, framing_event));
  end

  // Start each case from the toggles as they stand, so that an error is reported in its own case alone
  task automatic start_case(string name);
    @(negedge clk);
    if ($isunknown({dut.tile_toggle, dut.framing_toggle}))
      other_error($sformatf("tile_toggle %b, framing_toggle %b", dut.tile_toggle, dut.framing_toggle));
    tile_expected = dut.tile_toggle;
    framing_expected = dut.framing_toggle;
    case_name = name;
    tile_reported = 1'b0;
    framing_reported = 1'b0;
    cases++;
  endtask

  // Wait until the fabric has armed its events and sees the core out of reset
  task automatic wait_armed(string what);
    int waited = 0;
    while (dut.events_armed !== 1'b1 || core_in_reset !== 1'b0 || core_rst_n !== 1'b1) begin
      @(posedge hclk);
      if (++waited > WAIT_TIMEOUT) time_out($sformatf("%s: events never armed", what));
    end
  endtask

  // Check the events raised since a count was taken
  task automatic check_events(string what, int tile_before, int framing_before, int tile_wanted, int framing_wanted);
    if (tile_events - tile_before != tile_wanted)
      event_error($sformatf("%0d tile events %s, expected %0d", tile_events - tile_before, what, tile_wanted));
    if (framing_events - framing_before != framing_wanted)
      event_error($sformatf("%0d framing events %s, expected %0d", framing_events - framing_before, what,
                            framing_wanted));
  endtask

  // Pulse tile_sent or framing_error for one clk cycle
  task automatic send_tile();
    @(posedge clk);
    tile_sent <= #DRIVE 1'b1;
    @(posedge clk);
    tile_sent <= #DRIVE 1'b0;
    tiles++;
  endtask

  task automatic send_framing_error();
    @(posedge clk);
    framing_error <= #DRIVE 1'b1;
    @(posedge clk);
    framing_error <= #DRIVE 1'b0;
    framing_errors++;
  endtask

  // Send one tile and one framing error from a running core, each of which must reach the fabric once
  task automatic send_events(bit tile, bit framing);
    int tile_before = tile_events;
    int framing_before = framing_events;
    if (tile) send_tile();
    if (framing) begin
      repeat (FRAMING_SPACING) @(posedge clk);
      send_framing_error();
      repeat (FRAMING_SPACING) @(posedge clk);
    end
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    check_events("after a running core sent them", tile_before, framing_before, tile, framing);
  endtask

  // Bring both toggles to 1, so that a clear shows
  task automatic raise_toggles();
    send_events(tile_expected == 1'b0, framing_expected == 1'b0);
  endtask

  // Both resets from power-up, falling at 1 ns so that every asynchronous reset sees an edge. The
  // toggles start unknown and must be 0 once both sides are in reset.
  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (OVERLAP_HCLK_CYCLES) @(posedge hclk);
    if (dut.tile_toggle !== 1'b0 || dut.framing_toggle !== 1'b0)
      toggle_error($sformatf("tile_toggle %b and framing_toggle %b in both resets, expected 0", dut.tile_toggle,
                             dut.framing_toggle));
    #(clk_period * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    wait_armed("power-on");
    repeat (4) @(posedge hclk);
    if (tile_event !== 1'b0 || framing_event !== 1'b0)
      other_error($sformatf("tile_event %b or framing_event %b after the resets", tile_event, framing_event));
    watching = 1'b1;
    note("out of reset, events armed");
  endtask

  // Fabric reset alone while the core runs, asserted OFFSET ns after an hclk edge and released on an
  // hclk edge after at least CYCLES hclk cycles. A tile sent in it must still flip tile_toggle, and
  // its event is lost with the fabric's state.
  task automatic fabric_reset_alone(int cycles, real offset, bit send_during);
    int tile_before, framing_before;

    start_case($sformatf("fabric reset alone, %0d hclk cycle%s at %0.1f ns%s", cycles, cycles == 1 ? "" : "s", offset,
                         send_during ? ", tile sent in it" : ""));
    raise_toggles();
    tile_before = tile_events;
    framing_before = framing_events;
    @(posedge hclk);
    #(offset) hresetn = 1'b0;
    if (send_during) begin
      repeat (6) @(posedge clk);
      send_tile();
    end
    repeat (cycles + 1) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    wait_armed(case_name);
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    check_events("from the reset", tile_before, framing_before, 0, 0);
    note($sformatf("%s: tile_toggle %b, framing_toggle %b, %0d tile and %0d framing events", case_name,
                   dut.tile_toggle, dut.framing_toggle, tile_events - tile_before, framing_events - framing_before));
    send_events(1'b1, 1'b1);
  endtask

  // Core reset alone with the fabric up, CYCLES clk cycles long. A tile sent on the edge that first
  // samples the reset must reach the fabric once.
  task automatic core_reset_alone(int cycles, bit send_before);
    int tile_before, framing_before;
    int waited;

    start_case($sformatf("core reset alone, %0d clk cycles%s", cycles, send_before ? ", tile sent as it falls" : ""));
    raise_toggles();
    tile_before = tile_events;
    framing_before = framing_events;
    @(posedge clk);
    if (send_before) begin
      tile_sent <= #DRIVE 1'b1;
      tiles++;
    end
    rst_n <= #DRIVE 1'b0;
    @(posedge clk);
    tile_sent <= #DRIVE 1'b0;
    repeat (cycles - 1) @(posedge clk);
    rst_n <= #DRIVE 1'b1;

    waited = 0;
    while (core_in_reset !== 1'b1) begin
      @(posedge hclk);
      if (++waited > WAIT_TIMEOUT) time_out($sformatf("%s: the fabric never saw the reset", case_name));
    end
    wait_armed(case_name);
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    check_events("from the reset", tile_before, framing_before, send_before, 0);
    note($sformatf("%s: tile_toggle %b, framing_toggle %b, %0d tile and %0d framing events", case_name,
                   dut.tile_toggle, dut.framing_toggle, tile_events - tile_before, framing_events - framing_before));
    send_events(1'b1, 1'b1);
  endtask

  // Both resets, overlapping for OVERLAP_HCLK_CYCLES: the fabric first and released first, the core
  // first and released first, or both at once. The toggles must be 0 at the end of the overlap, and
  // the clear must raise no event once the fabric is back.
  task automatic both_resets(int order);
    int tile_before, framing_before;
    string orders[3] = '{"fabric first", "core first", "together"};

    start_case($sformatf("both resets, %s", orders[order]));
    raise_toggles();
    tile_before = tile_events;
    framing_before = framing_events;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.4);
    if (order == 0) hresetn = 1'b0;
    if (order == 1) rst_n = 1'b0;
    if (order != 2) repeat (4) @(posedge hclk);

    // Stop comparing once the second reset falls, since the clear may come on any edge from then on
    watching = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (OVERLAP_HCLK_CYCLES) @(posedge hclk);
    if (dut.tile_toggle !== 1'b0 || dut.framing_toggle !== 1'b0)
      toggle_error($sformatf("tile_toggle %b and framing_toggle %b at the end of the overlap, expected 0",
                             dut.tile_toggle, dut.framing_toggle));
    tile_expected = 1'b0;
    framing_expected = 1'b0;
    watching = 1'b1;

    if (order == 0) begin
      hresetn <= #DRIVE 1'b1;
      repeat (6) @(posedge hclk);
      rst_n <= #DRIVE 1'b1;
    end else begin
      rst_n <= #DRIVE 1'b1;
      repeat (order == 1 ? 6 : 1) @(posedge hclk);
      hresetn <= #DRIVE 1'b1;
    end
    wait_armed(case_name);
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    check_events("from the resets", tile_before, framing_before, 0, 0);
    note($sformatf("%s: tile_toggle %b, framing_toggle %b, %0d tile and %0d framing events", case_name,
                   dut.tile_toggle, dut.framing_toggle, tile_events - tile_before, framing_events - framing_before));
    send_events(1'b1, 1'b1);
  endtask

  initial begin
    power_on();
    start_case("first events");
    send_events(1'b1, 1'b1);

    // Fabric reset alone
    fabric_reset_alone(1, 2.5, 1'b0);
    fabric_reset_alone(1, 16.3, 1'b0);
    fabric_reset_alone(3, 9.0, 1'b1);
    fabric_reset_alone(12, 5.7, 1'b0);

    // Core reset alone
    core_reset_alone(2, 1'b0);
    core_reset_alone(13, 1'b1);
    core_reset_alone(40, 1'b0);

    // Both resets
    for (int order = 0; order < 3; order++) both_resets(order);

    finish_bench();
  end

endmodule
