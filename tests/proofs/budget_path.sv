// Control, crossing and core reset sequencer
module budget_path #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Core
  input  logic        busy,
  input  logic        tile_sent,
  input  logic        framing_error,
  output logic        run,
  output logic [15:0] budget,

  // Crossing state
  output logic        core_rst_n,
  output logic        core_in_reset,
  output logic        budget_pending,
  output logic        budget_send,

  // Late resolution of the synchronizers' first stages
  input  logic [15:0] late_choice,
  input  logic        late_window_clk,
  input  logic        late_window_hclk,
  input  logic        reset_window,
  input  logic        reset_before
);

  // Resets
  logic core_sync_rst_n;
  logic core_alive;
  logic port_clear;

  // Fabric side
  logic        ctrl_run;
  logic [15:0] budget_next;
  logic        core_busy;
  logic        tile_event;
  logic        framing_event;

  lzc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .port_clear  (port_clear),
    .reset_out_n (core_rst_n),
    .sync_reset_n(core_sync_rst_n),
    .alive       (core_alive)
  );

  lzc_control #(
    .LANES(LANES)
  ) u_control (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata[15:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .ctrl_run      (ctrl_run),
    .budget_next   (budget_next),
    .budget_send   (budget_send),
    .budget_pending(budget_pending),
    .core_in_reset (core_in_reset),
    .core_busy     (core_busy),
    .tile_event    (tile_event),
    .framing_event (framing_event)
  );

  lzc_crossing u_crossing (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (core_rst_n),
    .sync_rst_n    (core_sync_rst_n),
    .core_alive    (core_alive),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .ctrl_run      (ctrl_run),
    .budget_value  (budget_next),
    .budget_send   (budget_send),
    .budget_pending(budget_pending),
    .core_in_reset (core_in_reset),
    .core_busy     (core_busy),
    .tile_event    (tile_event),
    .framing_event (framing_event),
    .run           (run),
    .budget        (budget),
    .busy          (busy),
    .tile_sent     (tile_sent),
    .framing_error (framing_error)
  );

endmodule
