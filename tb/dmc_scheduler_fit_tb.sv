module dmc_scheduler_fit_tb;
  import dmc_pkg::*;
  import dmc_tb_pkg::*;

  localparam int HEADS = NUM_CLIENTS * HEAD_ENTRIES;
  localparam int READY_TIMEOUT = 5000;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_LEAD = 8;
  localparam int STOPPED_CYCLES = 24;
  localparam int PREPARE_WINDOW = 100;
  localparam int PREPARE_CLIENT = 1;
  localparam int PROBE_EXTRA = 3;

  // a head written before the strobe
  localparam int BEFORE_STROBE = -3;

  typedef enum int {
    HIT_READ,
    HIT_WRITE,
    CLOSED_READ,
    CLOSED_WRITE,
    MISS_READ,
    MISS_WRITE
  } access_class_t;

  typedef struct {
    int client;
    access_class_t kind;
    bit best_effort;
    int bank;
    int row;
    int column;
    int arrival;
  } access_t;

  typedef struct {
    longint cycle;
    command_kind_t kind;
    int bank;
    int row;
    int column;
  } command_t;

  typedef struct {
    longint cycle;
    int client;
    int entry;
  } issue_t;

  typedef struct {
    longint at;
    int client;
    logic [DESC_PAYLOAD_WIDTH-1:0] desc;
  } head_write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  dram_timing_t timing_bus = RESET_TIMING;
  logic run = 1'b0;
  logic slot_strobe = 1'b0;
  logic [2:0] slot_owner = '0;
  logic slot_refresh = 1'b0;
  logic [7:0] slot_index = '0;
  logic [HEADS-1:0] head_valid = '0;
  logic [DESC_PAYLOAD_WIDTH-1:0] head_entry [HEADS];
  logic [HEADS*DESC_PAYLOAD_WIDTH-1:0] head_desc;

  logic issue_valid;
  logic [2:0] issue_client;
  logic [1:0] issue_entry;
  logic cpl_valid;
  logic [CHANNEL_COMPLETION_WIDTH-1:0] cpl_event;
  logic ready;
  logic refresh_forced;
  logic [13:0] dfi_address;
  logic dfi_cs;
  logic dfi_reset_n;
  logic dfi_wck_cs;
  logic dfi_wck_en;
  logic [1:0] dfi_wck_toggle;
  logic dfi_rddata_en;
  logic dfi_wrdata_en;
  logic dfi_init_start;
  logic dfi_ctrlupd_req;
  logic dfi_phyupd_ack;
  logic dfi_lp_ctrl_req;

  command_t observed[$];
  issue_t issued[$];
  head_write_t head_writes[$];
  command_t expected[$];

  // a bench that takes every need as longer by need_offset must fail its no-issue cases
  int need_offset = 0;

  int cases_run = 0;
  int cases_failed = 0;
  string failed_names[$];

  always #0.625 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar h = 0; h < HEADS; h++) begin : g_head_bus
    assign head_desc[h*DESC_PAYLOAD_WIDTH +: DESC_PAYLOAD_WIDTH] = head_entry[h];
  end

  dmc_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .channel_id       (2'd0),
    .timing           (timing_bus),
    .run              (run),
    .lp_request       (1'b0),
    .slot_strobe      (slot_strobe),
    .slot_owner       (slot_owner),
    .slot_refresh     (slot_refresh),
    .slot_index       (slot_index),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .head_corrected   ('0),
    .issue_valid      (issue_valid),
    .issue_client     (issue_client),
    .issue_entry      (issue_entry),
    .cpl_valid        (cpl_valid),
    .cpl_event        (cpl_event),
    .ready            (ready),
    .refresh_forced   (refresh_forced),
    .dfi_address      (dfi_address),
    .dfi_cs           (dfi_cs),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_wck_cs       (dfi_wck_cs),
    .dfi_wck_en       (dfi_wck_en),
    .dfi_wck_toggle   (dfi_wck_toggle),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_init_start   (dfi_init_start),
    .dfi_init_complete(1'b1),
    .dfi_ctrlupd_req  (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack  (1'b0),
    .dfi_phyupd_req   (1'b0),
    .dfi_phyupd_ack   (dfi_phyupd_ack),
    .dfi_lp_ctrl_req  (dfi_lp_ctrl_req),
    .dfi_lp_ctrl_ack  (1'b0)
  );

  // the same device across core resets, checking every gap
  dmc_dram_model #(
    .CHANNEL(0)
  ) u_dram (
    .clk              (clk),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .dfi_init_complete(1'b1),
    .dfi_address      (dfi_address),
    .dfi_cs           (dfi_cs),
    .dfi_wck_cs       (dfi_wck_cs),
    .dfi_wck_en       (dfi_wck_en),
    .dfi_wck_toggle   (dfi_wck_toggle),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_lp_ctrl_req  (dfi_lp_ctrl_req)
  );

  // queue heads as the partition keeps them, oldest at entry 0
  always @(posedge clk) begin
    logic [HEAD_ENTRIES-1:0] valid;
    logic [DESC_PAYLOAD_WIDTH-1:0] desc [HEAD_ENTRIES];
    if (!rst_n) begin
      head_valid <= '0;
      head_writes.delete();
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        for (int e = 0; e < HEAD_ENTRIES; e++) begin
          valid[e] = head_valid[c*HEAD_ENTRIES+e];
          desc[e] = head_entry[c*HEAD_ENTRIES+e];
        end

        // close up behind the issued head
        if (issue_valid && int'(issue_client) == c) begin
          for (int e = int'(issue_entry); e < HEAD_ENTRIES - 1; e++) begin
            valid[e] = valid[e+1];
            desc[e] = desc[e+1];
          end
          valid[HEAD_ENTRIES-1] = 1'b0;
        end

        // append at the first free entry
        foreach (head_writes[i]) begin
          if (head_writes[i].at == cycle + 1 && head_writes[i].client == c) begin
            for (int e = 0; e < HEAD_ENTRIES; e++) begin
              if (!valid[e]) begin
                valid[e] = 1'b1;
                desc[e] = head_writes[i].desc;
                break;
              end
            end
          end
        end

        for (int e = 0; e < HEAD_ENTRIES; e++) begin
          head_valid[c*HEAD_ENTRIES+e] <= valid[e];
          head_entry[c*HEAD_ENTRIES+e] <= desc[e];
        end
      end
    end
  end

  // DFI commands and issue reports, each tagged with the cycle it was seen in
  always @(posedge clk) begin
    command_kind_t kind;
    int bank;
    int row_part;
    int column;
    if (rst_n && dfi_cs) begin
      decode_command(dfi_address, kind, bank, row_part, column);
      if (kind == COMMAND_ACTIVATE_2 && observed.size() > 0 && observed[$].kind == COMMAND_ACTIVATE_1) begin
        bank = observed[$].bank;
        row_part = observed[$].row | row_part;
        observed[$].row = row_part;
      end
      observed.push_back('{cycle, kind, bank, row_part, column});
    end
    if (rst_n && issue_valid)
      issued.push_back('{cycle, int'(issue_client), int'(issue_entry)});
  end

  // the inputs written after this call are seen in cycle target
  task automatic at_cycle(longint target);
    do
      @(posedge clk);
    while (cycle + 1 < target);
  endtask

  function automatic string class_name(access_class_t kind);
    case (kind)
      HIT_READ: return "row hit read";
      HIT_WRITE: return "row hit write";
      CLOSED_READ: return "closed bank read";
      CLOSED_WRITE: return "closed bank write";
      MISS_READ: return "row miss read";
      default: return "row miss write";
    endcase
  endfunction

  function automatic bit is_write(access_class_t kind);
    return kind inside {HIT_WRITE, CLOSED_WRITE, MISS_WRITE};
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  // Need from the issue cycle of the head's next command, with every gap elapsed: cycles until
  // its column command can issue, the recovery it leaves (t_ras from its ACT-2, t_wr after a
  // write, t_rtp after a read), then t_rp. PRE to ACT-1 and ACT-2 to column take at least two
  // cycles each.
  function automatic int need(dram_timing_t t, access_class_t kind);
    int recovery;
    int closed;
    recovery = is_write(kind) ? int'(t.t_wr) : int'(t.t_rtp);
    closed = 1 + maximum(activate_gap(t) + recovery, int'(t.t_ras)) + int'(t.t_rp);
    case (kind)
      HIT_READ, HIT_WRITE: return recovery + int'(t.t_rp) + need_offset;
      CLOSED_READ, CLOSED_WRITE: return closed + need_offset;
      default: return precharge_gap(t) + closed + need_offset;
    endcase
  endfunction

  // window cycle of the column command when the first command issues in window cycle first
  function automatic int column_cycle(dram_timing_t t, access_class_t kind, int first);
    case (kind)
      HIT_READ, HIT_WRITE: return first;
      CLOSED_READ, CLOSED_WRITE: return first + 1 + activate_gap(t);
      default: return first + precharge_gap(t) + 1 + activate_gap(t);
    endcase
  endfunction

  // every command of an access at the earliest cycle that its gaps allow, the column command also
  // after the column gaps from those expected before it
  function automatic void expect_access(dram_timing_t t, access_t access, int first);
    int activate;
    int column;
    activate = first;
    column = column_cycle(t, access.kind, first);
    foreach (expected[i]) begin
      if (expected[i].kind == COMMAND_WRITE)
        column = maximum(column, int'(expected[i].cycle) + (is_write(access.kind) ? int'(t.t_ccd) : int'(t.t_wtr)));
      if (expected[i].kind == COMMAND_READ)
        column = maximum(column, int'(expected[i].cycle) + (is_write(access.kind) ? int'(t.t_rtw) : int'(t.t_ccd)));
    end
    if (access.kind inside {MISS_READ, MISS_WRITE}) begin
      expected.push_back('{first, COMMAND_PRECHARGE, access.bank, 0, 0});
      activate = first + precharge_gap(t);
    end
    if (!(access.kind inside {HIT_READ, HIT_WRITE})) begin
      expected.push_back('{activate, COMMAND_ACTIVATE_1, access.bank, access.row, 0});
      expected.push_back('{activate + 1, COMMAND_ACTIVATE_2, access.bank, access.row, 0});
    end
    expected.push_back('{column, is_write(access.kind) ? COMMAND_WRITE : COMMAND_READ,
                         access.bank, 0, access.column});
  endfunction

  function automatic string command_text(command_t command);
    case (command.kind)
      COMMAND_ACTIVATE_1: return $sformatf("ACT-1 bank %0d row 0x%05h at %0d", command.bank, command.row, command.cycle);
      COMMAND_ACTIVATE_2: return $sformatf("ACT-2 at %0d", command.cycle);
      COMMAND_READ: return $sformatf("RD16 bank %0d column %0d at %0d", command.bank, command.column, command.cycle);
      COMMAND_WRITE: return $sformatf("WR16 bank %0d column %0d at %0d", command.bank, command.column, command.cycle);
      COMMAND_PRECHARGE: return $sformatf("PRE bank %0d at %0d", command.bank, command.cycle);
      COMMAND_PRECHARGE_ALL: return $sformatf("PREab at %0d", command.cycle);
      COMMAND_REFRESH_ALL: return $sformatf("REFab at %0d", command.cycle);
      COMMAND_CAS: return $sformatf("CAS at %0d", command.cycle);
      default: return $sformatf("unknown command at %0d", command.cycle);
    endcase
  endfunction

  function automatic string list_text(command_t commands[$]);
    string text;
    if (commands.size() == 0)
      return "none";
    text = "";
    foreach (commands[i])
      text = {text, i == 0 ? "" : ", ", command_text(commands[i])};
    return text;
  endfunction

  function automatic bit same_command(command_t a, command_t b);
    if (a.cycle != b.cycle || a.kind != b.kind)
      return 1'b0;
    if (a.kind inside {COMMAND_ACTIVATE_1, COMMAND_PRECHARGE, COMMAND_READ, COMMAND_WRITE} && a.bank != b.bank)
      return 1'b0;
    if (a.kind == COMMAND_ACTIVATE_1 && a.row != b.row)
      return 1'b0;
    if (a.kind inside {COMMAND_READ, COMMAND_WRITE} && a.column != b.column)
      return 1'b0;
    return 1'b1;
  endfunction

  // commands seen from cycle from on, in cycles relative to origin
  function automatic void commands_since(longint from, longint origin, ref command_t result[$]);
    result.delete();
    foreach (observed[i])
      if (observed[i].cycle >= from) begin
        command_t shifted;
        shifted = observed[i];
        shifted.cycle = observed[i].cycle - origin;
        result.push_back(shifted);
      end
  endfunction

  function automatic logic [DESC_PAYLOAD_WIDTH-1:0] descriptor(access_t access, int stamp);
    descriptor_t value;
    value.stamp = STAMP_WIDTH'(stamp);
    value.request.record = RECORD_WIDTH'(access.client * 32 + access.bank);
    value.request.tag = TAG_WIDTH'(access.bank);
    value.request.best_effort = access.best_effort;
    value.request.write = is_write(access.kind);
    value.request.row = ROW_WIDTH'(access.row);
    value.request.bank = BANK_WIDTH'(access.bank);
    value.request.column = COL_WIDTH'(access.column);
    return value;
  endfunction

  // a head written in cycle strobe + 1 + arrival, whose earliest issue is window cycle arrival
  function automatic void write_head(access_t access, longint strobe);
    longint at;
    at = strobe + 1 + longint'(access.arrival);
    head_writes.push_back('{at, access.client, descriptor(access, int'(at))});
  endfunction

  task automatic core_reset();
    at_cycle(cycle + 1);
    rst_n <= 1'b0;
    run <= 1'b0;
    slot_strobe <= 1'b0;
    timing_bus <= RESET_TIMING;
    timing = RESET_TIMING;
    reset_asserted = cycle + 1;
    core_in_reset = 1'b1;
    at_cycle(cycle + 5);
    outputs_valid = 1'b1;
    rst_n <= 1'b1;
    at_cycle(cycle + 2);
    for (int i = 0; i < READY_TIMEOUT && !ready; i++)
      at_cycle(cycle + 2);
    if (!ready)
      $fatal(1, "fit bench: ready not raised within %0d cycles of the core reset", READY_TIMEOUT);
    core_in_reset = 1'b0;
    at_cycle(cycle + 1 + SETTLE_CYCLES);
  endtask

  task automatic set_timing(dram_timing_t t);
    at_cycle(cycle + 1);
    timing_bus <= t;
    timing = t;
    at_cycle(cycle + 4);
  endtask

  // One window of the schedule from a stop: run rises, the strobe follows, and run falls one
  // cycle before the next strobe would come, so the window runs to its end and no other starts.
  task automatic one_window(int owner, int window, access_t accesses[$], output longint strobe);
    at_cycle(cycle + 1);
    run <= 1'b1;
    strobe = cycle + 1 + RUN_LEAD;
    foreach (accesses[i])
      write_head(accesses[i], strobe);
    at_cycle(strobe);
    slot_strobe <= 1'b1;
    slot_owner <= 3'(owner);
    slot_refresh <= 1'b0;
    slot_index <= '0;
    at_cycle(strobe + 1);
    slot_strobe <= 1'b0;
    at_cycle(strobe + window - 1);
    run <= 1'b0;
    at_cycle(strobe + 3 + window + STOPPED_CYCLES);
  endtask

  // Open bank on row in an earlier window, then stop, so that every gap has elapsed when the case
  // starts. An empty reason means the bank opened as expected.
  task automatic open_bank(dram_timing_t t, int bank, int row, output string reason);
    dram_timing_t prepare;
    access_t accesses[$];
    command_t seen[$];
    longint strobe;
    prepare = t;
    prepare.window_length = 8'(PREPARE_WINDOW);
    set_timing(prepare);
    accesses.push_back('{PREPARE_CLIENT, CLOSED_READ, 1'b0, bank, row, 0, BEFORE_STROBE});
    one_window(PREPARE_CLIENT, PREPARE_WINDOW, accesses, strobe);
    commands_since(strobe, strobe + 3, seen);
    expected.delete();
    expect_access(prepare, accesses[0], 0);
    reason = "";
    if (seen.size() != expected.size()) begin
      reason = $sformatf("opening access gave %s", list_text(seen));
    end else begin
      foreach (seen[i])
        if (!same_command(seen[i], expected[i]))
          reason = $sformatf("opening access gave %s, expected %s", list_text(seen), list_text(expected));
    end
  endtask

  // One case from a core reset: an optional opening access, then one window with the given heads,
  // whose commands must be exactly those expected, in window cycles, up to the stop check's end.
  task automatic run_case(string name, dram_timing_t t, int owner, access_t accesses[$], int open_bank_number,
                          int open_row, command_t wanted[$], output bit passed);
    longint strobe;
    int errors_before;
    string reason;
    command_t seen[$];

    cases_run++;
    observed.delete();
    issued.delete();
    core_reset();
    errors_before = errors;
    reason = "";
    if (open_bank_number >= 0)
      open_bank(t, open_bank_number, open_row, reason);
    if (reason == "") begin
      set_timing(t);
      observed.delete();
      issued.delete();
      one_window(owner, int'(t.window_length), accesses, strobe);
      commands_since(strobe, strobe + 3, seen);
      if (seen.size() != wanted.size()) begin
        reason = $sformatf("expected %s, observed %s", list_text(wanted), list_text(seen));
      end else begin
        foreach (seen[i])
          if (!same_command(seen[i], wanted[i]) && reason == "")
            reason = $sformatf("expected %s, observed %s", list_text(wanted), list_text(seen));
      end
      foreach (seen[i])
        if (seen[i].cycle >= longint'(t.window_length) && reason == "")
          reason = $sformatf("%s after the window of %0d cycles", command_text(seen[i]), t.window_length);
      if (reason == "")
        reason = issue_check(accesses, wanted, strobe);
    end else begin
      reason = {"setup failed: ", reason};
    end
    if (errors != errors_before && reason == "")
      reason = $sformatf("%0d DFI rule errors", errors - errors_before);

    passed = reason == "";
    if (passed) begin
      $display("%s: PASS (observed %s)", name, list_text(seen));
    end else begin
      cases_failed++;
      failed_names.push_back(name);
      $error("%s: FAIL, %s", name, reason);
    end
  endtask

  // The same window with a longer W, only to report where the design issues a head that it
  // refused at the boundary. A probe neither passes nor fails.
  task automatic probe(string name, dram_timing_t t, int owner, access_t accesses[$], int open_bank_number,
                       int open_row);
    longint strobe;
    string reason;
    command_t seen[$];
    observed.delete();
    issued.delete();
    core_reset();
    reason = "";
    if (open_bank_number >= 0)
      open_bank(t, open_bank_number, open_row, reason);
    set_timing(t);
    observed.delete();
    one_window(owner, int'(t.window_length), accesses, strobe);
    commands_since(strobe, strobe + 3, seen);
    $display("  probe %s, W %0d: observed %s%s", name, t.window_length, list_text(seen),
             reason == "" ? "" : {" (", reason, ")"});
  endtask

  // every column command expected must be reported once as issued, naming its head
  function automatic string issue_check(access_t accesses[$], command_t wanted[$], longint strobe);
    int columns;
    columns = 0;
    foreach (wanted[i])
      if (wanted[i].kind inside {COMMAND_READ, COMMAND_WRITE})
        columns++;
    if (issued.size() != columns)
      return $sformatf("%0d issue reports for %0d column commands", issued.size(), columns);
    foreach (issued[i]) begin
      bit known;
      known = 1'b0;
      foreach (accesses[a])
        if (accesses[a].client == issued[i].client)
          known = 1'b1;
      if (!known || issued[i].entry != 0)
        return $sformatf("issue report for client %0d entry %0d at window cycle %0d", issued[i].client,
                         issued[i].entry, issued[i].cycle - strobe - 3);
    end
    return "";
  endfunction

  function automatic dram_timing_t case_timing(dram_timing_t base, int window);
    dram_timing_t t;
    t = base;
    t.window_length = 8'(window);
    t.t_refi = '1;
    t.refresh_postpone_limit = 4'd15;
    return t;
  endfunction

  // Timing set A is the reset timing, in which t_ras sets a read's recovery. Set B is shorter and
  // has t_rcd + t_rtp above t_ras, so that both terms of the need are used.
  function automatic dram_timing_t timing_set(string set_name);
    dram_timing_t t;
    t = RESET_TIMING;
    if (set_name == "B") begin
      t.t_rcd = 6'd10;
      t.t_rp = 6'd12;
      t.t_ras = 6'd14;
      t.t_rc = 7'd26;
      t.t_wr = 6'd30;
      t.t_rtp = 6'd8;
    end
    return t;
  endfunction

  // bank, rows and column of each class: a hit finds its bank open on its row, a miss on another
  function automatic access_t class_access(int client, access_class_t kind, bit best_effort, int bank, int arrival);
    return '{client, kind, best_effort, bank, 'h1234 + bank, 8 + bank, arrival};
  endfunction

  function automatic int open_row_for(access_t access);
    case (access.kind)
      HIT_READ, HIT_WRITE: return access.row;
      MISS_READ, MISS_WRITE: return access.row + 'h100;
      default: return -1;
    endcase
  endfunction

  function automatic int open_bank_for(access_t access);
    return open_row_for(access) < 0 ? -1 : access.bank;
  endfunction

  // owner head at the fit boundary, its first command in window cycle first
  task automatic owner_boundary(int case_number, string set_name, access_class_t kind, int first);
    dram_timing_t base;
    access_t owner;
    access_t accesses[$];
    int owner_need;
    bit passed;
    base = timing_set(set_name);
    owner = class_access(0, kind, 1'b0, 2, first == 0 ? BEFORE_STROBE : first);
    accesses.push_back(owner);
    owner_need = need(base, kind);
    for (int slack = 0; slack >= -1; slack--) begin
      dram_timing_t t;
      int window;
      window = first + owner_need + slack;
      t = case_timing(base, window);
      expected.delete();
      if (slack == 0)
        expect_access(t, owner, first);
      run_case($sformatf("fit case %0d set %s owner %s head %s, need %0d, W %0d: %s", case_number, set_name,
                         class_name(kind), first == 0 ? "before the strobe" : $sformatf("earliest issue %0d", first),
                         owner_need, window,
                         slack == 0 ? $sformatf("expect first command at window cycle %0d", first) : "expect no issue"),
               t, 0, accesses, open_bank_for(owner), open_row_for(owner), expected, passed);
      if (slack == 0 && !passed)
        for (int extra = 1; extra <= PROBE_EXTRA; extra++)
          probe($sformatf("case %0d set %s owner %s, earliest issue %0d", case_number, set_name, class_name(kind),
                          first), case_timing(base, window + extra), 0, accesses, open_bank_for(owner),
                open_row_for(owner));
    end
  endtask

  // Best-effort head of client 3 at the fit boundary in a window of client 0. The owner either has
  // no head or a closed bank read with room to spare.
  task automatic backfill_boundary(string label, bit owner_present, access_class_t kind, int arrival, int first);
    dram_timing_t base;
    access_t owner;
    access_t backfill;
    access_t accesses[$];
    int backfill_need;
    bit passed;
    base = timing_set("A");
    owner = class_access(0, CLOSED_READ, 1'b0, 0, BEFORE_STROBE);
    backfill = class_access(3, kind, 1'b1, 5, arrival);
    if (owner_present)
      accesses.push_back(owner);
    accesses.push_back(backfill);
    backfill_need = need(base, kind);
    for (int slack = 0; slack >= -1; slack--) begin
      dram_timing_t t;
      int window;
      window = first + backfill_need + slack;
      t = case_timing(base, window);
      expected.delete();
      if (owner_present)
        expect_access(t, owner, 0);
      if (slack == 0)
        expect_access(t, backfill, first);
      expected.sort() with (item.cycle);
      run_case($sformatf("fit case 3%s best-effort %s, %s, need %0d, W %0d: %s", label, class_name(kind),
                         owner_present ? "owner closed bank read at 0" : "owner idle", backfill_need, window,
                         slack == 0 ? $sformatf("expect first command at window cycle %0d", first) : "expect no backfill"),
               t, 0, accesses, open_bank_for(backfill), open_row_for(backfill), expected, passed);
      if (slack == 0 && !passed)
        for (int extra = 1; extra <= PROBE_EXTRA; extra++)
          probe($sformatf("case 3%s best-effort %s, earliest issue %0d", label, class_name(kind), first),
                case_timing(base, window + extra), 0, accesses, open_bank_for(backfill), open_row_for(backfill));
    end
  endtask

  // earliest issue with room to spare, to tell a late first command from a strict fit test
  task automatic earliest_issue(string label, access_t access, int first);
    dram_timing_t t;
    access_t accesses[$];
    bit passed;
    t = case_timing(RESET_TIMING, RESET_TIMING.window_length);
    accesses.push_back(access);
    expected.delete();
    expect_access(t, access, first);
    run_case($sformatf("fit case 5%s %s %s head %s, need %0d, W %0d: expect first command at window cycle %0d", label,
                       access.best_effort ? "best-effort" : "owner", class_name(access.kind),
                       access.arrival == BEFORE_STROBE ? "before the strobe" : $sformatf("earliest issue %0d", first),
                       need(t, access.kind), t.window_length, first),
             t, 0, accesses, open_bank_for(access), open_row_for(access), expected, passed);
  endtask

  // Four windows at the reset timing, owners 0 to 3, with each window's heads written before its
  // strobe. An owner head present at the strobe issues in window cycle 0. A backfill waits for the
  // owner's column command and one cycle more, because that command in the register keeps the
  // owner pending for a cycle. With no owner head it waits for window cycle 8. A head that does not
  // fit waits for a later window.
  task automatic reset_timing_run();
    dram_timing_t t;
    access_t heads[4][$];
    longint strobe;
    longint start;
    command_t seen[$];
    command_t wanted[$];
    string reason;
    int errors_before;
    int window;
    int access_end;

    t = RESET_TIMING;
    window = int'(t.window_length);
    cases_run++;
    observed.delete();
    issued.delete();
    core_reset();
    errors_before = errors;
    heads[0].push_back('{0, CLOSED_WRITE, 1'b0, 0, 'h100, 1, BEFORE_STROBE});
    heads[0].push_back('{4, CLOSED_READ, 1'b1, 1, 'h200, 2, BEFORE_STROBE});
    heads[1].push_back('{1, HIT_READ, 1'b0, 0, 'h100, 3, BEFORE_STROBE});
    heads[1].push_back('{5, MISS_WRITE, 1'b1, 1, 'h300, 4, BEFORE_STROBE});
    heads[2].push_back('{2, MISS_WRITE, 1'b0, 0, 'h101, 5, BEFORE_STROBE});
    heads[2].push_back('{6, CLOSED_WRITE, 1'b1, 2, 'h400, 6, BEFORE_STROBE});

    expected.delete();
    expect_access(t, heads[0][0], 0);
    expect_access(t, heads[0][1], column_cycle(t, CLOSED_WRITE, 0) + 2);
    expect_access(t, heads[1][0], window);
    expect_access(t, heads[1][1], window + 2);
    expect_access(t, heads[2][0], 2 * window);
    expect_access(t, heads[2][1], 3 * window + 8);
    expected.sort() with (item.cycle);
    wanted = expected;

    // four windows back to back, run falling one cycle before a fifth strobe
    at_cycle(cycle + 1);
    run <= 1'b1;
    start = cycle + 1 + RUN_LEAD;
    for (int w = 0; w < 4; w++) begin
      strobe = start + w * window;
      foreach (heads[w][i])
        write_head(heads[w][i], strobe);
      at_cycle(strobe);
      slot_strobe <= 1'b1;
      slot_owner <= 3'(w);
      slot_index <= 8'(w);
      at_cycle(strobe + 1);
      slot_strobe <= 1'b0;
    end
    at_cycle(start + 4 * window - 1);
    run <= 1'b0;
    at_cycle(start + 3 + 4 * window + STOPPED_CYCLES);

    commands_since(start, start + 3, seen);
    reason = "";
    if (seen.size() != wanted.size()) begin
      reason = $sformatf("expected %s, observed %s", list_text(wanted), list_text(seen));
    end else begin
      foreach (seen[i])
        if (!same_command(seen[i], wanted[i]) && reason == "")
          reason = $sformatf("expected %s, observed %s", list_text(wanted), list_text(seen));
    end

    // each access ends its recovery and t_rp within its window
    foreach (seen[i]) begin
      if (seen[i].kind inside {COMMAND_READ, COMMAND_WRITE}) begin
        longint base_cycle;
        base_cycle = (seen[i].cycle / window) * window;
        access_end = int'(seen[i].cycle - base_cycle) + (seen[i].kind == COMMAND_WRITE ? int'(t.t_wr) : int'(t.t_rtp))
                     + int'(t.t_rp);
        foreach (seen[a])
          if (seen[a].kind == COMMAND_ACTIVATE_2 && seen[a].bank == seen[i].bank && seen[a].cycle < seen[i].cycle
              && seen[a].cycle >= base_cycle)
            access_end = maximum(access_end, int'(seen[a].cycle - base_cycle) + int'(t.t_ras) + int'(t.t_rp));
        if (access_end > window && reason == "")
          reason = $sformatf("%s leaves recovery until window cycle %0d", command_text(seen[i]), access_end);
      end
    end
    if (issued.size() != 6 && reason == "")
      reason = $sformatf("%0d issue reports for 6 heads", issued.size());
    if (errors != errors_before && reason == "")
      reason = $sformatf("%0d DFI rule errors", errors - errors_before);

    if (reason == "") begin
      $display("fit case 4 reset timing, W %0d, four windows with owner and best-effort heads: PASS (observed %s)",
               window, list_text(seen));
    end else begin
      cases_failed++;
      failed_names.push_back("fit case 4");
      $error("fit case 4 reset timing, W %0d, four windows with owner and best-effort heads: FAIL, %s", window, reason);
    end
  endtask

  initial begin
    foreach (head_entry[h])
      head_entry[h] = '0;
    void'($value$plusargs("need_offset=%d", need_offset));

    // case 1: owner head present before the strobe
    for (int s = 0; s < 2; s++)
      for (int k = HIT_READ; k <= MISS_WRITE; k++)
        owner_boundary(1, s == 0 ? "A" : "B", access_class_t'(k), 0);

    // Case 2: owner head written later in the intake. A head has no stage-one result in the cycle
    // in which it is written, stage one registers its result at the end of that cycle, and stage
    // two loads the command register at the end of the next, so a head written in cycle h is first
    // on DFI in cycle h + 2. The strobe seen in cycle s is sampled at the end of s and window cycle 0
    // begins two edges later, in cycle s + 3. A head written in cycle s + 1 + j therefore has its
    // earliest issue in window cycle j.
    for (int j = 1; j <= 6; j++)
      for (int k = HIT_READ; k <= MISS_WRITE; k++)
        owner_boundary(2, "A", access_class_t'(k), j);

    // case 3: backfill at its fit boundary
    for (int k = HIT_READ; k <= MISS_WRITE; k++)
      backfill_boundary("a", 1'b0, access_class_t'(k), BEFORE_STROBE, 8);
    backfill_boundary("b", 1'b1, CLOSED_WRITE, BEFORE_STROBE, column_cycle(RESET_TIMING, CLOSED_READ, 0) + 2);
    backfill_boundary("b", 1'b1, MISS_WRITE, BEFORE_STROBE, column_cycle(RESET_TIMING, CLOSED_READ, 0) + 2);
    backfill_boundary("c", 1'b0, CLOSED_READ, 10, 10);
    backfill_boundary("c", 1'b1, MISS_READ, 24, 24);

    // case 4: the reset timing
    reset_timing_run();

    // case 5: earliest issue at the reset window length, owner client 0
    earliest_issue("a", class_access(0, HIT_READ, 1'b0, 2, BEFORE_STROBE), 0);
    earliest_issue("a", class_access(0, HIT_WRITE, 1'b0, 2, BEFORE_STROBE), 0);
    earliest_issue("b", class_access(0, CLOSED_READ, 1'b0, 2, 3), 3);
    earliest_issue("b", class_access(0, HIT_READ, 1'b0, 2, 3), 3);
    earliest_issue("c", class_access(3, HIT_READ, 1'b1, 5, BEFORE_STROBE), 8);
    earliest_issue("d", class_access(3, CLOSED_READ, 1'b1, 5, 10), 10);
    earliest_issue("d", class_access(3, MISS_READ, 1'b1, 5, 10), 10);

    $display("fit bench: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
    foreach (failed_names[i])
      $display("fit bench: failed %s", failed_names[i]);
    $finish;
  end

endmodule
