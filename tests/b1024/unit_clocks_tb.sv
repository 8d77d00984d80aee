// Unit clock testbench of the b1024 derivative
`timescale 1ns/1ps

// Edges at the input and the output of one clock gate
module unit_clock_b1024_probe (
  input logic clk,
  input logic gated_clk
);

  int clock_edges = 0;
  int gated_edges = 0;

  initial unit_clocks_b1024_tb.gates++;

  always @(posedge clk) if (unit_clocks_b1024_tb.counting) clock_edges++;
  always @(posedge gated_clk) if (unit_clocks_b1024_tb.counting) gated_edges++;

  always @(unit_clocks_b1024_tb.judge) begin
    string gate;

    // name the gate, without the probe's ".u_probe"
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 9);
    unit_clocks_b1024_tb.judge_gate(gate, clock_edges, gated_edges);
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule

bind lzc_clock_gate unit_clock_b1024_probe u_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

module unit_clocks_b1024_tb;

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_OFFSET = 3.141;
  localparam realtime DRIVE = 1.0;
  localparam int TILE_BEATS = 1024;
  localparam int POOL_TILES = 4;
  localparam int SETTLE_CYCLES = 64;
  localparam int TILE_CYCLES = 40000;

  // The loading window closes this many beats before the tile's end, ahead of the lifting start
  localparam int LOAD_MARGIN_BEATS = 16;

  // Lifting takes 5,658 cycles of the engine's own clock whatever the data, and starts a few
  // cycles after the last pixel beat, so this window ends well inside it.
  localparam int LIFT_CYCLES = 4800;

  localparam logic [31:0] CTRL = 32'h00;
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
  realtime clk_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int clk_cycle = 0;
  always @(posedge clk) clk_cycle++;

  // Units of the window: those with no tile, and those that hold it. A unit is an instance path
  // below dut, so that the store's lifting port and read data gates count apart from the store.
  string silent_units [$];
  string working_units [$];
  string window_name = "";
  bit    counting = 1'b0;
  event  judge;

  int gates = 0;
  int judged = 0;
  int unit_gates [string];
  int working_edges = 0;
  int core_clock_edges = 0;
  int core_gated_edges = 0;

  // Path of a gate below dut
  localparam string TOP = "unit_clocks_b1024_tb.dut.";

  function automatic string path_of(string gate);
    if (gate.substr(0, TOP.len() - 1) != TOP) return "";
    return gate.substr(TOP.len(), gate.len() - 1);
  endfunction

  // The listed unit that holds a path, or "" for none
  function automatic string unit_of(string path, string units [$]);
    foreach (units[i]) begin
      if (path == units[i]) return units[i];
      if (path.len() > units[i].len() && path.substr(0, units[i].len()) == {units[i], "."}) return units[i];
    end
    return "";
  endfunction

  function automatic void judge_gate(string gate, int clock_edges, int gated_edges);
    string path;
    string silent;
    string working;
    path = path_of(gate);
    silent = unit_of(path, silent_units);
    working = unit_of(path, working_units);
    judged++;
    if (path == "") begin
      fail($sformatf("%s: clock gate outside the design", gate));
    end else if (path == "u_core_gate") begin
      core_clock_edges = clock_edges;
      core_gated_edges = gated_edges;
    end else if (silent != "") begin
      unit_gates[silent]++;
      if (clock_edges == 0)
        fail($sformatf("%s: no clock edge at its input %s", gate, window_name));
      else if (gated_edges != 0)
        fail($sformatf("%s: %0d edges in %0d clock cycles %s", gate, gated_edges, clock_edges, window_name));
    end else if (working != "") begin
      unit_gates[working]++;
      working_edges += gated_edges;
    end
  endfunction

  // Open and close windows 2 ns after a clk edge, so that no probe sees an input edge without
  // the gated edge of the same instant
  task automatic open_window(string name);
    @(posedge clk);
    #2.0;
    window_name = name;
    counting = 1'b1;
  endtask

  task automatic close_window();
    @(posedge clk);
    #2.0;
    counting = 1'b0;
    judged = 0;
    unit_gates.delete();
    working_edges = 0;
    core_clock_edges = 0;
    core_gated_edges = 0;
    ->judge;
    #1.0;
    if (judged != gates) fail($sformatf("%0d of %0d clock gates judged %s", judged, gates, window_name));
    foreach (silent_units[i])
      if (!unit_gates.exists(silent_units[i])) fail($sformatf("no clock gate found in %s", silent_units[i]));
    foreach (working_units[i])
      if (!unit_gates.exists(working_units[i])) fail($sformatf("no clock gate found in %s", working_units[i]));
    if (core_clock_edges == 0 || core_gated_edges != core_clock_edges)
      fail($sformatf("core clock passed %0d of %0d edges %s", core_gated_edges, core_clock_edges, window_name));
    if (working_edges == 0) fail($sformatf("no edge at the gates of the working units %s", window_name));
    note($sformatf("%0d clock gates judged %s: %0d cycles, %0d edges at the working units, %0d errors so far",
                   judged, window_name, core_clock_edges, working_edges, errors));
  endtask

  // pixel source and bitstream sink, the first workload tile
  logic [47:0] pix_pool [0:POOL_TILES*TILE_BEATS-1];
  int          beats_in = 0;
  int          beats_out = 0;
  int          tiles_out = 0;
  bit          sending = 1'b0;

  task automatic load_pixels();
    string case_dir = "tests/cases";
    int fd;
    void'($value$plusargs("cases=%s", case_dir));
    foreach (pix_pool[i]) pix_pool[i] = 'x;
    fd = $fopen({case_dir, "/workload.pix.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("pixel vectors missing in %s", case_dir));
      finish_bench();
    end
    $fclose(fd);
    $readmemh({case_dir, "/workload.pix.hex"}, pix_pool);
    if ($isunknown(pix_pool[TILE_BEATS - 1])) begin
      fail("pixel vectors short");
      finish_bench();
    end
  endtask

  // Sample at the falling edge and act at the next rising edge
  bit pix_take = 1'b0;
  bit bs_take = 1'b0;
  bit bs_last = 1'b0;

  always @(negedge clk) begin
    pix_take = pix_tvalid && pix_tready === 1'b1;
    bs_take = bs_tvalid === 1'b1 && bs_tready;
    bs_last = bs_take && bs_tlast === 1'b1;
  end

  always @(posedge clk) begin
    if (pix_take) beats_in++;
    if (bs_take) beats_out++;
    if (bs_last) tiles_out++;
    if (sending && beats_in < TILE_BEATS) begin
      pix_tvalid <= #DRIVE 1'b1;
      pix_tdata <= #DRIVE pix_pool[beats_in];
      pix_tlast <= #DRIVE beats_in == TILE_BEATS - 1;
    end else begin
      pix_tvalid <= #DRIVE 1'b0;
      pix_tlast <= #DRIVE 1'b0;
    end
  end

  // AHB-Lite write, one at a time
  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b1;
    ahb_haddr <= #DRIVE addr;
    ahb_htrans <= #DRIVE NONSEQ;
    ahb_hwrite <= #DRIVE 1'b1;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b0;
    ahb_htrans <= #DRIVE IDLE;
    ahb_hwrite <= #DRIVE 1'b0;
    ahb_hwdata <= #DRIVE data;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > 20) begin
        fail($sformatf("AHB write to %h never completed", addr));
        break;
      end
    end
    if (ahb_hresp === 1'b1) fail($sformatf("write to %h refused", addr));
    @(posedge hclk);
  endtask

  // Wait for a count to reach its target, failing after a tile's worth of cycles
  task automatic wait_until(ref int count, input int target, input string what);
    int start;
    start = clk_cycle;
    while (count < target) begin
      @(posedge clk);
      if (clk_cycle - start > TILE_CYCLES) begin
        fail($sformatf("%s did not come within %0d cycles", what, TILE_CYCLES));
        finish_bench();
      end
    end
  endtask

  initial begin
    int mark;

    load_pixels();

    // both resets, released one after the other
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(clk_period * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    repeat (8) @(posedge hclk);
    note($sformatf("unit clocks: %0d clock gates", gates));
    if (gates == 0) begin
      fail("no clock gate found in the design");
      finish_bench();
    end

    reg_write(CTRL, 32'h1);
    repeat (40) @(posedge hclk);

    // Loading: only the loader and the store's write side have work
    sending = 1'b1;
    wait_until(beats_in, 1, "the first pixel beat");
    repeat (SETTLE_CYCLES) @(posedge clk);
    silent_units = {"u_lifting", "u_store.u_lift_port", "u_store.u_gate_data0", "u_store.u_gate_data1", "u_dmax",
                    "u_coder", "u_packer"};
    working_units = {"u_loader"};
    open_window("while the tile loads");
    wait_until(beats_in, TILE_BEATS - LOAD_MARGIN_BEATS, "the tile's last beats");
    close_window();

    // Lifting: the loader has written its last word
    wait_until(beats_in, TILE_BEATS, "the last pixel beat");
    mark = clk_cycle;
    repeat (SETTLE_CYCLES) @(posedge clk);
    silent_units = {"u_loader", "u_dmax", "u_coder", "u_packer"};
    working_units = {"u_lifting", "u_store.u_lift_port"};
    open_window("while the tile is lifted");
    repeat (LIFT_CYCLES) @(posedge clk);
    close_window();
    if (beats_out != 0) fail("bitstream beats came while the tile was still lifted");

    // Coding: the maxima pass is over once the first bitstream beat leaves
    wait_until(beats_out, 1, "the first bitstream beat");
    note($sformatf("unit clocks: first bitstream beat %0d cycles after the last pixel beat", clk_cycle - mark));
    repeat (SETTLE_CYCLES) @(posedge clk);
    silent_units = {"u_loader", "u_lifting", "u_store.u_lift_port", "u_dmax"};
    working_units = {"u_coder", "u_packer"};
    open_window("while the tile is coded");
    wait_until(tiles_out, 1, "the tile's last bitstream beat");
    close_window();
    note($sformatf("unit clocks: tile out in %0d beats", beats_out));
    finish_bench();
  end

  // watchdog
  initial begin
    repeat (4 * TILE_CYCLES) @(posedge clk);
    fail("watchdog: run did not end");
    finish_bench();
  end

endmodule
