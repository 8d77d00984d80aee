// Bitstream packer
module lzc_packer #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         port_clear,
  input  logic                         tile_start,
  input  logic [15:0]                  budget,
  input  logic                         bits_valid,
  input  logic [$clog2(4*LANES+1)-1:0] bits_count,
  input  logic [4*LANES-1:0]           bits_data,
  input  logic                         bits_last,
  output logic                         bits_ready,
  output logic                         code_stop,
  output logic [31:0]                  bs_tdata,
  output logic [3:0]                   bs_tkeep,
  output logic                         bs_tvalid,
  input  logic                         bs_tready,
  output logic                         bs_tlast,
  output logic                         tile_sent
);

  localparam int WIDTH = 4 * LANES;
  localparam int COUNT_WIDTH = $clog2(4 * LANES + 1);

  logic        active;
  logic        ended;
  logic        cut;
  logic        pending;
  logic        limited;
  logic [15:0] remaining;
  logic [15:0] pending_budget;
  logic [63:0] buffer;
  logic [6:0]  fill;

  logic        few_left;
  logic [3:0]  full_bytes;
  logic [3:0]  all_bytes;
  logic        budget_last;
  logic        end_last;
  logic        full_beat;
  logic        push;
  logic [2:0]  push_bytes;
  logic [3:0]  push_keep;
  logic [31:0] push_data;

  logic             take;
  logic [WIDTH-1:0] incoming;
  logic [63:0]      kept;
  logic [6:0]       kept_fill;
  logic [63:0]      buffer_next;
  logic [6:0]       fill_next;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic        out_free;

  logic clk_tile;
  logic clk_port;

  // Gate the tile and port clocks
  lzc_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (tile_start | active | pending),
    .test_enable (scan_en),
    .gated_clk   (clk_tile)
  );

  lzc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_clear | active | bs_tvalid | skid_valid | tile_sent),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  // Choose the beat: cut at the budget, close the tile, or send four bytes with more behind them.
  // A full beat waits for one more bit, so that a stream of whole beats still ends on bs_tlast.
  assign few_left = (remaining[15:3] == 13'd0) && (remaining[2:0] <= 3'd4);
  assign full_bytes = fill[6:3];
  assign all_bytes = fill[6:3] + {3'b000, |fill[2:0]};
  assign budget_last = limited && few_left && (full_bytes >= {1'b0, remaining[2:0]});
  assign end_last = ended && (fill <= 7'd32);
  assign full_beat = (fill > 7'd32) && !(limited && few_left);
  assign push = active && !skid_valid && (budget_last || end_last || full_beat);

  always_comb begin
    if (budget_last) begin
      push_bytes = remaining[2:0];
    end else if (end_last) begin
      push_bytes = all_bytes[2:0];
    end else begin
      push_bytes = 3'd4;
    end
  end

  assign push_keep = 4'((5'd1 << push_bytes) - 5'd1);

  // Place byte i in lane i
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign push_data[8*j +: 8] = push_keep[j] ? buffer[63 - 8*j -: 8] : 8'd0;
  end

  // Append the coder's bits behind what stays
  assign take = active && !ended && bits_valid && bits_ready;
  assign incoming = bits_data & ~({WIDTH{1'b1}} >> bits_count);
  assign kept = (push && full_beat && !budget_last) ? {buffer[31:0], 32'd0} : buffer;
  assign kept_fill = (push && full_beat && !budget_last) ? fill - 7'd32 : fill;
  assign buffer_next = take ? (kept | ({incoming, {(64-WIDTH){1'b0}}} >> kept_fill)) : kept;
  assign fill_next = take ? kept_fill + 7'(bits_count) : kept_fill;

  // Track the tile
  always_ff @(posedge clk_tile or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ended <= 1'b0;
      cut <= 1'b0;
      pending <= 1'b0;
      limited <= 1'b0;
      remaining <= 16'd0;
      pending_budget <= 16'd0;
      buffer <= 64'd0;
      fill <= 7'd0;
      bits_ready <= 1'b0;
      code_stop <= 1'b0;
    end else begin
      // Flush and append
      buffer <= buffer_next;
      fill <= fill_next;
      if (push && !budget_last && !end_last && limited) begin
        remaining <= remaining - 16'd4;
      end
      if (active && !ended && bits_ready && bits_last) begin
        ended <= 1'b1;
      end
      if (push && (budget_last || end_last)) begin
        active <= 1'b0;
        buffer <= 64'd0;
        fill <= 7'd0;
        if (!ended) begin
          cut <= 1'b1;
          code_stop <= 1'b1;
        end
      end

      // Offer room for a full transfer only
      if (push && (budget_last || end_last)) begin
        bits_ready <= !ended;
      end else if (active && !ended && !(bits_ready && bits_last)) begin
        bits_ready <= (fill_next <= 7'(64 - WIDTH));
      end else if (!cut) begin
        bits_ready <= 1'b0;
      end

      // Start a tile once the last one has left the buffer
      if (tile_start) begin
        code_stop <= 1'b0;
      end
      if (tile_start && active && ended) begin
        pending <= 1'b1;
        pending_budget <= budget;
      end else if (tile_start || (pending && !active)) begin
        pending <= 1'b0;
        active <= 1'b1;
        ended <= 1'b0;
        cut <= 1'b0;
        limited <= tile_start ? (budget != 16'd0) : (pending_budget != 16'd0);
        remaining <= tile_start ? budget : pending_budget;
        buffer <= 64'd0;
        fill <= 7'd0;
        bits_ready <= 1'b1;
      end
    end
  end

  // Drive the stream port through the skid register.
  // These registers have no asynchronous reset, so that bs_tvalid only changes on an edge.
  assign out_free = !bs_tvalid || bs_tready;

  always_ff @(posedge clk_port) begin
    if (port_clear) begin
      bs_tvalid <= 1'b0;
      bs_tdata <= 32'd0;
      bs_tkeep <= 4'd0;
      bs_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 32'd0;
      skid_keep <= 4'd0;
      skid_last <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          bs_tvalid <= 1'b1;
          bs_tdata <= skid_data;
          bs_tkeep <= skid_keep;
          bs_tlast <= skid_last;
          skid_valid <= 1'b0;
        end else if (push) begin
          bs_tvalid <= 1'b1;
          bs_tdata <= push_data;
          bs_tkeep <= push_keep;
          bs_tlast <= budget_last || end_last;
        end else begin
          bs_tvalid <= 1'b0;
          bs_tdata <= 32'd0;
          bs_tkeep <= 4'd0;
          bs_tlast <= 1'b0;
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= push_data;
        skid_keep <= push_keep;
        skid_last <= budget_last || end_last;
      end
    end
  end

  // Flag the tile's last beat once taken
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= bs_tvalid && bs_tready && bs_tlast;
    end
  end

endmodule
