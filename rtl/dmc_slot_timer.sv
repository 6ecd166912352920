module dmc_slot_timer
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic                          table_valid,
  input  logic [7:0]                    window_length,

  output logic                          read_request,
  output logic [7:0]                    read_address,
  output logic                          read_ahead,
  input  logic                          read_valid,
  input  logic [NUM_CHANNELS-1:0][3:0]  read_fields,

  output logic                          running,
  output logic                          slot_strobe,
  output logic [7:0]                    slot_index,
  output logic [NUM_CHANNELS-1:0][2:0]  slot_owner,
  output logic [NUM_CHANNELS-1:0]       slot_refresh,
  output logic [NUM_CHANNELS-1:0]       owner_valid
);

  logic active;
  logic stopping;
  logic halt;
  logic in_window;
  logic fetching;
  logic [2:0] fetch_offset;
  logic [2:0] receive_offset;
  logic next_ready;
  logic [7:0] next_index;
  logic [NUM_CHANNELS-1:0][3:0] next_fields;
  logic [NUM_CHANNELS-1:0] run_open;
  logic [NUM_CHANNELS-1:0][2:0] run_following;
  logic [7:0] remaining;
  logic window_end;

  assign active = run & table_valid;
  assign window_end = running & ~stopping & active & next_ready & (remaining == '0);

  // stop at the end of the current window
  // When run is set again before that end, the fetch starts over from slot 0 there and running
  // stays 1.
  assign halt = running & (remaining == '0) & (stopping | ~active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopping <= 1'b0;
    end else if (halt) begin
      stopping <= 1'b0;
    end else if (running && !active) begin
      stopping <= 1'b1;
    end
  end

  // next entry and the seven after it, read one window ahead
  // The partition times the REFab commands of a refresh run against the run's end, so the
  // owner field of a refresh window carries the number of refresh slots that follow it in the
  // run, counted over the next seven entries.
  assign read_request = fetching;
  assign read_address = next_index + 8'(fetch_offset);
  assign read_ahead = fetch_offset != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetching <= 1'b0;
      fetch_offset <= '0;
      receive_offset <= '0;
      next_ready <= 1'b0;
      next_index <= '0;
    end else if (!running || halt) begin
      running <= active;
      fetching <= active;
      fetch_offset <= '0;
      receive_offset <= '0;
      next_ready <= 1'b0;
      next_index <= '0;
    end else begin
      if (window_end) begin
        fetching <= 1'b1;
      end else if (fetch_offset == 3'd7) begin
        fetching <= 1'b0;
      end
      if (fetching) begin
        fetch_offset <= fetch_offset + 3'd1;
      end
      if (read_valid) begin
        receive_offset <= receive_offset + 3'd1;
      end
      if (window_end) begin
        next_ready <= 1'b0;
        next_index <= next_index + 8'd1;
      end else if (read_valid && receive_offset == 3'd7) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (receive_offset == '0) begin
        next_fields <= read_fields;
        run_open <= '1;
        run_following <= '0;
      end else begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          if (run_open[c] && read_fields[c][3]) begin
            run_following[c] <= run_following[c] + 3'd1;
          end else begin
            run_open[c] <= 1'b0;
          end
        end
      end
    end
  end

  // window counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      in_window <= 1'b0;
    end else if (halt) begin
      in_window <= 1'b0;
    end else if (window_end) begin
      remaining <= window_length - 8'd1;
      in_window <= 1'b1;
    end else if (remaining != '0) begin
      remaining <= remaining - 8'd1;
    end
  end

  // One register set feeds all four partitions, so every channel sees the strobe on the
  // same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_strobe <= 1'b0;
      slot_index <= '0;
      slot_owner <= '0;
      slot_refresh <= '0;
    end else begin
      slot_strobe <= window_end;
      if (window_end) begin
        slot_index <= next_index;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          slot_owner[c] <= next_fields[c][3] ? run_following[c] : next_fields[c][2:0];
          slot_refresh[c] <= next_fields[c][3];
        end
      end
    end
  end

  assign owner_valid = {NUM_CHANNELS{in_window & running}} & ~slot_refresh;

endmodule
