// Held BUDGET write bound at the derivative's clock ratio
module budget_wait_top;
  parameter WAIT_BOUND = 6;
  parameter HOLD_CORE_RESET = 0;

  (* gclk *) wire formal_clock;

  // Step from one rising clock edge to the next in time order, at the derivative's period ratio of
  // 10:23 (8.695 ns to 20 ns). In units of 10/23 ns, hclk rises every 46 units and clk every 20, and the
  // table repeats after 460 units with clk rising one unit after hclk. Every hclk edge falls on an even
  // unit and every clk edge on an odd one, so the edges never meet, and the free first slot is a free
  // phase offset. The closest approaches are one unit, hclk to clk at 0 and clk to hclk at 321, and the
  // late windows open there. Two clk edges with no hclk edge between them get the clk falling edge
  // between them as a step of its own, so that each clock gate's latch opens before the next edge.
  reg [5:0] slot;
  reg       hclk;
  reg       clk;
  reg [4:0] duration;
  reg       late_window_clk;
  reg       late_window_hclk;

  always @* begin
    hclk = 1'b0;
    clk = 1'b0;
    late_window_clk = 1'b0;
    late_window_hclk = 1'b0;
    case (slot)
      6'd0:    begin hclk = 1'b1; late_window_clk = 1'b1; duration = 5'd1; end      // 0
      6'd1:    begin clk = 1'b1; duration = 5'd10; end                              // 1
      6'd2:    duration = 5'd10;                                                    // 11
      6'd3:    begin clk = 1'b1; duration = 5'd10; end                              // 21
      6'd4:    duration = 5'd10;                                                    // 31
      6'd5:    begin clk = 1'b1; duration = 5'd5; end                               // 41
      6'd6:    begin hclk = 1'b1; duration = 5'd15; end                             // 46
      6'd7:    begin clk = 1'b1; duration = 5'd10; end                              // 61
      6'd8:    duration = 5'd10;                                                    // 71
      6'd9:    begin clk = 1'b1; duration = 5'd11; end                              // 81
      6'd10:   begin hclk = 1'b1; duration = 5'd9; end                              // 92
      6'd11:   begin clk = 1'b1; duration = 5'd10; end                              // 101
      6'd12:   duration = 5'd10;                                                    // 111
      6'd13:   begin clk = 1'b1; duration = 5'd17; end                              // 121
      6'd14:   begin hclk = 1'b1; duration = 5'd3; end                              // 138
      6'd15:   begin clk = 1'b1; duration = 5'd10; end                              // 141
      6'd16:   duration = 5'd10;                                                    // 151
      6'd17:   begin clk = 1'b1; duration = 5'd10; end                              // 161
      6'd18:   duration = 5'd10;                                                    // 171
      6'd19:   begin clk = 1'b1; duration = 5'd3; end                               // 181
      6'd20:   begin hclk = 1'b1; duration = 5'd17; end                             // 184
      6'd21:   begin clk = 1'b1; duration = 5'd10; end                              // 201
      6'd22:   duration = 5'd10;                                                    // 211
      6'd23:   begin clk = 1'b1; duration = 5'd9; end                               // 221
      6'd24:   begin hclk = 1'b1; duration = 5'd11; end                             // 230
      6'd25:   begin clk = 1'b1; duration = 5'd10; end                              // 241
      6'd26:   duration = 5'd10;                                                    // 251
      6'd27:   begin clk = 1'b1; duration = 5'd15; end                              // 261
      6'd28:   begin hclk = 1'b1; duration = 5'd5; end                              // 276
      6'd29:   begin clk = 1'b1; duration = 5'd10; end                              // 281
      6'd30:   duration = 5'd10;                                                    // 291
      6'd31:   begin clk = 1'b1; duration = 5'd10; end                              // 301
      6'd32:   duration = 5'd10;                                                    // 311
      6'd33:   begin clk = 1'b1; late_window_hclk = 1'b1; duration = 5'd1; end      // 321
      6'd34:   begin hclk = 1'b1; duration = 5'd19; end                             // 322
      6'd35:   begin clk = 1'b1; duration = 5'd10; end                              // 341
      6'd36:   duration = 5'd10;                                                    // 351
      6'd37:   begin clk = 1'b1; duration = 5'd7; end                               // 361
      6'd38:   begin hclk = 1'b1; duration = 5'd13; end                             // 368
      6'd39:   begin clk = 1'b1; duration = 5'd10; end                              // 381
      6'd40:   duration = 5'd10;                                                    // 391
      6'd41:   begin clk = 1'b1; duration = 5'd13; end                              // 401
      6'd42:   begin hclk = 1'b1; duration = 5'd7; end                              // 414
      6'd43:   begin clk = 1'b1; duration = 5'd10; end                              // 421
      6'd44:   duration = 5'd10;                                                    // 431
      default: begin clk = 1'b1; duration = 5'd19; end                              // 441
    endcase
  end

  always @(posedge formal_clock) slot <= (slot == 6'd45) ? 6'd0 : slot + 6'd1;

  always @* if ($initstate) assume (slot <= 6'd45);

  // Start in both resets
  (* anyseq *) wire hresetn;
  (* anyseq *) wire rst_n;
  reg       hresetn_before = 1'b0;
  reg       hclk_before = 1'b0;
  reg [6:0] hreset_low_time = 7'd0;
  reg       rst_n_before = 1'b0;
  reg [6:0] rst_low_time = 7'd0;

  always @(posedge formal_clock) begin
    hresetn_before <= hresetn;
    hclk_before <= hclk;
    hreset_low_time <= hresetn ? 7'd0 : (hreset_low_time >= 7'd46) ? 7'd46 : hreset_low_time + {2'd0, duration};
    rst_n_before <= rst_n;
    rst_low_time <= rst_n ? 7'd0 : (rst_low_time >= 7'd40) ? 7'd40 : rst_low_time + {2'd0, duration};
  end

  always @* if ($initstate) assume (!hresetn && !rst_n);

  // Release hresetn one step after an hclk edge, once it has been low for an hclk cycle
  always @* if (hresetn && !hresetn_before) assume (hclk_before && hreset_low_time == 7'd46);

  // Hold rst_n low for at least two clk cycles
  always @* if (rst_n && !rst_n_before) assume (rst_low_time == 7'd40);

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
