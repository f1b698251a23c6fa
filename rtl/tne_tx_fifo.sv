// ============================================================================
// tne_tx_fifo.sv : transmit lane-pair FIFO into the PHY clock
// ============================================================================

module tne_tx_fifo
  import tne_pkg::*;
(
  // write side, core clock
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic [129:0] wr_pair,
  output logic [3:0]   wr_level,
  output logic         wr_full,

  // read side, transmit clock
  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_take,
  output logic         rd_ready,
  output logic [129:0] rd_pair,

  // scan
  input  logic         test_en
);

  // --------------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------------

  // Eight entries, pointers of four bits in plain binary and Gray code
  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  // Each side sends its own reset, stretched by seven cycles, to the other
  // side and is held while either reset is seen. A held side clears its
  // pointer three cycles into the hold, so the other side has stopped using
  // that pointer before it jumps.
  logic       wr_busy_q;
  logic [2:0] wr_stretch_q;
  logic       wr_peer_busy;
  logic       wr_hold;
  logic [2:0] wr_hold_q;
  logic       wr_active;

  logic       rd_busy_q;
  logic [2:0] rd_stretch_q;
  logic       rd_peer_busy;
  logic       rd_hold;
  logic [2:0] rd_hold_q;
  logic       rd_active;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_stretch_q <= '1;
      wr_busy_q    <= 1'b1;
    end else begin
      wr_stretch_q <= wr_stretch_q - {2'b0, (wr_stretch_q != 3'd0)};
      wr_busy_q    <= (wr_stretch_q != 3'd0);
    end
  end

  tne_sync u_rd_busy_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_busy_q),
    .q   (wr_peer_busy)
  );

  assign wr_hold = wr_rst | wr_busy_q | wr_peer_busy;

  always_ff @(posedge wr_clk) begin
    wr_hold_q <= {wr_hold_q[1:0], wr_hold};
  end

  assign wr_active = ~wr_hold & ~(|wr_hold_q);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_stretch_q <= '1;
      rd_busy_q    <= 1'b1;
    end else begin
      rd_stretch_q <= rd_stretch_q - {2'b0, (rd_stretch_q != 3'd0)};
      rd_busy_q    <= (rd_stretch_q != 3'd0);
    end
  end

  tne_sync u_wr_busy_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_busy_q),
    .q   (rd_peer_busy)
  );

  assign rd_hold = rd_rst | rd_busy_q | rd_peer_busy;

  always_ff @(posedge rd_clk) begin
    rd_hold_q <= {rd_hold_q[1:0], rd_hold};
  end

  assign rd_active = ~rd_hold & ~(|rd_hold_q);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [3:0] wr_count_q;
  logic [3:0] wr_count_inc;
  logic [3:0] wr_gray_q;
  logic       wr_accept;
  logic [3:0] level_q;
  logic [3:0] rd_gray_seen;
  logic [3:0] rd_count_seen;
  logic [3:0] rd_gray_q;

  assign wr_full      = ~wr_active | level_q[3];
  assign wr_level     = wr_active ? level_q : 4'd8;
  assign wr_accept    = wr_valid & ~wr_full;
  assign wr_count_inc = wr_count_q + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_hold_q[2]) begin
      wr_count_q <= '0;
      wr_gray_q  <= '0;
    end else if (wr_accept) begin
      wr_count_q <= wr_count_inc;
      wr_gray_q  <= to_gray(wr_count_inc);
    end
  end

  tne_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_gray_q),
    .q   (rd_gray_seen)
  );

  // The level counts this cycle's write. Reads are decoded straight from the
  // synchronizer because every cycle of delay here idles the lanes.
  assign rd_count_seen = from_gray(rd_gray_seen);

  always_ff @(posedge wr_clk) begin
    if (!wr_active) begin
      level_q <= 4'd8;
    end else if (wr_accept) begin
      level_q <= wr_count_inc - rd_count_seen;
    end else begin
      level_q <= wr_count_q - rd_count_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][129:0] entries;
  logic [DEPTH-1:0]        starts;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [129:0] data_q;

    tne_cg u_cg (
      .clk     (wr_clk),
      .en      (wr_accept & (wr_count_q[2:0] == 3'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= wr_pair;
    end

    assign entries[i] = data_q;
    assign starts[i]  = data_q[64] & (data_q[7:0] == BT_START);
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The head pair waits in an output register, loaded from a one-hot select,
  // so that the lanes scramble it without the read multiplexer in the path.
  logic [3:0]       rd_count_q;
  logic [3:0]       rd_count_inc;
  logic [DEPTH-1:0] rd_select_q;
  logic [3:0]       wr_gray_seen;
  logic             more;
  logic             load;
  logic             pop;
  logic             head_valid_q;
  logic             head_clk;
  logic             head_start_q;
  logic [129:0]     head_q;
  logic [129:0]     selected;
  logic             selected_start;

  tne_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  assign more         = (wr_gray_seen != rd_gray_q);
  assign load         = rd_active & ~head_valid_q & more;
  assign rd_count_inc = rd_count_q + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_hold_q[2]) begin
      rd_count_q  <= '0;
      rd_gray_q   <= '0;
      rd_select_q <= DEPTH'(1);
    end else if (load) begin
      rd_count_q  <= rd_count_inc;
      rd_gray_q   <= to_gray(rd_count_inc);
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
    end
  end

  always_comb begin
    selected       = '0;
    selected_start = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      selected       = selected | (entries[i] & {130{rd_select_q[i]}});
      selected_start = selected_start | (starts[i] & rd_select_q[i]);
    end
  end

  // A pair that opens a frame leaves only with a second pair behind it, so
  // no IDLE falls inside the frame.
  assign rd_ready = rd_active & head_valid_q & (~head_start_q | more);
  assign rd_pair  = head_q;
  assign pop      = rd_take & rd_ready;

  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= load | (head_valid_q & ~pop);
    end
  end

  tne_cg u_head_cg (
    .clk     (rd_clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q       <= selected;
    head_start_q <= selected_start;
  end

  // --------------------------------------------------------------------------
  // Gray pointer steps
  // --------------------------------------------------------------------------

  logic [3:0] wr_gray_step;
  logic [3:0] rd_gray_step;

  assign wr_gray_step = to_gray(wr_count_inc) ^ wr_gray_q;
  assign rd_gray_step = to_gray(rd_count_inc) ^ rd_gray_q;

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      assert (wr_rst || !tne_link.core_rst_n || ((wr_gray_step != '0) && ((wr_gray_step & (wr_gray_step - 4'd1)) == '0)));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      assert (rd_rst || !tne_link.phy_tx_rst_n || ((rd_gray_step != '0) && ((rd_gray_step & (rd_gray_step - 4'd1)) == '0)));
    end
  end

endmodule
