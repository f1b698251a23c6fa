// ============================================================================
// tne_ibc.sv : inbound write controller and AXI write master
// ============================================================================

module tne_ibc
  import tne_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  // inbound half-buses from the tap chains
  input  logic                    ib_w_valid,
  input  logic [1:0]              ib_w_status,
  input  logic [ROW_W-1:0]        ib_w_data,
  input  logic                    ib_e_valid,
  input  logic [1:0]              ib_e_status,
  input  logic [ROW_W-1:0]        ib_e_data,

  // partition sideband, by link
  input  logic [LINKS-1:0]        announce,
  input  logic [LINKS*3-1:0]      ann_vc,
  input  logic [LINKS*4-1:0]      ann_index,
  input  logic [LINKS-1:0]        ann_last,
  input  logic [LINKS-1:0]        ev_init,
  output logic [LINKS-1:0]        grant,
  output logic [LINKS-1:0]        permit,
  output logic [LINKS*3-1:0]      permit_vc,

  // credit window writes from the outbound controller
  input  logic                    credit_req,
  input  logic [5:0]              credit_lv,
  input  logic [63:0]             credit_word,
  output logic                    credit_done,
  output logic                    credit_ok,

  // registers
  input  logic [33:0]             notify_base,
  output logic [LINKS-1:0]        ev_discard,
  output logic                    ev_credit_overflow,
  output logic                    ev_master_error,

  // AXI write master
  output logic [AXI_ID_W-1:0]     m_axi_awid,
  output logic [AXI_ADDR_W-1:0]   m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [AXI_DATA_W-1:0]   m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0] m_axi_wstrb,
  output logic                    m_axi_wlast,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  input  logic [AXI_ID_W-1:0]     m_axi_bid,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready
);

  localparam int LVS            = LINKS * VCS;
  localparam int NQ_DEPTH       = 16;
  localparam int WRITES_MAX     = 7;    // datagram writes in flight per link
  localparam int NOTIFY_AGE_MAX = 64;   // cycles a staged notification yields to datagrams

  // West position p serves link 3-p, east position p serves link 4+p
  function automatic logic [2:0] link_of(input int half, input logic [1:0] pos);
    return (half != 0) ? {1'b1, pos} : {1'b0, ~pos};
  endfunction

  // ================================================================ halves

  logic [3:0]            h_announce  [2];
  logic [11:0]           h_ann_vc    [2];
  logic [15:0]           h_ann_index [2];
  logic [3:0]            h_ann_last  [2];
  logic [3:0]            h_ev_init   [2];
  logic [3:0]            h_grant     [2];

  logic                  h_lookup_valid [2];
  logic [1:0]            h_lookup_pos   [2];
  logic [2:0]            h_lookup_vc    [2];
  logic [3:0]            h_lookup_index [2];
  logic                  h_lookup_taken [2];
  logic                  h_result_valid [2];

  logic                  h_acct_valid   [2];
  logic [1:0]            h_acct_pos     [2];
  logic [2:0]            h_acct_vc      [2];
  logic                  h_acct_discard [2];
  logic                  h_acct_last    [2];
  logic                  h_acct_avail   [2];

  logic                  h_head_ready   [2];
  logic                  h_head_discard [2];
  logic [1:0]            h_head_pos     [2];
  logic [2:0]            h_head_vc      [2];
  logic                  h_head_notify  [2];
  logic [4:0]            h_head_written [2];
  logic [32:0]           h_head_addr    [2];
  logic [7:0]            h_head_slot    [2];
  logic [7:0]            h_beat_sel     [2];
  logic [7:0]            h_data_sel     [2];
  logic [AXI_DATA_W-1:0] h_head_data    [2];
  logic                  h_head_pop     [2];
  logic                  h_tail_done    [2];

  logic [1:0]            result_pos;
  logic                  result_discard;
  logic                  result_available;
  logic [32:0]           result_addr;
  logic [4:0]            result_written;
  logic [7:0]            result_slot;

  // ---------------------------------------------------------------- sideband by position
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 4; p++) begin
        h_announce[h][p]         = announce[link_of(h, 2'(p))];
        h_ann_vc[h][3*p +: 3]    = ann_vc[3*link_of(h, 2'(p)) +: 3];
        h_ann_index[h][4*p +: 4] = ann_index[4*link_of(h, 2'(p)) +: 4];
        h_ann_last[h][p]         = ann_last[link_of(h, 2'(p))];
        h_ev_init[h][p]          = ev_init[link_of(h, 2'(p))];
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      grant[l] = h_grant[l / 4][(l < 4) ? (3 - l) : (l - 4)];
    end
  end

  tne_ib_half u_west (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .ib_valid         (ib_w_valid),
    .ib_status        (ib_w_status),
    .ib_data          (ib_w_data),
    .announce         (h_announce[0]),
    .ann_vc           (h_ann_vc[0]),
    .ann_index        (h_ann_index[0]),
    .ann_last         (h_ann_last[0]),
    .ev_init          (h_ev_init[0]),
    .grant            (h_grant[0]),
    .lookup_valid     (h_lookup_valid[0]),
    .lookup_pos       (h_lookup_pos[0]),
    .lookup_vc        (h_lookup_vc[0]),
    .lookup_index     (h_lookup_index[0]),
    .lookup_taken     (h_lookup_taken[0]),
    .result_valid     (h_result_valid[0]),
    .result_pos       (result_pos),
    .result_discard   (result_discard),
    .result_available (result_available),
    .result_addr      (result_addr),
    .result_written   (result_written),
    .result_slot      (result_slot),
    .acct_valid       (h_acct_valid[0]),
    .acct_pos         (h_acct_pos[0]),
    .acct_vc          (h_acct_vc[0]),
    .acct_discard     (h_acct_discard[0]),
    .acct_last        (h_acct_last[0]),
    .acct_available   (h_acct_avail[0]),
    .head_ready       (h_head_ready[0]),
    .head_discard     (h_head_discard[0]),
    .head_pos         (h_head_pos[0]),
    .head_vc          (h_head_vc[0]),
    .head_notify      (h_head_notify[0]),
    .head_written     (h_head_written[0]),
    .head_addr        (h_head_addr[0]),
    .head_slot        (h_head_slot[0]),
    .beat_sel         (h_beat_sel[0]),
    .data_sel         (h_data_sel[0]),
    .head_data        (h_head_data[0]),
    .head_pop         (h_head_pop[0]),
    .tail_done        (h_tail_done[0])
  );

  tne_ib_half u_east (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .ib_valid         (ib_e_valid),
    .ib_status        (ib_e_status),
    .ib_data          (ib_e_data),
    .announce         (h_announce[1]),
    .ann_vc           (h_ann_vc[1]),
    .ann_index        (h_ann_index[1]),
    .ann_last         (h_ann_last[1]),
    .ev_init          (h_ev_init[1]),
    .grant            (h_grant[1]),
    .lookup_valid     (h_lookup_valid[1]),
    .lookup_pos       (h_lookup_pos[1]),
    .lookup_vc        (h_lookup_vc[1]),
    .lookup_index     (h_lookup_index[1]),
    .lookup_taken     (h_lookup_taken[1]),
    .result_valid     (h_result_valid[1]),
    .result_pos       (result_pos),
    .result_discard   (result_discard),
    .result_available (result_available),
    .result_addr      (result_addr),
    .result_written   (result_written),
    .result_slot      (result_slot),
    .acct_valid       (h_acct_valid[1]),
    .acct_pos         (h_acct_pos[1]),
    .acct_vc          (h_acct_vc[1]),
    .acct_discard     (h_acct_discard[1]),
    .acct_last        (h_acct_last[1]),
    .acct_available   (h_acct_avail[1]),
    .head_ready       (h_head_ready[1]),
    .head_discard     (h_head_discard[1]),
    .head_pos         (h_head_pos[1]),
    .head_vc          (h_head_vc[1]),
    .head_notify      (h_head_notify[1]),
    .head_written     (h_head_written[1]),
    .head_addr        (h_head_addr[1]),
    .head_slot        (h_head_slot[1]),
    .beat_sel         (h_beat_sel[1]),
    .data_sel         (h_data_sel[1]),
    .head_data        (h_head_data[1]),
    .head_pop         (h_head_pop[1]),
    .tail_done        (h_tail_done[1])
  );

  // ================================================================ credit state per link and VC

  // Per link and VC: credits posted and not consumed, the oldest one, and the
  // messages complete but not yet notified. The credit of the message in
  // progress is the oldest one after those.
  logic [1:0] cr_count_q [LVS];
  logic       cr_head_q  [LVS];
  logic [1:0] cr_done_q  [LVS];

  logic [LVS-1:0] post_inc;
  logic [LVS-1:0] consume;
  logic [LVS-1:0] complete;

  logic [5:0] acct_lv [2];

  // ---------------------------------------------------------------- accounting
  always_comb begin
    complete = '0;
    for (int h = 0; h < 2; h++) begin
      acct_lv[h] = {link_of(h, h_acct_pos[h]), h_acct_vc[h]};
      if (h_acct_valid[h] && h_acct_last[h] && h_acct_avail[h]) begin
        complete[acct_lv[h]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_discard <= '0;
    end else begin
      ev_discard <= '0;
      for (int h = 0; h < 2; h++) begin
        if (h_acct_valid[h] && h_acct_discard[h]) begin
          ev_discard[link_of(h, h_acct_pos[h])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LVS; i++) begin
        cr_count_q[i] <= 2'd0;
        cr_head_q[i]  <= 1'b0;
        cr_done_q[i]  <= 2'd0;
      end
    end else begin
      for (int i = 0; i < LVS; i++) begin
        cr_count_q[i] <= cr_count_q[i] + 2'(post_inc[i]) - 2'(consume[i]);
        cr_head_q[i]  <= cr_head_q[i] ^ consume[i];
        cr_done_q[i]  <= cr_done_q[i] + 2'(complete[i]) - 2'(consume[i]);
      end
    end
  end

  // ================================================================ credit table port

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        lk_turn_q;
  logic        serve_w;
  logic        serve_e;
  logic        serve_half;
  logic [5:0]  lookup_lv    [2];
  logic        lookup_slot  [2];
  logic        lookup_avail [2];

  logic        post_valid_q;
  logic [5:0]  post_lv_q;
  logic [63:0] post_word_q;
  logic        post_blocked;
  logic        post_serve;
  logic        post_accept;

  logic        nq_head_ready;
  logic        notify_busy;
  logic        notify_serve;
  logic [5:0]  notify_lv;

  logic        ram_ce_q;
  logic        ram_we_q;
  logic [6:0]  ram_addr_q;
  logic [63:0] ram_wdata_q;

  // The port is driven from registers, since the current credit of a link and
  // VC comes out of a wide multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= ram_ce;
      ram_we_q <= ram_we;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr_q  <= ram_addr;
    ram_wdata_q <= ram_wdata;
  end

  tne_sram_128x64 u_credit_ram (
    .clk   (clk),
    .ce    (ram_ce_q),
    .we    (ram_we_q),
    .addr  (ram_addr_q),
    .wdata (ram_wdata_q),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------- port arbitration
  // Lookups come first, the halves taking turns, so each waits one cycle at most
  // and finishes before its response can arrive. A notification of the link and
  // VC of a post being served is staged a cycle later, so that the post is
  // checked against the count before the consumption.
  always_comb begin
    serve_w    = h_lookup_valid[0] && (!h_lookup_valid[1] || !lk_turn_q);
    serve_e    = h_lookup_valid[1] && !serve_w;
    serve_half = serve_e;

    // Each half's credit is read out before the choice between them
    for (int h = 0; h < 2; h++) begin
      lookup_lv[h]    = {link_of(h, h_lookup_pos[h]), h_lookup_vc[h]};
      lookup_slot[h]  = cr_head_q[lookup_lv[h]] ^ cr_done_q[lookup_lv[h]][0];
      lookup_avail[h] = (cr_count_q[lookup_lv[h]] != cr_done_q[lookup_lv[h]]);
    end

    h_lookup_taken[0] = serve_w;
    h_lookup_taken[1] = serve_e;

    post_serve   = !serve_w && !serve_e && post_valid_q && !post_blocked;
    notify_serve = nq_head_ready && !notify_busy && !(post_serve && (notify_lv == post_lv_q));
    post_accept  = post_serve && (cr_count_q[post_lv_q] != 2'd2);

    ram_ce    = serve_w || serve_e || post_accept;
    ram_we    = post_accept;
    ram_wdata = post_word_q;
    if (serve_w || serve_e) begin
      ram_addr = {lookup_lv[serve_half], lookup_slot[serve_half]};
    end else begin
      ram_addr = {post_lv_q, cr_head_q[post_lv_q] ^ cr_count_q[post_lv_q][0]};
    end

    post_inc = '0;
    if (post_accept) begin
      post_inc[post_lv_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_turn_q <= 1'b0;
    end else if (h_lookup_valid[0] && h_lookup_valid[1]) begin
      lk_turn_q <= !lk_turn_q;
    end else if (serve_w) begin
      lk_turn_q <= 1'b1;
    end else if (serve_e) begin
      lk_turn_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- lookup pipeline
  logic        lk0_valid_q;
  logic        lk0_half_q;
  logic [1:0]  lk0_pos_q;
  logic [3:0]  lk0_index_q;
  logic        lk0_avail_q;
  logic        lk1_valid_q;
  logic        lk1_half_q;
  logic [1:0]  lk1_pos_q;
  logic [3:0]  lk1_index_q;
  logic        lk1_avail_q;
  logic        lk2_valid_q;
  logic        lk2_half_q;
  logic [1:0]  lk2_pos_q;
  logic [3:0]  lk2_index_q;
  logic        lk2_avail_q;
  logic [44:0] lk2_word_q;
  logic        lk3_valid_q;
  logic        lk3_half_q;
  logic [1:0]  lk3_pos_q;
  logic        lk3_avail_q;
  logic        lk3_discard_q;
  logic [32:0] lk3_addr_q;
  logic [4:0]  lk3_written_q;
  logic [7:0]  lk3_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk0_valid_q <= 1'b0;
      lk1_valid_q <= 1'b0;
      lk2_valid_q <= 1'b0;
      lk3_valid_q <= 1'b0;
    end else begin
      lk0_valid_q <= serve_w || serve_e;
      lk1_valid_q <= lk0_valid_q;
      lk2_valid_q <= lk1_valid_q;
      lk3_valid_q <= lk2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lk0_half_q  <= serve_half;
    lk0_pos_q   <= h_lookup_pos[serve_half];
    lk0_index_q <= h_lookup_index[serve_half];
    lk0_avail_q <= lookup_avail[serve_half];
    lk1_half_q  <= lk0_half_q;
    lk1_pos_q   <= lk0_pos_q;
    lk1_index_q <= lk0_index_q;
    lk1_avail_q <= lk0_avail_q;
    lk2_half_q  <= lk1_half_q;
    lk2_pos_q   <= lk1_pos_q;
    lk2_index_q <= lk1_index_q;
    lk2_avail_q <= lk1_avail_q;
    lk2_word_q  <= ram_rdata[44:0];
  end

  // Buffer address bits [39:7] plus the index. A datagram beyond the count is
  // dropped, so a message has written its last index plus one, or the count.
  // The result is registered once more, since the add and the wire to the
  // halves do not fit one cycle together.
  always_ff @(posedge clk) begin
    lk3_half_q    <= lk2_half_q;
    lk3_pos_q     <= lk2_pos_q;
    lk3_avail_q   <= lk2_avail_q;
    lk3_discard_q <= !lk2_avail_q || (lk2_index_q > lk2_word_q[36:33]);
    lk3_addr_q    <= lk2_word_q[32:0] + 33'(lk2_index_q);
    lk3_slot_q    <= lk2_word_q[44:37];
    lk3_written_q <= (lk2_index_q > lk2_word_q[36:33]) ? {1'b0, lk2_word_q[36:33]} + 5'd1
                                                       : {1'b0, lk2_index_q} + 5'd1;
  end

  always_comb begin
    h_result_valid[0] = lk3_valid_q && !lk3_half_q;
    h_result_valid[1] = lk3_valid_q && lk3_half_q;
    result_pos        = lk3_pos_q;
    result_available  = lk3_avail_q;
    result_discard    = lk3_discard_q;
    result_addr       = lk3_addr_q;
    result_slot       = lk3_slot_q;
    result_written    = lk3_written_q;
  end

  // ---------------------------------------------------------------- credit posting
  // A post waits while a consumption of the same link and VC is on its way, so
  // that both take effect.
  logic       n_valid_q;
  logic [5:0] n_lv_q;
  logic       consume_q;
  logic [5:0] consume_lv_q;

  assign post_blocked = (n_valid_q && (n_lv_q == post_lv_q))
                     || (consume_q && (consume_lv_q == post_lv_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid_q       <= 1'b0;
      credit_done        <= 1'b0;
      credit_ok          <= 1'b0;
      permit             <= '0;
      ev_credit_overflow <= 1'b0;
    end else begin
      if (credit_req) begin
        post_valid_q <= 1'b1;
      end else if (post_serve) begin
        post_valid_q <= 1'b0;
      end
      credit_done        <= post_serve;
      credit_ok          <= post_accept;
      ev_credit_overflow <= post_serve && !post_accept;
      permit             <= '0;
      if (post_accept) begin
        permit[post_lv_q[5:3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (credit_req) begin
      post_lv_q   <= credit_lv;
      post_word_q <= credit_word;
    end
    // Each link's field is written through a constant slice. A variable
    // part-select store comes out of Yosys as a shift with a negative offset,
    // which Verilator reads as zero for every link but link 0.
    for (int l = 0; l < LINKS; l++) begin
      if (post_accept && (post_lv_q[5:3] == 3'(l))) begin
        permit_vc[3*l +: 3] <= post_lv_q[2:0];
      end
    end
  end

  // ================================================================ write responses

  logic                b_valid_q;
  logic [AXI_ID_W-1:0] b_id_q;
  logic [1:0]          b_resp_q;
  logic [LINKS-1:0]    b_done;
  logic [2:0]          writes_q [LINKS];
  logic [LINKS-1:0]    write_start;
  logic [LINKS-1:0]    write_room_q;
  logic [2:0]          writes_next [LINKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready    <= 1'b0;
      b_valid_q       <= 1'b0;
      ev_master_error <= 1'b0;
    end else begin
      m_axi_bready    <= 1'b1;
      b_valid_q       <= m_axi_bvalid && m_axi_bready;
      ev_master_error <= b_valid_q && b_resp_q[1];
    end
  end

  always_ff @(posedge clk) begin
    b_id_q   <= m_axi_bid;
    b_resp_q <= m_axi_bresp;
  end

  always_comb begin
    b_done = '0;
    if (b_valid_q && !b_id_q[3]) begin
      b_done[b_id_q[2:0]] = 1'b1;
    end
  end

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      writes_next[l] = writes_q[l] + 3'(write_start[l]) - 3'(b_done[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINKS; l++) begin
        writes_q[l] <= 3'd0;
      end
      write_room_q <= '1;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        writes_q[l]     <= writes_next[l];
        write_room_q[l] <= (writes_next[l] != 3'(WRITES_MAX));
      end
    end
  end

  // ================================================================ notifications

  // Each waits for the write responses of its link that were due before it.
  // Responses of one ID return in order, so a count per entry is enough.
  logic              nq_valid_q   [NQ_DEPTH];
  logic [2:0]        nq_link_q    [NQ_DEPTH];
  logic [2:0]        nq_vc_q      [NQ_DEPTH];
  logic [4:0]        nq_written_q [NQ_DEPTH];
  logic [7:0]        nq_slot_q    [NQ_DEPTH];
  logic [2:0]        nq_wait_q    [NQ_DEPTH];
  logic [3:0]        nq_rd_q;
  logic [3:0]        nq_wr_q;
  logic [4:0]        nq_count_q;
  logic              nq_push;
  logic [2:0]        nq_push_link;
  logic [2:0]        nq_push_vc;
  logic [4:0]        nq_push_written;
  logic [7:0]        nq_push_slot;
  logic [2:0]        nq_push_wait;

  assign nq_head_ready = (nq_count_q != 5'd0) && (nq_wait_q[nq_rd_q] == 3'd0);
  assign notify_lv     = {nq_link_q[nq_rd_q], nq_vc_q[nq_rd_q]};

  always_ff @(posedge clk) begin
    if (rst) begin
      nq_rd_q    <= 4'd0;
      nq_wr_q    <= 4'd0;
      nq_count_q <= 5'd0;
      for (int i = 0; i < NQ_DEPTH; i++) begin
        nq_valid_q[i] <= 1'b0;
        nq_wait_q[i]  <= 3'd0;
      end
    end else begin
      for (int i = 0; i < NQ_DEPTH; i++) begin
        if (nq_valid_q[i] && b_done[nq_link_q[i]] && (nq_wait_q[i] != 3'd0)) begin
          nq_wait_q[i] <= nq_wait_q[i] - 3'd1;
        end
      end
      if (notify_serve) begin
        nq_valid_q[nq_rd_q] <= 1'b0;
        nq_rd_q             <= nq_rd_q + 4'd1;
      end
      if (nq_push) begin
        nq_valid_q[nq_wr_q] <= 1'b1;
        nq_wait_q[nq_wr_q]  <= nq_push_wait;
        nq_wr_q             <= nq_wr_q + 4'd1;
      end
      nq_count_q <= nq_count_q + 5'(nq_push) - 5'(notify_serve);
    end
  end

  always_ff @(posedge clk) begin
    if (nq_push) begin
      nq_link_q[nq_wr_q]    <= nq_push_link;
      nq_vc_q[nq_wr_q]      <= nq_push_vc;
      nq_written_q[nq_wr_q] <= nq_push_written;
      nq_slot_q[nq_wr_q]    <= nq_push_slot;
    end
  end

  // ---------------------------------------------------------------- notification stage
  // The slot was read with the credit at the last datagram's lookup, so a
  // notification needs no port of the credit table and one can follow every
  // other cycle.
  logic [7:0]  n_slot_q;
  logic [4:0]  n_written_q;
  logic        notify_issue;
  logic [33:0] notify_base_q;
  logic [33:0] n_addr_q;
  logic [5:0]  n_age_q;
  logic        n_old;

  assign notify_busy = n_valid_q;
  assign n_old       = (n_age_q == 6'(NOTIFY_AGE_MAX - 1));

  // A notification is written no earlier than two cycles after it is staged,
  // so its address is formed in the cycle between. The base is a static
  // register and is copied here first.
  always_ff @(posedge clk) begin
    notify_base_q <= notify_base;
    n_addr_q      <= notify_base_q + 34'(n_slot_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      n_age_q <= 6'd0;
    end else if (notify_serve) begin
      n_age_q <= 6'd0;
    end else if (n_valid_q && !n_old) begin
      n_age_q <= n_age_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      n_valid_q <= 1'b0;
    end else if (notify_serve) begin
      n_valid_q <= 1'b1;
    end else if (notify_issue) begin
      n_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (notify_serve) begin
      n_lv_q      <= notify_lv;
      n_written_q <= nq_written_q[nq_rd_q];
      n_slot_q    <= nq_slot_q[nq_rd_q];
    end
  end

  // ================================================================ write scheduler

  // A write is chosen a cycle before it is taken into the output buffers, so
  // that every select of the wide data path comes from a register.
  localparam logic [1:0] JOB_FIRST  = 2'd0;
  localparam logic [1:0] JOB_SECOND = 2'd1;
  localparam logic [1:0] JOB_NOTIFY = 2'd2;
  localparam logic [1:0] JOB_MARKER = 2'd3;

  logic [AXI_DATA_W-1:0] w_next;

  // One read-pointer copy per byte of write data. The kit has no 2:1
  // multiplexer cell, so every bit loads its select twice, and a copy
  // drives 16 pins besides its own toggle.
  localparam int W_WORDS   = AXI_DATA_W / 64;
  localparam int W_SELECTS = AXI_DATA_W / 8;

  logic [1:0][AXI_DATA_W-1:0]  w_entry_data;
  logic [1:0]                  w_entry_last_q;
  logic [1:0]                  w_entry_part_q;
  logic                        w_write_q;
  logic [W_SELECTS-1:0]        w_read_q;
  logic                        w_flags_read_q;
  logic [1:0]                  w_count_q;
  logic                        w_pop;
  logic [1:0]                  w_count_next;

  logic [1:0][33:0]            aw_entry_addr;
  logic [1:0][3:0]             aw_entry_id_q;
  logic [1:0]                  aw_entry_len_q;
  logic                        aw_write_q;
  logic [1:0]                  aw_read_q;
  logic [1:0]                  aw_count_q;
  logic                        aw_pop;
  logic [1:0]                  aw_count_next;

  logic [33:0]           aw_next_addr;
  logic [3:0]            aw_next_id;

  logic       job_valid_q;
  logic [1:0] job_kind_q;
  logic       job_half_q;
  logic [1:0] turn_q;
  logic       job_valid_d;
  logic [1:0] job_kind_d;
  logic       job_half_d;
  logic [1:0] turn_d;

  logic       w_room;
  logic       aw_room;
  logic       job_go;
  logic       job_free;
  logic       w_push;
  logic       aw_push;
  logic       job_nq_push;

  logic [2:0] candidate;
  logic [1:0] pick;
  logic       pick_valid;
  logic [2:0] head_link [2];
  logic       nq_room_pick;

  function automatic logic [1:0] rotate(input logic [1:0] first, input int step);
    return 2'((int'(first) + step) % 3);
  endfunction

  // ---------------------------------------------------------------- job in hand
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_link[h] = link_of(h, h_head_pos[h]);
    end

    w_room  = (w_count_q != 2'd2);
    aw_room = (aw_count_q != 2'd2);

    case (job_kind_q)
      JOB_FIRST:  job_go = job_valid_q && w_room && aw_room;
      JOB_SECOND: job_go = job_valid_q && w_room;
      JOB_NOTIFY: job_go = job_valid_q && w_room && aw_room;
      default:    job_go = job_valid_q;
    endcase

    job_free     = !job_valid_q || (job_go && (job_kind_q != JOB_FIRST));
    w_push       = job_go && (job_kind_q != JOB_MARKER);
    aw_push      = job_go && ((job_kind_q == JOB_FIRST) || (job_kind_q == JOB_NOTIFY));
    job_nq_push  = job_go && ((job_kind_q == JOB_FIRST) || (job_kind_q == JOB_MARKER))
                && h_head_notify[job_half_q];
    notify_issue = job_go && (job_kind_q == JOB_NOTIFY);

    // Selects and pops of the halves
    h_head_pop[0]  = job_go && !job_half_q
                  && ((job_kind_q == JOB_FIRST) || (job_kind_q == JOB_MARKER));
    h_head_pop[1]  = job_go && job_half_q
                  && ((job_kind_q == JOB_FIRST) || (job_kind_q == JOB_MARKER));
    h_tail_done[0] = job_go && !job_half_q && (job_kind_q == JOB_SECOND);
    h_tail_done[1] = job_go && job_half_q && (job_kind_q == JOB_SECOND);

    write_start = '0;
    if (job_go && (job_kind_q == JOB_FIRST)) begin
      write_start[head_link[job_half_q]] = 1'b1;
    end

    nq_push         = job_nq_push;
    nq_push_link    = head_link[job_half_q];
    nq_push_vc      = h_head_vc[job_half_q];
    nq_push_written = h_head_written[job_half_q];
    nq_push_slot    = h_head_slot[job_half_q];

    // Writes of the link still to answer, this one included
    nq_push_wait = writes_q[head_link[job_half_q]] + 3'(job_kind_q == JOB_FIRST)
                 - 3'(b_done[head_link[job_half_q]]);
  end

  // ---------------------------------------------------------------- candidates
  // A marker job pops its half in the cycle of the next choice, so that half
  // waits a cycle. A notification staged for NOTIFY_AGE_MAX cycles goes first.
  always_comb begin
    nq_room_pick = (nq_count_q + 5'(job_nq_push)) < 5'(NQ_DEPTH);

    for (int h = 0; h < 2; h++) begin
      candidate[h] = h_head_ready[h]
                  && !(job_valid_q && (job_kind_q == JOB_MARKER) && (job_half_q == h[0]))
                  && (h_head_discard[h] || write_room_q[head_link[h]])
                  && (!h_head_notify[h] || nq_room_pick);
    end
    // Datagram writes go first until half the notification queue is used, so
    // that a burst of completed messages does not hold up the assembly buffers
    candidate[2] = n_valid_q
                && !(job_valid_q && (job_kind_q == JOB_NOTIFY))
                && (n_old || !(candidate[0] || candidate[1]) || (nq_count_q >= 5'(NQ_DEPTH / 2)));

    // Round robin over west, east and notification, from the one after the last
    pick_valid = 1'b0;
    pick       = 2'd0;
    for (int k = 2; k >= 0; k--) begin
      if (candidate[rotate(turn_q, k)]) begin
        pick_valid = 1'b1;
        pick       = rotate(turn_q, k);
      end
    end
    if (n_old && candidate[2]) begin
      pick = 2'd2;
    end
  end

  always_comb begin
    job_valid_d = job_valid_q;
    job_kind_d  = job_kind_q;
    job_half_d  = job_half_q;
    turn_d      = turn_q;
    if (job_valid_q && (job_kind_q == JOB_FIRST)) begin
      if (job_go) begin
        job_kind_d = JOB_SECOND;
      end
    end else if (job_free) begin
      job_valid_d = pick_valid;
      job_half_d  = pick[0];
      if (pick == 2'd2) begin
        job_kind_d = JOB_NOTIFY;
      end else if (h_head_discard[pick[0]]) begin
        job_kind_d = JOB_MARKER;
      end else begin
        job_kind_d = JOB_FIRST;
      end
      if (pick_valid) begin
        turn_d = (pick == 2'd2) ? 2'd0 : pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q <= 1'b0;
      job_kind_q  <= JOB_FIRST;
      job_half_q  <= 1'b0;
      turn_q      <= 2'd0;
    end else begin
      job_valid_q <= job_valid_d;
      job_kind_q  <= job_kind_d;
      job_half_q  <= job_half_d;
      turn_q      <= turn_d;
    end
  end

  // The data and beat selects of the halves are registers of their own,
  // decoded from the next job, since they reach every bit of the three
  // assembly buffers. Each half has a copy of both per 64-bit word, and
  // synthesis keeps the copies apart although their inputs are equal: one
  // beat select for all words missed setup by 93.8 ps into the write-data
  // entries after run 35's tree, through eight buffers.
  for (genvar h = 0; h < 2; h++) begin : g_data_sel
    for (genvar g = 0; g < W_WORDS; g++) begin : g_word
      logic data_sel_q;
      logic beat_sel_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          data_sel_q <= 1'b0;
          beat_sel_q <= 1'b0;
        end else begin
          data_sel_q <= job_valid_d && ((job_kind_d == JOB_FIRST) || (job_kind_d == JOB_SECOND))
                     && (job_half_d == 1'(h));
          beat_sel_q <= (job_kind_d == JOB_SECOND);
        end
      end

      assign h_data_sel[h][g] = data_sel_q;
      assign h_beat_sel[h][g] = beat_sel_q;
    end
  end

  // The consumption lands a cycle after the notification enters its output
  // buffer, from a register, since it reaches the counts of every link and VC.
  // Posts to the same link and VC wait for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      consume_q <= 1'b0;
    end else begin
      consume_q <= notify_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (notify_issue) begin
      consume_lv_q <= n_lv_q;
    end
  end

  always_comb begin
    consume = '0;
    if (consume_q) begin
      consume[consume_lv_q] = 1'b1;
    end
  end

  // ================================================================ output buffers

  // Two entries per channel, written in turn and read in turn. A write is
  // taken only while its channel holds at most one entry, as counted at the
  // start of the cycle, so writes never depend on the ready inputs. The
  // ready inputs reach only the counts and the read pointers, which are kept
  // as several copies that each select a slice of the port. Each copy
  // toggles on its own value, so synthesis cannot merge them.
  // ---------------------------------------------------------------- entry contents
  always_comb begin
    w_next = h_head_data[0] | h_head_data[1];
    if (job_kind_q == JOB_NOTIFY) begin
      w_next[11:0] = {1'b1, n_written_q, n_lv_q[2:0], n_lv_q[5:3]};
    end

    if (job_kind_q == JOB_NOTIFY) begin
      aw_next_addr = n_addr_q;
      aw_next_id   = {1'b1, n_lv_q[5:3]};
    end else begin
      aw_next_addr = {h_head_addr[job_half_q], 1'b0};
      aw_next_id   = {1'b0, head_link[job_half_q]};
    end
  end

  // ---------------------------------------------------------------- counts
  always_comb begin
    w_pop         = m_axi_wvalid && m_axi_wready;
    w_count_next  = w_count_q + 2'(w_push) - 2'(w_pop);
    aw_pop        = m_axi_awvalid && m_axi_awready;
    aw_count_next = aw_count_q + 2'(aw_push) - 2'(aw_pop);
  end

  // ---------------------------------------------------------------- write data entries
  // One clock gate per entry and 64-bit word, enabled by the push alone
  for (genvar e = 0; e < 2; e++) begin : g_w_entry
    for (genvar g = 0; g < W_WORDS; g++) begin : g_word
      logic        gclk;
      logic [63:0] data_q;

      tne_cg u_cg (
        .clk     (clk),
        .en      (w_push && (w_write_q == 1'(e))),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        data_q <= w_next[64*g +: 64];
      end

      assign w_entry_data[e][64*g +: 64] = data_q;
    end
  end

  // ---------------------------------------------------------------- address entries
  for (genvar e = 0; e < 2; e++) begin : g_aw_entry
    logic        gclk;
    logic [33:0] addr_q;

    tne_cg u_cg (
      .clk     (clk),
      .en      (aw_push && (aw_write_q == 1'(e))),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      addr_q <= aw_next_addr;
    end

    assign aw_entry_addr[e] = addr_q;
  end

  // ---------------------------------------------------------------- control entries
  // These keep the free-running clock, so that reset reaches them.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_entry_last_q   <= '0;
      w_entry_part_q   <= '0;
      aw_entry_id_q    <= '0;
      aw_entry_len_q   <= '0;
    end else begin
      if (w_push) begin
        w_entry_last_q[w_write_q] <= (job_kind_q != JOB_FIRST);
        w_entry_part_q[w_write_q] <= (job_kind_q == JOB_NOTIFY);
      end
      if (aw_push) begin
        aw_entry_id_q[aw_write_q]  <= aw_next_id;
        aw_entry_len_q[aw_write_q] <= (job_kind_q == JOB_FIRST);
      end
    end
  end

  // ---------------------------------------------------------------- pointers and valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      w_write_q      <= 1'b0;
      w_read_q       <= '0;
      w_flags_read_q <= 1'b0;
      w_count_q      <= 2'd0;
      m_axi_wvalid   <= 1'b0;
      aw_write_q     <= 1'b0;
      aw_read_q      <= '0;
      aw_count_q     <= 2'd0;
      m_axi_awvalid  <= 1'b0;
    end else begin
      w_write_q      <= w_write_q ^ w_push;
      w_read_q       <= w_read_q ^ {W_SELECTS{w_pop}};
      w_flags_read_q <= w_flags_read_q ^ w_pop;
      w_count_q      <= w_count_next;
      m_axi_wvalid   <= (w_count_next != 2'd0);
      aw_write_q     <= aw_write_q ^ aw_push;
      aw_read_q      <= aw_read_q ^ {2{aw_pop}};
      aw_count_q     <= aw_count_next;
      m_axi_awvalid  <= (aw_count_next != 2'd0);
    end
  end

  // ---------------------------------------------------------------- ports
  for (genvar slice = 0; slice < W_SELECTS; slice++) begin : g_w_port
    assign m_axi_wdata[8*slice +: 8] = w_read_q[slice] ? w_entry_data[1][8*slice +: 8]
                                                       : w_entry_data[0][8*slice +: 8];
  end

  assign m_axi_awaddr  = {aw_read_q[1] ? aw_entry_addr[1][33:17] : aw_entry_addr[0][33:17],
                          aw_read_q[0] ? aw_entry_addr[1][16:0]  : aw_entry_addr[0][16:0],
                          6'd0};
  assign m_axi_wlast   = w_flags_read_q ? w_entry_last_q[1] : w_entry_last_q[0];
  assign m_axi_wstrb   = {{(AXI_DATA_W/8-8){!(w_flags_read_q ? w_entry_part_q[1] : w_entry_part_q[0])}}, 8'hFF};
  assign m_axi_awid    = aw_read_q[0] ? aw_entry_id_q[1] : aw_entry_id_q[0];
  assign m_axi_awlen   = {7'd0, aw_read_q[1] ? aw_entry_len_q[1] : aw_entry_len_q[0]};
  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'b01;

endmodule
