// Aracari-LZC wavelet tile coder
module aracari_lzc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  // Pixel stream
  input  logic [47:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,

  // Bitstream
  output logic [31:0] bs_tdata,
  output logic [3:0]  bs_tkeep,
  output logic        bs_tvalid,
  input  logic        bs_tready,
  output logic        bs_tlast,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COUNT_BITS = $clog2(4 * LANES + 1);

  // Resets
  logic core_rst_n;
  logic core_sync_rst_n;
  logic core_alive;
  logic port_clear;

  // Core clock, stopped while the core is idle
  logic core_clk;
  logic core_wake;
  logic loader_active;
  logic sequencer_active;

  // Sequencer
  logic run;
  logic busy;
  logic load_enable;
  logic load_done;
  logic lift_start;
  logic lift_done;
  logic dmax_start;
  logic dmax_done;
  logic code_start;
  logic code_done;
  logic tile_sent;
  logic framing_error;
  logic lift_bank;
  logic code_bank;
  logic [1:0] load_select;
  logic [1:0] lift_select;
  logic [1:0] code_select;

  // Control and crossing
  logic        ctrl_run;
  logic [15:0] budget_next;
  logic        budget_send;
  logic        budget_pending;
  logic        core_in_reset;
  logic        core_busy;
  logic        tile_event;
  logic        framing_event;
  logic [15:0] budget;

  // Loader and lifting requests
  logic        loader_wr_en;
  logic        loader_wr_grant;
  logic [9:0]  loader_wr_addr;
  logic [63:0] loader_wr_data;
  logic [3:0]  loader_wr_mask;
  logic        lift_rd_en;
  logic [9:0]  lift_rd_addr;
  logic        lift_wr_en;
  logic [9:0]  lift_wr_addr;
  logic [63:0] lift_wr_data;
  logic [3:0]  lift_wr_mask;
  logic        lift_finish;
  logic        lift_advance;
  logic        lift_clk;

  // Maxima pass and coder requests
  logic        dmax_rd_en;
  logic [9:0]  dmax_rd_addr;
  logic        coder_rd_en;
  logic [9:0]  coder_rd_addr;
  logic        dmax_mx_en;
  logic        dmax_mx_write;
  logic [7:0]  dmax_mx_addr;
  logic [31:0] dmax_mx_wdata;
  logic        dmax_mk_en;
  logic        dmax_mk_write;
  logic [7:0]  dmax_mk_addr;
  logic [63:0] dmax_mk_wdata;
  logic        coder_mx_en;
  logic        coder_mx_write;
  logic [7:0]  coder_mx_addr;
  logic [31:0] coder_mx_wdata;
  logic        coder_mk_en;
  logic        coder_mk_write;
  logic [7:0]  coder_mk_addr;
  logic [63:0] coder_mk_wdata;
  logic [31:0] mx_rdata;
  logic [63:0] mk_rdata;

  // Coder to packer
  logic                  bits_valid;
  logic [COUNT_BITS-1:0] bits_count;
  logic [4*LANES-1:0]    bits_data;
  logic                  bits_last;
  logic                  bits_ready;
  logic                  code_stop;

  // Coding side requests and read data
  logic        code_rd_en;
  logic [9:0]  code_rd_addr;
  logic [63:0] lift_rd_data;
  logic [63:0] code_rd_data;

  // Collect the inputs that the design ignores, and the bank turns that the
  // store takes from their other copies
  logic unused_inputs;
  logic unused_turns;

  assign unused_inputs = ^{ahb_haddr[31:12], ahb_hwdata[31:16], ahb_hburst, ahb_hprot, scan_in};
  assign unused_turns = ^{load_select[0], lift_select, code_select};

  // Sequence the core reset
  lzc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .port_clear  (port_clear),
    .reset_out_n (core_rst_n),
    .sync_reset_n(core_sync_rst_n),
    .alive       (core_alive)
  );

  // Stop the core clock while the core is idle. Every register behind the gate
  // changes only while one of these terms is high. pix_tready runs on the free
  // clock and raises loader_active with itself, so a beat's own edge passes.
  // bs_tvalid holds the clock for a beat that a short reset in scan mode left
  // at the port, until the hub takes it, also once scan mode has ended.
  assign core_wake = port_clear | loader_active | sequencer_active | bs_tvalid;

  // Keep the core clock running in scan mode (design review, finding 15). There
  // the reset ports act directly, and a core reset that covers no clk edge leaves
  // the port registers to be cleared on the next edge, which the enable alone
  // would not give.
  lzc_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_wake),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (core_clk)
  );

  // Fill side
  lzc_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_clear   (port_clear),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tlast    (pix_tlast),
    .load_enable  (load_enable),
    .load_done    (load_done),
    .framing_error(framing_error),
    .active       (loader_active),
    .bank_wr_en   (loader_wr_en),
    .bank_wr_addr (loader_wr_addr),
    .bank_wr_data (loader_wr_data),
    .bank_wr_mask (loader_wr_mask),
    .bank_wr_grant(loader_wr_grant)
  );

  // Pause the lifting engine while the store holds one of its requests or
  // has not yet returned the data that it takes in this cycle
  lzc_clock_gate u_lift_gate (
    .clk         (core_clk),
    .enable      (lift_advance),
    .test_enable (scan_en),
    .gated_clk   (lift_clk)
  );

  lzc_lifting #(
    .LANES(LANES)
  ) u_lifting (
    .clk         (lift_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lift_start  (lift_start),
    .lift_done   (lift_finish),
    .bank_rd_en  (lift_rd_en),
    .bank_rd_addr(lift_rd_addr),
    .bank_wr_en  (lift_wr_en),
    .bank_wr_addr(lift_wr_addr),
    .bank_wr_data(lift_wr_data),
    .bank_wr_mask(lift_wr_mask),
    .bank_rd_data(lift_rd_data)
  );

  // Merge the coding side's reads, which idle units hold at zero
  assign code_rd_en = dmax_rd_en | coder_rd_en;
  assign code_rd_addr = dmax_rd_addr | coder_rd_addr;

  // Share both macros between the loader, the lifting engine and the coding side
  lzc_store u_store (
    .clk          (core_clk),
    .lift_clk     (lift_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .code_bank    (code_bank),
    .code_rd_en   (code_rd_en),
    .code_rd_addr (code_rd_addr),
    .code_rd_data (code_rd_data),
    .load_bank    (load_select[1]),
    .load_wr_en   (loader_wr_en),
    .load_wr_addr (loader_wr_addr),
    .load_wr_data (loader_wr_data),
    .load_wr_mask (loader_wr_mask),
    .load_wr_grant(loader_wr_grant),
    .lift_bank    (lift_bank),
    .lift_rd_en   (lift_rd_en),
    .lift_rd_addr (lift_rd_addr),
    .lift_wr_en   (lift_wr_en),
    .lift_wr_addr (lift_wr_addr),
    .lift_wr_data (lift_wr_data),
    .lift_wr_mask (lift_wr_mask),
    .lift_finish  (lift_finish),
    .lift_rd_data (lift_rd_data),
    .lift_advance (lift_advance),
    .lift_done    (lift_done)
  );

  // Coding side
  lzc_dmax #(
    .LANES(LANES)
  ) u_dmax (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dmax_start  (dmax_start),
    .dmax_done   (dmax_done),
    .bank_rd_en  (dmax_rd_en),
    .bank_rd_addr(dmax_rd_addr),
    .bank_rd_data(code_rd_data),
    .mx_en       (dmax_mx_en),
    .mx_write    (dmax_mx_write),
    .mx_addr     (dmax_mx_addr),
    .mx_wdata    (dmax_mx_wdata),
    .mx_rdata    (mx_rdata),
    .mk_en       (dmax_mk_en),
    .mk_write    (dmax_mk_write),
    .mk_addr     (dmax_mk_addr),
    .mk_wdata    (dmax_mk_wdata)
  );

  lzc_coder #(
    .LANES(LANES)
  ) u_coder (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .code_start  (code_start),
    .code_stop   (code_stop),
    .code_done   (code_done),
    .bank_rd_en  (coder_rd_en),
    .bank_rd_addr(coder_rd_addr),
    .bank_rd_data(code_rd_data),
    .mx_en       (coder_mx_en),
    .mx_write    (coder_mx_write),
    .mx_addr     (coder_mx_addr),
    .mx_wdata    (coder_mx_wdata),
    .mx_rdata    (mx_rdata),
    .mk_en       (coder_mk_en),
    .mk_write    (coder_mk_write),
    .mk_addr     (coder_mk_addr),
    .mk_wdata    (coder_mk_wdata),
    .mk_rdata    (mk_rdata),
    .bits_valid  (bits_valid),
    .bits_count  (bits_count),
    .bits_data   (bits_data),
    .bits_last   (bits_last),
    .bits_ready  (bits_ready)
  );

  lzc_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_clear (port_clear),
    .tile_start (code_start),
    .budget     (budget),
    .bits_valid (bits_valid),
    .bits_count (bits_count),
    .bits_data  (bits_data),
    .bits_last  (bits_last),
    .bits_ready (bits_ready),
    .code_stop  (code_stop),
    .bs_tdata   (bs_tdata),
    .bs_tkeep   (bs_tkeep),
    .bs_tvalid  (bs_tvalid),
    .bs_tready  (bs_tready),
    .bs_tlast   (bs_tlast),
    .tile_sent  (tile_sent)
  );

  // Share the marker and maxima memories between the maxima pass and the coder
  lzc_sram_256x64 u_markers (
    .clk   (core_clk),
    .enable(dmax_mk_en | coder_mk_en),
    .write (dmax_mk_write | coder_mk_write),
    .addr  (dmax_mk_addr | coder_mk_addr),
    .wdata (dmax_mk_wdata | coder_mk_wdata),
    .wmask ({64{1'b1}}),
    .rdata (mk_rdata)
  );

  lzc_sram_256x32 u_maxima (
    .clk   (core_clk),
    .enable(dmax_mx_en | coder_mx_en),
    .write (dmax_mx_write | coder_mx_write),
    .addr  (dmax_mx_addr | coder_mx_addr),
    .wdata (dmax_mx_wdata | coder_mx_wdata),
    .wmask ({32{1'b1}}),
    .rdata (mx_rdata)
  );

  // Tile sequencer
  lzc_sequencer u_sequencer (
    .clk        (clk),
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .load_enable(load_enable),
    .load_write (loader_wr_en),
    .load_done  (load_done),
    .lift_start (lift_start),
    .lift_done  (lift_done),
    .lift_bank  (lift_bank),
    .dmax_start (dmax_start),
    .dmax_done  (dmax_done),
    .code_start (code_start),
    .code_done  (code_done),
    .tile_sent  (tile_sent),
    .code_bank  (code_bank),
    .load_select(load_select),
    .lift_select(lift_select),
    .code_select(code_select),
    .busy       (busy),
    .active     (sequencer_active)
  );

  // Serve the registers on the fabric clock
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

  // Tie the scan outputs low until the layout stitches the chains
  assign scan_out = 8'd0;

endmodule
