// ============================================================================
// tne_link_tx.sv : link transmitter, frames, go-back-N and INIT
// ============================================================================

module tne_link_tx
  import tne_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // reports from tne_link_rx and tne_rq
  input  logic                 rx_lcf_valid,
  input  logic [15:0]          rx_lcf,
  input  logic [SEQ_W-1:0]     rx_expected,
  input  logic                 rx_nack_req,
  input  logic                 rx_init,
  input  logic                 rx_init_ack,
  input  logic                 rx_other,
  input  logic                 rx_consume_valid,
  input  logic [2:0]           rx_consume_vc,
  input  logic                 rx_flush_done,

  // configuration
  input  logic                 cfg_permit,
  input  logic [2:0]           cfg_permit_vc,
  input  logic [15:0]          cfg_replay_timeout,

  // link state
  output logic                 link_up,
  output logic                 flush,

  // replay buffer
  output logic [VCS-1:0]       permit,
  output logic [SEQ_W-1:0]     ack_seq,
  output logic [SEQ_W-1:0]     hold_seq,
  input  logic                 accept_valid,
  input  logic [2:0]           accept_vc,
  input  logic                 accept_last,
  output logic                 restart,
  output logic [SEQ_W-1:0]     restart_seq,
  output logic                 row_pop,
  input  logic                 row_valid,
  input  logic                 row_more,
  input  logic [ROW_W-1:0]     row_data,
  input  logic [SEQ_W-1:0]     row_seq,
  input  logic [1:0]           row_index,
  input  logic [7:0]           row_header,

  // transmit FIFO write side
  output logic                 wr_valid,
  output logic [129:0]         wr_pair,
  input  logic [3:0]           wr_level,
  input  logic                 wr_full,

  // events
  output logic                 sts_ev_retried
);

  localparam int PAIR_DEPTH = 2;
  localparam int PACE_LIMIT = 4;
  localparam logic [10:0] INIT_GUARD = 11'd1024;

  typedef enum logic [1:0] {
    ITEM_NONE   = 2'd0,
    ITEM_FRAME  = 2'd1,
    ITEM_CTRL   = 2'd2,
    ITEM_MARKER = 2'd3
  } item_t;

  // ==========================================================================
  // Link state and INIT handshake
  // ==========================================================================
  logic up_q;
  logic armed_q;
  logic flush_q;
  logic init_ack_due_q;
  logic flush_now;
  logic sel_init_ack;

  logic [10:0] guard_q;
  logic        guard_done;
  logic        init_ack_ok;

  assign guard_done  = (guard_q == INIT_GUARD);
  assign flush_now   = rx_init && up_q && armed_q;
  assign init_ack_ok = rx_init_ack && guard_done;

  // An INIT_ACK that arrives within a round trip of reset may answer an INIT
  // of the previous life, so it is ignored until the guard time has passed
  always_ff @(posedge clk) begin
    if (rst) begin
      guard_q <= '0;
    end else if (!guard_done) begin
      guard_q <= guard_q + 1'b1;
    end
  end

  // The receive queue finishes a response in progress before it reports the
  // flush done, so the credits that response consumes are known by then
  logic flush_wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_wait_q <= 1'b0;
    end else if (flush_q) begin
      flush_wait_q <= 1'b1;
    end else if (rx_flush_done) begin
      flush_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_q           <= 1'b0;
      armed_q        <= 1'b0;
      flush_q        <= 1'b0;
      init_ack_due_q <= 1'b0;
    end else begin
      flush_q <= flush_now;
      if (init_ack_ok) begin
        up_q <= 1'b1;
      end
      if (flush_now) begin
        armed_q <= 1'b0;
      end else if (rx_other && up_q) begin
        armed_q <= 1'b1;
      end
      if (rx_init) begin
        init_ack_due_q <= 1'b1;
      end else if (sel_init_ack) begin
        init_ack_due_q <= 1'b0;
      end
    end
  end

  assign link_up = up_q;
  assign flush   = flush_q;

  // ==========================================================================
  // Received link control field
  // ==========================================================================
  logic [SEQ_W-1:0] ack_q;
  logic [SEQ_W-1:0] next_q;
  logic [SEQ_W-1:0] send_q;

  logic             lcf_ok;
  logic [1:0]       lcf_kind;
  logic [SEQ_W-1:0] lcf_seq;
  logic [2:0]       lcf_vc;
  logic [2:0]       lcf_count;
  logic [SEQ_W-1:0] lcf_from_ack;
  logic [SEQ_W-1:0] lcf_to_next;
  logic             lcf_in_window;
  logic             ack_apply;
  logic             nack_apply;

  // n lies in A..N exactly when neither distance exceeds the 16-frame window
  function automatic logic within_window(logic [SEQ_W-1:0] distance);
    return (distance[SEQ_W-1:5] == '0) && !(distance[4] && (distance[3:0] != 4'd0));
  endfunction

  assign lcf_ok        = rx_lcf_valid && up_q && !flush_q;
  assign lcf_kind      = rx_lcf[1:0];
  assign lcf_seq       = rx_lcf[9:2];
  assign lcf_vc        = rx_lcf[12:10];
  assign lcf_count     = rx_lcf[15:13];
  assign lcf_from_ack  = lcf_seq - ack_q;
  assign lcf_to_next   = next_q - lcf_seq;
  assign lcf_in_window = within_window(lcf_from_ack) && within_window(lcf_to_next);
  assign ack_apply     = lcf_ok && ((lcf_kind == LCF_ACK) || (lcf_kind == LCF_NACK)) && lcf_in_window;
  assign nack_apply    = ack_apply && (lcf_kind == LCF_NACK);

  // ==========================================================================
  // Permission per VC
  // ==========================================================================
  logic [PERMIT_W-1:0] posted_q  [VCS];
  logic [PERMIT_W-1:0] avail_q   [VCS];
  logic [PERMIT_W-1:0] granted_q [VCS];
  logic [PERMIT_W-1:0] taken_q   [VCS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < VCS; v++) begin
        posted_q[v]  <= '0;
        avail_q[v]   <= '0;
        granted_q[v] <= '0;
        taken_q[v]   <= '0;
      end
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic                post;
        logic                consume;
        logic [PERMIT_W-1:0] avail_next;

        post       = cfg_permit && (cfg_permit_vc == v[2:0]);
        consume    = rx_consume_valid && (rx_consume_vc == v[2:0]);
        avail_next = avail_q[v] + PERMIT_W'(post) - PERMIT_W'(consume);
        avail_q[v] <= avail_next;

        // Flush offers every credit still unconsumed again, counted once the
        // receive queue has finished its flush
        if (flush_wait_q && rx_flush_done) begin
          posted_q[v] <= avail_next;
        end else begin
          posted_q[v] <= posted_q[v] + PERMIT_W'(post);
        end

        if (flush_q) begin
          granted_q[v] <= '0;
          taken_q[v]   <= '0;
        end else begin
          if (lcf_ok && (lcf_vc == v[2:0])) begin
            granted_q[v] <= lcf_count;
          end
          if (accept_valid && accept_last && (accept_vc == v[2:0])) begin
            taken_q[v] <= taken_q[v] + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      permit[v] = (granted_q[v] != taken_q[v]);
    end
  end

  // ==========================================================================
  // Go-back-N state and replay timer
  // ==========================================================================
  logic        restart_due_q;
  logic [15:0] timer_q;
  logic        timer_fire;
  logic        sel_frame;
  logic        sel_restart;

  assign timer_fire = (ack_q != next_q) && (timer_q == cfg_replay_timeout);

  always_ff @(posedge clk) begin
    if (rst || flush_q) begin
      ack_q         <= '0;
      next_q        <= '0;
      send_q        <= '0;
      restart_due_q <= 1'b0;
      timer_q       <= '0;
    end else begin
      if (ack_apply) begin
        ack_q <= lcf_seq;
      end

      if (sel_restart) begin
        send_q <= ack_q;
      end else if (sel_frame) begin
        send_q <= send_q + 1'b1;
        if (send_q == next_q) begin
          next_q <= next_q + 1'b1;
        end
      end

      if (nack_apply || timer_fire) begin
        restart_due_q <= 1'b1;
      end else if (sel_restart || sel_frame) begin
        restart_due_q <= 1'b0;
      end

      if ((ack_apply && (lcf_seq != ack_q)) || (ack_q == next_q) || timer_fire) begin
        timer_q <= '0;
      end else begin
        timer_q <= timer_q + 1'b1;
      end
    end
  end

  assign ack_seq = ack_q;

  // ==========================================================================
  // Outgoing link control field, VC rotating
  // ==========================================================================
  logic [2:0]       lcf_rot_q;
  logic             nack_due_q;
  logic [SEQ_W-1:0] sent_expected_q;
  logic [15:0]      lcf_word;
  logic             lcf_used;

  assign lcf_word = {posted_q[lcf_rot_q], lcf_rot_q, rx_expected, (nack_due_q ? LCF_NACK : LCF_ACK)};

  always_ff @(posedge clk) begin
    if (rst) begin
      lcf_rot_q       <= '0;
      nack_due_q      <= 1'b0;
      sent_expected_q <= '0;
    end else begin
      if (lcf_used) begin
        lcf_rot_q       <= lcf_rot_q + 1'b1;
        sent_expected_q <= rx_expected;
      end
      if (flush_q) begin
        nack_due_q <= 1'b0;
      end else if (rx_nack_req) begin
        nack_due_q <= 1'b1;
      end else if (lcf_used) begin
        nack_due_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Item selection at item boundaries
  // ==========================================================================
  item_t            item_q;
  logic [4:0]       step_q;
  logic [1:0]       row_word_q;
  logic [SEQ_W-1:0] frame_seq_q;
  logic [7:0]       frame_header_q;
  logic [7:0]       ctrl_first_q;
  logic [7:0]       ctrl_second_q;
  logic             restart_q;
  logic [SEQ_W-1:0] restart_seq_q;

  logic [8:0]       marker_count_q;
  logic [5:0]       marker_gap_q;
  logic [5:0]       init_count_q;
  logic [4:0]       idle_count_q;

  logic             emit;
  logic             last_word;
  logic             item_free;
  logic             can_select;
  logic             marker_due;
  logic             marker_open;
  logic             init_due;
  logic             lcf_due;
  logic             send_in_window;
  logic             need_restart;
  logic             frame_ready;
  logic             sel_marker;
  logic             sel_init;
  logic             sel_lcf;
  logic             sel_any;
  logic             retry_now;
  logic             init_primed_q;

  assign item_free  = (item_q == ITEM_NONE) || (emit && last_word);
  assign can_select = item_free && !flush_q && !restart_q;

  assign marker_due     = marker_count_q[8];
  assign marker_open    = (marker_gap_q == 6'd63);
  assign init_due       = !up_q && (init_count_q == 6'd63);
  assign lcf_due        = up_q && (nack_due_q || (rx_expected != sent_expected_q) || (idle_count_q == 5'd31));
  assign send_in_window = within_window(send_q - ack_q) && within_window(next_q - send_q);
  assign need_restart   = up_q && (restart_due_q ? (send_q != ack_q) : !send_in_window);
  assign frame_ready    = up_q && row_valid && (row_index == 2'd0) && (row_seq == send_q);

  always_comb begin
    sel_marker   = 1'b0;
    sel_init_ack = 1'b0;
    sel_init     = 1'b0;
    sel_restart  = 1'b0;
    sel_frame    = 1'b0;
    sel_lcf      = 1'b0;
    if (can_select) begin
      // A marker pair waits until 64 cycles after the previous one, and every
      // other pair waits behind it. The receiver waits up to 32 cycles for a
      // marker's partner, so closer pairs could join one lane's marker with
      // the other lane's next one after a marker is lost
      if (marker_due || (init_due && !init_primed_q)) begin
        sel_marker = marker_open;
      end else if (init_ack_due_q && !flush_wait_q) begin
        sel_init_ack = 1'b1;
      end else if (init_due) begin
        sel_init = 1'b1;
      end else if (need_restart) begin
        sel_restart = 1'b1;
      end else if (frame_ready) begin
        sel_frame = 1'b1;
      end else if (lcf_due) begin
        sel_lcf = 1'b1;
      end
    end
  end

  assign sel_any   = sel_marker || sel_init_ack || sel_init || sel_frame || sel_lcf;
  assign retry_now = sel_frame && (send_q != next_q);

  // --------------------------------------------------------------------------
  // Slot hold pointer
  // --------------------------------------------------------------------------
  // A frame still in progress behind A keeps its slot and those after it
  logic [SEQ_W-1:0] hold_q;
  logic             frame_behind;

  assign frame_behind = (item_q == ITEM_FRAME)
                        && !(within_window(frame_seq_q - ack_q) && within_window(next_q - frame_seq_q));

  always_ff @(posedge clk) begin
    if (rst || flush_q) begin
      hold_q <= '0;
    end else begin
      hold_q <= frame_behind ? frame_seq_q : ack_q;
    end
  end

  assign hold_seq = hold_q;

  // ==========================================================================
  // Word builder, one word per cycle
  // ==========================================================================
  logic [1:0] pair_count_q;
  logic       word_valid_q;
  logic       word_lane_q;
  logic       space_ok;
  logic       rows_ok;
  logic       lane1;
  logic       abort;
  logic       data_step;

  logic [63:0] word_d;
  logic        ctl_d;
  logic        term_d;
  logic        crc8_d;
  logic        first_d;
  logic        crc32_d;

  assign lane1     = step_q[0];
  assign data_step = (step_q != 5'd0) && (step_q != 5'd17);
  assign space_ok  = ({1'b0, pair_count_q} + {2'b00, word_valid_q && word_lane_q}) < 3'(PAIR_DEPTH);

  // A pair that crosses into a new row needs both queued rows
  assign rows_ok = ((step_q[1:0] == 2'd0) && data_step && (step_q != 5'd16)) ? row_more : row_valid;

  // A flush cuts a frame short, and a lone lane 0 word gets a NULL beside it
  assign abort = flush_q && (item_q == ITEM_FRAME);

  always_comb begin
    emit      = 1'b0;
    last_word = 1'b0;
    case (item_q)
      ITEM_FRAME: begin
        emit      = lane1 || (space_ok && rows_ok && !abort);
        last_word = (step_q == 5'd17) || abort;
      end
      ITEM_CTRL, ITEM_MARKER: begin
        emit      = lane1 || space_ok;
        last_word = lane1;
      end
      default: begin
        emit      = 1'b0;
        last_word = 1'b0;
      end
    endcase
  end

  always_comb begin
    word_d   = '0;
    ctl_d    = 1'b1;
    term_d   = 1'b0;
    crc8_d   = 1'b0;
    first_d  = 1'b0;
    crc32_d  = 1'b0;
    lcf_used = 1'b0;
    row_pop  = 1'b0;
    case (item_q)
      ITEM_FRAME: begin
        if (abort) begin
          word_d = {8'h00, 24'h0, 16'h0, CT_NULL, BT_CTRL};
          crc8_d = 1'b1;
        end else if (step_q == 5'd0) begin
          word_d   = {lcf_word, frame_seq_q, 24'h0, frame_header_q, BT_START};
          first_d  = 1'b1;
          crc32_d  = 1'b1;
          lcf_used = emit;
        end else if (step_q == 5'd17) begin
          word_d   = {8'h00, lcf_word, 32'h0, BT_TERM};
          term_d   = 1'b1;
          crc8_d   = 1'b1;
          lcf_used = emit;
        end else begin
          word_d  = row_data[64*row_word_q +: 64];
          ctl_d   = 1'b0;
          crc32_d = 1'b1;
          row_pop = emit && (row_word_q == 2'd3);
        end
      end
      ITEM_CTRL: begin
        if (lane1) begin
          word_d   = {8'h00, 24'h0, ((ctrl_second_q == CT_LCF) ? lcf_word : 16'h0), ctrl_second_q, BT_CTRL};
          lcf_used = emit && (ctrl_second_q == CT_LCF);
        end else begin
          word_d   = {8'h00, 24'h0, ((ctrl_first_q == CT_LCF) ? lcf_word : 16'h0), ctrl_first_q, BT_CTRL};
          lcf_used = emit && (ctrl_first_q == CT_LCF);
        end
        crc8_d = 1'b1;
      end
      ITEM_MARKER: begin
        word_d = MARKER_BLOCK;
      end
      default: begin
        word_d = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Item and step registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      item_q         <= ITEM_NONE;
      step_q         <= '0;
      row_word_q     <= '0;
      frame_seq_q    <= '0;
      frame_header_q <= '0;
      ctrl_first_q   <= CT_NULL;
      ctrl_second_q  <= CT_NULL;
      restart_q      <= 1'b0;
      restart_seq_q  <= '0;
      sts_ev_retried <= 1'b0;
    end else begin
      restart_q      <= sel_restart;
      restart_seq_q  <= ack_q;
      sts_ev_retried <= retry_now;

      if (emit) begin
        step_q <= step_q + 1'b1;
        if (item_q == ITEM_FRAME && data_step) begin
          row_word_q <= row_word_q + 2'd1;
        end
      end
      // A NULL pair closes the cut frame on both lanes, because the marker
      // pair after the flush may be held and the lanes then fill with IDLEs
      if (abort) begin
        item_q        <= ITEM_CTRL;
        ctrl_first_q  <= CT_NULL;
        ctrl_second_q <= CT_NULL;
      end else if (emit && last_word) begin
        item_q <= ITEM_NONE;
      end

      if (sel_any) begin
        step_q     <= '0;
        row_word_q <= '0;
      end
      if (sel_frame) begin
        item_q         <= ITEM_FRAME;
        frame_seq_q    <= send_q;
        frame_header_q <= row_header;
      end
      if (sel_marker) begin
        item_q <= ITEM_MARKER;
      end
      if (sel_init_ack || sel_init || sel_lcf) begin
        item_q <= ITEM_CTRL;
      end
      if (sel_init_ack) begin
        ctrl_first_q  <= CT_INIT_ACK;
        ctrl_second_q <= CT_NULL;
      end
      if (sel_init) begin
        ctrl_first_q  <= CT_INIT;
        ctrl_second_q <= CT_NULL;
      end
      if (sel_lcf) begin
        ctrl_first_q  <= CT_LCF;
        ctrl_second_q <= CT_LCF;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Marker, INIT and refresh counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count_q <= 9'd256;
      marker_gap_q   <= 6'd63;
      init_count_q   <= 6'd63;
      idle_count_q   <= '0;
      init_primed_q  <= 1'b0;
    end else begin
      // Two idle cycles count as one pair, so an idle link still sends markers.
      // A marker also follows a flush and the link coming up, so that a lane
      // slip cannot carry an older INIT past the blocks sent after it.
      if (flush_q || (init_ack_ok && !up_q)) begin
        marker_count_q <= 9'd256;
      end else if (sel_marker) begin
        marker_count_q <= '0;
      end else if (!marker_count_q[8]) begin
        if (emit && !lane1 && (item_q != ITEM_MARKER)) begin
          marker_count_q <= marker_count_q + 9'd2;
        end else if (item_q == ITEM_NONE) begin
          marker_count_q <= marker_count_q + 9'd1;
        end
      end

      if (sel_marker) begin
        marker_gap_q <= '0;
      end else if (!marker_open) begin
        marker_gap_q <= marker_gap_q + 1'b1;
      end

      // While down, every INIT pair follows a marker pair
      if (sel_init) begin
        init_primed_q <= 1'b0;
      end else if (sel_marker && !up_q) begin
        init_primed_q <= 1'b1;
      end

      if (sel_init) begin
        init_count_q <= '0;
      end else if (!up_q && (init_count_q != 6'd63)) begin
        init_count_q <= init_count_q + 1'b1;
      end

      if (sel_any) begin
        idle_count_q <= '0;
      end else if ((item_q == ITEM_NONE) && (idle_count_q != 5'd31)) begin
        idle_count_q <= idle_count_q + 1'b1;
      end
    end
  end

  assign restart     = restart_q;
  assign restart_seq = restart_seq_q;

  // ==========================================================================
  // Word register, CRC and pair assembly
  // ==========================================================================
  logic [63:0] word_q;
  logic        word_ctl_q;
  logic        word_term_q;
  logic        word_crc8_q;
  logic        word_first_q;
  logic        word_crc32_q;
  logic [31:0] crc_q;
  logic [31:0] crc_in;
  logic [31:0] crc_next;
  logic [63:0] merged;
  logic [7:0]  merged_crc8;
  logic [63:0] final_word;
  logic [64:0] lane0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_lane_q  <= 1'b0;
      word_ctl_q   <= 1'b0;
      word_term_q  <= 1'b0;
      word_crc8_q  <= 1'b0;
      word_first_q <= 1'b0;
      word_crc32_q <= 1'b0;
      word_q       <= '0;
    end else begin
      word_valid_q <= emit;
      if (emit) begin
        word_lane_q  <= lane1;
        word_ctl_q   <= ctl_d;
        word_term_q  <= term_d;
        word_crc8_q  <= crc8_d;
        word_first_q <= first_d;
        word_crc32_q <= crc32_d;
        word_q       <= word_d;
      end
    end
  end

  assign crc_in = word_first_q ? 32'hFFFF_FFFF : crc_q;

  tne_crc32_64 u_crc32 (
    .crc_in  (crc_in),
    .data    (word_q),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= '1;
    end else if (word_valid_q && word_crc32_q) begin
      crc_q <= crc_next;
    end
  end

  // The trailer takes the CRC-32 through word 16, which settles one cycle
  // after that word, so it is merged here rather than in the word builder
  assign merged = word_term_q ? {word_q[63:40], crc_q, word_q[7:0]} : word_q;

  tne_crc8_56 u_crc8 (
    .data (merged[55:0]),
    .crc  (merged_crc8)
  );

  assign final_word = word_crc8_q ? {merged_crc8, merged[55:0]} : merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_q <= '0;
    end else if (word_valid_q && !word_lane_q) begin
      lane0_q <= {word_ctl_q, final_word};
    end
  end

  // ==========================================================================
  // Pair queue and paced writes into the transmit FIFO
  // ==========================================================================
  logic [129:0] pair_q [PAIR_DEPTH];
  logic         pair_wr_q;
  logic         pair_rd_q;
  logic         pair_push;
  logic         pair_send;

  assign pair_push = word_valid_q && word_lane_q;

  // wr_level already counts the write of the previous cycle, and wr_full
  // covers a transmit side held in reset, so the write is driven directly
  assign pair_send = (pair_count_q != 2'd0) && !wr_full && (wr_level < 4'(PACE_LIMIT));

  always_ff @(posedge clk) begin
    if (pair_push) begin
      pair_q[pair_wr_q] <= {word_ctl_q, final_word, lane0_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_wr_q    <= 1'b0;
      pair_rd_q    <= 1'b0;
      pair_count_q <= '0;
    end else begin
      if (pair_push) begin
        pair_wr_q <= ~pair_wr_q;
      end
      if (pair_send) begin
        pair_rd_q <= ~pair_rd_q;
      end
      pair_count_q <= pair_count_q + {1'b0, pair_push} - {1'b0, pair_send};
    end
  end

  assign wr_valid = pair_send;
  assign wr_pair  = pair_q[pair_rd_q];

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Flip-flops power up at random and the synchronized reset follows only at
  // the first clock edge, so the checks also hold off on the reset input.
  a_pair_room : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    pair_push |-> ((pair_count_q < 2'(PAIR_DEPTH)) || pair_send));

  a_send_window : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    sel_frame |-> send_in_window);

  a_row_order : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    (item_q == ITEM_FRAME && emit && data_step && !abort) |-> (row_valid && row_seq == frame_seq_q));

endmodule
