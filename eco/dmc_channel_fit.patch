diff --git a/rtl/dmc_backfill_select.sv b/rtl/dmc_backfill_select.sv
index 0cead36..570683d 100644
--- a/rtl/dmc_backfill_select.sv
+++ b/rtl/dmc_backfill_select.sv
@@ -19,6 +19,7 @@ module dmc_backfill_select
   input  logic                                window_start,
   input  logic [NUM_CLIENTS-1:0]              owner_select,
   input  logic                                intake_over,
+  input  logic                                intake_early,
   input  logic                                refresh_owns,
   input  logic                                refresh_request,
   input  logic                                quiet,
@@ -44,7 +45,8 @@ module dmc_backfill_select
   output logic                                command_corrected,
   output logic                                command_row_hit,
   output logic                                command_backfill,
-  output logic                                target_busy
+  output logic                                target_busy,
+  output logic                                owner_direct
 );
 
   descriptor_t desc [HEADS];
@@ -106,6 +108,11 @@ module dmc_backfill_select
   assign new_allowed = ~target_valid & new_ready;
   assign backfill_open = ~window_start & (owner_done | intake_over);
 
+  // Stage two can load only the owner's direct head in the next cycle, a cycle sooner than a
+  // head chosen ahead, so the trackers allow that head one cycle more. In a cycle that loads
+  // the owner's column the flag is stale, but the next cycle then loads nothing.
+  assign owner_direct = intake_early & (window_start | ~owner_done);
+
   // direct path for the owner
   always_comb begin
     for (int c = 0; c < NUM_CLIENTS; c++) begin
diff --git a/rtl/dmc_bank_tracker.sv b/rtl/dmc_bank_tracker.sv
index 8e42774..6f77474 100644
--- a/rtl/dmc_bank_tracker.sv
+++ b/rtl/dmc_bank_tracker.sv
@@ -19,6 +19,7 @@ module dmc_bank_tracker
   input  logic [8:0]                           slack_activate_write,
   input  logic [8:0]                           slack_miss_read,
   input  logic [8:0]                           slack_miss_write,
+  input  logic                                 owner_direct,
   input  logic                                 command_select,
   input  logic                                 command_precharge,
   input  logic                                 command_activate,
@@ -61,10 +62,14 @@ module dmc_bank_tracker
   logic hit_fit_read;
   logic hit_fit_write;
 
+  logic [7:0] slack_floor;
+
   // The slack includes the three cycles that the decision takes anyway, so it must be at least
-  // three for a fit.
-  function automatic logic inside_slack(input logic [6:0] value, input logic [8:0] slack);
-    return slack[8] && (slack[7:0] >= 8'd3) && ({1'b0, value} <= slack[7:0]);
+  // three for a fit, or two for the owner's head that stage two loads directly.
+  assign slack_floor = owner_direct ? 8'd2 : 8'd3;
+
+  function automatic logic inside_slack(input logic [6:0] value, input logic [8:0] slack, input logic [7:0] floor);
+    return slack[8] && (slack[7:0] >= floor) && ({1'b0, value} <= slack[7:0]);
   endfunction
 
   function automatic logic expiring(input logic [6:0] value);
@@ -169,14 +174,14 @@ module dmc_bank_tracker
   assign bank_open = open_copy[0];
 
   // window fit per access class
-  assign hit_fit_read = inside_slack({1'b0, column_wait}, slack_hit_read) & inside_slack(precharge_wait, slack_recovery);
-  assign hit_fit_write = inside_slack({1'b0, column_wait}, slack_hit_write) & inside_slack(precharge_wait, slack_recovery);
-  assign near_fit_read = bank_open ? hit_fit_read : inside_slack(activate_wait, slack_activate_read);
-  assign near_fit_write = bank_open ? hit_fit_write : inside_slack(activate_wait, slack_activate_write);
-  assign miss_fit_read = inside_slack(precharge_wait, slack_miss_read)
-                       & inside_slack(activate_wait, slack_activate_read);
-  assign miss_fit_write = inside_slack(precharge_wait, slack_miss_write)
-                        & inside_slack(activate_wait, slack_activate_write);
+  assign hit_fit_read = inside_slack({1'b0, column_wait}, slack_hit_read, slack_floor) & inside_slack(precharge_wait, slack_recovery, slack_floor);
+  assign hit_fit_write = inside_slack({1'b0, column_wait}, slack_hit_write, slack_floor) & inside_slack(precharge_wait, slack_recovery, slack_floor);
+  assign near_fit_read = bank_open ? hit_fit_read : inside_slack(activate_wait, slack_activate_read, slack_floor);
+  assign near_fit_write = bank_open ? hit_fit_write : inside_slack(activate_wait, slack_activate_write, slack_floor);
+  assign miss_fit_read = inside_slack(precharge_wait, slack_miss_read, slack_floor)
+                       & inside_slack(activate_wait, slack_activate_read, slack_floor);
+  assign miss_fit_write = inside_slack(precharge_wait, slack_miss_write, slack_floor)
+                        & inside_slack(activate_wait, slack_activate_write, slack_floor);
 
   // readiness two edges ahead
   assign precharge_ready = expiring(precharge_wait);
diff --git a/rtl/dmc_rank_tracker.sv b/rtl/dmc_rank_tracker.sv
index be7ae18..76f4de7 100644
--- a/rtl/dmc_rank_tracker.sv
+++ b/rtl/dmc_rank_tracker.sv
@@ -13,6 +13,7 @@ module dmc_rank_tracker (
   input  logic [8:0] slack_activate_write,
   input  logic [8:0] slack_miss_read,
   input  logic [8:0] slack_miss_write,
+  input  logic       owner_direct,
   input  logic       activate_load,
   input  logic       column_load,
   input  logic       column_write,
@@ -64,9 +65,9 @@ module dmc_rank_tracker (
   endfunction
 
   // The slack includes the three cycles that the decision takes anyway, so it must be at least
-  // three for a fit.
-  function automatic logic reaches_floor(input logic [8:0] slack);
-    return slack[8] && (slack[7:0] >= 8'd3);
+  // three for a fit, or two for the owner's head that stage two loads directly.
+  function automatic logic reaches_floor(input logic [8:0] slack, input logic direct);
+    return slack[8] && (slack[7:0] >= (direct ? 8'd2 : 8'd3));
   endfunction
 
   // A column command holds the command bus for two cycles, so every column gap is at least
@@ -152,21 +153,21 @@ module dmc_rank_tracker (
   assign activate_ready = expiring({2'b00, activate_wait}) & expiring({2'b00, faw_window_wait}) & refresh_ready;
 
   // window fit of rank gaps
-  assign hit_fit_read = inside_slack({3'b000, read_wait}, slack_hit_read) & reaches_floor(slack_hit_read);
-  assign hit_fit_write = inside_slack({3'b000, write_wait}, slack_hit_write) & reaches_floor(slack_hit_write);
+  assign hit_fit_read = inside_slack({3'b000, read_wait}, slack_hit_read) & reaches_floor(slack_hit_read, owner_direct);
+  assign hit_fit_write = inside_slack({3'b000, write_wait}, slack_hit_write) & reaches_floor(slack_hit_write, owner_direct);
 
   assign closed_fit_read = hit_fit_read
                          & inside_slack({2'b00, activate_wait}, slack_activate_read)
                          & inside_slack({2'b00, faw_window_wait}, slack_activate_read)
                          & inside_slack(refresh_wait, slack_activate_read)
-                         & reaches_floor(slack_activate_read);
+                         & reaches_floor(slack_activate_read, owner_direct);
   assign closed_fit_write = hit_fit_write
                           & inside_slack({2'b00, activate_wait}, slack_activate_write)
                           & inside_slack({2'b00, faw_window_wait}, slack_activate_write)
                           & inside_slack(refresh_wait, slack_activate_write)
-                          & reaches_floor(slack_activate_write);
+                          & reaches_floor(slack_activate_write, owner_direct);
 
-  assign miss_fit_read = closed_fit_read & reaches_floor(slack_miss_read);
-  assign miss_fit_write = closed_fit_write & reaches_floor(slack_miss_write);
+  assign miss_fit_read = closed_fit_read & reaches_floor(slack_miss_read, owner_direct);
+  assign miss_fit_write = closed_fit_write & reaches_floor(slack_miss_write, owner_direct);
 
 endmodule
diff --git a/rtl/dmc_scheduler.sv b/rtl/dmc_scheduler.sv
index 151dfe0..7889fcd 100644
--- a/rtl/dmc_scheduler.sv
+++ b/rtl/dmc_scheduler.sv
@@ -55,6 +55,8 @@ module dmc_scheduler
   logic refresh_window;
   logic [7:0] slot;
   logic intake_over;
+  logic intake_early;
+  logic owner_direct;
   logic [10:0] run_left;
   logic [6:0] activate_to_precharge;
   logic [6:0] read_to_precharge;
@@ -169,6 +171,7 @@ module dmc_scheduler
     .refresh_window       (refresh_window),
     .slot                 (slot),
     .intake_over          (intake_over),
+    .intake_early         (intake_early),
     .run_left             (run_left),
     .activate_to_precharge(activate_to_precharge),
     .read_to_precharge    (read_to_precharge),
@@ -203,6 +206,7 @@ module dmc_scheduler
       .slack_activate_write (slack_activate_write),
       .slack_miss_read      (slack_miss_read),
       .slack_miss_write     (slack_miss_write),
+      .owner_direct         (owner_direct),
       .command_select       (command_bank_select[b]),
       .command_precharge    (command_precharge),
       .command_activate     (command_activate),
@@ -240,6 +244,7 @@ module dmc_scheduler
     .slack_activate_write(slack_activate_write),
     .slack_miss_read     (slack_miss_read),
     .slack_miss_write    (slack_miss_write),
+    .owner_direct        (owner_direct),
     .activate_load       (command_activate),
     .column_load         (command_column),
     .column_write        (command_write),
@@ -307,6 +312,7 @@ module dmc_scheduler
     .window_start          (window_start),
     .owner_select          (owner_select),
     .intake_over           (intake_over),
+    .intake_early          (intake_early),
     .refresh_owns          (refresh_owns),
     .refresh_request       (request_precharge_all | request_refresh),
     .quiet                 (quiet),
@@ -332,7 +338,8 @@ module dmc_scheduler
     .command_corrected     (command_corrected),
     .command_row_hit       (command_row_hit),
     .command_backfill      (command_backfill),
-    .target_busy           (target_busy)
+    .target_busy           (target_busy),
+    .owner_direct          (owner_direct)
   );
 
   dmc_command_gen u_command_gen (
diff --git a/rtl/dmc_slot_sequencer.sv b/rtl/dmc_slot_sequencer.sv
index 711549d..3bbd8fb 100644
--- a/rtl/dmc_slot_sequencer.sv
+++ b/rtl/dmc_slot_sequencer.sv
@@ -22,6 +22,7 @@ module dmc_slot_sequencer
   output logic                   refresh_window,
   output logic [7:0]             slot,
   output logic                   intake_over,
+  output logic                   intake_early,
   output logic [10:0]            run_left,
   output logic [6:0]             activate_to_precharge,
   output logic [6:0]             read_to_precharge,
@@ -119,6 +120,7 @@ module dmc_slot_sequencer
   end
 
   assign intake_over = intake_count == INTAKE_WIDTH'(INTAKE_CYCLES);
+  assign intake_early = intake_count < INTAKE_WIDTH'(INTAKE_CYCLES - 1);
 
   // Slack of a new window, from the configuration alone. It is held in registers so that
   // synthesis cannot share one subtractor between a new and a running window, which would put
