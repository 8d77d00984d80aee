// Coefficient bank port
module lzc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank_rd_en,
  input  logic [9:0]  bank_rd_addr,
  input  logic        bank_wr_en,
  input  logic [9:0]  bank_wr_addr,
  input  logic [63:0] bank_wr_data,
  input  logic [3:0]  bank_wr_mask,
  output logic [63:0] bank_rd_data
);

  // Word w lives in macro ^w at address w[9:1], so two words whose
  // addresses differ in one bit always sit in different macros
  function automatic logic macro_of(input logic [9:0] word);
    macro_of = ^word;
  endfunction

  // Request registers
  logic [1:0]  men_q;
  logic [1:0]  wen_q;
  logic [8:0]  addr_q [2];
  logic [63:0] wdata_q [2];
  logic [3:0]  wmask_q [2];

  // Read data registers
  logic [1:0]  reading_q;
  logic        select_q;
  logic [63:0] rdata0_q;
  logic [63:0] rdata1_q;
  logic [63:0] rdata [2];

  // Clocks
  logic clk_request;
  logic clk_read;
  logic [1:0] clk_data;
  logic [1:0] clk_macro;

  logic request;
  logic [1:0] write_hit;
  logic [1:0] read_hit;

  assign request = bank_rd_en | bank_wr_en;

  lzc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request | men_q[0] | men_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  lzc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (men_q[0] | men_q[1] | reading_q[0] | reading_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  // Route each request to its macro. A read that shares its macro with the
  // write of the same cycle is not served.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_hit[m] = bank_wr_en & (macro_of(bank_wr_addr) == m[0]);
      read_hit[m] = bank_rd_en & (macro_of(bank_rd_addr) == m[0]) & ~write_hit[m];
    end
  end

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      for (int m = 0; m < 2; m++) begin
        addr_q[m] <= '0;
        wdata_q[m] <= '0;
        wmask_q[m] <= '0;
      end
    end else begin
      men_q <= write_hit | read_hit;
      wen_q <= write_hit;
      for (int m = 0; m < 2; m++) begin
        if (write_hit[m]) begin
          addr_q[m] <= bank_wr_addr[9:1];
          wdata_q[m] <= bank_wr_data;
          wmask_q[m] <= bank_wr_mask;
        end else if (read_hit[m]) begin
          addr_q[m] <= bank_rd_addr[9:1];
        end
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

  lzc_sram_512x64 u_sram0 (
    .clk   (clk_macro[0]),
    .enable(men_q[0]),
    .write (wen_q[0]),
    .addr  (addr_q[0]),
    .wdata (wdata_q[0]),
    .wmask ({{16{wmask_q[0][3]}}, {16{wmask_q[0][2]}}, {16{wmask_q[0][1]}}, {16{wmask_q[0][0]}}}),
    .rdata (rdata[0])
  );

  lzc_sram_512x64 u_sram1 (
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

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= '0;
      select_q <= 1'b0;
    end else begin
      reading_q <= men_q & ~wen_q;
      if (reading_q != 2'b00) select_q <= reading_q[1];
    end
  end

  assign bank_rd_data = select_q ? rdata1_q : rdata0_q;

endmodule
