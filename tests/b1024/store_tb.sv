// Bank store testbench of the b1024 derivative
`timescale 1ns/1ps

module store_tb;

  localparam int WORDS = 1024;
  localparam int ROUNDS = 6;
  localparam int WORK_CYCLES = 6000;
  localparam int RESET_ROUND = 3;
  localparam int RESET_AFTER = 2000;
  localparam int RECENT = 4;
  localparam int DONE_LIMIT = 32;
  localparam int SHOWN_ERRORS = 20;
  localparam int RUN_CYCLES = 200000;

  // A read or write of the engine waits at most a few cycles for its macro under this traffic, so a
  // pause this long means that the engine waits for nothing.
  localparam int PAUSE_LIMIT = 64;

  typedef enum int {FILL, WORK, FINISH, READBACK, DONE} mode_t;

  // Store ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        code_bank = 1'b0;
  logic        code_rd_en = 1'b0;
  logic [9:0]  code_rd_addr = '0;
  logic [63:0] code_rd_data;
  logic        load_bank = 1'b0;
  logic        load_wr_en = 1'b0;
  logic [9:0]  load_wr_addr = '0;
  logic [63:0] load_wr_data = '0;
  logic [3:0]  load_wr_mask = '0;
  logic        load_wr_grant;
  logic        lift_bank = 1'b0;
  logic        lift_rd_en = 1'b0;
  logic [9:0]  lift_rd_addr = '0;
  logic        lift_wr_en = 1'b0;
  logic [9:0]  lift_wr_addr = '0;
  logic [63:0] lift_wr_data = '0;
  logic [3:0]  lift_wr_mask = '0;
  logic        lift_finish = 1'b0;
  logic [63:0] lift_rd_data;
  logic        lift_advance;
  logic        lift_done;
  logic        lift_clk;

  // Pause the engine as the block's top level does
  lzc_clock_gate u_lift_gate (
    .clk         (clk),
    .enable      (lift_advance),
    .test_enable (1'b0),
    .gated_clk   (lift_clk)
  );

  lzc_store dut (
    .clk          (clk),
    .lift_clk     (lift_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .code_bank    (code_bank),
    .code_rd_en   (code_rd_en),
    .code_rd_addr (code_rd_addr),
    .code_rd_data (code_rd_data),
    .load_bank    (load_bank),
    .load_wr_en   (load_wr_en),
    .load_wr_addr (load_wr_addr),
    .load_wr_data (load_wr_data),
    .load_wr_mask (load_wr_mask),
    .load_wr_grant(load_wr_grant),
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

  // Clock
  realtime clk_period = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Reporting
  int errors = 0;
  bit closing = 1'b0;

  function automatic void note(string text);
    if (!closing) $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (closing) return;
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // Random numbers of the bench's own, the same in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  // Contents of both banks as the store must keep them, and which words are known
  logic [63:0] memory [2][WORDS];
  bit          known [2][WORDS];

  function automatic void write_word(bit bank, logic [9:0] word, logic [63:0] data, logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) memory[bank][word][16 * lane +: 16] = data[16 * lane +: 16];
    if (mask == 4'hf) known[bank][word] = 1'b1;
  endfunction

  function automatic void forget_all();
    foreach (known[bank, word]) known[bank][word] = 1'b0;
  endfunction

  // Figures of the run
  int code_reads = 0;
  int lift_reads = 0;
  int lift_writes = 0;
  int loader_writes = 0;
  int readback_words = 0;
  int queued_writes = 0;
  int held_reads = 0;
  int held_alone = 0;
  int held_behind = 0;
  int urgent_writes = 0;
  int fifo_most = 0;
  int longest_pause = 0;
  int short_resets = 0;

  // Rounds: the loader fills the engine's bank, the engine works on it while the coding side reads and
  // the loader writes the other bank, and the coding side then reads the engine's bank back
  mode_t mode = FILL;
  int    round = 0;
  bit    lift_side = 1'b0;
  bit    fill_both = 1'b1;
  int    fill_word = 0;
  int    fill_words = 0;
  int    readback_word = 0;
  bit    engine_finished = 1'b0;
  int    lift_dones = 0;
  int    done_wait = 0;
  int    pause_run = 0;
  int    clk_cycle = 0;

  // Coding side's reads in flight, checked three cycles after their request
  bit          code_pipe [1:3];
  logic [63:0] code_expect [1:3];
  bit          code_known [1:3];
  bit [10:0]   code_word [1:3];
  bit          code_back [1:3];
  logic [63:0] code_next_expect;
  bit          code_next_known;
  bit          code_next_back;

  task automatic reset_requesters();
    code_rd_en <= 1'b0;
    code_rd_addr <= '0;
    load_wr_en <= 1'b0;
    load_wr_addr <= '0;
    load_wr_data <= '0;
    load_wr_mask <= '0;
    for (int stage = 1; stage <= 3; stage++) code_pipe[stage] = 1'b0;
  endtask

  // Coding side, loader and rounds on the store's clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_requesters();

      // A reset drops the writes in flight, so the contents are known again only after a new fill
      forget_all();
      fill_both <= 1'b1;
      fill_word <= 0;
      mode <= FILL;
      if (clk_cycle > 0) begin
        round <= round + 1;
        lift_side <= ~lift_side;
      end
    end else begin
      clk_cycle++;

      // check the read requested three cycles ago
      if (code_pipe[3]) begin
        code_reads++;
        if (code_known[3] && code_rd_data !== code_expect[3])
          fail($sformatf("coding read of bank %0d word %0d: got %h, expected %h", code_word[3][10],
                         code_word[3][9:0], code_rd_data, code_expect[3]));
        if (code_back[3]) readback_words++;
      end
      for (int stage = 3; stage > 1; stage--) begin
        code_pipe[stage] = code_pipe[stage - 1];
        code_expect[stage] = code_expect[stage - 1];
        code_known[stage] = code_known[stage - 1];
        code_word[stage] = code_word[stage - 1];
        code_back[stage] = code_back[stage - 1];
      end
      code_pipe[1] = code_rd_en;
      code_expect[1] = code_next_expect;
      code_known[1] = code_next_known;
      code_word[1] = {code_bank, code_rd_addr};
      code_back[1] = code_next_back;

      // a granted loader write lands before any later read, and the engine starts once the fill's
      // last write is granted
      if (load_wr_en && load_wr_grant) begin
        loader_writes++;
        write_word(load_bank, load_wr_addr, load_wr_data, load_wr_mask);
        if (mode == FILL && fill_word == fill_words) begin
          mode <= WORK;
          fill_both <= 1'b0;
        end
      end
      if (load_wr_en && !load_wr_grant && dut.load_urgent_q) urgent_writes++;

      // the engine may pause only while it waits for a macro or for its data
      if (lift_advance !== 1'b1) begin
        if (lift_advance !== 1'b0) fail("lift_advance unknown");
        pause_run++;
        if (pause_run > longest_pause) longest_pause = pause_run;
        if (pause_run == PAUSE_LIMIT) fail($sformatf("lifting engine paused for %0d cycles in a row", PAUSE_LIMIT));
      end else begin
        pause_run = 0;
      end

      // A lifting read is never granted while a queued write of its word waits. The entries that wait
      // follow from the queue's count and head.
      begin
        bit [1:0] waiting;
        bit       same_word;
        waiting[0] = dut.u_lift_port.queue_count == 2'd2 || (dut.u_lift_port.queue_count == 2'd1 && !dut.u_lift_port.queue_head);
        waiting[1] = dut.u_lift_port.queue_count == 2'd2 || (dut.u_lift_port.queue_count == 2'd1 && dut.u_lift_port.queue_head);
        same_word = 1'b0;
        for (int entry = 0; entry < 2; entry++)
          if (waiting[entry] && dut.u_lift_port.queue_word[entry] == dut.u_lift_port.rd_word) same_word = 1'b1;
        if (dut.u_lift_port.rd_pending && same_word) begin
          held_reads++;
          if (dut.u_lift_port.queue_count == 2'd1) held_alone++;
          else held_behind++;
          if (dut.lift_rd_grant)
            fail($sformatf("lifting read of word %0d granted while a queued write of that word waits",
                           dut.u_lift_port.rd_word));
        end
      end

      // write queue and read data FIFO of the lifting port
      if (dut.u_lift_port.queue_push) queued_writes++;
      if (dut.u_lift_port.fifo_count > fifo_most) fifo_most = dut.u_lift_port.fifo_count;

      // lift_done once for each finish of the engine, and only after it
      if (lift_done) begin
        lift_dones++;
        if (!engine_finished || !(mode == WORK || mode == FINISH)) begin
          fail("lift_done without a finish of the engine");
        end else begin
          mode <= READBACK;
          readback_word <= 0;
          done_wait = 0;
        end
      end else if (mode == WORK && engine_finished) begin
        mode <= FINISH;
      end else if (mode == FINISH) begin
        done_wait++;
        if (done_wait == DONE_LIMIT) fail($sformatf("no lift_done within %0d cycles of the engine's finish", DONE_LIMIT));
      end

      // next coding read
      code_rd_en <= 1'b0;
      code_next_back = mode == READBACK;
      if (mode == READBACK) begin
        code_rd_en <= 1'b1;
        code_bank <= lift_side;
        code_rd_addr <= readback_word[9:0];
        code_next_expect = memory[lift_side][readback_word];
        code_next_known = known[lift_side][readback_word];
        if (!code_next_known) fail($sformatf("bank %0d word %0d unknown at its read back", lift_side, readback_word));
        readback_word <= readback_word + 1;
        if (readback_word == WORDS - 1) begin
          note($sformatf("store: round %0d, bank %0d lifted and read back, %0d errors so far", round, lift_side, errors));
          round <= round + 1;
          lift_side <= ~lift_side;
          fill_word <= 0;
          mode <= round + 1 == ROUNDS ? DONE : FILL;
        end
      end else if ((mode == FILL || mode == WORK || mode == FINISH) && below(100) < 55) begin
        logic [9:0] word;
        word = below(WORDS);
        code_rd_en <= 1'b1;
        code_bank <= ~lift_side;
        code_rd_addr <= word;
        code_next_expect = memory[!lift_side][word];
        code_next_known = known[!lift_side][word];
      end

      // next loader write, held until its grant
      if (!load_wr_en || load_wr_grant) begin
        load_wr_en <= 1'b0;
        if (mode == FILL && fill_word < fill_words) begin
          load_wr_en <= 1'b1;
          load_bank <= fill_word < WORDS ? lift_side : ~lift_side;
          load_wr_addr <= fill_word[9:0];
          load_wr_data <= random_data();
          load_wr_mask <= 4'hf;
          fill_word <= fill_word + 1;
        end else if ((mode == WORK || mode == FINISH) && below(100) < 30) begin
          load_wr_en <= 1'b1;
          load_bank <= ~lift_side;
          load_wr_addr <= below(WORDS);
          load_wr_data <= random_data();
          load_wr_mask <= below(100) < 70 ? 4'hf : 4'(1 + below(15));
        end
      end
      fill_words = fill_both ? 2 * WORDS : WORDS;
    end
  end

  // Lifting engine, on its paused clock: reads and writes of its bank at random, many of them of
  // words that it has just written, so that reads meet their word in the write queue
  bit          lift_pipe [1:3];
  logic [63:0] lift_expect [1:3];
  bit          lift_known [1:3];
  bit [9:0]    lift_word [1:3];
  logic [63:0] lift_next_expect;
  bit          lift_next_known;
  logic [9:0]  recent [RECENT];
  int          work_left = 0;
  int          engine_cycle = 0;

  always @(posedge lift_clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_rd_en <= 1'b0;
      lift_rd_addr <= '0;
      lift_wr_en <= 1'b0;
      lift_wr_addr <= '0;
      lift_wr_data <= '0;
      lift_wr_mask <= '0;
      lift_finish <= 1'b0;
      engine_finished <= 1'b0;
      work_left = WORK_CYCLES;
      for (int stage = 1; stage <= 3; stage++) lift_pipe[stage] = 1'b0;
      foreach (recent[i]) recent[i] = '0;
    end else begin
      engine_cycle++;

      // take the data of the read presented three cycles ago
      if (lift_pipe[3]) begin
        lift_reads++;
        if (lift_known[3] && lift_rd_data !== lift_expect[3])
          fail($sformatf("lifting read of bank %0d word %0d: got %h, expected %h", lift_bank, lift_word[3],
                         lift_rd_data, lift_expect[3]));
      end
      for (int stage = 3; stage > 1; stage--) begin
        lift_pipe[stage] = lift_pipe[stage - 1];
        lift_expect[stage] = lift_expect[stage - 1];
        lift_known[stage] = lift_known[stage - 1];
        lift_word[stage] = lift_word[stage - 1];
      end
      lift_pipe[1] = lift_rd_en;
      lift_expect[1] = lift_next_expect;
      lift_known[1] = lift_next_known;
      lift_word[1] = lift_rd_addr;

      lift_rd_en <= 1'b0;
      lift_wr_en <= 1'b0;
      lift_finish <= 1'b0;
      if (mode == FILL) begin
        work_left = WORK_CYCLES;
        engine_finished <= 1'b0;
        lift_bank <= lift_side;
      end else if (mode == WORK && work_left > 0) begin
        bit         read;
        bit         write;
        logic [9:0] read_word;
        logic [9:0] write_word_addr;
        logic [63:0] data;
        logic [3:0]  mask;
        work_left--;
        read = below(100) < 60;
        write = below(100) < 60;
        read_word = below(100) < 60 ? recent[below(RECENT)] : 10'(below(WORDS));
        write_word_addr = below(100) < 30 ? recent[below(RECENT)] : 10'(below(WORDS));
        data = random_data();
        mask = below(100) < 50 ? 4'hf : 4'(1 + below(15));

        // the engine never reads and writes one macro in a cycle
        if (read && write && (^read_word == ^write_word_addr)) read = 1'b0;

        // present the write first in program order; a read in the same cycle is of the other macro
        if (write) begin
          lift_wr_en <= 1'b1;
          lift_wr_addr <= write_word_addr;
          lift_wr_data <= data;
          lift_wr_mask <= mask;
          write_word(lift_side, write_word_addr, data, mask);
          for (int i = RECENT - 1; i > 0; i--) recent[i] = recent[i - 1];
          recent[0] = write_word_addr;
          lift_writes++;
        end
        if (read) begin
          lift_rd_en <= 1'b1;
          lift_rd_addr <= read_word;
          lift_next_expect = memory[lift_side][read_word];
          lift_next_known = known[lift_side][read_word];
        end
      end else if (mode == WORK && !engine_finished) begin
        // finish once every read has been taken and no write is presented
        if (!lift_rd_en && !lift_wr_en && !lift_pipe[1] && !lift_pipe[2] && !lift_pipe[3] && !lift_finish) begin
          lift_finish <= 1'b1;
          engine_finished <= 1'b1;
        end
      end
    end
  end

  // Short core reset, as scan mode passes the reset port straight through: a pulse between two clock
  // edges while the engine's read of the cycle before is still in flight
  initial begin
    wait (round == RESET_ROUND && mode == WORK);
    repeat (RESET_AFTER) @(posedge lift_clk);
    forever begin
      @(posedge clk);
      #(clk_period * 0.3);
      if (lift_pipe[1] && mode == WORK) break;
    end
    note($sformatf("store: core reset between two clock edges in round %0d, with a lifting read in flight", round));
    short_resets++;
    rst_n = 1'b0;
    #(clk_period * 0.4);
    rst_n = 1'b1;
  end

  // Power-on reset, then the rounds
  initial begin
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    note($sformatf("store: %0d rounds of %0d engine cycles, LOADER_AGE %0d", ROUNDS, WORK_CYCLES, dut.LOADER_AGE));
    while (mode != DONE) begin
      @(posedge clk);
      if (clk_cycle >= RUN_CYCLES || pause_run >= PAUSE_LIMIT) break;
    end
    if (mode != DONE) fail($sformatf("run ended in round %0d of %0d", round, ROUNDS));
    repeat (8) @(posedge clk);

    // every part of the store must have been reached
    if (held_behind == 0) fail("no read was held by a queued write behind the queue's head");
    if (urgent_writes == 0) fail("no loader write moved ahead of the engine");
    if (short_resets == 0) fail("no short reset while a lifting read was in flight");
    if (lift_dones != ROUNDS - short_resets)
      fail($sformatf("%0d lift_done pulses, expected %0d", lift_dones, ROUNDS - short_resets));
    if (readback_words != (ROUNDS - short_resets) * WORDS)
      fail($sformatf("%0d words read back, expected %0d", readback_words, (ROUNDS - short_resets) * WORDS));

    note($sformatf("store: %0d coding reads, %0d lifting reads, %0d lifting writes (%0d queued), %0d loader writes (%0d cycles urgent)",
                   code_reads, lift_reads, lift_writes, queued_writes, loader_writes, urgent_writes));
    note($sformatf("store: %0d reads held by a queued write of their word (%0d with the queue holding that write alone, %0d behind another), FIFO at most %0d, longest pause %0d cycles",
                   held_reads, held_alone, held_behind, fifo_most, longest_pause));
    $display("store: %0d rounds, %0d words read back, %0d short reset, %0d errors", round, readback_words,
             short_resets, errors);
    closing = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
