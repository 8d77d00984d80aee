// Clock gate activity testbench
`timescale 1ns/1ps

// Edges at the input and the output of one clock gate
module gate_activity_probe (
  input logic clk,
  input logic gated_clk
);

  int clock_edges = 0;
  int gated_edges = 0;

  initial gate_activity_tb.gates++;

  always @(posedge clk) if (gate_activity_tb.counting) clock_edges++;
  always @(posedge gated_clk) if (gate_activity_tb.counting) gated_edges++;

  // Judge the window that has just closed
  always @(gate_activity_tb.judge) begin
    string gate;

    // name the gate, without the probe's ".u_activity"
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 12);

    gate_activity_tb.judged++;
    if (gate_activity_tb.scan_window) begin
      if (clock_edges == 0 || gated_edges != clock_edges)
        gate_activity_tb.fail($sformatf("%s: %0d of %0d clock edges passed with scan_en high", gate,
                                        gated_edges, clock_edges));
    end else if (gated_edges != 0)
      gate_activity_tb.fail($sformatf("%s: %0d edges in %0d clock cycles %s", gate, gated_edges, clock_edges,
                                      gate_activity_tb.window_name));
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule

bind lzc_clock_gate gate_activity_probe u_activity (
  .clk       (clk),
  .gated_clk (gated_clk)
);

module gate_activity_tb;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_OFFSET = 3.141;
  localparam realtime DRIVE = 1.0;
  localparam int TILE_BEATS = 1024;
  localparam int POOL_TILES = 4;
  localparam int TILE_CYCLES = 40000;
  localparam int SETTLE_HCLKS = 40;
  localparam int IDLE_CYCLES = 2000;
  localparam int SCAN_CYCLES = 24;

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] IRQ_ENABLE = 32'h10;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [47:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic [31:0] bs_tdata;
  logic [3:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tready = 1'b1;
  logic        bs_tlast;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  aracari_lzc dut (.*);

  // reporting
  int errors = 0;
  bit closing = 1'b0;

  function automatic void note(string text);
    if (!closing) $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (closing) return;
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    closing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  realtime hclk_rise = 0.0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (!hclk) hclk_rise = $realtime;
      hclk = ~hclk;
    end
  end

  // windows that the probes count in
  int    gates = 0;
  int    judged = 0;
  bit    counting = 1'b0;
  bit    scan_window = 1'b0;
  string window_name = "";
  event  judge;

  // Open and close windows 2 ns after a clk edge and at least 1 ns from an hclk edge, so that
  // no probe sees an input edge without the gated edge of the same instant
  task automatic wait_clear_moment();
    forever begin
      @(posedge clk);
      #2.0;
      if ($realtime - hclk_rise > 1.0 && hclk_rise + HCLK_PERIOD - $realtime > 1.0) return;
    end
  endtask

  task automatic count_window(string name, bit scan, int cycles);
    wait_clear_moment();
    window_name = name;
    scan_window = scan;
    if (scan) scan_en = 1'b1;
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    wait_clear_moment();
    counting = 1'b0;
    scan_en = 1'b0;
    judged = 0;
    ->judge;
    #1.0;
    if (judged != gates) fail($sformatf("%0d of %0d clock gates judged %s", judged, gates, name));
    note($sformatf("%0d clock gates judged %s, %0d errors so far", judged, name, errors));
  endtask

  // pixel source and bitstream sink
  logic [47:0] pix_pool [0:POOL_TILES*TILE_BEATS-1];
  int          src_beat = TILE_BEATS;
  int          tiles_out = 0;

  task automatic load_pixels();
    string case_dir = "tests/cases";
    int fd;
    void'($value$plusargs("cases=%s", case_dir));
    foreach (pix_pool[i]) pix_pool[i] = 'x;
    fd = $fopen({case_dir, "/workload.pix.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("pixel vectors missing in %s", case_dir));
      return;
    end
    $fclose(fd);
    $readmemh({case_dir, "/workload.pix.hex"}, pix_pool);
    if ($isunknown(pix_pool[TILE_BEATS - 1])) fail("pixel vectors short");
  endtask

  // Sample at the falling edge and act at the next rising edge
  bit pix_take = 1'b0;
  bit pix_wait = 1'b0;
  bit bs_last = 1'b0;

  always @(negedge clk) begin
    pix_take = pix_tvalid && pix_tready === 1'b1;
    pix_wait = pix_tvalid && pix_tready !== 1'b1;
    bs_last = bs_tvalid === 1'b1 && bs_tready && bs_tlast === 1'b1;
  end

  always @(posedge clk) begin
    if (pix_take) src_beat++;
    if (bs_last) tiles_out++;
    if (src_beat < TILE_BEATS && !pix_wait) begin
      pix_tvalid <= #DRIVE 1'b1;
      pix_tdata <= #DRIVE pix_pool[src_beat];
      pix_tlast <= #DRIVE src_beat == TILE_BEATS - 1;
    end else if (src_beat >= TILE_BEATS) begin
      pix_tvalid <= #DRIVE 1'b0;
      pix_tlast <= #DRIVE 1'b0;
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b1;
    ahb_haddr <= #DRIVE addr;
    ahb_htrans <= #DRIVE NONSEQ;
    ahb_hwrite <= #DRIVE write;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b0;
    ahb_htrans <= #DRIVE IDLE;
    ahb_hwrite <= #DRIVE 1'b0;
    ahb_hwdata <= #DRIVE wdata;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > 20) begin
        fail($sformatf("AHB transfer to %h never completed", addr));
        break;
      end
    end
    rdata = ahb_hrdata;
    if (ahb_hresp === 1'b1) fail($sformatf("transfer to %h refused", addr));
    @(posedge hclk);
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    ahb_transfer(addr, 1'b1, data, rdata);
  endtask

  // Wait until STATUS shows the core idle, then for the events to settle
  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      ahb_transfer(STATUS, 1'b0, '0, status);
      if (status[1:0] == 2'b00) break;
      repeat (100) @(posedge clk);
    end
    if (status[1:0] != 2'b00) fail($sformatf("STATUS %h: the core is still busy or in reset", status));
    repeat (SETTLE_HCLKS) @(posedge hclk);
  endtask

  initial begin
    load_pixels();

    // both resets, released one after the other
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(CLK_PERIOD * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    repeat (8) @(posedge hclk);
    note($sformatf("gate activity: %0d clock gates", gates));
    if (gates == 0) fail("no clock gate found in the design");

    // idle with RUN set and no pixels offered
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(CTRL, 32'h1);
    wait_idle();
    count_window("while idle before the first tile", 1'b0, IDLE_CYCLES);

    // one tile through, then idle again
    src_beat = 0;
    for (int waited = 0; tiles_out == 0; waited++) begin
      @(posedge clk);
      if (waited > TILE_CYCLES) begin
        fail("the tile did not come out");
        finish_bench();
      end
    end
    note("gate activity: tile out");
    wait_idle();
    count_window("while idle after a tile", 1'b0, IDLE_CYCLES);

    // Every gate passes its clock while scan_en is high. The registers then take whatever their
    // inputs hold, so nothing is checked after this window.
    count_window("with scan_en high", 1'b1, SCAN_CYCLES);
    finish_bench();
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    fail("watchdog: run did not end");
    finish_bench();
  end

endmodule
