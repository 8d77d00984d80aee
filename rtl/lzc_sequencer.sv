// Tile sequencer
module lzc_sequencer (
  input  logic clk,
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  output logic load_enable,
  input  logic load_write,
  input  logic load_done,
  output logic lift_start,
  input  logic lift_done,
  output logic lift_bank,
  output logic dmax_start,
  input  logic dmax_done,
  output logic code_start,
  input  logic code_done,
  input  logic tile_sent,
  output logic code_bank,
  output logic [1:0] load_select,
  output logic [1:0] lift_select,
  output logic [1:0] code_select,
  output logic busy,
  output logic active
);

  // Bank turns
  logic load_bank;

  // Each bank steps through the states below on its own. The loader, the
  // lifting engine and the coding side each take the banks in turn, so a
  // bank can load while the other is lifted or coded, and tiles leave in the
  // order in which they came.
  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_LOADING,
    BANK_LOADED,
    BANK_LIFTING,
    BANK_READY,
    BANK_MAXIMA,
    BANK_CODING
  } bank_state_t;

  bank_state_t state [2];
  bank_state_t state_next [2];
  logic        lift_go;
  logic        code_go;
  logic        coder_finished;
  logic        tile_finished;
  logic        coder_finished_next;
  logic        tile_finished_next;
  logic        release_bank;
  logic        wake;
  logic        changed;
  logic        gated_clk;

  // Start each unit on its next bank once that bank is ready for it
  assign lift_go = (state[lift_bank] == BANK_LOADED);
  assign code_go = (state[code_bank] == BANK_READY);
  assign release_bank = (state[code_bank] == BANK_CODING)
                        && (coder_finished || code_done)
                        && (tile_finished || tile_sent);

  // Step each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      case (state[b])
        BANK_FREE: begin
          if (load_write && (load_bank == 1'(b))) state_next[b] = BANK_LOADING;
        end
        BANK_LOADING: begin
          if (load_done) state_next[b] = BANK_LOADED;
        end
        BANK_LOADED: begin
          if (lift_go && (lift_bank == 1'(b))) state_next[b] = BANK_LIFTING;
        end
        BANK_LIFTING: begin
          if (lift_done) state_next[b] = BANK_READY;
        end
        BANK_READY: begin
          if (code_go && (code_bank == 1'(b))) state_next[b] = BANK_MAXIMA;
        end
        BANK_MAXIMA: begin
          if (dmax_done) state_next[b] = BANK_CODING;
        end
        default: begin
          if (release_bank && (code_bank == 1'(b))) state_next[b] = BANK_FREE;
        end
      endcase
    end
  end

  // Collect the coder and packer done pulses, in either order
  assign coder_finished_next = (state[code_bank] == BANK_CODING) && !release_bank
                               && (coder_finished || code_done);
  assign tile_finished_next = (state[code_bank] == BANK_CODING) && !release_bank
                              && (tile_finished || tile_sent);

  // Keep the clock for one cycle after every change
  assign changed = (state_next[0] != state[0]) || (state_next[1] != state[1]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= changed;
    end
  end

  // Grant the loader its next bank while that bank is free and RUN is set.
  // The grant is withdrawn at the tile's first write, because a loader that
  // still saw it after its last beat could start the next tile in the same
  // bank. The grant runs on the free clock, because RUN can change while the
  // core clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= run && (state[load_bank] == BANK_FREE) && !load_write;
    end
  end

  lzc_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (wake | load_write | load_done | lift_done | dmax_done | code_done | tile_sent),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Advance the states, the bank turns and the start pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= BANK_FREE;
      state[1] <= BANK_FREE;
      coder_finished <= 1'b0;
      tile_finished <= 1'b0;
      load_bank <= 1'b0;
      lift_bank <= 1'b0;
      code_bank <= 1'b0;
      load_select <= 2'b01;
      lift_select <= 2'b01;
      code_select <= 2'b01;
      lift_start <= 1'b0;
      dmax_start <= 1'b0;
      code_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      coder_finished <= coder_finished_next;
      tile_finished <= tile_finished_next;
      load_bank <= load_bank ^ load_done;
      lift_bank <= lift_bank ^ lift_done;
      code_bank <= code_bank ^ release_bank;

      // Give each bank its own copy of the three bank turns, so that the
      // request select in front of each bank port has a driver of its own
      // instead of one register across the logic strip
      load_select <= (load_bank ^ load_done) ? 2'b10 : 2'b01;
      lift_select <= (lift_bank ^ lift_done) ? 2'b10 : 2'b01;
      code_select <= (code_bank ^ release_bank) ? 2'b10 : 2'b01;

      lift_start <= lift_go;
      dmax_start <= code_go;
      code_start <= (state[code_bank] == BANK_MAXIMA) && dmax_done;
      busy <= (state_next[0] != BANK_FREE) || (state_next[1] != BANK_FREE);
    end
  end

  // Keep the core clock while a bank holds a tile, and one cycle after
  assign active = busy | wake;

endmodule
