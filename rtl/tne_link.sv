// ============================================================================
// tne_link.sv : link partition, two lanes and the link layer
// ============================================================================

module tne_link
  import tne_pkg::*;
(
  // core clock
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // PHY receive lanes
  input  logic                 phy_rx0_clk,
  input  logic                 phy_rx0_rst_n,
  input  logic [PHY_W-1:0]     phy_rx0_data,
  input  logic                 phy_rx1_clk,
  input  logic                 phy_rx1_rst_n,
  input  logic [PHY_W-1:0]     phy_rx1_data,

  // PHY transmit lanes
  input  logic                 phy_tx_clk,
  input  logic                 phy_tx_rst_n,
  output logic [PHY_W-1:0]     phy_tx0_data,
  output logic [PHY_W-1:0]     phy_tx1_data,

  // outbound half-bus
  input  logic                 ob_valid,
  input  logic                 ob_sop,
  input  logic [ROW_W-1:0]     ob_data,
  input  logic [2:0]           ob_vc,
  input  logic [3:0]           ob_index,
  input  logic                 ob_last,
  output logic                 ob_credit,

  // inbound half-bus
  output logic                 ib_announce,
  output logic [2:0]           ib_ann_vc,
  output logic [3:0]           ib_ann_index,
  output logic                 ib_ann_last,
  input  logic                 ib_grant,
  output logic                 ib_valid,
  output logic [1:0]           ib_status,
  output logic [ROW_W-1:0]     ib_data,

  // configuration
  input  logic                 cfg_permit,
  input  logic [2:0]           cfg_permit_vc,
  input  logic [15:0]          cfg_replay_timeout,

  // status
  output logic [4*VCS-1:0]     sts_tx_space,
  output logic                 sts_link_up,
  output logic [1:0]           sts_lane_lock,
  output logic                 sts_aligned,
  output logic                 sts_ev_dropped,
  output logic                 sts_ev_retried,
  output logic                 sts_ev_rx_error,
  output logic                 sts_ev_init,

  // scan
  input  logic                 scan_en,
  input  logic [LINK_SCAN_CHAINS-1:0] scan_in,
  output logic [LINK_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets, one synchronizer per clock domain
  // ==========================================================================
  logic core_rst;
  logic rx0_rst;
  logic rx1_rst;
  logic tx_rst;

  tne_rst_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  tne_rst_sync u_rx0_rst (
    .clk      (phy_rx0_clk),
    .rst_n_in (phy_rx0_rst_n),
    .rst      (rx0_rst)
  );

  tne_rst_sync u_rx1_rst (
    .clk      (phy_rx1_clk),
    .rst_n_in (phy_rx1_rst_n),
    .rst      (rx1_rst)
  );

  tne_rst_sync u_tx_rst (
    .clk      (phy_tx_clk),
    .rst_n_in (phy_tx_rst_n),
    .rst      (tx_rst)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers, core domain
  // ==========================================================================
  logic               ob_valid_q;
  logic               ob_sop_q;
  logic [ROW_W-1:0]   ob_data_q;
  logic [2:0]         ob_vc_q;
  logic [3:0]         ob_index_q;
  logic               ob_last_q;
  logic               cfg_permit_q;
  logic [2:0]         cfg_permit_vc_q;
  logic [15:0]        cfg_replay_timeout_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ob_valid_q           <= 1'b0;
      ob_sop_q             <= 1'b0;
      cfg_permit_q         <= 1'b0;
      cfg_permit_vc_q      <= '0;
      cfg_replay_timeout_q <= 16'(REPLAY_TIMEOUT_RESET);
    end else begin
      ob_valid_q           <= ob_valid;
      ob_sop_q             <= ob_sop;
      cfg_permit_q         <= cfg_permit;
      cfg_permit_vc_q      <= cfg_permit_vc;
      cfg_replay_timeout_q <= cfg_replay_timeout;
    end
  end

  always_ff @(posedge core_clk) begin
    ob_data_q  <= ob_data;
    ob_vc_q    <= ob_vc;
    ob_index_q <= ob_index;
    ob_last_q  <= ob_last;
  end

  // ==========================================================================
  // Receive lanes
  // ==========================================================================
  logic        rx0_wr_valid;
  logic [64:0] rx0_wr_entry;
  logic        rx0_locked;
  logic        rx1_wr_valid;
  logic [64:0] rx1_wr_entry;
  logic        rx1_locked;

  tne_lane_rx u_lane_rx0 (
    .clk      (phy_rx0_clk),
    .rst      (rx0_rst),
    .phy_data (phy_rx0_data),
    .wr_valid (rx0_wr_valid),
    .wr_entry (rx0_wr_entry),
    .locked   (rx0_locked)
  );

  tne_lane_rx u_lane_rx1 (
    .clk      (phy_rx1_clk),
    .rst      (rx1_rst),
    .phy_data (phy_rx1_data),
    .wr_valid (rx1_wr_valid),
    .wr_entry (rx1_wr_entry),
    .locked   (rx1_locked)
  );

  logic [1:0]  lane_read;
  logic [1:0]  lane_avail;
  logic [1:0]  lane_marker;
  logic [1:0]  lane_locked;
  logic [64:0] lane0_entry;
  logic [64:0] lane1_entry;

  tne_eb u_eb0 (
    .wr_clk    (phy_rx0_clk),
    .wr_rst    (rx0_rst),
    .wr_valid  (rx0_wr_valid),
    .wr_entry  (rx0_wr_entry),
    .wr_locked (rx0_locked),
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .rd_en     (lane_read[0]),
    .rd_entry  (lane0_entry),
    .rd_marker (lane_marker[0]),
    .rd_avail  (lane_avail[0]),
    .rd_locked (lane_locked[0]),
    .test_en   (scan_en)
  );

  tne_eb u_eb1 (
    .wr_clk    (phy_rx1_clk),
    .wr_rst    (rx1_rst),
    .wr_valid  (rx1_wr_valid),
    .wr_entry  (rx1_wr_entry),
    .wr_locked (rx1_locked),
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .rd_en     (lane_read[1]),
    .rd_entry  (lane1_entry),
    .rd_marker (lane_marker[1]),
    .rd_avail  (lane_avail[1]),
    .rd_locked (lane_locked[1]),
    .test_en   (scan_en)
  );

  logic        rx_valid;
  logic        rx_ctl;
  logic [63:0] rx_word;
  logic        rx_realign;

  tne_deskew u_deskew (
    .clk         (core_clk),
    .rst         (core_rst),
    .lane_avail  (lane_avail),
    .lane0_entry (lane0_entry),
    .lane1_entry (lane1_entry),
    .lane_marker (lane_marker),
    .lane_locked (lane_locked),
    .lane_read   (lane_read),
    .rx_valid    (rx_valid),
    .rx_ctl      (rx_ctl),
    .rx_word     (rx_word),
    .rx_realign  (rx_realign),
    .aligned     (sts_aligned),
    .lane_lock   (sts_lane_lock)
  );

  // ==========================================================================
  // Link receiver and receive queue
  // ==========================================================================
  logic               link_up;
  logic               flush;
  logic               rx_lcf_valid;
  logic [15:0]        rx_lcf;
  logic [SEQ_W-1:0]   rx_expected;
  logic               rx_nack_req;
  logic               rx_init;
  logic               rx_init_ack;
  logic               rx_other;
  logic               rx_consume_valid;
  logic [2:0]         rx_consume_vc;

  logic               rq_free;
  logic [3:0]         rq_tail;
  logic               ann_valid;
  logic [2:0]         ann_vc;
  logic [3:0]         ann_index;
  logic               ann_last;
  logic               verdict_valid;
  logic               verdict_good;
  logic [3:0]         verdict_slot;
  logic               wb_valid;
  logic [5:0]         wb_addr;
  logic [ROW_W-1:0]   wb_data;
  logic               wb_ready;

  tne_link_rx u_link_rx (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_ctl          (rx_ctl),
    .rx_word         (rx_word),
    .rx_realign      (rx_realign),
    .link_up         (link_up),
    .flush           (flush),
    .rx_lcf_valid    (rx_lcf_valid),
    .rx_lcf          (rx_lcf),
    .rx_expected     (rx_expected),
    .rx_nack_req     (rx_nack_req),
    .rx_init         (rx_init),
    .rx_init_ack     (rx_init_ack),
    .rx_other        (rx_other),
    .rq_free         (rq_free),
    .rq_tail         (rq_tail),
    .ann_valid       (ann_valid),
    .ann_vc          (ann_vc),
    .ann_index       (ann_index),
    .ann_last        (ann_last),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .verdict_slot    (verdict_slot),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .wb_ready        (wb_ready),
    .sts_ev_rx_error (sts_ev_rx_error)
  );

  tne_rq u_rq (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .flush            (flush),
    .rq_free          (rq_free),
    .rq_tail          (rq_tail),
    .ann_valid        (ann_valid),
    .ann_vc           (ann_vc),
    .ann_index        (ann_index),
    .ann_last         (ann_last),
    .verdict_valid    (verdict_valid),
    .verdict_good     (verdict_good),
    .verdict_slot     (verdict_slot),
    .wb_valid         (wb_valid),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_ready         (wb_ready),
    .ib_announce      (ib_announce),
    .ib_ann_vc        (ib_ann_vc),
    .ib_ann_index     (ib_ann_index),
    .ib_ann_last      (ib_ann_last),
    .ib_grant         (ib_grant),
    .ib_valid         (ib_valid),
    .ib_status        (ib_status),
    .ib_data          (ib_data),
    .rx_consume_valid (rx_consume_valid),
    .rx_consume_vc    (rx_consume_vc),
    .sts_ev_init      (sts_ev_init)
  );

  // ==========================================================================
  // Replay buffer and link transmitter
  // ==========================================================================
  logic [VCS-1:0]     permit;
  logic [SEQ_W-1:0]   ack_seq;
  logic [SEQ_W-1:0]   hold_seq;
  logic               accept_valid;
  logic [2:0]         accept_vc;
  logic               accept_last;
  logic               restart;
  logic [SEQ_W-1:0]   restart_seq;
  logic               row_pop;
  logic               row_valid;
  logic               row_more;
  logic [ROW_W-1:0]   row_data;
  logic [SEQ_W-1:0]   row_seq;
  logic [1:0]         row_index;
  logic [7:0]         row_header;

  tne_replay u_replay (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .ob_valid       (ob_valid_q),
    .ob_sop         (ob_sop_q),
    .ob_data        (ob_data_q),
    .ob_vc          (ob_vc_q),
    .ob_index       (ob_index_q),
    .ob_last        (ob_last_q),
    .ob_credit      (ob_credit),
    .link_up        (link_up),
    .flush          (flush),
    .permit         (permit),
    .ack_seq        (ack_seq),
    .hold_seq       (hold_seq),
    .accept_valid   (accept_valid),
    .accept_vc      (accept_vc),
    .accept_last    (accept_last),
    .restart        (restart),
    .restart_seq    (restart_seq),
    .row_pop        (row_pop),
    .row_valid      (row_valid),
    .row_more       (row_more),
    .row_data       (row_data),
    .row_seq        (row_seq),
    .row_index      (row_index),
    .row_header     (row_header),
    .sts_tx_space   (sts_tx_space),
    .sts_ev_dropped (sts_ev_dropped)
  );

  logic         wr_valid;
  logic [129:0] wr_pair;
  logic [3:0]   wr_level;
  logic         wr_full;

  tne_link_tx u_link_tx (
    .clk                (core_clk),
    .rst                (core_rst),
    .rx_lcf_valid       (rx_lcf_valid),
    .rx_lcf             (rx_lcf),
    .rx_expected        (rx_expected),
    .rx_nack_req        (rx_nack_req),
    .rx_init            (rx_init),
    .rx_init_ack        (rx_init_ack),
    .rx_other           (rx_other),
    .rx_consume_valid   (rx_consume_valid),
    .rx_consume_vc      (rx_consume_vc),
    .rx_flush_done      (sts_ev_init),
    .cfg_permit         (cfg_permit_q),
    .cfg_permit_vc      (cfg_permit_vc_q),
    .cfg_replay_timeout (cfg_replay_timeout_q),
    .link_up            (link_up),
    .flush              (flush),
    .permit             (permit),
    .ack_seq            (ack_seq),
    .hold_seq           (hold_seq),
    .accept_valid       (accept_valid),
    .accept_vc          (accept_vc),
    .accept_last        (accept_last),
    .restart            (restart),
    .restart_seq        (restart_seq),
    .row_pop            (row_pop),
    .row_valid          (row_valid),
    .row_more           (row_more),
    .row_data           (row_data),
    .row_seq            (row_seq),
    .row_index          (row_index),
    .row_header         (row_header),
    .wr_valid           (wr_valid),
    .wr_pair            (wr_pair),
    .wr_level           (wr_level),
    .wr_full            (wr_full),
    .sts_ev_retried     (sts_ev_retried)
  );

  assign sts_link_up = link_up;

  // ==========================================================================
  // Transmit FIFO and lanes
  // ==========================================================================
  logic         tx_take;
  logic         tx_take_lane1;
  logic         tx_ready;
  logic [129:0] tx_pair;

  tne_tx_fifo u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (wr_valid),
    .wr_pair  (wr_pair),
    .wr_level (wr_level),
    .wr_full  (wr_full),
    .rd_clk   (phy_tx_clk),
    .rd_rst   (tx_rst),
    .rd_take  (tx_take),
    .rd_ready (tx_ready),
    .rd_pair  (tx_pair),
    .test_en  (scan_en)
  );

  // Both lanes share the transmit clock and block phase, so lane 0 paces both
  tne_lane_tx u_lane_tx0 (
    .clk         (phy_tx_clk),
    .rst         (tx_rst),
    .take        (tx_take),
    .blk_valid   (tx_ready),
    .blk_ctl     (tx_pair[64]),
    .blk_payload (tx_pair[63:0]),
    .data        (phy_tx0_data)
  );

  tne_lane_tx u_lane_tx1 (
    .clk         (phy_tx_clk),
    .rst         (tx_rst),
    .take        (tx_take_lane1),
    .blk_valid   (tx_ready),
    .blk_ctl     (tx_pair[129]),
    .blk_payload (tx_pair[128:65]),
    .data        (phy_tx1_data)
  );

endmodule
