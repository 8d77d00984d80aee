// Tile loader
module lzc_loader #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_clear,
  input  logic [47:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        load_enable,
  output logic        load_done,
  output logic        framing_error,
  output logic        active,
  output logic        bank_wr_en,
  output logic [9:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic [3:0]  bank_wr_mask,
  input  logic        bank_wr_grant
);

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

  // Level shift to sign-magnitude
  function automatic logic [15:0] level_shift(input logic [11:0] pixel);
    logic [11:0] magnitude;
    magnitude = pixel[11] ? {1'b0, pixel[10:0]} : 12'h800 - pixel;
    level_shift = {~pixel[11], 3'b000, magnitude};
  endfunction

  // Input skid buffer
  logic        ready_q;
  logic [47:0] entry_data [2];
  logic [1:0]  entry_last;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        accept;

  // Tile framing at the input
  logic [9:0] accepted;
  logic       hold;
  logic       closing;

  // Write side
  logic [9:0]  beat;
  logic [1:0]  step;
  logic        last_step;
  logic        load;
  logic        issue;
  logic        pop;
  logic [47:0] head;
  logic [5:0]  row;
  logic [5:0]  col;
  logic [11:0] target;
  logic [1:0]  lane;
  logic [15:0] first;
  logic [15:0] second;
  logic        paired;
  logic [63:0] data;
  logic [3:0]  mask;
  logic        tile_end_q;
  logic        done_q;
  logic        error_q;

  // Clocks
  logic clk_entry;
  logic clk_core;

  lzc_clock_gate u_gate_entry (
    .clk         (core_clk),
    .enable      (ready_q | port_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  lzc_clock_gate u_gate_core (
    .clk         (core_clk),
    .enable      (ready_q | count[0] | count[1] | bank_wr_en | hold),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  // Load the write register once it is empty or its write is granted, and
  // free a beat only as its last write is loaded
  assign load = ~bank_wr_en | bank_wr_grant;
  assign issue = (count != 2'd0) & load;
  assign accept = pix_tvalid & ready_q;
  assign pop = issue & last_step;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign closing = accept & (accepted == 10'd1023);

  // Take a new tile only while a bank is granted, and wait after a tile
  // until the grant has seen its load_done. Between tiles pix_tready waits
  // for pix_tvalid, so that the core clock stays stopped while idle. This
  // register runs on the free clock, because it wakes the core.
  always_ff @(posedge clk) begin
    if (port_clear) ready_q <= 1'b0;
    else ready_q <= (count_next != 2'd2) & ~hold & ~closing & ((accepted != 10'd0) | accept | (load_enable & pix_tvalid));
  end

  assign pix_tready = ready_q;

  // Capture beats straight from the port
  always_ff @(posedge clk_entry) begin
    if (port_clear) begin
      entry_data[0] <= '0;
      entry_data[1] <= '0;
      entry_last <= '0;
    end else if (accept) begin
      entry_data[write_slot] <= pix_tdata;
      entry_last[write_slot] <= pix_tlast;
    end
  end

  // Count beats in and out
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= '0;
      accepted <= '0;
      hold <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_slot <= ~write_slot;
        accepted <= accepted + 10'd1;
      end
      if (pop) read_slot <= ~read_slot;
      if (closing) hold <= 1'b1;
      else if (done_q) hold <= 1'b0;
    end
  end

  // Pick the pixels of this step's word
  assign head = entry_data[read_slot];
  assign row = beat[9:4];
  assign last_step = beat[4] ? (step == 2'd1) : (step == 2'd2);

  always_comb begin
    case (step)
      2'd0: begin
        col = {beat[3:0], 2'b01};
        first = level_shift(head[23:12]);
        second = level_shift(head[47:36]);
        paired = 1'b1;
      end
      2'd1: begin
        col = {beat[3:0], 2'b00};
        first = level_shift(head[11:0]);
        second = level_shift(head[35:24]);
        paired = beat[4];
      end
      default: begin
        col = {beat[3:0], 2'b10};
        first = level_shift(head[35:24]);
        second = level_shift(head[35:24]);
        paired = 1'b0;
      end
    endcase
    target = place(row, col);
    lane = target[1:0];
    for (int k = 0; k < 4; k++) begin
      mask[k] = (k[1:0] == lane) | (paired & (k[1:0] == (lane | 2'b01)));
      data[16 * k +: 16] = (k[1:0] == lane) ? first : (mask[k] ? second : 16'd0);
    end
  end

  // Issue one write a cycle at most, two or three a beat, each held until granted
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      step <= '0;
      bank_wr_en <= 1'b0;
      bank_wr_addr <= '0;
      bank_wr_data <= '0;
      bank_wr_mask <= '0;
      tile_end_q <= 1'b0;
    end else begin
      if (load) begin
        bank_wr_en <= issue;
        bank_wr_addr <= issue ? target[11:2] : 10'd0;
        bank_wr_data <= issue ? data : 64'd0;
        bank_wr_mask <= issue ? mask : 4'd0;
        tile_end_q <= pop & (beat == 10'd1023);
      end
      if (pop) begin
        step <= '0;
        beat <= beat + 10'd1;
      end else if (issue) begin
        step <= step + 2'd1;
      end
    end
  end

  // Report the tile end once its last write is granted, so that the lifting
  // engine never starts on a bank with a write still waiting, and report the
  // framing check as the beat leaves
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= bank_wr_en & bank_wr_grant & tile_end_q;
      error_q <= pop & (entry_last[read_slot] != (beat == 10'd1023));
    end
  end

  assign load_done = done_q;
  assign framing_error = error_q;

  // Keep the core clock while a beat is due, buffered or being written
  assign active = ready_q | count[0] | count[1] | bank_wr_en | hold | done_q | error_q;

endmodule
