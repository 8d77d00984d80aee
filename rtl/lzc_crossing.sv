// Clock domain crossing
module lzc_crossing (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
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

  logic       fabric_alive;
  logic       fabric_reset_source_n;
  logic       fabric_reset_clk_n;
  logic       core_reset_hclk_n;
  logic       core_side_rst_n;
  logic       fabric_side_rst_n;

  logic       run_hold;
  logic       budget_request;
  logic       request_sync;
  logic       request_seen;
  logic       budget_take;
  logic       budget_ack;
  logic       ack_sync;
  logic       budget_clk;

  logic       tile_toggle;
  logic       framing_toggle;
  logic       framing_pending;
  logic       framing_fire;
  logic [2:0] framing_holdoff;
  logic [1:0] event_sync;
  logic [1:0] event_seen;

  // Register the fabric reset before it enters the core. The path into the
  // core then starts at a fabric flop, and the crossing bound applies to it
  // rather than to the port's 10 ns input budget.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_alive <= 1'b0;
    end else begin
      fabric_alive <= 1'b1;
    end
  end

  assign fabric_reset_source_n = scan_mode ? hresetn : fabric_alive;

  // Synchronize each reset into the other domain
  lzc_reset_sync u_fabric_reset_sync (
    .clk        (clk),
    .reset_in_n (fabric_reset_source_n),
    .scan_mode  (scan_mode),
    .reset_out_n(fabric_reset_clk_n)
  );

  lzc_reset_sync u_core_state_sync (
    .clk        (hclk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_hclk_n)
  );

  // Clear the crossing on either reset, so that a reset of one side alone
  // leaves both ends of every toggle equal and creates no event.
  assign core_side_rst_n = rst_n & fabric_reset_clk_n;
  assign fabric_side_rst_n = hresetn & core_reset_hclk_n;

  // Report the core reset state. The fabric reset leaves it alone, so the
  // first access after a fabric reset sees the core as it is.
  assign core_in_reset = !core_reset_hclk_n;

  // Hold RUN, toggle the budget request and detect the events
  always_ff @(posedge hclk or negedge fabric_side_rst_n) begin
    if (!fabric_side_rst_n) begin
      run_hold <= 1'b0;
      budget_request <= 1'b0;
      event_seen <= 2'b00;
      tile_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      run_hold <= ctrl_run;
      budget_request <= budget_request ^ budget_send;
      event_seen <= event_sync;
      tile_event <= event_sync[0] ^ event_seen[0];
      framing_event <= event_sync[1] ^ event_seen[1];
    end
  end

  assign budget_pending = budget_request ^ ack_sync;

  // Synchronize RUN into the core
  lzc_sync u_run_sync (
    .clk  (clk),
    .rst_n(core_side_rst_n),
    .d    (run_hold),
    .q    (run)
  );

  // Synchronize the budget request and pulse on each toggle
  lzc_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_side_rst_n),
    .d    (budget_request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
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
    .enable     (budget_take),
    .test_enable(scan_en),
    .gated_clk  (budget_clk)
  );

  always_ff @(posedge budget_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      budget <= 16'd0;
      budget_ack <= 1'b0;
    end else begin
      budget <= budget_value;
      budget_ack <= !budget_ack;
    end
  end

  // Return the acknowledge to the fabric
  lzc_sync u_ack_sync (
    .clk  (hclk),
    .rst_n(fabric_side_rst_n),
    .d    (budget_ack),
    .q    (ack_sync)
  );

  // Framing errors closer than eight cycles are merged into one toggle,
  // so that every toggle level lasts longer than three fabric cycles.
  assign framing_fire = framing_pending && (framing_holdoff == 3'd0);

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      tile_toggle <= 1'b0;
      framing_toggle <= 1'b0;
      framing_pending <= 1'b0;
      framing_holdoff <= 3'd0;
    end else begin
      tile_toggle <= tile_toggle ^ tile_sent;
      framing_toggle <= framing_toggle ^ framing_fire;
      framing_pending <= (framing_pending && !framing_fire) || framing_error;
      if (framing_fire) begin
        framing_holdoff <= 3'd7;
      end else if (framing_holdoff != 3'd0) begin
        framing_holdoff <= framing_holdoff - 3'd1;
      end
    end
  end

  // Synchronize the events and busy into the fabric
  lzc_sync #(
    .WIDTH(2)
  ) u_event_sync (
    .clk  (hclk),
    .rst_n(fabric_side_rst_n),
    .d    ({framing_toggle, tile_toggle}),
    .q    (event_sync)
  );

  lzc_sync u_busy_sync (
    .clk  (hclk),
    .rst_n(fabric_side_rst_n),
    .d    (busy),
    .q    (core_busy)
  );

endmodule
