// Lifting engine port of the bank store
module lzc_lift_port (
  input  logic        clk,
  input  logic        lift_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank,

  // Lifting engine
  input  logic        engine_rd_en,
  input  logic [9:0]  engine_rd_addr,
  input  logic        engine_wr_en,
  input  logic [9:0]  engine_wr_addr,
  input  logic [63:0] engine_wr_data,
  input  logic [3:0]  engine_wr_mask,
  input  logic        engine_done,
  output logic [63:0] engine_rd_data,
  output logic        advance,
  output logic        lift_done,

  // Store requests and grants
  output logic        rd_request,
  output logic [10:0] rd_word,
  input  logic        rd_grant,
  output logic        wr_request,
  output logic [10:0] wr_word,
  output logic        wr_macro,
  output logic [63:0] wr_data,
  output logic [3:0]  wr_mask,
  input  logic        wr_grant,
  input  logic        rd_arrive,
  input  logic [63:0] rd_arrive_data
);

  // Requests of the engine's held registers already served
  logic rd_served_q;
  logic wr_served_q;
  logic rd_pending;
  logic wr_pending;
  logic wr_taken;

  // Write queue, in order
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_valid;
  logic [10:0] queue_word [2];
  logic [1:0]  queue_macro;
  logic [63:0] queue_data [2];
  logic [3:0]  queue_mask [2];
  logic        queue_busy;
  logic        queue_push;
  logic        queue_pop;
  logic        hazard;

  // Read data returned ahead of the engine
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [63:0] fifo_data [4];
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;

  // Mirror of the engine's read tags, d3 as its tag[3].valid
  logic d1;
  logic d2;
  logic d3;
  logic consume;

  // Pause terms
  logic stall_read;
  logic stall_write;
  logic stall_data;

  // Done held behind the queue
  logic done_wait_q;

  // Clocks
  logic       clk_control;
  logic       clk_tags;
  logic [1:0] clk_queue;
  logic [3:0] clk_fifo;

  // Present the engine's read unless a queued write holds the same word
  assign rd_pending = engine_rd_en & ~rd_served_q;
  assign queue_busy = (queue_count != 2'd0);
  assign queue_tail = queue_head ^ queue_count[0];
  assign queue_valid[0] = queue_count[1] | (queue_count[0] & ~queue_head);
  assign queue_valid[1] = queue_count[1] | (queue_count[0] & queue_head);
  assign hazard = (queue_valid[0] & (queue_word[0] == {bank, engine_rd_addr}))
                | (queue_valid[1] & (queue_word[1] == {bank, engine_rd_addr}));
  assign rd_request = rd_pending & ~hazard;
  assign rd_word = {bank, engine_rd_addr};

  // Present the queue's head, or the engine's write while the queue is empty
  assign wr_pending = engine_wr_en & ~wr_served_q;
  assign wr_request = queue_busy | wr_pending;
  assign wr_word = queue_busy ? queue_word[queue_head] : {bank, engine_wr_addr};
  assign wr_macro = queue_busy ? queue_macro[queue_head] : ^engine_wr_addr;
  assign wr_data = queue_busy ? queue_data[queue_head] : engine_wr_data;
  assign wr_mask = queue_busy ? queue_mask[queue_head] : engine_wr_mask;

  // Queue the engine's write when it is not granted itself, into the room
  // left at the end of the cycle
  assign queue_pop = queue_busy & wr_grant;
  assign queue_push = wr_pending & (queue_busy | ~wr_grant) & (~queue_count[1] | queue_pop);
  assign wr_taken = (wr_pending & ~queue_busy & wr_grant) | queue_push;

  // Take read data from the FIFO, or as it arrives while the FIFO is empty
  assign fifo_empty = (fifo_count == 3'd0);
  assign engine_rd_data = fifo_empty ? rd_arrive_data : fifo_data[fifo_head];

  // Pause the engine while a request of its waits or its data is not there
  assign stall_read = rd_pending & ~rd_grant;
  assign stall_write = wr_pending & ~wr_taken;
  assign stall_data = d3 & fifo_empty & ~rd_arrive;
  assign advance = ~(stall_read | stall_write | stall_data);

  assign consume = d3 & advance;
  assign fifo_pop = ~fifo_empty & consume;
  assign fifo_push = rd_arrive & ~(fifo_empty & consume);

  lzc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (engine_rd_en | engine_wr_en | engine_done | queue_busy | done_wait_q | rd_arrive | ~fifo_empty),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  lzc_clock_gate u_gate_tags (
    .clk         (lift_clk),
    .enable      (engine_rd_en | d1 | d2 | d3),
    .test_enable (scan_en),
    .gated_clk   (clk_tags)
  );

  for (genvar e = 0; e < 2; e++) begin : g_queue
    lzc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == e[0])),
      .test_enable (scan_en),
      .gated_clk   (clk_queue[e])
    );

    logic [10:0] word_q;
    logic        macro_q;
    logic [63:0] data_q;
    logic [3:0]  mask_q;

    always_ff @(posedge clk_queue[e] or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
        macro_q <= 1'b0;
        data_q <= '0;
        mask_q <= '0;
      end else begin
        word_q <= {bank, engine_wr_addr};
        macro_q <= ^engine_wr_addr;
        data_q <= engine_wr_data;
        mask_q <= engine_wr_mask;
      end
    end

    assign queue_word[e] = word_q;
    assign queue_macro[e] = macro_q;
    assign queue_data[e] = data_q;
    assign queue_mask[e] = mask_q;
  end

  // Write every arriving word into the tail entry, which is free also when
  // the word goes straight to the engine, so that no enable waits for the pause
  for (genvar e = 0; e < 4; e++) begin : g_fifo
    lzc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (rd_arrive & (fifo_tail == e[1:0])),
      .test_enable (scan_en),
      .gated_clk   (clk_fifo[e])
    );

    logic [63:0] data_q;

    always_ff @(posedge clk_fifo[e] or negedge rst_n) begin
      if (!rst_n) data_q <= '0;
      else data_q <= rd_arrive_data;
    end

    assign fifo_data[e] = data_q;
  end

  // Follow the engine's reads on its own clock
  always_ff @(posedge clk_tags or negedge rst_n) begin
    if (!rst_n) begin
      d1 <= 1'b0;
      d2 <= 1'b0;
      d3 <= 1'b0;
    end else begin
      d1 <= engine_rd_en;
      d2 <= d1;
      d3 <= d2;
    end
  end

  // Count the queue and the FIFO, and clear the served flags as the engine advances
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      rd_served_q <= 1'b0;
      wr_served_q <= 1'b0;
      queue_count <= '0;
      queue_head <= 1'b0;
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      done_wait_q <= 1'b0;
    end else begin
      rd_served_q <= ~advance & (rd_served_q | (rd_pending & rd_grant));
      wr_served_q <= ~advance & (wr_served_q | wr_taken);
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) queue_head <= ~queue_head;
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
      if (fifo_push) fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop) fifo_head <= fifo_head + 2'd1;
      done_wait_q <= (done_wait_q | engine_done) & queue_busy;
    end
  end

  // Pass the engine's done on once its queued writes have all been granted,
  // so that the coding side never reads the bank before them
  assign lift_done = (done_wait_q | engine_done) & ~queue_busy;

`ifndef SYNTHESIS
  // Check the queue, the FIFO and the engine's requests
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_count == 2'd2 && !queue_pop))
        else $error("lift port: write queue overflow");
      assert (!(fifo_push && fifo_count == 3'd4 && !fifo_pop))
        else $error("lift port: read data FIFO overflow");
      assert (!(engine_rd_en && engine_wr_en && (^engine_rd_addr == ^engine_wr_addr)))
        else $error("lift port: engine read and write on macro %0d in one cycle", ^engine_rd_addr);
      assert (!(engine_done && !advance))
        else $error("lift port: engine paused while its done is high");
    end
  end
`endif

endmodule
