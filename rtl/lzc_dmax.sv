// Descendant maxima pass
module lzc_dmax #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dmax_start,
  output logic        dmax_done,
  output logic        bank_rd_en,
  output logic [9:0]  bank_rd_addr,
  input  logic [63:0] bank_rd_data,
  output logic        mx_en,
  output logic        mx_write,
  output logic [7:0]  mx_addr,
  output logic [31:0] mx_wdata,
  input  logic [31:0] mx_rdata,
  output logic        mk_en,
  output logic        mk_write,
  output logic [7:0]  mk_addr,
  output logic [63:0] mk_wdata
);

  logic       busy;
  logic       finishing;
  logic       issue_done;
  logic       issue;
  logic       clash;
  logic       pace;
  logic [9:0] next_group;
  logic       clearing;
  logic [7:0] clear_addr;

  logic       stage_valid [0:4];
  logic [9:0] stage_group [0:4];

  logic        capture;
  logic        maxima_load;
  logic        children;
  logic [14:0] magnitude [4];
  logic [31:0] maxima_q;

  logic [14:0] descendant_level;
  logic [14:0] grand_level;
  logic [3:0]  descendant_max;
  logic [3:0]  grand_max;
  logic [31:0] write_buffer;

  logic clk_main;
  logic clk_capture;
  logic clk_maxima;
  logic clk_buffer;

  // Gate the clocks by unit, capture and word buffer
  lzc_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (dmax_start | busy | finishing),
    .test_enable (scan_en),
    .gated_clk   (clk_main)
  );

  lzc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  lzc_clock_gate u_gate_maxima (
    .clk         (clk),
    .enable      (maxima_load),
    .test_enable (scan_en),
    .gated_clk   (clk_maxima)
  );

  lzc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (stage_valid[4] | finishing),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  // Spread a magnitude into levels, bit n set when it needs more than n bits
  function automatic logic [14:0] level_of_magnitude(input logic [14:0] value);
    logic [14:0] level;
    level[14] = value[14];
    for (int n = 13; n >= 0; n--) begin
      level[n] = level[n+1] | value[n];
    end
    return level;
  endfunction

  // Spread a stored maximum into levels
  function automatic logic [14:0] level_of_count(input logic [3:0] count);
    logic [14:0] level;
    for (int n = 0; n < 15; n++) begin
      level[n] = (count > 4'(n));
    end
    return level;
  endfunction

  // Count the levels
  function automatic logic [3:0] count_of_level(input logic [14:0] level);
    logic [3:0] count;
    count = 4'd0;
    for (int n = 0; n < 15; n++) begin
      if (level[n]) begin
        count = 4'(n + 1);
      end
    end
    return count;
  endfunction

  // Issue one group in 4 / LANES cycles.
  // Below group 256 a group waits one cycle where its maxima read would meet a word write.
  assign clash = stage_valid[2] && stage_group[2][1:0] == 2'd0 && next_group[9:8] == 2'd0;
  assign issue = busy && !issue_done && !pace && !clash;

  // Track the run state
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      issue_done <= 1'b0;
      pace <= 1'b0;
      next_group <= 10'd0;
      clearing <= 1'b0;
      clear_addr <= 8'd0;
    end else if (!busy) begin
      finishing <= 1'b0;
      pace <= 1'b0;
      if (dmax_start) begin
        busy <= 1'b1;
        issue_done <= 1'b0;
        next_group <= 10'd1023;
        clearing <= 1'b1;
        clear_addr <= 8'd0;
      end
    end else begin
      if (LANES == 2) begin
        pace <= issue;
      end
      if (issue) begin
        next_group <= next_group - 10'd1;
        if (next_group == 10'd16) begin
          issue_done <= 1'b1;
        end
      end

      // Clear the markers alongside
      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clearing <= 1'b0;
        end
      end

      // Finish once the last word has been presented
      if (issue_done && !clearing && !stage_valid[0] && !stage_valid[1] && !stage_valid[2]
          && !stage_valid[3] && !stage_valid[4] && !mx_en) begin
        busy <= 1'b0;
        finishing <= 1'b1;
        next_group <= 10'd0;
      end
    end
  end

  assign dmax_done = finishing;

  // Drive the marker clear
  assign mk_en = clearing;
  assign mk_write = clearing;
  assign mk_addr = clear_addr;
  assign mk_wdata = 64'd0;

  // Shift the group pipeline
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
        stage_group[s] <= 10'd0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_group[0] <= issue ? next_group : 10'd0;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_group[s] <= stage_group[s-1];
      end
    end
  end

  assign bank_rd_en = stage_valid[0];
  assign bank_rd_addr = stage_group[0];

  // Schedule the maxima port: read of word g in stage 2, write of word g / 4 in stage 5
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      mx_en <= 1'b0;
      mx_write <= 1'b0;
      mx_addr <= 8'd0;
      maxima_load <= 1'b0;
      capture <= 1'b0;
    end else begin
      mx_en <= 1'b0;
      mx_write <= 1'b0;
      mx_addr <= 8'd0;
      if (stage_valid[4] && stage_group[4][1:0] == 2'd0) begin
        mx_en <= 1'b1;
        mx_write <= 1'b1;
        mx_addr <= stage_group[4][9:2];
      end else if (stage_valid[1] && stage_group[1][9:8] == 2'd0) begin
        mx_en <= 1'b1;
        mx_addr <= stage_group[1][7:0];
      end
      maxima_load <= mx_en && !mx_write;
      capture <= stage_valid[2];
    end
  end

  assign mx_wdata = write_buffer;

  // Capture magnitudes and children maxima straight from the ports
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        magnitude[k] <= 15'd0;
      end
      children <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        magnitude[k] <= bank_rd_data[16*k +: 15];
      end
      children <= (stage_group[3][9:8] == 2'd0);
    end
  end

  always_ff @(posedge clk_maxima or negedge rst_n) begin
    if (!rst_n) begin
      maxima_q <= 32'd0;
    end else begin
      maxima_q <= mx_rdata;
    end
  end

  // Combine the levels of descendants and grand-descendants
  always_comb begin
    grand_level = 15'd0;
    descendant_level = 15'd0;
    for (int k = 0; k < 4; k++) begin
      if (children) begin
        grand_level = grand_level | level_of_count(maxima_q[8*k +: 4]);
      end
      descendant_level = descendant_level | level_of_magnitude(magnitude[k]);
    end
    descendant_level = descendant_level | grand_level;
  end

  assign descendant_max = count_of_level(descendant_level);
  assign grand_max = count_of_level(grand_level);

  // Fill the maxima word, slot g mod 4
  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 32'd0;
    end else if (finishing) begin
      write_buffer <= 32'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (stage_group[4][1:0] == 2'(slot)) begin
          write_buffer[8*slot +: 8] <= {grand_max, descendant_max};
        end
      end
    end
  end

endmodule
