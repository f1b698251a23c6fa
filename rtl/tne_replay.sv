// ============================================================================
// tne_replay.sv : outbound staging buffers and replay SRAM
// ============================================================================

module tne_replay
  import tne_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // outbound rows
  input  logic                 ob_valid,
  input  logic                 ob_sop,
  input  logic [ROW_W-1:0]     ob_data,
  input  logic [2:0]           ob_vc,
  input  logic [3:0]           ob_index,
  input  logic                 ob_last,
  output logic                 ob_credit,

  // link state
  input  logic                 link_up,
  input  logic                 flush,
  input  logic [VCS-1:0]       permit,
  input  logic [SEQ_W-1:0]     ack_seq,
  input  logic [SEQ_W-1:0]     hold_seq,
  output logic                 accept_valid,
  output logic [2:0]           accept_vc,
  output logic                 accept_last,

  // frame rows
  input  logic                 restart,
  input  logic [SEQ_W-1:0]     restart_seq,
  input  logic                 row_pop,
  output logic                 row_valid,
  output logic                 row_more,
  output logic [ROW_W-1:0]     row_data,
  output logic [SEQ_W-1:0]     row_seq,
  output logic [1:0]           row_index,
  output logic [7:0]           row_header,

  // status
  output logic [4*VCS-1:0]     sts_tx_space,
  output logic                 sts_ev_dropped
);

  localparam int STAGES = OB_CREDITS;

  typedef enum logic [1:0] {
    STAGE_FREE = 2'd0,
    STAGE_FILL = 2'd1,
    STAGE_FULL = 2'd2,
    STAGE_HELD = 2'd3
  } stage_state_t;

  // --------------------------------------------------------------------------
  // Staging buffer state
  // --------------------------------------------------------------------------
  stage_state_t       stage_state_q [STAGES];
  logic               stage_drop_q  [STAGES];
  logic [2:0]         stage_vc_q    [STAGES];
  logic [3:0]         stage_index_q [STAGES];
  logic               stage_last_q  [STAGES];
  logic [SEQ_W-1:0]   stage_seq_q   [STAGES];
  logic [1:0]         stage_wrow_q  [STAGES];
  logic [ROW_W-1:0]   stage_row     [STAGES][ROWS];

  logic               fill_buf_q;
  logic [1:0]         fill_row_q;
  logic               older_q;

  logic [VCS-1:0]     open_q;
  logic [VCS-1:0]     discard_q;

  logic [SEQ_W-1:0]   accept_seq_q;
  logic [SEQ_W-1:0]   fetch_seq_q;
  logic [1:0]         fetch_row_q;

  logic [7:0]         header_q [SLOTS];

  // --------------------------------------------------------------------------
  // Row arrival
  // --------------------------------------------------------------------------
  logic sop_buf;
  logic sop_take;
  logic row_take;
  logic fill_done;
  logic sop_drop;

  assign sop_buf  = (stage_state_q[0] == STAGE_FREE) ? 1'b0 : 1'b1;
  assign sop_take = ob_valid && ob_sop;
  assign row_take = ob_valid && !ob_sop;
  assign fill_done = row_take && (fill_row_q == 2'd3);
  assign sop_drop = discard_q[ob_vc];

  // A datagram that completes in the flush cycle is dropped with the rest
  logic fill_drop;

  assign fill_drop = fill_done && (stage_drop_q[fill_buf_q] || flush);

  // --------------------------------------------------------------------------
  // Staging rows behind clock gates
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < STAGES; b++) begin : g_stage
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic row_en;
      logic row_clk;

      if (r == 0) begin : g_first
        assign row_en = sop_take && (sop_buf == b[0]);
      end else begin : g_next
        assign row_en = row_take && (fill_buf_q == b[0]) && (fill_row_q == r[1:0]);
      end

      tne_cg u_cg (
        .clk     (clk),
        .en      (row_en),
        .test_en (test_en),
        .gclk    (row_clk)
      );

      logic [ROW_W-1:0] data_q;

      always_ff @(posedge row_clk) begin
        data_q <= ob_data;
      end

      assign stage_row[b][r] = data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance into a replay slot
  // --------------------------------------------------------------------------
  logic [SEQ_W-1:0] slots_used;
  logic [SEQ_W-1:0] slots_held;
  logic             slot_free;
  logic [STAGES-1:0] eligible;
  logic             younger;
  logic             accept_go;
  logic             accept_buf;

  // A slot freed under a frame still being read stays held until that frame ends
  assign slots_used = accept_seq_q - ack_seq;
  assign slots_held = accept_seq_q - hold_seq;
  assign slot_free  = (slots_held[SEQ_W-1:4] == '0);
  assign younger    = ~older_q;

  always_comb begin
    for (int b = 0; b < STAGES; b++) begin
      eligible[b] = (stage_state_q[b] == STAGE_FULL) && permit[stage_vc_q[b]];
    end

    // Datagrams of one VC are taken in arrival order
    if (eligible[older_q]) begin
      accept_buf = older_q;
    end else begin
      accept_buf = younger;
    end
    accept_go = link_up && slot_free && !flush && eligible[accept_buf];
    if (!eligible[older_q] && (stage_state_q[older_q] == STAGE_FULL)
        && (stage_vc_q[older_q] == stage_vc_q[younger])) begin
      accept_go = 1'b0;
    end
  end

  assign accept_valid = accept_go;
  assign accept_vc    = stage_vc_q[accept_buf];
  assign accept_last  = stage_last_q[accept_buf];

  // --------------------------------------------------------------------------
  // Port schedule: a fetch for the frame builder goes first, slot writes fill
  // the other cycles
  // --------------------------------------------------------------------------
  logic [1:0]       queue_count_q;
  logic             landing_q;
  logic [SEQ_W-1:0] landing_seq_q;
  logic [1:0]       landing_row_q;
  logic [7:0]       landing_header_q;

  logic [STAGES-1:0] fetch_match;
  logic             fetch_staged;
  logic             fetch_buf;
  logic             fetch_go;
  logic             fetch_sram;
  logic             fetch_stage;
  logic [STAGES-1:0] write_pending;
  logic             write_go;
  logic             write_buf;
  logic             write_last;

  // The fetch tests are registered to keep them off the SRAM inputs and the
  // staging row mux. They hold while the fetch pointer, the accepted count
  // and the staging states stand still, so a fetch waits one cycle after
  // each of them changes. A staging buffer that is freed meanwhile still
  // holds its rows, because it is refilled only after its credit returns.
  logic [STAGES-1:0] fetch_match_q;
  logic              fetch_avail_q;
  logic              fetch_behind_q;
  logic              fetch_fresh_q;
  logic [SEQ_W-1:0]  fetch_ahead;
  logic              fetch_moves;
  logic              fetch_held;

  always_comb begin
    for (int b = 0; b < STAGES; b++) begin
      fetch_match[b]   = (stage_state_q[b] == STAGE_HELD) && (stage_seq_q[b] == fetch_seq_q);
      write_pending[b] = (stage_state_q[b] == STAGE_HELD);
    end
  end

  // Rows are fetched only from held slots, so a slot freed under a prefetch
  // is never read while a new datagram is written into it
  assign fetch_ahead = fetch_seq_q - hold_seq;
  assign fetch_moves = (fetch_go && (fetch_row_q == 2'd3)) || accept_go || restart || flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_match_q  <= '0;
      fetch_avail_q  <= 1'b0;
      fetch_behind_q <= 1'b0;
      fetch_fresh_q  <= 1'b0;
    end else begin
      fetch_match_q  <= fetch_match;
      fetch_avail_q  <= (fetch_seq_q != accept_seq_q);
      fetch_behind_q <= fetch_ahead[SEQ_W-1];
      fetch_fresh_q  <= !fetch_moves;
    end
  end

  assign fetch_held   = fetch_fresh_q && fetch_avail_q && !fetch_behind_q;
  assign fetch_staged = |fetch_match_q;
  assign fetch_buf    = fetch_match_q[1];
  assign fetch_go     = fetch_held
                        && ((queue_count_q + {1'b0, landing_q}) < 2'd2)
                        && !flush
                        && !restart
                        && !(landing_q && fetch_staged);
  assign fetch_sram   = fetch_go && !fetch_staged;
  assign fetch_stage  = fetch_go && fetch_staged;

  assign write_go   = (|write_pending) && !fetch_go && !flush;
  assign write_buf  = write_pending[0] ? 1'b0 : 1'b1;
  assign write_last = write_go && (stage_wrow_q[write_buf] == 2'd3);

  // One staging row mux serves both slot writes and fetches
  logic             mux_buf;
  logic [1:0]       mux_row;
  logic [ROW_W-1:0] stage_mux;

  assign mux_buf   = fetch_stage ? fetch_buf : write_buf;
  assign mux_row   = fetch_stage ? fetch_row_q : stage_wrow_q[write_buf];
  assign stage_mux = stage_row[mux_buf][mux_row];

  // --------------------------------------------------------------------------
  // Replay SRAM, slot s at rows 4s to 4s+3
  // --------------------------------------------------------------------------
  logic             ram_ce;
  logic             ram_we;
  logic [5:0]       ram_addr;
  logic [ROW_W-1:0] ram_rdata;

  assign ram_ce   = fetch_sram || write_go;
  assign ram_we   = write_go;
  assign ram_addr = write_go ? {stage_seq_q[write_buf][3:0], stage_wrow_q[write_buf]}
                             : {fetch_seq_q[3:0], fetch_row_q};

  tne_sram_64x256 u_replay_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stage_mux),
    .rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Staging control
  // --------------------------------------------------------------------------
  logic [1:0] freed_count;
  logic [1:0] full_count;

  always_comb begin
    freed_count = 2'd0;
    full_count  = 2'd0;
    for (int b = 0; b < STAGES; b++) begin
      if (flush && (stage_state_q[b] == STAGE_FULL)) begin
        full_count = full_count + 2'd1;
      end
      if (flush && ((stage_state_q[b] == STAGE_FULL) || (stage_state_q[b] == STAGE_HELD))) begin
        freed_count = freed_count + 2'd1;
      end else if (fill_drop && (fill_buf_q == b[0])) begin
        freed_count = freed_count + 2'd1;
      end else if (write_last && (write_buf == b[0])) begin
        freed_count = freed_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < STAGES; b++) begin
        stage_state_q[b] <= STAGE_FREE;
        stage_drop_q[b]  <= 1'b0;
        stage_vc_q[b]    <= '0;
        stage_index_q[b] <= '0;
        stage_last_q[b]  <= 1'b0;
        stage_seq_q[b]   <= '0;
        stage_wrow_q[b]  <= '0;
      end
      fill_buf_q <= 1'b0;
      fill_row_q <= 2'd0;
      older_q    <= 1'b0;
      open_q     <= '0;
      discard_q  <= '0;
    end else begin

      // first row
      if (sop_take) begin
        stage_state_q[sop_buf] <= STAGE_FILL;
        stage_drop_q[sop_buf]  <= sop_drop;
        stage_vc_q[sop_buf]    <= ob_vc;
        stage_index_q[sop_buf] <= ob_index;
        stage_last_q[sop_buf]  <= ob_last;
        fill_buf_q <= sop_buf;
        fill_row_q <= 2'd1;
        older_q    <= (stage_state_q[~sop_buf] == STAGE_FREE) ? sop_buf : ~sop_buf;
        open_q[ob_vc] <= !ob_last;
        if (ob_last) begin
          discard_q[ob_vc] <= 1'b0;
        end
      end

      // rows 1 to 3
      if (row_take) begin
        fill_row_q <= fill_row_q + 2'd1;
        if (fill_done && fill_drop) begin
          stage_state_q[fill_buf_q] <= STAGE_FREE;
        end else if (fill_done) begin
          stage_state_q[fill_buf_q] <= STAGE_FULL;
        end
      end

      // accepted into a slot
      if (accept_go) begin
        stage_state_q[accept_buf] <= STAGE_HELD;
        stage_seq_q[accept_buf]   <= accept_seq_q;
        stage_wrow_q[accept_buf]  <= 2'd0;
      end

      // written into the SRAM
      if (write_go) begin
        stage_wrow_q[write_buf] <= stage_wrow_q[write_buf] + 2'd1;
        if (write_last) begin
          stage_state_q[write_buf] <= STAGE_FREE;
        end
      end

      // Flush drops whole datagrams at once and marks one still arriving,
      // so that its rows are absorbed before the buffer is reused
      if (flush) begin
        for (int b = 0; b < STAGES; b++) begin
          if ((stage_state_q[b] == STAGE_FULL) || (stage_state_q[b] == STAGE_HELD)) begin
            stage_state_q[b] <= STAGE_FREE;
          end
          if ((stage_state_q[b] == STAGE_FILL) && !(fill_done && (fill_buf_q == b[0]))) begin
            stage_drop_q[b] <= 1'b1;
          end
        end
        if (sop_take) begin
          stage_drop_q[sop_buf] <= 1'b1;
        end
        discard_q <= open_q;
        if (sop_take) begin
          discard_q[ob_vc] <= !ob_last;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot headers and sequence pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        header_q[s] <= '0;
      end
    end else if (accept_go) begin
      header_q[accept_seq_q[3:0]] <= {stage_last_q[accept_buf], stage_index_q[accept_buf],
                                      stage_vc_q[accept_buf]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      accept_seq_q <= '0;
    end else if (accept_go) begin
      accept_seq_q <= accept_seq_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fetch_seq_q <= '0;
      fetch_row_q <= '0;
    end else if (restart) begin
      fetch_seq_q <= restart_seq;
      fetch_row_q <= '0;
    end else if (fetch_go) begin
      fetch_row_q <= fetch_row_q + 2'd1;
      if (fetch_row_q == 2'd3) begin
        fetch_seq_q <= fetch_seq_q + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row queue toward the frame builder
  // --------------------------------------------------------------------------
  logic             queue_wr_q;
  logic             queue_rd_q;
  logic [SEQ_W-1:0] queue_seq_q    [2];
  logic [1:0]       queue_row_q    [2];
  logic [7:0]       queue_header_q [2];
  logic [ROW_W-1:0] queue_data     [2];

  logic             push;
  logic             discard_rows;
  logic [ROW_W-1:0] push_data;
  logic [SEQ_W-1:0] push_seq;
  logic [1:0]       push_row;
  logic [7:0]       push_header;

  assign discard_rows = flush || restart;
  assign push        = (landing_q || fetch_stage) && !discard_rows;
  assign push_data   = landing_q ? ram_rdata : stage_mux;
  assign push_seq    = landing_q ? landing_seq_q : fetch_seq_q;
  assign push_row    = landing_q ? landing_row_q : fetch_row_q;
  assign push_header = landing_q ? landing_header_q : header_q[fetch_seq_q[3:0]];

  always_ff @(posedge clk) begin
    if (rst || discard_rows) begin
      landing_q <= 1'b0;
    end else begin
      landing_q <= fetch_sram;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_sram) begin
      landing_seq_q    <= fetch_seq_q;
      landing_row_q    <= fetch_row_q;
      landing_header_q <= header_q[fetch_seq_q[3:0]];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_en;
    logic entry_clk;

    assign entry_en = push && (queue_wr_q == e[0]);

    tne_cg u_cg (
      .clk     (clk),
      .en      (entry_en),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [ROW_W-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign queue_data[e] = data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_seq_q[e]    <= '0;
        queue_row_q[e]    <= '0;
        queue_header_q[e] <= '0;
      end else if (entry_en) begin
        queue_seq_q[e]    <= push_seq;
        queue_row_q[e]    <= push_row;
        queue_header_q[e] <= push_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || discard_rows) begin
      queue_wr_q    <= 1'b0;
      queue_rd_q    <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      if (push) begin
        queue_wr_q <= ~queue_wr_q;
      end
      if (row_pop) begin
        queue_rd_q <= ~queue_rd_q;
      end
      queue_count_q <= queue_count_q + {1'b0, push} - {1'b0, row_pop};
    end
  end

  assign row_valid  = (queue_count_q != 2'd0);
  assign row_more   = (queue_count_q == 2'd2);
  assign row_data   = queue_data[queue_rd_q];
  assign row_seq    = queue_seq_q[queue_rd_q];
  assign row_index  = queue_row_q[queue_rd_q];
  assign row_header = queue_header_q[queue_rd_q];

  // --------------------------------------------------------------------------
  // Credits and drop events, one pulse per cycle
  // --------------------------------------------------------------------------
  logic [1:0] credit_count_q;
  logic       credit_q;
  logic [5:0] drop_count_q;
  logic [5:0] flush_drops_q;
  logic       drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count_q <= '0;
      credit_q       <= 1'b0;
      drop_count_q   <= '0;
      flush_drops_q  <= '0;
      drop_q         <= 1'b0;
    end else begin
      credit_q       <= (credit_count_q != 2'd0);
      credit_count_q <= credit_count_q + freed_count - {1'b0, (credit_count_q != 2'd0)};

      flush_drops_q <= flush ? ({1'b0, slots_used[4:0]} + {4'd0, full_count}) : 6'd0;
      drop_q        <= (drop_count_q != '0);
      drop_count_q  <= drop_count_q + flush_drops_q + {5'd0, fill_drop}
                       - {5'd0, (drop_count_q != '0)};
    end
  end

  assign ob_credit      = credit_q;
  assign sts_ev_dropped = drop_q;

  // --------------------------------------------------------------------------
  // Space per VC: free slots and staging buffers less datagrams waiting
  // --------------------------------------------------------------------------
  // A staged datagram takes the next slot as soon as one frees, so the
  // staging buffers count as space. The host then refills them while the
  // slots are held, which hides its own loop behind the replay window.
  logic [4:0]        used_q;
  logic [1:0]        waiting_q;
  logic [VCS-1:0]    open_vc_q;
  logic [1:0]        waiting;
  logic [5:0]        free_slots;
  logic [SPACE_W-1:0] space;
  logic [4*VCS-1:0]  space_q;

  always_comb begin
    waiting = 2'd0;
    for (int b = 0; b < STAGES; b++) begin
      if (((stage_state_q[b] == STAGE_FILL) && !stage_drop_q[b]) || (stage_state_q[b] == STAGE_FULL)) begin
        waiting = waiting + 2'd1;
      end
    end
  end

  assign free_slots = 6'(SLOTS + STAGES) - {1'b0, used_q} - {4'd0, waiting_q};
  assign space      = free_slots[5] ? '0 : (free_slots[4] ? 4'd15 : free_slots[3:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q    <= '0;
      waiting_q <= '0;
      open_vc_q <= '0;
      space_q   <= '0;
    end else begin
      used_q    <= slots_held[4:0];
      waiting_q <= waiting;
      open_vc_q <= link_up ? permit : '0;
      for (int v = 0; v < VCS; v++) begin
        space_q[4*v +: 4] <= open_vc_q[v] ? space : 4'd0;
      end
    end
  end

  assign sts_tx_space = space_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Flip-flops power up at random and the synchronized reset follows only at
  // the first clock edge, so the checks also hold off on the reset input.
  a_sop_free : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    sop_take |-> (stage_state_q[sop_buf] == STAGE_FREE));

  a_slots : assert property (@(posedge clk) disable iff (rst || !tne_link.core_rst_n)
    slots_held <= SEQ_W'(SLOTS));

endmodule
