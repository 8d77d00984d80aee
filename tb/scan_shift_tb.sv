// Scan shift check of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int PATTERN = 64;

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
  logic        bs_tready = 1'b0;
  logic        bs_tlast;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int lengths [CHAINS];
  int expected [CHAINS];
  int errors = 0;

  aracari_lzc dut (.*);

  // Both clock ports carry the shift clock, in phase
  always #(SHIFT_PERIOD / 2) clk = !clk;
  always #(SHIFT_PERIOD / 2) hclk = !hclk;

  // Pattern bit of a chain at a shift cycle: a marker 1, then a pseudo-random word
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] word;
    if (cycle == 0) begin
      return 1'b1;
    end
    word = 32'h9E3779B9 * (chain + 1) ^ (cycle * 32'h85EBCA6B);
    return word[13] ^ word[29];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
      lengths[chain] = -1;
    end

    // Flush every chain with zeros
    $display("scan shift: flushing %0d chains with zeros", CHAINS);
    repeat (MAX_LENGTH + 8) begin
      @(posedge clk);
      #1;
      scan_in = '0;
    end

    // Shift the marker and the pattern in, and watch each output
    $display("scan shift: shifting a marker and %0d pattern bits through every chain", PATTERN);
    for (int cycle = 0; cycle < MAX_LENGTH + PATTERN + 8; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          errors++;
          $display("scan shift: FAIL chain %0d output unknown at shift cycle %0d", chain, cycle);
        end else if (lengths[chain] < 0 && scan_out[chain]) begin
          lengths[chain] = cycle;
        end else if (lengths[chain] >= 0 && cycle - lengths[chain] < PATTERN) begin
          if (scan_out[chain] !== pattern_bit(chain, cycle - lengths[chain])) begin
            errors++;
            $display("scan shift: FAIL chain %0d bit %0d of the pattern wrong", chain, cycle - lengths[chain]);
          end
        end
      end
      @(posedge clk);
      #1;
      if (errors > 20) begin
        break;
      end
    end

    // Compare each chain's length with the stitched one
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) begin
        errors++;
        $display("scan shift: FAIL chain %0d never showed the marker", chain);
      end else if (expected[chain] >= 0 && lengths[chain] != expected[chain]) begin
        errors++;
        $display("scan shift: FAIL chain %0d is %0d flops long, %0d stitched", chain, lengths[chain], expected[chain]);
      end else begin
        $display("scan shift: chain %0d passes %0d flops", chain, lengths[chain]);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan shift: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
