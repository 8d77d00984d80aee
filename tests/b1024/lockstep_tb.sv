// Transaction-level lockstep of the b1024 derivative against release 1.6
`timescale 1ns/1ps

module lockstep_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam int TILE_BEATS = 1024;
  localparam int CODE_BEATS = 4096;
  localparam int POOL_TILES = 96;
  localparam int POOL_BEATS = POOL_TILES * 2048;
  localparam int QUIET_EDGES = 24;
  localparam int STALL_CYCLES = 200000;
  localparam int MAX_REPORTS = 20;

  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_BUDGET = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_IRQ_STATUS = 10'd3;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'd4;

  // Register fields that follow the tile flow, which the two builds reach at different times
  localparam logic [31:0] STATUS_PROGRESS = 32'hFFFF_0002;
  localparam logic [31:0] IRQ_PROGRESS = 32'h0000_0003;

  // Shared inputs
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        bs_tready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // Pixel port of each build, index 0 the derivative's and 1 release 1.6's
  logic [47:0] pix_tdata [2] = '{48'd0, 48'd0};
  logic        pix_tvalid [2] = '{1'b0, 1'b0};
  logic        pix_tlast [2] = '{1'b0, 1'b0};

  typedef struct packed {
    logic        pix_tready;
    logic [31:0] bs_tdata;
    logic [3:0]  bs_tkeep;
    logic        bs_tvalid;
    logic        bs_tlast;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        irq;
  } outputs_t;

  outputs_t   out_dut;
  outputs_t   out_ref;
  outputs_t   out [2];
  logic [7:0] scan_out_dut;
  logic [7:0] scan_out_ref;

  always_comb begin
    out[0] = out_dut;
    out[1] = out_ref;
  end

  // Each build has a bus of its own, so each takes its own ahb_hreadyout as ahb_hready
  aracari_lzc dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .pix_tdata(pix_tdata[0]), .pix_tvalid(pix_tvalid[0]), .pix_tready(out_dut.pix_tready), .pix_tlast(pix_tlast[0]),
    .bs_tdata(out_dut.bs_tdata), .bs_tkeep(out_dut.bs_tkeep), .bs_tvalid(out_dut.bs_tvalid),
    .bs_tready(bs_tready), .bs_tlast(out_dut.bs_tlast),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(out_dut.ahb_hreadyout), .ahb_hreadyout(out_dut.ahb_hreadyout), .ahb_hrdata(out_dut.ahb_hrdata),
    .ahb_hresp(out_dut.ahb_hresp), .irq(out_dut.irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out_dut)
  );

  ref_aracari_lzc golden (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .pix_tdata(pix_tdata[1]), .pix_tvalid(pix_tvalid[1]), .pix_tready(out_ref.pix_tready), .pix_tlast(pix_tlast[1]),
    .bs_tdata(out_ref.bs_tdata), .bs_tkeep(out_ref.bs_tkeep), .bs_tvalid(out_ref.bs_tvalid),
    .bs_tready(bs_tready), .bs_tlast(out_ref.bs_tlast),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(out_ref.ahb_hreadyout), .ahb_hreadyout(out_ref.ahb_hreadyout), .ahb_hrdata(out_ref.ahb_hrdata),
    .ahb_hresp(out_ref.ahb_hresp), .irq(out_ref.irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out_ref)
  );

  // The core reset as release 1.6's sequencer applies it. The derivative has the same sequencer, and
  // release 1.6 sets when the stream ports close and the core's tiles are lost for both builds.
  wire core_closing = golden.port_clear;
  wire core_reset_n = golden.core_rst_n;

  // Seeded generators: one for the buses, resets and sink, one for each pixel source's pace
  int unsigned rng = 1;
  int unsigned side_rng [2];

  // Run settings
  int unsigned seed = 1;
  longint      cycles = 400000;
  bit          core_resets = 1'b1;
  int          reset_every = 20000;
  int          fabric_every = 230000;
  int          idle_every = 6;
  bit          scan_phases = 1'b0;
  int          stall_rate = 1;
  bit          short_pulse = 1'b0;
  int          reset_budget_rate = 0;
  int          span_tiles = 6;
  int          budget_wait_bound = 6;
  bit          verbose = 1'b0;
  string       pool = "pool";

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic bit side_chance(int s, int unsigned percent);
    side_rng[s] ^= side_rng[s] << 13;
    side_rng[s] ^= side_rng[s] >> 17;
    side_rng[s] ^= side_rng[s] << 5;
    return side_rng[s] % 100 < percent;
  endfunction

  // Tile n of the run, the same for both builds whenever each comes to it
  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned h;
    h = a * 32'h9E37_79B9 + b * 32'h85EB_CA6B + 32'h27D4_EB2F;
    h ^= h >> 16;
    h *= 32'h7FEB_352D;
    h ^= h >> 15;
    h *= 32'h846C_A68B;
    h ^= h >> 16;
    return h;
  endfunction

  typedef struct {
    int pool;
    int framing_beat;
    int gap;
    int pace;
  } plan_t;

  function automatic plan_t tile_plan(int n);
    plan_t plan;
    int unsigned draw [4];
    foreach (draw[k]) draw[k] = mix(seed, 4 * n + k);
    plan.pool = draw[0] % POOL_TILES;
    plan.framing_beat = -1;
    if (draw[1] % 100 < 8) plan.framing_beat = (draw[1] / 100) % 2 ? TILE_BEATS : (draw[1] / 200) % (TILE_BEATS - 1);
    if (draw[2] % idle_every == 0) plan.gap = 2000 + (draw[2] / 8) % 40000;
    else plan.gap = (draw[2] / 8) % 2 ? 0 : (draw[2] / 16) % 50;
    plan.pace = draw[3] % 3;
    return plan;
  endfunction

  function automatic logic last_of(plan_t plan, int index);
    if (plan.framing_beat == TILE_BEATS) return 1'b0;
    if (plan.framing_beat >= 0) return index == plan.framing_beat;
    return index == TILE_BEATS - 1;
  endfunction

  // Tile pool with the model's whole bitstream of each tile
  logic [47:0] pool_pix [0:POOL_TILES*TILE_BEATS-1];
  logic [39:0] pool_bs [0:POOL_BEATS-1];
  logic [31:0] pool_len [0:POOL_TILES-1];
  int          pool_first [POOL_TILES];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // A run without its pool has no verdict
  task automatic no_pool(string what);
    $display("lockstep: NO POOL, %s", what);
    $finish;
  endtask

  task automatic load_pool();
    int offset;
    foreach (pool_len[i]) pool_len[i] = '0;
    foreach (pool_bs[i]) pool_bs[i] = 40'hFF_FFFF_FFFF;
    foreach (pool_pix[i]) pool_pix[i] = 'x;
    foreach (pool_first[i]) pool_first[i] = 0;
    if (!file_present({pool, ".pix.hex"}) || !file_present({pool, ".bs.hex"}) || !file_present({pool, ".len.hex"}))
      no_pool($sformatf("files %s.*.hex missing", pool));
    $readmemh({pool, ".pix.hex"}, pool_pix);
    $readmemh({pool, ".len.hex"}, pool_len);
    offset = 0;
    for (int t = 0; t < POOL_TILES; t++) begin
      if (pool_len[t] == 0 || pool_len[t] > CODE_BEATS) no_pool($sformatf("length of tile %0d malformed", t));
      pool_first[t] = offset;
      offset += pool_len[t];
    end
    if (offset > POOL_BEATS) no_pool($sformatf("%0d bitstream beats, over %0d", offset, POOL_BEATS));
    $readmemh({pool, ".bs.hex"}, pool_bs);
    for (int t = 0; t < POOL_TILES; t++)
      if (pool_bs[pool_first[t] + pool_len[t] - 1][36] !== 1'b1) no_pool($sformatf("tile %0d has no last beat", t));
    if ($isunknown(pool_pix[POOL_TILES * TILE_BEATS - 1])) no_pool("pixels short");
    $display("lockstep: pool of %0d tiles, %0d bitstream beats, from %s", POOL_TILES, offset, pool);
  endtask

  // Cut of a pool tile at a budget, the first bytes of its whole stream as the model cuts it
  function automatic int beat_bytes(logic [3:0] keep);
    return keep[0] + keep[1] + keep[2] + keep[3];
  endfunction

  function automatic int full_bytes(int tile);
    return 4 * (pool_len[tile] - 1) + beat_bytes(pool_bs[pool_first[tile] + pool_len[tile] - 1][35:32]);
  endfunction

  function automatic int cut_beats(int tile, int budget);
    if (budget == 0 || budget >= full_bytes(tile)) return pool_len[tile];
    return (budget + 3) / 4;
  endfunction

  function automatic logic [36:0] cut_beat(int tile, int index, int budget);
    logic [36:0] beat;
    int bytes;
    beat = pool_bs[pool_first[tile] + index][36:0];
    if (budget == 0 || budget >= full_bytes(tile) || index != cut_beats(tile, budget) - 1) return beat;
    bytes = budget - 4 * index;
    beat[35:32] = 4'((1 << bytes) - 1);
    beat[31:0] = beat[31:0] & {{8{beat[35]}}, {8{beat[34]}}, {8{beat[33]}}, {8{beat[32]}}};
    beat[36] = 1'b1;
    return beat;
  endfunction

  // Clocks
  real clk_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Figures of the run, one for each build where indexed
  int  errors = 0;
  int  model_errors = 0;
  int  order_errors = 0;
  int  response_errors = 0;
  int  irq_errors = 0;
  int  stalls = 0;
  int  bound_misses = 0;
  int  beats_in [2] = '{0, 0};
  int  tiles_loaded [2] = '{0, 0};
  int  tiles_checked [2] = '{0, 0};
  int  beats_checked [2] = '{0, 0};
  int  tiles_dropped [2] = '{0, 0};
  int  tiles_abandoned [2] = '{0, 0};
  int  leftover_beats [2] = '{0, 0};
  int  cut_tiles [2] = '{0, 0};
  int  order_tiles = 0;
  int  order_beats = 0;
  int  framing_tiles = 0;
  int  core_reset_count = 0;
  int  fabric_reset_count = 0;
  int  checkpoints = 0;
  int  short_pulses = 0;
  int  scan_spells = 0;
  int  longest_stall = 0;
  int  ready_differs = 0;
  int  valid_differs = 0;
  bit  comparing = 1'b0;
  bit  finished = 1'b0;

  task automatic report(string what);
    errors++;
    if (errors <= MAX_REPORTS || verbose)
      $display("[%0.1f ns, clk cycle %0d] MISMATCH %s", $realtime, clk_cycle, what);
  endtask

  // Quiet points: the sources stop at tile tile_limit, and while settled the register fields that
  // follow the tile flow are compared too
  int tile_limit = 0;
  bit settled = 1'b0;
  bit bus_hold = 1'b0;

  // Budget in BUDGET on each bus, from the responses
  logic [15:0] budget_now [2] = '{16'd0, 16'd0};

  // Tiles whose last pixel beat a build has taken and whose bitstream has not ended
  typedef struct {
    int index;
    int pool;
    int budget;
  } loaded_t;

  loaded_t loaded [2][$];

  // Pixel sources, each driving its own build at its own pace
  int    src_tile [2] = '{0, 0};
  int    src_beat [2] = '{0, 0};
  int    src_gap [2] = '{0, 0};
  bit    src_restart [2] = '{1'b0, 1'b0};
  plan_t src_plan [2];

  task automatic take_pixel(int s);
    beats_in[s]++;
    src_beat[s]++;
    if (src_beat[s] == TILE_BEATS) begin
      loaded[s].push_back('{src_tile[s], src_plan[s].pool, budget_now[s]});
      tiles_loaded[s]++;
      if (s == 0 && src_plan[s].framing_beat >= 0) framing_tiles++;
      src_tile[s]++;
      src_beat[s] = 0;
      src_plan[s] = tile_plan(src_tile[s]);
      src_gap[s] = src_plan[s].gap;
    end
  endtask

  task automatic drive_pixels(int s, bit taken);
    if (src_restart[s]) begin
      src_restart[s] = 1'b0;
      pix_tvalid[s] = 1'b0;
      return;
    end
    if (pix_tvalid[s] && !taken) return;
    if (src_beat[s] == 0 && (src_gap[s] > 0 || src_tile[s] >= tile_limit)) begin
      if (src_gap[s] > 0) src_gap[s]--;
      pix_tvalid[s] = 1'b0;
    end else if (src_plan[s].pace != 0 && side_chance(s, 30)) begin
      pix_tvalid[s] = 1'b0;
    end else begin
      pix_tvalid[s] = 1'b1;
      pix_tdata[s] = pool_pix[src_plan[s].pool * TILE_BEATS + src_beat[s]];
      pix_tlast[s] = last_of(src_plan[s], src_beat[s]);
    end
  endtask

  // Bitstream of each build, each tile checked against the model's cut at its budget, and without
  // core resets the two builds' beats compared in order
  int          out_beat [2] = '{0, 0};
  bit          out_cut [2] = '{1'b0, 1'b0};
  bit          out_bad [2] = '{1'b0, 1'b0};
  logic [36:0] stream_beats [2][$];
  int          stream_tiles [2][$];

  function automatic string side_name(int s);
    return s == 0 ? "derivative" : "release 1.6";
  endfunction

  // Pair the beats of each tile on both builds. Extra beats of a tile on one build are skipped, so
  // that a wrong tile is counted once and the tiles after it still pair.
  int order_index = -1;
  int order_position = 0;
  bit order_bad = 1'b0;

  task automatic order_mismatch(string what);
    if (order_bad) return;
    order_bad = 1'b1;
    order_errors++;
    report(what);
  endtask

  task automatic compare_streams();
    logic [36:0] beat [2];
    int late;
    while (stream_beats[0].size() != 0 && stream_beats[1].size() != 0) begin
      if (stream_tiles[0][0] != stream_tiles[1][0]) begin
        late = stream_tiles[0][0] < stream_tiles[1][0] ? 0 : 1;
        order_mismatch($sformatf("tile %0d: the %s sent %h beyond the other build's last beat", stream_tiles[late][0],
                                 side_name(late), stream_beats[late][0]));
        void'(stream_beats[late].pop_front());
        void'(stream_tiles[late].pop_front());
        continue;
      end
      if (stream_tiles[0][0] != order_index) begin
        order_index = stream_tiles[0][0];
        order_position = 0;
        order_bad = 1'b0;
      end
      foreach (beat[s]) begin
        beat[s] = stream_beats[s].pop_front();
        void'(stream_tiles[s].pop_front());
      end
      order_beats++;
      if (beat[0] !== beat[1])
        order_mismatch($sformatf("tile %0d beat %0d: derivative %h, release 1.6 %h", order_index, order_position, beat[0],
                                 beat[1]));
      else if (beat[1][36] === 1'b1 && !order_bad) order_tiles++;
      order_position++;
    end
  endtask

  task automatic take_beat(int s, logic [36:0] got);
    loaded_t tile;
    logic [36:0] want;
    int length;
    if (out_cut[s]) begin
      leftover_beats[s]++;
      return;
    end
    if (loaded[s].size() == 0) begin
      model_errors++;
      report($sformatf("%s sent beat %h with no tile loaded", side_name(s), got));
      return;
    end
    tile = loaded[s][0];
    length = cut_beats(tile.pool, tile.budget);
    want = out_beat[s] < length ? cut_beat(tile.pool, out_beat[s], tile.budget) : 37'h0;
    if ((got !== want || out_beat[s] >= length) && !out_bad[s]) begin
      out_bad[s] = 1'b1;
      model_errors++;
      report($sformatf("%s tile %0d (pool %0d, budget %0d, %0d beats): beat %0d is %h, the model's %h", side_name(s),
                       tile.index, tile.pool, tile.budget, length, out_beat[s], got, want));
    end
    if (!core_resets) begin
      stream_beats[s].push_back(got);
      stream_tiles[s].push_back(tile.index);
      compare_streams();
    end
    out_beat[s]++;
    if (got[36] === 1'b1) begin
      if (!out_bad[s]) begin
        tiles_checked[s]++;
        beats_checked[s] += out_beat[s];
      end
      if (verbose) $display("[%0.1f ns] %s tile %0d out: pool %0d, budget %0d, %0d beats%s", $realtime, side_name(s),
                            tile.index, tile.pool, tile.budget, out_beat[s], out_bad[s] ? ", wrong" : "");
      void'(loaded[s].pop_front());
      out_beat[s] = 0;
      out_bad[s] = 1'b0;
    end
  endtask

  // The core reset loses every tile in the core, and the partial tile at either port
  task automatic flush(int s);
    if (src_beat[s] != 0) begin
      tiles_abandoned[s]++;
      src_tile[s]++;
      src_beat[s] = 0;
      src_plan[s] = tile_plan(src_tile[s]);
      src_gap[s] = 0;
      src_restart[s] = 1'b1;
    end
    if (out_beat[s] != 0) cut_tiles[s]++;
    tiles_dropped[s] += loaded[s].size();
    loaded[s].delete();
    out_beat[s] = 0;
    out_bad[s] = 1'b0;
    out_cut[s] = 1'b1;
  endtask

  // Catch core reset pulses between clk edges, which scan mode passes straight to the core
  bit closing_seen [2] = '{1'b0, 1'b0};

  always @(posedge core_closing or negedge core_reset_n) closing_seen = '{1'b1, 1'b1};

  for (genvar g = 0; g < 2; g++) begin : g_side
    bit pix_taken;
    bit bs_taken;

    always @(posedge clk) begin
      pix_taken = pix_tvalid[g] === 1'b1 && out[g].pix_tready === 1'b1;
      bs_taken = out[g].bs_tvalid === 1'b1 && bs_tready === 1'b1;
      if (comparing) begin
        if (pix_taken) take_pixel(g);
        if (bs_taken) take_beat(g, {out[g].bs_tlast, out[g].bs_tkeep, out[g].bs_tdata});

        // Leftover beats of a cut tile may still leave after a short reset in scan mode, up to the
        // first cycle without bs_tvalid
        if (closing_seen[g] || core_closing === 1'b1 || core_reset_n !== 1'b1) begin
          closing_seen[g] = 1'b0;
          flush(g);
        end else if (out_cut[g] && out[g].bs_tvalid !== 1'b1) begin
          out_cut[g] = 1'b0;
        end
      end
      #(DRIVE);
      drive_pixels(g, pix_taken);
    end
  end

  // Count the cycles in which the two builds' stream handshakes differ
  always @(posedge clk) if (comparing) begin
    if (out_dut.pix_tready !== out_ref.pix_tready) ready_differs++;
    if (out_dut.bs_tvalid !== out_ref.bs_tvalid) valid_differs++;
  end

  // A build with tiles to take or send that moves no beat for this long has stopped
  longint last_move [2] = '{0, 0};

  always @(posedge clk) if (comparing && !finished) begin
    foreach (last_move[s]) begin
      if (pix_tvalid[s] === 1'b1 && out[s].pix_tready === 1'b1 || out[s].bs_tvalid === 1'b1 && bs_tready === 1'b1
          || drained(s))
        last_move[s] = clk_cycle;
      else if (clk_cycle - last_move[s] > STALL_CYCLES) begin
        stalls++;
        $display("[%0.1f ns, clk cycle %0d] STALL: the %s moved no beat in %0d clk cycles, at tile %0d beat %0d with %0d tiles in the core and beat %0d of its bitstream",
                 $realtime, clk_cycle, side_name(s), STALL_CYCLES, src_tile[s], src_beat[s], loaded[s].size(), out_beat[s]);
        close_run();
      end
    end
  end

  function automatic bit drained(int s);
    return src_tile[s] >= tile_limit && src_beat[s] == 0 && loaded[s].size() == 0 && out_beat[s] == 0
           && out[s].bs_tvalid !== 1'b1 && !out_cut[s];
  endfunction

  // Bitstream sink with stalls of every length, one bs_tready for both builds
  int stall_left = 0;
  int sink_mode = 0;
  int stall = 0;

  always @(posedge clk) begin
    if (out_dut.bs_tvalid === 1'b1 && !bs_tready) stall++;
    else stall = 0;
    if (stall > longest_stall) longest_stall = stall;
    #(DRIVE);
    if (stall_left > 0) begin
      stall_left--;
      bs_tready <= 1'b0;
    end else begin
      if (chance(1)) sink_mode = below(3);
      case (sink_mode)
        0: bs_tready <= 1'b1;
        1: bs_tready <= chance(50);
        default: begin
          bs_tready <= 1'b1;
          if (below(1000) < stall_rate) stall_left = chance(20) ? 3000 + below(20000) : below(200);
        end
      endcase
    end
  end

  // AHB-Lite master on paired buses: an address phase only in a cycle in which both slaves end their
  // data phase, IDLE otherwise. Between quiet points a write changes nothing that the tile flow meets:
  // BUDGET gets its own value, IRQ_STATUS no bit to clear and IRQ_ENABLE its own bits, so that both
  // builds cut every tile at the same budget and raise the same interrupts.
  logic [31:0] data_value = '0;
  logic [31:0] next_value = '0;
  int          budget_storm = 0;
  logic [2:0]  enable_now = 3'd0;
  int          run_writes = 0;
  int          budget_writes = 0;
  int          budget_changes = 0;
  int          reads = 0;
  int          error_transfers = 0;

  function automatic logic [15:0] new_budget();
    case (below(6))
      0: return 16'd0;
      1: return 16'(1 + below(16));
      2: return 16'(17 + below(300));
      3: return 16'(300 + below(2000));
      4: return 16'(2300 + below(5000));
      default: return 16'(rand32());
    endcase
  endfunction

  task automatic address_phase(bit budget_only);
    int unsigned pick;
    logic [31:0] addr;
    logic [2:0] size;
    logic write;
    pick = budget_only ? 55 : below(100);
    size = 3'd2;
    write = 1'b0;
    addr = 32'h0;
    next_value = rand32();
    if (pick < 35) begin
      ahb_hsel <= chance(90);
      ahb_htrans <= chance(50) ? 2'b00 : 2'b01;
      ahb_haddr <= rand32();
      ahb_hwrite <= chance(50);
      ahb_hsize <= 3'(below(8));
      return;
    end else if (pick < 55) begin
      write = 1'b1;
      addr = 32'h00;
      next_value[0] = chance(85);
      run_writes++;
    end else if (pick < 65) begin
      write = 1'b1;
      addr = 32'h04;
      if (settled) begin
        next_value[15:0] = new_budget();
        budget_changes++;
      end else begin
        next_value[15:0] = budget_now[1];
      end
      budget_writes++;
    end else if (pick < 72) begin
      write = 1'b1;
      addr = chance(50) ? 32'h0C : 32'h10;
      if (!settled && addr == 32'h0C) next_value[2:0] = 3'b000;
      if (!settled && addr == 32'h10) next_value[2:0] = enable_now;
      if (addr == 32'h10) enable_now = next_value[2:0];
    end else if (pick < 92) begin
      addr = 32'(4 * below(6));
      reads++;
    end else begin
      // Transfers that the slave refuses with ERROR and that change nothing
      write = chance(50);
      case (below(4))
        0: addr = 32'(4 * (6 + below(1000)));
        1: begin
          addr = 32'(4 * below(6) + 1 + below(3));
          size = 3'(below(8));
        end
        2: begin
          addr = 32'(4 * below(6));
          size = 3'(below(7));
          if (size >= 3'd2) size = size + 3'd1;
        end
        default: begin
          addr = chance(50) ? 32'h08 : 32'h14;
          write = 1'b1;
        end
      endcase
      error_transfers++;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= chance(30) ? 2'b11 : 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
  endtask

  bit both_ready = 1'b0;
  int held_decisions = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      held_decisions = 0;
    end else begin
      both_ready = out_dut.ahb_hreadyout === 1'b1 && out_ref.ahb_hreadyout === 1'b1;

      // Drive after the edge, once both slaves show whether they end the coming cycle
      #(DRIVE);
      if (!hresetn) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end else begin
        if (both_ready) begin
          if (ahb_hsel && ahb_htrans[1] && ahb_hwrite) ahb_hwdata <= data_value;
          else ahb_hwdata <= rand32();
        end
        if (out_dut.ahb_hreadyout === 1'b1 && out_ref.ahb_hreadyout === 1'b1) begin
          if (bus_hold) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            held_decisions++;
          end else begin
            held_decisions = 0;
            if (budget_storm > 0 && chance(reset_budget_rate)) address_phase(1'b1);
            else if (chance(40)) address_phase(1'b0);
            else begin
              ahb_hsel <= chance(20);
              ahb_htrans <= 2'b00;
              ahb_haddr <= rand32();
              next_value = rand32();
            end
          end
          data_value <= next_value;
        end else begin
          ahb_htrans <= 2'b00;
        end
      end
    end
  end

  always @(posedge hclk) if (budget_storm > 0) budget_storm--;

  // Responses of each bus, compared in order: response and waits of every transfer, and the read
  // data of every read, with the fields that follow the tile flow left out between quiet points
  typedef struct {
    bit          busy;
    bit          full;
    bit          write;
    logic [9:0]  index;
    int          waits;
  } phase_t;

  typedef struct {
    bit          full;
    bit          write;
    logic [9:0]  index;
    int          waits;
    logic        hresp;
    logic [31:0] hrdata;
  } response_t;

  phase_t    phase [2];
  response_t responses [2][$];

  int transfers = 0;
  int full_transfers = 0;
  int dropped = 0;
  int budget_held = 0;
  int budget_longest [2] = '{0, 0};

  task automatic compare_responses(response_t a, response_t b);
    logic [31:0] mask;
    bit same;
    transfers++;
    if (a.full && b.full) full_transfers++;
    mask = '1;
    if (!(a.full && b.full) && a.index == REG_STATUS) mask = ~STATUS_PROGRESS;
    if (!(a.full && b.full) && a.index == REG_IRQ_STATUS) mask = ~IRQ_PROGRESS;
    same = a.hresp === b.hresp && a.waits == b.waits && a.index == b.index && a.write == b.write;
    if (!a.write && a.hresp === 1'b0 && (a.hrdata & mask) !== (b.hrdata & mask)) same = 1'b0;
    if (!same) begin
      response_errors++;
      report($sformatf("transfer %0d (%s of register %0d): derivative %0d waits, hresp %b, hrdata %h; release 1.6 %0d waits, hresp %b, hrdata %h%s",
                       transfers, a.write ? "write" : "read", a.index, a.waits, a.hresp, a.hrdata, b.waits, b.hresp,
                       b.hrdata, mask == '1 ? "" : $sformatf(", compared under %h", mask)));
    end
    if (a.write && a.index == REG_BUDGET) begin
      if (a.waits > 0) budget_held++;
      if (a.waits > budget_longest[0]) budget_longest[0] = a.waits;
      if (b.waits > budget_longest[1]) budget_longest[1] = b.waits;
      if (a.waits > budget_wait_bound) begin
        bound_misses++;
        if (bound_misses <= MAX_REPORTS)
          $display("[%0.1f ns, clk cycle %0d] WAIT OVER BOUND: BUDGET write held %0d hclk cycles on the derivative, bound %0d",
                   $realtime, clk_cycle, a.waits, budget_wait_bound);
      end
    end
  endtask

  logic bus_ready [2];

  always @(posedge hclk) begin
    bus_ready = '{out_dut.ahb_hreadyout, out_ref.ahb_hreadyout};
    if (hresetn !== 1'b1) begin
      dropped += responses[0].size() + responses[1].size();
      foreach (phase[s]) begin
        phase[s].busy = 1'b0;
        responses[s].delete();
      end
      budget_now = '{16'd0, 16'd0};
      enable_now = 3'd0;
    end else begin
      foreach (phase[s]) begin
        if (phase[s].busy) begin
          if (bus_ready[s] !== 1'b1) begin
            phase[s].waits++;
          end else begin
            if (phase[s].write && phase[s].index == REG_BUDGET && out[s].ahb_hresp === 1'b0)
              budget_now[s] = ahb_hwdata[15:0];
            responses[s].push_back('{phase[s].full, phase[s].write, phase[s].index, phase[s].waits,
                                     out[s].ahb_hresp, out[s].ahb_hrdata});
            phase[s].busy = 1'b0;
          end
        end
        if (bus_ready[s] === 1'b1) begin
          phase[s].busy = ahb_hsel && ahb_htrans[1];
          phase[s].full = settled && !core_resets;
          phase[s].write = ahb_hwrite;
          phase[s].index = ahb_haddr[11:2];
          phase[s].waits = 0;
        end
      end
      while (responses[0].size() != 0 && responses[1].size() != 0) begin
        if (comparing) compare_responses(responses[0].pop_front(), responses[1].pop_front());
        else begin
          void'(responses[0].pop_front());
          void'(responses[1].pop_front());
        end
      end
    end
  end

  // Interrupts: levels equal in every cycle of a quiet point, and between quiet points the same
  // rises and falls on both builds
  int   irq_rises [2] = '{0, 0};
  int   irq_falls [2] = '{0, 0};
  int   irq_total [2] = '{0, 0};
  logic irq_seen [2] = '{1'b0, 1'b0};
  int   irq_spans = 0;

  always @(posedge hclk) if (comparing) begin
    foreach (irq_seen[s]) begin
      if (out[s].irq !== irq_seen[s]) begin
        if (out[s].irq === 1'b1) irq_rises[s]++;
        else irq_falls[s]++;
        irq_total[s]++;
      end
      irq_seen[s] = out[s].irq;
    end
    if (settled && !core_resets && out_dut.irq !== out_ref.irq) begin
      irq_errors++;
      report($sformatf("irq %b on the derivative, %b on release 1.6, at a quiet point", out_dut.irq, out_ref.irq));
    end
  end

  task automatic compare_irq_span();
    if (core_resets) return;
    irq_spans++;
    if (irq_rises[0] != irq_rises[1] || irq_falls[0] != irq_falls[1]) begin
      irq_errors++;
      report($sformatf("irq since the last quiet point: derivative %0d rises and %0d falls, release 1.6 %0d and %0d",
                       irq_rises[0], irq_falls[0], irq_rises[1], irq_falls[1]));
    end
    irq_rises = '{0, 0};
    irq_falls = '{0, 0};
  endtask

  // Resets
  task automatic core_reset();
    #(clk_period * (below(100) / 100.0));
    core_reset_count++;
    rst_n = 1'b0;
    #(clk_period * (1 + below(40)) + 0.37 * below(20));
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    #(HCLK_PERIOD * (below(100) / 100.0));
    fabric_reset_count++;
    hresetn = 1'b0;
    repeat (1 + below(8)) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  endtask

  // Core resets in mid-traffic, with BUDGET writes started around each
  int gap = 0;
  int lead = 0;

  initial begin
    wait (comparing);
    if (core_resets) forever begin
      gap = reset_every / 2 + below(reset_every);
      repeat (gap) @(posedge clk);

      // Start BUDGET writes up to 40 hclk cycles ahead of the reset, for up to 80 more
      if (reset_budget_rate != 0) begin
        lead = below(40);
        budget_storm = lead + below(80);
        repeat (lead) @(posedge hclk);
      end
      core_reset();
    end
  end

  // Fabric resets, each at the next quiet point once due
  bit fabric_due = 1'b0;

  initial begin
    wait (comparing);
    forever begin
      repeat (fabric_every / 2 + below(fabric_every)) @(posedge clk);
      fabric_due = 1'b1;
    end
  end

  // Quiet points: the sources hold at a tile boundary, both builds send every tile they took, and
  // after the events have crossed, the registers are compared in full and BUDGET, IRQ_STATUS and
  // IRQ_ENABLE may change. The bus is left idle before the next tiles start.
  int  drain_wait = 0;
  int  longest_drain = 0;

  task automatic wait_bus_idle();
    bus_hold = 1'b1;
    do @(posedge hclk); while (held_decisions < 2 || phase[0].busy || phase[1].busy);
  endtask

  initial begin
    wait (comparing);
    forever begin
      drain_wait = 0;
      while (!(drained(0) && drained(1))) begin
        @(posedge clk);
        if (src_tile[0] >= tile_limit && src_tile[1] >= tile_limit) drain_wait++;
      end
      if (drain_wait > longest_drain) longest_drain = drain_wait;
      repeat (QUIET_EDGES) @(posedge hclk);
      checkpoints++;
      compare_irq_span();
      settled = 1'b1;
      if (fabric_due) begin
        wait_bus_idle();
        if (core_resets && chance(50)) fork
          core_reset();
          fabric_reset();
        join
        else fabric_reset();
        fabric_due = 1'b0;
        repeat (4) @(posedge hclk);
        bus_hold = 1'b0;
      end
      repeat (20 + below(100)) @(posedge hclk);
      wait_bus_idle();
      compare_irq_span();
      settled = 1'b0;
      tile_limit = (src_tile[0] > src_tile[1] ? src_tile[0] : src_tile[1])
                   + (chance(15) ? span_tiles + below(3 * span_tiles) : 1 + below(span_tiles));
      bus_hold = 1'b0;
    end
  end

  // Spells with scan_mode high and scan_en low
  initial begin
    wait (comparing);
    if (scan_phases) forever begin
      repeat (reset_every + below(reset_every)) @(posedge clk);
      #(DRIVE);
      scan_mode = 1'b1;
      scan_spells++;
      repeat (1000 + below(20000)) begin
        @(posedge clk);
        // Pulse the core reset between two edges while a beat waits at the bitstream port and
        // neither loader is ready
        if (short_pulse && out_dut.bs_tvalid === 1'b1 && out_dut.pix_tready === 1'b0 && out_ref.pix_tready === 1'b0
            && chance(2)) begin
          #(clk_period * 0.3);
          rst_n = 1'b0;
          short_pulses++;
          #(clk_period * 0.4);
          rst_n = 1'b1;
        end
      end
      #(DRIVE);
      scan_mode = 1'b0;
    end
  end

  // Settings of the run, the pool and the first tile
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_resets=%d", core_resets));
    void'($value$plusargs("reset_every=%d", reset_every));
    void'($value$plusargs("fabric_every=%d", fabric_every));
    void'($value$plusargs("idle_every=%d", idle_every));
    void'($value$plusargs("scan_phases=%d", scan_phases));
    void'($value$plusargs("stall_rate=%d", stall_rate));
    void'($value$plusargs("short_pulse=%d", short_pulse));
    void'($value$plusargs("reset_budget_rate=%d", reset_budget_rate));
    void'($value$plusargs("span_tiles=%d", span_tiles));
    void'($value$plusargs("budget_wait_bound=%d", budget_wait_bound));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("pool=%s", pool));
    if (idle_every < 1) idle_every = 1;
    if (span_tiles < 1) span_tiles = 1;
    rng = seed * 32'h9E37_79B9 + 32'h1234_5677;
    foreach (side_rng[s]) side_rng[s] = (seed + 17 * s) * 32'h85EB_CA6B + 32'h2545_F491;
    $display("lockstep: seed %0d, %0d clk cycles, %s", seed, cycles,
             core_resets ? $sformatf("core resets every %0d clk cycles on average", reset_every)
                         : "no core reset");
    $display("lockstep: fabric resets at the quiet points, every %0d clk cycles on average", fabric_every);
    if (short_pulse && !core_resets) short_pulse = 1'b0;
    if (reset_budget_rate != 0)
      $display("lockstep: %0d%% of hclk cycles start a BUDGET write around each core reset", reset_budget_rate);
    load_pool();
    foreach (src_plan[s]) begin
      src_plan[s] = tile_plan(0);
      src_gap[s] = src_plan[s].gap;
    end
  end

  // Fall from high at the start, so that every asynchronous reset sees its edge
  initial begin
    #(DRIVE);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    comparing = 1'b1;
  end

  // Finish with the figures of the run

  task automatic close_run();
    int leftover;
    if (finished) return;
    finished = 1'b1;
    leftover = stream_beats[0].size() + stream_beats[1].size();
    $display("lockstep: %0d clk cycles, %0d quiet points (longest drain %0d clk cycles), %0d core resets (%0d pulses shorter than a clk cycle), %0d fabric resets, %0d scan spells",
             clk_cycle, checkpoints, longest_drain, core_reset_count, short_pulses, fabric_reset_count, scan_spells);
    foreach (tiles_loaded[s])
      $display("lockstep: %s took %0d tiles (%0d pixel beats, %0d cut in loading), sent %0d tiles whole, %0d cut by a reset and %0d lost in the core, %0d leftover beats skipped",
               side_name(s), tiles_loaded[s] + tiles_abandoned[s], beats_in[s], tiles_abandoned[s],
               tiles_checked[s], cut_tiles[s], tiles_dropped[s] - cut_tiles[s], leftover_beats[s]);
    $display("lockstep: %0d tiles with a framing fault, longest bitstream stall %0d cycles, pix_tready differed in %0d cycles and bs_tvalid in %0d",
             framing_tiles, longest_stall, ready_differs, valid_differs);
    $display("lockstep: model: derivative %0d tiles (%0d beats), release 1.6 %0d tiles (%0d beats) equal to the model's cut",
             tiles_checked[0], beats_checked[0], tiles_checked[1], beats_checked[1]);
    if (!core_resets)
      $display("lockstep: in order: %0d tiles equal on both builds, %0d bitstream beats compared, %0d beats left at the end",
               order_tiles, order_beats, leftover);
    $display("lockstep: buses: %0d transfers compared (%0d in full at quiet points), %0d left unmatched by a fabric reset, %0d RUN writes, %0d BUDGET writes (%0d changes, %0d held), %0d reads, %0d error transfers",
             transfers, full_transfers, dropped, run_writes, budget_writes, budget_changes, budget_held, reads,
             error_transfers);
    $display("lockstep: longest wait of a BUDGET write %0d hclk cycles on the derivative, %0d on release 1.6",
             budget_longest[0], budget_longest[1]);
    if (!core_resets)
      $display("lockstep: irq: %0d edges on the derivative, %0d on release 1.6, compared over %0d spans",
               irq_total[0], irq_total[1], irq_spans);
    else
      $display("lockstep: irq: %0d edges on the derivative, %0d on release 1.6, not compared with core resets",
               irq_total[0], irq_total[1]);
    if (errors == 0 && stalls == 0 && bound_misses == 0 && tiles_checked[0] > 0 && (core_resets || order_tiles > 0))
      $display("lockstep: PASS, %s", core_resets ? "every whole tile of the derivative equals the model's"
                                               : "bitstreams, responses and interrupts equal in order");
    else if (errors == 0 && stalls == 0 && bound_misses == 0)
      $display("lockstep: NO VERDICT, no tile compared");
    else
      $error("lockstep: FAIL, %0d mismatches (%0d with the model, %0d between the bitstreams, %0d in responses, %0d in interrupts), %0d stalls, %0d waits over the bound",
             errors, model_errors, order_errors, response_errors, irq_errors, stalls, bound_misses);
    $finish;
  endtask

  initial begin
    wait (clk_cycle >= cycles);
    close_run();
  end

endmodule
