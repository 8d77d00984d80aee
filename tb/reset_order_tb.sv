// Reset order testbench
`timescale 1ns/1ps

module reset_order_tb;

  localparam realtime CLK_LOW = 4.348;
  localparam realtime CLK_HIGH = 4.347;
  localparam realtime CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_OFFSET = 3.141;
  localparam realtime DRIVE = 1.0;
  localparam realtime TICK = 0.001;
  localparam int TILE_BEATS = 1024;
  localparam int POOL_TILES = 8;
  localparam int SHOWN_ERRORS = 8;
  localparam int FAR = 1 << 20;

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] BUDGET = 32'h04;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] IRQ_STATUS = 32'h0C;
  localparam logic [31:0] IRQ_ENABLE = 32'h10;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Allowed delays: a tile event reaches the fabric within 12 hclk cycles of the tile's last
  // beat, a framing event within 40, and events are lost until 8 hclk cycles after hresetn
  // rises. A new tile may still start up to 5 clk edges after hresetn falls, while RUN crosses.
  localparam int TILE_EVENT_HCLKS = 12;
  localparam int FRAMING_EVENT_HCLKS = 40;
  localparam int FABRIC_BLIND_HCLKS = 8;
  localparam int FABRIC_RUN_EDGES = 5;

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

  assign ahb_hready = ahb_hreadyout;

  aracari_lzc dut (.*);

  // reporting
  int  errors = 0;
  bit  armed = 1'b0;
  bit  closing = 1'b0;
  int  fired [string];

  function automatic void note(string text);
    if (!closing) $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Name the assertion in front of the message, and show the first few of each
  function automatic void fail(string rule, string text);
    if (closing) return;
    errors++;
    if (fired.exists(rule)) fired[rule]++;
    else fired[rule] = 1;
    if (fired[rule] <= SHOWN_ERRORS) $display("[%0.3f ns] ERROR %s: %s", $realtime, rule, text);
  endfunction

  function automatic bit at(realtime moment);
    return $realtime - moment < 0.0005 && moment - $realtime < 0.0005;
  endfunction

  // seeded generator
  int unsigned rng_state = 32'h1F12_3BB5;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // pixel tiles and the budget
  string       case_dir = "tests/cases";
  logic [47:0] pix_pool [0:POOL_TILES*TILE_BEATS-1];
  logic [15:0] budget_file [0:0];
  int          budget = 0;

  task automatic load_pixels();
    int fd;
    foreach (pix_pool[i]) pix_pool[i] = 'x;
    budget_file[0] = 'x;
    fd = $fopen({case_dir, "/cut.budget.hex"}, "r");
    if (fd == 0) begin
      fail("bench", $sformatf("vectors missing in %s", case_dir));
      return;
    end
    $fclose(fd);
    $readmemh({case_dir, "/mixed.pix.hex"}, pix_pool, 0, 4 * TILE_BEATS - 1);
    $readmemh({case_dir, "/workload.pix.hex"}, pix_pool, 4 * TILE_BEATS, 8 * TILE_BEATS - 1);
    $readmemh({case_dir, "/cut.budget.hex"}, budget_file);
    if ($isunknown(pix_pool[POOL_TILES * TILE_BEATS - 1]) || $isunknown(budget_file[0]))
      fail("bench", "pixel or budget vectors short");
    budget = budget_file[0];
  endtask

  // clocks; the checks and the hub model run just before each rising edge
  realtime clk_rise = -1.0;
  realtime hclk_rise = -1.0;

  initial begin
    forever begin
      #(CLK_LOW);
      before_clk_edge();
      clk_rise = $realtime;
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      before_hclk_edge();
      hclk_rise = $realtime;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // clk edges of each reset: 1 at the first edge that sees it low, counting on after its release
  int reset_edge = FAR;
  int release_edge = FAR;
  int fabric_edge = FAR;
  bit rst_n_seen = 1'b1;
  bit hresetn_seen = 1'b1;
  int hclks_since_fabric = FAR;

  function automatic void count_edges();
    if (!rst_n) begin
      reset_edge = rst_n_seen ? 1 : (reset_edge < FAR ? reset_edge + 1 : FAR);
      release_edge = 0;
    end else begin
      if (reset_edge < FAR) reset_edge++;
      if (release_edge < FAR) release_edge++;
    end
    rst_n_seen = rst_n;
    if (!hresetn) fabric_edge = hresetn_seen ? 1 : (fabric_edge < FAR ? fabric_edge + 1 : FAR);
    else if (fabric_edge < FAR) fabric_edge++;
    hresetn_seen = hresetn;
  endfunction

  // hub model
  typedef struct {
    realtime taken;
    bit      must;
    bit      blind;
    int      since;
  } event_t;

  int     tile_order [$];
  int     src_tile = 0;
  int     src_beat = 0;
  int     src_gap = 0;
  bit     src_hold = 1'b0;
  int     hold_beat = FAR;
  bit     offering = 1'b0;
  bit     hold_last = 1'b0;
  bit     need_run = 1'b1;
  int     tiles_started = 0;
  int     sink_beat = 0;
  int     tiles_out = 0;
  int     tiles_in_reset = 0;
  int     tiles_in_reset_lost = 0;
  int     tiles_blind = 0;
  int     tiles_blind_lost = 0;
  int     framing_sent = 0;
  int     framing_seen = 0;
  int     events = 0;
  event_t tile_pending [$];
  event_t framing_pending [$];

  function automatic bit bad_framing(int tile);
    return tile % 4 == 3;
  endfunction

  function automatic logic tlast_for(int tile, int beat);
    return beat == TILE_BEATS - 1 || (bad_framing(tile) && beat == 300);
  endfunction

  function automatic void before_clk_edge();
    bit pix_take, bs_take;
    event_t entry;
    pix_take = pix_tvalid === 1'b1 && pix_tready === 1'b1;
    bs_take = bs_tvalid === 1'b1 && bs_tready === 1'b1;
    count_edges();
    if (!armed) return;
    if (reset_edge == 5 || fabric_edge == FABRIC_RUN_EDGES + 1) need_run = 1'b1;

    // c: no transfer into logic in reset
    if (pix_take && dut.u_loader.rst_n !== 1'b1)
      fail("c", "pixel beat taken at a clk edge with the loader in reset");
    if (pix_take && dut.u_packer.rst_n !== 1'b1)
      fail("c", "pixel beat taken at a clk edge with the packer in reset");
    if (bs_take && (dut.u_loader.rst_n !== 1'b1 || dut.u_packer.rst_n !== 1'b1))
      fail("c", "bitstream beat taken at a clk edge with the loader or packer in reset");

    // f: the loader reports nothing while it is in reset
    if (dut.u_loader.rst_n === 1'b0 && {dut.u_loader.load_done, dut.u_loader.framing_error} !== 2'b00)
      fail("f", $sformatf("loader in reset with load_done %b and framing_error %b", dut.u_loader.load_done,
                          dut.u_loader.framing_error));

    // pixel beat
    if (pix_take) begin
      offering = 1'b0;
      if (src_beat == 0) begin
        tiles_started++;
        if (need_run) fail("e", "a tile started after a reset before RUN was set again");
      end
      if (pix_tlast !== (src_beat == TILE_BEATS - 1)) begin
        entry.taken = $realtime;
        entry.must = 1'b0;
        entry.blind = 1'b0;
        entry.since = 0;
        framing_pending.push_back(entry);
        framing_sent++;
      end
      src_beat++;
      if (src_beat == TILE_BEATS) begin
        src_beat = 0;
        src_tile++;
        src_gap = pick(0, 3) == 0 ? 0 : pick(20, 700);
      end
    end

    // bitstream beat
    if (bs_take) begin
      sink_beat++;
      if (bs_tlast === 1'b1) begin
        entry.taken = $realtime;
        entry.must = hresetn === 1'b1 && hclks_since_fabric >= FABRIC_BLIND_HCLKS;
        entry.blind = hresetn === 1'b1 && !entry.must;
        entry.since = hclks_since_fabric;
        if (entry.blind) tiles_blind++;
        else if (!entry.must) tiles_in_reset++;
        tile_pending.push_back(entry);
        sink_beat = 0;
        tiles_out++;
      end
    end

    // A core reset cuts the tiles in flight once its ports have closed at edge 4, and the
    // source offers the cut tile again from its first beat
    if (reset_edge == 4) begin
      sink_beat = 0;
      src_beat = 0;
      offering = 1'b0;
    end
  endfunction

  // d: every event from a tile or framing error that the hub handed over
  function automatic void before_hclk_edge();
    if (!hresetn) hclks_since_fabric = 0;
    else if (hclks_since_fabric < FAR) hclks_since_fabric++;
    if (!armed || hresetn !== 1'b1) return;

    if (dut.u_control.tiles !== 16'(events))
      fail("d", $sformatf("STATUS.TILES holds %0d after %0d tile events", dut.u_control.tiles, events));
    if (dut.u_crossing.tile_event === 1'b1) begin
      if (tile_pending.size() == 0) fail("d", "tile_event with no bs_tlast beat taken since the last one");
      else begin
        if (!tile_pending[0].must && !tile_pending[0].blind)
          fail("d", $sformatf("tile ended at %0.3f ns with hresetn low counted", tile_pending[0].taken));
        tile_pending.pop_front();
      end
      events++;
    end
    while (tile_pending.size() != 0 && $realtime - tile_pending[0].taken > TILE_EVENT_HCLKS * HCLK_PERIOD) begin
      if (tile_pending[0].must) fail("d", $sformatf("tile ended at %0.3f ns not counted", tile_pending[0].taken));
      else if (tile_pending[0].blind) begin
        tiles_blind_lost++;
        note($sformatf("tile ended at %0.3f ns, in hclk cycle %0d after hresetn rose, not counted",
                       tile_pending[0].taken, tile_pending[0].since));
      end else tiles_in_reset_lost++;
      tile_pending.pop_front();
    end

    if (dut.u_crossing.framing_event === 1'b1) begin
      if (framing_pending.size() == 0) fail("d", "framing_event with no framing error");
      else framing_pending.pop_front();
      framing_seen++;
    end
    while (framing_pending.size() != 0 &&
           $realtime - framing_pending[0].taken > FRAMING_EVENT_HCLKS * HCLK_PERIOD)
      framing_pending.pop_front();
  endfunction

  // A fabric reset restarts STATUS.TILES, and events still on their way are lost
  always @(negedge hresetn) begin
    foreach (tile_pending[i]) begin
      if (tile_pending[i].blind) tiles_blind_lost++;
      else if (!tile_pending[i].must) tiles_in_reset_lost++;
    end
    tile_pending.delete();
    framing_pending.delete();
    events = 0;
  end

  // source and sink, driven after each edge
  always @(posedge clk) begin
    int tile;
    if (src_gap > 0) src_gap--;
    if (!offering && src_gap == 0 && !(src_hold && src_beat == 0) && src_beat != hold_beat) begin
      tile = tile_order[src_tile % tile_order.size()];
      offering = 1'b1;
      pix_tvalid <= #DRIVE 1'b1;
      pix_tdata <= #DRIVE pix_pool[tile * TILE_BEATS + src_beat];
      pix_tlast <= #DRIVE tlast_for(src_tile, src_beat);
    end else if (!offering) begin
      pix_tvalid <= #DRIVE 1'b0;
      pix_tlast <= #DRIVE 1'b0;
    end
  end

  // The sink decides at the falling edge, so that it can hold back a last beat on view
  always @(negedge clk)
    bs_tready = !(hold_last && bs_tvalid === 1'b1 && bs_tlast === 1'b1) && pick(0, 99) < 85;

  // a: stream outputs change only at a rising clk edge
  always @(pix_tready, bs_tvalid, bs_tlast, bs_tdata, bs_tkeep)
    if (armed && !at(clk_rise))
      fail("a", $sformatf("stream output changed %0.3f ns after a clk edge: pix_tready %b bs_tvalid %b bs_tlast %b",
                          $realtime - clk_rise, pix_tready, bs_tvalid, bs_tlast));

  // b: crossing outputs and core resets change only at their own clock's rising edge
  always @(dut.u_crossing.run, dut.u_crossing.budget)
    if (armed && !at(clk_rise))
      fail("b", $sformatf("run or budget into the core changed %0.3f ns after a clk edge: run %b budget %0d",
                          $realtime - clk_rise, dut.u_crossing.run, dut.u_crossing.budget));

  always @(dut.u_loader.rst_n, dut.u_packer.rst_n, dut.u_sequencer.rst_n)
    if (armed && !at(clk_rise))
      fail("b", $sformatf("core reset of a unit changed %0.3f ns after a clk edge: loader %b packer %b sequencer %b",
                          $realtime - clk_rise, dut.u_loader.rst_n, dut.u_packer.rst_n, dut.u_sequencer.rst_n));

  // a fabric-side output may also clear at once while hresetn is low
  function automatic void fabric_change(string name, logic value);
    if (armed && !at(hclk_rise) && !(hresetn === 1'b0 && value === 1'b0))
      fail("b", $sformatf("%s into the fabric went to %b %0.3f ns after an hclk edge", name, value,
                          $realtime - hclk_rise));
  endfunction

  always @(dut.u_crossing.core_in_reset) fabric_change("core_in_reset", dut.u_crossing.core_in_reset);
  always @(dut.u_crossing.core_busy) fabric_change("core_busy", dut.u_crossing.core_busy);
  always @(dut.u_crossing.tile_event) fabric_change("tile_event", dut.u_crossing.tile_event);
  always @(dut.u_crossing.framing_event) fabric_change("framing_event", dut.u_crossing.framing_event);
  always @(dut.u_crossing.budget_pending) fabric_change("budget_pending", dut.u_crossing.budget_pending);

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge hclk);
    ahb_hsel <= #DRIVE 1'b1;
    ahb_haddr <= #DRIVE addr;
    ahb_htrans <= #DRIVE NONSEQ;
    ahb_hwrite <= #DRIVE write;
    ahb_hsize <= #DRIVE 3'd2;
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
        fail("bench", $sformatf("AHB transfer to %h never completed", addr));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    @(posedge hclk);
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(addr, 1'b1, data, rdata, error);
    if (error) fail("bench", $sformatf("write of %h to %h refused", data, addr));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(addr, 1'b0, '0, data, error);
    if (error) fail("bench", $sformatf("read of %h refused", addr));
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait for the next instant that lies offset from a rising edge of one clock, at least
  // earliest. An offset of half a period or more picks a phase inside the cycle.
  task automatic wait_phase(bit fabric, realtime offset, realtime earliest);
    realtime period, target;
    period = fabric ? HCLK_PERIOD : CLK_PERIOD;
    target = (fabric ? hclk_rise : clk_rise) + offset;
    if (earliest < $realtime + TICK) earliest = $realtime + TICK;
    while (target < earliest) target += period;
    #(target - $realtime);
  endtask

  // assertion phases
  localparam int PHASES = 6;

  function automatic string phase_name(int phase);
    case (phase)
      0: return "0.1 ns before a clk edge";
      1: return "1 ps after a clk edge";
      2: return "0.1 ns before an hclk edge";
      3: return "1 ps after an hclk edge";
      4: return "mid clk cycle";
      default: return "at a random time";
    endcase
  endfunction

  task automatic wait_assert_phase(int phase, realtime earliest);
    case (phase)
      0: wait_phase(1'b0, -0.1, earliest);
      1: wait_phase(1'b0, TICK, earliest);
      2: wait_phase(1'b1, -0.1, earliest);
      3: wait_phase(1'b1, TICK, earliest);
      4: wait_phase(1'b0, CLK_PERIOD / 2.0, earliest);
      default: wait_phase(1'b0, pick(1, 8694) * TICK, earliest);
    endcase
  endtask

  // hresetn is released on an hclk edge, 1 ps or 1 ns after it
  task automatic wait_fabric_release(int phase, realtime earliest);
    wait_phase(1'b1, phase % 2 == 0 ? TICK : DRIVE, earliest);
  endtask

  // traffic states to reset in
  localparam int PLACES = 5;

  function automatic string place_name(int place);
    case (place)
      0: return "in loading";
      1: return "in a bitstream";
      2: return "at a tile's last bitstream beat";
      3: return "between tiles";
      default: return "with the core idle";
    endcase
  endfunction

  task automatic wait_place(int place);
    int target, waited;
    target = pick(40, 1000);
    waited = 0;
    forever begin
      @(negedge clk);
      case (place)
        0: if (src_beat >= target && offering) break;
        1: if (sink_beat >= 5 && bs_tvalid === 1'b1 && bs_tlast === 1'b0) break;
        2: if (bs_tvalid === 1'b1 && bs_tlast === 1'b1) break;
        3: if (src_beat == 0 && src_gap > 10 && tiles_started > 0) break;
        default: begin
          src_hold = 1'b1;
          if (src_beat == 0 && !offering && dut.u_sequencer.busy === 1'b0 && bs_tvalid === 1'b0) break;
        end
      endcase
      if (++waited > 200000) begin
        fail("bench", $sformatf("traffic never came %s", place_name(place)));
        break;
      end
    end
  endtask

  // Software after a reset: program the fabric again, check that the fabric saw a core reset
  // alone, and set RUN again
  task automatic recover(bit core, bit fabric, int low_edges);
    logic [31:0] value;
    int events_before;
    wait_hclk(3);
    for (int i = 0; i < 40; i++) begin
      reg_read(STATUS, value);
      if (value[0] === 1'b0) break;
    end
    if (value[0] !== 1'b0) fail("bench", "STATUS.CORE_RESET still set after the reset");
    if (fabric) begin
      reg_write(BUDGET, budget);
      reg_write(IRQ_ENABLE, 32'h7);
    end
    reg_read(IRQ_STATUS, value);
    if (core && !fabric && value[2] !== 1'b1)
      fail("e", $sformatf("IRQ_STATUS.CORE_RESET not set by a core reset seen low at %0d clk edges", low_edges));
    reg_write(IRQ_STATUS, 32'h7);
    wait_hclk(TILE_EVENT_HCLKS);
    events_before = events;
    reg_read(STATUS, value);
    if (value[31:16] < 16'(events_before) || value[31:16] > 16'(events))
      fail("d", $sformatf("STATUS.TILES reads %0d with %0d to %0d tile events", value[31:16], events_before, events));
    need_run = 1'b0;
    reg_write(CTRL, 32'h1);
    src_hold = 1'b0;
  endtask

  int resets = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int joint_resets = 0;

  task automatic core_reset_alone(int index);
    int place, fall_phase, rise_phase, cycles, low_edges;
    realtime fall;
    place = index % PLACES;
    fall_phase = index % PHASES;
    rise_phase = (index * 5 + 3) % PHASES;
    cycles = index % 4 == 0 ? 2 : (index % 4 == 1 ? 3 : (index % 4 == 2 ? 9 : 60));
    wait_place(place);
    wait_assert_phase(fall_phase, $realtime);
    fall = $realtime;
    rst_n = 1'b0;
    resets++;
    core_resets++;
    note($sformatf("reset %0d: rst_n alone %s, falls %s, low %0d clk cycles, rises %s", resets,
                   place_name(place), phase_name(fall_phase), cycles, phase_name(rise_phase)));
    wait_assert_phase(rise_phase, fall + cycles * CLK_PERIOD);
    low_edges = reset_edge;
    rst_n = 1'b1;
    recover(1'b1, 1'b0, low_edges);
  endtask

  task automatic fabric_reset_alone(int index);
    int place, fall_phase, rise_phase, cycles;
    realtime fall;
    place = index % PLACES;
    fall_phase = (index * 7 + 2) % PHASES;
    rise_phase = index;
    cycles = index % 4 == 0 ? 1 : (index % 4 == 1 ? 2 : (index % 4 == 2 ? 5 : 30));
    wait_place(place);
    wait_assert_phase(fall_phase, $realtime);
    fall = $realtime;
    hresetn = 1'b0;
    resets++;
    fabric_resets++;
    note($sformatf("reset %0d: hresetn alone %s, falls %s, low %0d hclk cycles", resets,
                   place_name(place), phase_name(fall_phase), cycles));
    wait_fabric_release(rise_phase, fall + cycles * HCLK_PERIOD);
    hresetn = 1'b1;
    recover(1'b0, 1'b1, 0);
  endtask

  // hresetn while the hub holds back a tile's last beat, which it takes some hclk cycles after
  // the release
  task automatic fabric_reset_late_beat(int index, int hclks);
    int waited;
    hold_last = 1'b1;
    waited = 0;
    while (!(bs_tvalid === 1'b1 && bs_tlast === 1'b1)) begin
      @(negedge clk);
      if (++waited > 200000) begin
        fail("bench", "no last bitstream beat to hold");
        break;
      end
    end
    wait_assert_phase(index % PHASES, $realtime);
    hresetn = 1'b0;
    resets++;
    fabric_resets++;
    note($sformatf("reset %0d: hresetn alone with a tile's last beat held until %0d hclk cycles after the release",
                   resets, hclks));
    wait_fabric_release(index, $realtime + 2 * HCLK_PERIOD);
    hresetn = 1'b1;
    wait_hclk(hclks);
    hold_last = 1'b0;
    recover(1'b0, 1'b1, 0);
  endtask

  // A core reset with a tile's last pixel beat held back and offered for edge take_edge of the
  // reset. Taken at edge 3, the beat is still being written when the ports close and clear its
  // tlast, so the loader compares a cleared tlast on the edge that its reset arrives.
  task automatic core_reset_last_beat(int take_edge);
    int waited, low_edges;
    hold_beat = TILE_BEATS - 1;
    waited = 0;
    while (!(src_beat == TILE_BEATS - 1 && !offering)) begin
      @(negedge clk);
      if (++waited > 200000) begin
        fail("bench", "no tile reached its last pixel beat");
        break;
      end
    end
    wait_clk(8);
    wait_assert_phase(4, $realtime);
    rst_n = 1'b0;
    resets++;
    core_resets++;
    note($sformatf("reset %0d: rst_n alone with a tile's last pixel beat held for edge %0d", resets, take_edge));
    if (take_edge > 2) begin
      @(posedge clk);
      while (reset_edge < take_edge - 2) @(posedge clk);
      #(CLK_PERIOD / 2.0);
    end
    hold_beat = FAR;
    wait_clk(10);
    wait_assert_phase(4, $realtime);
    low_edges = reset_edge;
    rst_n = 1'b1;
    recover(1'b1, 1'b0, low_edges);
  endtask

  // Both resets, each with its own fall time and length in ns from a common start
  task automatic both_resets(int index, realtime core_fall, realtime core_low, realtime fabric_fall,
                             realtime fabric_low);
    int place;
    realtime start;
    place = index % PLACES;
    wait_place(place);
    start = $realtime;
    resets++;
    joint_resets++;
    note($sformatf("reset %0d: both %s, rst_n low from %0.1f ns for %0.1f ns, hresetn from %0.1f ns for %0.1f ns",
                   resets, place_name(place), core_fall, core_low, fabric_fall, fabric_low));
    fork
      begin
        realtime fall;
        wait_assert_phase(index % PHASES, start + core_fall);
        fall = $realtime;
        rst_n = 1'b0;
        wait_assert_phase((index + 3) % PHASES, fall + core_low);
        rst_n = 1'b1;
      end
      begin
        realtime fall;
        wait_assert_phase((index + 1) % PHASES, start + fabric_fall);
        fall = $realtime;
        hresetn = 1'b0;
        wait_fabric_release(index, fall + fabric_low);
        hresetn = 1'b1;
      end
    join
    recover(1'b1, 1'b1, 0);
  endtask

  // resets
  initial begin
    int alone;
    void'($value$plusargs("cases=%s", case_dir));
    alone = 24;
    void'($value$plusargs("resets=%d", alone));
    for (int t = 0; t < POOL_TILES; t++) tile_order.push_back((t * 3) % POOL_TILES);
    load_pixels();

    // both resets at the start, released one after the other
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(5);
    wait_assert_phase(4, $realtime);
    rst_n = 1'b1;
    wait_hclk(3);
    wait_fabric_release(1, $realtime);
    hresetn = 1'b1;
    wait_hclk(8);
    armed = 1'b1;
    note($sformatf("reset order: traffic from %s, BUDGET %0d", case_dir, budget));
    reg_write(BUDGET, budget);
    reg_write(IRQ_ENABLE, 32'h7);
    need_run = 1'b0;
    reg_write(CTRL, 32'h1);

    for (int i = 0; i < alone; i++) begin
      core_reset_alone(i);
      fabric_reset_alone(i);
    end
    for (int i = 0; i < 6; i++) fabric_reset_late_beat(i, 2 * i + 1);
    for (int edge_number = 2; edge_number <= 4; edge_number++) core_reset_last_beat(edge_number);
    both_resets(0, 0.0, 200.0, 0.0, 200.0);
    both_resets(1, 0.0, 400.0, 100.0, 100.0);
    both_resets(2, 100.0, 100.0, 0.0, 400.0);
    both_resets(3, 0.0, 150.0, 80.0, 200.0);
    both_resets(4, 60.0, 200.0, 0.0, 120.0);
    both_resets(5, 0.0, 40.0, 35.0, 60.0);
    both_resets(6, 0.0, 2 * CLK_PERIOD, 0.0, HCLK_PERIOD);
    both_resets(7, 0.0, 1000.0, 10.0, 25.0);
    both_resets(8, 30.0, 25.0, 0.0, 2000.0);
    both_resets(9, 0.0, 3000.0, 2900.0, 300.0);
    both_resets(10, 17.0, 20.0, 0.0, 21.0);
    both_resets(11, 0.0, 100.0, 100.0, 100.0);

    // let the last tiles out and count them
    wait_place(1);
    wait_clk(30000);
    finish_bench();
  end

  task automatic finish_bench();
    note($sformatf("reset order: %0d resets (%0d rst_n alone, %0d hresetn alone, %0d both), %0d tiles out",
                   resets, core_resets, fabric_resets, joint_resets, tiles_out));
    note($sformatf("reset order: %0d tiles ended while hresetn was low, %0d of them not counted",
                   tiles_in_reset, tiles_in_reset_lost));
    note($sformatf("reset order: %0d tiles ended within %0d hclk cycles after hresetn rose, %0d of them not counted",
                   tiles_blind, FABRIC_BLIND_HCLKS, tiles_blind_lost));
    note($sformatf("reset order: %0d framing errors sent, %0d framing events", framing_sent, framing_seen));
    foreach (fired[rule]) note($sformatf("reset order: assertion %s fired %0d times", rule, fired[rule]));
    closing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    repeat (4000000) @(posedge clk);
    fail("bench", "watchdog: run did not end");
    finish_bench();
  end

endmodule
