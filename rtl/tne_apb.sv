// ============================================================================
// tne_apb.sv : APB3 register slave with core-domain registers
// ============================================================================

module tne_apb
  import tne_pkg::*;
(
  // APB side
  input  logic                  apb_clk,
  input  logic                  apb_rst,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  apb_irq,

  // core side
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2*LINKS-1:0]    sts_lane_lock,
  input  logic [LINKS-1:0]      sts_aligned,
  input  logic [LINKS-1:0]      sts_link_up,
  input  logic [LINKS-1:0]      ev_dropped,
  input  logic [LINKS-1:0]      ev_discard,
  input  logic [LINKS-1:0]      ev_retried,
  input  logic [LINKS-1:0]      ev_rx_error,
  input  logic [LINKS-1:0]      ev_init,
  input  logic                  ev_credit_overflow,
  input  logic                  ev_slave_error,
  input  logic                  ev_master_error,
  output logic [15:0]           replay_timeout,
  output logic [33:0]           notify_base
);

  localparam logic [31:0] ID_VALUE   = 32'h544E_0001;
  localparam int          IRQ_BITS   = 19;

  localparam logic [1:0]  IDLE       = 2'd0;
  localparam logic [1:0]  WAIT       = 2'd1;
  localparam logic [1:0]  DRAIN      = 2'd2;

  // ================================================================ APB domain

  logic                  core_up;
  logic                  ack_apb;
  logic                  irq_apb;
  logic [1:0]            warm_q;
  logic [1:0]            state_q;
  logic                  req_q;
  logic [APB_ADDR_W-1:0] addr_q;
  logic                  write_q;
  logic [APB_DATA_W-1:0] wdata_q;
  logic [APB_DATA_W-1:0] rdata_core_q;
  logic                  listed;
  logic                  ack_core_q;
  logic                  irq_core_q;
  logic                  core_up_q;

  // ---------------------------------------------------------------- crossings in
  // The core reset is seen through a synchronizer, so that an access never waits
  // on a core domain that cannot answer.
  tne_sync u_core_up_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (core_up_q),
    .q   (core_up)
  );

  tne_sync u_ack_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (ack_core_q),
    .q   (ack_apb)
  );

  tne_sync u_irq_sync (
    .clk (apb_clk),
    .rst (apb_rst),
    .d   (irq_core_q),
    .q   (irq_apb)
  );

  // ---------------------------------------------------------------- address map
  always_comb begin
    listed = (apb_paddr[1:0] == 2'd0)
          && ((apb_paddr < 12'h018) || ((apb_paddr >= 12'h020) && (apb_paddr < 12'h0A0)));
  end

  // ---------------------------------------------------------------- transfer
  // After its own reset the port waits until the synchronizers carry the core
  // side's state, then decides.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      warm_q      <= 2'b00;
      state_q     <= IDLE;
      req_q       <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_irq     <= 1'b0;
    end else begin
      warm_q     <= {warm_q[0], 1'b1};
      apb_pready <= 1'b0;
      apb_irq    <= irq_apb;

      case (state_q)
        IDLE: begin
          if (apb_psel && !apb_pready && warm_q[1]) begin
            if (!core_up || !listed) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (!ack_apb) begin
              req_q   <= 1'b1;
              state_q <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!core_up) begin
            req_q       <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q     <= IDLE;
          end else if (ack_apb) begin
            req_q       <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            state_q     <= DRAIN;
          end
        end

        default: begin
          if (!ack_apb || !core_up) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      addr_q  <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
    end else if ((state_q == IDLE) && apb_psel && !apb_pready) begin
      addr_q  <= apb_paddr;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // The read data is taken straight from the core register, with only the
  // enable in front, to keep the crossing within its bound. It has no reset
  // and keeps its value after an error, where it is undefined.
  always_ff @(posedge apb_clk) begin
    if ((state_q == WAIT) && core_up && ack_apb) begin
      apb_prdata <= rdata_core_q;
    end
  end

  // ================================================================ core domain

  logic                  req_core;
  logic                  req_seen_q;
  logic                  capture;
  logic                  access_q;
  logic                  read_q;
  logic [APB_ADDR_W-1:0] addr_core_q;
  logic                  write_core_q;
  logic [APB_DATA_W-1:0] wdata_core_q;
  logic                  wr_en;
  logic [APB_DATA_W-1:0] read_value;
  logic [3:0]            status_pick_q;
  logic [15:0]           dropped_pick_q;
  logic [15:0]           retried_pick_q;
  logic [15:0]           rx_errors_pick_q;

  logic [15:0]           replay_timeout_q;
  logic [31:6]           notify_lo_q;
  logic [7:0]            notify_hi_q;
  logic [IRQ_BITS-1:0]   irq_status_q;
  logic [IRQ_BITS-1:0]   irq_enable_q;
  logic [15:0]           dropped_q   [LINKS];
  logic [15:0]           retried_q   [LINKS];
  logic [15:0]           rx_errors_q [LINKS];

  logic [3:0]            status_q       [LINKS];
  logic [LINKS-1:0]      ev_dropped_q;
  logic [LINKS-1:0]      ev_discard_q;
  logic [LINKS-1:0]      ev_retried_q;
  logic [LINKS-1:0]      ev_rx_error_q;
  logic [LINKS-1:0]      ev_init_q;
  logic                  ev_credit_overflow_q;
  logic                  ev_slave_error_q;
  logic                  ev_master_error_q;
  logic [IRQ_BITS-1:0]   irq_event;

  tne_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_q),
    .q   (req_core)
  );

  // ---------------------------------------------------------------- core state for the APB side
  // The reset net fans out over the whole strip. A register of its own, placed
  // by its synchronizer, keeps the crossing path short.
  always_ff @(posedge clk) begin
    core_up_q <= !rst;
  end

  // ---------------------------------------------------------------- request and acknowledge
  // The APB address and data hold still from the request until the
  // acknowledge returns. They are copied into core registers in the first
  // cycle of the request and decoded only from the copies, so that each
  // crossing path ends at the first flip-flop.
  assign capture = req_core && !req_seen_q;
  assign wr_en   = access_q && write_core_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_q <= 1'b0;
      access_q   <= 1'b0;
      read_q     <= 1'b0;
      ack_core_q <= 1'b0;
    end else begin
      req_seen_q <= req_core;
      access_q   <= capture;
      read_q     <= access_q;
      ack_core_q <= req_core && (read_q || ack_core_q);
    end
  end

  // The read data is what the APB side takes on the acknowledge. It has no
  // reset, so that it holds still from before the acknowledge rises until
  // the APB side has dropped it, also across a core reset: a read answered
  // before the reset ends with its value, one not yet answered with PSLVERR.
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_core_q <= write_core_q ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      addr_core_q  <= addr_q;
      write_core_q <= write_q;
      wdata_core_q <= wdata_q;
    end
  end

  // ---------------------------------------------------------------- status inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINKS; l++) begin
        status_q[l] <= 4'd0;
      end
      ev_dropped_q         <= '0;
      ev_discard_q         <= '0;
      ev_retried_q         <= '0;
      ev_rx_error_q        <= '0;
      ev_init_q            <= '0;
      ev_credit_overflow_q <= 1'b0;
      ev_slave_error_q     <= 1'b0;
      ev_master_error_q    <= 1'b0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        status_q[l] <= {sts_link_up[l], sts_aligned[l], sts_lane_lock[2*l +: 2]};
      end
      ev_dropped_q         <= ev_dropped;
      ev_discard_q         <= ev_discard;
      ev_retried_q         <= ev_retried;
      ev_rx_error_q        <= ev_rx_error;
      ev_init_q            <= ev_init;
      ev_credit_overflow_q <= ev_credit_overflow;
      ev_slave_error_q     <= ev_slave_error;
      ev_master_error_q    <= ev_master_error;
    end
  end

  // ---------------------------------------------------------------- read mux
  // The per-link registers are picked a cycle ahead, because they gather
  // from across the die and the whole mux does not fit one core cycle.
  always_ff @(posedge clk) begin
    if (access_q) begin
      status_pick_q    <= status_q[addr_core_q[4:2]];
      dropped_pick_q   <= dropped_q[addr_core_q[4:2]];
      retried_pick_q   <= retried_q[addr_core_q[4:2]];
      rx_errors_pick_q <= rx_errors_q[addr_core_q[4:2]];
    end
  end

  always_comb begin
    read_value = '0;
    case (addr_core_q[7:5])
      3'd0: begin
        case (addr_core_q[4:2])
          3'd0:    read_value = ID_VALUE;
          3'd1:    read_value = {16'd0, replay_timeout_q};
          3'd2:    read_value = {notify_lo_q, 6'd0};
          3'd3:    read_value = {24'd0, notify_hi_q};
          3'd4:    read_value = 32'(irq_status_q);
          3'd5:    read_value = 32'(irq_enable_q);
          default: read_value = '0;
        endcase
      end
      3'd1:    read_value = {28'd0, status_pick_q};
      3'd2:    read_value = {16'd0, dropped_pick_q};
      3'd3:    read_value = {16'd0, retried_pick_q};
      3'd4:    read_value = {16'd0, rx_errors_pick_q};
      default: read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------- registers
  always_comb begin
    irq_event[LINKS-1:0]       = ev_dropped_q | ev_discard_q;
    irq_event[2*LINKS-1:LINKS] = ev_init_q;
    irq_event[16]              = ev_credit_overflow_q;
    irq_event[17]              = ev_slave_error_q;
    irq_event[18]              = ev_master_error_q;
  end

  // An event in the cycle of its bit's write-one-to-clear leaves the bit set
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_timeout_q <= 16'(REPLAY_TIMEOUT_RESET);
      notify_lo_q      <= '0;
      notify_hi_q      <= '0;
      irq_status_q     <= '0;
      irq_enable_q     <= '0;
      irq_core_q       <= 1'b0;
    end else begin
      if (wr_en && (addr_core_q == 12'h004)) begin
        replay_timeout_q <= wdata_core_q[15:0];
      end
      if (wr_en && (addr_core_q == 12'h008)) begin
        notify_lo_q <= wdata_core_q[31:6];
      end
      if (wr_en && (addr_core_q == 12'h00C)) begin
        notify_hi_q <= wdata_core_q[7:0];
      end
      if (wr_en && (addr_core_q == 12'h014)) begin
        irq_enable_q <= wdata_core_q[IRQ_BITS-1:0];
      end
      if (wr_en && (addr_core_q == 12'h010)) begin
        irq_status_q <= (irq_status_q & ~wdata_core_q[IRQ_BITS-1:0]) | irq_event;
      end else begin
        irq_status_q <= irq_status_q | irq_event;
      end
      irq_core_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // ---------------------------------------------------------------- event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINKS; l++) begin
        dropped_q[l]   <= '0;
        retried_q[l]   <= '0;
        rx_errors_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        dropped_q[l]   <= saturate(dropped_q[l], 2'(ev_dropped_q[l]) + 2'(ev_discard_q[l]));
        retried_q[l]   <= saturate(retried_q[l], 2'(ev_retried_q[l]));
        rx_errors_q[l] <= saturate(rx_errors_q[l], 2'(ev_rx_error_q[l]));
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ---------------------------------------------------------------- outputs
  assign replay_timeout = replay_timeout_q;
  assign notify_base    = {notify_hi_q, notify_lo_q};

endmodule
