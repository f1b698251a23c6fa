// ============================================================================
// tne_lane_tx.sv : lane scrambler and 66-to-32 transmit gearbox
// ============================================================================

module tne_lane_tx
  import tne_pkg::*;
(
  // clock and reset
  input  logic        clk,
  input  logic        rst,

  // block from the transmit FIFO
  output logic        take,
  input  logic        blk_valid,
  input  logic        blk_ctl,
  input  logic [63:0] blk_payload,

  // PHY lane
  output logic [31:0] data
);

  // --------------------------------------------------------------------------
  // Scrambler
  // --------------------------------------------------------------------------

  // line[k] holds transmitted bit n-58+k, so the scrambled payload is line[121:58]
  function automatic logic [63:0] scramble(input logic [57:0] state, input logic [63:0] payload);
    logic [121:0] line;
    line[57:0] = state;
    for (int i = 0; i < 64; i++) begin
      line[58+i] = payload[i] ^ line[19+i] ^ line[i];
    end
    return line[121:58];
  endfunction

  logic        primed_q;
  logic [57:0] state_q;
  logic [65:0] staged_q;
  logic        block_ctl;
  logic [63:0] block_payload;
  logic [63:0] scrambled;
  logic        load;

  // IDLE when no pair is released
  assign block_ctl     = blk_valid ? blk_ctl : 1'b1;
  assign block_payload = blk_valid ? blk_payload : IDLE_BLOCK;
  assign scrambled     = scramble(state_q, block_payload);

  // The first take after reset only primes the staging register
  assign take = ~rst & (load | ~primed_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      primed_q <= 1'b0;
      state_q  <= '1;
    end else if (take) begin
      primed_q <= 1'b1;
      state_q  <= scrambled[63:6];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      staged_q <= {scrambled, block_ctl ? SYNC_CTRL : SYNC_DATA};
    end
  end

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  // The gearbox holds 2*fill_q bits, every bit above them zero. It loads a
  // block whenever fewer than 32 bits remain, 16 times in 33 cycles.
  logic [5:0]  fill_q;
  logic [64:0] held_q;
  logic [31:0] data_q;
  logic [96:0] inserted;
  logic [96:0] merged;

  assign load     = primed_q & (fill_q < 6'd16);
  assign inserted = {31'b0, staged_q} << {fill_q[3:0], 1'b0};
  assign merged   = {32'b0, held_q} | (load ? inserted : 97'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 6'd16;
      held_q <= '0;
      data_q <= '0;
    end else begin
      fill_q <= load ? fill_q + 6'd17 : fill_q - 6'd16;
      held_q <= merged[96:32];
      data_q <= merged[31:0];
    end
  end

  assign data = data_q;

endmodule
