// Held BUDGET write bound
module budget_wait_top;
  parameter WAIT_BOUND = 6;
  parameter HOLD_CORE_RESET = 0;

  (* gclk *) wire formal_clock;

  // Step from one rising clock edge to the next in time order, at a period ratio of 5:14. In units of
  // 20/28 ns, hclk rises every 28 units (20 ns) and clk every 10 (7.143 ns), and the table repeats after
  // 140 units, with clk rising one unit after hclk. Every phase offset that keeps the two clocks' rising
  // edges apart gives this order from one of the 28 slots, so the free first slot is a free phase offset
  // at the start, which then stays fixed. Edges that meet are not taken, because the late first stages
  // cover the metastable case. Two clk edges with no hclk edge between them get the clk falling edge
  // between them as a step of its own, so that each clock gate's latch opens before the next edge.
  reg [4:0] slot;
  reg       hclk;
  reg       clk;
  reg [3:0] duration;
  reg       late_window_clk;
  reg       late_window_hclk;

  always @* begin
    hclk = 1'b0;
    clk = 1'b0;
    late_window_clk = 1'b0;
    late_window_hclk = 1'b0;
    case (slot)
      5'd0:  begin hclk = 1'b1; late_window_clk = 1'b1; duration = 4'd1; end  // 0
      5'd1:  begin clk = 1'b1; duration = 4'd5; end                           // 1
      5'd2:  duration = 4'd5;                                                 // 6
      5'd3:  begin clk = 1'b1; duration = 4'd5; end                           // 11
      5'd4:  duration = 4'd5;                                                 // 16
      5'd5:  begin clk = 1'b1; duration = 4'd7; end                           // 21
      5'd6:  begin hclk = 1'b1; duration = 4'd3; end                          // 28
      5'd7:  begin clk = 1'b1; duration = 4'd5; end                           // 31
      5'd8:  duration = 4'd5;                                                 // 36
      5'd9:  begin clk = 1'b1; duration = 4'd5; end                           // 41
      5'd10: duration = 4'd5;                                                 // 46
      5'd11: begin clk = 1'b1; duration = 4'd5; end                           // 51
      5'd12: begin hclk = 1'b1; duration = 4'd5; end                          // 56
      5'd13: begin clk = 1'b1; duration = 4'd5; end                           // 61
      5'd14: duration = 4'd5;                                                 // 66
      5'd15: begin clk = 1'b1; duration = 4'd5; end                           // 71
      5'd16: duration = 4'd5;                                                 // 76
      5'd17: begin clk = 1'b1; duration = 4'd3; end                           // 81
      5'd18: begin hclk = 1'b1; duration = 4'd7; end                          // 84
      5'd19: begin clk = 1'b1; duration = 4'd5; end                           // 91
      5'd20: duration = 4'd5;                                                 // 96
      5'd21: begin clk = 1'b1; duration = 4'd5; end                           // 101
      5'd22: duration = 4'd5;                                                 // 106
      5'd23: begin clk = 1'b1; late_window_hclk = 1'b1; duration = 4'd1; end  // 111
      5'd24: begin hclk = 1'b1; duration = 4'd9; end                          // 112
      5'd25: begin clk = 1'b1; duration = 4'd5; end                           // 121
      5'd26: duration = 4'd5;                                                 // 126
      default: begin clk = 1'b1; duration = 4'd9; end                         // 131
    endcase
  end

  always @(posedge formal_clock) slot <= (slot == 5'd27) ? 5'd0 : slot + 5'd1;

  always @* if ($initstate) assume (slot <= 5'd27);

  // Start in both resets
  (* anyseq *) wire hresetn;
  (* anyseq *) wire rst_n;
  reg       hresetn_before = 1'b0;
  reg       hclk_before = 1'b0;
  reg [5:0] hreset_low_time = 6'd0;
  reg       rst_n_before = 1'b0;
  reg [5:0] rst_low_time = 6'd0;

  always @(posedge formal_clock) begin
    hresetn_before <= hresetn;
    hclk_before <= hclk;
    hreset_low_time <= hresetn ? 6'd0 : (hreset_low_time >= 6'd28) ? 6'd28 : hreset_low_time + {2'd0, duration};
    rst_n_before <= rst_n;
    rst_low_time <= rst_n ? 6'd0 : (rst_low_time >= 6'd20) ? 6'd20 : rst_low_time + {2'd0, duration};
  end

  always @* if ($initstate) assume (!hresetn && !rst_n);

  // Release hresetn one step after an hclk edge, once it has been low for an hclk cycle
  always @* if (hresetn && !hresetn_before) assume (hclk_before && hreset_low_time == 6'd28);

  // Hold rst_n low for at least two clk cycles
  always @* if (rst_n && !rst_n_before) assume (rst_low_time == 6'd20);

  // Hold the first core reset after power-on to the end, if asked
  reg rst_n_seen_high = 1'b0;

  always @(posedge formal_clock) if (rst_n) rst_n_seen_high <= 1'b1;

  always @* if (HOLD_CORE_RESET && rst_n_seen_high && !rst_n_before) assume (!rst_n);

  // Let a synchronizer resolve one edge late only where its input changed one unit before its edge,
  // which is as close as the two clocks come, and rst_n's first stage where rst_n changed in the step
  // before its edge. Each window is open in the step that the edge samples.
  (* anyseq *) wire [15:0] late_choice;
  wire reset_window = rst_n != rst_n_before;

  // AHB-Lite master, registered on hclk
  (* anyseq *) wire        next_hsel;
  (* anyseq *) wire [11:0] next_haddr;
  (* anyseq *) wire [1:0]  next_htrans;
  (* anyseq *) wire        next_hwrite;
  (* anyseq *) wire [2:0]  next_hsize;
  (* anyseq *) wire [15:0] next_hwdata;
  (* anyseq *) wire        next_other_ready;

  reg        ahb_hsel;
  reg [11:0] ahb_haddr;
  reg [1:0]  ahb_htrans;
  reg        ahb_hwrite;
  reg [2:0]  ahb_hsize;
  reg [15:0] ahb_hwdata;
  reg        other_ready;
  reg        data_phase_here;
  reg        write_phase;
  wire       ahb_hready;
  wire       ahb_hreadyout;
  wire       ahb_hresp;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      other_ready <= 1'b1;
      data_phase_here <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      ahb_hsel <= next_hsel;
      ahb_htrans <= next_htrans;
      other_ready <= next_other_ready;
      if (ahb_hready) begin
        data_phase_here <= ahb_hsel;
        write_phase <= ahb_htrans[1] && ahb_hwrite;
      end
    end
  end

  always @(posedge hclk) begin
    ahb_haddr <= next_haddr;
    ahb_hwrite <= next_hwrite;
    ahb_hsize <= next_hsize;
    ahb_hwdata <= next_hwdata;
  end

  // Return this slave's ready in its own data phase and another slave's otherwise
  assign ahb_hready = data_phase_here ? ahb_hreadyout : other_ready;

  // Keep a waited transfer's address and control, which may only fall back to IDLE
  always @* if (!ahb_hready && ahb_htrans[1])
    assume (next_hsel == ahb_hsel && next_haddr == ahb_haddr && next_hwrite == ahb_hwrite
            && next_hsize == ahb_hsize && (next_htrans == ahb_htrans || next_htrans == 2'b00));

  // Keep the write data through a waited data phase
  always @* if (!ahb_hready && write_phase) assume (next_hwdata == ahb_hwdata);

  // Use no transfer wider than the 32-bit bus
  always @* assume (next_hsize <= 3'd2);

  // Core outputs, registered on clk
  (* anyseq *) wire next_busy;
  (* anyseq *) wire next_tile_sent;
  (* anyseq *) wire next_framing_error;
  reg busy;
  reg tile_sent;
  reg framing_error;

  always @(posedge clk) begin
    busy <= next_busy;
    tile_sent <= next_tile_sent;
    framing_error <= next_framing_error;
  end

  wire [31:0] ahb_hrdata;
  wire        irq;
  wire        run;
  wire [15:0] budget;
  wire        core_rst_n;
  wire        core_in_reset;
  wire        budget_pending;
  wire        budget_send;

  budget_path u_path (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     ({20'd0, ahb_haddr}),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    ({16'd0, ahb_hwdata}),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .busy          (busy),
    .tile_sent     (tile_sent),
    .framing_error (framing_error),
    .run           (run),
    .budget        (budget),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .budget_pending(budget_pending),
    .budget_send   (budget_send),
    .late_choice   (late_choice),
    .late_window_clk(late_window_clk),
    .late_window_hclk(late_window_hclk),
    .reset_window  (reset_window),
    .reset_before  (rst_n_before)
  );

  // Count the hclk cycles that end with ahb_hreadyout low
  reg [3:0] waits;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      waits <= 4'd0;
    end else if (ahb_hreadyout) begin
      waits <= 4'd0;
    end else if (waits <= WAIT_BOUND) begin
      waits <= waits + 4'd1;
    end
  end

  always @* assert (waits <= WAIT_BOUND);

endmodule
