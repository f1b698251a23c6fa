// ============================================================================
// tne_obc.sv : outbound write controller and AXI write slave
// ============================================================================

module tne_obc
  import tne_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  // AXI write slave
  input  logic [AXI_ID_W-1:0]           s_axi_awid,
  input  logic [AXI_ADDR_W-1:0]         s_axi_awaddr,
  input  logic [7:0]                    s_axi_awlen,
  input  logic [2:0]                    s_axi_awsize,
  input  logic [1:0]                    s_axi_awburst,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [AXI_DATA_W-1:0]         s_axi_wdata,
  input  logic [AXI_DATA_W/8-1:0]       s_axi_wstrb,
  input  logic                          s_axi_wlast,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [AXI_ID_W-1:0]           s_axi_bid,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,

  // west half-bus
  output logic                          ob_w_valid,
  output logic                          ob_w_sop,
  output logic [1:0]                    ob_w_dest,
  output logic [2:0]                    ob_w_vc,
  output logic [3:0]                    ob_w_index,
  output logic                          ob_w_last,
  output logic [ROW_W-1:0]              ob_w_data,

  // east half-bus
  output logic                          ob_e_valid,
  output logic                          ob_e_sop,
  output logic [1:0]                    ob_e_dest,
  output logic [2:0]                    ob_e_vc,
  output logic [3:0]                    ob_e_index,
  output logic                          ob_e_last,
  output logic [ROW_W-1:0]              ob_e_data,

  // partition status, from the tap chains
  input  logic [LINKS-1:0]              ob_credit,
  input  logic [LINKS*VCS*SPACE_W-1:0]  sts_tx_space,
  output logic [LINKS*VCS*SPACE_W-1:0]  dma_tx_space,

  // credit window writes to the inbound controller
  output logic                          credit_req,
  output logic [5:0]                    credit_lv,
  output logic [63:0]                   credit_word,
  input  logic                          credit_done,
  input  logic                          credit_ok,

  output logic                          ev_slave_error
);

  localparam int AW_DEPTH = 4;
  localparam int B_DEPTH  = 4;

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_CREDIT = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ================================================================ address channel

  logic                  awready_q;
  logic                  aw_hs;
  logic                  aw_in_valid_q;
  logic [AXI_ID_W-1:0]   aw_in_id_q;
  logic [AXI_ADDR_W-1:0] aw_in_addr_q;
  logic [7:0]            aw_in_len_q;
  logic [2:0]            aw_in_size_q;
  logic [1:0]            aw_in_burst_q;

  assign aw_hs         = s_axi_awvalid && awready_q;
  assign s_axi_awready = awready_q;

  // ---------------------------------------------------------------- edge register
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_in_valid_q <= 1'b0;
    end else begin
      aw_in_valid_q <= aw_hs;
    end
  end

  // The fields are taken every cycle and used only in the cycle after a handshake
  always_ff @(posedge clk) begin
    aw_in_id_q    <= s_axi_awid;
    aw_in_addr_q  <= s_axi_awaddr;
    aw_in_len_q   <= s_axi_awlen;
    aw_in_size_q  <= s_axi_awsize;
    aw_in_burst_q <= s_axi_awburst;
  end

  // ---------------------------------------------------------------- decode
  logic       dec_high_zero;
  logic [4:0] dec_count;
  logic       dec_datagram_ok;
  logic       dec_credit_ok;
  logic [1:0] dec_kind;
  logic [2:0] dec_link;
  logic [2:0] dec_vc;

  always_comb begin
    dec_high_zero = (aw_in_addr_q[AXI_ADDR_W-1:19] == '0);
    dec_count     = {1'b0, aw_in_len_q[4:1]} + 5'd1;

    dec_datagram_ok = dec_high_zero
                   && !aw_in_addr_q[18]
                   && (aw_in_addr_q[6:0] == 7'd0)
                   && (aw_in_size_q == 3'd6)
                   && (aw_in_burst_q == 2'b01)
                   && aw_in_len_q[0]
                   && (aw_in_len_q[7:5] == 3'd0)
                   && (({1'b0, aw_in_addr_q[10:7]} + dec_count) <= 5'd16);

    dec_credit_ok = dec_high_zero
                 && aw_in_addr_q[18]
                 && (aw_in_addr_q[5:0] == 6'd0)
                 && (aw_in_addr_q[17:12] == 6'd0)
                 && (aw_in_len_q == 8'd0)
                 && (aw_in_size_q == 3'd6);

    if (dec_datagram_ok) begin
      dec_kind = KIND_DATA;
      dec_link = aw_in_addr_q[17:15];
      dec_vc   = aw_in_addr_q[14:12];
    end else if (dec_credit_ok) begin
      dec_kind = KIND_CREDIT;
      dec_link = aw_in_addr_q[11:9];
      dec_vc   = aw_in_addr_q[8:6];
    end else begin
      dec_kind = KIND_ERROR;
      dec_link = 3'd0;
      dec_vc   = 3'd0;
    end
  end

  // ---------------------------------------------------------------- burst queue
  logic [AXI_ID_W-1:0] q_id    [AW_DEPTH];
  logic [1:0]          q_kind  [AW_DEPTH];
  logic [2:0]          q_link  [AW_DEPTH];
  logic [2:0]          q_vc    [AW_DEPTH];
  logic [3:0]          q_index [AW_DEPTH];
  logic                q_last  [AW_DEPTH];
  logic [7:0]          q_len   [AW_DEPTH];
  logic [1:0]          q_rd_q;
  logic [1:0]          q_wr_q;
  logic [2:0]          q_count_q;
  logic [1:0]          q_rd_next;
  logic                q_pop;
  logic [2:0]          q_count_stay;
  logic [2:0]          q_count_less;
  logic                awready_stay;
  logic                awready_less;

  assign q_rd_next = q_rd_q + 2'd1;

  always_ff @(posedge clk) begin
    if (aw_in_valid_q) begin
      q_id[q_wr_q]    <= aw_in_id_q;
      q_kind[q_wr_q]  <= dec_kind;
      q_link[q_wr_q]  <= dec_link;
      q_vc[q_wr_q]    <= dec_vc;
      q_index[q_wr_q] <= aw_in_addr_q[10:7];
      q_last[q_wr_q]  <= aw_in_addr_q[11];
      q_len[q_wr_q]   <= aw_in_len_q;
    end
  end

  // Ready is registered, so it must leave room for a burst taken this cycle.
  // Both outcomes of a pop are formed first, since the pop follows wvalid.
  always_comb begin
    q_count_stay = q_count_q + 3'(aw_in_valid_q);
    q_count_less = q_count_stay - 3'd1;
    awready_stay = aw_hs ? (q_count_stay < 3'(AW_DEPTH - 1)) : (q_count_stay < 3'(AW_DEPTH));
    awready_less = aw_hs ? (q_count_less < 3'(AW_DEPTH - 1)) : (q_count_less < 3'(AW_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_rd_q    <= 2'd0;
      q_wr_q    <= 2'd0;
      q_count_q <= 3'd0;
      awready_q <= 1'b0;
    end else begin
      if (aw_in_valid_q) begin
        q_wr_q <= q_wr_q + 2'd1;
      end
      if (q_pop) begin
        q_rd_q <= q_rd_next;
      end
      q_count_q <= q_pop ? q_count_less : q_count_stay;
      awready_q <= q_pop ? awready_less : awready_stay;
    end
  end

  // ================================================================ data channel

  logic                    wready_q;
  logic                    w_hs;
  logic [7:0]              beat_q;
  logic                    credit_busy_q;
  logic                    burst_bad_q;

  logic [1:0]              half_room0;
  logic [1:0]              half_room1;
  logic [1:0]              half_take0;
  logic [1:0]              half_take1;

  logic                    w_in_valid_q;
  logic [AXI_DATA_W-1:0]   w_in_data_q;
  logic [7:0]              w_in_strb_full_q;
  logic [1:0]              w_in_kind_q;
  logic                    w_in_odd_q;
  logic [2:0]              w_in_link_q;
  logic [2:0]              w_in_vc_q;
  logic [3:0]              w_in_index_q;
  logic                    w_in_dgram_last_q;
  logic                    w_in_burst_end_q;
  logic [AXI_ID_W-1:0]     w_in_id_q;

  logic [2:0]              b_count_q;
  logic                    b_push;
  logic                    b_push_err;
  logic                    b_push_wait;
  logic [AXI_ID_W-1:0]     b_push_id;

  assign w_hs         = s_axi_wvalid && wready_q;
  assign s_axi_wready = wready_q;

  function automatic logic half_of(input logic [2:0] link);
    return link[2];
  endfunction

  function automatic logic [1:0] pos_of(input logic [2:0] link);
    return link[2] ? link[1:0] : ~link[1:0];
  endfunction

  // ---------------------------------------------------------------- beat acceptance
  // wready is a register, so it is computed for the beat after this one both when
  // this cycle's beat is taken and when it is not, and the handshake picks one.
  logic       head_valid;
  logic       head_end;
  logic       next_valid;
  logic [1:0] next_kind;
  logic [2:0] next_link;
  logic [7:0] next_beat;
  logic       next_end;
  logic [2:0] b_pending;
  logic       room_hold;
  logic       room_adv;
  logic       ready_hold;
  logic       ready_adv;

  function automatic logic beat_ready(input logic       present,
                                      input logic [1:0] kind,
                                      input logic       slot_room,
                                      input logic       burst_end,
                                      input logic       b_room);
    logic ok;
    ok = present;
    if (kind == KIND_DATA) begin
      ok = ok && slot_room && (!burst_end || b_room);
    end else if (kind == KIND_CREDIT) begin
      ok = ok && b_room;
    end else begin
      ok = ok && (!burst_end || b_room);
    end
    return ok;
  endfunction

  always_comb begin
    head_valid = (q_count_q != 3'd0);
    head_end   = (beat_q == q_len[q_rd_q]);

    if (head_end) begin
      next_valid = (q_count_q >= 3'd2);
      next_kind  = q_kind[q_rd_next];
      next_link  = q_link[q_rd_next];
      next_beat  = 8'd0;
      next_end   = (q_len[q_rd_next] == 8'd0);
    end else begin
      next_valid = 1'b1;
      next_kind  = q_kind[q_rd_q];
      next_link  = q_link[q_rd_q];
      next_beat  = beat_q + 8'd1;
      next_end   = (beat_q + 8'd1 == q_len[q_rd_q]);
    end

    b_pending = b_count_q + 3'(b_push);
    room_hold = (b_pending + 3'd1) <= 3'(B_DEPTH);
    room_adv  = (b_pending + 3'd2) <= 3'(B_DEPTH);

    // A credit beat waits while the credit before it is being posted, and
    // datagram beats pass it. Its response keeps its place in the B queue.
    ready_hold = !(credit_busy_q && (q_kind[q_rd_q] == KIND_CREDIT))
              && beat_ready(head_valid, q_kind[q_rd_q],
                            beat_q[0] ? half_room1[half_of(q_link[q_rd_q])]
                                      : half_room0[half_of(q_link[q_rd_q])],
                            head_end, room_hold);

    ready_adv  = !((credit_busy_q || (q_kind[q_rd_q] == KIND_CREDIT)) && (next_kind == KIND_CREDIT))
              && beat_ready(next_valid, next_kind,
                            next_beat[0] ? half_room1[half_of(next_link)]
                                         : half_room0[half_of(next_link)],
                            next_end, room_adv);
  end

  assign q_pop = w_hs && head_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      wready_q      <= 1'b0;
      beat_q        <= 8'd0;
      credit_busy_q <= 1'b0;
    end else begin
      wready_q <= w_hs ? ready_adv : ready_hold;
      if (w_hs) begin
        beat_q <= head_end ? 8'd0 : beat_q + 8'd1;
      end
      if (w_hs && (q_kind[q_rd_q] == KIND_CREDIT)) begin
        credit_busy_q <= 1'b1;
      end else if (credit_done
                || (w_in_valid_q && (w_in_kind_q == KIND_CREDIT) && !w_in_strb_full_q[0])) begin
        credit_busy_q <= 1'b0;
      end
    end
  end

  always_comb begin
    half_take0 = 2'b00;
    half_take1 = 2'b00;
    if (w_hs && (q_kind[q_rd_q] == KIND_DATA)) begin
      half_take0[half_of(q_link[q_rd_q])] = !beat_q[0];
      half_take1[half_of(q_link[q_rd_q])] = beat_q[0];
    end
  end

  // ---------------------------------------------------------------- edge register
  always_ff @(posedge clk) begin
    if (rst) begin
      w_in_valid_q <= 1'b0;
    end else begin
      w_in_valid_q <= w_hs;
    end
  end

  // The strobes are kept as eight groups, each set when all of its strobes are.
  // Group 0 holds the strobes of a credit word.
  always_ff @(posedge clk) begin
    w_in_data_q <= s_axi_wdata;
    for (int g = 0; g < 8; g++) begin
      w_in_strb_full_q[g] <= &s_axi_wstrb[8*g +: 8];
    end
  end

  // The beat's fields are taken every cycle and used only with w_in_valid_q,
  // so that wvalid reaches as few registers as possible.
  always_ff @(posedge clk) begin
    w_in_kind_q       <= q_kind[q_rd_q];
    w_in_odd_q        <= beat_q[0];
    w_in_link_q       <= q_link[q_rd_q];
    w_in_vc_q         <= q_vc[q_rd_q];
    w_in_index_q      <= q_index[q_rd_q] + beat_q[4:1];
    w_in_dgram_last_q <= q_last[q_rd_q] && (beat_q[7:1] == q_len[q_rd_q][7:1]);
    w_in_burst_end_q  <= head_end;
    w_in_id_q         <= q_id[q_rd_q];
  end

  // ---------------------------------------------------------------- beat processing
  logic strb_bad;
  logic dgram_keep;
  logic w_data_beat;

  always_comb begin
    w_data_beat = w_in_valid_q && (w_in_kind_q == KIND_DATA);
    strb_bad    = (w_in_strb_full_q != '1);
    dgram_keep  = !burst_bad_q && !strb_bad;

    // A posted credit's response waits in the queue for the table's answer
    b_push      = 1'b0;
    b_push_err  = 1'b0;
    b_push_wait = 1'b0;
    b_push_id   = w_in_id_q;
    if (w_in_valid_q && w_in_burst_end_q && (w_in_kind_q == KIND_DATA)) begin
      b_push     = 1'b1;
      b_push_err = burst_bad_q || strb_bad;
    end else if (w_in_valid_q && (w_in_kind_q == KIND_ERROR) && w_in_burst_end_q) begin
      b_push     = 1'b1;
      b_push_err = 1'b1;
    end else if (w_in_valid_q && (w_in_kind_q == KIND_CREDIT)) begin
      b_push      = 1'b1;
      b_push_err  = !w_in_strb_full_q[0];
      b_push_wait = w_in_strb_full_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_bad_q <= 1'b0;
    end else if (w_data_beat) begin
      burst_bad_q <= w_in_burst_end_q ? 1'b0 : (burst_bad_q || strb_bad);
    end
  end

  // A refused third credit raises its own interrupt bit in the inbound controller.
  // The event passes a second register, because its status bit sits with the
  // APB registers at the far end of the strip.
  logic slave_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slave_error_q  <= 1'b0;
      ev_slave_error <= 1'b0;
    end else begin
      slave_error_q  <= b_push && b_push_err;
      ev_slave_error <= slave_error_q;
    end
  end

  // ---------------------------------------------------------------- credit window
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_req <= 1'b0;
    end else begin
      credit_req <= w_in_valid_q && (w_in_kind_q == KIND_CREDIT) && w_in_strb_full_q[0];
    end
  end

  // The inbound controller reads these only with credit_req
  always_ff @(posedge clk) begin
    credit_lv   <= {w_in_link_q, w_in_vc_q};
    credit_word <= w_in_data_q[63:0];
  end

  // ---------------------------------------------------------------- staging halves
  logic [1:0] half_wr;

  always_comb begin
    half_wr = 2'b00;
    if (w_data_beat) begin
      half_wr[half_of(w_in_link_q)] = 1'b1;
    end
  end

  tne_ob_half u_west (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .beat0_room(half_room0[0]),
    .beat1_room(half_room1[0]),
    .take0     (half_take0[0]),
    .take1     (half_take1[0]),
    .wr_valid  (half_wr[0]),
    .wr_odd    (w_in_odd_q),
    .wr_data   (w_in_data_q),
    .wr_pos    (pos_of(w_in_link_q)),
    .wr_vc     (w_in_vc_q),
    .wr_index  (w_in_index_q),
    .wr_last   (w_in_dgram_last_q),
    .wr_keep   (dgram_keep),
    .ob_credit ({ob_credit[0], ob_credit[1], ob_credit[2], ob_credit[3]}),
    .ob_valid  (ob_w_valid),
    .ob_sop    (ob_w_sop),
    .ob_dest   (ob_w_dest),
    .ob_vc     (ob_w_vc),
    .ob_index  (ob_w_index),
    .ob_last   (ob_w_last),
    .ob_data   (ob_w_data)
  );

  tne_ob_half u_east (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .beat0_room(half_room0[1]),
    .beat1_room(half_room1[1]),
    .take0     (half_take0[1]),
    .take1     (half_take1[1]),
    .wr_valid  (half_wr[1]),
    .wr_odd    (w_in_odd_q),
    .wr_data   (w_in_data_q),
    .wr_pos    (pos_of(w_in_link_q)),
    .wr_vc     (w_in_vc_q),
    .wr_index  (w_in_index_q),
    .wr_last   (w_in_dgram_last_q),
    .wr_keep   (dgram_keep),
    .ob_credit (ob_credit[7:4]),
    .ob_valid  (ob_e_valid),
    .ob_sop    (ob_e_sop),
    .ob_dest   (ob_e_dest),
    .ob_vc     (ob_e_vc),
    .ob_index  (ob_e_index),
    .ob_last   (ob_e_last),
    .ob_data   (ob_e_data)
  );

  // ================================================================ response channel

  logic [AXI_ID_W-1:0] b_id_q   [B_DEPTH];
  logic                b_err_q  [B_DEPTH];
  logic                b_wait_q [B_DEPTH];
  logic [1:0]          b_rd_q;
  logic [1:0]          b_wr_q;
  logic [1:0]          b_credit_q;
  logic                b_pop;

  assign b_pop = (b_count_q != 3'd0) && !b_wait_q[b_rd_q] && (!s_axi_bvalid || s_axi_bready);

  // At most one credit is being posted, so its answer goes to the entry noted here
  always_ff @(posedge clk) begin
    if (b_push) begin
      b_id_q[b_wr_q]  <= b_push_id;
      b_err_q[b_wr_q] <= b_push_err;
    end
    if (credit_done) begin
      b_err_q[b_credit_q] <= !credit_ok;
    end
    if (b_push_wait) begin
      b_credit_q <= b_wr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < B_DEPTH; i++) begin
        b_wait_q[i] <= 1'b0;
      end
    end else begin
      if (b_push) begin
        b_wait_q[b_wr_q] <= b_push_wait;
      end
      if (credit_done) begin
        b_wait_q[b_credit_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_rd_q       <= 2'd0;
      b_wr_q       <= 2'd0;
      b_count_q    <= 3'd0;
      s_axi_bvalid <= 1'b0;
      s_axi_bid    <= '0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      if (b_push) begin
        b_wr_q <= b_wr_q + 2'd1;
      end
      if (b_pop) begin
        b_rd_q      <= b_rd_q + 2'd1;
        s_axi_bid   <= b_id_q[b_rd_q];
        s_axi_bresp <= b_err_q[b_rd_q] ? RESP_SLVERR : RESP_OKAY;
      end
      if (b_pop) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      b_count_q <= b_count_q + 3'(b_push) - 3'(b_pop);
    end
  end

  // ================================================================ space per link and VC

  logic [6:0]                     pending_q [LINKS];
  logic [LINKS-1:0]               sent_q;
  logic [LINKS-1:0]               dropped_q;
  logic [LINKS-1:0]               added_q;
  logic                           drop_q;
  logic [2:0]                     drop_link_q;
  logic [2:0]                     drop_vc_q;
  logic                           drop_last_q;

  function automatic logic [2:0] link_of(input logic half, input logic [1:0] pos);
    return half ? {1'b1, pos} : {1'b0, ~pos};
  endfunction

  // ---------------------------------------------------------------- pending datagrams
  // A datagram counts from its address handshake until SPACE_LAG cycles after its
  // first row leaves, or until it is discarded for a bad strobe. The figure of a
  // far partition holds it from the sixth cycle at the hub, that of links 3 and
  // 4 from the fourth.
  localparam int SPACE_LAG = 5;

  logic [SPACE_LAG-2:0] sent_w_q;
  logic [SPACE_LAG-2:0] sent_e_q;
  logic [1:0]           sent_w_pos_q [SPACE_LAG-1];
  logic [1:0]           sent_e_pos_q [SPACE_LAG-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_w_q <= '0;
      sent_e_q <= '0;
    end else begin
      sent_w_q <= {sent_w_q[SPACE_LAG-3:0], ob_w_valid && ob_w_sop};
      sent_e_q <= {sent_e_q[SPACE_LAG-3:0], ob_e_valid && ob_e_sop};
    end
  end

  always_ff @(posedge clk) begin
    sent_w_pos_q[0] <= ob_w_dest;
    sent_e_pos_q[0] <= ob_e_dest;
    for (int k = 1; k < SPACE_LAG - 1; k++) begin
      sent_w_pos_q[k] <= sent_w_pos_q[k-1];
      sent_e_pos_q[k] <= sent_e_pos_q[k-1];
    end
  end

  // Each counter's terms are decoded by link a stage ahead, so that the
  // counters see registers alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= '0;
    end else begin
      sent_q <= '0;
      if (sent_w_q[SPACE_LAG-2]) begin
        sent_q[link_of(1'b0, sent_w_pos_q[SPACE_LAG-2])] <= 1'b1;
      end
      if (sent_e_q[SPACE_LAG-2]) begin
        sent_q[link_of(1'b1, sent_e_pos_q[SPACE_LAG-2])] <= 1'b1;
      end
    end
  end

  // A datagram discarded for its strobes leaves the counts a cycle after its
  // second beat is checked. The strobe check is too late for the counters in
  // the same cycle, and the extra cycle only understates the space.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q    <= 1'b0;
      dropped_q <= '0;
    end else begin
      drop_q    <= w_data_beat && w_in_odd_q && !dgram_keep;
      dropped_q <= '0;
      if (w_data_beat && w_in_odd_q && !dgram_keep) begin
        dropped_q[w_in_link_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_link_q <= w_in_link_q;
    drop_vc_q   <= w_in_vc_q;
    drop_last_q <= w_in_dgram_last_q;
  end

  // The decoded burst is added a cycle after it enters the queue
  logic       add_valid_q;
  logic [2:0] add_link_q;
  logic [2:0] add_vc_q;
  logic       add_last_q;
  logic [4:0] add_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid_q <= 1'b0;
      added_q     <= '0;
    end else begin
      add_valid_q <= aw_in_valid_q && (dec_kind == KIND_DATA);
      added_q     <= '0;
      if (aw_in_valid_q && (dec_kind == KIND_DATA)) begin
        added_q[dec_link] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    add_link_q  <= dec_link;
    add_vc_q    <= dec_vc;
    add_last_q  <= aw_in_addr_q[11];
    add_count_q <= dec_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINKS; l++) begin
        pending_q[l] <= 7'd0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        pending_q[l] <= pending_q[l]
                      + (added_q[l] ? 7'(add_count_q) : 7'd0)
                      - 7'(sent_q[l])
                      - 7'(dropped_q[l]);
      end
    end
  end

  // ---------------------------------------------------------------- last datagrams in flight
  // A message's last datagram may use up its VC's permission, and the
  // partition's figure shows that only once the datagram holds a slot. Its VC
  // therefore reads no space from the decode of its burst until the partition
  // returns the outbound credit of the buffer that held it. That credit leaves
  // the partition at least three cycles after the figure and climbs the same
  // taps, so the figure at the hub already counts the permission.
  logic [2:0]           last_count_q [LINKS*VCS];
  logic [LINKS*VCS-1:0] last_add;
  logic [LINKS*VCS-1:0] last_sent;
  logic [LINKS*VCS-1:0] last_drop_q;
  logic [LINKS*VCS-1:0] last_held;
  logic [LINKS-1:0]     send_valid;
  logic [2:0]           send_vc   [LINKS];
  logic                 send_last [LINKS];

  always_comb begin
    send_valid = '0;
    if (ob_w_valid && ob_w_sop) begin
      send_valid[link_of(1'b0, ob_w_dest)] = 1'b1;
    end
    if (ob_e_valid && ob_e_sop) begin
      send_valid[link_of(1'b1, ob_e_dest)] = 1'b1;
    end
    for (int l = 0; l < LINKS; l++) begin
      send_vc[l]   = (l < LINKS/2) ? ob_w_vc : ob_e_vc;
      send_last[l] = (l < LINKS/2) ? ob_w_last : ob_e_last;
    end
  end

  // A discarded last datagram is decoded by link and VC a cycle after the
  // strobe check, so that the counters see registers alone. Its VC reads no
  // space for that cycle more.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_drop_q <= '0;
    end else begin
      last_drop_q <= '0;
      if (drop_q && drop_last_q) begin
        last_drop_q[{drop_link_q, drop_vc_q}] <= 1'b1;
      end
    end
  end

  // A discard and a send of the same VC can fall in one cycle, so each
  // takes its own decrement.
  always_comb begin
    last_add  = '0;
    last_sent = '0;
    if (add_valid_q && add_last_q) begin
      last_add[{add_link_q, add_vc_q}] = 1'b1;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (send_valid[l] && send_last[l]) begin
        last_sent[l*VCS + int'(send_vc[l])] = 1'b1;
      end
    end
  end

  // Accepted on AXI and not yet on the half-bus
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LINKS*VCS; i++) begin
        last_count_q[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < LINKS*VCS; i++) begin
        last_count_q[i] <= last_count_q[i] + 3'(last_add[i]) - 3'(last_sent[i]) - 3'(last_drop_q[i]);
      end
    end
  end

  // ---------------------------------------------------------------- datagrams held by a partition
  // The two datagrams that a partition can hold are kept in the order sent,
  // and each outbound credit retires one. A datagram may pass an older one of
  // another VC that has no permission, so a credit retires the younger one
  // when the older one's VC has shown no space at the hub since it was sent.
  // A datagram accepted into a slot always shows space two cycles later,
  // before its credit, because a slot was free and its VC had permission.
  logic       held_valid_q [LINKS][2];
  logic [2:0] held_vc_q    [LINKS][2];
  logic       held_last_q  [LINKS][2];
  logic       held_seen_q  [LINKS][2];
  logic       held_valid_d [LINKS][2];
  logic [2:0] held_vc_d    [LINKS][2];
  logic       held_last_d  [LINKS][2];
  logic       held_seen_d  [LINKS][2];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      logic passed;

      for (int e = 0; e < 2; e++) begin
        held_valid_d[l][e] = held_valid_q[l][e];
        held_vc_d[l][e]    = held_vc_q[l][e];
        held_last_d[l][e]  = held_last_q[l][e];
        held_seen_d[l][e]  = held_seen_q[l][e]
                          || (sts_tx_space[(l*VCS + int'(held_vc_q[l][e]))*SPACE_W +: SPACE_W] != '0);
      end

      // retire on a credit
      passed = held_valid_q[l][1] && (held_vc_q[l][1] != held_vc_q[l][0]) && !held_seen_q[l][0];
      if (ob_credit[l] && passed) begin
        held_valid_d[l][1] = 1'b0;
      end else if (ob_credit[l]) begin
        held_valid_d[l][0] = held_valid_q[l][1];
        held_vc_d[l][0]    = held_vc_q[l][1];
        held_last_d[l][0]  = held_last_q[l][1];
        held_seen_d[l][0]  = held_seen_d[l][1];
        held_valid_d[l][1] = 1'b0;
      end

      // add a datagram sent
      if (send_valid[l] && held_valid_d[l][0]) begin
        held_valid_d[l][1] = 1'b1;
        held_vc_d[l][1]    = send_vc[l];
        held_last_d[l][1]  = send_last[l];
        held_seen_d[l][1]  = 1'b0;
      end else if (send_valid[l]) begin
        held_valid_d[l][0] = 1'b1;
        held_vc_d[l][0]    = send_vc[l];
        held_last_d[l][0]  = send_last[l];
        held_seen_d[l][0]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINKS; l++) begin
        held_valid_q[l][0] <= 1'b0;
        held_valid_q[l][1] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        held_valid_q[l][0] <= held_valid_d[l][0];
        held_valid_q[l][1] <= held_valid_d[l][1];
      end
    end
  end

  // Element by element, since Icarus takes no whole-array assignment
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      for (int e = 0; e < 2; e++) begin
        held_vc_q[l][e]   <= held_vc_d[l][e];
        held_last_q[l][e] <= held_last_d[l][e];
        held_seen_q[l][e] <= held_seen_d[l][e];
      end
    end
  end

  always_comb begin
    last_held = '0;
    for (int l = 0; l < LINKS; l++) begin
      for (int e = 0; e < 2; e++) begin
        if (held_valid_q[l][e] && held_last_q[l][e]) begin
          last_held[l*VCS + int'(held_vc_q[l][e])] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- space register
  logic [SPACE_W-1:0] pending_clip [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      pending_clip[l] = (pending_q[l] > 7'd15) ? 4'd15 : pending_q[l][SPACE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        if ((last_count_q[l*VCS+v] != 3'd0) || last_held[l*VCS+v]) begin
          dma_tx_space[(l*VCS+v)*SPACE_W +: SPACE_W] <= '0;
        end else begin
          dma_tx_space[(l*VCS+v)*SPACE_W +: SPACE_W] <=
            space_left(sts_tx_space[(l*VCS+v)*SPACE_W +: SPACE_W], pending_clip[l]);
        end
      end
    end
  end

  function automatic logic [SPACE_W-1:0] space_left(input logic [SPACE_W-1:0] space,
                                                    input logic [SPACE_W-1:0] pending);
    logic [SPACE_W:0] diff;
    diff = {1'b0, space} - {1'b0, pending};
    return diff[SPACE_W] ? '0 : diff[SPACE_W-1:0];
  endfunction

endmodule
