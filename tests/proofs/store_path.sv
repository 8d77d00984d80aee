// Bank store with the lifting engine's clock gate
module store_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Coding side
  input  logic        code_bank,
  input  logic        code_rd_en,
  input  logic [9:0]  code_rd_addr,
  output logic [63:0] code_rd_data,

  // Loader
  input  logic        load_bank,
  input  logic        load_wr_en,
  input  logic [9:0]  load_wr_addr,
  input  logic [63:0] load_wr_data,
  input  logic [3:0]  load_wr_mask,
  output logic        load_wr_grant,

  // Lifting engine
  input  logic        lift_bank,
  input  logic        lift_rd_en,
  input  logic [9:0]  lift_rd_addr,
  input  logic        lift_wr_en,
  input  logic [9:0]  lift_wr_addr,
  input  logic [63:0] lift_wr_data,
  input  logic [3:0]  lift_wr_mask,
  input  logic        lift_finish,
  output logic [63:0] lift_rd_data,
  output logic        lift_advance,
  output logic        lift_done,
  output logic        lift_clk,

  // Macro outputs
  input  logic [63:0] dout0,
  input  logic [63:0] dout1,

  // Lifting port requests and grants
  output logic        port_wr_request,
  output logic        port_wr_grant,
  output logic [10:0] port_wr_word,
  output logic [63:0] port_wr_data,
  output logic [3:0]  port_wr_mask,
  output logic        port_rd_grant,
  output logic [10:0] port_rd_word,

  // Lifting port state
  output logic [1:0]  queue_count,
  output logic [1:0]  queue_valid,
  output logic [1:0]  queue_marks,
  output logic [1:0]  queue_macros,
  output logic [10:0] queue_word0,
  output logic [10:0] queue_word1,
  output logic        queue_push,
  output logic        queue_pop,
  output logic [2:0]  fifo_count,
  output logic        fifo_push,
  output logic        fifo_pop,
  output logic [1:0]  fifo_head,
  output logic [1:0]  fifo_tail,
  output logic [63:0] fifo_data0,
  output logic [63:0] fifo_data1,
  output logic [63:0] fifo_data2,
  output logic [63:0] fifo_data3,
  output logic [63:0] arrive_data,
  output logic        rd_served,
  output logic        wr_served,
  output logic [3:1]  tags,
  output logic        done_wait,
  output logic [3:1]  lift_reads,
  output logic [2:1]  lift_macros,
  output logic [2:1]  code_reads,
  output logic [2:1]  code_macros,
  output logic [1:0]  store_men,
  output logic [1:0]  store_wen,
  output logic [1:0]  store_reading,
  output logic        load_urgent,
  output logic [7:0]  load_age,
  output logic [7:0]  load_age_limit,

  // Macro pins
  output logic [1:0]  macro_men,
  output logic [1:0]  macro_wen,
  output logic [1:0]  macro_ren,
  output logic [9:0]  macro_addr0,
  output logic [9:0]  macro_addr1,
  output logic [63:0] macro_din0,
  output logic [63:0] macro_din1,
  output logic [63:0] macro_bm0,
  output logic [63:0] macro_bm1
);

  // Gate the lifting engine's clock as the top level does
  lzc_clock_gate u_lift_gate (
    .clk         (clk),
    .enable      (lift_advance),
    .test_enable (scan_en),
    .gated_clk   (lift_clk)
  );

  lzc_store u_store (
    .clk          (clk),
    .lift_clk     (lift_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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

  // Drive the macro boxes' outputs
  assign u_store.W0.u_macro.dout = dout0;
  assign u_store.W1.u_macro.dout = dout1;

  // Bring out the lifting port's requests and grants
  assign port_wr_request = u_store.lift_wr_request;
  assign port_wr_grant = u_store.lift_wr_grant;
  assign port_wr_word = u_store.lift_wr_word;
  assign port_wr_data = u_store.lift_wr_data_port;
  assign port_wr_mask = u_store.lift_wr_mask_port;
  assign port_rd_grant = u_store.lift_rd_grant;
  assign port_rd_word = u_store.lift_rd_word;

  // Bring out the queue and the FIFO
  assign queue_count = u_store.u_lift_port.queue_count;
  assign queue_push = u_store.u_lift_port.queue_push;
  assign queue_pop = u_store.u_lift_port.queue_pop;
  assign queue_valid = u_store.u_lift_port.queue_valid;
  assign queue_marks = {u_store.u_lift_port.queue_data[1][63], u_store.u_lift_port.queue_data[0][63]};
  assign queue_macros = u_store.u_lift_port.queue_macro;
  assign queue_word0 = u_store.u_lift_port.queue_word[0];
  assign queue_word1 = u_store.u_lift_port.queue_word[1];
  assign fifo_count = u_store.u_lift_port.fifo_count;
  assign fifo_push = u_store.u_lift_port.fifo_push;
  assign fifo_pop = u_store.u_lift_port.fifo_pop;
  assign fifo_head = u_store.u_lift_port.fifo_head;
  assign fifo_tail = u_store.u_lift_port.fifo_tail;
  assign fifo_data0 = u_store.u_lift_port.fifo_data[0];
  assign fifo_data1 = u_store.u_lift_port.fifo_data[1];
  assign fifo_data2 = u_store.u_lift_port.fifo_data[2];
  assign fifo_data3 = u_store.u_lift_port.fifo_data[3];
  assign arrive_data = u_store.lift_arrive_data;

  // Bring out the served flags, the tag mirror and the lifting reads in flight
  assign rd_served = u_store.u_lift_port.rd_served_q;
  assign wr_served = u_store.u_lift_port.wr_served_q;
  assign tags = {u_store.u_lift_port.d3, u_store.u_lift_port.d2, u_store.u_lift_port.d1};
  assign done_wait = u_store.u_lift_port.done_wait_q;
  assign lift_reads = {u_store.lift_arrive_q, u_store.lift_read2_q, u_store.lift_read_q};
  assign lift_macros = {u_store.lift_macro2_q, u_store.lift_macro_q};

  // Bring out the registered accesses and the coding side's reads in flight
  assign code_reads = {u_store.code_read2_q, u_store.code_read_q};
  assign code_macros = {u_store.code_macro2_q, u_store.code_macro_q};
  assign store_men = u_store.men_q;
  assign store_wen = u_store.wen_q;
  assign store_reading = u_store.reading_q;

  // Bring out the loader's age
  assign load_urgent = u_store.load_urgent_q;
  assign load_age = 8'(u_store.load_age_q);
  assign load_age_limit = 8'(u_store.LOADER_AGE);

  // Bring out the macro pins
  assign macro_men = {u_store.W1.u_macro.A_MEN, u_store.W0.u_macro.A_MEN};
  assign macro_wen = {u_store.W1.u_macro.A_WEN, u_store.W0.u_macro.A_WEN};
  assign macro_ren = {u_store.W1.u_macro.A_REN, u_store.W0.u_macro.A_REN};
  assign macro_addr0 = u_store.W0.u_macro.A_ADDR;
  assign macro_addr1 = u_store.W1.u_macro.A_ADDR;
  assign macro_din0 = u_store.W0.u_macro.A_DIN;
  assign macro_din1 = u_store.W1.u_macro.A_DIN;
  assign macro_bm0 = u_store.W0.u_macro.A_BM;
  assign macro_bm1 = u_store.W1.u_macro.A_BM;

endmodule
