// Shared bank store
module lzc_store #(
  parameter int LOADER_AGE = 12
) (
  input  logic        clk,
  input  logic        lift_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Coding side, read data three cycles after the request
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
  output logic        lift_done
);

  localparam int AGE_BITS = $clog2(LOADER_AGE + 1);

  // Word w of bank b lies in macro ^w at address {b, w[9:1]}
  function automatic logic macro_of(input logic [9:0] word);
    macro_of = ^word;
  endfunction

  // Lifting port requests
  logic        lift_rd_request;
  logic [10:0] lift_rd_word;
  logic        lift_rd_grant;
  logic        lift_wr_request;
  logic [10:0] lift_wr_word;
  logic        lift_wr_macro;
  logic [63:0] lift_wr_data_port;
  logic [3:0]  lift_wr_mask_port;
  logic        lift_wr_grant;
  logic [63:0] lift_arrive_data;

  // Arbitration
  logic                code_macro;
  logic                lift_rd_macro;
  logic                load_macro;
  logic                load_first;
  logic [1:0]          code_use;
  logic [1:0]          load_first_use;
  logic [1:0]          lift_wr_use;
  logic [1:0]          lift_rd_use;
  logic [1:0]          load_use;
  logic [1:0]          access;
  logic [1:0]          write;
  logic [1:0]          lift_writes;
  logic [1:0]          load_writes;
  logic [9:0]          address [2];
  logic [AGE_BITS-1:0] load_age_q;
  logic                load_urgent_q;

  // Request registers
  logic [1:0]  men_q;
  logic [1:0]  wen_q;
  logic [9:0]  addr_q [2];
  logic [63:0] wdata_q [2];
  logic [3:0]  wmask_q [2];
  logic        code_read_q;
  logic        code_macro_q;
  logic        lift_read_q;
  logic        lift_macro_q;

  // Read stages, the select by requester after the data registers
  logic [1:0]  reading_q;
  logic        code_read2_q;
  logic        code_macro2_q;
  logic        code_select_q;
  logic        lift_read2_q;
  logic        lift_macro2_q;
  logic        lift_arrive_q;
  logic        lift_select_q;
  logic [63:0] rdata0_q;
  logic [63:0] rdata1_q;
  logic [63:0] rdata [2];

  // Clocks
  logic       clk_request;
  logic       clk_read;
  logic [1:0] clk_data;
  logic [1:0] clk_macro;

  logic request;

  lzc_lift_port u_lift_port (
    .clk           (clk),
    .lift_clk      (lift_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank          (lift_bank),
    .engine_rd_en  (lift_rd_en),
    .engine_rd_addr(lift_rd_addr),
    .engine_wr_en  (lift_wr_en),
    .engine_wr_addr(lift_wr_addr),
    .engine_wr_data(lift_wr_data),
    .engine_wr_mask(lift_wr_mask),
    .engine_done   (lift_finish),
    .engine_rd_data(lift_rd_data),
    .advance       (lift_advance),
    .lift_done     (lift_done),
    .rd_request    (lift_rd_request),
    .rd_word       (lift_rd_word),
    .rd_grant      (lift_rd_grant),
    .wr_request    (lift_wr_request),
    .wr_word       (lift_wr_word),
    .wr_macro      (lift_wr_macro),
    .wr_data       (lift_wr_data_port),
    .wr_mask       (lift_wr_mask_port),
    .wr_grant      (lift_wr_grant),
    .rd_arrive     (lift_arrive_q),
    .rd_arrive_data(lift_arrive_data)
  );

  // Grant each macro to one request a cycle: the coding side's read, then the
  // lifting engine's write, its read, and the loader's write. A loader write
  // that has waited LOADER_AGE cycles goes ahead of the lifting engine.
  assign code_macro = macro_of(code_rd_addr);
  assign lift_rd_macro = macro_of(lift_rd_word[9:0]);
  assign load_macro = macro_of(load_wr_addr);
  assign load_first = load_wr_en & load_urgent_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      code_use[m] = code_rd_en & (code_macro == m[0]);
      load_first_use[m] = load_first & (load_macro == m[0]);
    end
  end

  assign lift_wr_grant = lift_wr_request & ~code_use[lift_wr_macro] & ~load_first_use[lift_wr_macro];

  always_comb begin
    for (int m = 0; m < 2; m++) lift_wr_use[m] = lift_wr_grant & (lift_wr_macro == m[0]);
  end

  assign lift_rd_grant = lift_rd_request & ~code_use[lift_rd_macro] & ~lift_wr_use[lift_rd_macro]
                       & ~load_first_use[lift_rd_macro];

  always_comb begin
    for (int m = 0; m < 2; m++) lift_rd_use[m] = lift_rd_grant & (lift_rd_macro == m[0]);
  end

  assign load_wr_grant = load_wr_en & ~code_use[load_macro]
                       & (load_urgent_q | (~lift_wr_use[load_macro] & ~lift_rd_use[load_macro]));

  // Route the granted request of each macro. The write data follow the write
  // that asks for the macro, not its grant, because they count only with a
  // granted write and the grant comes late in the cycle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lift_writes[m] = lift_wr_request & (lift_wr_macro == m[0]) & ~load_first_use[m];
      load_writes[m] = load_wr_en & (load_macro == m[0]);
      load_use[m] = load_wr_grant & (load_macro == m[0]);
      access[m] = code_use[m] | lift_wr_use[m] | lift_rd_use[m] | load_use[m];
      write[m] = lift_wr_use[m] | load_use[m];
      address[m] = (code_use[m] ? {code_bank, code_rd_addr[9:1]} : 10'd0)
                 | (lift_wr_use[m] ? {lift_wr_word[10], lift_wr_word[9:1]} : 10'd0)
                 | (lift_rd_use[m] ? {lift_rd_word[10], lift_rd_word[9:1]} : 10'd0)
                 | (load_use[m] ? {load_bank, load_wr_addr[9:1]} : 10'd0);
    end
  end

  assign request = code_rd_en | lift_wr_request | lift_rd_request | load_wr_en;

  lzc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request | men_q[0] | men_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  lzc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (men_q[0] | men_q[1] | reading_q[0] | reading_q[1] | lift_arrive_q),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  // Register the granted requests, and count the loader's losses in a row
  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      for (int m = 0; m < 2; m++) begin
        addr_q[m] <= '0;
      end
      code_read_q <= 1'b0;
      code_macro_q <= 1'b0;
      lift_read_q <= 1'b0;
      lift_macro_q <= 1'b0;
      load_age_q <= '0;
      load_urgent_q <= 1'b0;
    end else begin
      men_q <= access;
      wen_q <= write;
      for (int m = 0; m < 2; m++) begin
        if (access[m]) addr_q[m] <= address[m];
      end
      code_read_q <= code_rd_en;
      if (code_rd_en) code_macro_q <= code_macro;
      lift_read_q <= lift_rd_grant;
      if (lift_rd_grant) lift_macro_q <= lift_rd_macro;
      if (load_wr_en && !load_wr_grant) begin
        if (!load_urgent_q) load_age_q <= load_age_q + 1'b1;
        load_urgent_q <= (load_age_q >= AGE_BITS'(LOADER_AGE - 1));
      end else begin
        load_age_q <= '0;
        load_urgent_q <= 1'b0;
      end
    end
  end

  // Load each macro's write data only for a write that asks for that macro.
  // The coding side's reads, which come nearly every cycle, leave them stopped.
  for (genvar m = 0; m < 2; m++) begin : g_write
    logic clk_write;

    lzc_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (lift_writes[m] | load_writes[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write or negedge rst_n) begin
      if (!rst_n) begin
        wdata_q[m] <= '0;
        wmask_q[m] <= '0;
      end else begin
        wdata_q[m] <= lift_writes[m] ? lift_wr_data_port : load_wr_data;
        wmask_q[m] <= lift_writes[m] ? lift_wr_mask_port : load_wr_mask;
      end
    end
  end

  // Macros and their read data registers
  lzc_clock_gate u_gate_macro0 (
    .clk         (clk),
    .enable      (men_q[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_macro[0])
  );

  lzc_clock_gate u_gate_macro1 (
    .clk         (clk),
    .enable      (men_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_macro[1])
  );

  lzc_clock_gate u_gate_data0 (
    .clk         (clk),
    .enable      (reading_q[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_data[0])
  );

  lzc_clock_gate u_gate_data1 (
    .clk         (clk),
    .enable      (reading_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_data[1])
  );

  lzc_sram_1024x64 W0 (
    .clk   (clk_macro[0]),
    .enable(men_q[0]),
    .write (wen_q[0]),
    .addr  (addr_q[0]),
    .wdata (wdata_q[0]),
    .wmask ({{16{wmask_q[0][3]}}, {16{wmask_q[0][2]}}, {16{wmask_q[0][1]}}, {16{wmask_q[0][0]}}}),
    .rdata (rdata[0])
  );

  lzc_sram_1024x64 W1 (
    .clk   (clk_macro[1]),
    .enable(men_q[1]),
    .write (wen_q[1]),
    .addr  (addr_q[1]),
    .wdata (wdata_q[1]),
    .wmask ({{16{wmask_q[1][3]}}, {16{wmask_q[1][2]}}, {16{wmask_q[1][1]}}, {16{wmask_q[1][0]}}}),
    .rdata (rdata[1])
  );

  // Capture each macro output with no logic in front
  always_ff @(posedge clk_data[0] or negedge rst_n) begin
    if (!rst_n) rdata0_q <= '0;
    else rdata0_q <= rdata[0];
  end

  always_ff @(posedge clk_data[1] or negedge rst_n) begin
    if (!rst_n) rdata1_q <= '0;
    else rdata1_q <= rdata[1];
  end

  // Follow each requester's read to the data registers
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= '0;
      code_read2_q <= 1'b0;
      code_macro2_q <= 1'b0;
      code_select_q <= 1'b0;
      lift_read2_q <= 1'b0;
      lift_macro2_q <= 1'b0;
      lift_arrive_q <= 1'b0;
      lift_select_q <= 1'b0;
    end else begin
      reading_q <= men_q & ~wen_q;
      code_read2_q <= code_read_q;
      if (code_read_q) code_macro2_q <= code_macro_q;
      if (code_read2_q) code_select_q <= code_macro2_q;
      lift_read2_q <= lift_read_q;
      if (lift_read_q) lift_macro2_q <= lift_macro_q;
      lift_arrive_q <= lift_read2_q;
      if (lift_read2_q) lift_select_q <= lift_macro2_q;
    end
  end

  assign code_rd_data = code_select_q ? rdata1_q : rdata0_q;
  assign lift_arrive_data = lift_select_q ? rdata1_q : rdata0_q;

`ifndef SYNTHESIS
  // Check that each macro serves one request a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 2; m++) begin
        assert ($onehot0({code_use[m], lift_wr_use[m], lift_rd_use[m], load_use[m]}))
          else $error("store: macro %0d granted to more than one request", m);
      end
    end
  end
`endif

endmodule
