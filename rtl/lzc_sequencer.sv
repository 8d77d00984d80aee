// Tile sequencer
module lzc_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  output logic load_enable,
  input  logic load_write,
  input  logic load_done,
  output logic lift_start,
  input  logic lift_done,
  output logic fill_bank,
  output logic dmax_start,
  input  logic dmax_done,
  output logic code_start,
  input  logic code_done,
  input  logic tile_sent,
  output logic code_bank,
  output logic busy
);

  // The fill side always works on the bank that the coding side does not own.
  // A lifted tile waits as ready in the fill bank until the coding side frees
  // its own bank, and then the two banks swap roles.
  typedef enum logic [1:0] {
    FILL_FREE,
    FILL_LOADING,
    FILL_LIFTING,
    FILL_READY
  } fill_state_t;

  typedef enum logic [1:0] {
    CODE_FREE,
    CODE_MAXIMA,
    CODE_CODING
  } code_state_t;

  fill_state_t fill_state;
  fill_state_t fill_state_next;
  code_state_t code_state;
  code_state_t code_state_next;
  logic        coder_finished;
  logic        tile_finished;
  logic        coder_finished_next;
  logic        tile_finished_next;
  logic        swap;
  logic        release_bank;
  logic        wake;
  logic        changed;
  logic        gated_clk;

  // Swap banks and free the coded one
  assign swap = (fill_state == FILL_READY) && (code_state == CODE_FREE);
  assign release_bank = (code_state == CODE_CODING)
                        && (coder_finished || code_done)
                        && (tile_finished || tile_sent);

  // Step the fill side
  always_comb begin
    fill_state_next = fill_state;
    case (fill_state)
      FILL_FREE: begin
        if (load_write) begin
          fill_state_next = FILL_LOADING;
        end
      end
      FILL_LOADING: begin
        if (load_done) begin
          fill_state_next = FILL_LIFTING;
        end
      end
      FILL_LIFTING: begin
        if (lift_done) begin
          fill_state_next = FILL_READY;
        end
      end
      default: begin
        if (swap) begin
          fill_state_next = FILL_FREE;
        end
      end
    endcase
  end

  // Step the coding side
  always_comb begin
    code_state_next = code_state;
    case (code_state)
      CODE_FREE: begin
        if (swap) begin
          code_state_next = CODE_MAXIMA;
        end
      end
      CODE_MAXIMA: begin
        if (dmax_done) begin
          code_state_next = CODE_CODING;
        end
      end
      default: begin
        if (release_bank) begin
          code_state_next = CODE_FREE;
        end
      end
    endcase
  end

  // Collect the coder and packer done pulses, in either order
  assign coder_finished_next = (code_state == CODE_CODING) && !release_bank
                               && (coder_finished || code_done);
  assign tile_finished_next = (code_state == CODE_CODING) && !release_bank
                              && (tile_finished || tile_sent);

  // Keep the clock for one cycle after every change
  assign changed = (fill_state_next != fill_state) || (code_state_next != code_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= changed;
    end
  end

  // Grant the free fill bank while RUN is set. The grant is withdrawn at the
  // tile's first write, because a loader that still saw it after its last
  // beat could start the next tile in the same bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= run && (fill_state == FILL_FREE) && !load_write;
    end
  end

  lzc_clock_gate u_gate (
    .clk        (clk),
    .enable     (wake | load_write | load_done | lift_done | dmax_done | code_done | tile_sent),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Advance the state, bank roles and start pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_FREE;
      code_state <= CODE_FREE;
      coder_finished <= 1'b0;
      tile_finished <= 1'b0;
      code_bank <= 1'b0;
      lift_start <= 1'b0;
      dmax_start <= 1'b0;
      code_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      fill_state <= fill_state_next;
      code_state <= code_state_next;
      coder_finished <= coder_finished_next;
      tile_finished <= tile_finished_next;
      code_bank <= code_bank ^ swap;
      lift_start <= (fill_state == FILL_LOADING) && load_done;
      dmax_start <= swap;
      code_start <= (code_state == CODE_MAXIMA) && dmax_done;
      busy <= (fill_state_next != FILL_FREE) || (code_state_next != CODE_FREE);
    end
  end

  assign fill_bank = !code_bank;

endmodule
