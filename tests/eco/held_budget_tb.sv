// Held BUDGET write across a core reset
`timescale 1ns/1ps

module held_budget_tb;

  // Longest wait of a held BUDGET write, in hclk cycles, for any core reset
  localparam int WAIT_BOUND = 6;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;
  localparam real DECIDE = 10.5;
  localparam real SAMPLE_AHEAD = 0.2;
  localparam int TILE_BEATS = 1024;
  localparam int CODE_BEATS = 4096;
  localparam int CASE_TILES = 4;
  localparam int PHASE_BINS = 5;
  localparam int SETTINGS = 4;
  localparam int CALIBRATION_ROUNDS = 4;
  localparam int MAX_START = 12;
  localparam int RISE_POLLS = 40;
  localparam int BUS_TIMEOUT = 8000;
  localparam int TILE_TIMEOUT = 80000;
  localparam int RUN_TIMEOUT = 5000000;
  localparam int IN_RESET_MARGIN = 100;

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] BUDGET = 32'h04;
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
  logic        bs_tready = 1'b1;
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

  // Clocks, counting hclk edges before anything else sees them
  real     clk_period = 7.142;
  realtime clk_rise = 0.0;
  int      hcycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (!clk) clk_rise = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (!hclk) hcycle++;
      hclk = ~hclk;
    end
  end

  // Reporting
  int  variants_run = 0;
  int  variants_failed = 0;
  int  wait_errors = 0;
  int  other_errors = 0;
  bit  variant_failed = 1'b0;
  bit  closing = 1'b0;
  bit  timed_out = 1'b0;
  bit  armed = 1'b0;

  function automatic void note(string text);
    if (!closing) $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void wait_error(string text);
    if (closing) return;
    wait_errors++;
    variant_failed = 1'b1;
    $display("[%0.1f ns] ERROR wait: %s", $realtime, text);
  endfunction

  function automatic void other_error(string text);
    if (closing) return;
    other_errors++;
    variant_failed = 1'b1;
    $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    closing = 1'b1;
    $display("held budget: %0d of %0d variants failed, %0d wait errors, %0d other errors",
             variants_failed, variants_run, wait_errors, other_errors);
    if (wait_errors == 0 && other_errors == 0 && !timed_out) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A run that cannot reach its checks gives no verdict
  task automatic time_out(string what);
    timed_out = 1'b1;
    $display("[%0.1f ns] held budget: TIMEOUT %s", $realtime, what);
    finish_bench();
  endtask

  initial begin
    repeat (RUN_TIMEOUT) @(posedge clk);
    time_out("run did not end");
  end

  // Vectors: the mixed tiles uncut, and the cut and small cases to check the cut against
  string case_dir = "tests/cases";

  logic [47:0] pix_pool [0:CASE_TILES*TILE_BEATS-1];
  logic [39:0] bs_file [0:CASE_TILES*CODE_BEATS-1];
  logic [31:0] len_file [0:CASE_TILES-1];
  logic [31:0] budget_file [0:0];
  int          tile_first [CASE_TILES];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_mixed();
    string base;
    int offset;
    base = {case_dir, "/mixed"};
    foreach (len_file[i]) len_file[i] = '0;
    budget_file[0] = 32'hFFFF_FFFF;
    foreach (bs_file[i]) bs_file[i] = 40'hFF_FFFF_FFFF;
    foreach (pix_pool[i]) pix_pool[i] = 'x;
    if (!file_present({base, ".bs.hex"}) || !file_present({base, ".pix.hex"}))
      time_out($sformatf("vectors of case mixed missing in %s", case_dir));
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

  function automatic logic [31:0] keep_mask(logic [3:0] keep);
    return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  endfunction

  function automatic int beat_bytes(logic [3:0] keep);
    return keep[0] + keep[1] + keep[2] + keep[3];
  endfunction

  function automatic int full_bytes(int tile);
    return 4 * (len_file[tile] - 1) + beat_bytes(bs_file[tile_first[tile] + len_file[tile] - 1][35:32]);
  endfunction

  // A budget cut keeps the first bytes of the full stream, as the model's cut does
  function automatic int cut_beats(int tile, int budget);
    if (budget == 0 || budget >= full_bytes(tile)) return len_file[tile];
    return (budget + 3) / 4;
  endfunction

  function automatic logic [36:0] cut_beat(int tile, int index, int budget);
    logic [36:0] beat;
    int bytes;
    beat = bs_file[tile_first[tile] + index][36:0];
    if (budget == 0 || budget >= full_bytes(tile) || index != cut_beats(tile, budget) - 1) return beat;
    bytes = budget - 4 * index;
    beat[35:32] = 4'((1 << bytes) - 1);
    beat[31:0] = beat[31:0] & keep_mask(beat[35:32]);
    beat[36] = 1'b1;
    return beat;
  endfunction

  // Compare the cut of each mixed tile with a case of the model cut at its own budget
  logic [47:0] check_pix [0:CASE_TILES*TILE_BEATS-1];
  logic [39:0] check_bs [0:CASE_TILES*CODE_BEATS-1];
  logic [31:0] check_len [0:CASE_TILES-1];
  logic [31:0] check_budget [0:0];

  task automatic check_cut_case(string name, int tiles);
    string base;
    int offset, matched;
    base = {case_dir, "/", name};
    check_budget[0] = 32'hFFFF_FFFF;
    foreach (check_len[i]) check_len[i] = '0;
    if (!file_present({base, ".bs.hex"}) || !file_present({base, ".pix.hex"})) begin
      other_error($sformatf("vectors of case %s missing in %s", name, case_dir));
      return;
    end
    $readmemh({base, ".pix.hex"}, check_pix);
    $readmemh({base, ".bs.hex"}, check_bs);
    $readmemh({base, ".len.hex"}, check_len);
    $readmemh({base, ".budget.hex"}, check_budget);
    offset = 0;
    matched = 0;
    for (int t = 0; t < tiles; t++) begin
      int source;
      source = -1;
      for (int m = 0; m < CASE_TILES && source < 0; m++) begin
        bit same = 1'b1;
        for (int j = 0; j < TILE_BEATS && same; j++)
          if (check_pix[t * TILE_BEATS + j] !== pix_pool[m * TILE_BEATS + j]) same = 1'b0;
        if (same) source = m;
      end
      if (source < 0) begin
        other_error($sformatf("vectors: tile %0d of case %s is none of the mixed tiles", t, name));
        return;
      end
      if (cut_beats(source, check_budget[0]) != check_len[t])
        other_error($sformatf("vectors: %s[%0d] is %0d beats, mixed[%0d] cut at %0d bytes gives %0d", name, t,
                              check_len[t], source, check_budget[0], cut_beats(source, check_budget[0])));
      else begin
        bit same = 1'b1;
        for (int j = 0; j < check_len[t] && same; j++)
          if (cut_beat(source, j, check_budget[0]) !== check_bs[offset + j][36:0]) begin
            other_error($sformatf("vectors: %s[%0d] beat %0d differs from mixed[%0d] cut at %0d bytes", name, t, j,
                                  source, check_budget[0]));
            same = 1'b0;
          end
        if (same) matched++;
      end
      offset += check_len[t];
    end
    note($sformatf("case %s: %0d tiles match the mixed tiles cut at %0d bytes", name, matched, check_budget[0]));
  endtask

  // Sample the ports just ahead of each rising clk edge, as that edge sees them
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

  // Pixel source, tiles back to back
  int src_queue [$];
  int src_beat = 0;

  always @(posedge clk) begin
    if (sampled && s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1 && src_queue.size() != 0) begin
      src_beat++;
      if (src_beat == TILE_BEATS) begin
        note($sformatf("tile mixed[%0d] in", src_queue[0]));
        void'(src_queue.pop_front());
        src_beat = 0;
      end
    end
    if (src_queue.size() != 0) begin
      pix_tvalid <= #DRIVE 1'b1;
      pix_tdata <= #DRIVE pix_pool[src_queue[0] * TILE_BEATS + src_beat];
      pix_tlast <= #DRIVE src_beat == TILE_BEATS - 1;
    end else begin
      pix_tvalid <= #DRIVE 1'b0;
      pix_tlast <= #DRIVE 1'b0;
    end
  end

  // Bitstream sink, always ready, each tile checked against its cut
  typedef struct {
    int    tile;
    int    budget;
    string what;
  } out_t;

  out_t out_queue [$];
  int   sink_beat = 0;
  int   sink_bytes = 0;
  bit   sink_bad = 1'b0;
  bit   stray_seen = 1'b0;
  int   tiles_out = 0;

  always @(posedge clk) begin
    if (armed && sampled && $isunknown(s_bs_tvalid)) other_error("bs_tvalid unknown");
    if (sampled && s_bs_tvalid === 1'b1 && s_bs_tready === 1'b1 && armed) begin
      logic [36:0] got, want;
      got = {s_bs_tlast, s_bs_tkeep, s_bs_tdata};
      if (out_queue.size() == 0) begin
        if (!stray_seen) other_error($sformatf("bitstream beat %h with no tile expected", got));
        stray_seen = 1'b1;
      end else begin
        out_t tile;
        int length;
        tile = out_queue[0];
        length = cut_beats(tile.tile, tile.budget);
        want = cut_beat(tile.tile, sink_beat, tile.budget);
        sink_bytes += s_bs_tlast === 1'b1 ? beat_bytes(s_bs_tkeep) : 4;
        if (got !== want && !sink_bad && sink_beat < length - 1) begin
          other_error($sformatf("%s, mixed[%0d] cut at %0d bytes: beat %0d is %h, expected %h", tile.what, tile.tile,
                                tile.budget, sink_beat, got, want));
          sink_bad = 1'b1;
        end
        sink_beat++;
        if (s_bs_tlast === 1'b1 || sink_beat == length) begin
          if (got !== want && !sink_bad)
            other_error($sformatf("%s, mixed[%0d]: %0d bytes in %0d beats, last %h, where a cut at %0d bytes gives %0d beats, last %h",
                                  tile.what, tile.tile, sink_bytes, sink_beat, got, tile.budget, length, want));
          else if (!sink_bad)
            note($sformatf("%s out: mixed[%0d] cut at %0d bytes, %0d beats", tile.what, tile.tile, sink_bytes, sink_beat));
          void'(out_queue.pop_front());
          sink_beat = 0;
          sink_bytes = 0;
          sink_bad = 1'b0;
          tiles_out++;
        end
      end
    end
  end

  task automatic queue_tile(int tile, int budget, string what);
    out_t entry;
    entry.tile = tile;
    entry.budget = budget;
    entry.what = what;
    out_queue.push_back(entry);
    src_queue.push_back(tile);
  endtask

  // AHB-Lite monitor: the protocol, and the wait of every BUDGET write against the bound
  bit          mon_phase = 1'b0;
  logic [31:0] mon_addr;
  bit          mon_write;
  int          mon_waits;
  bit          mon_error_first;

  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2.0 - SAMPLE_AHEAD);
    if (!armed) begin
      mon_phase = 1'b0;
    end else if (!hresetn) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        other_error($sformatf("fabric reset: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      mon_phase = 1'b0;
    end else begin
      if (mon_phase) begin
        if (ahb_hreadyout === 1'b1) begin
          if (mon_error_first && ahb_hresp !== 1'b1) other_error("ERROR response not held for its second cycle");
          if (!mon_error_first && ahb_hresp !== 1'b0) other_error("ahb_hresp high without the first ERROR cycle");
          mon_phase = 1'b0;
        end else if (ahb_hresp === 1'b1) begin
          if (mon_error_first) other_error("first ERROR cycle longer than one cycle");
          mon_error_first = 1'b1;
        end else begin
          if (mon_error_first) other_error("wait state after the first ERROR cycle");
          mon_waits++;
          if (!(mon_write && mon_addr[11:2] == BUDGET[11:2]))
            other_error($sformatf("wait state on a %s of %h", mon_write ? "write" : "read", mon_addr));
          else if (mon_waits == WAIT_BOUND + 1)
            wait_error($sformatf("BUDGET write of %0d held for more than %0d hclk cycles", ahb_hwdata, WAIT_BOUND));
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        other_error("the slave answered with no transfer in its data phase");
      if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1) begin
        mon_phase = 1'b1;
        mon_addr = ahb_haddr;
        mon_write = ahb_hwrite;
        mon_waits = 0;
        mon_error_first = 1'b0;
      end
    end
  end

  always @(negedge hresetn) begin
    #(HCLK_PERIOD * 0.1);
    if (armed && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      other_error($sformatf("fabric reset: ahb_hreadyout %b, ahb_hresp %b just after hresetn fell", ahb_hreadyout,
                            ahb_hresp));
  end

  // AHB-Lite master. It runs a list of operations: transfers, issued back to back, and polls of
  // STATUS.CORE_RESET, read in every cycle. The address phase of each cycle is chosen in the middle
  // of the cycle, from the data phase in progress, so the operation after a poll has its address
  // phase in the cycle whose STATUS read first shows the awaited value.
  typedef enum int {OP_XFER, OP_POLL_HIGH, OP_POLL_FALL} op_kind_t;

  typedef struct {
    op_kind_t    kind;
    logic [31:0] addr;
    bit          write;
    logic [31:0] wdata;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int          accepted;
    int          polls;
    bit          met;
  } op_t;

  op_t ops [$];
  int  watch_op = -1;
  int  watch_accepted = -1;
  bit  watch_done = 1'b0;

  function automatic int add_op(op_kind_t kind, logic [31:0] addr = '0, bit write = 1'b0, logic [31:0] wdata = '0);
    op_t op;
    op.kind = kind;
    op.addr = addr;
    op.write = write;
    op.wdata = wdata;
    op.done = 1'b0;
    op.error = 1'b0;
    op.rdata = '0;
    op.waits = 0;
    op.accepted = -1;
    op.polls = 0;
    op.met = 1'b0;
    ops.push_back(op);
    return ops.size() - 1;
  endfunction

  function automatic int add_write(logic [31:0] addr, logic [31:0] data);
    return add_op(OP_XFER, addr, 1'b1, data);
  endfunction

  function automatic int add_read(logic [31:0] addr);
    return add_op(OP_XFER, addr, 1'b0);
  endfunction

  task automatic drive_address(logic [31:0] addr, bit write);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Run from ops[first] on. With at_edge the caller stands just after an hclk edge, and the
  // first address phase is in this cycle. A fabric reset ends the run.
  task automatic ahb_run(int first = 0, bit at_edge = 1'b0);
    int cur, data, pending, cycles;
    bit data_poll, pending_poll, seen_high;
    cur = first;
    data = -1;
    pending = -1;
    data_poll = 1'b0;
    pending_poll = 1'b0;
    seen_high = 1'b0;
    cycles = 0;
    if (!at_edge) @(posedge hclk);
    forever begin
      #(DRIVE);
      if (data >= 0 && !data_poll && ops[data].write) ahb_hwdata = ops[data].wdata;
      #(DECIDE - DRIVE);

      // choose the next address phase, unless one waits for the bus
      if (!hresetn) begin
        drive_idle();
        @(posedge hclk);
        return;
      end
      if (pending < 0) begin
        while (cur < ops.size() && ops[cur].kind != OP_XFER) begin
          bit high, met;
          if (!(data_poll && data == cur && ahb_hreadyout === 1'b1)) break;
          high = ahb_hrdata[0] === 1'b1;
          ops[cur].polls++;
          if (high) seen_high = 1'b1;
          met = ops[cur].kind == OP_POLL_HIGH ? high : seen_high && !high;
          if (met || (!seen_high && ops[cur].polls >= RISE_POLLS)) begin
            ops[cur].met = met;
            cur++;
            continue;
          end
          if (ops[cur].polls > BUS_TIMEOUT) time_out("STATUS.CORE_RESET never changed");
          break;
        end
        if (cur < ops.size()) begin
          pending = cur;
          pending_poll = ops[cur].kind != OP_XFER;
          if (pending_poll) drive_address(STATUS, 1'b0);
          else begin
            drive_address(ops[cur].addr, ops[cur].write);
            cur++;
          end
        end else drive_idle();
      end

      // the edge: the data phase completes or waits, and the address phase is taken
      #(HCLK_PERIOD - DECIDE - SAMPLE_AHEAD);
      if (!hresetn) begin
        drive_idle();
        @(posedge hclk);
        return;
      end
      if (data >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          if (!data_poll) begin
            ops[data].done = 1'b1;
            ops[data].rdata = ahb_hrdata;
            if (ahb_hresp === 1'b1) ops[data].error = 1'b1;
            if (data == watch_op) watch_done = 1'b1;
          end
          data = -1;
        end else if (ahb_hresp === 1'b1) begin
          if (!data_poll) ops[data].error = 1'b1;
        end else if (!data_poll) begin
          ops[data].waits++;
          if (ops[data].waits > BUS_TIMEOUT) time_out($sformatf("transfer to %h held for good", ops[data].addr));
        end
      end
      if (ahb_hreadyout === 1'b1 && pending >= 0) begin
        data = pending;
        data_poll = pending_poll;
        if (!data_poll) begin
          ops[data].accepted = hcycle + 1;
          if (data == watch_op) watch_accepted = hcycle + 1;
        end
        pending = -1;
      end
      @(posedge hclk);
      if (data < 0 && pending < 0 && cur >= ops.size()) return;
      if (++cycles > 4 * BUS_TIMEOUT) time_out("bus run did not end");
    end
  endtask

  // One transfer with its expected answer, added to the list and run alone
  task automatic expect_read(logic [31:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    int index;
    index = add_read(addr);
    ahb_run(index);
    if (ops[index].error) other_error($sformatf("%s: read of %h refused", what, addr));
    else if ((ops[index].rdata & mask) !== (want & mask))
      other_error($sformatf("%s: %h reads %h, expected %h", what, addr, ops[index].rdata, want));
  endtask

  task automatic write_ok(logic [31:0] addr, logic [31:0] data, string what);
    int index;
    index = add_write(addr, data);
    ahb_run(index);
    if (ops[index].error) other_error($sformatf("%s: write of %h to %h refused", what, data, addr));
  endtask

  // Both resets, as at power-up, so that the budget request starts at its reset level
  task automatic restart();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(clk_period * 0.3) rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    repeat (6) @(posedge hclk);
    armed = 1'b1;
    ops.delete();
    expect_read(ID, 32'h4C5A_4304, 32'hFFFF_FF00, "restart");
    expect_read(BUDGET, 32'h0, '1, "restart");
  endtask

  // Restart, then move the budget request to the other level with one more BUDGET write
  task automatic restart_at_level(int level);
    restart();
    if (level != 0) write_ok(BUDGET, 32'd99, "level write");
    repeat (20) @(posedge hclk);
  endtask

  // Wait for every expected tile, then for the crossing to settle
  task automatic settle();
    int waited;
    waited = 0;
    while (out_queue.size() != 0 || src_queue.size() != 0) begin
      @(posedge clk);
      if (++waited > 2 * TILE_TIMEOUT) time_out($sformatf("%0d tiles not out", out_queue.size()));
    end
    repeat (20) @(posedge hclk);
  endtask

  task automatic wait_tiles(string what);
    int waited;
    waited = 0;
    while (out_queue.size() != 0) begin
      @(posedge clk);
      if (++waited > 2 * TILE_TIMEOUT) time_out($sformatf("%s not out", what));
    end
  endtask

  // Stop at an hclk edge whose next clk rising edge lies in the phase bin, in fifths of a clk period
  task automatic align_phase(int bin);
    for (int i = 0; i < 4 * PHASE_BINS; i++) begin
      real phase;
      @(posedge hclk);
      phase = 1.0 - ($realtime - clk_rise) / clk_period;
      if (phase >= 1.0) phase -= 1.0;
      if (phase < 0.0) phase = 0.0;
      if (int'($floor(phase * PHASE_BINS)) == bin) return;
    end
    time_out($sformatf("no hclk edge in phase bin %0d", bin));
  endtask

  // Core reset of length clk cycles whose fifth clk edge, where the core registers reset, is the
  // first one after offset ns into the given hclk cycle of the watched transfer's data phase. rst_n
  // falls 0.37 of a clk period after the edge before the first, so the reset is timed from the
  // predicted time of the edge that starts the data phase, held_start. The caller checks that the
  // data phase started there.
  bit      held_at_start = 1'b0;
  bit      reset_on = 1'b0;
  bit      reset_done = 1'b1;
  realtime rise_due = 0.0;

  task automatic core_reset_in_cycle(realtime held_start, int cycle, real offset, int length);
    realtime target, fifth;
    target = held_start + cycle * HCLK_PERIOD + offset;
    fifth = clk_rise + clk_period * ($floor((target - clk_rise) / clk_period) + 1.0);
    if (fifth - 4.63 * clk_period < $realtime) time_out("core reset scheduled in the past");
    #(fifth - 4.63 * clk_period - $realtime);
    rise_due = $realtime + length * clk_period;
    reset_on = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        #(fifth - 0.1 - $realtime);
        held_at_start = !watch_done && ahb_hreadyout === 1'b0;
      end
    join_none
    #(clk_period * length);
    rst_n = 1'b1;
    reset_on = 1'b0;
    reset_done = 1'b1;
  endtask

  // Fabric reset falling in the given cycle of the watched transfer's data phase
  localparam int FABRIC_CYCLES = 3;

  bit fabric_low = 1'b0;
  bit fabric_held = 1'b0;

  task automatic fabric_reset_in_cycle(int cycle);
    wait (watch_accepted >= 0);
    while (hcycle < watch_accepted + cycle) @(posedge hclk);
    #(HCLK_PERIOD * 0.43);
    fabric_held = !watch_done && ahb_hreadyout === 1'b0;
    if (hcycle != watch_accepted + cycle) other_error("fabric reset fell outside its cycle of the held write");
    hresetn = 1'b0;
    fabric_low = 1'b1;
  endtask

  // Budgets of a variant: the three differ, none is the last variant's, and each cuts both tiles
  int budget_first, budget_held, budget_third;

  function automatic void pick_budgets();
    budget_first = 150 + 5 * variants_run;
    budget_held = budget_first + 170 + variants_run % 3;
    budget_third = budget_held + 90 + variants_run % 4;
  endfunction

  // Waits of the held write by reset length and start cycle, the largest over the phases
  localparam int LENGTHS = 3;
  int reset_lengths [LENGTHS] = '{2, 200, 10000};
  int wait_table [2][LENGTHS][MAX_START + 1];
  int start_cycles = 0;

  // The pair without a reset, in rounds over the phase bins at either level of the budget request:
  // the longest hold gives the held cycles
  task automatic calibrate();
    string text;
    start_cycles = 0;
    text = "";
    for (int round = 0; round < CALIBRATION_ROUNDS; round++)
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        int first, second, readback;
        pick_budgets();
        settle();
        if (bin == 0) restart_at_level(round % 2);
        repeat (37 * round) @(posedge hclk);
        align_phase(bin);
        ops.delete();
        first = add_write(BUDGET, budget_first);
        second = add_write(BUDGET, budget_held);
        readback = add_read(BUDGET);
        ahb_run(0, 1'b1);
        if (ops[first].waits != 0 || ops[first].error) other_error("first BUDGET write of a pair held or refused");
        if (ops[second].error) other_error("second BUDGET write of a pair refused");
        if (ops[readback].rdata !== budget_held)
          other_error($sformatf("BUDGET reads %h after the pair, expected %h", ops[readback].rdata, budget_held));
        if (ops[second].waits > start_cycles) start_cycles = ops[second].waits;
        text = {text, $sformatf(" %0d", ops[second].waits)};
      end
    note($sformatf("held write with no reset, %0d rounds over phase bins 0 to %0d:%s hclk cycles", CALIBRATION_ROUNDS,
                   PHASE_BINS - 1, text));
    if (start_cycles == 0) other_error("the second BUDGET write of a pair was never held");
    if (start_cycles > MAX_START) begin
      other_error($sformatf("held write of %0d cycles with no reset, beyond the %0d start cycles tried",
                            start_cycles, MAX_START));
      start_cycles = MAX_START;
    end
  endtask

  // Core reset while the second BUDGET write of a pair is held. With write_after_fall the first
  // transfer after STATUS.CORE_RESET falls writes the third budget, which the first tile takes.
  // Otherwise that transfer sets RUN, the first tile takes the held budget, and the third budget,
  // written once that tile codes, is taken by the second tile.
  int largest_fall_wait = 0;

  task automatic core_variant(int length_index, int start, int setting, int level);
    int length, bin, first, second, rise, readback, run_from, fall, fall_write, after_read, irq_read, last_budget;
    int held_edge;
    real offset;
    bit write_after_fall;
    string fall_text;
    length = reset_lengths[length_index];
    bin = 2 * setting % PHASE_BINS;
    offset = 0.3 * setting * (HCLK_PERIOD - clk_period);
    write_after_fall = (start + setting + level) % 2 == 1;
    variants_run++;
    variant_failed = 1'b0;
    pick_budgets();
    note($sformatf("variant %0d: core reset of %0d clk beginning %0.1f ns or less after the start of held cycle %0d, phase bin %0d, request level %0d, %s; BUDGET %0d, %0d, %0d",
                   variants_run, length, offset + clk_period, start, bin, level,
                   write_after_fall ? "BUDGET written after the reset" : "first tile at the held budget",
                   budget_first, budget_held, budget_third));
    settle();
    restart_at_level(level);

    // the pair, with the core reset beginning in the chosen cycle of the held write
    align_phase(bin);
    ops.delete();
    first = add_write(BUDGET, budget_first);
    second = add_write(BUDGET, budget_held);
    watch_op = second;
    watch_accepted = -1;
    watch_done = 1'b0;
    reset_done = 1'b0;
    held_edge = hcycle + 2;
    fork
      core_reset_in_cycle($realtime + 2 * HCLK_PERIOD, start, offset, length);
    join_none
    rise = -1;
    readback = -1;
    run_from = 0;
    if (length_index != 0) begin
      rise = add_op(OP_POLL_HIGH);
      readback = add_read(BUDGET);
      ahb_run(0, 1'b1);

      // writes refused in core reset, while the reset has long to run
      if (reset_on && ops[rise].met && rise_due - $realtime > IN_RESET_MARGIN * clk_period) begin
        int refused_budget, refused_ctrl, budget_read, ctrl_read, status_read;
        refused_budget = add_write(BUDGET, 32'h0000_0BAD);
        refused_ctrl = add_write(CTRL, 32'h1);
        budget_read = add_read(BUDGET);
        ctrl_read = add_read(CTRL);
        status_read = add_read(STATUS);
        ahb_run(refused_budget, 1'b1);
        if (!ops[refused_budget].error || !ops[refused_ctrl].error)
          other_error("BUDGET or CTRL write not refused while STATUS.CORE_RESET is 1");
        if (ops[budget_read].rdata !== budget_held || ops[ctrl_read].rdata !== 32'h0)
          other_error($sformatf("in core reset BUDGET reads %0d and CTRL %h, expected %0d and 0",
                                ops[budget_read].rdata, ops[ctrl_read].rdata, budget_held));
        if (ops[status_read].rdata[0] !== 1'b1) other_error("STATUS.CORE_RESET fell while the core reset ran");
      end else note("writes in core reset not tried: the reset was near its end when the bus came free");
      run_from = ops.size();
    end

    // The short reset can end within a few cycles, so its poll follows the pair at once.
    fall = add_op(OP_POLL_FALL);
    fall_write = write_after_fall ? add_write(BUDGET, budget_third) : add_write(CTRL, 32'h1);
    after_read = add_read(BUDGET);
    irq_read = add_read(IRQ_STATUS);
    void'(add_write(IRQ_STATUS, 32'h7));
    ahb_run(run_from, 1'b1);
    wait (reset_done);

    // the pair and the held write
    if (watch_accepted != held_edge) other_error("the pair was not taken in the cycles that the reset was timed from");
    if (ops[first].error || ops[first].waits != 0)
      other_error($sformatf("first BUDGET write %s, so no budget was crossing as it completed",
                            ops[first].error ? "refused" : "held"));
    if (!ops[second].done || ops[second].error) other_error("held BUDGET write refused");
    if (ops[second].waits > wait_table[level][length_index][start])
      wait_table[level][length_index][start] = ops[second].waits;
    if (readback >= 0 && ops[readback].rdata !== budget_held)
      other_error($sformatf("BUDGET reads %0d after the held write, expected %0d", ops[readback].rdata, budget_held));

    // the write in the first cycle after STATUS.CORE_RESET fell
    last_budget = write_after_fall ? budget_third : budget_held;
    if (ops[fall].met) begin
      fall_text = $sformatf("%s write in the first cycle after the fall waited %0d", write_after_fall ? "BUDGET" : "CTRL",
                            ops[fall_write].waits);
      if (write_after_fall && ops[fall_write].waits > largest_fall_wait) largest_fall_wait = ops[fall_write].waits;
    end else if (ops[second].waits > WAIT_BOUND) begin
      fall_text = "no write in the first cycle after the fall, which came while the held write waited";
    end else begin
      fall_text = "no write after the fall";
      other_error("STATUS.CORE_RESET not seen to rise and fall after the held write");
    end
    if (ops[fall_write].error)
      other_error($sformatf("%s write after STATUS.CORE_RESET fell refused", write_after_fall ? "BUDGET" : "CTRL"));
    if (ops[after_read].rdata !== last_budget)
      other_error($sformatf("BUDGET reads %0d after the core reset, expected %0d", ops[after_read].rdata, last_budget));
    if (ops[irq_read].rdata[2] !== 1'b1)
      other_error($sformatf("IRQ_STATUS %h without CORE_RESET after the core reset", ops[irq_read].rdata));

    // the first tile after the reset, and the third budget
    if (write_after_fall) begin
      write_ok(CTRL, 32'h1, "RUN after the core reset");
      queue_tile(0, budget_third, "first tile after the reset");
    end else begin
      int third, third_read, waited;
      queue_tile(0, budget_held, "first tile after the reset");
      queue_tile(2, budget_third, "tile after the third BUDGET write");
      waited = 0;
      while (out_queue.size() == 2 && sink_beat == 0) begin
        @(posedge clk);
        if (++waited > TILE_TIMEOUT) time_out("first tile after the reset never started its bitstream");
      end
      third = add_write(BUDGET, budget_third);
      third_read = add_read(BUDGET);
      ahb_run(third);
      if (ops[third].error) other_error("third BUDGET write refused");
      if (ops[third_read].rdata !== budget_third)
        other_error($sformatf("BUDGET reads %0d after the third write, expected %0d", ops[third_read].rdata, budget_third));
    end
    wait_tiles("tiles after the core reset");
    expect_read(BUDGET, budget_third, '1, "after the tiles");

    if (variant_failed) variants_failed++;
    note($sformatf("variant %0d: held write waited %0d hclk cycles, %s when the core reset began; %s: %s", variants_run,
                   ops[second].waits, held_at_start ? "held" : "no longer held", fall_text, variant_failed ? "FAIL" : "pass"));
  endtask

  // Fabric reset in a cycle of the held write, alone or in a core reset that began in its first cycle.
  // The first transfer after hresetn rises is in that cycle.
  task automatic fabric_variant(int start, bit with_core_reset, int bin, int level);
    int first, second, third, third_read, status_read, budget_read, fall, run, held_edge;
    variants_run++;
    variant_failed = 1'b0;
    pick_budgets();
    note($sformatf("variant %0d: fabric reset from held cycle %0d%s, phase bin %0d, request level %0d; BUDGET %0d, %0d, then %0d",
                   variants_run, start, with_core_reset ? " in a core reset of 200 clk beginning in held cycle 0" : "", bin,
                   level, budget_first, budget_held, budget_third));
    settle();
    restart_at_level(level);

    // the pair, and the resets
    align_phase(bin);
    ops.delete();
    first = add_write(BUDGET, budget_first);
    second = add_write(BUDGET, budget_held);
    void'(add_read(BUDGET));
    watch_op = second;
    watch_accepted = -1;
    watch_done = 1'b0;
    fabric_low = 1'b0;
    reset_done = 1'b1;
    if (with_core_reset) begin
      reset_done = 1'b0;
      fork
        core_reset_in_cycle($realtime + 2 * HCLK_PERIOD, 0, 0.0, reset_lengths[1]);
      join_none
    end
    held_edge = hcycle + 2;
    fork
      fabric_reset_in_cycle(start);
    join_none
    ahb_run(0, 1'b1);
    wait (fabric_low);
    repeat (FABRIC_CYCLES) @(posedge hclk);

    // release hresetn with the first transfer in the same cycle
    hresetn <= #DRIVE 1'b1;
    budget_read = -1;
    fall = -1;
    if (with_core_reset) begin
      budget_read = add_read(BUDGET);
      fall = add_op(OP_POLL_FALL);
      run = budget_read;
    end else run = ops.size();
    third = add_write(BUDGET, budget_third);
    third_read = add_read(BUDGET);
    status_read = add_read(STATUS);
    void'(add_write(CTRL, 32'h1));
    ahb_run(run, 1'b1);
    wait (reset_done);

    if (watch_accepted != held_edge) other_error("the pair was not taken in the cycles that the resets were timed from");
    if (ops[first].error || ops[first].waits != 0) other_error("first BUDGET write of the pair held or refused");
    if (ops[second].error) other_error("held BUDGET write refused");
    if (budget_read >= 0 && ops[budget_read].rdata !== 32'h0)
      other_error($sformatf("BUDGET reads %0d as the fabric reset ends, expected 0", ops[budget_read].rdata));
    if (fall >= 0 && !ops[fall].met) other_error("STATUS.CORE_RESET not seen to rise and fall after the fabric reset");
    if (ops[third].error || ops[third_read].rdata !== budget_third)
      other_error($sformatf("first BUDGET write after the fabric reset %s, BUDGET reads %0d, expected %0d",
                            ops[third].error ? "refused" : "completed", ops[third_read].rdata, budget_third));
    if (ops[status_read].rdata[0] !== 1'b0) other_error("STATUS.CORE_RESET set after the resets");
    queue_tile(0, budget_third, "first tile after the fabric reset");
    wait_tiles("tile after the fabric reset");

    if (variant_failed) variants_failed++;
    note($sformatf("variant %0d: held write %s after %0d hclk cycles, %s when hresetn fell; BUDGET write after it waited %0d: %s",
                   variants_run, ops[second].done ? "completed" : "cleared", ops[second].waits,
                   fabric_held ? "held" : "no longer held", ops[third].waits, variant_failed ? "FAIL" : "pass"));
  endtask

  // A single BUDGET write, with no budget crossing, while the core reset begins some cycles before its
  // data phase, so that STATUS.CORE_RESET rises about then. A write that arrives with STATUS.CORE_RESET
  // at 1 is refused. Either way the register keeps its value through the reset, and the first tile
  // after the reset takes it, or the third budget written in the first cycle after the fall.
  localparam int LEAD_READS = 7;
  localparam int RISE_AHEAD = 6;

  int largest_rise_fall_wait = 0;
  int meet_fall_waits [$];

  task automatic rise_variant(int ahead, int setting, int level, bit write_after_fall);
    int lead [LEAD_READS];
    int single, status_after, readback, fall, fall_write, after_read, prior, kept, start_edge;
    real offset;
    bit refused, high_before, high_after;
    string answer, fall_text;
    variants_run++;
    variant_failed = 1'b0;
    pick_budgets();
    offset = 0.3 * setting * (HCLK_PERIOD - clk_period);
    prior = level != 0 ? 99 : 0;
    note($sformatf("variant %0d: core reset of %0d clk beginning %0d hclk cycles before the data phase of a single BUDGET write, offset %0.1f ns, request level %0d, %s; BUDGET %0d, then %0d",
                   variants_run, reset_lengths[1], ahead, offset, level,
                   write_after_fall ? "BUDGET written after the reset" : "first tile at the register's value",
                   budget_held, budget_third));
    settle();
    restart_at_level(level);

    // STATUS reads back to back around the write, with the reset timed from its data phase
    align_phase(2 * setting % PHASE_BINS);
    ops.delete();
    for (int i = 0; i < LEAD_READS; i++) lead[i] = add_read(STATUS);
    single = add_write(BUDGET, budget_held);
    status_after = add_read(STATUS);
    readback = add_read(BUDGET);
    watch_op = single;
    watch_accepted = -1;
    watch_done = 1'b0;
    reset_done = 1'b0;
    start_edge = hcycle + LEAD_READS + 1;
    fork
      core_reset_in_cycle($realtime + (LEAD_READS + 1) * HCLK_PERIOD, -ahead, offset, reset_lengths[1]);
    join_none
    fall = add_op(OP_POLL_FALL);
    fall_write = write_after_fall ? add_write(BUDGET, budget_third) : add_write(CTRL, 32'h1);
    after_read = add_read(BUDGET);
    void'(add_write(IRQ_STATUS, 32'h7));
    ahb_run(0, 1'b1);
    wait (reset_done);

    // the write: refused if STATUS.CORE_RESET read 1 in its address phase, taken if it read 0 until after it
    if (watch_accepted != start_edge) other_error("single BUDGET write not taken in its cycle");
    high_before = ops[lead[LEAD_READS - 1]].rdata[0] === 1'b1;
    high_after = ops[status_after].rdata[0] === 1'b1;
    refused = ops[single].error;
    answer = $sformatf("%s with STATUS.CORE_RESET %0d in its address phase and %0d after it, waited %0d",
                       refused ? "refused" : "taken", high_before, high_after, ops[single].waits);
    if (high_before && !refused) other_error($sformatf("BUDGET write %s", answer));
    if (!high_before && !high_after && refused) other_error($sformatf("BUDGET write %s", answer));
    kept = refused ? prior : budget_held;
    if (ops[readback].rdata !== kept)
      other_error($sformatf("BUDGET reads %0d after the write was %s, expected %0d", ops[readback].rdata,
                            refused ? "refused" : "taken", kept));

    // the write in the first cycle after the fall, unless the single write was held past it
    fall_text = $sformatf("%s write in the first cycle after the fall waited %0d", write_after_fall ? "BUDGET" : "CTRL",
                          ops[fall_write].waits);
    if (!ops[fall].met && ops[single].waits > WAIT_BOUND)
      fall_text = "no write in the first cycle after the fall, which came while the single write waited";
    else if (!ops[fall].met) other_error("STATUS.CORE_RESET not seen to rise and fall");
    else if (write_after_fall) begin
      if (ops[fall_write].waits > largest_rise_fall_wait) largest_rise_fall_wait = ops[fall_write].waits;
      if (!refused && !high_before && high_after) meet_fall_waits.push_back(ops[fall_write].waits);
    end
    if (ops[fall_write].error) other_error("write after STATUS.CORE_RESET fell refused");
    if (ops[after_read].rdata !== (write_after_fall ? budget_third : kept))
      other_error($sformatf("BUDGET reads %0d after the core reset, expected %0d", ops[after_read].rdata,
                            write_after_fall ? budget_third : kept));

    // the first tile after the reset
    if (write_after_fall) write_ok(CTRL, 32'h1, "RUN after the core reset");
    queue_tile(0, write_after_fall ? budget_third : kept, "first tile after the reset");
    wait_tiles("tile after the core reset");

    if (variant_failed) variants_failed++;
    note($sformatf("variant %0d: BUDGET write %s; %s: %s", variants_run, answer, fall_text,
                   variant_failed ? "FAIL" : "pass"));
  endtask

  task automatic print_table();
    int largest;
    largest = 0;
    for (int level = 0; level < 2; level++)
      for (int l = 0; l < LENGTHS; l++) begin
        string text;
        text = "";
        for (int s = 0; s <= start_cycles; s++) begin
          text = {text, $sformatf(" %0d", wait_table[level][l][s])};
          if (wait_table[level][l][s] > largest) largest = wait_table[level][l][s];
        end
        note($sformatf("held write waits at request level %0d, core reset of %0d clk beginning in held cycle 0 to %0d:%s",
                       level, reset_lengths[l], start_cycles, text));
      end
    note($sformatf("largest wait of a held write %0d hclk cycles, bound %0d", largest, WAIT_BOUND));
    note($sformatf("largest wait of a BUDGET write in the first cycle after STATUS.CORE_RESET fell: %0d after a held write, %0d after a single write",
                   largest_fall_wait, largest_rise_fall_wait));
    begin
      string text;
      text = "";
      foreach (meet_fall_waits[i]) text = {text, $sformatf(" %0d", meet_fall_waits[i])};
      note($sformatf("waits of a BUDGET write in the first cycle after the fall, after a single write taken as STATUS.CORE_RESET rose:%s",
                     text));
    end
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    foreach (wait_table[level, l, s]) wait_table[level][l][s] = -1;
    load_mixed();
    check_cut_case("cut", 4);
    check_cut_case("small", 2);
    restart();
    note("out of reset");
    calibrate();
    for (int l = 0; l < LENGTHS; l++)
      for (int s = 0; s <= start_cycles; s++)
        for (int p = 0; p < SETTINGS; p++)
          for (int level = 0; level < 2; level++) core_variant(l, s, p, level);
    for (int level = 0; level < 2; level++)
      for (int s = 0; s <= start_cycles; s++) begin
        fabric_variant(s, 1'b0, s % PHASE_BINS, level);
        fabric_variant(s, 1'b1, (s + 2) % PHASE_BINS, level);
      end
    for (int ahead = 0; ahead <= RISE_AHEAD; ahead++)
      for (int p = 0; p < SETTINGS; p++)
        for (int level = 0; level < 2; level++)
          for (int after = 0; after < 2; after++) rise_variant(ahead, p, level, after == 1);
    print_table();
    finish_bench();
  end

endmodule
