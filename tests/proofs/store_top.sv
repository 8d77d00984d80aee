// Bank store arbitration
module store_top (
  input clk
);
  parameter LIFT_READ_WAIT = 7;
  parameter LIFT_WRITE_WAIT = 8;
  parameter LIFT_TAKEN_WAIT = 2;
  parameter LOAD_WAIT = 12;
  parameter FIFO_WORDS = 3;
  parameter ENGINE_SCHEDULE = 0;

  // Start in the core reset, which may come again on any clk edge
  (* anyseq *) wire next_rst_n;
  reg rst_n = 1'b0;

  always @(posedge clk) rst_n <= next_rst_n;

  // Step each bank through loading, lifting and coding as the sequencer does, one bank a cycle. A bank
  // leaves loading once the loader holds no write, lifting at the store's lift_done, and coding at any
  // time. Each side works on one bank at most, so with two banks at most two sides work at once.
  localparam FREE = 3'd0, LOADING = 3'd1, LOADED = 3'd2, LIFTING = 3'd3, READY = 3'd4, CODING = 3'd5;

  (* anyseq *) wire step_bank;
  (* anyseq *) wire step_which;
  reg  [2:0] state0;
  reg  [2:0] state1;
  wire [2:0] state_this = step_which ? state1 : state0;
  wire [2:0] state_other = step_which ? state0 : state1;
  reg  [2:0] state_after;
  wire       load_holds;
  wire       lift_done;

  always @* begin
    state_after = state_this;
    case (state_this)
      FREE:    if (state_other != LOADING) state_after = LOADING;
      LOADING: if (!load_holds) state_after = LOADED;
      LOADED:  if (state_other != LIFTING) state_after = LIFTING;
      LIFTING: if (lift_done) state_after = READY;
      READY:   if (state_other != CODING) state_after = CODING;
      CODING:  state_after = FREE;
      default: state_after = FREE;
    endcase
  end

  wire [2:0] next_state0 = (step_bank && !step_which) ? state_after : state0;
  wire [2:0] next_state1 = (step_bank && step_which) ? state_after : state1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state0 <= FREE;
      state1 <= FREE;
    end else begin
      state0 <= next_state0;
      state1 <= next_state1;
    end
  end

  wire next_code_active = next_state0 == CODING || next_state1 == CODING;
  wire next_code_bank = next_state1 == CODING;
  wire next_load_active = next_state0 == LOADING || next_state1 == LOADING;
  wire next_load_bank = next_state1 == LOADING;
  wire next_lift_active = next_state0 == LIFTING || next_state1 == LIFTING;
  wire next_lift_bank = next_state1 == LIFTING;

  // Coding side, registered on clk and never held. The maxima pass reads groups 1023 down to 16, then the
  // coder reads groups 0 up to 1023, plane after plane, until the tile ends or its budget cuts it, and then
  // the next tile's maxima pass comes. Each read takes one group, idle cycles may come between, and a pass
  // starts only after an idle cycle. Group g lies in macro ^g, so each aligned pair of groups has one word
  // in each macro.
  (* anyseq *) wire next_code_rd_en;
  (* anyseq *) wire next_code_pass;
  (* anyseq *) wire next_code_down;
  reg       code_rd_en;
  reg [9:0] code_rd_addr;
  reg       code_down;
  reg       code_fresh;
  reg       code_bank;
  wire      code_may_start = !code_rd_en && (code_fresh || !code_down || code_rd_addr == 10'd16);
  wire      code_starts = next_code_pass && code_may_start;
  wire      code_start_down = code_fresh ? next_code_down : !code_down;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rd_en <= 1'b0;
      code_rd_addr <= 10'd0;
      code_down <= 1'b0;
      code_fresh <= 1'b1;
      code_bank <= 1'b0;
    end else begin
      code_rd_en <= next_code_rd_en && next_code_active;
      if (next_code_rd_en && next_code_active) begin
        code_fresh <= 1'b0;
        code_down <= code_starts ? code_start_down : code_down;
        code_rd_addr <= code_starts ? (code_start_down ? 10'd1023 : 10'd0)
                      : code_down ? code_rd_addr - 10'd1 : code_rd_addr + 10'd1;
      end
      code_bank <= next_code_bank;
    end
  end

  // Start the first pass after a reset
  always @* if (code_fresh && next_code_rd_en && next_code_active) assume (code_starts);

  wire code_macro = ^code_rd_addr;

  // Loader, registered on clk, holding its write until it is granted
  (* anyseq *) wire        next_load_wr_en;
  (* anyseq *) wire [9:0]  next_load_wr_addr;
  (* anyseq *) wire [63:0] next_load_wr_data;
  (* anyseq *) wire [3:0]  next_load_wr_mask;
  reg        load_wr_en;
  reg [9:0]  load_wr_addr;
  reg [63:0] load_wr_data;
  reg [3:0]  load_wr_mask;
  reg        load_bank;
  wire       load_wr_grant;
  wire       load_next = !load_wr_en || load_wr_grant;

  assign load_holds = !load_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wr_en <= 1'b0;
      load_wr_addr <= 10'd0;
      load_wr_data <= 64'd0;
      load_wr_mask <= 4'd0;
      load_bank <= 1'b0;
    end else if (load_next) begin
      load_wr_en <= next_load_wr_en && next_load_active;
      load_wr_addr <= next_load_wr_addr;
      load_wr_data <= next_load_wr_data;
      load_wr_mask <= next_load_wr_mask;
      load_bank <= next_load_bank;
    end
  end

  // Lifting engine, registered on its paused clock, with reads and writes on any words. As the engine's
  // issue logic keeps its read off the macro of its coming write, it never reads and writes one macro in
  // a cycle. It gives its done only with no read or write presented and no read in flight, and then stays
  // quiet until its next bank.
  (* anyseq *) wire        next_lift_rd_en;
  (* anyseq *) wire [9:0]  next_lift_rd_addr;
  (* anyseq *) wire        next_lift_rd_mark;
  (* anyseq *) wire        next_lift_wr_en;
  (* anyseq *) wire [9:0]  next_lift_wr_addr;
  (* anyseq *) wire [63:0] next_lift_wr_data;
  (* anyseq *) wire [3:0]  next_lift_wr_mask;
  (* anyseq *) wire        next_lift_finish;
  wire       lift_clk;
  reg        lift_rd_en;
  reg [9:0]  lift_rd_addr;
  reg        lift_rd_mark;
  reg        lift_wr_en;
  reg [9:0]  lift_wr_addr;
  reg [63:0] lift_wr_data;
  reg [3:0]  lift_wr_mask;
  reg        lift_finish;
  reg [3:1]  lift_tag;
  reg [3:1]  lift_mark_tag;
  reg        lift_bank;
  reg        lift_finished;
  wire       lift_may = next_lift_active && !lift_finish && !lift_finished;

  always @(posedge lift_clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_rd_en <= 1'b0;
      lift_rd_addr <= 10'd0;
      lift_rd_mark <= 1'b0;
      lift_wr_en <= 1'b0;
      lift_wr_addr <= 10'd0;
      lift_wr_data <= 64'd0;
      lift_wr_mask <= 4'd0;
      lift_finish <= 1'b0;
      lift_tag <= 3'd0;
      lift_mark_tag <= 3'd0;
    end else begin
      lift_rd_en <= next_lift_rd_en && lift_may;
      lift_rd_addr <= next_lift_rd_addr;
      lift_rd_mark <= next_lift_rd_mark;
      lift_wr_en <= next_lift_wr_en && lift_may;
      lift_wr_addr <= next_lift_wr_addr;
      lift_wr_data <= next_lift_wr_data;
      lift_wr_mask <= next_lift_wr_mask;
      lift_finish <= next_lift_finish && lift_may;
      lift_tag <= {lift_tag[2:1], lift_rd_en};
      lift_mark_tag <= {lift_mark_tag[2:1], lift_rd_en && lift_rd_mark};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_bank <= 1'b0;
      lift_finished <= 1'b0;
    end else begin
      lift_bank <= next_lift_bank;
      lift_finished <= next_lift_active && (lift_finished || lift_finish);
    end
  end

  always @* assume (!(next_lift_rd_en && next_lift_wr_en && ^next_lift_rd_addr == ^next_lift_wr_addr));

  always @* if (next_lift_finish)
    assume (!next_lift_rd_en && !next_lift_wr_en && !lift_rd_en && !lift_wr_en && lift_tag == 3'd0);

  // The store
  (* anyseq *) wire [63:0] dout0;
  (* anyseq *) wire [63:0] dout1;
  wire [63:0] code_rd_data;
  wire [63:0] lift_rd_data;
  wire        lift_advance;
  wire        port_wr_request;
  wire        port_wr_grant;
  wire [10:0] port_wr_word;
  wire [63:0] port_wr_data;
  wire [3:0]  port_wr_mask;
  wire        port_rd_grant;
  wire [10:0] port_rd_word;
  wire [1:0]  queue_count;
  wire [1:0]  queue_valid;
  wire [1:0]  queue_marks;
  wire [1:0]  queue_macros;
  wire [10:0] queue_word0;
  wire [10:0] queue_word1;
  wire        queue_push;
  wire        queue_pop;
  wire [2:0]  fifo_count;
  wire        fifo_push;
  wire        fifo_pop;
  wire [1:0]  fifo_head;
  wire [1:0]  fifo_tail;
  wire [63:0] fifo_data0;
  wire [63:0] fifo_data1;
  wire [63:0] fifo_data2;
  wire [63:0] fifo_data3;
  wire [63:0] arrive_data;
  wire        rd_served;
  wire        wr_served;
  wire [3:1]  tags;
  wire        done_wait;
  wire [3:1]  lift_reads;
  wire [2:1]  lift_macros;
  wire [2:1]  code_reads;
  wire [2:1]  code_macros;
  wire [1:0]  store_men;
  wire [1:0]  store_wen;
  wire [1:0]  store_reading;
  wire        load_urgent;
  wire [7:0]  load_age;
  wire [7:0]  load_age_limit;
  wire [1:0]  macro_men;
  wire [1:0]  macro_wen;
  wire [1:0]  macro_ren;
  wire [9:0]  macro_addr0;
  wire [9:0]  macro_addr1;
  wire [63:0] macro_din0;
  wire [63:0] macro_din1;
  wire [63:0] macro_bm0;
  wire [63:0] macro_bm1;

  store_path u_path (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .code_bank      (code_bank),
    .code_rd_en     (code_rd_en),
    .code_rd_addr   (code_rd_addr),
    .code_rd_data   (code_rd_data),
    .load_bank      (load_bank),
    .load_wr_en     (load_wr_en),
    .load_wr_addr   (load_wr_addr),
    .load_wr_data   (load_wr_data),
    .load_wr_mask   (load_wr_mask),
    .load_wr_grant  (load_wr_grant),
    .lift_bank      (lift_bank),
    .lift_rd_en     (lift_rd_en),
    .lift_rd_addr   (lift_rd_addr),
    .lift_wr_en     (lift_wr_en),
    .lift_wr_addr   (lift_wr_addr),
    .lift_wr_data   (lift_wr_data),
    .lift_wr_mask   (lift_wr_mask),
    .lift_finish    (lift_finish),
    .lift_rd_data   (lift_rd_data),
    .lift_advance   (lift_advance),
    .lift_done      (lift_done),
    .lift_clk       (lift_clk),
    .dout0          (dout0),
    .dout1          (dout1),
    .port_wr_request(port_wr_request),
    .port_wr_grant  (port_wr_grant),
    .port_wr_word   (port_wr_word),
    .port_wr_data   (port_wr_data),
    .port_wr_mask   (port_wr_mask),
    .port_rd_grant  (port_rd_grant),
    .port_rd_word   (port_rd_word),
    .queue_count    (queue_count),
    .queue_valid    (queue_valid),
    .queue_marks    (queue_marks),
    .queue_macros   (queue_macros),
    .queue_word0    (queue_word0),
    .queue_word1    (queue_word1),
    .queue_push     (queue_push),
    .queue_pop      (queue_pop),
    .fifo_count     (fifo_count),
    .fifo_push      (fifo_push),
    .fifo_pop       (fifo_pop),
    .fifo_head      (fifo_head),
    .fifo_tail      (fifo_tail),
    .fifo_data0     (fifo_data0),
    .fifo_data1     (fifo_data1),
    .fifo_data2     (fifo_data2),
    .fifo_data3     (fifo_data3),
    .arrive_data    (arrive_data),
    .rd_served      (rd_served),
    .wr_served      (wr_served),
    .tags           (tags),
    .done_wait      (done_wait),
    .lift_reads     (lift_reads),
    .lift_macros    (lift_macros),
    .code_reads     (code_reads),
    .code_macros    (code_macros),
    .store_men      (store_men),
    .store_wen      (store_wen),
    .store_reading  (store_reading),
    .load_urgent    (load_urgent),
    .load_age       (load_age),
    .load_age_limit (load_age_limit),
    .macro_men      (macro_men),
    .macro_wen      (macro_wen),
    .macro_ren      (macro_ren),
    .macro_addr0    (macro_addr0),
    .macro_addr1    (macro_addr1),
    .macro_din0     (macro_din0),
    .macro_din1     (macro_din1),
    .macro_bm0      (macro_bm0),
    .macro_bm1      (macro_bm1)
  );

  // Read no word while a write of the engine to it waits in the queue, if asked. This models the engine's
  // schedule, which reads a word at the earliest 17 of its own cycles after writing it, while every write
  // reaches its macro within LIFT_WRITE_WAIT + 1 cycles, as the runs without this assumption prove.
  wire [10:0] lift_read_word = {lift_bank, lift_rd_addr};

  always @* if (ENGINE_SCHEDULE)
    assume (!(lift_rd_en && ((queue_valid[0] && queue_word0 == lift_read_word)
                             || (queue_valid[1] && queue_word1 == lift_read_word))));

  // Check one access a macro a cycle, and the pins of each granted access
  wire [1:0] code_use;
  wire [1:0] lift_write_use;
  wire [1:0] lift_read_use;
  wire [1:0] load_use;

  genvar m;
  for (m = 0; m < 2; m = m + 1) begin : g_use
    assign code_use[m] = code_rd_en && code_macro == m;
    assign lift_write_use[m] = port_wr_grant && ^port_wr_word[9:0] == m;
    assign lift_read_use[m] = port_rd_grant && ^port_rd_word[9:0] == m;
    assign load_use[m] = load_wr_grant && ^load_wr_addr == m;
  end

  reg [1:0]  expect_men;
  reg [1:0]  expect_wen;
  reg [9:0]  expect_addr0;
  reg [9:0]  expect_addr1;
  reg [63:0] expect_din0;
  reg [63:0] expect_din1;
  reg [3:0]  expect_mask0;
  reg [3:0]  expect_mask1;

  wire [9:0] code_address = {code_bank, code_rd_addr[9:1]};
  wire [9:0] lift_write_address = {port_wr_word[10], port_wr_word[9:1]};
  wire [9:0] lift_read_address = {port_rd_word[10], port_rd_word[9:1]};
  wire [9:0] load_address = {load_bank, load_wr_addr[9:1]};

  function [63:0] byte_mask;
    input [3:0] mask;
    begin
      byte_mask = {{16{mask[3]}}, {16{mask[2]}}, {16{mask[1]}}, {16{mask[0]}}};
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_men <= 2'b00;
      expect_wen <= 2'b00;
    end else begin
      expect_men <= code_use | lift_write_use | lift_read_use | load_use;
      expect_wen <= lift_write_use | load_use;
      expect_addr0 <= code_use[0] ? code_address : lift_write_use[0] ? lift_write_address
                    : lift_read_use[0] ? lift_read_address : load_address;
      expect_addr1 <= code_use[1] ? code_address : lift_write_use[1] ? lift_write_address
                    : lift_read_use[1] ? lift_read_address : load_address;
      expect_din0 <= lift_write_use[0] ? port_wr_data : load_wr_data;
      expect_din1 <= lift_write_use[1] ? port_wr_data : load_wr_data;
      expect_mask0 <= lift_write_use[0] ? port_wr_mask : load_wr_mask;
      expect_mask1 <= lift_write_use[1] ? port_wr_mask : load_wr_mask;
    end
  end

  wire started = rst_n && !$initstate;

  always @* if (started) begin
    assert ({1'b0, code_use[0]} + lift_write_use[0] + lift_read_use[0] + load_use[0] <= 2'd1);
    assert ({1'b0, code_use[1]} + lift_write_use[1] + lift_read_use[1] + load_use[1] <= 2'd1);
    assert (macro_men == expect_men);
    assert (macro_wen == (expect_men & expect_wen));
    assert (macro_ren == (expect_men & ~expect_wen));
    assert (!expect_men[0] || macro_addr0 == expect_addr0);
    assert (!expect_men[1] || macro_addr1 == expect_addr1);
    assert (!(expect_men[0] && expect_wen[0]) || (macro_din0 == expect_din0 && macro_bm0 == byte_mask(expect_mask0)));
    assert (!(expect_men[1] && expect_wen[1]) || (macro_din1 == expect_din1 && macro_bm1 == byte_mask(expect_mask1)));
  end

  // Count the cycles that each request of the lifting engine and the loader loses, from the first cycle
  // in which it is presented
  reg [4:0] lift_read_waits;
  reg [4:0] lift_write_waits;
  reg [4:0] lift_taken_waits;
  reg [4:0] load_waits;
  reg       lift_read_granted;
  reg       lift_write_taken;
  reg       lift_write_marked_before;
  reg       lift_write_marked_live;

  wire lift_read_lost = lift_rd_en && !lift_read_granted && !port_rd_grant;
  wire lift_write_takes = (port_wr_grant && queue_count == 2'd0) || queue_push;
  wire lift_write_held = lift_wr_en && !lift_write_taken && !lift_write_takes;
  wire lift_write_marked = lift_wr_en && lift_wr_data[63];
  wire marked_grant = port_wr_grant && port_wr_data[63];
  wire marked_waiting = lift_write_marked_live || (lift_write_marked && !lift_write_marked_before);

  function [4:0] count;
    input       lost;
    input [4:0] value;
    begin
      count = !lost ? 5'd0 : value + {4'd0, value != 5'd31};
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_read_waits <= 5'd0;
      lift_write_waits <= 5'd0;
      lift_taken_waits <= 5'd0;
      load_waits <= 5'd0;
      lift_read_granted <= 1'b0;
      lift_write_taken <= 1'b0;
      lift_write_marked_before <= 1'b0;
      lift_write_marked_live <= 1'b0;
    end else begin
      lift_read_waits <= count(lift_read_lost, lift_read_waits);
      lift_write_waits <= count(marked_waiting && !marked_grant, lift_write_waits);
      lift_taken_waits <= count(lift_write_held, lift_taken_waits);
      load_waits <= count(load_wr_en && !load_wr_grant, load_waits);
      lift_read_granted <= !lift_advance && (lift_read_granted || port_rd_grant);
      lift_write_taken <= !lift_advance && (lift_write_taken || (lift_wr_en && lift_write_takes));
      lift_write_marked_before <= lift_write_marked;
      lift_write_marked_live <= marked_waiting && !marked_grant;
    end
  end

  // Mark one write of the lifting engine at a time in its data, which no grant looks at, to follow
  // it through the queue to the grant of its macro
  always @* if (next_lift_wr_en && next_lift_wr_data[63]) assume (!lift_write_marked && !marked_waiting);

  always @* if (started) begin
    assert (lift_read_waits <= LIFT_READ_WAIT);
    assert (lift_write_waits <= LIFT_WRITE_WAIT);
    assert (lift_taken_waits <= LIFT_TAKEN_WAIT);
    assert (load_waits <= LOAD_WAIT);
  end

  // Check room in the write queue and the read data FIFO
  always @* if (started) begin
    assert (queue_count <= 2'd2);
    assert (!(queue_push && !queue_pop && queue_count == 2'd2));
    assert (fifo_count <= 3'd4);
    assert (!(fifo_push && !fifo_pop && fifo_count == 3'd4));
    assert (fifo_count <= FIFO_WORDS);
  end

  // Check that the coding side's read is served at once and its data comes in the third cycle after it
  reg        code_read1;
  reg        code_read2;
  reg        code_read3;
  reg        code_macro1;
  reg        code_macro2;
  reg [9:0]  code_address1;
  reg [63:0] code_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_read1 <= 1'b0;
      code_read2 <= 1'b0;
      code_read3 <= 1'b0;
    end else begin
      code_read1 <= code_rd_en;
      code_read2 <= code_read1;
      code_read3 <= code_read2;
      code_macro1 <= code_macro;
      code_macro2 <= code_macro1;
      code_address1 <= code_address;
      code_value <= code_macro2 ? dout1 : dout0;
    end
  end

  always @* if (started) begin
    if (code_read1) begin
      assert (macro_men[code_macro1] && macro_ren[code_macro1] && !macro_wen[code_macro1]);
      assert ((code_macro1 ? macro_addr1 : macro_addr0) == code_address1);
    end
    if (code_read3) assert (code_rd_data == code_value);
  end

  // Check that the lifting engine takes the data of its own read when its tag reaches stage 3, following
  // one marked read at a time
  reg        mark_granted1;
  reg        mark_granted2;
  reg        mark_granted3;
  reg        mark_macro1;
  reg        mark_macro2;
  reg [63:0] mark_value;
  reg        mark_in_fifo;
  reg [1:0]  mark_slot;

  wire mark_grant = port_rd_grant && lift_rd_mark;

  always @* if (next_lift_rd_en && next_lift_rd_mark) assume (!(lift_rd_en && lift_rd_mark) && lift_mark_tag == 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_granted1 <= 1'b0;
      mark_granted2 <= 1'b0;
      mark_granted3 <= 1'b0;
      mark_in_fifo <= 1'b0;
      mark_slot <= 2'd0;
    end else begin
      mark_granted1 <= mark_grant;
      mark_granted2 <= mark_granted1;
      mark_granted3 <= mark_granted2;
      if (mark_granted3) begin
        mark_in_fifo <= fifo_push;
        mark_slot <= fifo_tail;
      end else if (fifo_pop && fifo_head == mark_slot) begin
        mark_in_fifo <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    mark_macro1 <= ^port_rd_word[9:0];
    mark_macro2 <= mark_macro1;
    if (mark_granted2) mark_value <= mark_macro2 ? dout1 : dout0;
  end

  always @* if (started) begin
    if (lift_tag[3] && lift_mark_tag[3] && lift_advance) assert (lift_rd_data == mark_value);
  end

  // Follow the marked read's data to the FIFO entry that holds it, behind as many older reads as the
  // lifting engine has tags ahead of it
  wire       mark_served = lift_rd_en && lift_rd_mark && lift_read_granted;
  wire [2:0] mark_older_tags = lift_mark_tag[1] ? {2'd0, lift_tag[2]} + {2'd0, lift_tag[3]}
                             : lift_mark_tag[2] ? {2'd0, lift_tag[3]}
                             : lift_mark_tag[3] ? 3'd0 : ones(lift_tag);
  wire [2:0] mark_older_data = mark_in_fifo ? {1'b0, mark_slot - fifo_head}
                             : mark_granted3 ? fifo_count
                             : mark_granted2 ? fifo_count + {2'd0, lift_reads[3]}
                             : fifo_count + {2'd0, lift_reads[3]} + {2'd0, lift_reads[2]};
  reg [63:0] mark_entry;

  always @* begin
    case (mark_slot)
      2'd0: mark_entry = fifo_data0;
      2'd1: mark_entry = fifo_data1;
      2'd2: mark_entry = fifo_data2;
      default: mark_entry = fifo_data3;
    endcase
  end

  always @* if (started) begin
    assert ((mark_served || lift_mark_tag != 3'd0)
            == (mark_granted1 || mark_granted2 || mark_granted3 || mark_in_fifo));
    assert ({2'd0, mark_granted1} + mark_granted2 + mark_granted3 + mark_in_fifo <= 3'd1);
    assert (!(lift_rd_en && lift_rd_mark && lift_mark_tag != 3'd0));
    assert ((lift_mark_tag & ~lift_tag) == 3'd0 && (lift_mark_tag & (lift_mark_tag - 3'd1)) == 3'd0);
    assert (!(mark_served || lift_mark_tag != 3'd0) || mark_older_tags == mark_older_data);
    assert (!mark_granted1 || (lift_reads[1] && lift_macros[1] == mark_macro1));
    assert (!mark_granted2 || (lift_reads[2] && lift_macros[2] == mark_macro2));
    assert (!mark_granted3 || (lift_reads[3] && arrive_data == mark_value));
    assert (!mark_in_fifo || (mark_entry == mark_value && {1'b0, mark_slot - fifo_head} < fifo_count));
  end

  // Reach the cases that the checks are about, in the cover run
  always @* if (started) begin
    cover (queue_push && !queue_pop && queue_count == 2'd1);
    cover (fifo_count == 3'd3);
    cover (load_urgent && load_wr_grant);
    cover (code_rd_en && port_wr_grant);
    cover (port_wr_grant && port_rd_grant);
    cover (code_rd_en && load_wr_grant);
    cover (marked_grant && lift_write_waits == LIFT_WRITE_WAIT);
    cover (lift_tag[3] && lift_mark_tag[3] && lift_advance && mark_in_fifo && fifo_count == 3'd2);
    cover (lift_read_waits == LIFT_READ_WAIT && port_rd_grant);
    cover (load_waits == LOAD_WAIT && load_wr_grant);
  end

  // Helper invariants, checked in every run, that make the checks above inductive
  wire loading = state0 == LOADING || state1 == LOADING;
  wire lifting = state0 == LIFTING || state1 == LIFTING;
  wire coding = state0 == CODING || state1 == CODING;
  wire lift_working = lift_rd_en || lift_wr_en || lift_finish || lift_tag != 3'd0 || queue_count != 2'd0
                    || fifo_count != 3'd0 || lift_reads != 3'd0 || done_wait;

  function [2:0] ones;
    input [3:1] bits;
    begin
      ones = {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
  endfunction

  always @* if (started) begin
    assert (state0 <= CODING && state1 <= CODING);
    assert (!(state0 == state1 && (state0 == LOADING || state0 == LIFTING || state0 == CODING)));
    assert (!load_wr_en || loading);
    assert (!code_rd_en || coding);
    assert (!lift_working || lifting);
    assert (!(lift_finish || lift_finished) || (!lift_rd_en && !lift_wr_en && lift_tag == 3'd0));
    assert (!lift_finished || lifting);
    assert (!done_wait || lift_finished);
    assert (tags == lift_tag);
    assert (rd_served == lift_read_granted);
    assert (!rd_served || lift_rd_en);
    assert (!wr_served || lift_wr_en);
    assert (queue_count <= 2'd2);
    assert (fifo_count <= 3'd4);
    assert (fifo_tail == fifo_head + fifo_count[1:0]);
    assert (ones(lift_reads) + fifo_count == {2'd0, rd_served} + ones(tags));
    assert (!load_urgent || load_wr_en);
    assert ((store_men & ~store_wen) == ({code_reads[1] && code_macros[1], code_reads[1] && !code_macros[1]}
                                         | {lift_reads[1] && lift_macros[1], lift_reads[1] && !lift_macros[1]}));
    assert (store_reading == ({code_reads[2] && code_macros[2], code_reads[2] && !code_macros[2]}
                              | {lift_reads[2] && lift_macros[2], lift_reads[2] && !lift_macros[2]}));
    assert (!(code_reads[1] && lift_reads[1] && code_macros[1] == lift_macros[1]));
    assert (!(code_reads[2] && lift_reads[2] && code_macros[2] == lift_macros[2]));
    assert (load_waits == load_age[4:0] && load_age[7:5] == 3'd0);
    assert (lift_read_waits == 5'd0 || (lift_rd_en && !rd_served));
    assert (lift_taken_waits == 5'd0 || (lift_wr_en && !wr_served));
    assert (wr_served == lift_write_taken);
    assert ((lift_write_waits != 5'd0) == lift_write_marked_live);
    assert (!lift_write_marked_live || (queue_valid & queue_marks) != 2'b00 || (lift_write_marked && !wr_served));
    assert ((queue_valid & queue_marks) != 2'b11);
    assert (queue_macros == {^queue_word1[9:0], ^queue_word0[9:0]});
    assert ((queue_valid & queue_marks) == 2'b00 || lift_write_marked_live);
    assert (load_urgent == (load_age == load_age_limit));
  end

endmodule
