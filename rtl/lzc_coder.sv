// Bit-plane coder
module lzc_coder #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         code_start,
  input  logic                         code_stop,
  output logic                         code_done,
  output logic                         bank_rd_en,
  output logic [9:0]                   bank_rd_addr,
  input  logic [63:0]                  bank_rd_data,
  output logic                         mx_en,
  output logic                         mx_write,
  output logic [7:0]                   mx_addr,
  output logic [31:0]                  mx_wdata,
  input  logic [31:0]                  mx_rdata,
  output logic                         mk_en,
  output logic                         mk_write,
  output logic [7:0]                   mk_addr,
  output logic [63:0]                  mk_wdata,
  input  logic [63:0]                  mk_rdata,
  output logic                         bits_valid,
  output logic [$clog2(4*LANES+1)-1:0] bits_count,
  output logic [4*LANES-1:0]           bits_data,
  output logic                         bits_last,
  input  logic                         bits_ready
);

  localparam int SLICES = 4 / LANES;
  localparam int WIDTH = 4 * LANES;
  localparam int COUNT_WIDTH = $clog2(4 * LANES + 1);
  localparam int DEPTH = 8;
  localparam int CAPACITY = DEPTH + 1;
  localparam logic LAST_HALF = (SLICES == 2);

  logic busy;
  logic finishing;
  logic issue_done;
  logic abort;
  logic issue;
  logic room;
  logic clash;
  logic [3:0] reserved;

  logic [3:0] next_plane;
  logic [9:0] next_group;
  logic       next_half;
  logic       next_group_end;
  logic       next_tile_end;

  logic       stage_valid [0:4];
  logic [9:0] stage_group [0:4];
  logic       stage_half  [0:4];
  logic [3:0] stage_plane [0:4];

  logic       word_read;
  logic       word_load;
  logic       parent_read;
  logic       parent_load;
  logic       maxima_load;
  logic       capture;

  logic [63:0] word_q;
  logic [63:0] parent_q;
  logic [31:0] maxima_q;
  logic [3:0]  coef_bit;
  logic [3:0]  coef_sign;
  logic        parent_ds;
  logic        parent_gs;
  logic        low_band;
  logic        near_test;
  logic        far_range;
  logic        grand_range;

  logic                     active;
  logic                     tested;
  logic [15:0]              field;
  logic [4*LANES-1:0]       lane_marks;
  logic [3:0]               lane_code  [LANES];
  logic [2:0]               lane_size  [LANES];
  logic [3:0]               lane_flags [LANES];
  logic [3:0]               lane_field [LANES];
  logic [63:0]              write_buffer;

  logic                     merge_present;
  logic                     merge_valid;
  logic [3:0]               merge_code [LANES];
  logic [2:0]               merge_size [LANES];
  logic [WIDTH-1:0]         merged_bits;
  logic [COUNT_WIDTH-1:0]   merged_count;

  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         write_pointer;
  logic [DEPTH-1:0]         write_pointer_next;
  logic [DEPTH-1:0]         read_pointer;
  logic [$clog2(DEPTH+1)-1:0] fill;
  logic [WIDTH-1:0]         entry_bits  [DEPTH];
  logic [COUNT_WIDTH-1:0]   entry_count [DEPTH];
  logic [WIDTH-1:0]         head_bits;
  logic [COUNT_WIDTH-1:0]   head_count;
  logic                     pop;
  logic                     taken;
  logic                     pipeline_empty;

  logic clk_main;
  logic clk_word;
  logic clk_parent;
  logic clk_maxima;
  logic clk_capture;
  logic clk_buffer;
  logic [DEPTH-1:0] clk_entry;

  // Gate the clocks by unit, capture and queue entry
  lzc_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (code_start | busy | finishing),
    .test_enable (scan_en),
    .gated_clk   (clk_main)
  );

  lzc_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  lzc_clock_gate u_gate_parent (
    .clk         (clk),
    .enable      (parent_load),
    .test_enable (scan_en),
    .gated_clk   (clk_parent)
  );

  lzc_clock_gate u_gate_maxima (
    .clk         (clk),
    .enable      (maxima_load),
    .test_enable (scan_en),
    .gated_clk   (clk_maxima)
  );

  lzc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  lzc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (stage_valid[4] | finishing),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_gate
    lzc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry[e])
    );
  end

  // Decide the next issue
  assign abort = busy & code_stop;
  assign room = (reserved < CAPACITY);
  assign next_group_end = (next_half == LAST_HALF);
  assign next_tile_end = next_group_end && (next_group == 10'd1023) && (next_plane == 4'd0);

  // Hold a slice whose marker read would meet the write of a word still in the pipeline.
  // The two slots only meet after a pause, and the slice then waits one cycle.
  always_comb begin
    clash = 1'b0;
    if (stage_valid[2] && stage_group[2][1:0] == 2'd3 && stage_half[2] == LAST_HALF) begin
      if (next_group[1:0] == 2'd0 && !next_half) begin
        clash = 1'b1;
      end
    end
    if (stage_valid[3] && stage_group[3][1:0] == 2'd3 && stage_half[3] == LAST_HALF) begin
      if (next_group[3:0] == 4'd0 && next_group[9:4] != 6'd0 && !next_half) begin
        clash = 1'b1;
      end
    end
  end

  assign issue = busy && !abort && !issue_done && room && !clash;

  // Track the run state
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      issue_done <= 1'b0;
      next_plane <= 4'd0;
      next_group <= 10'd0;
      next_half <= 1'b0;
      bits_last <= 1'b0;
    end else if (!busy) begin
      finishing <= 1'b0;
      if (code_start) begin
        busy <= 1'b1;
        issue_done <= 1'b0;
        next_plane <= 4'd13;
        next_group <= 10'd0;
        next_half <= 1'b0;
      end
    end else if (abort) begin
      busy <= 1'b0;
      finishing <= 1'b1;
      issue_done <= 1'b0;
      bits_last <= 1'b0;
    end else begin
      // Step the counter
      if (issue) begin
        if (next_tile_end) begin
          issue_done <= 1'b1;
        end
        if (next_group_end) begin
          next_half <= 1'b0;
          next_group <= next_group + 10'd1;
          if (next_group == 10'd1023) begin
            next_plane <= next_plane - 4'd1;
          end
        end else begin
          next_half <= 1'b1;
        end
      end

      // Close the tile once every bit has left
      if (issue_done && pipeline_empty && !bits_valid && fill == '0 && !bits_last) begin
        bits_last <= 1'b1;
      end
      if (bits_last && bits_ready) begin
        bits_last <= 1'b0;
        busy <= 1'b0;
        finishing <= 1'b1;
      end
    end
  end

  assign code_done = finishing;

  assign pipeline_empty = !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !stage_valid[3]
                          && !stage_valid[4] && !merge_present;

  // Shift the slice pipeline
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
        stage_group[s] <= 10'd0;
        stage_half[s] <= 1'b0;
        stage_plane[s] <= 4'd0;
      end
    end else if (abort || !busy) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
        stage_group[s] <= 10'd0;
        stage_half[s] <= 1'b0;
        stage_plane[s] <= 4'd0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_group[0] <= issue ? next_group : 10'd0;
      stage_half[0] <= issue ? next_half : 1'b0;
      stage_plane[0] <= issue ? next_plane : 4'd0;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_group[s] <= stage_group[s-1];
        stage_half[s] <= stage_half[s-1];
        stage_plane[s] <= stage_plane[s-1];
      end
    end
  end

  // Read the bank once a group
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 1'b0;
    end else begin
      bank_rd_en <= issue && !next_half;
    end
  end

  assign bank_rd_addr = stage_group[0];

  // Read the group's maxima word in stage 2
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      mx_en <= 1'b0;
      mx_addr <= 8'd0;
      maxima_load <= 1'b0;
    end else begin
      if (!abort && stage_valid[1] && !stage_half[1] && stage_group[1][9:8] == 2'd0
          && stage_group[1][7:2] != 6'd0) begin
        mx_en <= 1'b1;
        mx_addr <= stage_group[1][7:0];
      end else begin
        mx_en <= 1'b0;
        mx_addr <= 8'd0;
      end
      maxima_load <= mx_en;
    end
  end

  assign mx_write = 1'b0;
  assign mx_wdata = 32'd0;

  // Schedule the marker port: parent read in stage 1, word read in stage 2, write in stage 5
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      mk_en <= 1'b0;
      mk_write <= 1'b0;
      mk_addr <= 8'd0;
      word_read <= 1'b0;
      parent_read <= 1'b0;
      word_load <= 1'b0;
      parent_load <= 1'b0;
    end else begin
      mk_en <= 1'b0;
      mk_write <= 1'b0;
      mk_addr <= 8'd0;
      word_read <= 1'b0;
      parent_read <= 1'b0;
      if (!abort) begin
        if (stage_valid[4] && stage_group[4][1:0] == 2'd3 && stage_half[4] == LAST_HALF) begin
          mk_en <= 1'b1;
          mk_write <= 1'b1;
          mk_addr <= stage_group[4][9:2];
        end else if (stage_valid[1] && stage_group[1][1:0] == 2'd0 && !stage_half[1]) begin
          mk_en <= 1'b1;
          mk_addr <= stage_group[1][9:2];
          word_read <= 1'b1;
        end else if (stage_valid[0] && stage_group[0][3:0] == 4'd0 && stage_group[0][9:4] != 6'd0
                     && !stage_half[0]) begin
          mk_en <= 1'b1;
          mk_addr <= {2'b00, stage_group[0][9:4]};
          parent_read <= 1'b1;
        end
      end
      word_load <= word_read;
      parent_load <= parent_read;
    end
  end

  assign mk_wdata = write_buffer;

  // Capture raw marker and maxima data
  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 64'd0;
    end else begin
      word_q <= mk_rdata;
    end
  end

  always_ff @(posedge clk_parent or negedge rst_n) begin
    if (!rst_n) begin
      parent_q <= 64'd0;
    end else begin
      parent_q <= mk_rdata;
    end
  end

  always_ff @(posedge clk_maxima or negedge rst_n) begin
    if (!rst_n) begin
      maxima_q <= 32'd0;
    end else begin
      maxima_q <= mx_rdata;
    end
  end

  // Capture plane bits, signs, parent flags and group class in stage 3
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= !abort && stage_valid[2] && !stage_half[2];
    end
  end

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      coef_bit <= 4'd0;
      coef_sign <= 4'd0;
      parent_ds <= 1'b0;
      parent_gs <= 1'b0;
      low_band <= 1'b0;
      near_test <= 1'b0;
      far_range <= 1'b0;
      grand_range <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        coef_bit[k] <= bank_rd_data[16*k + stage_plane[3]];
        coef_sign[k] <= bank_rd_data[16*k + 15];
      end
      parent_ds <= parent_q[4*stage_group[3][3:0] + 1];
      parent_gs <= parent_q[4*stage_group[3][3:0] + 2];
      low_band <= (stage_group[3][9:4] == 6'd0);
      near_test <= (stage_group[3][9:4] == 6'd0) && (stage_group[3][3:2] != 2'd0);
      far_range <= (stage_group[3][9:8] == 2'd0) && (stage_group[3][7:4] != 4'd0);
      grand_range <= (stage_group[3][9:6] == 4'd0);
    end
  end

  // Decide the group from registers only
  assign active = low_band | parent_ds;
  assign tested = near_test | (far_range & parent_gs);
  assign field = word_q[16*stage_group[4][1:0] +: 16];

  if (SLICES == 2) begin : g_half_marks
    assign lane_marks = stage_half[4] ? field[15:8] : field[7:0];
  end else begin : g_full_marks
    assign lane_marks = field;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0] position;
    logic       significant;
    logic       descendant;
    logic       grand;
    logic       magnitude_bit;
    logic       sign_bit;
    logic       new_significant;
    logic       test_descendant;
    logic       descendant_bit;
    logic       descendant_now;
    logic       test_grand;
    logic       grand_bit;
    logic [3:0] d_max;
    logic [3:0] g_max;

    assign position = 2'(LANES * stage_half[4] + k);
    assign significant = lane_marks[4*k];
    assign descendant = lane_marks[4*k + 1];
    assign grand = lane_marks[4*k + 2];
    assign magnitude_bit = coef_bit[position];
    assign sign_bit = coef_sign[position];
    assign d_max = maxima_q[8*position +: 4];
    assign g_max = maxima_q[8*position + 4 +: 4];
    assign descendant_bit = (d_max > stage_plane[4]);
    assign grand_bit = (g_max > stage_plane[4]);

    assign new_significant = magnitude_bit & ~significant;
    assign test_descendant = tested & ~descendant;
    assign descendant_now = descendant | (tested & descendant_bit);
    assign test_grand = tested & grand_range & descendant_now & ~grand;

    // Pack coefficient, sign, descendant and grand-descendant bits from the top
    always_comb begin
      logic [3:0] code;
      logic [2:0] size;
      code = {magnitude_bit, 3'b000};
      size = 3'd1;
      if (new_significant) begin
        code[3 - size] = sign_bit;
        size = size + 3'd1;
      end
      if (test_descendant) begin
        code[3 - size] = descendant_bit;
        size = size + 3'd1;
      end
      if (test_grand) begin
        code[3 - size] = grand_bit;
        size = size + 3'd1;
      end
      lane_code[k] = code;
      lane_size[k] = size;
    end

    assign lane_flags[k] = active ? {1'b0, grand | (test_grand & grand_bit), descendant_now,
                                     significant | magnitude_bit}
                                  : {1'b0, lane_marks[4*k + 2 -: 3]};
  end

  // Find the marker field of each lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_field[k] = 4'(4 * stage_group[4][1:0] + LANES * stage_half[4] + k);
    end
  end

  // Rebuild the marker word, one field a group.
  // The groups of a word own separate fields, so no group waits for the one before it.
  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 64'd0;
    end else if (finishing) begin
      write_buffer <= 64'd0;
    end else begin
      for (int field = 0; field < 16; field++) begin
        for (int k = 0; k < LANES; k++) begin
          if (lane_field[k] == 4'(field)) begin
            write_buffer[4*field +: 4] <= lane_flags[k];
          end
        end
      end
    end
  end

  // Register the lanes for the merge
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      merge_present <= 1'b0;
      merge_valid <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        merge_code[k] <= 4'd0;
        merge_size[k] <= 3'd0;
      end
    end else begin
      merge_present <= busy && !abort && stage_valid[4];
      merge_valid <= busy && !abort && stage_valid[4] && active;
      for (int k = 0; k < LANES; k++) begin
        merge_code[k] <= lane_code[k];
        merge_size[k] <= lane_size[k];
      end
    end
  end

  // Merge the lanes into one left-aligned field
  always_comb begin
    logic [COUNT_WIDTH-1:0] offset;
    merged_bits = '0;
    offset = '0;
    for (int k = 0; k < LANES; k++) begin
      merged_bits = merged_bits | ({merge_code[k], {(WIDTH-4){1'b0}}} >> offset);
      offset = offset + COUNT_WIDTH'(merge_size[k]);
    end
    merged_count = offset;
  end

  // Enable each queue entry a cycle ahead of its write
  assign write_pointer_next = merge_valid ? {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]}
                                          : write_pointer;

  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      entry_write <= '0;
    end else if (abort || !busy) begin
      write_pointer <= DEPTH'(1);
      entry_write <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      entry_write <= (stage_valid[4] && active) ? write_pointer_next : '0;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk_entry[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_bits[e] <= '0;
        entry_count[e] <= '0;
      end else begin
        entry_bits[e] <= merged_bits;
        entry_count[e] <= merged_count;
      end
    end
  end

  // Select the queue head
  always_comb begin
    head_bits = '0;
    head_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer[e]) begin
        head_bits = head_bits | entry_bits[e];
        head_count = head_count | entry_count[e];
      end
    end
  end

  assign taken = bits_valid & bits_ready;
  assign pop = (fill != '0) && (!bits_valid || bits_ready);

  // Load the output register and count the queue.
  // The reserved count covers every slice in flight, so an issued slice always finds a place.
  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= DEPTH'(1);
      fill <= '0;
      reserved <= 4'd0;
      bits_valid <= 1'b0;
      bits_data <= '0;
      bits_count <= '0;
    end else if (abort || !busy) begin
      read_pointer <= DEPTH'(1);
      fill <= '0;
      reserved <= 4'd0;
      bits_valid <= 1'b0;
      bits_data <= '0;
      bits_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
        bits_valid <= 1'b1;
        bits_data <= head_bits;
        bits_count <= head_count;
      end else if (taken) begin
        bits_valid <= 1'b0;
        bits_data <= '0;
        bits_count <= '0;
      end
      fill <= fill + (merge_valid ? 1'b1 : 1'b0) - (pop ? 1'b1 : 1'b0);
      reserved <= reserved + (issue ? 4'd1 : 4'd0) - ((merge_present && !merge_valid) ? 4'd1 : 4'd0)
                  - (taken ? 4'd1 : 4'd0);
    end
  end

endmodule
