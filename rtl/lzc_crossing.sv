// Clock domain crossing
module lzc_crossing (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        core_alive,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Fabric side
  input  logic        ctrl_run,
  input  logic [15:0] budget_value,
  input  logic        budget_send,
  output logic        budget_pending,
  output logic        core_in_reset,
  output logic        core_busy,
  output logic        tile_event,
  output logic        framing_event,

  // Core side
  output logic        run,
  output logic [15:0] budget,
  input  logic        busy,
  input  logic        tile_sent,
  input  logic        framing_error
);

  // Reset state of each side
  logic       fabric_starting;
  logic       fabric_alive;
  logic       fabric_up;
  logic       fabric_clear;
  logic       toggle_hold_n;
  logic       toggle_rst_n;
  logic       core_up;
  logic       core_up_q;
  logic       core_seen_up;
  logic       reset_seen;
  logic       core_announce;
  logic       run_sync;
  logic       run_armed;
  logic [3:0] arm_delay;
  logic       events_armed;

  // Budget handshake
  logic       run_hold;
  logic [15:0] budget_hold;
  logic       budget_request;
  logic       request_sync;
  logic       request_seen;
  logic       budget_take;
  logic       budget_ack;
  logic       ack_sync;
  logic       budget_clk;
  logic       hold_clk;

  // Events
  logic       tile_toggle;
  logic       framing_toggle;
  logic       framing_pending;
  logic       framing_fire;
  logic [3:0] framing_holdoff;
  logic [1:0] event_sync;
  logic [1:0] event_seen;
  logic       event_clk;

  // Hold the fabric's reset state low for two hclk cycles, so that the core
  // samples even the shortest hresetn pulse
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_starting <= 1'b0;
      fabric_alive <= 1'b0;
    end else begin
      fabric_starting <= 1'b1;
      fabric_alive <= fabric_starting;
    end
  end

  // Bring each side's reset state into the other domain as data. Neither
  // synchronizer is reset by the domain that it feeds, so a reset of that
  // domain alone leaves the other side's view unchanged.
  lzc_sync u_fabric_state_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (fabric_alive),
    .q    (fabric_up)
  );

  lzc_sync u_core_state_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (core_announce),
    .q    (core_up)
  );

  // Hold the core's reset state low until the fabric has seen it, so that
  // even a short core reset clears RUN and raises IRQ_STATUS.CORE_RESET
  lzc_sync u_echo_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_up_q),
    .q    (core_seen_up)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
      core_announce <= 1'b0;
    end else begin
      reset_seen <= reset_seen || !core_seen_up;
      core_announce <= core_alive && reset_seen;
    end
  end

  assign fabric_clear = !fabric_up && !scan_mode;
  assign core_in_reset = !core_up;

  // Clear the event toggles only while both sides are in reset. A reset of
  // one side alone then never changes a toggle, so it creates no event and
  // loses none that was already sent.
  always_ff @(posedge clk) begin
    toggle_hold_n <= sync_rst_n || fabric_up;
  end

  assign toggle_rst_n = scan_mode ? rst_n : toggle_hold_n;

  // Hold RUN and the budget request on the fabric side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      run_hold <= 1'b0;
    end else begin
      run_hold <= ctrl_run;
    end
  end

  // Keep the sent budget in a register that no reset touches, so that a
  // fabric reset never changes it while the core takes it
  lzc_clock_gate u_hold_gate (
    .clk        (hclk),
    .enable     (budget_send),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  // Toggle the request once for each budget sent
  always_ff @(posedge hold_clk or negedge hresetn) begin
    if (!hresetn) begin
      budget_request <= 1'b0;
    end else begin
      budget_request <= !budget_request;
    end
  end

  always_ff @(posedge hold_clk) begin
    budget_hold <= budget_value;
  end

  assign budget_pending = budget_request ^ ack_sync;

  // Synchronize RUN into the core. After a core reset, RUN counts only once
  // it has been seen low, so the core takes no tile until software sets it
  // again. The core reset leaves the synchronizer alone, because its reset
  // value would look like RUN seen low.
  lzc_sync u_run_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (run_hold),
    .q    (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_armed <= 1'b0;
    end else begin
      run_armed <= run_armed || !run_sync;
    end
  end

  assign run = run_sync && run_armed;

  // Synchronize the budget request and pulse on each toggle. A fabric reset
  // clears the core's side on an edge, ahead of any take.
  lzc_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (budget_request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      budget_take <= 1'b0;
    end else if (fabric_clear) begin
      request_seen <= 1'b0;
      budget_take <= 1'b0;
    end else begin
      request_seen <= request_sync;
      budget_take <= request_sync ^ request_seen;
    end
  end

  // Take the held budget and acknowledge it
  lzc_clock_gate u_budget_gate (
    .clk        (clk),
    .enable     (budget_take | fabric_clear),
    .test_enable(scan_en),
    .gated_clk  (budget_clk)
  );

  always_ff @(posedge budget_clk or negedge rst_n) begin
    if (!rst_n) begin
      budget <= 16'd0;
      budget_ack <= 1'b0;
    end else if (fabric_clear) begin
      budget <= 16'd0;
      budget_ack <= 1'b0;
    end else begin
      budget <= budget_hold;
      budget_ack <= !budget_ack;
    end
  end

  // Return the acknowledge to the fabric
  lzc_sync u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (budget_ack),
    .q    (ack_sync)
  );

  // Toggle for a framing error at once, and once more for the errors of the
  // next ten cycles at their end, so that every toggle level lasts longer than
  // three fabric cycles. Ten cycles are 71.4 ns at 140 MHz, where the eight of
  // the 115 MHz clock would give only 57.1 ns (design review, finding 18).
  assign framing_fire = framing_pending && (framing_holdoff == 4'd0);

  // Clock the event registers while an event is due or the hold-off counts.
  // The gate sits on the free clock, because the hold-off can outlast the core clock.
  lzc_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (tile_sent | framing_error | framing_pending | (framing_holdoff != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_pending <= 1'b0;
      framing_holdoff <= 4'd0;
    end else begin
      framing_pending <= (framing_pending && !framing_fire) || framing_error;
      if (framing_fire) begin
        framing_holdoff <= 4'd9;
      end else if (framing_holdoff != 4'd0) begin
        framing_holdoff <= framing_holdoff - 4'd1;
      end
    end
  end

  always_ff @(posedge event_clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      tile_toggle <= 1'b0;
      framing_toggle <= 1'b0;
    end else begin
      tile_toggle <= tile_toggle ^ tile_sent;
      framing_toggle <= framing_toggle ^ framing_fire;
    end
  end

  // Synchronize the events and busy into the fabric
  lzc_sync #(
    .WIDTH(2)
  ) u_event_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    ({framing_toggle, tile_toggle}),
    .q    (event_sync)
  );

  lzc_sync u_busy_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (busy),
    .q    (core_busy)
  );

  // Raise no event in the first seven hclk cycles after the fabric reset.
  // A toggle that the core clears while both sides are in reset reaches the
  // seen copy by the sixth edge, because clk is the faster clock, and until
  // then the seen copy follows the toggles without raising an event.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_up_q <= 1'b0;
      arm_delay <= 4'b0000;
      events_armed <= 1'b0;
      event_seen <= 2'b00;
      tile_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      core_up_q <= core_up;
      arm_delay <= {arm_delay[2:0], core_up && core_up_q && fabric_alive};
      events_armed <= events_armed || arm_delay[3];
      event_seen <= event_sync;
      tile_event <= events_armed && (event_sync[0] ^ event_seen[0]);
      framing_event <= events_armed && (event_sync[1] ^ event_seen[1]);
    end
  end

endmodule
