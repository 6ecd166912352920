module dmc_command_gen
  import dmc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          channel_id,
  input  logic [7:0]                          slot,
  input  logic                                command_valid,
  input  logic                                command_precharge,
  input  logic                                command_activate,
  input  logic                                command_column,
  input  logic                                command_write,
  input  logic [BANK_WIDTH-1:0]               command_bank,
  input  logic [ROW_WIDTH-1:0]                command_row,
  input  logic [COL_WIDTH-1:0]                command_column_address,
  input  logic [2:0]                          command_client,
  input  logic [1:0]                          command_entry,
  input  logic [RECORD_WIDTH-1:0]             command_record,
  input  logic [TAG_WIDTH-1:0]                command_tag,
  input  logic                                command_corrected,
  input  logic                                command_row_hit,
  input  logic                                command_backfill,
  input  logic                                request_precharge_all,
  input  logic                                request_refresh,
  input  logic                                ready,
  input  logic                                quiet,
  input  logic                                low_power,
  input  logic                                wck_stop,
  input  logic                                refresh_done,
  output logic [13:0]                         dfi_address,
  output logic                                dfi_cs,
  output logic                                dfi_wck_cs,
  output logic                                dfi_wck_en,
  output logic [1:0]                          dfi_wck_toggle,
  output logic                                dfi_rddata_en,
  output logic                                dfi_wrdata_en,
  output logic                                issue_valid,
  output logic [2:0]                          issue_client,
  output logic [1:0]                          issue_entry,
  output logic                                cpl_valid,
  output logic [CHANNEL_COMPLETION_WIDTH-1:0] cpl_event,
  output logic                                loaded_first,
  output logic                                loaded_all,
  output logic [BANK_WIDTH-1:0]               loaded_bank,
  output logic                                second_pending
);

  localparam logic [1:0] WCK_STATIC_LOW = 2'b00;
  localparam logic [1:0] WCK_TOGGLE = 2'b10;

  logic [13:0] first_word;
  logic [13:0] second_word;
  logic [13:0] all_bank_word;
  logic [13:0] cas_word;
  logic second_valid;
  logic second_read;
  logic second_write;
  logic cas_wanted;
  logic cas_go;
  logic [1:0] read_pipe;
  logic [1:0] write_pipe;
  completion_t completion;

  // LPDDR5 command words, rising-edge beat in [6:0]
  function automatic logic [13:0] word(input logic [6:0] rising, input logic [6:0] falling);
    return {falling, rising};
  endfunction

  always_comb begin
    if (command_precharge) begin
      first_word = word(7'b1111000, {3'b000, command_bank});
    end else if (command_activate) begin
      first_word = word({command_row[17:14], 3'b111}, {command_row[13:11], command_bank});
    end else begin
      first_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_activate) begin
      second_word <= word({command_row[10:7], 3'b011}, command_row[6:0]);
    end else if (command_column) begin
      second_word <= word({command_column_address[5:3], command_column_address[0], command_write ? 3'b110 : 3'b001},
                          {1'b0, command_column_address[2:1], command_bank});
    end
  end

  // all banks in CA6 of the falling beat
  assign all_bank_word = request_precharge_all ? word(7'b1111000, 7'b1000000) : word(7'b0111000, 7'b1000000);
  assign cas_word = word(7'b1001100, 7'b0000000);

  // The WCK runs from one CAS with WS_FS until low power or reset. While the CAS is wanted,
  // second_pending holds back stage two, so the CAS takes the first free cycle after t_rfc.
  assign cas_wanted = ready & ~dfi_wck_en & ~quiet & ~low_power & refresh_done;
  assign cas_go = cas_wanted & ~command_valid & ~request_precharge_all & ~request_refresh & ~second_valid;
  assign second_pending = second_valid | cas_wanted;

  // command register
  // A column command leaves its first cycle empty and goes out alone in the second, so the
  // trackers time it as the second word of a pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cs <= 1'b0;
      dfi_address <= '0;
      second_valid <= 1'b0;
      second_read <= 1'b0;
      second_write <= 1'b0;
      loaded_first <= 1'b0;
      loaded_all <= 1'b0;
      loaded_bank <= '0;
    end else begin
      second_read <= 1'b0;
      second_write <= 1'b0;
      if (command_valid) begin
        dfi_cs <= ~command_column;
        dfi_address <= first_word;
        second_valid <= command_activate | command_column;
        second_read <= command_column & ~command_write;
        second_write <= command_column & command_write;
        loaded_first <= 1'b1;
        loaded_all <= 1'b0;
        loaded_bank <= command_bank;
      end else if (request_precharge_all || request_refresh) begin
        dfi_cs <= 1'b1;
        dfi_address <= all_bank_word;
        second_valid <= 1'b0;
        loaded_first <= 1'b1;
        loaded_all <= 1'b1;
      end else if (cas_go) begin
        dfi_cs <= 1'b1;
        dfi_address <= cas_word;
        loaded_first <= 1'b0;
      end else if (second_valid) begin
        dfi_cs <= 1'b1;
        dfi_address <= second_word;
        second_valid <= 1'b0;
        loaded_first <= 1'b0;
      end else begin
        dfi_cs <= 1'b0;
        dfi_address <= '0;
        loaded_first <= 1'b0;
      end
    end
  end

  // The issue goes to the heads in the empty first cycle, the completion a cycle later with
  // RD16 or WR16.
  assign completion.backfill = command_backfill;
  assign completion.row_hit = command_row_hit;
  assign completion.write = command_write;
  assign completion.slot = slot;
  assign completion.channel = channel_id;
  assign completion.status = command_corrected ? STATUS_DONE_CORRECTED_DESCRIPTOR : STATUS_DONE;
  assign completion.tag = command_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      issue_valid <= command_column;
      cpl_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_column) begin
      issue_client <= command_client;
      issue_entry <= command_entry;
      cpl_event <= {command_client, command_record, completion};
    end
  end

  // data enables in the two cycles after RD16 and WR16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
      write_pipe <= '0;
      dfi_rddata_en <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], second_read};
      write_pipe <= {write_pipe[0], second_write};
      dfi_rddata_en <= |read_pipe;
      dfi_wrdata_en <= |write_pipe;
    end
  end

  // WCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wck_cs <= 1'b0;
      dfi_wck_en <= 1'b0;
      dfi_wck_toggle <= WCK_STATIC_LOW;
    end else if (cas_go) begin
      dfi_wck_cs <= 1'b1;
      dfi_wck_en <= 1'b1;
      dfi_wck_toggle <= WCK_TOGGLE;
    end else if (wck_stop) begin
      dfi_wck_cs <= 1'b0;
      dfi_wck_en <= 1'b0;
      dfi_wck_toggle <= WCK_STATIC_LOW;
    end
  end

endmodule
