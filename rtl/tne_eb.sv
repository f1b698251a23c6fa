// ============================================================================
// tne_eb.sv : lane elastic and deskew buffer with Gray pointers
// ============================================================================

module tne_eb
  import tne_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  // write side, lane clock
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [64:0] wr_entry,
  input  logic        wr_locked,

  // read side, core clock
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_en,
  output logic [64:0] rd_entry,
  output logic        rd_marker,
  output logic        rd_avail,
  output logic        rd_locked,

  // scan
  input  logic        test_en
);

  // --------------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------------

  // A pointer counts 2*DEPTH codes. For a depth that is not a power of two it
  // runs over the middle of the next Gray code, whose ends differ in one bit.
  localparam int CODES  = 2 * DEPTH;
  localparam int PTR_W  = $clog2(CODES);
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int OFFSET = ((1 << PTR_W) - CODES) / 2;

  localparam logic [PTR_W-1:0]  FIRST     = PTR_W'(OFFSET);
  localparam logic [PTR_W-1:0]  LAST      = PTR_W'(OFFSET + CODES - 1);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] count;
    for (int i = 0; i < PTR_W; i++) begin
      count[i] = ^(gray >> i);
    end
    return count;
  endfunction

  function automatic logic [PTR_W-1:0] next_count(input logic [PTR_W-1:0] count);
    return (count == LAST) ? FIRST : count + 1'b1;
  endfunction

  function automatic logic [ADDR_W-1:0] next_addr(input logic [ADDR_W-1:0] addr);
    return (addr == LAST_ADDR) ? '0 : addr + 1'b1;
  endfunction

  function automatic logic [PTR_W-1:0] distance(input logic [PTR_W-1:0] ahead, input logic [PTR_W-1:0] behind);
    logic [PTR_W:0] diff;
    diff = {1'b0, ahead} - {1'b0, behind};
    if (diff[PTR_W]) begin
      diff = diff + (PTR_W+1)'(CODES);
    end
    return diff[PTR_W-1:0];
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

  logic [PTR_W-1:0]  wr_count_q;
  logic [PTR_W-1:0]  wr_count_inc;
  logic [PTR_W-1:0]  wr_gray_q;
  logic [ADDR_W-1:0] wr_addr_q;
  logic              wr_accept;
  logic              wr_full_q;
  logic [PTR_W-1:0]  rd_gray_seen;
  logic [PTR_W-1:0]  rd_count_seen_q;
  logic [PTR_W-1:0]  rd_gray_q;

  // A block that finds the buffer full is dropped. That happens only while
  // the read side holds this lane at a marker.
  assign wr_accept    = wr_valid & wr_active & ~wr_full_q;
  assign wr_count_inc = next_count(wr_count_q);

  always_ff @(posedge wr_clk) begin
    if (wr_hold_q[2]) begin
      wr_count_q <= FIRST;
      wr_gray_q  <= to_gray(FIRST);
      wr_addr_q  <= '0;
    end else if (wr_accept) begin
      wr_count_q <= wr_count_inc;
      wr_gray_q  <= to_gray(wr_count_inc);
      wr_addr_q  <= next_addr(wr_addr_q);
    end
  end

  tne_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_gray_q),
    .q   (rd_gray_seen)
  );

  always_ff @(posedge wr_clk) begin
    rd_count_seen_q <= from_gray(rd_gray_seen);
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_active) begin
      wr_full_q <= 1'b1;
    end else if (wr_accept) begin
      wr_full_q <= (distance(wr_count_inc, rd_count_seen_q) >= PTR_W'(DEPTH));
    end else begin
      wr_full_q <= (distance(wr_count_q, rd_count_seen_q) >= PTR_W'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][64:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] data_q;

    tne_cg u_cg (
      .clk     (wr_clk),
      .en      (wr_accept & (wr_addr_q == ADDR_W'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= wr_entry;
    end

    assign entries[i] = data_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The head register reloads in the cycle in which it is read, so a lane
  // that discards blocks drains at one block per cycle. The entry is chosen
  // by a one-hot select to keep the wide read multiplexer shallow, and the
  // marker test is registered with it because the read decision needs it early.
  logic [PTR_W-1:0]  rd_count_q;
  logic [PTR_W-1:0]  rd_count_inc;
  logic [DEPTH-1:0]  rd_select_q;
  logic [PTR_W-1:0]  wr_gray_seen;
  logic              rd_load;
  logic              head_valid_q;
  logic              head_clk;
  logic [64:0]       head_q;
  logic              head_marker_q;
  logic [64:0]       selected;
  logic              locked_seen;

  tne_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  assign rd_load      = rd_active & (~head_valid_q | rd_en) & (wr_gray_seen != rd_gray_q);
  assign rd_count_inc = next_count(rd_count_q);

  always_ff @(posedge rd_clk) begin
    if (rd_hold_q[2]) begin
      rd_count_q  <= FIRST;
      rd_gray_q   <= to_gray(FIRST);
      rd_select_q <= DEPTH'(1);
    end else if (rd_load) begin
      rd_count_q  <= rd_count_inc;
      rd_gray_q   <= to_gray(rd_count_inc);
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entries[i] & {65{rd_select_q[i]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= rd_load | (head_valid_q & ~rd_en);
    end
  end

  tne_cg u_head_cg (
    .clk     (rd_clk),
    .en      (rd_load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q        <= selected;
    head_marker_q <= selected[64] & (selected[63:0] == MARKER_BLOCK);
  end

  tne_sync u_locked_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_locked),
    .q   (locked_seen)
  );

  assign rd_entry  = head_q;
  assign rd_marker = head_marker_q;
  assign rd_avail  = head_valid_q;
  assign rd_locked = locked_seen & rd_active;

  // --------------------------------------------------------------------------
  // Gray pointer steps
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0] wr_gray_step;
  logic [PTR_W-1:0] rd_gray_step;

  assign wr_gray_step = to_gray(wr_count_inc) ^ wr_gray_q;
  assign rd_gray_step = to_gray(rd_count_inc) ^ rd_gray_q;

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      assert (wr_rst || !tne_link.phy_rx0_rst_n || !tne_link.phy_rx1_rst_n || ((wr_gray_step != '0) && ((wr_gray_step & (wr_gray_step - 1'b1)) == '0)));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      assert (rd_rst || !tne_link.core_rst_n || ((rd_gray_step != '0) && ((rd_gray_step & (rd_gray_step - 1'b1)) == '0)));
    end
  end

endmodule
