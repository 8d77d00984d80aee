// Core reset sequencer
module lzc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic port_clear,
  output logic reset_out_n,
  output logic sync_reset_n,
  output logic alive
);

  logic       sampled;
  logic [4:0] held;
  logic       port_open;

  // Sample the reset port as data, so that its assertion also lands on an
  // edge. sampled and held[0] form the synchronizer. The held stages are 1
  // while the reset is asserted: a two-state simulator starts them at 0, so
  // the reset outputs then fall when the first reset arrives and every
  // asynchronous reset sees its edge.
  always_ff @(posedge clk) begin
    sampled <= reset_in_n;
    held <= {held[3:0], !sampled};
  end

  // Close the stream ports one edge before the logic behind them is reset,
  // and open them one edge after it is released
  always_ff @(posedge clk) begin
    port_open <= !(|held[3:0]);
  end

  // Take the reset straight from the port in scan test
  assign port_clear = scan_mode ? !reset_in_n : !port_open;
  assign reset_out_n = scan_mode ? reset_in_n : !held[3];

  // Give the same reset without the scan bypass, for logic that samples the
  // reset as data. Synthesis may merge the bypass mux into that logic so that
  // the raw port reaches a register's data pin, which is then an unsynchronized
  // crossing even though scan_mode blocks it.
  assign sync_reset_n = !held[3];
  assign alive = scan_mode ? reset_in_n : !held[4];

endmodule
