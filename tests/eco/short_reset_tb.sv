// Short core reset in scan mode
`timescale 1ns/1ps

module short_reset_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam real SAMPLE_AHEAD = 0.2;
  localparam int LANES = 4;
  localparam int TILE_BEATS = 1024;
  localparam int CASE_TILES = 4;
  localparam int CODE_BEATS = 4096;
  localparam int HOLD_CYCLES = 6;
  localparam int WATCH_CYCLES = 64;
  localparam int QUIET_CYCLES = 200;
  localparam int RESET_CYCLES = 16;
  localparam int TILE_TIMEOUT = 60000;
  localparam int RUN_TIMEOUT = 600000;

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] IRQ_STATUS = 32'h0C;
  localparam logic [31:0] ID = 32'h14;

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
  logic        bs_tready = 1'b0;
  logic        bs_tlast;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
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
  int  port_errors = 0;
  int  other_errors = 0;
  int  variants_run = 0;
  int  variants_failed = 0;
  bit  variant_failed = 1'b0;
  bit  closing = 1'b0;
  bit  timed_out = 1'b0;

  function automatic void note(string text);
    if (!closing) $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void port_error(string text);
    if (closing) return;
    port_errors++;
    variant_failed = 1'b1;
    $display("[%0.1f ns] ERROR port: %s", $realtime, text);
  endfunction

  function automatic void other_error(string text);
    if (closing) return;
    other_errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    closing = 1'b1;
    $display("short reset: %0d of %0d variants left the bitstream port wrong, %0d port errors, %0d other errors",
             variants_failed, variants_run, port_errors, other_errors);
    if (port_errors == 0 && other_errors == 0 && !timed_out) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A run that cannot reach its check has no verdict on the port
  task automatic time_out(string what);
    timed_out = 1'b1;
    $display("[%0.1f ns] short reset: TIMEOUT %s", $realtime, what);
    finish_bench();
  endtask

  initial begin
    repeat (RUN_TIMEOUT) @(posedge clk);
    time_out("run did not end");
  end

  // Seeded generator
  int unsigned rng_state = 32'h6A09_E667;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Vectors of the mixed case
  string case_dir = "tests/cases";

  logic [47:0] pix_pool [0:CASE_TILES*TILE_BEATS-1];
  logic [39:0] bs_file [0:CASE_TILES*CODE_BEATS-1];
  logic [31:0] len_file [0:CASE_TILES-1];
  logic [31:0] budget_file [0:0];
  int          tile_first [CASE_TILES];

  task automatic load_vectors();
    string base;
    int fd, offset;
    base = {case_dir, "/mixed"};
    foreach (len_file[i]) len_file[i] = '0;
    budget_file[0] = 32'hFFFF_FFFF;
    foreach (bs_file[i]) bs_file[i] = 40'hFF_FFFF_FFFF;
    foreach (pix_pool[i]) pix_pool[i] = 'x;
    fd = $fopen({base, ".bs.hex"}, "r");
    if (fd == 0) time_out($sformatf("vectors of case mixed missing in %s", case_dir));
    $fclose(fd);
    $readmemh({base, ".pix.hex"}, pix_pool);
    $readmemh({base, ".bs.hex"}, bs_file);
    $readmemh({base, ".len.hex"}, len_file);
    $readmemh({base, ".budget.hex"}, budget_file);
    if (budget_file[0] != 0 || $isunknown(pix_pool[CASE_TILES * TILE_BEATS - 1]))
      time_out("vectors of case mixed are not the four unlimited tiles");
    offset = 0;
    for (int t = 0; t < CASE_TILES; t++) begin
      tile_first[t] = offset;
      if (len_file[t] == 0 || len_file[t] > CODE_BEATS) time_out($sformatf("length of tile %0d malformed", t));
      offset += len_file[t];
      if (bs_file[offset - 1][36] !== 1'b1) time_out($sformatf("last beat of tile %0d has no bs_tlast", t));
    end
    note($sformatf("case mixed: %0d tiles, %0d bitstream beats", CASE_TILES, offset));
  endtask

  function automatic logic [36:0] expected_beat(int tile, int index);
    return bs_file[tile_first[tile] + index][36:0];
  endfunction

  // Sample the ports just ahead of each rising edge, as that edge sees them
  logic        s_pix_tvalid, s_pix_tready, s_bs_tvalid, s_bs_tready, s_bs_tlast;
  logic [3:0]  s_bs_tkeep;
  logic [31:0] s_bs_tdata;
  bit          sampled = 1'b0;

  always @(negedge clk) begin
    #(clk_period / 2.0 - SAMPLE_AHEAD);
    s_pix_tvalid = pix_tvalid;
    s_pix_tready = pix_tready;
    s_bs_tvalid = bs_tvalid;
    s_bs_tready = bs_tready;
    s_bs_tlast = bs_tlast;
    s_bs_tkeep = bs_tkeep;
    s_bs_tdata = bs_tdata;
    sampled = 1'b1;
  end

  function automatic logic [36:0] sampled_beat();
    return {s_bs_tlast, s_bs_tkeep, s_bs_tdata};
  endfunction

  // Pixel source
  int src_tile = -1;
  int src_beat = 0;

  always @(posedge clk) begin
    if (sampled && s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1) begin
      src_beat++;
      if (src_beat == TILE_BEATS) begin
        note($sformatf("tile %0d in", src_tile));
        src_tile = -1;
      end
    end
    if (src_tile >= 0) begin
      pix_tvalid <= #DRIVE 1'b1;
      pix_tdata <= #DRIVE pix_pool[src_tile * TILE_BEATS + src_beat];
      pix_tlast <= #DRIVE src_beat == TILE_BEATS - 1;
    end else begin
      pix_tvalid <= #DRIVE 1'b0;
      pix_tlast <= #DRIVE 1'b0;
    end
  end

  // Bitstream sink: open, stalled ahead of a chosen beat, held low, or ready 70% of the cycles
  localparam int HUB_OPEN = 0;
  localparam int HUB_STALL = 1;
  localparam int HUB_HOLD = 2;
  localparam int HUB_RANDOM = 3;

  int          hub_mode = HUB_HOLD;
  int          stall_beat = 0;
  int          sink_tile = -1;
  int          sink_beat = 0;
  int          takes = 0;
  logic [36:0] last_taken = '0;
  bit          recording = 1'b0;
  logic [36:0] taken_after [$];
  event        tick;
  bit          tile_done = 1'b0;
  bit          armed = 1'b0;
  bit          quiet = 1'b0;
  int          quiet_offers = 0;

  always @(posedge clk) begin
    if (armed && sampled && $isunknown({s_pix_tready, s_bs_tvalid}))
      other_error($sformatf("pix_tready %b or bs_tvalid %b unknown", s_pix_tready, s_bs_tvalid));
    if (armed && quiet && s_bs_tvalid === 1'b1) begin
      if (quiet_offers == 0) port_error($sformatf("beat %h offered again with no tile outstanding", sampled_beat()));
      quiet_offers++;
    end
    if (sampled && s_bs_tvalid === 1'b1 && s_bs_tready === 1'b1) begin
      takes++;
      last_taken = sampled_beat();
      if (recording) taken_after.push_back(last_taken);
      if (sink_tile >= 0) begin
        logic [36:0] want;
        want = expected_beat(sink_tile, sink_beat);
        if (last_taken !== want)
          other_error($sformatf("tile %0d beat %0d: got %h, expected %h", sink_tile, sink_beat, last_taken, want));
        sink_beat++;
        if (s_bs_tlast === 1'b1 || sink_beat == len_file[sink_tile]) begin
          note($sformatf("tile %0d out, %0d beats", sink_tile, sink_beat));
          if (sink_beat != len_file[sink_tile])
            other_error($sformatf("tile %0d ended at beat %0d of %0d", sink_tile, sink_beat, len_file[sink_tile]));
          sink_tile = -1;
          tile_done = 1'b1;
        end
      end
    end
    case (hub_mode)
      HUB_OPEN: bs_tready <= #DRIVE 1'b1;
      HUB_STALL: bs_tready <= #DRIVE sink_beat < stall_beat;
      HUB_RANDOM: bs_tready <= #DRIVE rand32() % 100 < 70;
      default: bs_tready <= #DRIVE 1'b0;
    endcase
    -> tick;
  end

  // Wait for clk edges that the source and the sink have seen
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b1;
    ahb_haddr <= #DRIVE addr;
    ahb_htrans <= #DRIVE 2'b10;
    ahb_hwrite <= #DRIVE write;
    ahb_hsize <= #DRIVE 3'd2;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b0;
    ahb_htrans <= #DRIVE 2'b00;
    ahb_hwdata <= #DRIVE wdata;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > 16) time_out($sformatf("AHB transfer to %h never completed", addr));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    @(posedge hclk);
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(addr, 1'b1, data, rdata, error);
    if (error) other_error($sformatf("write of %h to %h refused", data, addr));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(addr, 1'b0, '0, data, error);
    if (error) other_error($sformatf("read of %h refused", addr));
  endtask

  // Both resets from power-up, falling at 1 ns so that every asynchronous reset sees an edge
  task automatic power_on();
    logic [31:0] id;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(clk_period * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    repeat (6) @(posedge hclk);
    armed = 1'b1;
    reg_read(ID, id);
    if (id !== {24'h4C5A43, 8'(LANES)}) other_error($sformatf("ID reads %h", id));
    note($sformatf("out of reset, ID %h", id));
  endtask

  // Core reset of RESET_CYCLES clk cycles in the functional mode, then RUN again
  task automatic core_reset();
    logic [31:0] status;
    bit up;
    @(posedge clk);
    #(DRIVE) scan_mode = 1'b0;
    @(posedge clk);
    #(clk_period * 0.37) rst_n = 1'b0;
    cycles(RESET_CYCLES);
    if (s_bs_tvalid !== 1'b0 || s_bs_tlast !== 1'b0 || s_pix_tready !== 1'b0)
      other_error($sformatf("bs_tvalid %b, bs_tlast %b or pix_tready %b high late in a core reset",
                            s_bs_tvalid, s_bs_tlast, s_pix_tready));
    #(clk_period * 0.61) rst_n = 1'b1;
    up = 1'b0;
    for (int i = 0; i < 20 && !up; i++) begin
      reg_read(STATUS, status);
      up = status[0] === 1'b0;
    end
    if (!up) time_out("STATUS.CORE_RESET still set after the core reset");
    reg_write(IRQ_STATUS, 32'h7);
    note("core reset done");
  endtask

  // Pulse rst_n low between two rising edges, from fall to fall + width in periods after an edge
  bit pulse_low = 1'b0;
  int pulse_edges = 0;

  always @(posedge clk) if (pulse_low) pulse_edges++;

  task automatic short_pulse(real fall, real width);
    @(posedge clk);
    #(clk_period * fall);
    pulse_low = 1'b1;
    rst_n = 1'b0;
    #(clk_period * width);
    rst_n = 1'b1;
    pulse_low = 1'b0;
  endtask

  // One variant: a tile runs in scan mode until beat stall (-1 for the last) waits with bs_tready
  // low, rst_n pulses, and the hub then takes the beat
  localparam int TILE = 3;

  // The port may still send the one beat staged behind the waiting one, the next of the cut tile
  // in order, as release 1.1 does. The hub discards the cut tile, so that beat is harmless.
  localparam int STAGED_BEATS = 1;

  task automatic run_variant(string name, int stall, real fall, real width);
    logic [36:0] waiting;
    int waited, repeats;

    variants_run++;
    variant_failed = 1'b0;
    if (stall < 0) stall = len_file[TILE] - 1;
    note($sformatf("variant %0d: %s, beat %0d of tile %0d waits, rst_n low from %0.2f to %0.2f of a clk period",
                   variants_run, name, stall, TILE, fall, fall + width));
    if (stall + 1 < len_file[TILE] && expected_beat(TILE, stall + 1) === expected_beat(TILE, stall))
      other_error("the waiting beat equals the next one, so a repeat cannot be told from it");

    // tile in scan mode, stalled ahead of the chosen beat
    reg_write(CTRL, 32'h1);
    cycles(1);
    #(DRIVE) scan_mode = 1'b1;
    stall_beat = stall;
    hub_mode = HUB_STALL;
    sink_tile = TILE;
    sink_beat = 0;
    src_beat = 0;
    src_tile = TILE;
    waited = 0;
    while (!(sink_beat == stall && s_bs_tvalid === 1'b1 && s_bs_tready === 1'b0)) begin
      cycles(1);
      if (++waited > TILE_TIMEOUT) time_out($sformatf("beat %0d of tile %0d never offered", stall, TILE));
    end
    cycles(HOLD_CYCLES);
    waiting = sampled_beat();
    if (s_bs_tvalid !== 1'b1 || waiting !== expected_beat(TILE, stall))
      other_error($sformatf("waiting beat %h, expected %h", waiting, expected_beat(TILE, stall)));
    note($sformatf("beat %0d waits: %h, last %b", stall, waiting, waiting[36]));

    // short reset, which must see no rising edge
    pulse_edges = 0;
    short_pulse(fall, width);
    if (pulse_edges != 0) other_error("the rst_n pulse covered a rising clk edge");
    sink_tile = -1;
    hub_mode = HUB_HOLD;

    // the beat is held while the hub waits
    cycles(HOLD_CYCLES);
    if (s_bs_tvalid !== 1'b1 || sampled_beat() !== waiting)
      port_error($sformatf("waiting beat withdrawn or changed before the hub took it: bs_tvalid %b, beat %h",
                           s_bs_tvalid, sampled_beat()));

    // the hub takes it once, then at most the staged beat, and bs_tvalid falls
    taken_after.delete();
    recording = 1'b1;
    hub_mode = HUB_OPEN;
    cycles(WATCH_CYCLES);
    recording = 1'b0;
    repeats = 0;
    foreach (taken_after[i]) if (taken_after[i] === waiting) repeats++;
    note($sformatf("after the pulse: %0d beats taken in %0d cycles with bs_tready high, %0d of them the waiting beat",
                   taken_after.size(), WATCH_CYCLES, repeats));
    for (int i = 0; i < taken_after.size() && i < 3; i++) note($sformatf("  taken: %h", taken_after[i]));
    if (taken_after.size() == 0) port_error("waiting beat not taken after bs_tready rose");
    else if (taken_after[0] !== waiting)
      port_error($sformatf("first beat taken %h is not the waiting beat %h", taken_after[0], waiting));
    if (repeats > 1) port_error($sformatf("waiting beat taken %0d times", repeats));
    for (int i = 1; i < taken_after.size() && repeats <= 1; i++) begin
      if (i > STAGED_BEATS || stall + i >= len_file[TILE] || taken_after[i] !== expected_beat(TILE, stall + i)) begin
        port_error($sformatf("%0d beats taken after the waiting one, the first %h where at most %0d staged beat of the tile may follow",
                             taken_after.size() - 1, taken_after[i], STAGED_BEATS));
        break;
      end
    end
    if (s_bs_tvalid !== 1'b0) port_error("bs_tvalid still high at the end of the watch");

    // no beat until the next tile, through a core reset
    quiet = 1'b1;
    quiet_offers = 0;
    cycles(QUIET_CYCLES);
    core_reset();
    cycles(QUIET_CYCLES);
    quiet = 1'b0;
    if (quiet_offers != 0) note($sformatf("bs_tvalid high in %0d cycles with no tile outstanding", quiet_offers));
    if (variant_failed) variants_failed++;
    note($sformatf("variant %0d: %s", variants_run, variant_failed ? "FAIL" : "pass"));
  endtask

  // A whole tile after the core reset, hub ready 70% of the cycles
  task automatic run_final_tile(int tile);
    logic [31:0] irq_status;
    int waited;
    note($sformatf("tile %0d in the functional mode after the core reset", tile));
    reg_write(CTRL, 32'h1);
    tile_done = 1'b0;
    sink_tile = tile;
    sink_beat = 0;
    hub_mode = HUB_RANDOM;
    src_beat = 0;
    src_tile = tile;
    waited = 0;
    while (!tile_done) begin
      cycles(1);
      if (++waited > TILE_TIMEOUT) time_out($sformatf("tile %0d not out after %0d cycles", tile, waited));
    end
    hub_mode = HUB_OPEN;
    quiet = 1'b1;
    quiet_offers = 0;
    cycles(QUIET_CYCLES);
    quiet = 1'b0;
    reg_read(IRQ_STATUS, irq_status);
    if (irq_status[0] !== 1'b1) other_error($sformatf("IRQ_STATUS %h without TILE_DONE after the tile", irq_status));
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    load_vectors();
    power_on();
    run_variant("beat in mid-tile, pulse in the high phase", 12, 0.15, 0.30);
    run_variant("beat in mid-tile, pulse in the low phase", 12, 0.55, 0.30);
    run_variant("beat in mid-tile, pulse across the falling edge", 12, 0.35, 0.30);
    run_variant("last beat of the tile, pulse in the high phase", -1, 0.10, 0.25);
    run_variant("last beat of the tile, pulse across the falling edge", -1, 0.40, 0.30);
    run_final_tile(1);
    finish_bench();
  end

endmodule
