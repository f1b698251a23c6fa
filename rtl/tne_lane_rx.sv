// ============================================================================
// tne_lane_rx.sv : lane gearbox, block lock and descrambler
// ============================================================================

module tne_lane_rx
  import tne_pkg::*;
(
  // clock and reset
  input  logic        clk,
  input  logic        rst,

  // PHY lane
  input  logic [31:0] phy_data,

  // lane buffer write side
  output logic        wr_valid,
  output logic [64:0] wr_entry,
  output logic        locked
);

  // --------------------------------------------------------------------------
  // Input word and history
  // --------------------------------------------------------------------------

  logic [31:0] word_q;
  logic [31:0] older1_q;
  logic [31:0] older2_q;
  logic        older3_msb_q;
  logic [96:0] window;

  always_ff @(posedge clk) begin
    word_q       <= phy_data;
    older1_q     <= word_q;
    older2_q     <= older1_q;
    older3_msb_q <= older2_q[31];
  end

  // Oldest bit lowest. A block may start at any of the lowest 32 bits.
  assign window = {word_q, older1_q, older2_q, older3_msb_q};

  // --------------------------------------------------------------------------
  // Block boundary and extraction
  // --------------------------------------------------------------------------

  // offset_q is the start of the next block in the window (0 to 65). A block
  // is taken when it lies wholly inside, which never happens two cycles running.
  logic [6:0]  offset_q;
  logic [6:0]  offset_next;
  logic        take;
  logic        slip;
  logic        block_valid_q;
  logic [65:0] block_q;

  assign take        = (offset_q < 7'd32);
  assign offset_next = (take ? offset_q + 7'd34 : offset_q - 7'd32) + {6'b0, slip};

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q      <= '0;
      block_valid_q <= 1'b0;
    end else begin
      offset_q      <= offset_next;
      block_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_q <= window[{2'b00, offset_q[4:0]} +: 66];
    end
  end

  // --------------------------------------------------------------------------
  // Block lock
  // --------------------------------------------------------------------------

  logic       header_good;
  logic       header_ctl;
  logic       locked_q;
  logic [5:0] count_q;
  logic [3:0] bad_count_q;
  logic       lock_lost;

  assign header_good = block_q[0] ^ block_q[1];
  assign header_ctl  = (block_q[1:0] == SYNC_CTRL);
  assign lock_lost   = locked_q & ~header_good & (bad_count_q == 4'd15);
  assign slip        = block_valid_q & ~header_good & (~locked_q | lock_lost);

  // Unlocked, count_q counts good headers in a row. Locked, it counts the
  // 64-block window in which bad_count_q counts bad headers.
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q    <= 1'b0;
      count_q     <= '0;
      bad_count_q <= '0;
    end else if (block_valid_q) begin
      if (slip) begin
        locked_q    <= 1'b0;
        count_q     <= '0;
        bad_count_q <= '0;
      end else if (!locked_q) begin
        locked_q    <= (count_q == 6'd63);
        count_q     <= count_q + 6'd1;
        bad_count_q <= '0;
      end else begin
        count_q     <= count_q + 6'd1;
        bad_count_q <= (count_q == 6'd63) ? 4'd0 : bad_count_q + {3'b0, ~header_good};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descrambler and idle drop
  // --------------------------------------------------------------------------

  // line[k] holds received bit n-58+k of the payload stream
  function automatic logic [63:0] descramble(input logic [57:0] state, input logic [63:0] received);
    logic [121:0] line;
    logic [63:0]  payload;
    line = {received, state};
    for (int i = 0; i < 64; i++) begin
      payload[i] = line[58+i] ^ line[19+i] ^ line[i];
    end
    return payload;
  endfunction

  logic [57:0] state_q;
  logic [63:0] payload;
  logic        idle;
  logic        wr_valid_q;
  logic [64:0] wr_entry_q;

  assign payload = descramble(state_q, block_q[65:2]);
  assign idle    = header_good & header_ctl & (payload == IDLE_BLOCK);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= block_valid_q & locked_q & ~idle;
    end
  end

  // A bad header is written as a control block of type 8'h00
  always_ff @(posedge clk) begin
    if (block_valid_q) begin
      state_q    <= block_q[65:8];
      wr_entry_q <= header_good ? {header_ctl, payload} : {1'b1, payload[63:8], 8'h00};
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_entry = wr_entry_q;
  assign locked   = locked_q;

endmodule
