module dmc_reference_model
  import dmc_pkg::*;
  import dmc_tb_pkg::*;
(
  input  logic                              clk,
  input  longint                            cycle,
  input  logic [NUM_CLIENTS-1:0]            req_valid,
  input  logic [NUM_CLIENTS-1:0][79:0]      req_data,
  input  logic [NUM_CLIENTS-1:0]            cpl_valid,
  input  logic [NUM_CLIENTS-1:0][23:0]      cpl_data
);

  localparam int COLUMN_LATENCY_MIN = 4;
  localparam int COMPLETION_LATENCY_MAX = 16;

  // A dropped request is decoded in the cycle after the edge that samples it and waits in its
  // ingress entry from the next edge, so the port register can load its completion two edges
  // after the request at the earliest.
  localparam int DROP_INGRESS_LATENCY = 2;

  typedef struct {
    command_event_t command;
    bit claimed;
  } column_entry_t;

  column_entry_t columns[NUM_CHANNELS][$];

  logic [NUM_CLIENTS-1:0] sampled_req_valid;
  logic [NUM_CLIENTS-1:0][79:0] sampled_req_data;
  logic [NUM_CLIENTS-1:0] sampled_cpl_valid;
  logic [NUM_CLIENTS-1:0][23:0] sampled_cpl_data;
  longint sampled_cycle;

  initial begin
    sampled_req_valid = '0;
    sampled_cpl_valid = '0;
    sampled_req_data = '0;
    sampled_cpl_data = '0;
    sampled_cycle = 0;
  end

  always @(posedge clk) begin
    sampled_req_valid <= req_valid;
    sampled_req_data <= req_data;
    sampled_cpl_valid <= cpl_valid;
    sampled_cpl_data <= cpl_data;
    sampled_cycle <= cycle;
  end

  // request at the port
  function automatic void accept(int client, logic [79:0] word, longint now);
    request_record_t record;
    logic [71:0] payload;
    logic [71:0] corrected;
    bit single;
    bit double;
    int key;
    if (reset_settling(now))
      return;
    secded_decode(word[71:0], word[79:72], REQ_PAYLOAD_WIDTH, corrected, single, double);
    payload = double ? word[71:0] : corrected;
    record.client = client;
    record.tag = payload[49:42];
    record.channel = int'(payload[ADDR_CHANNEL_LSB +: 2]);
    record.bank = int'(payload[ADDR_BANK_LSB +: BANK_WIDTH]);
    record.row = int'(payload[ADDR_ROW_LSB +: ROW_WIDTH]);
    record.column = int'(payload[ADDR_COL_LSB +: COL_WIDTH]);
    record.write = payload[40];
    record.best_effort = payload[41];
    record.sent = now;
    record.dropped = 1'b0;

    // an uncorrectable request is answered on req_error and gets no completion
    if (double) begin
      if (core_in_reset)
        fail($sformatf("client %0d: request taken while the core is in reset", client));
      accepted_count[client]++;
      return;
    end
    if (payload[39:ADDR_RANGE_LSB] != '0 || payload[71:50] != '0) begin
      record.status = STATUS_DROPPED_ADDRESS;
      record.dropped = 1'b1;
    end else begin
      record.status = single ? STATUS_DONE_CORRECTED_REQUEST : STATUS_DONE;
    end
    record.late_drop = 1'b0;
    record.idle_reported = 1'b0;
    key = client * 256 + int'(record.tag);
    if (!record.dropped && status_override.exists(key)) begin
      int value;
      value = status_override[key];
      status_override.delete(key);
      if (value < 0) begin
        accepted_count[client]++;
        leaked_records[client]++;
        return;
      end
      record.status = value;
      record.dropped = value[2];
      record.late_drop = value[2];
    end
    record.ahead = record.dropped ? 0 : outstanding_on(client, record.channel);

    // with a tracker record free the request reaches its channel without waiting for a retirement
    record.prompt = outstanding_held(client) + leaked_records[client] < TRACKER_CREDITS;
    if (core_in_reset)
      fail($sformatf("client %0d: request taken while the core is in reset", client));
    outstanding[client].push_back(record);
    accepted_count[client]++;
  endfunction

  // completion at the port
  function automatic void complete(int client, logic [23:0] data, longint now);
    completion_t completion;
    int found;
    request_record_t record;
    bit drop_status;
    completion = completion_t'(data);
    drop_status = completion.status[2];
    if (reset_settling(now))
      return;
    completion_total++;
    if (core_in_reset)
      fail($sformatf("client %0d: completion during core reset", client));

    if (completion.status == STATUS_DROPPED_UNCORRECTABLE_REQUEST) begin
      fail($sformatf("client %0d: completion with tag 0x%02h channel %0d and status DROPPED_UNCORRECTABLE_REQUEST, which is answered on req_error alone",
                     client, completion.tag, completion.channel));
      return;
    end

    found = -1;
    foreach (outstanding[client][i])
      if (found < 0 && outstanding[client][i].tag == completion.tag && outstanding[client][i].dropped == drop_status)
        found = i;
    if (found < 0) begin
      fail($sformatf("client %0d: completion with tag 0x%02h status %0d matches no outstanding request", client,
                     completion.tag, completion.status));
      return;
    end
    record = outstanding[client][found];

    if (int'(completion.status) != record.status)
      fail($sformatf("client %0d tag 0x%02h: status %0d, expected %0d", client, record.tag, completion.status,
                     record.status));
    if (int'(completion.channel) != record.channel)
      fail($sformatf("client %0d tag 0x%02h: channel %0d, expected %0d", client, record.tag, completion.channel,
                     record.channel));

    if (record.dropped) begin
      if (completion.slot != '0 || completion.row_hit || completion.backfill)
        fail($sformatf("client %0d tag 0x%02h: dropped with slot %0d, row_hit %0b, backfill %0b", client, record.tag,
                       completion.slot, completion.row_hit, completion.backfill));
      if (!record.late_drop && now - record.sent < DROP_INGRESS_LATENCY)
        fail($sformatf("client %0d tag 0x%02h: drop reported %0d cycles after the request, before its ingress entry",
                       client, record.tag, now - record.sent));
      if (!record.late_drop && now - record.sent > drop_latency_largest)
        drop_latency_largest = now - record.sent;
      if (!record.late_drop)
        port_drops[client].push_back('{record.tag, record.sent + DROP_INGRESS_LATENCY, now, turn_epoch});
      dropped_count[client]++;
    end else begin
      retire(record, completion, now);
    end
    outstanding[client].delete(found);
    completed_count[client]++;
  endfunction

  // a served request: its column command, the fields, and the order among its own client's requests
  function automatic void retire(request_record_t record, completion_t completion, longint now);
    int match;
    command_event_t command;
    retire_event_t event_out;

    if (completion.write != record.write)
      fail($sformatf("client %0d tag 0x%02h: write flag %0b, expected %0b", record.client, record.tag,
                     completion.write, record.write));

    match = -1;
    foreach (columns[record.channel][i]) begin
      command = columns[record.channel][i].command;
      if (match < 0 && !columns[record.channel][i].claimed && command.bank == record.bank
          && command.row == record.row && command.column == record.column
          && (command.kind == COMMAND_WRITE) == record.write
          && command.cycle >= record.sent + COLUMN_LATENCY_MIN && command.cycle <= now)
        match = i;
    end
    if (match < 0) begin
      fail($sformatf("client %0d tag 0x%02h: completed, but no %s to channel %0d bank %0d row 0x%05h column %0d was seen",
                     record.client, record.tag, record.write ? "WR16" : "RD16", record.channel, record.bank,
                     record.row, record.column));
      return;
    end
    columns[record.channel][match].claimed = 1'b1;
    command = columns[record.channel][match].command;
    completion_residency[record.channel].push_back('{command.cycle, now});
    port_columns[record.client].push_back('{record.channel, command.cycle, now, turn_epoch});

    if (completion.row_hit != !command.opened)
      fail($sformatf("client %0d tag 0x%02h: row_hit %0b, but the row was %s", record.client, record.tag,
                     completion.row_hit, command.opened ? "opened for it" : "already open"));

    foreach (outstanding[record.client][i]) begin
      request_record_t older;
      older = outstanding[record.client][i];
      if (older.sent < record.sent && !older.dropped && older.channel == record.channel && older.bank == record.bank
          && older.row == record.row && older.column == record.column)
        fail($sformatf("client %0d tag 0x%02h passed the older tag 0x%02h to the same address", record.client,
                       record.tag, older.tag));
    end

    event_out.client = record.client;
    event_out.channel = record.channel;
    event_out.sent = record.sent;
    event_out.column = command.cycle;
    event_out.slot = int'(completion.slot);
    event_out.backfill = completion.backfill;
    event_out.best_effort = record.best_effort;
    event_out.ahead = record.ahead;
    event_out.prompt = record.prompt;
    slot_retire_events.push_back(event_out);
    latency_retire_events.push_back(event_out);
    retired_by_tag[record.client][int'(record.tag)] = event_out;
  endfunction

  // a request is timed by the edge that samples it, a completion or command by the edge that loads it
  always @(negedge clk) begin
    longint now;
    completion_t port_completion;
    now = sampled_cycle;

    if (outputs_valid) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        while (column_events[c].size() > 0) begin
          column_entry_t entry;
          entry.command = column_events[c].pop_front();
          entry.claimed = 1'b0;
          columns[c].push_back(entry);
          column_total++;
        end
      end

      for (int n = 0; n < NUM_CLIENTS; n++)
        if (sampled_req_valid[n])
          accept(n, sampled_req_data[n], now + 1);

      for (int n = 0; n < NUM_CLIENTS; n++)
        if (sampled_cpl_valid[n])
          complete(n, sampled_cpl_data[n], now);

      // column commands that no completion claimed, none owed across a core reset
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (core_in_reset)
          columns[c].delete();
        while (columns[c].size() > 0 && (columns[c][0].claimed
                                          || now - columns[c][0].command.cycle > COMPLETION_LATENCY_MAX)) begin
          if (!columns[c][0].claimed)
            fail($sformatf("channel %0d: %s bank %0d row 0x%05h column %0d at cycle %0d has no completion", c,
                           columns[c][0].command.kind == COMMAND_WRITE ? "WR16" : "RD16", columns[c][0].command.bank,
                           columns[c][0].command.row, columns[c][0].command.column, columns[c][0].command.cycle));
          void'(columns[c].pop_front());
        end
      end

      // A drop past its ingress latency may wait only in a cycle in which its port sends another
      // completion of its client. Another drop is accepted as well, because two waiting drops
      // cannot both be sent in one cycle.
      for (int n = 0; n < NUM_CLIENTS; n++)
        foreach (outstanding[n][i])
          if (!core_in_reset && outstanding[n][i].dropped && !outstanding[n][i].late_drop
              && now - outstanding[n][i].sent >= DROP_INGRESS_LATENCY) begin
            port_completion = completion_t'(sampled_cpl_data[n]);
            if (!sampled_cpl_valid[n]) begin
              if (!outstanding[n][i].idle_reported)
                fail($sformatf("client %0d tag 0x%02h: drop waited at cycle %0d, %0d cycles after the request, with its port idle",
                               n, outstanding[n][i].tag, now, now - outstanding[n][i].sent));
              outstanding[n][i].idle_reported = 1'b1;
            end else if (port_completion.status[2]) begin
              drop_waits_behind_drops++;
            end else begin
              drop_waits_behind_columns++;
            end
          end
    end
  end

endmodule
