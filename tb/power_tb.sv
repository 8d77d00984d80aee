// Power activity wrapper
`timescale 1ns/1ps

module power_tb;

  aracari_lzc_tb bench ();

  real   dump_from_ns = -1.0;
  real   dump_to_ns = -1.0;
  string dump_file = "activity.vcd";

  // Both ends are moved to a quarter clk period after the next rising edge, so that the window
  // holds a whole number of clk cycles and never opens or closes on an edge.
  task automatic settle_after_edge();
    @(posedge bench.clk);
    #(bench.clk_period / 4.0);
  endtask

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
      $display("POWER ERROR +dump_from_ns and +dump_to_ns are both needed");
      $finish;
    end
    void'($value$plusargs("dump_file=%s", dump_file));
    if (dump_from_ns < 0.0 || dump_to_ns <= dump_from_ns) begin
      $display("POWER ERROR window %0.3f to %0.3f ns is empty", dump_from_ns, dump_to_ns);
      $finish;
    end

    // open the window
    $dumpfile(dump_file);
    #(dump_from_ns);
    settle_after_edge();
    $dumpvars(0, bench.dut);
    $display("POWER window_from_ns %0.3f cycle %0d", $realtime, bench.clk_cycle);

    // close it
    if (dump_to_ns > $realtime) #(dump_to_ns - $realtime);
    settle_after_edge();
    $display("POWER window_to_ns %0.3f cycle %0d", $realtime, bench.clk_cycle);
    $dumpflush;

    // The run stops with the window, so the bench's end checks are not reached. Errors found up
    // to here are counted.
    $display("POWER ERRORS %0d", bench.errors);
    $finish;
  end

endmodule
