// ============================================================================
// tne_ib_half.sv : inbound arbiter and assembly buffers of one half
// ============================================================================

module tne_ib_half
  import tne_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // inbound half-bus and sideband from the tap chain, by position
  input  logic                  ib_valid,
  input  logic [1:0]            ib_status,
  input  logic [ROW_W-1:0]      ib_data,
  input  logic [3:0]            announce,
  input  logic [11:0]           ann_vc,
  input  logic [15:0]           ann_index,
  input  logic [3:0]            ann_last,
  input  logic [3:0]            ev_init,
  output logic [3:0]            grant,

  // credit lookup, one request at a time
  output logic                  lookup_valid,
  output logic [1:0]            lookup_pos,
  output logic [2:0]            lookup_vc,
  output logic [3:0]            lookup_index,
  input  logic                  lookup_taken,
  input  logic                  result_valid,
  input  logic [1:0]            result_pos,
  input  logic                  result_discard,
  input  logic                  result_available,
  input  logic [32:0]           result_addr,
  input  logic [4:0]            result_written,
  input  logic [7:0]            result_slot,

  // accounting when a DATA response arrives
  output logic                  acct_valid,
  output logic [1:0]            acct_pos,
  output logic [2:0]            acct_vc,
  output logic                  acct_discard,
  output logic                  acct_last,
  output logic                  acct_available,

  // oldest assembled datagram
  output logic                  head_ready,
  output logic                  head_discard,
  output logic [1:0]            head_pos,
  output logic [2:0]            head_vc,
  output logic                  head_notify,
  output logic [4:0]            head_written,
  output logic [32:0]           head_addr,
  output logic [7:0]            head_slot,
  input  logic [7:0]            beat_sel,
  input  logic [7:0]            data_sel,
  output logic [AXI_DATA_W-1:0] head_data,
  input  logic                  head_pop,
  input  logic                  tail_done
);

  localparam int BUFFERS      = 3;
  localparam int ANN_DEPTH    = SLOTS;
  localparam int UP_FAR       = 1;     // stages from the farthest positions to the hub
  localparam int DOWN_FAR     = 2;     // stages from the hub to the farthest positions
  localparam int HUB_WAIT     = 1;     // least cycles a grant waits in the hub
  localparam int FAR_STAGES   = UP_FAR + DOWN_FAR + HUB_WAIT;

  // Every position answers a fixed time after the decision. The grant to a
  // nearer partition waits in the hub for the stages it does not cross, so the
  // bus is booked in plain four-cycle slots. Every grant waits at least one
  // cycle, so that the grant registers and the buffer states take no path from
  // the round robin, and the decision is made a cycle earlier to match.
  localparam int DECIDE_DELAY = ANNOUNCE_TO_VERDICT - 2 - FAR_STAGES;
  localparam int ANSWER_DELAY = IB_RESPONSE_CYCLES + 1 + FAR_STAGES;
  localparam int DELAY_LEN    = DECIDE_DELAY - 1;
  localparam int SCHED_LEN    = ANSWER_DELAY;

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] FILLING  = 2'd2;
  localparam logic [1:0] FULL     = 2'd3;

  // Register stages between the hub and the partition at each position. The
  // down sideband has a second stage in front of the two farthest positions.
  function automatic int stages(input int pos);
    return (pos == 0) ? 0 : 1;
  endfunction

  function automatic int down_stages(input int pos);
    return (pos == 0) ? 0 : ((pos == 1) ? 1 : 2);
  endfunction

  // Cycles a grant waits in the hub after its decision
  function automatic int hold(input int pos);
    return FAR_STAGES - stages(pos) - down_stages(pos);
  endfunction

  function automatic logic [FAR_STAGES-1:0] held_mask(input int pos);
    return FAR_STAGES'((1 << hold(pos)) - 1);
  endfunction

  // Grant leaving the hub to its first row arriving at the hub
  function automatic int answer(input int pos);
    return ANSWER_DELAY - hold(pos);
  endfunction

  // ================================================================ hub input registers

  logic                ib_valid_q;
  logic [1:0]          ib_status_q;
  logic [3:0]          ann_q;
  logic [2:0]          ann_vc_q    [4];
  logic [3:0]          ann_index_q [4];
  logic [3:0]          ann_last_q;
  logic [3:0]          ev_init_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_valid_q <= 1'b0;
      ann_q      <= '0;
      ev_init_q  <= '0;
    end else begin
      ib_valid_q <= ib_valid;
      ann_q      <= announce;
      ev_init_q  <= ev_init;
    end
  end

  always_ff @(posedge clk) begin
    ib_status_q <= ib_status;
    ann_last_q  <= ann_last;
    for (int p = 0; p < 4; p++) begin
      ann_vc_q[p]    <= ann_vc[3*p +: 3];
      ann_index_q[p] <= ann_index[4*p +: 4];
    end
  end

  // ================================================================ state

  // announcements per position
  logic [7:0]           fifo_q    [4][ANN_DEPTH];
  logic [3:0]           fifo_rd_q [4];
  logic [3:0]           fifo_wr_q [4];
  logic [4:0]           fifo_cnt_q[4];
  logic [DELAY_LEN-1:0] delay_q   [4];
  logic [4:0]           ready_q   [4];
  logic [3:0]           outstanding_q;

  // the granted announcement of each position and its credit lookup
  logic [2:0]           pos_vc_q      [4];
  logic                 pos_last_q    [4];
  logic                 pos_done_q    [4];
  logic                 pos_discard_q [4];
  logic                 pos_avail_q   [4];
  logic [32:0]          pos_addr_q    [4];
  logic [4:0]           pos_written_q [4];
  logic [7:0]           pos_slot_q    [4];

  // grants waiting in the hub, and the bus schedule (index k meaning k cycles from now)
  logic [FAR_STAGES-1:0] hold_q [4];
  logic [1:0]           busy_q;
  logic                 sched_valid_q [SCHED_LEN];
  logic                 sched_void_q  [SCHED_LEN];
  logic [1:0]           sched_pos_q   [SCHED_LEN];
  logic [1:0]           sched_buf_q   [SCHED_LEN];

  // assembly buffers
  logic [1:0]           state_q      [BUFFERS];
  logic [1:0]           buf_pos_q    [BUFFERS];
  logic [2:0]           buf_vc_q     [BUFFERS];
  logic                 buf_last_q   [BUFFERS];
  logic                 buf_discard_q[BUFFERS];
  logic                 buf_avail_q  [BUFFERS];
  logic [32:0]          buf_addr_q   [BUFFERS];
  logic [4:0]           buf_written_q[BUFFERS];
  logic [7:0]           buf_slot_q   [BUFFERS];
  logic [ROW_W-1:0]     row_q        [BUFFERS][ROWS];

  logic                 recv_active_q;
  logic [1:0]           recv_buf_q;
  logic [1:0]           recv_row_q;

  logic [1:0]           order_q [BUFFERS];
  logic [1:0]           order_rd_q;
  logic [1:0]           order_wr_q;
  logic [1:0]           order_cnt_q;

  logic [1:0]           rr_q;

  // ================================================================ grant decision

  logic [3:0] request;
  logic [1:0] free_count;
  logic [1:0] free_first;
  logic [1:0] waiting;
  logic       lookup_free;
  logic       any_request;
  logic       decide;
  logic [1:0] decide_pos;
  logic [7:0] head_entry [4];

  always_comb begin
    free_count = 2'd0;
    free_first = 2'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (state_q[b] == FREE) begin
        free_first = 2'(b);
        free_count = free_count + 2'd1;
      end
    end

    // Grants decided but not yet out of the hub each hold a buffer in advance
    waiting = 2'd0;
    for (int p = 0; p < 4; p++) begin
      waiting = waiting + 2'((hold_q[p] & held_mask(p)) != '0);
    end

    lookup_free = !lookup_valid || lookup_taken;

    for (int p = 0; p < 4; p++) begin
      head_entry[p] = fifo_q[p][fifo_rd_q[p]];
      request[p]    = (ready_q[p] != 5'd0) && !outstanding_q[p] && !ev_init_q[p];
    end

    // Round robin, the position after the last grant first. The position is
    // chosen from the requests alone, so that the room checks only gate it.
    any_request = 1'b0;
    decide_pos  = rr_q;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(rr_q + 2'(k))]) begin
        any_request = 1'b1;
        decide_pos  = 2'(rr_q + 2'(k));
      end
    end
    decide = any_request && (busy_q == 2'd0) && (free_count > waiting) && lookup_free;
  end

  // ---------------------------------------------------------------- grants leaving the hub
  // Decisions are a bus slot apart and the waits of two positions differ by
  // less than that, so at most one grant leaves in a cycle.
  logic [3:0] leave;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      leave[p] = hold_q[p][hold(p) - 1];
    end
  end

  // ================================================================ response decode

  // The first two rows are written into the reserved buffer as they arrive,
  // whatever the response, and the registered status is decoded with the second.
  logic        resp_expected;
  logic        resp_void;
  logic [1:0]  resp_pos;
  logic [1:0]  resp_buf;
  logic        resp_data;
  logic        resp_dropped;
  logic        resp_answered;
  logic        resp_valid_q;
  logic        resp_void_q;
  logic [1:0]  resp_pos_q;
  logic [1:0]  resp_buf_q;
  logic [2:0]  resp_vc_q;
  logic        resp_last_q;
  logic        resp_discard_q;
  logic        resp_avail_q;
  logic [32:0] resp_addr_q;
  logic [4:0]  resp_written_q;
  logic [7:0]  resp_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid_q <= 1'b0;
    end else begin
      resp_valid_q <= sched_valid_q[0];
    end
  end

  // The position's lookup result is picked a cycle ahead. It was stored at
  // least two cycles before, and no grant to that position can change it.
  always_ff @(posedge clk) begin
    resp_void_q    <= sched_void_q[0] || ev_init_q[sched_pos_q[0]];
    resp_pos_q     <= sched_pos_q[0];
    resp_buf_q     <= sched_buf_q[0];
    resp_vc_q      <= pos_vc_q[sched_pos_q[0]];
    resp_last_q    <= pos_last_q[sched_pos_q[0]];
    resp_discard_q <= pos_discard_q[sched_pos_q[0]];
    resp_avail_q   <= pos_avail_q[sched_pos_q[0]];
    resp_addr_q    <= pos_addr_q[sched_pos_q[0]];
    resp_written_q <= pos_written_q[sched_pos_q[0]];
    resp_slot_q    <= pos_slot_q[sched_pos_q[0]];
  end

  always_comb begin
    resp_expected = resp_valid_q;
    resp_void     = resp_void_q;
    resp_pos      = resp_pos_q;
    resp_buf      = resp_buf_q;
    resp_data     = resp_expected && !resp_void && ib_valid_q && (ib_status_q == IB_DATA);
    resp_dropped  = resp_expected && !resp_void && ib_valid_q && (ib_status_q == IB_DROPPED);
    resp_answered = resp_data || resp_dropped;

    acct_valid     = resp_data;
    acct_pos       = resp_pos;
    acct_vc        = resp_vc_q;
    acct_discard   = resp_discard_q;
    acct_last      = resp_last_q;
    acct_available = resp_avail_q;
  end

  // ================================================================ announcements

  logic [3:0] ann_pop;
  logic [3:0] ann_ripe;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ann_pop[p]  = resp_answered && (resp_pos == 2'(p));
      ann_ripe[p] = delay_q[p][DELAY_LEN-1];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_ann
    logic [3:0] slot;

    assign slot = ev_init_q[p] ? fifo_rd_q[p] : fifo_wr_q[p];

    for (genvar e = 0; e < ANN_DEPTH; e++) begin : g_entry
      logic       gclk;
      logic [7:0] entry_q;

      tne_cg u_cg (
        .clk     (clk),
        .en      (ann_q[p] && (slot == 4'(e))),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        entry_q <= {ann_last_q[p], ann_index_q[p], ann_vc_q[p]};
      end

      assign fifo_q[p][e] = entry_q;
    end
  end

  // A flush voids every announcement before it and cancels a grant still in the
  // hub. An announcement arriving in the flush cycle itself is the first after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        fifo_rd_q[p]  <= '0;
        fifo_wr_q[p]  <= '0;
        fifo_cnt_q[p] <= '0;
        delay_q[p]    <= '0;
        ready_q[p]    <= '0;
        hold_q[p]     <= '0;
      end
      outstanding_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (ev_init_q[p]) begin
          fifo_wr_q[p]  <= fifo_rd_q[p] + 4'(ann_q[p]);
          fifo_cnt_q[p] <= 5'(ann_q[p]);
          delay_q[p]    <= DELAY_LEN'(ann_q[p]);
          ready_q[p]    <= '0;
          hold_q[p]     <= '0;
        end else begin
          if (ann_q[p]) begin
            fifo_wr_q[p] <= fifo_wr_q[p] + 4'd1;
          end
          if (ann_pop[p]) begin
            fifo_rd_q[p] <= fifo_rd_q[p] + 4'd1;
          end
          fifo_cnt_q[p] <= fifo_cnt_q[p] + 5'(ann_q[p]) - 5'(ann_pop[p]);
          delay_q[p]    <= {delay_q[p][DELAY_LEN-2:0], ann_q[p]};
          ready_q[p]    <= ready_q[p] + 5'(ann_ripe[p]) - 5'(ann_pop[p]);
          hold_q[p]     <= {hold_q[p][FAR_STAGES-2:0], decide && (decide_pos == 2'(p))};
        end

        if (ev_init_q[p]) begin
          outstanding_q[p] <= 1'b0;
        end else if (decide && (decide_pos == 2'(p))) begin
          outstanding_q[p] <= 1'b1;
        end else if (resp_expected && !resp_void && (resp_pos == 2'(p))) begin
          outstanding_q[p] <= 1'b0;
        end
      end
    end
  end

  // ================================================================ grant and schedule

  always_ff @(posedge clk) begin
    if (rst) begin
      grant  <= '0;
      rr_q   <= '0;
      busy_q <= '0;
      for (int k = 0; k < SCHED_LEN; k++) begin
        sched_valid_q[k] <= 1'b0;
        sched_void_q[k]  <= 1'b0;
      end
    end else begin
      grant <= leave;
      if (decide) begin
        rr_q   <= decide_pos + 2'd1;
        busy_q <= 2'(ROWS - 1);
      end else if (busy_q != 2'd0) begin
        busy_q <= busy_q - 2'd1;
      end

      for (int k = 0; k < SCHED_LEN - 1; k++) begin
        sched_valid_q[k] <= sched_valid_q[k+1];
        sched_void_q[k]  <= sched_void_q[k+1] || (ev_init_q[sched_pos_q[k+1]] && sched_valid_q[k+1]);
      end
      sched_valid_q[SCHED_LEN-1] <= 1'b0;
      sched_void_q[SCHED_LEN-1]  <= 1'b0;

      for (int p = 0; p < 4; p++) begin
        if (leave[p]) begin
          sched_valid_q[answer(p) - 1] <= 1'b1;
          sched_void_q[answer(p) - 1]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SCHED_LEN - 1; k++) begin
      sched_pos_q[k] <= sched_pos_q[k+1];
      sched_buf_q[k] <= sched_buf_q[k+1];
    end
    for (int p = 0; p < 4; p++) begin
      if (leave[p]) begin
        sched_pos_q[answer(p) - 1] <= 2'(p);
        sched_buf_q[answer(p) - 1] <= free_first;
      end
    end
  end

  // ================================================================ credit lookup

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (decide) begin
      lookup_valid <= 1'b1;
    end else if (lookup_taken) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      lookup_pos   <= decide_pos;
      lookup_vc    <= head_entry[decide_pos][2:0];
      lookup_index <= head_entry[decide_pos][6:3];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (decide && (decide_pos == 2'(p))) begin
        pos_vc_q[p]   <= head_entry[p][2:0];
        pos_last_q[p] <= head_entry[p][7];
      end
      if (result_valid && (result_pos == 2'(p))) begin
        pos_discard_q[p] <= result_discard;
        pos_avail_q[p]   <= result_available;
        pos_addr_q[p]    <= result_addr;
        pos_written_q[p] <= result_written;
        pos_slot_q[p]    <= result_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        pos_done_q[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (decide && (decide_pos == 2'(p))) begin
          pos_done_q[p] <= 1'b0;
        end else if (result_valid && (result_pos == 2'(p))) begin
          pos_done_q[p] <= 1'b1;
        end
      end
    end
  end

  // ================================================================ assembly buffers

  logic               order_pop;
  logic [1:0]         head_buf;
  logic [1:0]         tail_buf_q;
  logic [1:0]         order_rd_next;
  logic [BUFFERS-1:0] reserve;

  assign order_pop = head_pop;

  always_comb begin
    reserve = '0;
    if (leave != '0) begin
      reserve[free_first] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state_q[b] <= FREE;
      end
      recv_active_q <= 1'b0;
      recv_buf_q    <= 2'd0;
      recv_row_q    <= 2'd0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (reserve[b]) begin
          state_q[b] <= RESERVED;
        end else if (resp_expected && (resp_buf == 2'(b))) begin
          state_q[b] <= resp_data ? FILLING : FREE;
        end else if (order_pop && head_discard && (head_buf == 2'(b))) begin
          state_q[b] <= FREE;
        end else if (tail_done && (tail_buf_q == 2'(b))) begin
          state_q[b] <= FREE;
        end else if (recv_active_q && (recv_buf_q == 2'(b)) && (recv_row_q == 2'd3)) begin
          state_q[b] <= FULL;
        end
      end

      if (resp_data) begin
        recv_active_q <= 1'b1;
        recv_buf_q    <= resp_buf;
        recv_row_q    <= 2'd2;
      end else if (recv_active_q) begin
        recv_active_q <= (recv_row_q != 2'd3);
        recv_row_q    <= recv_row_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (resp_data && (resp_buf == 2'(b))) begin
        buf_pos_q[b]     <= resp_pos;
        buf_vc_q[b]      <= resp_vc_q;
        buf_last_q[b]    <= resp_last_q;
        buf_discard_q[b] <= resp_discard_q;
        buf_avail_q[b]   <= resp_avail_q;
        buf_addr_q[b]    <= resp_addr_q;
        buf_written_q[b] <= resp_written_q;
        buf_slot_q[b]    <= resp_slot_q;
      end
    end
  end

  // ---------------------------------------------------------------- row storage
  // The row gates span the strip, so each enable is a register of its own,
  // decoded a cycle ahead. The first two rows are written into the reserved
  // buffer whatever the response, since a buffer not filled is freed unread.
  logic [ROWS-1:0] row_en_q [BUFFERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BUFFERS; b++) begin
        row_en_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        row_en_q[b][0] <= sched_valid_q[1] && (sched_buf_q[1] == 2'(b));
        row_en_q[b][1] <= sched_valid_q[0] && (sched_buf_q[0] == 2'(b));
        row_en_q[b][2] <= resp_data && (resp_buf == 2'(b));
        row_en_q[b][3] <= row_en_q[b][2];
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic gclk;

      tne_cg u_cg (
        .clk     (clk),
        .en      (row_en_q[b][r]),
        .test_en (test_en),
        .gclk    (gclk)
      );

      logic [ROW_W-1:0] store_q;

      always_ff @(posedge gclk) begin
        store_q <= ib_data;
      end

      assign row_q[b][r] = store_q;
    end
  end

  // ---------------------------------------------------------------- arrival order
  always_ff @(posedge clk) begin
    if (resp_data) begin
      order_q[order_wr_q] <= resp_buf;
    end
  end

  // The head buffer is kept in a register of its own, since the write scheduler
  // decides from it in the same cycle as it selects the data. Both successors
  // are prepared, and the pop, which follows the ready input, picks one.
  logic [1:0] head_after_pop;
  logic [1:0] head_after_hold;

  always_comb begin
    order_rd_next   = (order_rd_q == 2'(BUFFERS - 1)) ? 2'd0 : order_rd_q + 2'd1;
    head_after_pop  = (resp_data && (order_wr_q == order_rd_next)) ? resp_buf : order_q[order_rd_next];
    head_after_hold = (order_cnt_q == 2'd0) ? resp_buf : head_buf;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_rd_q  <= 2'd0;
      order_wr_q  <= 2'd0;
      order_cnt_q <= 2'd0;
      head_buf    <= 2'd0;
    end else begin
      if (resp_data) begin
        order_wr_q <= (order_wr_q == 2'(BUFFERS - 1)) ? 2'd0 : order_wr_q + 2'd1;
      end
      if (order_pop) begin
        order_rd_q <= order_rd_next;
      end
      order_cnt_q <= order_cnt_q + 2'(resp_data) - 2'(order_pop);
      head_buf    <= order_pop ? head_after_pop : head_after_hold;
    end
  end

  // A datagram leaves the order with its first beat. Its buffer is held until
  // the second beat has been taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_buf_q <= 2'd0;
    end else if (order_pop) begin
      tail_buf_q <= head_buf;
    end
  end

  // ================================================================ head of the order

  logic head_valid;
  logic head_rows;

  // A write may be chosen while the third row is written. Its first beat goes
  // a cycle later and its second beat, which holds the fourth row, after that.
  always_comb begin
    head_valid   = (order_cnt_q != 2'd0);
    head_rows    = (state_q[head_buf] == FULL)
                || (recv_active_q && (recv_buf_q == head_buf));
    head_discard = buf_discard_q[head_buf];
    head_ready   = head_valid && (head_discard ? (state_q[head_buf] == FULL) : head_rows);
    head_pos     = buf_pos_q[head_buf];
    head_vc      = buf_vc_q[head_buf];
    head_notify  = buf_last_q[head_buf] && buf_avail_q[head_buf];
    head_written = buf_written_q[head_buf];
    head_addr    = buf_addr_q[head_buf];
    head_slot    = buf_slot_q[head_buf];

    // Zero unless this half's beat is the one being written. Each 64-bit
    // word has a data select and a beat select of its own.
    head_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int w = 0; w < 8; w++) begin
        head_data[64*w +: 64] = head_data[64*w +: 64]
                              | ({64{data_sel[w] && (head_buf == 2'(b)) && !beat_sel[w]}}
                                 & row_q[b][w / 4][64*(w % 4) +: 64])
                              | ({64{data_sel[w] && (tail_buf_q == 2'(b)) && beat_sel[w]}}
                                 & row_q[b][2 + w / 4][64*(w % 4) +: 64]);
      end
    end
  end

  // ================================================================ checks

  // The credit lookup finishes before the response, and no announcement finds
  // its queue full.
  logic       lookup_late;
  logic [3:0] queue_full;

  always_comb begin
    lookup_late = resp_data && !pos_done_q[resp_pos];
    for (int p = 0; p < 4; p++) begin
      queue_full[p] = ann_q[p] && !ev_init_q[p] && (fifo_cnt_q[p] == 5'(ANN_DEPTH));
    end
  end

  // Checks start after the first reset, since flip-flops power up at random
  bit reset_seen = 1'b0;

  reset_mark : assert property (@(posedge clk) 1'b1) reset_seen |= rst;

  lookup_in_time : assert property (@(posedge clk) disable iff (rst || !reset_seen) !lookup_late);

  queue_room : assert property (@(posedge clk) disable iff (rst || !reset_seen) queue_full == '0);

endmodule
