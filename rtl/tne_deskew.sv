// ============================================================================
// tne_deskew.sv : lane alignment on markers and pair merge
// ============================================================================

module tne_deskew
  import tne_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  // clock and reset
  input  logic        clk,
  input  logic        rst,

  // lane buffer read sides
  input  logic [1:0]  lane_avail,
  input  logic [64:0] lane0_entry,
  input  logic [64:0] lane1_entry,
  input  logic [1:0]  lane_marker,
  input  logic [1:0]  lane_locked,
  output logic [1:0]  lane_read,

  // link layer
  output logic        rx_valid,
  output logic        rx_ctl,
  output logic [63:0] rx_word,
  output logic        rx_realign,
  output logic        aligned,
  output logic [1:0]  lane_lock
);

  // The wait for the other lane's marker ends before the buffer fills and
  // before half the marker spacing of a link that is down. A longer wait can
  // pair a late marker with the early lane's next one, which the repeating
  // INIT pairs hide until the link comes up.
  localparam int BUFFER_WAIT = 2 * (DEPTH - 5);
  localparam int MARKER_WAIT = INIT_INTERVAL / 2;
  localparam int WAIT_LIMIT  = (BUFFER_WAIT < MARKER_WAIT) ? BUFFER_WAIT : MARKER_WAIT;
  localparam int WAIT_W      = $clog2(WAIT_LIMIT + 1);

  // --------------------------------------------------------------------------
  // Lane heads
  // --------------------------------------------------------------------------

  logic [1:0] holding;
  logic       both_locked;
  logic       both_avail;

  assign holding     = lane_avail & lane_marker;
  assign both_locked = &lane_locked;
  assign both_avail  = &lane_avail;

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  logic              aligned_q;
  logic [WAIT_W-1:0] wait_q;
  logic              pending_q;
  logic              pair_out;
  logic              realign;
  logic              wait_over;

  assign wait_over = (wait_q == WAIT_W'(WAIT_LIMIT));

  // While aligned, both lanes are read together once the second word of the
  // previous pair has left, so a realignment never splits a pair.
  always_comb begin
    lane_read = 2'b00;
    pair_out  = 1'b0;
    realign   = 1'b0;
    if (!aligned_q) begin
      if (!both_locked) begin
        lane_read = lane_avail;
      end else if (&holding) begin
        lane_read = 2'b11;
      end else if (wait_over) begin
        lane_read = lane_avail;
      end else begin
        lane_read = lane_avail & ~lane_marker;
      end
    end else if (!pending_q) begin
      if (!both_locked) begin
        realign = 1'b1;
      end else if (both_avail) begin
        if (&lane_marker) begin
          lane_read = 2'b11;
        end else if (|lane_marker) begin
          realign = 1'b1;
        end else begin
          lane_read = 2'b11;
          pair_out  = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      wait_q    <= '0;
    end else if (!aligned_q) begin
      aligned_q <= both_locked & (&holding);
      if (!both_locked || (&holding) || wait_over || !(|holding)) begin
        wait_q <= '0;
      end else begin
        wait_q <= wait_q + 1'b1;
      end
    end else begin
      aligned_q <= ~realign;
      wait_q    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Output, lane 0 word first
  // --------------------------------------------------------------------------

  logic        rx_valid_q;
  logic        rx_ctl_q;
  logic [63:0] rx_word_q;
  logic        rx_realign_q;
  logic        pending_ctl_q;
  logic [63:0] pending_word_q;
  logic [1:0]  lane_lock_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q   <= 1'b0;
      rx_realign_q <= 1'b0;
      pending_q    <= 1'b0;
      lane_lock_q  <= 2'b00;
    end else begin
      rx_valid_q   <= pair_out | pending_q;
      rx_realign_q <= realign;
      pending_q    <= pair_out;
      lane_lock_q  <= lane_locked;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_out) begin
      rx_ctl_q       <= lane0_entry[64];
      rx_word_q      <= lane0_entry[63:0];
      pending_ctl_q  <= lane1_entry[64];
      pending_word_q <= lane1_entry[63:0];
    end else if (pending_q) begin
      rx_ctl_q       <= pending_ctl_q;
      rx_word_q      <= pending_word_q;
    end
  end

  assign rx_valid   = rx_valid_q;
  assign rx_ctl     = rx_ctl_q;
  assign rx_word    = rx_word_q;
  assign rx_realign = rx_realign_q;
  assign aligned    = aligned_q;
  assign lane_lock  = lane_lock_q;

endmodule
