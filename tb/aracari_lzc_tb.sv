// Aracari-LZC top-level testbench
`timescale 1ns/1ps

module aracari_lzc_tb;

  localparam int LANES = 4;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam int TILE_BEATS = 1024;
  localparam int CODE_BEATS = 4096;
  localparam int CASE_TILES = 16;
  localparam int POOL_TILES = 24;
  localparam int MAX_ERRORS = 20;

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] BUDGET = 32'h04;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] IRQ_STATUS = 32'h0C;
  localparam logic [31:0] IRQ_ENABLE = 32'h10;
  localparam logic [31:0] ID = 32'h14;

  localparam logic [31:0] TILE_DONE = 32'h1;
  localparam logic [31:0] FRAMING = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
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
  logic        bs_tready = 1'b0;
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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  aracari_lzc dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .bs_tlast      (bs_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, each noting the time of its own rising edges before anything else sees them
  real     clk_period = 8.695;
  int      clk_cycle = 0;
  realtime clk_edge = -1.0;
  realtime hclk_edge = -1.0;
  realtime hresetn_fall = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (!clk) begin
        clk_edge = $realtime;
        count_reset_edges();
      end
      clk = ~clk;
    end
  end

  // Number the clk edges of a core reset as the synchronizer sees rst_n: reset_edge is 1 at the
  // first edge with rst_n low, release_edge is 1 at the first edge with rst_n high again and 0
  // while rst_n stays low. Both stop at a large value.
  localparam int FAR = 1 << 20;

  int reset_edge = FAR;
  int release_edge = FAR;
  bit rst_n_at_edge = 1'b1;

  function automatic void count_reset_edges();
    if (!rst_n) begin
      reset_edge = rst_n_at_edge ? 1 : (reset_edge < FAR ? reset_edge + 1 : FAR);
      release_edge = 0;
    end else begin
      if (reset_edge < FAR) reset_edge++;
      if (release_edge < FAR) release_edge++;
    end
    rst_n_at_edge = rst_n;
  endfunction

  // stream ports closed from edge 4 of a core reset to edge 6 after its release
  function automatic bit ports_closed();
    return reset_edge >= 4 && reset_edge < FAR && release_edge < 7;
  endfunction

  // STATUS.CORE_RESET starts to rise at edge 5 of a core reset, and the core is out of
  // reset from edge 6 after the release
  function automatic bit core_reset_crossing();
    return reset_edge >= 5 && reset_edge < FAR && release_edge < 6;
  endfunction

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (!hclk) hclk_edge = $realtime;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // reporting
  string test_name = "workload";
  int    errors = 0;
  bit    closing = 1'b0;
  bit    armed = 1'b0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void note(string text);
    if (!closing) $display("[%s] %s", now(), text);
  endfunction

  function automatic void fail(string text);
    if (closing) return;
    errors++;
    $display("[%s] ERROR %s", now(), text);
  endfunction

  task automatic finish_bench();
    closing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) if (errors >= MAX_ERRORS && !closing) begin
    $display("too many errors, run stopped");
    finish_bench();
  end

  // seeded generator, the same in every simulator
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // vector pool
  string case_dir = "tests/cases";

  logic [48:0] pix_file [0:CASE_TILES*TILE_BEATS];
  logic [39:0] bs_file [0:CASE_TILES*CODE_BEATS];
  logic [31:0] len_file [0:CASE_TILES];
  logic [31:0] budget_file [0:1];

  logic [47:0] pix_pool [0:POOL_TILES*TILE_BEATS-1];
  logic [39:0] bs_pool [0:POOL_TILES*CODE_BEATS-1];
  int          pool_len [POOL_TILES];
  string       pool_name [POOL_TILES];
  int          pool_used = 0;

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // read NAME.{pix,bs,len,budget}.hex into the pool
  task automatic load_case(input string name, output int first, output int count, output int budget);
    string base;
    int offset;
    bit ok;
    base = {case_dir, "/", name};
    first = pool_used;
    count = 0;
    budget = 0;
    ok = 1'b1;
    foreach (pix_file[i]) pix_file[i] = {1'b1, 48'd0};
    foreach (bs_file[i]) bs_file[i] = 40'h80_0000_0000;
    foreach (len_file[i]) len_file[i] = '0;
    foreach (budget_file[i]) budget_file[i] = 32'hFFFF_FFFF;
    if (!file_present({base, ".pix.hex"}) || !file_present({base, ".bs.hex"}) ||
        !file_present({base, ".len.hex"}) || !file_present({base, ".budget.hex"})) begin
      fail($sformatf("vector files of case %s missing in %s", name, case_dir));
      return;
    end
    $readmemh({base, ".pix.hex"}, pix_file);
    $readmemh({base, ".bs.hex"}, bs_file);
    $readmemh({base, ".len.hex"}, len_file);
    $readmemh({base, ".budget.hex"}, budget_file);
    while (count < CASE_TILES && len_file[count] != 0) count++;
    budget = budget_file[0];
    if (count == 0 || pool_used + count > POOL_TILES) ok = 1'b0;
    if (budget_file[0] > 32'hFFFF || budget_file[1] != 32'hFFFF_FFFF) ok = 1'b0;
    if (pix_file[count * TILE_BEATS][48] != 1'b1) ok = 1'b0;
    offset = 0;
    for (int t = 0; t < count && ok; t++) begin
      int id;
      id = pool_used + t;
      pool_name[id] = $sformatf("%s[%0d]", name, t);
      pool_len[id] = len_file[t];
      if (pool_len[id] > CODE_BEATS) ok = 1'b0;
      for (int j = 0; j < TILE_BEATS && ok; j++) begin
        if (pix_file[t * TILE_BEATS + j][48]) ok = 1'b0;
        pix_pool[id * TILE_BEATS + j] = pix_file[t * TILE_BEATS + j][47:0];
      end
      for (int j = 0; j < pool_len[id] && ok; j++) begin
        logic [39:0] beat;
        beat = bs_file[offset + j];
        bs_pool[id * CODE_BEATS + j] = beat;
        if (beat[39:37] != 3'b000) ok = 1'b0;
        else if (beat[36] != (j == pool_len[id] - 1)) ok = 1'b0;
        else if (!beat[36] && beat[35:32] != 4'b1111) ok = 1'b0;
        else if (!(beat[35:32] inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) ok = 1'b0;
        else if ((beat[31:0] & ~keep_mask(beat[35:32])) != 0) ok = 1'b0;
      end
      offset += pool_len[id];
    end
    if (ok && bs_file[offset][39] != 1'b1) ok = 1'b0;
    if (!ok) begin
      fail($sformatf("vector files of case %s are malformed", name));
      count = 0;
      return;
    end
    pool_used += count;
    note($sformatf("case %s: %0d tiles, budget %0d", name, count, budget));
  endtask

  function automatic logic [31:0] keep_mask(logic [3:0] keep);
    return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  endfunction

  function automatic int coded_bytes(int id);
    logic [3:0] keep;
    keep = bs_pool[id * CODE_BEATS + pool_len[id] - 1][35:32];
    return 4 * (pool_len[id] - 1) + keep[0] + keep[1] + keep[2] + keep[3];
  endfunction

  // expected stream of a tile cut at a budget, from its full stream
  function automatic int expected_len(int id, int budget);
    if (budget == 0 || budget >= coded_bytes(id)) return pool_len[id];
    return (budget + 3) / 4;
  endfunction

  function automatic logic [39:0] expected_beat(int id, int index, int budget);
    logic [39:0] beat;
    int bytes;
    beat = bs_pool[id * CODE_BEATS + index];
    if (budget == 0 || budget >= coded_bytes(id)) return beat;
    if (index == expected_len(id, budget) - 1) begin
      bytes = budget - 4 * index;
      beat[35:32] = 4'((1 << bytes) - 1);
      beat[31:0] = beat[31:0] & keep_mask(beat[35:32]);
      beat[36] = 1'b1;
    end
    return beat;
  endfunction

  // pixel source and bitstream sink
  typedef struct {
    int id;
    int budget;
    int framing;
    int not_before;
  } tile_t;

  localparam int FRAME_OK = 0;
  localparam int FRAME_EARLY = 1;
  localparam int FRAME_MISSING = 2;
  localparam int FRAME_LATE = 3;

  tile_t src_tiles [$];
  tile_t expected [$];
  int    src_pos = 0;
  int    src_beat = 0;
  int    src_allow = 1 << 30;
  int    src_gap = 0;
  int    tiles_in = 0;
  bit    no_new_tile = 1'b0;
  bit    src_pause = 1'b0;

  int    bs_ready_percent = 100;
  bit    bs_ready_bursts = 1'b0;
  bit    hold_last = 1'b0;
  int    sink_beat = 0;
  int    tiles_out = 0;
  int    tiles_counted = 0;
  int    tlast_cycle [$];
  bit    bs_stalled = 1'b0;
  logic [36:0] bs_held = '0;
  bit    closed_before = 1'b0;
  bit    closing_before = 1'b0;
  int    pix_take_edge = FAR;
  int    bs_take_edge = FAR;
  int    first_tile_edge = -1;
  bit    first_beat_seen = 1'b0;

  // paced source: beat n of the run arrives at cycle floor(n * PACE_CYCLES / PACE_BEATS)
  localparam int PACE_CYCLES = 230;
  localparam int PACE_BEATS = 7;

  bit    pace = 1'b0;
  int    pace_start = 0;
  int    pace_total = 0;
  int    pace_arrived = 0;
  int    pace_taken = 0;
  int    pace_backlog = 0;

  // Sample at the falling edge and act at the next rising edge, so that the order of
  // processes at the edge cannot change what the bench sees.
  logic        s_pix_tvalid, s_pix_tready, s_bs_tvalid, s_bs_tready, s_bs_tlast, s_hresetn;
  logic [3:0]  s_bs_tkeep;
  logic [31:0] s_bs_tdata;

  always @(negedge clk) begin
    s_pix_tvalid = pix_tvalid;
    s_pix_tready = pix_tready;
    s_bs_tvalid = bs_tvalid;
    s_bs_tready = bs_tready;
    s_bs_tlast = bs_tlast;
    s_bs_tkeep = bs_tkeep;
    s_bs_tdata = bs_tdata;
    s_hresetn = hresetn;
  end

  function automatic logic tlast_for(int framing, int beat);
    case (framing)
      FRAME_EARLY: return beat == TILE_BEATS - 1 || beat == 300;
      FRAME_MISSING: return 1'b0;
      FRAME_LATE: return beat == TILE_BEATS - 1 || beat == 0;
      default: return beat == TILE_BEATS - 1;
    endcase
  endfunction

  function automatic void take_bitstream_beat();
    logic [39:0] got, want;
    tile_t tile;
    int length;
    got = {3'b000, s_bs_tlast, s_bs_tkeep, s_bs_tdata};
    if (expected.size() == 0) begin
      fail($sformatf("bitstream beat %h with no tile outstanding", got[36:0]));
      return;
    end
    tile = expected[0];
    length = expected_len(tile.id, tile.budget);
    want = expected_beat(tile.id, sink_beat, tile.budget);
    if (got !== want)
      fail($sformatf("tile %s beat %0d of %0d: got last %b keep %b data %h, expected last %b keep %b data %h",
                     pool_name[tile.id], sink_beat, length, got[36], got[35:32], got[31:0],
                     want[36], want[35:32], want[31:0]));
    sink_beat++;
    if (s_bs_tlast || sink_beat >= length) begin
      note($sformatf("tile %s out, %0d beats", pool_name[tile.id], sink_beat));
      expected.pop_front();
      sink_beat = 0;
      tiles_out++;
      tlast_cycle.push_back(clk_cycle);
      if (s_hresetn) tiles_counted++;
    end
  endfunction

  always @(posedge clk) begin
    bit pix_take, bs_take;
    pix_take = s_pix_tvalid && s_pix_tready === 1'b1;
    bs_take = s_bs_tvalid === 1'b1 && s_bs_tready;

    // bitstream rules, the only exception being the core reset's closing edge
    if (armed && bs_stalled && !closing_before &&
        (s_bs_tvalid !== 1'b1 || {s_bs_tlast, s_bs_tkeep, s_bs_tdata} !== bs_held))
      fail("bitstream beat changed or withdrawn while bs_tready was low");
    if (armed && s_bs_tvalid === 1'b1) begin
      if (!(s_bs_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("bs_tkeep %b is not contiguous from lane 0", s_bs_tkeep));
      else if (!s_bs_tlast && s_bs_tkeep != 4'b1111)
        fail($sformatf("bs_tkeep %b on a beat without bs_tlast", s_bs_tkeep));
      if ((s_bs_tdata & ~keep_mask(s_bs_tkeep)) != 0)
        fail($sformatf("bytes outside bs_tkeep are not zero: %h keep %b", s_bs_tdata, s_bs_tkeep));
    end
    if (armed && closed_before && (s_pix_tready !== 1'b0 || s_bs_tvalid !== 1'b0 || s_bs_tlast !== 1'b0))
      fail("pix_tready, bs_tvalid or bs_tlast high between edge 4 of a core reset and edge 7 after its release");
    bs_stalled = s_bs_tvalid === 1'b1 && s_bs_tready === 1'b0;
    bs_held = {s_bs_tlast, s_bs_tkeep, s_bs_tdata};
    closed_before = ports_closed();
    closing_before = reset_edge == 4;

    if (bs_take && armed) begin
      bs_take_edge = reset_edge;
      take_bitstream_beat();
    end

    // first bitstream beat of the run's first tile, which found every unit free
    if (armed && first_tile_edge >= 0 && !first_beat_seen && s_bs_tvalid === 1'b1) begin
      first_beat_seen = 1'b1;
      note($sformatf("first tile: bitstream from %0d cycles after its last pixel beat", clk_cycle - first_tile_edge));
      if (clk_cycle - first_tile_edge > first_beat_cycles_limit())
        fail($sformatf("first tile: %0d cycles from the last pixel beat to the first bitstream beat, above %0d",
                       clk_cycle - first_tile_edge, first_beat_cycles_limit()));
    end

    // pixel beat taken
    if (pix_take && armed) begin
      pix_take_edge = reset_edge;
      pace_taken++;
      if (src_beat == 0) begin
        if (no_new_tile) fail($sformatf("tile %s started while RUN is 0", pool_name[src_tiles[src_pos].id]));
        expected.push_back(src_tiles[src_pos]);
      end
      src_beat++;
      if (src_beat == TILE_BEATS) begin
        note($sformatf("tile %s in", pool_name[src_tiles[src_pos].id]));
        src_beat = 0;
        src_pos++;
        if (tiles_in == 0) first_tile_edge = clk_cycle;
        tiles_in++;
      end
    end

    // a core reset drops every tile in flight once its ports have closed, at its fourth edge
    if (reset_edge == 4 && armed) begin
      if (first_tile_edge >= 0 && !first_beat_seen) begin
        first_beat_seen = 1'b1;
        note("first tile dropped by a core reset before its bitstream, so its latency is not judged");
      end
      note($sformatf("core reset: %0d tiles dropped, bitstream at beat %0d, pixels at beat %0d",
                     expected.size(), sink_beat, src_beat));
      expected.delete();
      sink_beat = 0;
      src_beat = 0;
      no_new_tile = 1'b1;
    end

    // beats that have arrived at the paced source and wait there
    if (pace) begin
      while (pace_arrived < pace_total && pace_arrived * PACE_CYCLES / PACE_BEATS <= clk_cycle - pace_start)
        pace_arrived++;
      if (pace_arrived - pace_taken > pace_backlog) begin
        pace_backlog = pace_arrived - pace_taken;
        if (pace_backlog == 3)
          fail($sformatf("3 beats wait at the source from beat %0d of the run on, pix_tready %b", pace_taken, s_pix_tready));
      end
    end

    // next pixel beat, unless one waits for pix_tready; a cut tile is offered again from its start
    if (!(s_pix_tvalid && !pix_take) || reset_edge == 4) begin
      if (src_pos < src_tiles.size() && src_pos < src_allow &&
          clk_cycle + 1 >= src_tiles[src_pos].not_before && !chance(src_gap) && !src_pause &&
          (!pace || pace_taken < pace_arrived)) begin
        tile_t tile;
        tile = src_tiles[src_pos];
        pix_tvalid <= #DRIVE 1'b1;
        pix_tdata <= #DRIVE pix_pool[tile.id * TILE_BEATS + src_beat];
        pix_tlast <= #DRIVE tlast_for(tile.framing, src_beat);
      end else begin
        pix_tvalid <= #DRIVE 1'b0;
        pix_tlast <= #DRIVE 1'b0;
      end
    end

    // bitstream ready
    if (bs_ready_bursts && clk_cycle % 256 == 0)
      case (rand32() % 6)
        0: bs_ready_percent = 100;
        1: bs_ready_percent = 85;
        2: bs_ready_percent = 50;
        3: bs_ready_percent = 20;
        4: bs_ready_percent = 0;
        default: bs_ready_percent = 95;
      endcase
    if (hold_last && expected.size() != 0 && sink_beat == expected_len(expected[0].id, expected[0].budget) - 1)
      bs_tready <= #DRIVE 1'b0;
    else
      bs_tready <= #DRIVE chance(bs_ready_percent);
  end

  always @(negedge hresetn) tiles_counted = 0;

  // outputs change only at their own clock edge
  bit quiet = 1'b0;

  always @(pix_tready, bs_tvalid, bs_tlast, bs_tkeep, bs_tdata) begin
    if (armed && !at(clk_edge))
      fail("a bitstream or pix_tready output changed between clk edges");
    if (quiet) fail("a stream output changed in the idle window");
  end

  function automatic bit at(realtime t);
    return $realtime - t < 0.0005 && t - $realtime < 0.0005;
  endfunction

  // the slave may answer combinationally from its inputs, which move DRIVE after the edge
  always @(ahb_hreadyout, ahb_hresp) begin
    if (armed && !at(hclk_edge) && !at(hclk_edge + DRIVE) && !at(hresetn_fall))
      fail("ahb_hreadyout or ahb_hresp changed between hclk edges");
    if (quiet) fail("an AHB output changed in the idle window");
  end

  always @(irq) begin
    if (armed && !at(hclk_edge) && !at(hresetn_fall)) fail("irq changed between hclk edges");
    if (quiet) fail("irq changed in the idle window");
  end

  always @(ahb_hrdata, scan_out) if (quiet) fail("ahb_hrdata or scan_out changed in the idle window");

  // no X after reset
  always @(negedge clk)
    if (armed && $isunknown({pix_tready, bs_tdata, bs_tkeep, bs_tvalid, bs_tlast}))
      fail("X on a stream output");

  always @(negedge hclk)
    if (armed && $isunknown({ahb_hreadyout, ahb_hrdata, ahb_hresp, irq, scan_out}))
      fail("X on an AHB output, irq or scan_out");

  // AHB-Lite monitor
  int          lanes = 0;
  bit          mon_phase = 1'b0;
  logic [31:0] mon_addr;
  bit          mon_write;
  logic [2:0]  mon_size;
  int          mon_waits;
  bit          mon_error_first;
  int          mon_low_hclks;
  int          mon_high_hclks;
  int          rst_low_hclks = 0;
  int          rst_high_hclks = 0;
  int          enable_zero_hclks = 0;
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_budget = '0;
  logic [31:0] shadow_enable = '0;

  function automatic bit must_error(logic [31:0] addr, bit write, logic [2:0] size);
    if (addr[11:2] > 10'd5 || size != 3'd2 || addr[1:0] != 2'b00) return 1'b1;
    return write && (addr[4:2] == STATUS[4:2] || addr[4:2] == ID[4:2]);
  endfunction

  function automatic void check_completion();
    bit bad, refused;
    logic [31:0] reg_addr;
    reg_addr = {20'd0, mon_addr[11:2], 2'b00};
    refused = mon_error_first;
    if (refused && ahb_hresp !== 1'b1) fail("ERROR response not held for its second cycle");
    if (!refused && ahb_hresp !== 1'b0) fail("ahb_hresp high without the first ERROR cycle");
    if (must_error(mon_addr, mon_write, mon_size)) begin
      if (!refused)
        fail($sformatf("no ERROR for %s of %h size %0d", mon_write ? "write" : "read", mon_addr, mon_size));
      return;
    end
    if (mon_write && (reg_addr == CTRL || reg_addr == BUDGET)) begin
      if (refused && mon_high_hclks > 4) fail($sformatf("ERROR for a write to %h out of core reset", mon_addr));
      if (!refused && mon_low_hclks > 4) fail($sformatf("no ERROR for a write to %h in core reset", mon_addr));
    end else if (refused)
      fail($sformatf("ERROR for a %s of %h", mon_write ? "write" : "read", mon_addr));
    if (refused) return;
    if (mon_write) begin
      case (reg_addr)
        CTRL: shadow_ctrl = {31'd0, ahb_hwdata[0]};
        BUDGET: shadow_budget = {16'd0, ahb_hwdata[15:0]};
        IRQ_ENABLE: shadow_enable = {29'd0, ahb_hwdata[2:0]};
        default: ;
      endcase
      return;
    end
    case (reg_addr)
      CTRL: bad = mon_high_hclks > 4 && ahb_hrdata !== shadow_ctrl;
      BUDGET: bad = ahb_hrdata !== shadow_budget;
      STATUS: bad = ahb_hrdata[15:2] !== 14'd0;
      IRQ_STATUS: bad = ahb_hrdata[31:3] !== 29'd0;
      IRQ_ENABLE: bad = ahb_hrdata !== shadow_enable;
      ID: bad = ahb_hrdata[31:8] !== 24'h4C5A43 || (lanes != 0 && ahb_hrdata[7:0] != lanes[7:0]);
      default: bad = 1'b0;
    endcase
    if (bad) fail($sformatf("read of %h returned %h", mon_addr, ahb_hrdata));
  endfunction

  // hclk cycles since the core reset state last changed at the crossing's input
  always @(negedge hclk) begin
    if (!core_reset_crossing()) begin
      rst_high_hclks++;
      rst_low_hclks = 0;
    end else begin
      rst_low_hclks++;
      rst_high_hclks = 0;
      shadow_ctrl = '0;
    end
    if (!hresetn) begin
      if (armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
        fail("fabric reset: ahb_hreadyout low, ahb_hresp high or irq high");
      mon_phase = 1'b0;
      shadow_ctrl = '0;
      shadow_budget = '0;
      shadow_enable = '0;
    end else if (armed) begin
      if (mon_phase) begin
        if (ahb_hreadyout === 1'b1) begin
          check_completion();
          mon_phase = 1'b0;
        end else if (ahb_hresp === 1'b1) begin
          if (mon_error_first) fail("ERROR first cycle longer than one cycle");
          mon_error_first = 1'b1;
        end else begin
          mon_waits++;
          if (mon_error_first) fail("wait state after the first ERROR cycle");
          if (!(mon_write && mon_addr[11:2] == BUDGET[11:2]))
            fail($sformatf("wait state on a %s of %h", mon_write ? "write" : "read", mon_addr));
          if (mon_waits > 8) fail("BUDGET write held for more than 8 hclk cycles");
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("the slave answered with no transfer in its data phase");
      if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1) begin
        mon_phase = 1'b1;
        mon_addr = ahb_haddr;
        mon_write = ahb_hwrite;
        mon_size = ahb_hsize;
        mon_waits = 0;
        mon_error_first = 1'b0;
        mon_low_hclks = rst_low_hclks;
        mon_high_hclks = rst_high_hclks;
      end
      if (shadow_enable[2:0] == 3'b000) enable_zero_hclks++;
      else enable_zero_hclks = 0;
      if (enable_zero_hclks > 2 && irq === 1'b1) fail("irq high with IRQ_ENABLE at 0");
    end
  end

  // AHB-Lite master
  typedef struct {
    logic [31:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
  } transfer_t;

  transfer_t   xfers [$];
  logic [31:0] xfer_rdata [$];
  bit          xfer_error [$];
  int          xfer_waits [$];

  function automatic void ahb_add(logic [31:0] addr, bit write, logic [31:0] wdata = '0,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ, bit sel = 1'b1);
    transfer_t x;
    x.addr = addr;
    x.write = write;
    x.wdata = wdata;
    x.size = size;
    x.trans = trans;
    x.sel = sel;
    xfers.push_back(x);
  endfunction

  task automatic ahb_drive(int index);
    if (index < xfers.size()) begin
      ahb_hsel <= #DRIVE xfers[index].sel;
      ahb_haddr <= #DRIVE xfers[index].addr;
      ahb_htrans <= #DRIVE xfers[index].trans;
      ahb_hwrite <= #DRIVE xfers[index].write;
      ahb_hsize <= #DRIVE xfers[index].size;
    end else begin
      ahb_hsel <= #DRIVE 1'b0;
      ahb_htrans <= #DRIVE IDLE;
      ahb_hwrite <= #DRIVE 1'b0;
    end
  endtask

  // Issue the queued transfers back to back, each address phase in the data phase of the one
  // before. With at_edge set the caller stands just after an hclk edge, and the first address
  // phase is driven in this cycle.
  task automatic ahb_issue(bit at_edge = 1'b0);
    int address, data, count, guard;
    count = xfers.size();
    xfer_rdata.delete();
    xfer_error.delete();
    xfer_waits.delete();
    for (int i = 0; i < count; i++) begin
      xfer_rdata.push_back('0);
      xfer_error.push_back(1'b0);
      xfer_waits.push_back(0);
    end
    if (!at_edge) @(posedge hclk);
    ahb_drive(0);
    address = 0;
    data = -1;
    guard = 0;
    while (address < count || data >= 0) begin
      bit ready;
      @(negedge hclk);
      ready = ahb_hreadyout === 1'b1;
      if (data >= 0) begin
        if (ready) begin
          xfer_rdata[data] = ahb_hrdata;
          xfer_error[data] = ahb_hresp === 1'b1;
          data = -1;
        end else xfer_waits[data]++;
      end
      @(posedge hclk);
      if (ready && address < count) begin
        data = address;
        ahb_hwdata <= #DRIVE xfers[address].wdata;
        address++;
        ahb_drive(address);
      end
      if (++guard > 40 * (count + 1)) begin
        fail("AHB transfer never completed");
        finish_bench();
      end
    end
    xfers.delete();
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    ahb_add(addr, 1'b1, data);
    ahb_issue();
    if (xfer_error[0]) fail($sformatf("write of %h to %h refused", data, addr));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    ahb_add(addr, 1'b0);
    ahb_issue();
    data = xfer_rdata[0];
    if (xfer_error[0]) fail($sformatf("read of %h refused", addr));
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] want, logic [31:0] mask = '1);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, got, want, mask));
  endtask

  task automatic write_refused(logic [31:0] addr, logic [31:0] data);
    ahb_add(addr, 1'b1, data);
    ahb_issue();
    if (!xfer_error[0]) fail($sformatf("write of %h to %h not refused", data, addr));
  endtask

  // transfers with their expected answers, issued back to back
  bit          want_error [$];
  bit          want_read [$];
  logic [31:0] want_data [$];

  function automatic void ahb_expect_write(logic [31:0] addr, logic [31:0] data, bit refused = 1'b0,
                                           logic [2:0] size = 3'd2);
    ahb_add(addr, 1'b1, data, size);
    want_error.push_back(refused);
    want_read.push_back(1'b0);
    want_data.push_back('0);
  endfunction

  function automatic void ahb_expect_read(logic [31:0] addr, logic [31:0] data);
    ahb_add(addr, 1'b0);
    want_error.push_back(1'b0);
    want_read.push_back(1'b1);
    want_data.push_back(data);
  endfunction

  task automatic ahb_check(string what);
    ahb_issue();
    foreach (want_error[i]) begin
      if (xfer_error[i] != want_error[i])
        fail($sformatf("%s: transfer %0d %s", what, i, want_error[i] ? "not refused" : "refused"));
      else if (want_read[i] && xfer_rdata[i] !== want_data[i])
        fail($sformatf("%s: read %0d returned %h, expected %h", what, i, xfer_rdata[i], want_data[i]));
    end
    want_error.delete();
    want_read.delete();
    want_data.delete();
  endtask

  task automatic check_irq(bit want, string when);
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    if (irq !== want) fail($sformatf("irq is %b %s", irq, when));
  endtask

  // waits
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic int tile_cycles_limit();
    return 65536 / (lanes == 0 ? 2 : lanes);
  endfunction

  // cycles a tile on the coding side, whose group cadence does not depend on the data
  function automatic int coding_side_cycles();
    return lanes == 4 ? 15724 : 31060;
  endfunction

  // Cycles from a tile's last pixel beat to its first bitstream beat, when the lifting engine
  // and the coding side are free: lifting, the maxima pass and 40 for the rest
  function automatic int first_beat_cycles_limit();
    return lanes == 4 ? 5659 + 1100 + 40 : 7677 + 2100 + 40;
  endfunction

  task automatic wait_out(int count, int cycles);
    int waited = 0;
    while (tiles_out < count) begin
      @(posedge clk);
      if (++waited > cycles) begin
        fail($sformatf("timeout: %0d of %0d tiles out after %0d cycles", tiles_out, count, cycles));
        finish_bench();
      end
    end
  endtask

  task automatic wait_in(int count, int cycles);
    int waited = 0;
    while (tiles_in < count) begin
      @(posedge clk);
      if (++waited > cycles) begin
        fail($sformatf("timeout: %0d of %0d tiles in after %0d cycles", tiles_in, count, cycles));
        finish_bench();
      end
    end
  endtask

  task automatic wait_beats(int tile_count, int beats, int cycles);
    int waited = 0;
    while (tiles_out < tile_count || (tiles_out == tile_count && sink_beat < beats)) begin
      @(posedge clk);
      if (++waited > cycles) begin
        fail($sformatf("timeout: bitstream of tile %0d short of beat %0d", tile_count, beats));
        finish_bench();
      end
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS.CORE_RESET still 1 after the core reset ended");
  endtask

  // tile queue
  task automatic queue_tiles(int first, int count, int budget, int framing = FRAME_OK, int not_before = 0);
    for (int t = 0; t < count; t++) begin
      tile_t tile;
      tile.id = first + t;
      tile.budget = budget;
      tile.framing = framing;
      tile.not_before = not_before;
      src_tiles.push_back(tile);
    end
  endtask

  // both resets fall at 1 ns, so that every asynchronous reset sees an edge
  task automatic start_run();
    logic [31:0] id;
    #1.0;
    rst_n = 1'b0;
    hresetn_fall = $realtime;
    hresetn = 1'b0;
    wait_hclk(4);
    #(clk_period * 0.3) rst_n = 1'b1;
    wait_hclk(3);
    hresetn <= #DRIVE 1'b1;
    wait_hclk(6);
    armed = 1'b1;
    reg_read(ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h4C5A43 || lanes != LANES) begin
      fail($sformatf("ID reads %h, expected %0d lanes", id, LANES));
      lanes = LANES;
    end
    note($sformatf("%s: %0d lanes", test_name, lanes));
  endtask

  // BUSY may trail the last beat while a cut tile's coder stops
  task automatic wait_not_busy();
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(STATUS, status);
      if (!status[1]) return;
      if (waited > tile_cycles_limit()) break;
      wait_clk(100);
      waited += 100;
    end
    fail("STATUS.BUSY still set a tile interval after the last tile");
  endtask

  // STATUS and IRQ_STATUS at the end of a run
  task automatic end_checks(logic [31:0] irq_status);
    logic [31:0] status;
    wait_hclk(20);
    if (expected.size() != 0 || sink_beat != 0)
      fail($sformatf("%0d tiles still expected on the bitstream", expected.size()));
    wait_not_busy();
    reg_read(STATUS, status);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS %h: BUSY or CORE_RESET set at the end", status));
    if (status[31:16] !== 16'(tiles_counted))
      fail($sformatf("STATUS.TILES %0d, %0d tiles left since the fabric reset", status[31:16], tiles_counted));
    reg_expect(IRQ_STATUS, irq_status);
  endtask

  // runs
  task automatic run_workload();
    int first, count, budget, worst;
    load_case("workload", first, count, budget);
    if (count > 4) count = 4;
    queue_tiles(first, count, budget);
    if (budget != 0) reg_write(BUDGET, budget);
    reg_write(CTRL, 1);
    wait_out(count, (count + 2) * tile_cycles_limit());
    worst = 0;
    for (int i = 1; i < tlast_cycle.size(); i++)
      if (tlast_cycle[i] - tlast_cycle[i - 1] > worst) worst = tlast_cycle[i] - tlast_cycle[i - 1];
    $display("FIGURE tile_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);
    if (worst > tile_cycles_limit())
      fail($sformatf("tile interval %0d cycles above %0d", worst, tile_cycles_limit()));
    if (worst > coding_side_cycles())
      fail($sformatf("tile interval %0d cycles above the coding side's %0d", worst, coding_side_cycles()));
    end_checks(TILE_DONE);
  endtask

  // Three tiles back to back give the full-load interval, and two more follow at twice that interval.
  // The window is the second of those periods, so that the first one takes up the end of full load.
  task automatic run_half_load();
    int first, count, budget, interval, period, offer;
    load_case("workload", first, count, budget);
    if (count < 4) begin
      fail("half_load needs four workload tiles");
      return;
    end
    if (budget != 0) reg_write(BUDGET, budget);

    // measure the full-load interval while the loader fills the third tile
    queue_tiles(first, 3, budget);
    reg_write(CTRL, 1);
    wait_out(1, 3 * tile_cycles_limit());
    if (tiles_in != 2) fail("half load: the third tile was loaded before the first was out");
    wait_out(2, tile_cycles_limit());
    if (tiles_in != 3) fail("half load: the third tile was not loaded while the second was coded");
    interval = tlast_cycle[1] - tlast_cycle[0];
    period = 2 * interval;
    note($sformatf("full-load interval %0d cycles, half-load period %0d cycles", interval, period));
    $display("FIGURE half_load_period %0d", period);

    // offer the fourth tile and then the first again, a period apart, once the third is out
    wait_out(3, tile_cycles_limit());
    offer = clk_cycle + 16;
    queue_tiles(first + 3, 1, budget, FRAME_OK, offer);
    queue_tiles(first, 1, budget, FRAME_OK, offer + period);

    // window over the second period
    while (clk_cycle < offer + period) @(posedge clk);
    if (tiles_out != 4) fail("half load: the first half-load tile was not coded within its period");
    $display("FIGURE half_load_start_ns %0d", longint'($realtime));
    while (clk_cycle < offer + 2 * period) @(posedge clk);
    if (tiles_out != 5) fail("half load: the second half-load tile was not coded within its period");
    $display("FIGURE half_load_end_ns %0d", longint'($realtime));
    end_checks(TILE_DONE);
  endtask

  task automatic run_idle();
    int first, count, budget;
    load_case("workload", first, count, budget);
    queue_tiles(first, 1, budget);
    reg_write(CTRL, 1);
    wait_out(1, 3 * tile_cycles_limit());
    wait_not_busy();
    reg_expect(STATUS, 32'h0001_0000);
    wait_hclk(4);
    quiet = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_clk(20000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    quiet = 1'b0;
    end_checks(TILE_DONE);
  endtask

  task automatic run_mixed();
    int first, count, budget;
    logic [31:0] value;
    load_case("mixed", first, count, budget);
    if (count > 4) count = 4;
    queue_tiles(first, count, budget);
    if (budget != 0) reg_write(BUDGET, budget);
    reg_write(IRQ_ENABLE, TILE_DONE);
    reg_write(CTRL, 1);
    for (int t = 1; t <= count; t++) begin
      int waited = 0;
      while (irq !== 1'b1) begin
        @(posedge hclk);
        if (++waited > 3 * tile_cycles_limit()) begin
          fail("no tile interrupt");
          finish_bench();
        end
      end
      if (tiles_out != t) fail($sformatf("tile interrupt with %0d tiles out, expected %0d", tiles_out, t));
      reg_read(STATUS, value);
      if (int'(value[31:16]) != t) fail($sformatf("STATUS.TILES %0d after tile %0d", value[31:16], t));
      if (t < count && !value[1]) fail("STATUS.BUSY clear with tiles in flight");
      reg_expect(IRQ_STATUS, TILE_DONE);
      reg_write(IRQ_STATUS, TILE_DONE);
      check_irq(1'b0, "after TILE_DONE was cleared");
    end
    end_checks(32'h0);
  endtask

  task automatic run_cut();
    int cut_first, cut_count, cut_budget;
    int small_first, small_count, small_budget;
    int mixed_first, mixed_count, mixed_budget;
    load_case("cut", cut_first, cut_count, cut_budget);
    load_case("small", small_first, small_count, small_budget);
    load_case("mixed", mixed_first, mixed_count, mixed_budget);
    if (cut_count < 2 || small_count < 2) begin
      fail("cut needs two tiles of each case");
      return;
    end

    // a cut stream is the start of the full one
    for (int c = 0; c < cut_count + small_count; c++) begin
      int id, budget, match;
      id = c < cut_count ? cut_first + c : small_first + c - cut_count;
      budget = c < cut_count ? cut_budget : small_budget;
      match = -1;
      for (int m = mixed_first; m < mixed_first + mixed_count && match < 0; m++) begin
        bit same = 1'b1;
        for (int j = 0; j < TILE_BEATS && same; j++)
          if (pix_pool[id * TILE_BEATS + j] != pix_pool[m * TILE_BEATS + j]) same = 1'b0;
        if (same) match = m;
      end
      if (match < 0) continue;
      if (expected_len(match, budget) != pool_len[id]) begin
        fail($sformatf("vectors: %s is %0d beats, %s cut at %0d bytes gives %0d", pool_name[id],
                       pool_len[id], pool_name[match], budget, expected_len(match, budget)));
        continue;
      end
      for (int j = 0; j < pool_len[id]; j++)
        if (expected_beat(match, j, budget) != bs_pool[id * CODE_BEATS + j]) begin
          fail($sformatf("vectors: %s beat %0d differs from %s cut at %0d bytes", pool_name[id], j,
                         pool_name[match], budget));
          break;
        end
    end

    // a stalled bitstream keeps a cut tile draining while the next one starts
    reg_write(BUDGET, cut_budget);
    queue_tiles(cut_first, 2, cut_budget);
    queue_tiles(small_first, 2, small_budget);
    bs_ready_bursts = 1'b1;
    reg_write(CTRL, 1);

    // the hub stalls at the end of the first tile
    wait_beats(0, expected_len(cut_first, cut_budget) - 3, 3 * tile_cycles_limit());
    bs_ready_bursts = 1'b0;
    bs_ready_percent = 0;
    wait_clk(3000);
    bs_ready_bursts = 1'b1;

    // a budget written while a tile codes applies from the next tile
    wait_beats(1, 1, 3 * tile_cycles_limit());
    reg_write(BUDGET, small_budget);
    note($sformatf("BUDGET %0d written during tile %s", small_budget, pool_name[cut_first + 1]));
    wait_out(4, 8 * tile_cycles_limit());
    bs_ready_bursts = 1'b0;
    bs_ready_percent = 100;
    end_checks(TILE_DONE);
  endtask

  task automatic run_backpressure();
    int first, count, budget;
    load_case("mixed", first, count, budget);
    if (count > 4) count = 4;
    queue_tiles(first, count, budget);
    if (budget != 0) reg_write(BUDGET, budget);
    src_gap = 30;
    bs_ready_bursts = 1'b1;
    reg_write(CTRL, 1);
    wait_out(count, (count + 3) * tile_cycles_limit() * 2);
    bs_ready_bursts = 1'b0;
    bs_ready_percent = 100;
    end_checks(TILE_DONE);
  endtask

  // rst_n between clk edges; the ports hold through edge 3 and close on edge 4
  task automatic core_reset_fall(string where);
    bit ready_before, valid_before;
    ready_before = pix_tready;
    valid_before = bs_tvalid;
    rst_n = 1'b0;
    note($sformatf("core reset %s: pix_tready %b, pix_tvalid %b, bs_tvalid %b, bs_tready %b",
                   where, pix_tready, pix_tvalid, bs_tvalid, bs_tready));
    #(clk_period * 0.2);
    if (pix_tready !== ready_before || bs_tvalid !== valid_before)
      fail("pix_tready or bs_tvalid moved before the clk edge");
  endtask

  task automatic wait_ports_closed();
    while (reset_edge != 4) @(posedge clk);
    #(clk_period * 0.2);
    if (pix_tready !== 1'b0 || bs_tvalid !== 1'b0 || bs_tlast !== 1'b0)
      fail("pix_tready, bs_tvalid or bs_tlast still high after the fourth clk edge of a core reset");
  endtask

  // registers seen from the fabric during the reset, then the release
  task automatic core_reset_release(int budget, logic [31:0] irq_status);
    wait_hclk(6);
    reg_expect(STATUS, {16'(tiles_counted), 16'h1}, 32'hFFFF_0001);
    reg_expect(CTRL, 32'h0);
    write_refused(CTRL, 32'h1);
    write_refused(BUDGET, 32'h55);
    reg_expect(BUDGET, budget);
    reg_expect(IRQ_STATUS, irq_status);
    if (irq !== |(irq_status & (TILE_DONE | FRAMING)))
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, irq_status, TILE_DONE | FRAMING));
    wait_clk(10);
    #(clk_period * 0.61);
    rst_n = 1'b1;

    // first hclk cycle after the release
    reg_write(IRQ_ENABLE, 32'h7);
    check_irq(1'b1, "with IRQ_STATUS.CORE_RESET enabled");
    wait_core_out_of_reset();
    reg_expect(CTRL, 32'h0);
    reg_write(IRQ_STATUS, irq_status);
    check_irq(1'b0, "after IRQ_STATUS was cleared");
    reg_write(IRQ_ENABLE, TILE_DONE | FRAMING);
    wait_clk(150);
    if (src_beat != 0 || expected.size() != 0) fail("a pixel beat was taken after the core reset");
  endtask

  // rst_n with both streams active
  task automatic core_reset_pulse(string where, bit in_bitstream, int budget);
    for (int i = 0; i < 1000; i++) begin
      @(posedge clk);
      #(clk_period * 0.37);
      if (in_bitstream ? bs_tvalid === 1'b1 : pix_tready === 1'b1) break;
    end
    core_reset_fall(where);
    wait_ports_closed();
    core_reset_release(budget, CORE_RESET);
  endtask

  // Hold a beat back, start a core reset and offer the beat first at edge take_edge: the last
  // bitstream beat of a tile, or a pixel beat in the middle of loading. Up to edge 4 it is
  // taken, and the tile of a last bitstream beat is counted.
  task automatic core_reset_boundary(bit in_bitstream, int take_edge, int budget);
    string where;
    int out_before, counted_before, waited;
    logic [31:0] irq_status;
    where = $sformatf("with a %s beat held for edge %0d", in_bitstream ? "last bitstream" : "pixel", take_edge);
    waited = 0;
    if (in_bitstream) begin
      hold_last = 1'b1;
      while (!(bs_tvalid === 1'b1 && bs_tlast === 1'b1 && bs_tready === 1'b0)) begin
        @(negedge clk);
        if (bs_tvalid === 1'b1 && bs_tlast === 1'b0 && expected.size() != 0 &&
            sink_beat == expected_len(expected[0].id, expected[0].budget) - 1) begin
          fail($sformatf("boundary reset: beat %0d of tile %s has no bs_tlast, so the tile was not cut at %0d bytes",
                         sink_beat, pool_name[expected[0].id], expected[0].budget));
          finish_bench();
        end
        if (++waited > 3 * tile_cycles_limit()) begin
          fail("boundary reset: no last bitstream beat");
          finish_bench();
        end
      end
    end else begin
      while (src_beat < 300) begin
        @(negedge clk);
        if (++waited > 3 * tile_cycles_limit()) begin
          fail("boundary reset: no tile loading");
          finish_bench();
        end
      end
      src_pause = 1'b1;
      wait_clk(20);
      if (pix_tvalid !== 1'b0 || pix_tready !== 1'b1) fail("boundary reset: loader not waiting for a beat");
    end
    reg_write(IRQ_STATUS, 32'h7);
    out_before = tiles_out;
    counted_before = tiles_counted;
    pix_take_edge = FAR;
    bs_take_edge = FAR;

    @(posedge clk);
    #(clk_period * 0.37);
    core_reset_fall(where);
    while (reset_edge != take_edge - 2) @(posedge clk);
    #(clk_period * 0.5);
    hold_last = 1'b0;
    src_pause = 1'b0;
    wait_ports_closed();
    wait_clk(4);

    if (in_bitstream && take_edge <= 4) begin
      if (bs_take_edge != take_edge || tiles_out != out_before + 1)
        fail($sformatf("last bitstream beat offered for edge %0d of the core reset not taken", take_edge));
    end else if (in_bitstream) begin
      if (bs_take_edge != FAR || tiles_out != out_before)
        fail($sformatf("last bitstream beat taken at edge %0d of the core reset", bs_take_edge));
    end else if (take_edge <= 4) begin
      if (pix_take_edge != take_edge)
        fail($sformatf("pixel beat offered for edge %0d of the core reset not taken", take_edge));
    end else if (pix_take_edge != FAR)
      fail($sformatf("pixel beat taken at edge %0d of the core reset", pix_take_edge));
    irq_status = CORE_RESET | (tiles_counted != counted_before ? TILE_DONE : 32'h0);
    core_reset_release(budget, irq_status);
  endtask

  task automatic run_core_reset();
    int first, count, budget, reset_budget;
    load_case("mixed", first, count, budget);
    if (count < 4) begin
      fail("core_reset needs four mixed tiles");
      return;
    end
    if (budget != 0) reg_write(BUDGET, budget);
    queue_tiles(first, 4, budget);
    queue_tiles(first + 1, 1, budget);
    reg_write(IRQ_ENABLE, TILE_DONE | FRAMING);
    reg_write(CTRL, 1);

    // in the middle of a bitstream
    wait_beats(0, 40, 3 * tile_cycles_limit());
    core_reset_pulse("in a bitstream", 1'b1, budget);
    reg_expect(STATUS, {16'(tiles_counted), 16'h0}, 32'hFFFF_0003);
    no_new_tile = 1'b0;
    reg_write(CTRL, 1);

    // in the middle of loading
    while (!(src_pos == 3 && src_beat >= 500)) begin
      @(posedge clk);
      if (src_pos > 3) begin
        fail("tile loading passed the reset point");
        break;
      end
    end

    // a BUDGET write still crossing into the core when the reset comes, sent again after it
    reset_budget = budget == 0 ? 150 : budget / 2;
    for (int t = src_pos; t < src_tiles.size(); t++) src_tiles[t].budget = reset_budget;
    reg_write(BUDGET, reset_budget);
    note($sformatf("BUDGET %0d written just before the core reset", reset_budget));
    core_reset_pulse("in loading", 1'b0, reset_budget);
    reg_expect(STATUS, {16'(tiles_counted), 16'h0}, 32'hFFFF_0003);
    if (irq !== 1'b0) fail("irq high with no tile done");
    no_new_tile = 1'b0;
    reg_write(CTRL, 1);
    wait_out(2, 4 * tile_cycles_limit());

    // beats offered at the closing edge of a core reset and at the edge after it
    queue_tiles(first + 2, 1, reset_budget);
    queue_tiles(first, 1, reset_budget);
    queue_tiles(first + 1, 1, reset_budget);
    queue_tiles(first + 2, 1, reset_budget);
    queue_tiles(first + 3, 1, reset_budget);
    queue_tiles(first, 2, reset_budget);

    // Write BUDGET once more between core resets. The write moves the budget request to its
    // other level, and the core must get the budget back after a reset at either level.
    reg_write(BUDGET, reset_budget);
    for (int b = 0; b < 4; b++) begin
      core_reset_boundary(b < 2, 4 + b % 2, reset_budget);
      reg_expect(STATUS, {16'(tiles_counted), 16'h0}, 32'hFFFF_0003);
      no_new_tile = 1'b0;
      reg_write(CTRL, 1);
    end

    // the tile being loaded is the last
    src_allow = src_pos + 1;
    count = tiles_out + 1;
    wait_out(count, 4 * tile_cycles_limit());
    end_checks(TILE_DONE);
  endtask

  // hresetn between hclk edges, released DRIVE after an edge
  task automatic fabric_reset_start();
    @(posedge hclk);
    #(HCLK_PERIOD * 0.43);
    hresetn_fall = $realtime;
    hresetn = 1'b0;
    no_new_tile = 1'b1;
    note("fabric reset");
    #(HCLK_PERIOD * 0.1);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0)
      fail("fabric reset: AHB outputs or irq not at their reset values");
  endtask

  task automatic run_fabric_reset();
    int first, count, budget, cut, length;
    load_case("workload", first, count, budget);
    if (count < 4) begin
      fail("fabric_reset needs four workload tiles");
      return;
    end
    cut = coded_bytes(first + 1) / 2;
    queue_tiles(first, 1, 0);
    queue_tiles(first + 1, 1, cut);
    queue_tiles(first + 2, 1, 0);
    queue_tiles(first + 3, 1, cut);
    reg_write(IRQ_ENABLE, TILE_DONE);
    reg_write(CTRL, 1);

    // in the middle of a bitstream, with the next tile waiting
    wait_beats(0, 200, 3 * tile_cycles_limit());
    wait_in(2, tile_cycles_limit());
    fabric_reset_start();
    wait_hclk(10);

    // first transfers back to back, the first in the cycle that hresetn rises in
    hresetn <= #DRIVE 1'b1;
    ahb_add(BUDGET, 1'b1, cut);
    ahb_add(BUDGET, 1'b0);
    ahb_issue(1'b1);
    if (xfer_error[0] || xfer_error[1] || xfer_rdata[1] !== cut)
      fail($sformatf("BUDGET write after the fabric reset: read %h, expected %h", xfer_rdata[1], cut));
    note($sformatf("BUDGET %0d written after the fabric reset", cut));
    reg_expect(CTRL, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(STATUS, 32'h0000_0002, 32'hFFFF_0003);

    // the tile in coding finishes and is counted
    wait_out(1, 3 * tile_cycles_limit());
    wait_hclk(10);
    reg_expect(STATUS, 32'h0001_0002);
    reg_expect(IRQ_STATUS, TILE_DONE);

    // a fabric reset across the end of the next tile loses its event
    length = expected_len(first + 1, cut);
    wait_beats(1, length - 24, 3 * tile_cycles_limit());
    fabric_reset_start();
    wait_out(2, tile_cycles_limit());
    wait_hclk(10);
    hresetn <= #DRIVE 1'b1;
    ahb_add(IRQ_STATUS, 1'b0);
    ahb_add(STATUS, 1'b0);
    ahb_issue(1'b1);
    if (xfer_error[0] || xfer_rdata[0] !== 32'h0)
      fail($sformatf("IRQ_STATUS reads %h after a fabric reset across a tile's end", xfer_rdata[0]));
    if (xfer_error[1] || (xfer_rdata[1] & 32'hFFFF_0001) !== 32'h0)
      fail($sformatf("STATUS reads %h after a fabric reset across a tile's end", xfer_rdata[1]));

    // the next tile waits for RUN and is not cut, because the core's copy of BUDGET was cleared
    wait_clk(1000);
    if (tiles_in != 2 || src_beat != 0) fail("a tile started after the fabric reset");
    reg_expect(BUDGET, 32'h0);
    no_new_tile = 1'b0;
    reg_write(CTRL, 1);

    // the tile after it is cut again
    wait_beats(2, 1, 3 * tile_cycles_limit());
    reg_write(BUDGET, cut);
    wait_out(4, 4 * tile_cycles_limit());
    end_checks(TILE_DONE);
  endtask

  task automatic run_ahb();
    int sweep_errors, odd;

    // reset values
    reg_expect(CTRL, 32'h0);
    reg_expect(BUDGET, 32'h0);
    reg_expect(STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0);
    reg_expect(ID, {24'h4C5A43, 8'(lanes)});

    // write then read in the next cycle
    ahb_add(CTRL, 1'b1, 32'hFFFF_FFFF);
    ahb_add(CTRL, 1'b0);
    ahb_add(CTRL, 1'b1, 32'hFFFF_FFFE);
    ahb_add(CTRL, 1'b0);
    ahb_add(BUDGET, 1'b1, 32'hFFFF_1234);
    ahb_add(BUDGET, 1'b0);
    ahb_add(IRQ_ENABLE, 1'b1, 32'hFFFF_FFFF);
    ahb_add(IRQ_ENABLE, 1'b0);
    ahb_add(IRQ_ENABLE, 1'b1, 32'h0000_0005);
    ahb_add(IRQ_ENABLE, 1'b0);
    ahb_add(IRQ_ENABLE, 1'b1, 32'h0);
    ahb_add(IRQ_ENABLE, 1'b0);
    ahb_add(32'hABCD_E014, 1'b0);
    ahb_issue();
    if (xfer_rdata[1] !== 32'h1 || xfer_rdata[3] !== 32'h0 || xfer_rdata[5] !== 32'h1234 ||
        xfer_rdata[7] !== 32'h7 || xfer_rdata[9] !== 32'h5 || xfer_rdata[11] !== 32'h0)
      fail("a read in the cycle after a write did not return the new value");
    if (xfer_rdata[12] !== {24'h4C5A43, 8'(lanes)}) fail("ID not decoded from ahb_haddr[11:2]");
    foreach (xfer_error[i]) if (xfer_error[i]) fail($sformatf("transfer %0d of the register pass refused", i));

    // BUDGET write after a BUDGET write waits for the acknowledgement
    wait_hclk(12);
    ahb_add(BUDGET, 1'b1, 32'hA5A5);
    ahb_add(BUDGET, 1'b1, 32'h5A5A);
    ahb_add(BUDGET, 1'b0);
    ahb_add(IRQ_ENABLE, 1'b1, 32'h3);
    ahb_add(BUDGET, 1'b1, 32'h0077);
    ahb_add(IRQ_ENABLE, 1'b1, 32'h0);
    ahb_add(BUDGET, 1'b0);
    ahb_issue();
    note($sformatf("BUDGET writes held %0d and %0d hclk cycles", xfer_waits[1], xfer_waits[4]));
    if (xfer_waits[0] != 0) fail("first BUDGET write held");
    if (xfer_waits[1] < 1 || xfer_waits[1] > 8) fail($sformatf("second BUDGET write held %0d cycles", xfer_waits[1]));
    if (xfer_waits[3] != 0 || xfer_waits[5] != 0) fail("IRQ_ENABLE write held");
    if (xfer_rdata[2] !== 32'h5A5A || xfer_rdata[6] !== 32'h77) fail("BUDGET lost a held write");
    foreach (xfer_error[i]) if (xfer_error[i]) fail($sformatf("transfer %0d of the BUDGET pass refused", i));

    // IDLE, BUSY and unselected transfers
    ahb_add(CTRL, 1'b1, 32'h1, 3'd2, IDLE);
    ahb_add(CTRL, 1'b1, 32'h1, 3'd2, BUSY);
    ahb_add(CTRL, 1'b1, 32'h1, 3'd2, NONSEQ, 1'b0);
    ahb_add(CTRL, 1'b0);
    ahb_issue();
    if (xfer_rdata[3] !== 32'h0) fail("IDLE, BUSY or unselected transfer wrote CTRL");
    foreach (xfer_error[i]) if (xfer_error[i] || xfer_waits[i] != 0) fail("IDLE or BUSY transfer not OKAY");

    // refused transfers change nothing
    reg_write(CTRL, 32'h1);
    reg_write(BUDGET, 32'h0ABC);
    reg_write(IRQ_ENABLE, 32'h2);
    for (logic [31:0] a = 32'h18; a <= 32'hFFC; a += 4) begin
      ahb_add(a, 1'b1, 32'hFFFF_FFFF);
      ahb_add(a, 1'b0);
    end
    ahb_issue();
    sweep_errors = 0;
    foreach (xfer_error[i]) if (!xfer_error[i]) sweep_errors++;
    if (sweep_errors != 0) fail($sformatf("%0d unmapped transfers not refused", sweep_errors));
    for (int r = 0; r < 6; r++) begin
      for (int s = 0; s < 4; s++) if (s != 2) begin
        ahb_add(32'(4 * r), 1'b1, 32'hFFFF_FFFF, 3'(s));
        ahb_add(32'(4 * r), 1'b0, '0, 3'(s));
      end
      for (int b = 1; b < 4; b++) begin
        ahb_add(32'(4 * r + b), 1'b1, 32'hFFFF_FFFF);
        ahb_add(32'(4 * r + b), 1'b0);
      end
    end
    ahb_add(STATUS, 1'b1, 32'hFFFF_FFFF);
    ahb_add(ID, 1'b1, 32'h0);
    odd = xfers.size();
    ahb_add(CTRL, 1'b0);
    ahb_issue();
    for (int i = 0; i < odd; i++) if (!xfer_error[i]) fail($sformatf("odd transfer %0d not refused", i));
    if (xfer_error[odd] || xfer_rdata[odd] !== 32'h1) fail("CTRL changed by a refused transfer");
    reg_expect(BUDGET, 32'h0ABC);
    reg_expect(IRQ_ENABLE, 32'h2);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(ID, {24'h4C5A43, 8'(lanes)});
    reg_expect(STATUS, 32'h0);

    // core reset raises IRQ_STATUS.CORE_RESET, clears RUN and refuses CTRL and BUDGET
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    wait_hclk(6);
    reg_expect(STATUS, 32'h1);
    reg_expect(CTRL, 32'h0);
    write_refused(CTRL, 32'h1);
    write_refused(BUDGET, 32'h1111);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_expect(BUDGET, 32'h0ABC);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    reg_expect(IRQ_STATUS, CORE_RESET);
    check_irq(1'b0, "with IRQ_ENABLE at 0");

    // W1C and irq
    reg_write(IRQ_STATUS, 32'h3);
    reg_expect(IRQ_STATUS, CORE_RESET);
    reg_write(IRQ_ENABLE, 32'h4);
    check_irq(1'b1, "with CORE_RESET enabled");
    reg_write(IRQ_ENABLE, 32'h3);
    check_irq(1'b0, "with CORE_RESET disabled");
    reg_write(IRQ_ENABLE, 32'h7);
    check_irq(1'b1, "with all enabled");
    ahb_add(IRQ_STATUS, 1'b1, 32'hFFFF_FFFF);
    ahb_add(IRQ_STATUS, 1'b0);
    ahb_issue();
    if (xfer_rdata[1] !== 32'h0) fail("IRQ_STATUS not cleared by writing 1");
    check_irq(1'b0, "after IRQ_STATUS was cleared");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(BUDGET, 32'h0);
    end_checks(32'h0);
  endtask

  // Transfers back to back, each address phase in the data phase of the transfer before, as an
  // AHB-Lite master issues them
  task automatic run_ahb_pipelined();
    int first, count, budget;
    logic [31:0] id_value, status;
    id_value = {24'h4C5A43, 8'(lanes)};
    wait_hclk(12);

    // a write and a read of the same register in the next cycle
    ahb_expect_write(CTRL, 32'h1);
    ahb_expect_read(CTRL, 32'h1);
    ahb_expect_write(IRQ_ENABLE, 32'h5);
    ahb_expect_read(IRQ_ENABLE, 32'h5);
    ahb_expect_write(BUDGET, 32'h1234);
    ahb_expect_read(BUDGET, 32'h1234);
    ahb_expect_write(BUDGET, 32'hFFFF_0321);
    ahb_expect_read(BUDGET, 32'h0321);
    ahb_check("write, then read of the same register");
    no_new_tile = 1'b0;
    note($sformatf("BUDGET writes held %0d and %0d hclk cycles", xfer_waits[4], xfer_waits[6]));
    if (xfer_waits[4] != 0) fail("BUDGET write held with no budget crossing");
    if (xfer_waits[6] < 1) fail("BUDGET write not held while the budget before it was crossing");

    // a write and a read of another register
    ahb_expect_write(IRQ_ENABLE, 32'h2);
    ahb_expect_read(CTRL, 32'h1);
    ahb_expect_write(CTRL, 32'h0);
    ahb_expect_read(IRQ_ENABLE, 32'h2);
    ahb_expect_write(BUDGET, 32'h0077);
    ahb_expect_read(IRQ_ENABLE, 32'h2);
    ahb_expect_read(BUDGET, 32'h0077);
    ahb_expect_write(IRQ_STATUS, 32'h7);
    ahb_expect_read(CTRL, 32'h0);
    ahb_check("write, then read of another register");

    // a refused write and a read
    ahb_expect_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    ahb_expect_read(STATUS, 32'h0);
    ahb_expect_write(ID, 32'h0, 1'b1);
    ahb_expect_read(ID, id_value);
    ahb_expect_write(32'h18, 32'h1, 1'b1);
    ahb_expect_read(CTRL, 32'h0);
    ahb_expect_write(CTRL, 32'h1, 1'b1, 3'd0);
    ahb_expect_read(CTRL, 32'h0);
    ahb_expect_write(BUDGET + 2, 32'h55, 1'b1);
    ahb_expect_read(BUDGET, 32'h0077);
    ahb_check("refused write, then read");

    // a read and a write
    ahb_expect_read(CTRL, 32'h0);
    ahb_expect_write(CTRL, 32'h1);
    ahb_expect_read(BUDGET, 32'h0077);
    ahb_expect_write(BUDGET, 32'h0);
    ahb_expect_read(IRQ_ENABLE, 32'h2);
    ahb_expect_write(IRQ_ENABLE, 32'h7);
    ahb_expect_read(IRQ_STATUS, 32'h0);
    ahb_expect_write(IRQ_STATUS, 32'h7);
    ahb_expect_read(CTRL, 32'h1);
    ahb_expect_read(BUDGET, 32'h0);
    ahb_expect_read(IRQ_ENABLE, 32'h7);
    ahb_check("read, then write");

    // every IRQ_STATUS bit set: a tile with a framing error, then a core reset
    load_case("mixed", first, count, budget);
    queue_tiles(first + count - 1, 1, 0, FRAME_EARLY);
    wait_out(1, 3 * tile_cycles_limit());
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, status);
      if (status[0]) break;
    end
    if (!status[0]) fail("STATUS.CORE_RESET not set in core reset");

    // refused writes in core reset, and the clearing of IRQ_STATUS
    ahb_expect_write(CTRL, 32'h1, 1'b1);
    ahb_expect_read(CTRL, 32'h0);
    ahb_expect_write(BUDGET, 32'h99, 1'b1);
    ahb_expect_read(BUDGET, 32'h0);
    ahb_expect_write(IRQ_ENABLE, 32'h1);
    ahb_expect_read(IRQ_ENABLE, 32'h1);
    ahb_expect_read(IRQ_STATUS, 32'h7);
    ahb_expect_write(IRQ_STATUS, 32'h5);
    ahb_expect_read(IRQ_STATUS, 32'h2);
    ahb_expect_write(IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_expect_read(IRQ_STATUS, 32'h0);
    ahb_expect_write(IRQ_ENABLE, 32'h0);
    ahb_expect_read(STATUS, 32'h0001_0001);
    ahb_check("transfers in core reset");

    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    end_checks(32'h0);
  endtask

  // Pixels arrive evenly at the imager's rate and wait in the source's queue until taken
  task automatic run_sustained();
    int first, count, budget, tiles, worst;
    load_case("workload", first, count, budget);
    if (count < 4) begin
      fail("sustained needs four workload tiles");
      return;
    end
    if (budget != 0) reg_write(BUDGET, budget);
    reg_write(CTRL, 1);
    wait_clk(20);

    // start the arrivals, then queue the tiles back to back
    tiles = count + 2;
    @(negedge clk);
    pace_total = tiles * TILE_BEATS;
    pace_start = clk_cycle;
    pace_arrived = 0;
    pace_taken = 0;
    pace_backlog = 0;
    pace = 1'b1;
    queue_tiles(first, count, budget);
    queue_tiles(first, tiles - count, budget);
    wait_out(tiles, pace_total * PACE_CYCLES / PACE_BEATS + 4 * tile_cycles_limit());
    pace = 1'b0;

    worst = 0;
    for (int i = 1; i < tlast_cycle.size(); i++)
      if (tlast_cycle[i] - tlast_cycle[i - 1] > worst) worst = tlast_cycle[i] - tlast_cycle[i - 1];
    $display("FIGURE sustained_backlog %0d", pace_backlog);
    $display("FIGURE sustained_tile_cycles %0d", worst);
    if (pace_backlog > 2) fail($sformatf("up to %0d beats waited at the source, at most 2 may", pace_backlog));
    end_checks(TILE_DONE);
  endtask

  task automatic run_framing();
    int first, count, budget;
    int framing [4] = '{FRAME_OK, FRAME_EARLY, FRAME_MISSING, FRAME_LATE};
    load_case("mixed", first, count, budget);
    if (count < 4) begin
      fail("framing needs four mixed tiles");
      return;
    end
    if (budget != 0) reg_write(BUDGET, budget);
    for (int t = 0; t < 4; t++) queue_tiles(first + t, 1, budget, framing[t]);
    src_allow = 1;
    reg_write(IRQ_ENABLE, FRAMING);
    reg_write(CTRL, 1);
    for (int t = 0; t < 4; t++) begin
      wait_in(t + 1, 3 * tile_cycles_limit());
      wait_hclk(8);
      if (framing[t] == FRAME_OK) begin
        reg_expect(IRQ_STATUS, 32'h0, FRAMING);
        check_irq(1'b0, "for a tile with good framing");
      end else begin
        reg_expect(IRQ_STATUS, FRAMING, FRAMING);
        check_irq(1'b1, "after a framing error");
        reg_write(IRQ_STATUS, FRAMING);
        check_irq(1'b0, "after FRAMING was cleared");
      end
      src_allow = t + 2;
    end
    wait_out(4, 4 * tile_cycles_limit());
    end_checks(TILE_DONE);
  endtask

  // rails, checkerboards at each scale and the worst HH3 pattern
  task automatic run_extremes();
    int first, count, budget;
    int pick [8] = '{0, 2, 3, 8, 4, 5, 6, 7};
    load_case("extremes", first, count, budget);
    if (count < 9) begin
      fail($sformatf("extremes needs nine tiles, the case has %0d", count));
      return;
    end
    foreach (pick[t]) queue_tiles(first + pick[t], 1, budget);
    if (budget != 0) reg_write(BUDGET, budget);
    reg_write(CTRL, 1);
    wait_out(8, 10 * tile_cycles_limit());
    end_checks(TILE_DONE);
  endtask

  // watchdog
  initial begin
    repeat (700000) @(posedge clk);
    fail("watchdog: run did not end");
    finish_bench();
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'h2545_F491 ^ seed * 32'h9E37_79B9;
    if (rng_state == 0) rng_state = 1;
    start_run();
    case (test_name)
      "workload": run_workload();
      "half_load": run_half_load();
      "idle": run_idle();
      "mixed": run_mixed();
      "cut": run_cut();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": begin
        run_ahb();
        run_ahb_pipelined();
      end
      "sustained": run_sustained();
      "framing": run_framing();
      "extremes": run_extremes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
