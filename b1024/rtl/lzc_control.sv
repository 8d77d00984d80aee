// AHB-Lite register slave
module lzc_control
  import lzc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [15:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Crossing
  output logic        ctrl_run,
  output logic [15:0] budget_next,
  output logic        budget_send,
  input  logic        budget_pending,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        tile_event,
  input  logic        framing_event
);

  localparam logic [31:0] ID_VALUE = ID_BASE | LANES;

  // Address phase
  logic        transfer;
  logic [9:0]  index;
  logic        mapped;
  logic        word;
  logic        read_only;
  logic        core_owned;
  logic        refused;
  logic        accept;
  logic        reject;
  logic        budget_write;

  // Data phase
  logic        response_clk;
  logic        data_held;
  logic        error_first;
  logic        write_ctrl;
  logic        write_budget;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        budget_done;
  logic        budget_wait;

  // Core reset as seen here
  logic        core_reset_q;
  logic        core_reset_seen;
  logic        core_reset_prev;
  logic        core_reset_event;
  logic        resend;
  logic        resend_fire;

  // Registers and their next values
  logic        run_next;
  logic [15:0] budget_value;
  logic [2:0]  irq_status;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_enable_next;
  logic [15:0] tiles;
  logic [15:0] tiles_next;
  logic [31:0] read_value;
  logic        budget_clk;
  logic        irq_clk;
  logic        tiles_clk;

  // Decode the address phase from the ports
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index = ahb_haddr[11:2];
  assign mapped = index <= REG_ID;
  assign word = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign read_only = (index == REG_STATUS) || (index == REG_ID);
  assign core_owned = (index == REG_CTRL) || (index == REG_BUDGET);
  assign refused = !mapped || !word
                   || (ahb_hwrite && (read_only || (core_owned && core_reset_q)));
  assign accept = transfer && !refused;
  assign reject = transfer && refused;
  assign budget_write = accept && ahb_hwrite && (index == REG_BUDGET);

  // Send the budget to the core. A core reset clears the core's copy but not
  // BUDGET, so the value is sent again once the core has left reset. A write
  // that completes while the core is seen in reset is kept for that resend.
  assign budget_done = write_budget && ahb_hreadyout;
  assign resend_fire = resend && !budget_pending && !core_reset_q && !write_budget;
  assign budget_send = (budget_done && !core_reset_q) || resend_fire;
  assign budget_wait = budget_pending || budget_send;

  // Clock the response registers for a transfer, and until each has returned
  // to its idle value. data_held marks read data on ahb_hrdata.
  lzc_clock_gate u_response_gate (
    .clk        (hclk),
    .enable     (transfer | error_first | !ahb_hreadyout | ahb_hresp | data_held | write_ctrl | write_budget
                 | write_irq_status | write_irq_enable),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // Register the response and the data phase strobes
  always_ff @(posedge response_clk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      data_held <= 1'b0;
      error_first <= 1'b0;
      write_ctrl <= 1'b0;
      write_budget <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (!ahb_hreadyout) begin
      // Release a held BUDGET write once the core is seen in reset, whose
      // acknowledgement would otherwise wait for the end of that reset
      ahb_hreadyout <= !budget_wait || core_reset_q;
    end else begin
      ahb_hreadyout <= !(reject || (budget_write && budget_wait));
      ahb_hresp <= reject;
      ahb_hrdata <= (accept && !ahb_hwrite) ? read_value : 32'd0;
      data_held <= accept && !ahb_hwrite;
      error_first <= reject;
      write_ctrl <= accept && ahb_hwrite && (index == REG_CTRL);
      write_budget <= budget_write;
      write_irq_status <= accept && ahb_hwrite && (index == REG_IRQ_STATUS);
      write_irq_enable <= accept && ahb_hwrite && (index == REG_IRQ_ENABLE);
    end
  end

  // Compute the next values, which a read returns to see a write just completed
  assign run_next = core_in_reset ? 1'b0 : (write_ctrl ? ahb_hwdata[0] : ctrl_run);
  assign budget_next = budget_done ? ahb_hwdata : budget_value;
  assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[2:0] : 3'b000))
                           | {core_reset_event, framing_event, tile_event};
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[2:0] : irq_enable;
  assign tiles_next = tiles + {15'd0, tile_event};

  always_comb begin
    case (index)
      REG_CTRL: read_value = {31'd0, run_next};
      REG_BUDGET: read_value = {16'd0, budget_next};
      REG_STATUS: read_value = {tiles_next, 14'd0, core_busy, core_reset_q};
      REG_IRQ_STATUS: read_value = {29'd0, irq_status_next};
      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
      default: read_value = ID_VALUE;
    endcase
  end

  // Sample the core reset state. The decode and the event each take their own
  // single sample of it, because it rises between edges. The event chain
  // starts as if the core were in reset, so that a fabric reset alone never
  // raises IRQ_STATUS.CORE_RESET.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_q <= 1'b0;
      core_reset_seen <= 1'b1;
      core_reset_prev <= 1'b1;
      core_reset_event <= 1'b0;
      resend <= 1'b0;
    end else begin
      core_reset_q <= core_in_reset;
      core_reset_seen <= core_in_reset;
      core_reset_prev <= core_reset_seen;
      core_reset_event <= core_reset_seen && !core_reset_prev;
      resend <= core_reset_q || (resend && !budget_send);
    end
  end

  // Update RUN and the interrupt
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_run <= 1'b0;
      irq <= 1'b0;
    end else begin
      ctrl_run <= run_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Hold BUDGET
  lzc_clock_gate u_budget_gate (
    .clk        (hclk),
    .enable     (write_budget),
    .test_enable(scan_en),
    .gated_clk  (budget_clk)
  );

  always_ff @(posedge budget_clk or negedge hresetn) begin
    if (!hresetn) begin
      budget_value <= 16'd0;
    end else begin
      budget_value <= budget_next;
    end
  end

  // Update IRQ_STATUS and IRQ_ENABLE
  lzc_clock_gate u_irq_gate (
    .clk        (hclk),
    .enable     (write_irq_status | write_irq_enable | tile_event | framing_event | core_reset_event),
    .test_enable(scan_en),
    .gated_clk  (irq_clk)
  );

  always_ff @(posedge irq_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  // Count the tiles sent
  lzc_clock_gate u_tiles_gate (
    .clk        (hclk),
    .enable     (tile_event),
    .test_enable(scan_en),
    .gated_clk  (tiles_clk)
  );

  always_ff @(posedge tiles_clk or negedge hresetn) begin
    if (!hresetn) begin
      tiles <= 16'd0;
    end else begin
      tiles <= tiles + 16'd1;
    end
  end

endmodule
