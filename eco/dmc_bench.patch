diff --git a/tb/cahow_dmc_tb.sv b/tb/cahow_dmc_tb.sv
index 821112a..0760f22 100644
--- a/tb/cahow_dmc_tb.sv
+++ b/tb/cahow_dmc_tb.sv
@@ -423,6 +423,7 @@ module cahow_dmc_tb;
                    controller_updates[1], controller_updates[2], controller_updates[3], phy_grants[0], phy_grants[1],
                    phy_grants[2], phy_grants[3]));
     check_completion_queues();
+    check_drop_turn();
     summarise_errors();
     if (errors == 0)
       $display("BENCH PASS");
diff --git a/tb/dmc_reference_model.sv b/tb/dmc_reference_model.sv
index 71c294d..78f11d6 100644
--- a/tb/dmc_reference_model.sv
+++ b/tb/dmc_reference_model.sv
@@ -145,6 +145,8 @@ module dmc_reference_model
                        client, record.tag, now - record.sent));
       if (!record.late_drop && now - record.sent > drop_latency_largest)
         drop_latency_largest = now - record.sent;
+      if (!record.late_drop)
+        port_drops[client].push_back('{record.tag, record.sent + DROP_INGRESS_LATENCY, now});
       dropped_count[client]++;
     end else begin
       retire(record, completion, now);
@@ -181,6 +183,7 @@ module dmc_reference_model
     columns[record.channel][match].claimed = 1'b1;
     command = columns[record.channel][match].command;
     completion_residency[record.channel].push_back('{command.cycle, now});
+    port_columns[record.client].push_back('{record.channel, command.cycle, now});
 
     if (completion.row_hit != !command.opened)
       fail($sformatf("client %0d tag 0x%02h: row_hit %0b, but the row was %s", record.client, record.tag,
diff --git a/tb/dmc_tb_pkg.sv b/tb/dmc_tb_pkg.sv
index 01312cf..10d1f8f 100644
--- a/tb/dmc_tb_pkg.sv
+++ b/tb/dmc_tb_pkg.sv
@@ -647,6 +647,87 @@ package dmc_tb_pkg;
                    largest[0], largest[1], largest[2], largest[3], COMPLETION_QUEUE_BOUND, total, shortest));
   endfunction
 
+  // Port traffic of each client, for the turn between completions and dropped requests
+  typedef struct {
+    int channel;
+    longint column;
+    longint port;
+  } port_column_t;
+
+  typedef struct {
+    bit [7:0] tag;
+    longint ready;
+    longint port;
+  } port_drop_t;
+
+  port_column_t port_columns[NUM_CLIENTS][$];
+  port_drop_t port_drops[NUM_CLIENTS][$];
+
+  // A drop that has waited one cycle takes its port in a cycle in which the turn's channel holds
+  // no head of its client (specification, Completions). The ports do not show the turn, but the
+  // head sent in the cycle before was the first waiting head in turn order, which leaves only
+  // some channels for the turn. A drop that waits although none of them holds a head is an error.
+  function automatic void check_drop_turn();
+    longint shortest;
+    int checked;
+    int passed;
+    shortest = -1;
+    checked = 0;
+    passed = 0;
+    for (int c = 0; c < NUM_CHANNELS; c++)
+      foreach (completion_residency[c][i])
+        if (shortest < 0 || completion_residency[c][i].port - completion_residency[c][i].column < shortest)
+          shortest = completion_residency[c][i].port - completion_residency[c][i].column;
+    for (int n = 0; n < NUM_CLIENTS; n++) begin
+      bit [NUM_CHANNELS-1:0] heads[longint];
+      int sent[longint];
+
+      // heads waiting in each cycle, and what the port sent
+      foreach (port_columns[n][i]) begin
+        for (longint t = port_columns[n][i].column + shortest; t <= port_columns[n][i].port; t++) begin
+          if (!heads.exists(t))
+            heads[t] = '0;
+          heads[t][port_columns[n][i].channel] = 1'b1;
+        end
+        sent[port_columns[n][i].port] = port_columns[n][i].channel;
+      end
+      foreach (port_drops[n][i]) begin
+        sent[port_drops[n][i].port] = -1;
+        if (heads.exists(port_drops[n][i].port))
+          passed++;
+      end
+
+      foreach (port_drops[n][i])
+        for (longint t = port_drops[n][i].ready; t + 1 < port_drops[n][i].port; t++)
+          if (sent.exists(t) && sent[t] >= 0 && sent.exists(t + 1) && sent[t + 1] >= 0) begin
+            bit [NUM_CHANNELS-1:0] earlier;
+            bit [NUM_CHANNELS-1:0] later;
+            bit turn_held;
+            checked++;
+            earlier = heads.exists(t) ? heads[t] : '0;
+            earlier[sent[t]] = 1'b1;
+            later = heads.exists(t + 1) ? heads[t + 1] : '0;
+            turn_held = 1'b0;
+            for (int turn = 0; turn < NUM_CHANNELS; turn++) begin
+              int first;
+              first = -1;
+              for (int k = NUM_CHANNELS - 1; k >= 0; k--)
+                if (earlier[(turn + k) % NUM_CHANNELS])
+                  first = (turn + k) % NUM_CHANNELS;
+              if (first == sent[t] && later[(turn + 1) % NUM_CHANNELS])
+                turn_held = 1'b1;
+            end
+            if (!turn_held) begin
+              fail($sformatf("client %0d tag 0x%02h: drop waited at cycle %0d behind channel %0d's completion, one cycle after channel %0d's, with no head of its client on the turn's channel",
+                             n, port_drops[n][i].tag, t + 1, sent[t + 1], sent[t]));
+              break;
+            end
+          end
+    end
+    note($sformatf("drop turn: %0d drops sent ahead of a waiting head, %0d later cycles of waiting checked", passed,
+                   checked));
+  endfunction
+
   // every accepted request has completed
   function automatic void expect_drained(string where);
     for (int n = 0; n < NUM_CLIENTS; n++)
diff --git a/tb/dmc_test.sv b/tb/dmc_test.sv
index f35fd62..1907dc2 100644
--- a/tb/dmc_test.sv
+++ b/tb/dmc_test.sv
@@ -1018,6 +1018,24 @@ class dmc_test;
                      slot_of(start)));
   endtask
 
+  // A best-effort request that finds an older request of its client to the same address among
+  // the heads, that one not best effort, is not backfilled ahead of it in another client's window
+  // (specification, Ordering). A second older head to another bank sits between the two, so the
+  // younger one holds the client's third head entry.
+  task same_address_backfill(input int channel, input int client, input int window_owner);
+    retire_event_t results[$];
+    longint start;
+    window_case("best effort behind its own address", channel, window_owner,
+                '{'{client, 5, 30, 7, 0, 0, 0}, '{client, 6, 31, 8, 0, 0, 1}, '{client, 5, 30, 7, 0, 1, 2}}, start,
+                results);
+    if (results[2].column <= results[0].column)
+      fail($sformatf("best effort behind its own address: client %0d's best-effort read was served at cycle %0d in slot %0d, ahead of its older read to that address at cycle %0d",
+                     client, results[2].column, results[2].slot, results[0].column));
+    else
+      note($sformatf("best effort behind its own address: client %0d's reads served at cycles %0d and %0d, the second in slot %0d",
+                     client, results[0].column, results[2].column, results[2].slot));
+  endtask
+
   task test_reclaim();
     build_table(short_timing(), '1);
     configure(short_timing(), "reclaim table");
@@ -1025,6 +1043,7 @@ class dmc_test;
     start_schedule();
     anchor_phase(0, 1);
     reclaim_cases(0, 1);
+    same_address_backfill(0, 3, 1);
     expect_alarms(32'd0, ALARM_BITS, "reclaim");
 
     // A read-to-write turnaround longer than the leftover keeps a best-effort write hit to the
@@ -1161,6 +1180,7 @@ class dmc_test;
       anchor_phase(0, 1);
       activate_pair("tRC, two owners", 0, mixed, 2, 80);
       activate_pair("tRC, one owner", 0, shared, 4, 90);
+      activate_pair_next("tRC on channel 1", 1, 1, 100);
     end
     expect_alarms(32'd0, ALARM_BITS, "tRC");
   endtask
@@ -1220,6 +1240,15 @@ class dmc_test;
                      bound - start - window));
   endtask
 
+  // the same pair in the next two slots that are not refresh slots
+  task activate_pair_next(input string name, input int channel, input int bank, input int row);
+    int slot;
+    slot = slot_of(bench.cycle + 4 * longint'(timing.window_length));
+    while (slot == SLOT_ENTRIES - 1 || slot_refresh(slot, channel) || slot_refresh(slot + 1, channel))
+      slot = (slot + 1) % SLOT_ENTRIES;
+    activate_pair(name, channel, slot, bank, row);
+  endtask
+
   // tracker records: floods, 256 outstanding on one channel, reuse after out-of-order retirement
   task test_tracker();
     retire_event_t retired;
@@ -1724,6 +1753,7 @@ class dmc_test;
     if (bench.dfi_lp_ctrl_req != '0)
       fail("low power: dfi_lp_ctrl_req still high after lp_request was cleared");
     wait_cycles(300);
+    low_power_after_refresh(1);
     start_schedule();
     anchor_phase(0, 3);
     traffic('1, '1);
@@ -1787,6 +1817,56 @@ class dmc_test;
     end
   endtask
 
+  // Low power is entered again right after the REFab that interrupted it and left at once, so
+  // the CAS that restarts the WCK falls due inside that REFab's tRFC.
+  task low_power_after_refresh(input int channel);
+    int refreshes;
+    int waited;
+    longint refreshed;
+    longint left;
+    longint restarted;
+    lp_bit = 1'b1;
+    write_control();
+    refreshes = refresh_count[channel];
+    waited = 0;
+    while (!(refresh_count[channel] != refreshes && bench.dfi_lp_ctrl_req[channel])
+           && waited < 2 * int'(timing.t_refi)) begin
+      wait_cycles(1);
+      waited++;
+    end
+    lp_bit = 1'b0;
+    fork
+      write_control();
+      begin
+        waited = 0;
+        while (bench.dfi_lp_ctrl_req[channel] && waited < 200) begin
+          wait_cycles(1);
+          waited++;
+        end
+        left = bench.cycle;
+      end
+    join
+    wait_cycles(int'(timing.t_rfc) + 20);
+
+    refreshed = -1;
+    restarted = -1;
+    foreach (command_log[channel][i])
+      if (command_log[channel][i].kind == COMMAND_REFRESH_ALL && command_log[channel][i].cycle < left)
+        refreshed = command_log[channel][i].cycle;
+      else if (command_log[channel][i].kind == COMMAND_CAS && command_log[channel][i].cycle >= left && restarted < 0)
+        restarted = command_log[channel][i].cycle;
+    if (refreshed < 0 || restarted < 0) begin
+      fail($sformatf("low power after a refresh: channel %0d shows no REFab before cycle %0d or no CAS after it", channel,
+                     left));
+      return;
+    end
+    note($sformatf("low power after a refresh: channel %0d REFab at cycle %0d, low power left %0d cycles later, CAS %0d cycles after the REFab (tRFC %0d)",
+                   channel, refreshed, left - refreshed, restarted - refreshed, timing.t_rfc));
+    if (left - refreshed >= longint'(timing.t_rfc))
+      fail($sformatf("low power after a refresh: channel %0d left low power %0d cycles after its REFab, outside tRFC %0d",
+                     channel, left - refreshed, timing.t_rfc));
+  endtask
+
   task expect_counts(input int errors_expected, input int warnings_expected, input int infos_expected,
                      input string what);
     apb.expect_read(ADDRESS_ERROR_COUNT, 32'(errors_expected), 32'h0000_FFFF, {what, ": error count"});
