--- a/tb/aracari_lzc_tb.sv
+++ b/tb/aracari_lzc_tb.sv
@@ -14,6 +14,9 @@
   localparam int POOL_TILES = 24;
   localparam int MAX_ERRORS = 20;
 
+  // longest wait of a held BUDGET write, whatever the length of a core reset
+  localparam int WAIT_BOUND = 6;
+
   localparam logic [31:0] CTRL = 32'h00;
   localparam logic [31:0] BUDGET = 32'h04;
   localparam logic [31:0] STATUS = 32'h08;
@@ -1338,6 +1341,168 @@
     count = tiles_out + 1;
     wait_out(count, 4 * tile_cycles_limit());
     end_checks(TILE_DONE);
+
+    // a core reset while a second BUDGET write is held, at either level of the budget request
+    while (src_tiles.size() > src_pos) void'(src_tiles.pop_back());
+    src_allow = 1 << 30;
+    held_write_reset("held cycle 0, 200 clk", 1, 0, 200, 1'b0, first);
+    held_write_reset("held cycle 1, 200 clk", 1, 1, 200, 1'b1, first);
+    held_write_reset("held cycle 0, 2 clk", 0, 0, 2, 1'b1, first);
+    held_write_reset("held cycle 1, 2 clk", 1, 1, 2, 1'b0, first);
+    $display("FIGURE budget_wait_cycles %0d", held_longest);
+    end_checks(TILE_DONE);
+  endtask
+
+  // Core reset whose fifth clk edge, where the core registers reset, is the first clk edge in the
+  // given hclk cycle of a data phase that starts at held_start. rst_n falls 0.37 of a clk period
+  // after the edge before the first.
+  bit held_reset_done = 1'b1;
+
+  task automatic held_core_reset(realtime held_start, int cycle, int length);
+    realtime fifth;
+    fifth = clk_edge + clk_period * ($floor((held_start + cycle * HCLK_PERIOD - clk_edge) / clk_period) + 1.0);
+    #(fifth - 4.63 * clk_period - $realtime);
+    rst_n = 1'b0;
+    fork
+      begin
+        #(4.63 * clk_period + 0.1);
+        if (reset_edge != 5) fail($sformatf("held write reset: edge %0d of the core reset where edge 5 was due", reset_edge));
+      end
+    join_none
+    #(clk_period * length);
+    rst_n = 1'b1;
+    held_reset_done = 1'b1;
+  endtask
+
+  // The pair of BUDGET writes back to back, then, with long resets, a read of BUDGET, then STATUS
+  // in every cycle until CORE_RESET has read 1 and then 0. The address phase of the last write is
+  // in the cycle whose read first shows 0: it is driven DRIVE after the edge, once that read's data
+  // is out. Stages: 0 and 1 the pair, 2 the BUDGET read, 3 the reads of STATUS, 4 the last write.
+  int          held_waits [5];
+  int          held_longest = 0;
+  bit          held_errors [5];
+  logic [31:0] held_read;
+  bit          held_caught;
+
+  task automatic held_write_sequence(logic [31:0] first_data, logic [31:0] held_data, bit read_held,
+                                     logic [31:0] last_addr, logic [31:0] last_data);
+    int stage, data, polls, cycles;
+    bit seen_high, ready;
+    foreach (held_waits[i]) held_waits[i] = 0;
+    foreach (held_errors[i]) held_errors[i] = 1'b0;
+    held_caught = 1'b0;
+    seen_high = 1'b0;
+    polls = 0;
+    cycles = 0;
+    stage = 0;
+    data = -1;
+    forever begin
+      #(DRIVE);
+      case (data)
+        0: ahb_hwdata = first_data;
+        1: ahb_hwdata = held_data;
+        4: ahb_hwdata = last_data;
+        default: ;
+      endcase
+      if (data == 3) begin
+        if (ahb_hrdata[0] === 1'b1) seen_high = 1'b1;
+        else if (seen_high) held_caught = 1'b1;
+        polls++;
+        if (held_caught || (!seen_high && polls > 40) || polls > 4000) stage = 4;
+      end
+
+      // address phase, held while the data phase waits
+      ahb_hsel = stage <= 4;
+      ahb_htrans = stage <= 4 ? NONSEQ : IDLE;
+      ahb_hsize = 3'd2;
+      ahb_hwrite = stage != 2 && stage != 3;
+      case (stage)
+        0, 1, 2: ahb_haddr = BUDGET;
+        3: ahb_haddr = STATUS;
+        4: ahb_haddr = last_addr;
+        default: ahb_hwrite = 1'b0;
+      endcase
+
+      @(negedge hclk);
+      ready = ahb_hreadyout === 1'b1;
+      if (data >= 0) begin
+        if (ahb_hresp === 1'b1) held_errors[data] = 1'b1;
+        else if (!ready) held_waits[data]++;
+        if (ready && data == 2) held_read = ahb_hrdata;
+      end
+      @(posedge hclk);
+      if (ready) begin
+        data = stage <= 4 ? stage : -1;
+        if (stage == 1) stage = read_held ? 2 : 3;
+        else if (stage != 3) stage++;
+        if (data < 0) break;
+      end
+      if (++cycles > 5000) begin
+        fail("held write reset: bus sequence never ended");
+        finish_bench();
+      end
+    end
+  endtask
+
+  // Release 1.6: a core reset that begins while a second BUDGET write waits for the first to cross
+  // releases the held write within WAIT_BOUND hclk cycles. Its value stays in BUDGET, is sent into
+  // the core as it leaves reset, and cuts the first tile after the reset, unless the write in the
+  // first cycle after STATUS.CORE_RESET falls is a BUDGET write. Both resets first set the budget
+  // request to its reset level, and level 1 adds one BUDGET write.
+  task automatic held_write_reset(string name, int level, int cycle, int length, bit budget_after, int first);
+    int budget_first, budget_held, budget_third, last, out;
+    string after;
+    after = "CTRL";
+    if (budget_after) after = "BUDGET";
+    budget_first = 200 + 40 * cycle + length % 7;
+    budget_held = budget_first + 171;
+    budget_third = budget_held + 93;
+    start_run();
+    if (level != 0) reg_write(BUDGET, 99);
+    wait_hclk(20);
+
+    // the pair, with the reset timed from the second write's data phase, and the write after the reset
+    @(posedge hclk);
+    held_reset_done = 1'b0;
+    fork
+      held_core_reset($realtime + 2 * HCLK_PERIOD, cycle, length);
+    join_none
+    held_write_sequence(budget_first, budget_held, length > 2, budget_after ? BUDGET : CTRL,
+                        budget_after ? budget_third : 32'h1);
+    note($sformatf("held write reset, %s, level %0d: BUDGET %0d, then %0d held %0d hclk cycles, then a %s write in the first cycle after STATUS.CORE_RESET fell held %0d",
+                   name, level, budget_first, budget_held, held_waits[1], after, held_waits[4]));
+    if (held_errors[0] || held_waits[0] != 0) fail($sformatf("held write reset, %s: first BUDGET write held or refused", name));
+    if (held_errors[1]) fail($sformatf("held write reset, %s: held BUDGET write refused", name));
+    if (held_waits[1] > held_longest) held_longest = held_waits[1];
+    if (held_waits[1] > WAIT_BOUND)
+      fail($sformatf("held write reset, %s: held BUDGET write waited %0d hclk cycles, above %0d", name, held_waits[1],
+                     WAIT_BOUND));
+    if (length > 2 && held_read !== budget_held)
+      fail($sformatf("held write reset, %s: BUDGET reads %0d after the held write, expected %0d", name, held_read,
+                     budget_held));
+    if (!held_caught) fail($sformatf("held write reset, %s: STATUS.CORE_RESET not seen to rise and fall", name));
+    if (held_errors[4]) fail($sformatf("held write reset, %s: write after STATUS.CORE_RESET fell refused", name));
+    if (held_waits[4] > WAIT_BOUND)
+      fail($sformatf("held write reset, %s: write after STATUS.CORE_RESET fell held %0d hclk cycles, above %0d", name,
+                     held_waits[4], WAIT_BOUND));
+    wait (held_reset_done);
+    last = budget_after ? budget_third : budget_held;
+    reg_expect(BUDGET, last);
+    reg_expect(IRQ_STATUS, CORE_RESET, CORE_RESET);
+    reg_write(IRQ_STATUS, 32'h7);
+
+    // the first tile after the reset, and the third budget once that tile codes
+    if (budget_after) reg_write(CTRL, 1);
+    no_new_tile = 1'b0;
+    out = tiles_out;
+    queue_tiles(first, 1, last);
+    if (!budget_after) begin
+      queue_tiles(first + 2, 1, budget_third);
+      wait_beats(out, 1, 3 * tile_cycles_limit());
+      reg_write(BUDGET, budget_third);
+      reg_expect(BUDGET, budget_third);
+    end
+    wait_out(out + (budget_after ? 1 : 2), 4 * tile_cycles_limit());
   endtask
 
   // hresetn between hclk edges, released DRIVE after an edge
