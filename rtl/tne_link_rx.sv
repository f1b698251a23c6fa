// ============================================================================
// tne_link_rx.sv : link receiver, frame checks and sequence state
// ============================================================================

module tne_link_rx
  import tne_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  // deskew output
  input  logic               rx_valid,
  input  logic               rx_ctl,
  input  logic [WORD_W-1:0]  rx_word,
  input  logic               rx_realign,

  // link state
  input  logic               link_up,
  input  logic               flush,

  // reports to link_tx
  output logic               rx_lcf_valid,
  output logic [15:0]        rx_lcf,
  output logic [SEQ_W-1:0]   rx_expected,
  output logic               rx_nack_req,
  output logic               rx_init,
  output logic               rx_init_ack,
  output logic               rx_other,

  // receive queue
  input  logic               rq_free,
  input  logic [3:0]         rq_tail,
  output logic               ann_valid,
  output logic [2:0]         ann_vc,
  output logic [3:0]         ann_index,
  output logic               ann_last,
  output logic               verdict_valid,
  output logic               verdict_good,
  output logic [3:0]         verdict_slot,
  output logic               wb_valid,
  output logic [5:0]         wb_addr,
  output logic [ROW_W-1:0]   wb_data,
  input  logic               wb_ready,

  // events
  output logic               sts_ev_rx_error
);

  // ==========================================================================
  // Block decode
  // ==========================================================================

  logic word_data;
  logic word_start;
  logic word_term;
  logic word_ctrl;

  assign word_data  = rx_valid & ~rx_ctl;
  assign word_start = rx_valid & rx_ctl & (rx_word[7:0] == BT_START);
  assign word_term  = rx_valid & rx_ctl & (rx_word[7:0] == BT_TERM);
  assign word_ctrl  = rx_valid & rx_ctl & (rx_word[7:0] == BT_CTRL);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic              in_frame_q;
  logic              at_term_q;
  logic [3:0]        word_count_q;
  logic              live_q;
  logic              announced_q;
  logic              duplicate_q;
  logic [3:0]        slot_q;
  logic [15:0]       lcf0_q;
  logic [31:0]       crc_q;
  logic [SEQ_W-1:0]  expected_q;
  logic              nack_sent_q;
  logic              stray_q;

  logic              payload_word;
  logic              frame_close;
  logic              frame_broken;
  logic              crc_pass;
  logic              frame_good;
  logic              accept;
  logic              loose_word;
  logic              stray_word;
  logic              stray_new;
  logic              start_frame;
  logic              announce_now;
  logic              frame_dropped;
  logic              nack_cause;
  logic              nack_due;
  logic              lcf0_fire;
  logic [SEQ_W-1:0]  behind;

  // Word consumed by the frame in progress
  assign payload_word = in_frame_q & ~at_term_q & ~rx_realign & word_data;
  assign frame_close  = in_frame_q &  at_term_q & ~rx_realign & word_term;

  // Realign, a control block in the payload or a word other than TERM at 17
  assign frame_broken = in_frame_q & (rx_realign | (rx_valid & ~payload_word & ~frame_close));

  assign crc_pass   = (crc_q == rx_word[39:8]);
  assign frame_good = frame_close & crc_pass;
  assign accept     = frame_good & announced_q;

  // Data and TERM words outside a frame form a stray run. A run that starts
  // with the word that broke a frame belongs to that frame.
  assign loose_word  = ~in_frame_q | frame_broken;
  assign stray_word  = loose_word & (word_data | word_term) & ~flush;
  assign stray_new   = stray_word & ~stray_q & ~in_frame_q & link_up;
  assign start_frame = word_start & ~flush;

  // Accepted only in order, into a free slot, one announcement at a time
  assign announce_now = start_frame & link_up & rq_free & ~ann_valid
                      & (rx_word[47:40] == expected_q);

  // A number 1 to 128 behind E is a duplicate
  assign behind = expected_q - rx_word[47:40];

  // Outcome of a frame that was live at its START
  assign frame_dropped = live_q & ~flush & ((frame_close & ~accept) | frame_broken);
  assign nack_cause    = live_q & ~flush
                       & (frame_broken | (frame_close & ~crc_pass) | (frame_good & ~announced_q & ~duplicate_q));
  assign nack_due      = (nack_cause | stray_new) & ~nack_sent_q;
  assign lcf0_fire     = frame_good & live_q & link_up & ~flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame_q   <= 1'b0;
      at_term_q    <= 1'b0;
      word_count_q <= '0;
      live_q       <= 1'b0;
      announced_q  <= 1'b0;
      duplicate_q  <= 1'b0;
      slot_q       <= '0;
    end else if (flush) begin
      in_frame_q   <= 1'b0;
      announced_q  <= 1'b0;
    end else if (start_frame) begin
      in_frame_q   <= 1'b1;
      at_term_q    <= 1'b0;
      word_count_q <= '0;
      live_q       <= link_up;
      announced_q  <= announce_now;
      duplicate_q  <= (behind != '0) & (~behind[SEQ_W-1] | (behind[SEQ_W-2:0] == '0));
      slot_q       <= rq_tail;
    end else if (frame_close | frame_broken) begin
      in_frame_q   <= 1'b0;
      announced_q  <= 1'b0;
    end else if (payload_word) begin
      word_count_q <= word_count_q + 4'd1;
      at_term_q    <= (word_count_q == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      lcf0_q <= rx_word[63:48];
    end
  end

  // ==========================================================================
  // CRC-32 over word 0 and the payload
  // ==========================================================================

  logic [31:0] crc_seed;
  logic [31:0] crc_next;

  assign crc_seed = word_start ? 32'hFFFF_FFFF : crc_q;

  tne_crc32_64 u_crc32 (
    .crc_in  (crc_seed),
    .data    (rx_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= 32'hFFFF_FFFF;
    end else if (word_start | payload_word) begin
      crc_q <= crc_next;
    end
  end

  // ==========================================================================
  // Expected sequence number and NACK state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      expected_q  <= '0;
      nack_sent_q <= 1'b0;
    end else if (accept) begin
      expected_q  <= expected_q + 1'b1;
      nack_sent_q <= 1'b0;
    end else if (nack_due) begin
      nack_sent_q <= 1'b1;
    end
  end

  // A stray run ends at its TERM, a START, a CTRL block or a realignment
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stray_q <= 1'b0;
    end else if (stray_word) begin
      stray_q <= ~word_term;
    end else if (word_start | word_ctrl | rx_realign) begin
      stray_q <= 1'b0;
    end
  end

  assign rx_expected = expected_q;

  // ==========================================================================
  // Announcement and verdict
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ann_valid     <= 1'b0;
      ann_vc        <= '0;
      ann_index     <= '0;
      ann_last      <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_good  <= 1'b0;
      verdict_slot  <= '0;
    end else begin
      ann_valid     <= announce_now;
      verdict_valid <= announced_q & ~flush & (frame_close | frame_broken);
      verdict_good  <= accept & ~flush;
      verdict_slot  <= slot_q;
      if (announce_now) begin
        ann_vc    <= rx_word[10:8];
        ann_index <= rx_word[14:11];
        ann_last  <= rx_word[15];
      end
    end
  end

  // ==========================================================================
  // Two-row write buffer
  // ==========================================================================

  logic                 buffer_write;
  logic                 fill_row_q;
  logic                 drain_row_q;
  logic [1:0]           row_pending_q;
  logic [1:0][5:0]      row_addr_q;
  logic [7:0]           segment_en;
  logic [7:0][WORD_W-1:0] segment_q;
  logic                 drain;

  assign buffer_write = payload_word & announced_q & ~flush;
  assign drain        = wb_valid & wb_ready;

  // Payload words land in place, one clock gate per 64-bit segment
  for (genvar segment = 0; segment < 8; segment++) begin : g_segment
    logic              segment_clk;
    logic [WORD_W-1:0] word_q;

    assign segment_en[segment] = buffer_write
                               & (fill_row_q == 1'(segment / 4))
                               & (word_count_q[1:0] == 2'(segment % 4));

    tne_cg u_cg (
      .clk     (clk),
      .en      (segment_en[segment]),
      .test_en (test_en),
      .gclk    (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      word_q <= rx_word;
    end

    assign segment_q[segment] = word_q;
  end

  // A row cut short by a broken frame never becomes pending, and the next
  // frame fills it again from its first segment.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fill_row_q    <= 1'b0;
      drain_row_q   <= 1'b0;
      row_pending_q <= '0;
    end else begin
      if (buffer_write && word_count_q[1:0] == 2'd3) begin
        fill_row_q <= ~fill_row_q;
      end
      if (drain) begin
        drain_row_q <= ~drain_row_q;
      end
      for (int row = 0; row < 2; row++) begin
        if (buffer_write && word_count_q[1:0] == 2'd3 && fill_row_q == row[0]) begin
          row_pending_q[row] <= 1'b1;
        end else if (drain && drain_row_q == row[0]) begin
          row_pending_q[row] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (buffer_write && word_count_q[1:0] == 2'd3 && fill_row_q == row[0]) begin
        row_addr_q[row] <= {slot_q, word_count_q[3:2]};
      end
    end
  end

  assign wb_valid = row_pending_q[drain_row_q];
  assign wb_addr  = row_addr_q[drain_row_q];
  assign wb_data  = drain_row_q ? segment_q[7:4] : segment_q[3:0];

  // A payload word may enter a pending row only in the cycle that row drains
  overflow_check : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    !(buffer_write && row_pending_q[fill_row_q] && !(drain && drain_row_q == fill_row_q)));

  // ==========================================================================
  // Control block check, one cycle behind
  // ==========================================================================

  logic                ctl_valid_q;
  logic                ctl_term_q;
  logic [WORD_W-1:0]   ctl_word_q;
  logic                ctl_clk;
  logic [7:0]          crc8;
  logic                ctl_good;
  logic                lcf_block;
  logic                lcf_b_fire;
  logic [15:0]         lcf_b;

  tne_cg u_ctl_cg (
    .clk     (clk),
    .en      (rx_valid & rx_ctl),
    .test_en (test_en),
    .gclk    (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_word_q <= rx_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid_q <= 1'b0;
      ctl_term_q  <= 1'b0;
    end else begin
      ctl_valid_q <= word_term | word_ctrl;
      ctl_term_q  <= word_term;
    end
  end

  tne_crc8_56 u_crc8 (
    .data (ctl_word_q[55:0]),
    .crc  (crc8)
  );

  assign ctl_good   = ctl_valid_q & (crc8 == ctl_word_q[63:56]);
  assign lcf_block  = ctl_good & ~ctl_term_q & (ctl_word_q[15:8] == CT_LCF);
  assign lcf_b_fire = link_up & (lcf_block | (ctl_good & ctl_term_q));
  assign lcf_b      = ctl_term_q ? ctl_word_q[55:40] : ctl_word_q[31:16];

  // ==========================================================================
  // Reports
  // ==========================================================================

  // The trailer's CRC-8 is checked one cycle after the CRC-32 verdict, so
  // the two fields of a frame reach link_tx in consecutive cycles and need
  // no queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_lcf_valid    <= 1'b0;
      rx_lcf          <= '0;
      rx_nack_req     <= 1'b0;
      rx_init         <= 1'b0;
      rx_init_ack     <= 1'b0;
      rx_other        <= 1'b0;
      sts_ev_rx_error <= 1'b0;
    end else begin
      rx_lcf_valid    <= lcf0_fire | lcf_b_fire;
      rx_nack_req     <= nack_due;
      rx_init         <= ctl_good & ~ctl_term_q & (ctl_word_q[15:8] == CT_INIT);
      rx_init_ack     <= ctl_good & ~ctl_term_q & (ctl_word_q[15:8] == CT_INIT_ACK);
      rx_other        <= lcf0_fire | (lcf_block & link_up);
      sts_ev_rx_error <= frame_dropped | stray_new;
      if (lcf0_fire) begin
        rx_lcf <= lcf0_q;
      end else if (lcf_b_fire) begin
        rx_lcf <= lcf_b;
      end
    end
  end

  lcf_single : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n) !(lcf0_fire && lcf_b_fire));

endmodule
