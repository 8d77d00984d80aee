// Bank access monitor
module store_monitor (
  input logic       clk,
  input logic       pix_tvalid,
  input logic       pix_tready,
  input logic       bs_tvalid,
  input logic       bs_tready,
  input logic       bs_tlast,
  input logic       loader_wr_en,
  input logic [9:0] loader_wr_addr,
  input logic [1:0] load_select,
  input logic       load_done,
  input logic       lift_start,
  input logic       lift_running,
  input logic       lift_rd_en,
  input logic [9:0] lift_rd_addr,
  input logic       lift_wr_en,
  input logic [9:0] lift_wr_addr,
  input logic       lift_capture,
  input logic       lift_done,
  input logic       lift_bank,
  input logic       dmax_start,
  input logic       dmax_done,
  input logic       code_start,
  input logic       code_done,
  input logic       tile_sent,
  input logic       code_rd_en,
  input logic [9:0] code_rd_addr,
  input logic       code_bank
);

  int    cycle = 0;
  int    trace = 0;
  string path;

  always @(posedge clk) cycle <= cycle + 1;

  // Open the trace named on the command line
  initial begin
    if ($value$plusargs("store_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "store_monitor: cannot open %s", path);
      $fdisplay(trace, "cycle accept ld_wr ld_addr ld_bank load_done lift_start running rd rd_addr wr wr_addr",
                " capture lift_done lift_bank dmax_start dmax_done code_start code_done tile_sent code_rd",
                " code_addr code_bank bs_valid bs_take bs_last");
    end
  end

  // Write one line for every cycle with bank traffic or a hand-over, sampled mid-cycle
  always @(negedge clk) begin
    logic accept;
    logic bs_take;
    accept = pix_tvalid & pix_tready;
    bs_take = bs_tvalid & bs_tready;
    if (trace != 0 && (accept | loader_wr_en | load_done | lift_start | lift_running | lift_done | dmax_start
                       | dmax_done | code_start | code_done | tile_sent | code_rd_en | bs_tvalid))
      $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                cycle, accept, loader_wr_en, loader_wr_addr, load_select[1], load_done, lift_start, lift_running,
                lift_rd_en, lift_rd_addr, lift_wr_en, lift_wr_addr, lift_capture, lift_done, lift_bank,
                dmax_start, dmax_done, code_start, code_done, tile_sent, code_rd_en, code_rd_addr, code_bank,
                bs_tvalid, bs_take, bs_tlast & bs_take);
  end

  final if (trace != 0) $fclose(trace);

endmodule

bind aracari_lzc store_monitor u_store_monitor (
  .clk           (clk),
  .pix_tvalid    (pix_tvalid),
  .pix_tready    (pix_tready),
  .bs_tvalid     (bs_tvalid),
  .bs_tready     (bs_tready),
  .bs_tlast      (bs_tlast),
  .loader_wr_en  (loader_wr_en),
  .loader_wr_addr(loader_wr_addr),
  .load_select   (load_select),
  .load_done     (load_done),
  .lift_start    (lift_start),
  .lift_running  (u_lifting.running_q),
  .lift_rd_en    (lift_rd_en),
  .lift_rd_addr  (lift_rd_addr),
  .lift_wr_en    (lift_wr_en),
  .lift_wr_addr  (lift_wr_addr),
  .lift_capture  (u_lifting.tag[3].valid),
  .lift_done     (lift_done),
  .lift_bank     (lift_bank),
  .dmax_start    (dmax_start),
  .dmax_done     (dmax_done),
  .code_start    (code_start),
  .code_done     (code_done),
  .tile_sent     (tile_sent),
  .code_rd_en    (code_rd_en),
  .code_rd_addr  (code_rd_addr),
  .code_bank     (code_bank)
);
