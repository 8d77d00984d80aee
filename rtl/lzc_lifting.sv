// Lifting engine
module lzc_lifting #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lift_start,
  output logic        lift_done,
  output logic        bank_rd_en,
  output logic [9:0]  bank_rd_addr,
  output logic        bank_wr_en,
  output logic [9:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic [3:0]  bank_wr_mask,
  input  logic [63:0] bank_rd_data
);

  localparam int PATHS = LANES / 2;
  localparam bit PAIRS = (LANES == 4);

  // Bank word and lane of the coefficient that pixel (row, col) becomes
  function automatic logic [11:0] place(input logic [5:0] row, input logic [5:0] col);
    logic [5:0] r;
    logic [5:0] c;
    logic [9:0] word;
    if (row[0] | col[0]) begin
      r = {row[0], row[5:1]};
      c = {col[0], col[5:1]};
    end else if (row[1] | col[1]) begin
      r = {1'b0, row[1], row[5:2]};
      c = {1'b0, col[1], col[5:2]};
    end else begin
      r = {2'b00, row[2], row[5:3]};
      c = {2'b00, col[2], col[5:3]};
    end
    for (int b = 0; b < 5; b++) begin
      word[2 * b] = c[b + 1];
      word[2 * b + 1] = r[b + 1];
    end
    place = {word, r[0], c[0]};
  endfunction

  // Macro of a bank word, as lzc_bank interleaves them
  function automatic logic macro_of(input logic [9:0] word);
    macro_of = ^word;
  endfunction

  function automatic logic [15:0] to_twos(input logic [15:0] value);
    to_twos = value[15] ? 16'd0 - {1'b0, value[14:0]} : {1'b0, value[14:0]};
  endfunction

  function automatic logic [15:0] to_sign(input logic [15:0] value);
    logic [14:0] magnitude;
    magnitude = value[15] ? 15'd0 - value[14:0] : value[14:0];
    to_sign = {value[15], magnitude};
  endfunction

  // Lane of half h of the line whose lane bit is side
  function automatic logic [1:0] lane_of(input logic column, input logic side, input logic h);
    lane_of = column ? {h, side} : {side, h};
  endfunction

  typedef struct packed {
    logic       valid;
    logic       high;
    logic [9:0] addr;
    logic       side;
    logic       pair;
    logic       column;
    logic       macro;
    logic       first;
    logic       last;
    logic       whole;
    logic       write0;
    logic       write2;
    logic       hold;
    logic [2:0] slot0;
    logic [2:0] slot2;
    logic       half2;
    logic [2:0] slot4;
    logic       half4;
  } read_tag_t;

  // Running state
  logic running_q;
  logic done_q;
  logic finish;

  // Line iterator, one read past the candidates
  logic [1:0] it_level;
  logic       it_column;
  logic [5:0] it_line;
  logic [4:0] it_s;
  logic [4:0] it_d;
  logic [2:0] it_base;
  logic       it_end;

  logic [3:0]  last_index;
  logic [1:0]  line_class;
  logic        take_s;
  logic [5:0]  position;
  logic [5:0]  row;
  logic [5:0]  col;
  logic [11:0] target;
  logic [6:0]  next_line;
  logic [6:0]  line_count;
  logic [2:0]  offset0;
  logic [2:0]  offset2;
  logic [2:0]  offset4;
  logic        half0;
  read_tag_t   derived;

  // Two candidate reads in sequence order
  read_tag_t  cand;
  logic       cand_barrier;
  read_tag_t  ahead;
  logic       ahead_barrier;
  logic       shift;
  logic       pull;
  logic       issue_cand;
  logic       issue_ahead;
  logic       issue;
  read_tag_t  chosen;
  logic       room;
  logic       quiet;
  logic [1:0] spacing;

  // Read tags in flight, tag 3 meets bank_rd_data
  read_tag_t        tag [4];
  read_tag_t        arrived;
  logic [15:0]      pick2;
  logic [15:0]      pick4;
  logic             arrived_valid;
  logic [63:0]      capture_q;
  logic [PATHS-1:0] arrived_high;
  logic [7:0]       fill_slot;
  logic             fill_first;

  // Buffer entries of the outstanding S words
  logic [3:0] read_ptr;
  logic [3:0] write_ptr;
  logic [2:0] fill_ptr;
  logic [7:0] written;
  logic [9:0] meta_addr [8];
  logic [7:0] meta_side;
  logic [7:0] meta_pair;
  logic [7:0] meta_column;
  logic [7:0] meta_macro;

  // Stages behind the datapaths
  read_tag_t        s1_tag;
  read_tag_t        s2_tag;
  read_tag_t        s3_tag;
  logic [PATHS-1:0] s1_valid;
  logic [PATHS-1:0] s2_valid;
  logic             s3_fresh;
  logic             pending0;
  logic             pending2;
  logic [15:0]      high1_sign [PATHS];
  logic [15:0]      high3_sign [PATHS];
  logic [15:0]      low0_sign [PATHS];
  logic [15:0]      low2_sign [PATHS];

  // Lower halves of S words waiting for their upper half, in sign-magnitude
  logic [15:0] hold0 [2];
  logic [15:0] hold2;

  // Write selection
  logic        write_d;
  logic        write_s0;
  logic        write_s2;
  logic        write_any;
  logic [2:0]  write_slot;
  logic [15:0] write_value [2][2];
  logic [9:0]  write_addr;
  logic        write_side;
  logic        write_pair;
  logic        write_column;
  logic        next_pending0;
  logic        next_pending2;
  logic [2:0]  next_slot;
  logic        coming_q;
  logic        coming_macro_q;
  logic [63:0] write_data;
  logic [3:0]  write_mask;

  // Clocks
  logic       clk_control;
  logic       clk_capture;
  logic       clk_start;
  logic [7:0] clk_slot;

  lzc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (running_q),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  lzc_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (tag[3].valid),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  lzc_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (fill_first),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  for (genvar e = 0; e < 8; e++) begin : g_slot
    lzc_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (fill_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (clk_slot[e])
    );
  end

  // Start and finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
      if (lift_start) running_q <= 1'b1;
      else if (finish) running_q <= 1'b0;
    end
  end

  assign lift_done = done_q;

  // Describe the read the iterator points at
  always_comb begin
    last_index = 4'd15 >> it_level;
    case (it_level)
      2'd0: line_class = it_line[0] ? 2'd0 : (it_line[1] ? 2'd1 : 2'd2);
      2'd1: line_class = it_line[0] ? 2'd0 : 2'd1;
      default: line_class = 2'd0;
    endcase
    take_s = ({1'b0, it_s} <= {2'b00, last_index}) & ({1'b0, it_s} <= {1'b0, it_d} + 6'd2);

    // Lower sample of the word
    if (!take_s) begin
      position = {it_d[3:0], 2'b01};
    end else begin
      case (line_class)
        2'd0: position = {it_s[3:0], 2'b00};
        2'd1: position = {it_s[3:1], 1'b0, it_s[0], 1'b0};
        default: begin
          case (it_s[1:0])
            2'd0: position = {it_s[3:2], 4'd0};
            2'd1: position = {it_s[3:2], 4'd2};
            2'd2: position = {it_s[3:2], 4'd4};
            default: position = {it_s[3:2], 4'd10};
          endcase
        end
      endcase
    end
    if (it_column) begin
      row = position << it_level;
      col = it_line << it_level;
    end else begin
      row = it_line << it_level;
      col = position << it_level;
    end
    target = place(row, col);

    // S words around word k that hold x[4k], x[4k+2] and x[4k+4]
    case ({line_class, it_d[1:0]})
      4'b00_00, 4'b00_01, 4'b00_10, 4'b00_11: begin
        offset0 = 3'd0; half0 = 1'b0;
        offset2 = 3'd0; derived.half2 = 1'b1;
        offset4 = 3'd1; derived.half4 = 1'b0;
      end
      4'b01_00, 4'b01_10: begin
        offset0 = 3'd0; half0 = 1'b0;
        offset2 = 3'd1; derived.half2 = 1'b0;
        offset4 = 3'd0; derived.half4 = 1'b1;
      end
      4'b01_01, 4'b01_11, 4'b10_11: begin
        offset0 = 3'd7; half0 = 1'b1;
        offset2 = 3'd0; derived.half2 = 1'b1;
        offset4 = 3'd1; derived.half4 = 1'b0;
      end
      4'b10_00: begin
        offset0 = 3'd0; half0 = 1'b0;
        offset2 = 3'd1; derived.half2 = 1'b0;
        offset4 = 3'd2; derived.half4 = 1'b0;
      end
      4'b10_01: begin
        offset0 = 3'd1; half0 = 1'b0;
        offset2 = 3'd0; derived.half2 = 1'b1;
        offset4 = 3'd7; derived.half4 = 1'b1;
      end
      default: begin
        offset0 = 3'd6; half0 = 1'b1;
        offset2 = 3'd1; derived.half2 = 1'b0;
        offset4 = 3'd0; derived.half4 = 1'b1;
      end
    endcase
    derived.slot0 = it_base + it_d[2:0] + offset0;
    derived.slot2 = it_base + it_d[2:0] + offset2;
    derived.slot4 = it_base + it_d[2:0] + offset4;

    // An upper half completes its S word, a lower half waits in a hold register
    derived.whole = (line_class == 2'd0);
    derived.write0 = half0;
    derived.write2 = derived.half2;
    derived.hold = line_class[1] & it_d[0];

    derived.valid = ~it_end;
    derived.high = ~take_s;
    derived.addr = target[11:2];
    derived.side = it_column ? target[0] : target[1];
    derived.pair = PAIRS & (line_class == 2'd0);
    derived.column = it_column;
    derived.macro = macro_of(target[11:2]);
    derived.first = take_s ? (it_s == 5'd0) : (it_d == 5'd0);
    derived.last = (it_d[3:0] == last_index);

    // Next line, past the partner u+2 of a pair
    line_count = 7'd64 >> it_level;
    if (PAIRS && it_level != 2'd2 && it_line[1:0] == 2'd2) next_line = {1'b0, it_line} + 7'd2;
    else if (PAIRS && it_level == 2'd2 && it_line[1:0] == 2'd1) next_line = {1'b0, it_line} + 7'd3;
    else next_line = {1'b0, it_line} + 7'd1;
  end

  // Refill the candidates from the iterator
  assign shift = running_q & (~cand.valid | issue_cand);
  assign pull = running_q & (shift | ~ahead.valid | issue_ahead);

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      it_level <= '0;
      it_column <= 1'b1;
      it_line <= '0;
      it_s <= '0;
      it_d <= '0;
      it_base <= '0;
      it_end <= 1'b0;
      cand <= '0;
      cand_barrier <= 1'b0;
      ahead <= '0;
      ahead_barrier <= 1'b0;
    end else if (finish) begin
      it_level <= '0;
      it_column <= 1'b1;
      it_line <= '0;
      it_s <= '0;
      it_d <= '0;
      it_base <= '0;
      it_end <= 1'b0;
      cand <= '0;
      cand_barrier <= 1'b0;
      ahead <= '0;
      ahead_barrier <= 1'b0;
    end else begin
      if (shift) begin
        cand <= ahead;
        cand_barrier <= ahead_barrier;
      end
      if (pull) begin
        ahead <= derived;
        ahead_barrier <= (it_s == 5'd0) & (it_d == 5'd0) & (it_line == 6'd0) & ((it_level != 2'd0) | ~it_column);
      end
      if (pull && !it_end) begin
        if (take_s) begin
          it_s <= it_s + 5'd1;
        end else if (it_d[3:0] != last_index) begin
          it_d <= it_d + 5'd1;
        end else begin
          it_s <= '0;
          it_d <= '0;
          it_base <= it_base + (last_index[2:0] + 3'd1);
          if (next_line < line_count) begin
            it_line <= next_line[5:0];
          end else begin
            it_line <= '0;
            it_column <= ~it_column;
            if (!it_column) begin
              it_level <= it_level + 2'd1;
              if (it_level == 2'd2) it_end <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Issue the first candidate unless the buffer is full, the write of this
  // cycle needs its macro, or a new pass must wait for the last one's writes.
  // A D word also waits until the writes of the one before have had their
  // cycles, and an S word behind a waiting D word may go first.
  assign room = (read_ptr - write_ptr) < 4'd8;
  assign quiet = (read_ptr == write_ptr) & ~tag[0].valid & ~tag[1].valid & ~tag[2].valid & ~tag[3].valid
               & ~arrived_valid & ~(|s1_valid) & ~(|s2_valid) & ~pending0 & ~pending2;
  assign issue_cand = running_q & cand.valid & (cand.high ? (spacing == 2'd0) : room)
                    & ~(coming_q & (coming_macro_q == cand.macro)) & (~cand_barrier | quiet);
  assign issue_ahead = running_q & ~issue_cand & cand.valid & cand.high & ahead.valid & ~ahead.high
                     & ~ahead_barrier & room & ~(coming_q & (coming_macro_q == ahead.macro));
  assign issue = issue_cand | issue_ahead;
  assign chosen = issue_cand ? cand : ahead;
  assign finish = running_q & it_end & ~cand.valid & ~ahead.valid & quiet & ~bank_wr_en;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 1'b0;
      bank_rd_addr <= '0;
      spacing <= '0;
      for (int i = 0; i < 4; i++) tag[i] <= '0;
      arrived <= '0;
      pick2 <= 16'd1;
      pick4 <= 16'd1;
      arrived_valid <= 1'b0;
      arrived_high <= '0;
      fill_slot <= '0;
      fill_first <= 1'b0;
      fill_ptr <= '0;
      read_ptr <= '0;
      meta_side <= '0;
      meta_pair <= '0;
      meta_column <= '0;
      meta_macro <= '0;
      for (int e = 0; e < 8; e++) meta_addr[e] <= '0;
    end else begin
      bank_rd_en <= issue;
      bank_rd_addr <= issue ? chosen.addr : 10'd0;
      if (issue_cand & cand.high) spacing <= {1'b0, cand.write0} + {1'b0, cand.write2};
      else if (spacing != 2'd0) spacing <= spacing - 2'd1;

      // Follow each read to its data
      tag[0] <= issue ? chosen : '0;
      for (int i = 1; i < 4; i++) tag[i] <= tag[i - 1];
      arrived_valid <= tag[3].valid;
      if (tag[3].valid) arrived <= tag[3];

      // Decode the buffer entries of stage 1 with the tag, so that the entry
      // muxes take one-hot selects straight from registers
      if (tag[3].valid) pick2 <= 16'd1 << {tag[3].half2, tag[3].slot2};
      if (tag[3].valid) pick4 <= 16'd1 << {tag[3].half4, tag[3].slot4};
      for (int p = 0; p < PATHS; p++) arrived_high[p] <= tag[3].valid & tag[3].high & ((p == 0) | tag[3].pair);
      fill_slot <= (tag[3].valid & ~tag[3].high) ? (8'd1 << fill_ptr) : 8'd0;
      fill_first <= tag[3].valid & ~tag[3].high & tag[3].first;

      // Give each S word the next buffer entry
      if (finish) begin
        fill_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (issue & ~chosen.high) read_ptr <= read_ptr + 4'd1;
        if (tag[3].valid & ~tag[3].high) begin
          fill_ptr <= fill_ptr + 3'd1;
          meta_addr[fill_ptr] <= tag[3].addr;
          meta_side[fill_ptr] <= tag[3].side;
          meta_pair[fill_ptr] <= tag[3].pair;
          meta_column[fill_ptr] <= tag[3].column;
          meta_macro[fill_ptr] <= tag[3].macro;
        end
      end
    end
  end

  // Capture the read data as it leaves the bank
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) capture_q <= '0;
    else capture_q <= bank_rd_data;
  end

  // Datapaths, the second one for line u+2 of a pair
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic        side;
    logic [15:0] sample_low;
    logic [15:0] sample_high;
    logic [15:0] entry_low [8];
    logic [15:0] entry_high [8];
    logic [15:0] start_q;
    logic [15:0] next_q;
    logic [15:0] even0;
    logic [15:0] even2;
    logic [15:0] even4;
    logic [15:0] picked4;
    logic [15:0] odd1_q;
    logic [15:0] odd3_q;
    logic [15:0] even0_q;
    logic [15:0] even2_q;
    logic [16:0] sum02;
    logic [16:0] sum24;
    logic [15:0] half02_q;
    logic [15:0] half24_q;
    logic [15:0] high1_q;
    logic [15:0] high3_q;
    logic [15:0] even0_q2;
    logic [15:0] even2_q2;
    logic [15:0] left_high;
    logic [15:0] previous_q;
    logic [17:0] low0;
    logic [17:0] low2;
    logic [15:0] low0_q;
    logic [15:0] low2_q;
    logic        clk_s1;
    logic        clk_s2;
    logic        clk_s3;

    lzc_clock_gate u_gate_s1 (
      .clk         (clk),
      .enable      (arrived_high[p]),
      .test_enable (scan_en),
      .gated_clk   (clk_s1)
    );

    lzc_clock_gate u_gate_s2 (
      .clk         (clk),
      .enable      (s1_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (clk_s2)
    );

    lzc_clock_gate u_gate_s3 (
      .clk         (clk),
      .enable      (s2_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (clk_s3)
    );

    // Two samples of this path's line in the word that arrived
    assign side = arrived.pair ? (p == 1) : arrived.side;
    assign sample_low = to_twos(capture_q[16 * lane_of(arrived.column, side, 1'b0) +: 16]);
    assign sample_high = to_twos(capture_q[16 * lane_of(arrived.column, side, 1'b1) +: 16]);

    // Write each S word once into its entry
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic [15:0] low_q;
      logic [15:0] high_q;

      always_ff @(posedge clk_slot[e] or negedge rst_n) begin
        if (!rst_n) begin
          low_q <= '0;
          high_q <= '0;
        end else begin
          low_q <= sample_low;
          high_q <= sample_high;
        end
      end

      assign entry_low[e] = low_q;
      assign entry_high[e] = high_q;
    end

    // Keep x[0] of the line from its first S word
    always_ff @(posedge clk_start or negedge rst_n) begin
      if (!rst_n) start_q <= '0;
      else start_q <= sample_low;
    end

    // Stage 1, predict sums. x[4k] is x[4k+4] of the word before, and the
    // last word of a line mirrors x[N] to x[N-2].
    assign even0 = arrived.first ? start_q : next_q;
    always_comb begin
      even2 = '0;
      picked4 = '0;
      for (int e = 0; e < 8; e++) begin
        even2 = even2 | ({16{pick2[e]}} & entry_low[e]) | ({16{pick2[8 + e]}} & entry_high[e]);
        picked4 = picked4 | ({16{pick4[e]}} & entry_low[e]) | ({16{pick4[8 + e]}} & entry_high[e]);
      end
    end
    assign even4 = arrived.last ? even2 : picked4;
    assign sum02 = {even0[15], even0} + {even2[15], even2};
    assign sum24 = {even2[15], even2} + {even4[15], even4};

    always_ff @(posedge clk_s1 or negedge rst_n) begin
      if (!rst_n) begin
        odd1_q <= '0;
        odd3_q <= '0;
        even0_q <= '0;
        even2_q <= '0;
        half02_q <= '0;
        half24_q <= '0;
        next_q <= '0;
      end else begin
        odd1_q <= sample_low;
        odd3_q <= sample_high;
        even0_q <= even0;
        even2_q <= even2;
        half02_q <= sum02[16:1];
        half24_q <= sum24[16:1];
        next_q <= even4;
      end
    end

    // Stage 2, high-pass samples
    always_ff @(posedge clk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        high1_q <= '0;
        high3_q <= '0;
        even0_q2 <= '0;
        even2_q2 <= '0;
      end else begin
        high1_q <= odd1_q - half02_q;
        high3_q <= odd3_q - half24_q;
        even0_q2 <= even0_q;
        even2_q2 <= even2_q;
      end
    end

    // Stage 3, low-pass samples. Taking (4 x + d[i-1] + d[i] + 2) >> 2 keeps
    // the update to one adder, and the first word of a line mirrors d[-1].
    assign left_high = s2_tag.first ? high1_q : previous_q;
    assign low0 = {even0_q2, 2'b00} + {{2{left_high[15]}}, left_high} + {{2{high1_q[15]}}, high1_q} + 18'd2;
    assign low2 = {even2_q2, 2'b00} + {{2{high1_q[15]}}, high1_q} + {{2{high3_q[15]}}, high3_q} + 18'd2;

    always_ff @(posedge clk_s3 or negedge rst_n) begin
      if (!rst_n) begin
        low0_q <= '0;
        low2_q <= '0;
        previous_q <= '0;
      end else begin
        low0_q <= low0[17:2];
        low2_q <= low2[17:2];
        previous_q <= high3_q;
      end
    end

    assign high1_sign[p] = to_sign(high1_q);
    assign high3_sign[p] = to_sign(high3_q);
    assign low0_sign[p] = to_sign(low0_q);
    assign low2_sign[p] = to_sign(low2_q);
  end

  // Stage control and hold registers
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s3_fresh <= 1'b0;
      s1_tag <= '0;
      s2_tag <= '0;
      s3_tag <= '0;
      hold0[0] <= '0;
      hold0[1] <= '0;
      hold2 <= '0;
    end else begin
      s1_valid <= arrived_high;
      s2_valid <= s1_valid;
      s3_fresh <= s2_valid[0];
      if (arrived_high[0]) s1_tag <= arrived;
      if (s1_valid[0]) s2_tag <= s1_tag;
      if (s2_valid[0]) s3_tag <= s2_tag;
      if (s3_fresh) begin
        if (!s3_tag.write0 && !s3_tag.whole) hold0[s3_tag.hold] <= low0_sign[0];
        if (!s3_tag.write2) hold2 <= low2_sign[0];
      end
    end
  end

  // Each D word is written first, then the S words it completes, one a cycle
  assign write_d = s2_valid[0];
  assign write_s0 = ~write_d & pending0;
  assign write_s2 = ~write_d & ~pending0 & pending2;
  assign write_any = write_d | write_s0 | write_s2;
  assign write_slot = write_s0 ? s3_tag.slot0 : s3_tag.slot2;

  // Pending S words and the entry of the next one, as the next cycle sees them
  always_comb begin
    if (write_d) begin
      next_pending0 = s2_tag.write0;
      next_pending2 = s2_tag.write2;
      next_slot = s2_tag.write0 ? s2_tag.slot0 : s2_tag.slot2;
    end else begin
      next_pending0 = pending0 & ~write_s0;
      next_pending2 = pending2 & ~write_s2;
      next_slot = next_pending0 ? s3_tag.slot0 : s3_tag.slot2;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 2; p++)
        write_value[h][p] = '0;
    if (write_d) begin
      for (int p = 0; p < PATHS; p++) begin
        write_value[0][p] = high1_sign[p];
        write_value[1][p] = high3_sign[p];
      end
      write_addr = s2_tag.addr;
      write_side = s2_tag.side;
      write_pair = s2_tag.pair;
      write_column = s2_tag.column;
    end else begin
      if (write_s0) begin
        write_value[0][0] = hold0[s3_tag.hold];
        write_value[1][0] = low0_sign[0];
      end else begin
        for (int p = 0; p < PATHS; p++) begin
          write_value[0][p] = s3_tag.whole ? low0_sign[p] : hold2;
          write_value[1][p] = low2_sign[p];
        end
      end
      write_addr = meta_addr[write_slot];
      write_side = meta_side[write_slot];
      write_pair = meta_pair[write_slot];
      write_column = meta_column[write_slot];
    end

    // Lane k holds half h of the line with lane bit side
    for (int k = 0; k < 4; k++) begin
      logic side;
      logic h;
      side = write_column ? k[0] : k[1];
      h = write_column ? k[1] : k[0];
      write_mask[k] = write_pair | (side == write_side);
      write_data[16 * k +: 16] = write_mask[k] ? write_value[h][write_pair ? side : 1'b0] : 16'd0;
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= 1'b0;
      bank_wr_addr <= '0;
      bank_wr_data <= '0;
      bank_wr_mask <= '0;
      pending0 <= 1'b0;
      pending2 <= 1'b0;
      coming_q <= 1'b0;
      coming_macro_q <= 1'b0;
      write_ptr <= '0;
      written <= '0;
    end else begin
      bank_wr_en <= write_any;
      bank_wr_addr <= write_any ? write_addr : 10'd0;
      bank_wr_data <= write_any ? write_data : 64'd0;
      bank_wr_mask <= write_any ? write_mask : 4'd0;
      pending0 <= next_pending0;
      pending2 <= next_pending2;

      // Note a cycle ahead whether a write comes and which macro it needs
      coming_q <= s1_valid[0] | next_pending0 | next_pending2;
      coming_macro_q <= s1_valid[0] ? s1_tag.macro : meta_macro[next_slot];

      // Free buffer entries in order once their S word is written
      if (finish) begin
        write_ptr <= '0;
        written <= '0;
      end else begin
        if (write_s0 | write_s2) written[write_slot] <= 1'b1;
        if ((write_ptr != read_ptr) && written[write_ptr[2:0]]) begin
          write_ptr <= write_ptr + 4'd1;
          written[write_ptr[2:0]] <= 1'b0;
        end
      end
    end
  end

endmodule
