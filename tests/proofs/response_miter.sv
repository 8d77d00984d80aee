// AHB-Lite response gate miter
module response_miter (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        budget_pending,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        tile_event,
  input  logic        framing_event
);

  typedef struct packed {
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;
    logic        ctrl_run;
    logic [15:0] budget_next;
    logic        budget_send;
  } outputs_t;

  outputs_t gated;
  outputs_t ungated;

  lzc_control u_gated (
    .hclk(hclk), .hresetn(hresetn), .scan_en(1'b0),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(gated.hreadyout), .ahb_hrdata(gated.hrdata), .ahb_hresp(gated.hresp), .irq(gated.irq),
    .ctrl_run(gated.ctrl_run), .budget_next(gated.budget_next), .budget_send(gated.budget_send),
    .budget_pending(budget_pending), .core_in_reset(core_in_reset), .core_busy(core_busy),
    .tile_event(tile_event), .framing_event(framing_event)
  );

  lzc_control_ungated u_ungated (
    .hclk(hclk), .hresetn(hresetn), .scan_en(1'b0),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ungated.hreadyout), .ahb_hrdata(ungated.hrdata), .ahb_hresp(ungated.hresp), .irq(ungated.irq),
    .ctrl_run(ungated.ctrl_run), .budget_next(ungated.budget_next), .budget_send(ungated.budget_send),
    .budget_pending(budget_pending), .core_in_reset(core_in_reset), .core_busy(core_busy),
    .tile_event(tile_event), .framing_event(framing_event)
  );

  // Start both copies in the fabric reset
  logic started = 1'b0;

  always @(posedge hclk) if (!hresetn) started <= 1'b1;

  always @* if (!started) assume (!hresetn);

  // Compare the outputs and every register on hclk
  always @* if (started) begin
    assert (gated == ungated);
    assert (u_gated.error_first == u_ungated.error_first);
    assert (u_gated.write_ctrl == u_ungated.write_ctrl);
    assert (u_gated.write_budget == u_ungated.write_budget);
    assert (u_gated.write_irq_status == u_ungated.write_irq_status);
    assert (u_gated.write_irq_enable == u_ungated.write_irq_enable);
    assert (u_gated.budget_value == u_ungated.budget_value);
    assert (u_gated.irq_status == u_ungated.irq_status);
    assert (u_gated.irq_enable == u_ungated.irq_enable);
    assert (u_gated.tiles == u_ungated.tiles);
    assert (u_gated.core_reset_q == u_ungated.core_reset_q);
    assert (u_gated.core_reset_seen == u_ungated.core_reset_seen);
    assert (u_gated.core_reset_prev == u_ungated.core_reset_prev);
    assert (u_gated.core_reset_event == u_ungated.core_reset_event);
    assert (u_gated.resend == u_ungated.resend);
  end

  // Hold read data on the bus only while data_held marks it
  always @* if (started) assert (u_gated.data_held || u_gated.ahb_hrdata == 32'd0);

endmodule
