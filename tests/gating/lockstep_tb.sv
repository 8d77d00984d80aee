// Lockstep comparison of two builds of the block
`timescale 1ns/1ps

module lockstep_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.141;
  localparam real DRIVE = 1.0;

  // Shared inputs
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [47:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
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

  // Outputs of each build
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

  outputs_t out_dut;
  outputs_t out_ref;
  logic [7:0] scan_out_dut;
  logic [7:0] scan_out_ref;

  // The bus has one slave, the design under test. With paired buses each build has a bus of its
  // own, and the reference's ahb_hready comes from its own ahb_hreadyout.
  bit   paired_buses = 1'b0;
  logic ahb_hready;
  logic ahb_hready_ref;

  assign ahb_hready = out_dut.ahb_hreadyout;
  assign ahb_hready_ref = paired_buses ? out_ref.ahb_hreadyout : out_dut.ahb_hreadyout;

  aracari_lzc dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(out_dut.pix_tready), .pix_tlast(pix_tlast),
    .bs_tdata(out_dut.bs_tdata), .bs_tkeep(out_dut.bs_tkeep), .bs_tvalid(out_dut.bs_tvalid),
    .bs_tready(bs_tready), .bs_tlast(out_dut.bs_tlast),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(out_dut.ahb_hreadyout), .ahb_hrdata(out_dut.ahb_hrdata),
    .ahb_hresp(out_dut.ahb_hresp), .irq(out_dut.irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out_dut)
  );

  ref_aracari_lzc golden (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(out_ref.pix_tready), .pix_tlast(pix_tlast),
    .bs_tdata(out_ref.bs_tdata), .bs_tkeep(out_ref.bs_tkeep), .bs_tvalid(out_ref.bs_tvalid),
    .bs_tready(bs_tready), .bs_tlast(out_ref.bs_tlast),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready_ref), .ahb_hreadyout(out_ref.ahb_hreadyout), .ahb_hrdata(out_ref.ahb_hrdata),
    .ahb_hresp(out_ref.ahb_hresp), .irq(out_ref.irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out_ref)
  );

  // Seeded generator
  int unsigned rng = 1;

  // Run settings
  int unsigned seed = 1;
  longint      cycles = 400000;
  int          reset_every = 150000;
  int          idle_every = 6;
  bit          scan_phases = 1'b0;
  int          stall_rate = 1;
  bit          short_pulse = 1'b0;
  bit          verbose = 1'b0;
  bit          budget_wait_exception = 1'b0;
  int          budget_wait_bound = 6;
  int          reset_budget_rate = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_every=%d", reset_every));
    void'($value$plusargs("idle_every=%d", idle_every));
    void'($value$plusargs("scan_phases=%d", scan_phases));
    void'($value$plusargs("stall_rate=%d", stall_rate));
    void'($value$plusargs("short_pulse=%d", short_pulse));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("paired_buses=%d", paired_buses));
    void'($value$plusargs("budget_wait_exception=%d", budget_wait_exception));
    void'($value$plusargs("budget_wait_bound=%d", budget_wait_bound));
    void'($value$plusargs("reset_budget_rate=%d", reset_budget_rate));
    rng = seed * 32'h9E37_79B9 + 32'h1234_5677;
    $display("lockstep: seed %0d, %0d clk cycles", seed, cycles);
    if (budget_wait_exception && !paired_buses) begin
      paired_buses = 1'b1;
      $display("lockstep: the BUDGET wait exception needs paired buses, which are on");
    end
    if (paired_buses)
      $display("lockstep: paired buses, BUDGET waits near a core reset %s",
               budget_wait_exception ? $sformatf("held to %0d hclk cycles on the design", budget_wait_bound)
                                     : "compared in every cycle");
    if (reset_budget_rate != 0)
      $display("lockstep: %0d%% of hclk cycles start a BUDGET write around each reset", reset_budget_rate);
  end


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

  longint clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Counts of what the run went through
  int tiles_sent = 0;
  int tiles_cut = 0;
  int beats_in = 0;
  int framing_tiles = 0;
  int core_resets = 0;
  int core_resets_busy = 0;
  int fabric_resets = 0;
  int root_stops = 0;
  int root_wakes = 0;
  int first_beat_wakes = 0;
  int longest_stall = 0;
  int stall = 0;
  int budget_writes = 0;
  int run_writes = 0;
  int ahb_errors = 0;
  int reads = 0;
  int mismatches = 0;
  int idle_cycles = 0;
  int stopped_stalls = 0;
  int last_beat_stalls = 0;
  int sent_then_idle = 0;
  int idle_budget_writes = 0;
  int idle_run_writes = 0;
  int scan_spells = 0;
  int short_pulses = 0;
  bit comparing = 1'b0;

  // Transfers of each bus, index 0 the design's and 1 the reference's
  typedef struct {
    bit busy;
    bit budget;
    bit near_reset;
    bit held_in_reset;
    int waits;
  } phase_t;

  typedef struct {
    int   waits;
    logic hresp;
    logic [31:0] hrdata;
    bit   budget;
    bit   near_reset;
    bit   held_in_reset;
    logic done_in_reset;
  } response_t;

  phase_t    phase [2];
  response_t responses [2][$];
  bit        budget_exempt = 1'b0;

  // Report a difference at the ports
  task automatic mismatch(string clock, string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("[%0.1f ns, clk cycle %0d, %s] MISMATCH%s", $realtime, clk_cycle, clock, what);
      $display("  design    tready %b bs %b/%h/%h/%b hready %b hresp %b hrdata %h irq %b scan %h", out_dut.pix_tready,
               out_dut.bs_tvalid, out_dut.bs_tdata, out_dut.bs_tkeep, out_dut.bs_tlast, out_dut.ahb_hreadyout,
               out_dut.ahb_hresp, out_dut.ahb_hrdata, out_dut.irq, scan_out_dut);
      $display("  reference tready %b bs %b/%h/%h/%b hready %b hresp %b hrdata %h irq %b scan %h", out_ref.pix_tready,
               out_ref.bs_tvalid, out_ref.bs_tdata, out_ref.bs_tkeep, out_ref.bs_tlast, out_ref.ahb_hreadyout,
               out_ref.ahb_hresp, out_ref.ahb_hrdata, out_ref.irq, scan_out_ref);
    end
  endtask

  // Compare the ports in the middle of each clock's cycle
  task automatic compare(string clock);
    outputs_t seen_dut;
    outputs_t seen_ref;
    if (!comparing) return;
    seen_dut = out_dut;
    seen_ref = out_ref;

    // Leave the AHB response out while a BUDGET write near a core reset is in its data phase on
    // either bus. A bus whose write has completed must then answer IDLE with OKAY and no wait.
    if (budget_exempt) begin
      {seen_dut.ahb_hreadyout, seen_dut.ahb_hresp, seen_dut.ahb_hrdata} = '0;
      {seen_ref.ahb_hreadyout, seen_ref.ahb_hresp, seen_ref.ahb_hrdata} = '0;
      if (!phase[0].busy && {out_dut.ahb_hreadyout, out_dut.ahb_hresp, out_dut.ahb_hrdata} !== {1'b1, 33'd0})
        mismatch(clock, ", design not idle while the reference waits");
      if (!phase[1].busy && {out_ref.ahb_hreadyout, out_ref.ahb_hresp, out_ref.ahb_hrdata} !== {1'b1, 33'd0})
        mismatch(clock, ", reference not idle while the design waits");
    end

    if (seen_dut !== seen_ref || scan_out_dut !== scan_out_ref) mismatch(clock, "");
  endtask

  always @(negedge clk) compare("clk");
  always @(negedge hclk) compare("hclk");

  // Watch the root gate of the design
  logic wake_seen = 1'b0;

  always @(posedge clk) begin
    if (comparing && dut.core_wake !== wake_seen) begin
      if (dut.core_wake === 1'b0) root_stops++;
      if (dut.core_wake === 1'b1) begin
        root_wakes++;
        if (dut.u_loader.ready_q === 1'b1 && dut.u_sequencer.busy === 1'b0) first_beat_wakes++;
      end
    end
    wake_seen <= dut.core_wake;
    if (comparing && dut.core_wake === 1'b0) idle_cycles++;
    if (comparing && dut.u_core_gate.u_cell.enable === 1'b0 && out_dut.bs_tvalid === 1'b1) stopped_stalls++;
    if (comparing && out_dut.bs_tvalid === 1'b1 && out_dut.bs_tlast === 1'b1 && !bs_tready
        && dut.u_sequencer.state[0] != 3'd6 ^ dut.u_sequencer.state[1] != 3'd6) last_beat_stalls++;
    if (comparing && dut.u_packer.tile_sent === 1'b1 && dut.u_loader.active === 1'b0
        && dut.u_sequencer.state[0] inside {3'd0, 3'd6} && dut.u_sequencer.state[1] inside {3'd0, 3'd6}) sent_then_idle++;
  end

  // Count register writes that reach the crossing while the core clock stands
  always @(posedge hclk) begin
    if (comparing && dut.core_wake === 1'b0 && dut.u_control.budget_send === 1'b1) idle_budget_writes++;
    if (comparing && dut.core_wake === 1'b0 && dut.u_control.write_ctrl === 1'b1) idle_run_writes++;
  end

  // Pixel source, AXI4-Stream: a beat stays until taken
  int  beat = 0;
  int  tile_gap = 0;
  int  tile_mode = 0;
  int  framing_beat = -1;
  int  pace = 0;

  function automatic logic [47:0] pixels();
    case (tile_mode)
      0: return 48'h800_800_800_800;
      1: return {4{12'(12'h7F0 + below(32))}};
      2: return {rand32(), rand32()};
      default: return {4{12'(beat * 4)}};
    endcase
  endfunction

  task automatic next_tile();
    beat = 0;
    tile_mode = below(4);
    tile_gap = below(idle_every) == 0 ? 2000 + below(40000) : (chance(50) ? 0 : below(50));
    pace = below(3);
    framing_beat = -1;
    if (chance(8)) begin
      framing_tiles++;
      framing_beat = chance(50) ? below(1023) : 1024;
    end
  endtask

  function automatic logic last_of(int index);
    if (framing_beat == 1024) return 1'b0;
    if (framing_beat >= 0) return index == framing_beat;
    return index == 1023;
  endfunction

  bit taken;

  always @(posedge clk) begin
    taken = pix_tvalid && out_dut.pix_tready;
    if (taken) begin
      beats_in++;
      beat++;
      if (beat == 1024) next_tile();
    end
    if (dut.port_clear === 1'b1 && beat != 0) next_tile();
    #(DRIVE);
    if (!(pix_tvalid && !taken)) begin
      if (tile_gap > 0) begin
        tile_gap--;
        pix_tvalid <= 1'b0;
      end else if (pace != 0 && chance(30)) begin
        pix_tvalid <= 1'b0;
      end else begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pixels();
        pix_tlast <= last_of(beat);
      end
    end
  end

  // Bitstream sink with stalls of every length
  int stall_left = 0;
  int sink_mode = 0;

  always @(posedge clk) begin
    if (out_dut.bs_tvalid === 1'b1 && bs_tready && out_dut.bs_tlast) tiles_sent++;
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

  logic stop_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.u_packer.code_stop === 1'b1 && !stop_seen) tiles_cut++;
    stop_seen <= dut.u_packer.code_stop === 1'b1;
  end

  // AHB-Lite master: one address phase, then its data phase
  logic        data_write = 1'b0;
  logic        data_valid = 1'b0;
  logic [31:0] data_value = '0;
  logic [31:0] next_value = '0;
  int          budget_storm = 0;
  bit          both_ready = 1'b0;

  task automatic address_phase(bit budget_only);
    int unsigned pick;
    logic [31:0] addr;
    logic [2:0] size;
    logic write;
    pick = budget_only ? 55 : below(100);
    size = 3'd2;
    write = 1'b0;
    addr = 32'h0;
    next_value = '0;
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
      next_value = chance(85) ? 32'h1 : 32'h0;
      run_writes++;
    end else if (pick < 65) begin
      write = 1'b1;
      addr = 32'h04;
      case (below(4))
        0: next_value = 32'h0;
        1: next_value = 32'(4 + below(64));
        2: next_value = 32'(64 + below(2000));
        default: next_value = rand32();
      endcase
      budget_writes++;
    end else if (pick < 72) begin
      write = 1'b1;
      addr = chance(50) ? 32'h0C : 32'h10;
      next_value = rand32();
    end else if (pick < 92) begin
      addr = 32'(4 * below(6));
      reads++;
    end else begin
      write = chance(50);
      addr = chance(50) ? 32'(4 * (6 + below(1000))) : 32'(4 * below(6) + (chance(50) ? below(4) : 0));
      size = chance(50) ? 3'(below(8)) : 3'd2;
      if (chance(30)) begin
        addr = chance(50) ? 32'h08 : 32'h14;
        write = 1'b1;
      end
      next_value = rand32();
      ahb_errors++;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= chance(30) ? 2'b11 : 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
  endtask

  always @(posedge hclk or negedge hresetn) if (!paired_buses) begin
    if (!hresetn) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      data_valid <= 1'b0;
    end else begin
      if (ahb_hready === 1'b1) begin
        data_valid <= ahb_hsel && ahb_htrans[1];
        data_write <= ahb_hwrite;
        if (ahb_hsel && ahb_htrans[1] && ahb_hwrite) ahb_hwdata <= data_value;
        else ahb_hwdata <= rand32();
        if (budget_storm > 0 && chance(reset_budget_rate)) address_phase(1'b1);
        else if (chance(40)) address_phase(1'b0);
        else begin
          ahb_hsel <= chance(20);
          ahb_htrans <= 2'b00;
          ahb_haddr <= rand32();
          next_value = rand32();
        end
        data_value <= next_value;
      end
    end
  end

  // Paired buses: an address phase only in a cycle in which both slaves end their data phase,
  // IDLE otherwise. A BUDGET write waited longer on one bus thus leaves that bus's slave idle
  // until the other completes, and the next transfer starts at the same edge on both.
  always @(posedge hclk or negedge hresetn) if (paired_buses) begin
    if (!hresetn) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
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
          if (budget_storm > 0 && chance(reset_budget_rate)) address_phase(1'b1);
          else if (chance(40)) address_phase(1'b0);
          else begin
            ahb_hsel <= chance(20);
            ahb_htrans <= 2'b00;
            ahb_haddr <= rand32();
            next_value = rand32();
          end
          data_value <= next_value;
        end else begin
          ahb_htrans <= 2'b00;
        end
      end
    end
  end

  always @(posedge hclk) if (budget_storm > 0) budget_storm--;

  // Core reset window, from a fall of rst_n until both builds have left reset and neither has a
  // budget in flight, a resend due or a BUDGET write in its data phase. The window stays open for
  // at least 16 hclk edges after rst_n rises, so that STATUS.CORE_RESET, which can rise after a
  // pulse shorter than a clk cycle and falls within eight hclk cycles of the seventh clk edge of a
  // release, is inside it.
  localparam int WINDOW_EDGES = 16;

  bit reset_window = 1'b0;
  int window_quiet = 0;

  always @(negedge rst_n) begin
    reset_window = 1'b1;
    window_quiet = 0;
  end

  function automatic bit budget_settled();
    return dut.u_control.core_reset_q === 1'b0 && dut.u_control.resend === 1'b0
           && dut.u_control.budget_pending === 1'b0 && dut.u_control.write_budget === 1'b0
           && golden.u_control.core_reset_q === 1'b0 && golden.u_control.resend === 1'b0
           && golden.u_control.budget_pending === 1'b0 && golden.u_control.write_budget === 1'b0;
  endfunction

  // Figures of the paired buses
  int transfers = 0;
  int dropped = 0;
  int near_writes = 0;
  int held_across = 0;
  int early_writes = 0;
  int rise_writes = 0;
  int differed = 0;
  int bound_misses = 0;
  int response_mismatches = 0;
  int near_longest [2] = '{0, 0};
  int budget_longest [2] = '{0, 0};

  // Compare the responses of one transfer on both buses
  task automatic compare_responses(response_t dut_side, response_t ref_side);
    bit near;
    near = dut_side.budget && (dut_side.near_reset || ref_side.near_reset);
    transfers++;
    if (dut_side.hresp !== ref_side.hresp || dut_side.hrdata !== ref_side.hrdata
        || (dut_side.waits != ref_side.waits && !(near && budget_wait_exception))) begin
      response_mismatches++;
      mismatch("hclk", $sformatf(", transfer %0d: design %0d waits, hresp %b, hrdata %h; reference %0d waits, hresp %b, hrdata %h",
                                 transfers, dut_side.waits, dut_side.hresp, dut_side.hrdata, ref_side.waits, ref_side.hresp,
                                 ref_side.hrdata));
    end
    if (dut_side.budget) begin
      if (dut_side.waits > budget_longest[0]) budget_longest[0] = dut_side.waits;
      if (ref_side.waits > budget_longest[1]) budget_longest[1] = ref_side.waits;
    end
    if (!near) return;

    // Count the BUDGET writes near a core reset, and hold the design's waits to the bound
    near_writes++;
    if (ref_side.held_in_reset && ref_side.done_in_reset === 1'b0) held_across++;
    if (dut_side.held_in_reset && dut_side.done_in_reset === 1'b1 && dut_side.waits < ref_side.waits) early_writes++;
    if (dut_side.waits == 0 && dut_side.hresp === 1'b0 && dut_side.done_in_reset === 1'b1) rise_writes++;
    if (dut_side.waits != ref_side.waits) differed++;
    if (dut_side.waits > near_longest[0]) near_longest[0] = dut_side.waits;
    if (ref_side.waits > near_longest[1]) near_longest[1] = ref_side.waits;
    if ((verbose || differed <= 20) && dut_side.waits != ref_side.waits)
      $display("[%0.1f ns, clk cycle %0d] BUDGET write near a core reset: %0d waits on the design, %0d on the reference%s%s",
               $realtime, clk_cycle, dut_side.waits, ref_side.waits,
               ref_side.held_in_reset && ref_side.done_in_reset === 1'b0 ? ", held across the reset on the reference" : "",
               dut_side.waits == 0 && dut_side.done_in_reset === 1'b1 ? ", met the rise of STATUS.CORE_RESET" : "");
    if (budget_wait_exception && dut_side.waits > budget_wait_bound) begin
      bound_misses++;
      if (verbose || bound_misses <= 20) $display("[%0.1f ns, clk cycle %0d] WAIT OVER BOUND: BUDGET write near a core reset waited %0d hclk cycles on the design, bound %0d",
               $realtime, clk_cycle, dut_side.waits, budget_wait_bound);
    end
  endtask

  // Follow each bus's data phases at the hclk edges
  logic        bus_ready [2];
  logic        bus_hresp [2];
  logic [31:0] bus_hrdata [2];
  logic        bus_in_reset [2];

  always @(posedge hclk) if (paired_buses) begin
    bus_ready = '{out_dut.ahb_hreadyout, out_ref.ahb_hreadyout};
    bus_hresp = '{out_dut.ahb_hresp, out_ref.ahb_hresp};
    bus_hrdata = '{out_dut.ahb_hrdata, out_ref.ahb_hrdata};
    bus_in_reset = '{dut.u_control.core_reset_q, golden.u_control.core_reset_q};
    if (hresetn !== 1'b1) begin
      dropped += responses[0].size() + responses[1].size();
      foreach (phase[side]) begin
        phase[side].busy = 1'b0;
        responses[side].delete();
      end
    end else begin
      foreach (phase[side]) begin
        if (phase[side].busy) begin
          phase[side].near_reset |= reset_window;
          if (bus_ready[side] !== 1'b1) begin
            phase[side].waits++;
            if (bus_in_reset[side] === 1'b1 && bus_hresp[side] === 1'b0) phase[side].held_in_reset = 1'b1;
          end else begin
            responses[side].push_back('{phase[side].waits, bus_hresp[side], bus_hrdata[side], phase[side].budget,
                                        phase[side].near_reset, phase[side].held_in_reset, bus_in_reset[side]});
            phase[side].busy = 1'b0;
          end
        end
        if (bus_ready[side] === 1'b1) begin
          phase[side].busy = ahb_hsel && ahb_htrans[1];
          phase[side].budget = ahb_hwrite && ahb_haddr[11:2] == 10'd1;
          phase[side].near_reset = reset_window;
          phase[side].held_in_reset = 1'b0;
          phase[side].waits = 0;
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
    budget_exempt = budget_wait_exception
                    && (phase[0].busy && phase[0].budget && phase[0].near_reset
                        || phase[1].busy && phase[1].budget && phase[1].near_reset);

    // Close the core reset window once both builds have settled
    if (rst_n !== 1'b1) begin
      reset_window = 1'b1;
      window_quiet = 0;
    end else if (reset_window) begin
      window_quiet++;
      if (window_quiet >= WINDOW_EDGES && budget_settled()) reset_window = 1'b0;
    end
  end

  // Resets of each domain alone and together, in mid-traffic
  task automatic core_reset();
    #(clk_period * (below(100) / 100.0));
    core_resets++;
    if (dut.u_sequencer.busy === 1'b1 || dut.u_loader.ready_q === 1'b1) core_resets_busy++;
    rst_n = 1'b0;
    #(clk_period * (1 + below(40)) + 0.37 * below(20));
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    #(HCLK_PERIOD * (below(100) / 100.0));
    fabric_resets++;
    hresetn = 1'b0;
    repeat (1 + below(8)) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  endtask

  // Fall from high at the start, so that every asynchronous reset sees its edge
  int gap = 0;
  int lead = 0;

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
    next_tile();
    forever begin
      gap = reset_every / 2 + below(reset_every);
      repeat (gap) @(posedge clk);

      // Start BUDGET writes up to 40 hclk cycles ahead of the reset, for up to 80 more
      if (reset_budget_rate != 0) begin
        lead = below(40);
        budget_storm = lead + below(80);
        repeat (lead) @(posedge hclk);
      end
      case (below(3))
        0: core_reset();
        1: fabric_reset();
        default: fork
          core_reset();
          fabric_reset();
        join
      endcase
    end
  end

  // Spells with scan_mode high and scan_en low
  initial if (scan_phases) begin
    forever begin
      repeat (reset_every + below(reset_every)) @(posedge clk);
      #(DRIVE);
      scan_mode = 1'b1;
      scan_spells++;
      repeat (1000 + below(20000)) begin
        @(posedge clk);
        // Pulse the core reset between two edges while a beat waits at the bitstream port
        if (short_pulse && out_dut.bs_tvalid === 1'b1 && dut.u_loader.ready_q === 1'b0 && chance(2)) begin
          #(clk_period * 0.3);
          rst_n = 1'b0;
          short_pulses++;
          if (verbose) $display("[%0.1f ns, clk cycle %0d] short core reset pulse: bs_tvalid %b bs_tlast %b bs_tready %b busy %b ready_q %b",
                                $realtime, clk_cycle, out_dut.bs_tvalid, out_dut.bs_tlast, bs_tready, dut.u_sequencer.busy,
                                dut.u_loader.ready_q);
          #(clk_period * 0.4);
          rst_n = 1'b1;
        end
      end
      #(DRIVE);
      scan_mode = 1'b0;
    end
  end

  // Finish with the figures of the run
  initial begin
    wait (clk_cycle >= cycles);
    $display("lockstep: %0d tiles sent, %0d cut at the budget, %0d pixel beats, %0d tiles with a framing fault",
             tiles_sent, tiles_cut, beats_in, framing_tiles);
    $display("lockstep: %0d core resets (%0d in mid-traffic), %0d fabric resets", core_resets, core_resets_busy,
             fabric_resets);
    $display("lockstep: root gate stopped %0d times, woke %0d times (%0d by a first pixel beat)", root_stops,
             root_wakes, first_beat_wakes);
    $display("lockstep: %0d cycles with the root gate stopped, %0d stopped with bs_tvalid high, %0d stalls on a last beat",
             idle_cycles, stopped_stalls, last_beat_stalls);
    $display("lockstep: %0d tiles sent with the core otherwise idle, %0d budget sends and %0d RUN writes while stopped, %0d scan spells",
             sent_then_idle, idle_budget_writes, idle_run_writes, scan_spells);
    if (short_pulse) $display("lockstep: %0d core reset pulses shorter than a clk cycle in scan mode", short_pulses);
    $display("lockstep: longest bitstream stall %0d cycles, %0d RUN writes, %0d BUDGET writes, %0d reads, %0d error transfers",
             longest_stall, run_writes, budget_writes, reads, ahb_errors);
    if (paired_buses) begin
      $display("lockstep: paired buses, %0d transfers compared, %0d left unmatched by a fabric reset", transfers, dropped);
      $display("lockstep: %0d BUDGET writes near a core reset (%0d held across it on the reference, %0d completed early on the design, %0d unheld meeting the rise of STATUS.CORE_RESET, %0d with other waits), longest wait %0d on the design, %0d on the reference",
               near_writes, held_across, early_writes, rise_writes, differed, near_longest[0], near_longest[1]);
      $display("lockstep: longest wait of any BUDGET write %0d on the design, %0d on the reference", budget_longest[0],
               budget_longest[1]);
    end
    if (mismatches == 0 && bound_misses == 0) begin
      if (budget_wait_exception)
        $display("lockstep: PASS, ports equal in every cycle but the waits of %0d BUDGET writes near a core reset, each within %0d hclk cycles on the design",
                 differed, budget_wait_bound);
      else $display("lockstep: PASS, ports equal in every cycle");
    end else if (budget_wait_exception) begin
      $error("lockstep: FAIL, %0d mismatches (%0d in transfer responses), %0d waits over the bound", mismatches,
             response_mismatches, bound_misses);
    end else if (paired_buses) begin
      $error("lockstep: FAIL, %0d mismatches (%0d in transfer responses)", mismatches, response_mismatches);
    end else $error("lockstep: FAIL, %0d mismatches", mismatches);
    $finish;
  end

endmodule
