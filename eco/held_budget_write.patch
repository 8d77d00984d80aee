--- a/rtl/lzc_control.sv
+++ b/rtl/lzc_control.sv
@@ -93,10 +93,11 @@
   assign budget_write = accept && ahb_hwrite && (index == REG_BUDGET);
 
   // Send the budget to the core. A core reset clears the core's copy but not
-  // BUDGET, so the value is sent again once the core has left reset.
+  // BUDGET, so the value is sent again once the core has left reset. A write
+  // that completes while the core is seen in reset is kept for that resend.
   assign budget_done = write_budget && ahb_hreadyout;
   assign resend_fire = resend && !budget_pending && !core_reset_q && !write_budget;
-  assign budget_send = budget_done || resend_fire;
+  assign budget_send = (budget_done && !core_reset_q) || resend_fire;
   assign budget_wait = budget_pending || budget_send;
 
   // Clock the response registers for a transfer, and until each has returned
@@ -125,7 +126,9 @@
       ahb_hreadyout <= 1'b1;
       error_first <= 1'b0;
     end else if (!ahb_hreadyout) begin
-      ahb_hreadyout <= !budget_wait;
+      // Release a held BUDGET write once the core is seen in reset, whose
+      // acknowledgement would otherwise wait for the end of that reset
+      ahb_hreadyout <= !budget_wait || core_reset_q;
     end else begin
       ahb_hreadyout <= !(reject || (budget_write && budget_wait));
       ahb_hresp <= reject;
