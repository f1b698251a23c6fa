// ============================================================================
// tne_rq.sv : receive queue and inbound port
// ============================================================================

module tne_rq
  import tne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              flush,

  // link_rx
  output logic              rq_free,
  output logic [3:0]        rq_tail,
  input  logic              ann_valid,
  input  logic [2:0]        ann_vc,
  input  logic [3:0]        ann_index,
  input  logic              ann_last,
  input  logic              verdict_valid,
  input  logic              verdict_good,
  input  logic [3:0]        verdict_slot,
  input  logic              wb_valid,
  input  logic [5:0]        wb_addr,
  input  logic [ROW_W-1:0]  wb_data,
  output logic              wb_ready,

  // inbound port, straight to the partition pins
  output logic              ib_announce,
  output logic [2:0]        ib_ann_vc,
  output logic [3:0]        ib_ann_index,
  output logic              ib_ann_last,
  input  logic              ib_grant,
  output logic              ib_valid,
  output logic [1:0]        ib_status,
  output logic [ROW_W-1:0]  ib_data,

  // credit consumption and flush event
  output logic              rx_consume_valid,
  output logic [2:0]        rx_consume_vc,
  output logic              sts_ev_init
);

  // ==========================================================================
  // Slot queue
  // ==========================================================================

  logic [3:0]         head_q;
  logic [3:0]         tail_q;
  logic [4:0]         count_q;
  logic [SLOTS-1:0]   done_q;
  logic [SLOTS-1:0]   good_q;
  logic [SLOTS-1:0]   last_q;
  logic [SLOTS-1:0][2:0] vc_q;
  logic               init_pending_q;

  logic               grant_q;
  logic               held;
  logic               serve;
  logic               discard;
  logic               pop;
  logic [1:0]         status_now;

  assign held = (count_q != '0);

  // A good verdict needs no check that the rows are stored. Row 3 precedes
  // TERM, and grants six cycles apart leave the two cycles before a decision
  // free for the write buffer.
  always_comb begin
    if (!held) begin
      status_now = IB_DROPPED;
    end else if (!done_q[head_q]) begin
      status_now = IB_NOT_READY;
    end else if (!good_q[head_q]) begin
      status_now = IB_DROPPED;
    end else begin
      status_now = IB_DATA;
    end
  end

  assign serve   = grant_q & (status_now == IB_DATA);
  assign discard = grant_q & held & (status_now == IB_DROPPED);
  assign pop     = serve | discard;

  assign rq_free = ~count_q[4] & ~init_pending_q;
  assign rq_tail = tail_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_q + 4'd1;
      end
      if (ann_valid) begin
        tail_q <= tail_q + 4'd1;
      end
      count_q <= count_q + 5'(ann_valid) - 5'(pop);
    end
  end

  // Slot verdicts
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ann_valid && tail_q == 4'(slot)) begin
          done_q[slot] <= 1'b0;
        end else if (verdict_valid && verdict_slot == 4'(slot)) begin
          done_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      good_q[verdict_slot] <= verdict_good;
    end
    if (ann_valid) begin
      vc_q[tail_q]   <= ann_vc;
      last_q[tail_q] <= ann_last;
    end
  end

  // ==========================================================================
  // SRAM port, reads ahead of link writes
  // ==========================================================================

  logic               read_busy_q;
  logic [1:0]         read_row_q;
  logic [3:0]         read_slot_q;
  logic               read_now;
  logic [5:0]         read_addr;
  logic               read_q;
  logic [ROW_W-1:0]   ram_rdata;

  assign read_now  = serve | read_busy_q;
  assign read_addr = serve ? {head_q, 2'd0} : {read_slot_q, read_row_q};
  assign wb_ready  = ~read_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q <= 1'b0;
      read_row_q  <= '0;
      read_slot_q <= '0;
    end else if (serve) begin
      read_busy_q <= 1'b1;
      read_row_q  <= 2'd1;
      read_slot_q <= head_q;
    end else if (read_busy_q) begin
      read_busy_q <= (read_row_q != 2'd3);
      read_row_q  <= read_row_q + 2'd1;
    end
  end

  tne_sram_64x256 u_rq_ram (
    .clk   (clk),
    .ce    (read_now | wb_valid),
    .we    (~read_now),
    .addr  (read_now ? read_addr : wb_addr),
    .wdata (wb_data),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // Inbound port
  // ==========================================================================

  logic [1:0]  status_q;
  logic        consume_q;
  logic [2:0]  consume_vc_q;
  logic        data_clk;

  // Grant on the pin at g, decision at g+1, response on the pins at g+3
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q          <= 1'b0;
      status_q         <= '0;
      consume_q        <= 1'b0;
      consume_vc_q     <= '0;
      read_q           <= 1'b0;
      ib_valid         <= 1'b0;
      ib_status        <= '0;
      rx_consume_valid <= 1'b0;
      rx_consume_vc    <= '0;
    end else begin
      grant_q          <= ib_grant;
      status_q         <= grant_q ? status_now : 2'd0;
      consume_q        <= serve & last_q[head_q];
      if (serve) begin
        consume_vc_q <= vc_q[head_q];
      end
      read_q           <= read_now;
      ib_valid         <= read_q | (status_q != 2'd0);
      ib_status        <= status_q;
      rx_consume_valid <= consume_q;
      rx_consume_vc    <= consume_vc_q;
    end
  end

  tne_cg u_data_cg (
    .clk     (clk),
    .en      (read_q),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ib_data <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_announce  <= 1'b0;
      ib_ann_vc    <= '0;
      ib_ann_index <= '0;
      ib_ann_last  <= 1'b0;
    end else begin
      ib_announce <= ann_valid;
      if (ann_valid) begin
        ib_ann_vc    <= ann_vc;
        ib_ann_index <= ann_index;
        ib_ann_last  <= ann_last;
      end
    end
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // The queue empties at the flush. The event waits for the rows of any
  // response already decided, so every DATA row precedes it on the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending_q <= 1'b0;
      sts_ev_init    <= 1'b0;
    end else begin
      sts_ev_init <= init_pending_q & ~read_now & ~read_q;
      if (flush) begin
        init_pending_q <= 1'b1;
      end else if (!read_now && !read_q) begin
        init_pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flip-flops power up at random and the synchronized reset follows only at
  // the first clock edge, so the checks also hold off on the reset input.
  for (genvar distance = 1; distance < IB_GRANT_SPACING; distance++) begin : g_spacing
    grant_spacing : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
      !(ib_grant && $past(ib_grant, distance)));
  end

  no_overfill : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    !(ann_valid && count_q[4]));

  stored_before_read : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    !(serve && wb_valid && wb_addr[5:2] == head_q));

endmodule
