module dmc_latency_monitor
  import dmc_pkg::*;
  import dmc_tb_pkg::*;
(
  input  logic   clk,
  input  longint cycle
);

  // latest column command: the n-th owned window that starts at or after the request, by its worst-case row miss
  function automatic longint deadline(int client, int channel, longint from, int count);
    longint start;
    longint window;
    int slot;
    int found;
    window = longint'(timing.window_length);
    start = phase_high + ((from - phase_high + window - 1) / window) * window;
    if (from < phase_high)
      start = phase_high - ((phase_high - from) / window) * window;
    found = 0;
    for (int step = 0; step < 2 * SLOT_ENTRIES * (count + 1); step++) begin
      slot = int'((((start - phase_high) / window) % SLOT_ENTRIES + SLOT_ENTRIES) % SLOT_ENTRIES);
      if (!slot_refresh(slot, channel) && slot_owner(slot, channel) == client) begin
        found++;
        if (found == count)
          return start + longint'(owner_column_limit(timing));
      end
      start += window;
    end
    return start;
  endfunction

  always @(negedge clk) begin
    while (latency_retire_events.size() > 0) begin
      retire_event_t retired;
      longint limit;
      retired = latency_retire_events.pop_front();
      if (!running || !phase_known || !retired.prompt || retired.sent < epoch_start || refresh_forced_expected)
        continue;
      limit = deadline(retired.client, retired.channel, retired.sent + (phase_high - phase_low), retired.ahead + 1);
      latency_checked++;
      if (retired.column - retired.sent > latency_largest[retired.client])
        latency_largest[retired.client] = retired.column - retired.sent;
      if (retired.column > limit)
        fail($sformatf("client %0d: request sent at cycle %0d to channel %0d with %0d ahead served at cycle %0d, after its bound at cycle %0d",
                       retired.client, retired.sent, retired.channel, retired.ahead, retired.column, limit));
    end
  end

endmodule
