// Four-state reset check
`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam int HOLD_CYCLES = 40;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [47:0] pix_tdata = 'x;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 'x;
  logic [31:0] bs_tdata;
  logic [3:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tready = 'x;
  logic        bs_tlast;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize = 'x;
  logic [2:0]  ahb_hburst = 'x;
  logic [3:0]  ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  int errors = 0;

  aracari_lzc dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // Report every output bit that is not 0 or 1
  task automatic check_outputs(input string phase);
    logic [130:0] outputs;
    outputs = {pix_tready, bs_tdata, bs_tkeep, bs_tvalid, bs_tlast, ahb_hreadyout, ahb_hrdata, ahb_hresp,
               irq, scan_out};
    if ($isunknown(outputs)) begin
      errors++;
      $display("[%0t ns] FAIL %s: unknown output bits pix_tready=%b bs_tvalid=%b bs_tlast=%b bs_tkeep=%b",
               $time, phase, pix_tready, bs_tvalid, bs_tlast, bs_tkeep);
      $display("[%0t ns] FAIL %s: ahb_hreadyout=%b ahb_hresp=%b irq=%b scan_out=%b bs_tdata=%h ahb_hrdata=%h",
               $time, phase, ahb_hreadyout, ahb_hresp, irq, scan_out, bs_tdata, ahb_hrdata);
    end
  endtask

  initial begin
    $display("reset check: both resets asserted with the clocks running, data inputs unknown");
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (HOLD_CYCLES) @(posedge hclk);
    #1;
    check_outputs("in reset");

    $display("reset check: resets released, no transfer offered");
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    if (errors == 0) begin
      $display("reset check: no output unknown in or after reset");
      $display("BENCH PASS");
    end else begin
      $error("reset check: %0d checks saw unknown outputs", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
