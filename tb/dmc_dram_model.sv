module dmc_dram_model
  import dmc_pkg::*;
  import dmc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        rst_n,
  input  logic        dfi_init_complete,
  input  logic [13:0] dfi_address,
  input  logic        dfi_cs,
  input  logic        dfi_wck_cs,
  input  logic        dfi_wck_en,
  input  logic [1:0]  dfi_wck_toggle,
  input  logic        dfi_rddata_en,
  input  logic        dfi_wrdata_en,
  input  logic        dfi_lp_ctrl_req
);

  localparam longint NEVER = -1000000;
  localparam int REFRESH_POSTPONE_MAX = 8;
  localparam int REFRESH_PULL_IN_MAX = 8;
  localparam int PRECHARGE_GAP = 2;

  bit bank_open[NUM_BANKS];
  int bank_row[NUM_BANKS];
  bit bank_used[NUM_BANKS];
  longint bank_activate[NUM_BANKS];
  longint bank_precharge[NUM_BANKS];
  longint bank_read[NUM_BANKS];
  longint bank_write[NUM_BANKS];

  longint activate_history[4];
  longint last_activate;
  longint last_precharge;
  longint last_read;
  longint last_write;
  longint last_refresh;
  longint last_cas;

  bit activate_pending;
  int activate_bank;
  int activate_row_high;
  longint activate_first;

  bit wck_running;
  int refresh_owed;
  int refresh_timer;

  bit low_power_requested;
  longint running_refresh;
  int running_refresh_epoch;
  bit refresh_gap_reported;

  function automatic void clear_state();
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = 0;
      bank_used[b] = 1'b0;
      bank_activate[b] = NEVER;
      bank_precharge[b] = NEVER;
      bank_read[b] = NEVER;
      bank_write[b] = NEVER;
    end
    for (int i = 0; i < 4; i++)
      activate_history[i] = NEVER;
    last_activate = NEVER;
    last_precharge = NEVER;
    last_read = NEVER;
    last_write = NEVER;
    last_refresh = NEVER;
    last_cas = NEVER;
    activate_pending = 1'b0;
    wck_running = 1'b0;
    refresh_owed = 0;
    refresh_timer = 0;
    low_power_requested = 1'b0;
    running_refresh = NEVER;
    running_refresh_epoch = -1;
    refresh_gap_reported = 1'b0;
  endfunction

  initial
    clear_state();

  function automatic void gap(longint now, longint from, int minimum, string what);
    if (from != NEVER && now - from < minimum)
      fail($sformatf("channel %0d: %s gap %0d cycles at cycle %0d, minimum %0d", CHANNEL, what, now - from, now,
                     minimum));
  endfunction

  function automatic void precharge_bank(longint now, int b, string what);
    if (bank_open[b]) begin
      gap(now, bank_activate[b], timing.t_ras, $sformatf("%s bank %0d tRAS", what, b));
      gap(now, bank_write[b], timing.t_wr, $sformatf("%s bank %0d tWR", what, b));
      gap(now, bank_read[b], timing.t_rtp, $sformatf("%s bank %0d tRTP", what, b));
      bank_precharge[b] = now;
    end
    bank_open[b] = 1'b0;
  endfunction

  function automatic void publish(longint now, command_kind_t kind, int bank, int row, int column, bit opened);
    command_event_t event_out;
    event_out.cycle = now;
    event_out.channel = CHANNEL;
    event_out.kind = kind;
    event_out.bank = bank;
    event_out.row = row;
    event_out.column = column;
    event_out.opened = opened;
    if (kind == COMMAND_READ || kind == COMMAND_WRITE)
      column_events[CHANNEL].push_back(event_out);
    window_command_events.push_back(event_out);
    command_log[CHANNEL].push_back(event_out);
    if (command_log[CHANNEL].size() > 512)
      void'(command_log[CHANNEL].pop_front());
  endfunction

  // gaps from an activate count from ACT-2, gaps to an activate end at ACT-1
  function automatic void execute(longint now, command_kind_t kind, int bank, int row_part, int column);
    if (activate_pending && kind != COMMAND_ACTIVATE_2)
      fail($sformatf("channel %0d: ACT-1 at cycle %0d not followed by ACT-2", CHANNEL, activate_first));
    if (kind != COMMAND_ACTIVATE_2)
      gap(now, last_refresh, timing.t_rfc, "REFab to the next command tRFC");

    case (kind)
      COMMAND_ACTIVATE_1: begin
        if (bank_open[bank])
          fail($sformatf("channel %0d: ACT to open bank %0d (row 0x%05h) at cycle %0d", CHANNEL, bank,
                         bank_row[bank], now));
        gap(now, bank_precharge[bank], timing.t_rp, $sformatf("ACT bank %0d tRP", bank));
        gap(now, bank_activate[bank], timing.t_rc, $sformatf("ACT bank %0d tRC", bank));
        gap(now, last_activate, timing.t_rrd, "ACT tRRD");
        gap(now, activate_history[3], timing.t_faw, "ACT tFAW");
        activate_pending = 1'b1;
        activate_bank = bank;
        activate_row_high = row_part;
        activate_first = now;
      end
      COMMAND_ACTIVATE_2: begin
        if (!activate_pending || now != activate_first + 1) begin
          fail($sformatf("channel %0d: ACT-2 at cycle %0d without ACT-1 in the cycle before", CHANNEL, now));
        end else begin
          bank_open[activate_bank] = 1'b1;
          bank_row[activate_bank] = activate_row_high | row_part;
          bank_used[activate_bank] = 1'b0;
          bank_activate[activate_bank] = now;
          for (int i = 3; i > 0; i--)
            activate_history[i] = activate_history[i - 1];
          activate_history[0] = now;
          last_activate = now;
          publish(activate_first, COMMAND_ACTIVATE_1, activate_bank, bank_row[activate_bank], 0, 1'b1);
        end
        activate_pending = 1'b0;
      end
      COMMAND_READ, COMMAND_WRITE: begin
        if (!wck_running || !dfi_wck_en)
          fail($sformatf("channel %0d: column command at cycle %0d without a running WCK", CHANNEL, now));
        if (!bank_open[bank]) begin
          fail($sformatf("channel %0d: %s to closed bank %0d at cycle %0d", CHANNEL,
                         kind == COMMAND_READ ? "RD16" : "WR16", bank, now));
        end else begin
          gap(now, bank_activate[bank], timing.t_rcd, $sformatf("column bank %0d tRCD", bank));
          if (kind == COMMAND_READ) begin
            gap(now, last_read, timing.t_ccd, "RD16 to RD16 tCCD");
            gap(now, last_write, timing.t_wtr, "WR16 to RD16 tWTR");
          end else begin
            gap(now, last_write, timing.t_ccd, "WR16 to WR16 tCCD");
            gap(now, last_read, timing.t_rtw, "RD16 to WR16 tRTW");
          end
          publish(now, kind, bank, bank_row[bank], column, !bank_used[bank]);
          bank_used[bank] = 1'b1;
        end
        if (kind == COMMAND_READ) begin
          bank_read[bank] = now;
          last_read = now;
        end else begin
          bank_write[bank] = now;
          last_write = now;
        end
      end
      COMMAND_PRECHARGE: begin
        gap(now, last_precharge, PRECHARGE_GAP, "PRE to PRE");
        if (!bank_open[bank])
          fail($sformatf("channel %0d: PRE to closed bank %0d at cycle %0d", CHANNEL, bank, now));
        precharge_bank(now, bank, "PRE");
        last_precharge = now;
        publish(now, kind, bank, 0, 0, 1'b0);
      end
      COMMAND_PRECHARGE_ALL: begin
        gap(now, last_precharge, PRECHARGE_GAP, "PRE to PREab");
        for (int b = 0; b < NUM_BANKS; b++)
          precharge_bank(now, b, "PREab");
        for (int b = 0; b < NUM_BANKS; b++)
          bank_precharge[b] = now;
        last_precharge = now;
        publish(now, kind, 0, 0, 0, 1'b0);
      end
      COMMAND_REFRESH_ALL: begin
        begin
          longint closed;
          closed = NEVER;
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (bank_open[b])
              fail($sformatf("channel %0d: REFab at cycle %0d with bank %0d open", CHANNEL, now, b));
            if (bank_precharge[b] > closed)
              closed = bank_precharge[b];
          end
          gap(now, closed, timing.t_rp, "PRE to REFab tRP");
        end
        last_refresh = now;
        if (running && !core_in_reset) begin
          running_refresh = now;
          running_refresh_epoch = epoch_serial;
          refresh_gap_reported = 1'b0;
        end
        if (!core_in_reset || refresh_owed > 0)
          refresh_owed--;
        refresh_count[CHANNEL]++;
        if (refresh_owed < -REFRESH_PULL_IN_MAX)
          fail($sformatf("channel %0d: more than %0d refreshes pulled in at cycle %0d", CHANNEL, REFRESH_PULL_IN_MAX,
                         now));
        publish(now, kind, 0, 0, 0, 1'b0);
      end
      COMMAND_CAS: begin
        wck_running = 1'b1;
        last_cas = now;
        publish(now, kind, 0, 0, 0, 1'b0);
      end
      default: begin
        fail($sformatf("channel %0d: command word 0x%04h at cycle %0d is %s", CHANNEL, dfi_address, now,
                       command_word_meaning(dfi_address)));
      end
    endcase
  endfunction

  always @(posedge clk) begin
    command_kind_t kind;
    int bank;
    int row_part;
    int column;
    longint now;
    bit read_burst;
    bit write_burst;
    now = cycle;

    // refresh debt counted from the core reset release, because the recovery repays whatever was owed before
    if (!rst_n) begin
      refresh_timer = 0;
      refresh_owed = 0;
    end else if (timing.t_refi != 0) begin
      refresh_timer++;
      if (refresh_timer >= int'(timing.t_refi)) begin
        refresh_timer = 0;
        refresh_owed++;
        if (refresh_owed > REFRESH_POSTPONE_MAX)
          fail($sformatf("channel %0d: more than %0d refreshes postponed at cycle %0d", CHANNEL,
                         REFRESH_POSTPONE_MAX, now));
      end
    end

    if (outputs_valid) begin

      // Low power only with every bank closed and the WCK stopped (interface specification,
      // Handshakes), checked on the edge at which dfi_lp_ctrl_req rises.
      if (dfi_lp_ctrl_req && !low_power_requested) begin
        for (int b = 0; b < NUM_BANKS; b++)
          if (bank_open[b])
            fail($sformatf("channel %0d: dfi_lp_ctrl_req rose at cycle %0d with bank %0d open (row 0x%05h), no PREab before low power",
                           CHANNEL, now, b, bank_row[b]));
        if (dfi_wck_en)
          fail($sformatf("channel %0d: dfi_lp_ctrl_req rose at cycle %0d with the WCK running", CHANNEL, now));
      end
      low_power_requested = dfi_lp_ctrl_req;

      // While running, the owed count reaches refresh_postpone_limit at most limit x tREFI after
      // a REFab, and the forced REFab then takes the next window (specification, Refresh). One
      // window more is allowed for the pipeline.
      if (running && !core_in_reset && running_refresh_epoch == epoch_serial && !refresh_gap_reported) begin
        longint bound;
        bound = longint'(timing.refresh_postpone_limit) * longint'(timing.t_refi)
                + 2 * longint'(timing.window_length) + longint'(REFRESH_RUN_LEAD) + longint'(precharge_gap(timing));
        if (now - running_refresh > bound) begin
          fail($sformatf("channel %0d: no REFab from cycle %0d to %0d while running, limit %0d x tREFI %0d + 2 x W %0d + %0d + %0d",
                         CHANNEL, running_refresh, now, timing.refresh_postpone_limit, timing.t_refi,
                         timing.window_length, REFRESH_RUN_LEAD, precharge_gap(timing)));
          refresh_gap_reported = 1'b1;
        end
      end

      // data enables in the two cycles after a column command
      read_burst = now - last_read == 1 || now - last_read == 2;
      write_burst = now - last_write == 1 || now - last_write == 2;
      if (dfi_rddata_en != read_burst && !reset_settling(now))
        fail($sformatf("channel %0d: dfi_rddata_en %0b at cycle %0d, last RD16 at %0d", CHANNEL, dfi_rddata_en, now,
                       last_read));
      if (dfi_wrdata_en != write_burst && !reset_settling(now))
        fail($sformatf("channel %0d: dfi_wrdata_en %0b at cycle %0d, last WR16 at %0d", CHANNEL, dfi_wrdata_en, now,
                       last_write));

      // WCK follows its enable
      if (dfi_wck_cs != dfi_wck_en || dfi_wck_toggle != (dfi_wck_en ? 2'b10 : 2'b00))
        fail($sformatf("channel %0d: WCK cs %0b enable %0b toggle %02b at cycle %0d", CHANNEL, dfi_wck_cs, dfi_wck_en,
                       dfi_wck_toggle, now));
      if (!dfi_wck_en && now - last_cas > 2)
        wck_running = 1'b0;

      if (dfi_cs) begin
        decode_command(dfi_address, kind, bank, row_part, column);
        execute(now, kind, bank, row_part, column);
        command_cycles[CHANNEL].push_back(now);
        if (command_cycles[CHANNEL].size() > 256)
          void'(command_cycles[CHANNEL].pop_front());
        command_count[CHANNEL]++;
      end else begin
        if (dfi_address != '0)
          fail($sformatf("channel %0d: dfi_address 0x%04h without dfi_cs at cycle %0d", CHANNEL, dfi_address, now));
        if (activate_pending) begin
          fail($sformatf("channel %0d: ACT-1 at cycle %0d not followed by ACT-2", CHANNEL, activate_first));
          activate_pending = 1'b0;
        end
      end
    end
  end

endmodule
