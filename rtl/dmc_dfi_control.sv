module dmc_dfi_control
  import dmc_pkg::*;
#(
  parameter int CTRLUPD_MIN_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic dfi_init_complete,
  input  logic dfi_ctrlupd_ack,
  input  logic dfi_phyupd_req,
  input  logic dfi_lp_ctrl_ack,
  input  logic lp_request,
  input  logic run,
  input  logic ready,
  input  logic window_active,
  input  logic target_busy,
  input  logic refresh_idle,
  input  logic rows_open,
  input  logic update_wanted,
  input  logic phy_update_open,
  input  logic bus_free,
  output logic dfi_init_start,
  output logic dfi_ctrlupd_req,
  output logic dfi_phyupd_ack,
  output logic dfi_lp_ctrl_req,
  output logic init_done,
  output logic update_taken,
  output logic precharge_wanted,
  output logic wck_stop,
  output logic quiet
);

  localparam int COUNT_WIDTH = $clog2(UPDATE_MAX_CYCLES);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_CONTROLLER_UPDATE,
    STATE_PHY_UPDATE,
    STATE_LOW_POWER,
    STATE_WAKE
  } state_t;

  typedef enum logic [1:0] {
    KIND_CONTROLLER,
    KIND_PHY,
    KIND_LOW_POWER
  } kind_t;

  state_t state;
  state_t state_next;
  kind_t kind;
  logic init_complete;
  logic init_sampled;
  logic ctrlupd_ack;
  logic phyupd_req;
  logic lp_ctrl_ack;
  logic [COUNT_WIDTH-1:0] update_count;
  logic acknowledged;
  logic update_finished;
  logic idle_stopped;
  logic phy_allowed;
  logic low_power_allowed;

  // registered PHY inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_complete <= 1'b0;
      ctrlupd_ack <= 1'b0;
      phyupd_req <= 1'b0;
      lp_ctrl_ack <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
      ctrlupd_ack <= dfi_ctrlupd_ack;
      phyupd_req <= dfi_phyupd_req;
      lp_ctrl_ack <= dfi_lp_ctrl_ack;
    end
  end

  // PHY initialisation after reset
  // The start is decided one cycle late, once init_complete holds a sample of the port, so
  // that a PHY that kept its state through a core reset sees no start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_sampled <= 1'b0;
      dfi_init_start <= 1'b0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_sampled <= 1'b1;
      dfi_init_start <= init_sampled & ~init_complete;
      init_done <= init_sampled & init_complete;
    end
  end

  // update and low-power handshakes
  assign idle_stopped = ready & ~run & ~window_active & ~target_busy & refresh_idle;
  assign phy_allowed = ready & ~target_busy & (phy_update_open | idle_stopped);
  // Low power waits for a PREab while any bank is open. The refresh block issues it, and the
  // trackers show every bank closed once the PREab is on DFI.
  assign precharge_wanted = lp_request & idle_stopped & rows_open;
  assign low_power_allowed = lp_request & idle_stopped & ~rows_open;

  assign update_taken = (state == STATE_IDLE) & update_wanted;

  // The request falls after UPDATE_MAX_CYCLES cycles even while the PHY still acknowledges, so
  // that the update ends inside the REFab's t_rfc.
  assign update_finished = (update_count == COUNT_WIDTH'(UPDATE_MAX_CYCLES - 1))
                         | ((update_count >= COUNT_WIDTH'(CTRLUPD_MIN_CYCLES)) & acknowledged & ~ctrlupd_ack);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (update_wanted || (phyupd_req && phy_allowed) || low_power_allowed) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (bus_free) begin
          case (kind)
            KIND_CONTROLLER: state_next = STATE_CONTROLLER_UPDATE;
            KIND_PHY: state_next = STATE_PHY_UPDATE;
            default: state_next = STATE_LOW_POWER;
          endcase
        end
      end
      STATE_CONTROLLER_UPDATE: begin
        if (update_finished) begin
          state_next = STATE_IDLE;
        end
      end
      // the port itself, so that the acknowledge falls in the cycle after the request
      STATE_PHY_UPDATE: begin
        if (!dfi_phyupd_req) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_LOW_POWER: begin
        if (!low_power_allowed) begin
          state_next = STATE_WAKE;
        end
      end
      default: begin
        if (!lp_ctrl_ack) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // Quiet and the handshake requests are flops of the next state, because quiet holds back
  // every head's command in stage two and a decode of the state would add to that path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      quiet <= 1'b0;
      dfi_ctrlupd_req <= 1'b0;
      dfi_phyupd_ack <= 1'b0;
      dfi_lp_ctrl_req <= 1'b0;
    end else begin
      state <= state_next;
      quiet <= state_next != STATE_IDLE;
      dfi_ctrlupd_req <= state_next == STATE_CONTROLLER_UPDATE;
      dfi_phyupd_ack <= state_next == STATE_PHY_UPDATE;
      dfi_lp_ctrl_req <= state_next == STATE_LOW_POWER;
    end
  end

  // The WCK stops in the drain cycle, ahead of dfi_lp_ctrl_req.
  assign wck_stop = ((state == STATE_DRAIN) & (kind == KIND_LOW_POWER)) | (state == STATE_LOW_POWER);

  // update kind and controller update count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= KIND_CONTROLLER;
      update_count <= '0;
      acknowledged <= 1'b0;
    end else begin
      if (state == STATE_IDLE) begin
        if (update_wanted) begin
          kind <= KIND_CONTROLLER;
        end else if (phyupd_req && phy_allowed) begin
          kind <= KIND_PHY;
        end else if (low_power_allowed) begin
          kind <= KIND_LOW_POWER;
        end
      end
      if (state == STATE_DRAIN) begin
        update_count <= '0;
        acknowledged <= 1'b0;
      end else if (state == STATE_CONTROLLER_UPDATE) begin
        update_count <= update_count + 1'b1;
        if (ctrlupd_ack) begin
          acknowledged <= 1'b1;
        end
      end
    end
  end

endmodule
