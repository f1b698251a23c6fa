// ============================================================================
// tne_tb_partner.sv : neighbour node model at the PHY of one link
// ============================================================================

module tne_tb_partner
  import tne_model::*;
  import tne_tb_pkg::*;
#(
  parameter int LINK     = 0,
  parameter bit LOOPBACK = 1'b0,    // facing another model instead of the DUT
  parameter int PEER     = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tx_clk0,
  input  logic        tx_clk1,
  output logic [31:0] tx_data0,
  output logic [31:0] tx_data1,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic [31:0] rx_data0,
  input  logic [31:0] rx_data1
);

  localparam int WINDOW      = SLOTS;
  localparam int LANE_DEPTH  = 2;
  localparam int LINE_DEPTH  = 256;
  localparam int MARKER_WAIT = 32;        // a neighbour with 32-entry lane buffers

  // Bounds on the DUT's block stream, in core cycles. A pair takes 2.0625
  // cycles on the lanes. The transmit FIFO holds up to five pairs (four
  // entries and the output pair), which moves a pair by up to STREAM_JITTER
  // against another. A marker pair restarts the count of idle cycles, so
  // refresh pairs can lie two intervals and two pairs apart.
  localparam real PAIR_CYCLES      = 2.0625;
  localparam real STREAM_JITTER    = 5.0 * PAIR_CYCLES;
  localparam int  MARKER_GAP_PAIRS = MARKER_INTERVAL + FRAME_PAIRS;
  localparam real MARKER_GAP       = real'(MARKER_GAP_PAIRS) * PAIR_CYCLES + STREAM_JITTER;
  localparam real REFRESH_GAP_MIN  = real'(REFRESH_INTERVAL) - STREAM_JITTER;
  localparam real REFRESH_GAP_MAX  = real'(2 * REFRESH_INTERVAL + 2) + STREAM_JITTER;

  // Frame's last word at the DUT's pins to its ACK at the DUT's pins, with
  // nothing else to send: receive path and verdict (11), the pair in progress
  // and a marker pair (2), the transmit FIFO at a level of four seen three
  // cycles late (12) and the LCF block's 66 bits (3), with 2 cycles of this
  // model's gearbox and decode
  localparam real ACK_IDLE_BOUND   = 30.0;

  // A pause of this many cycles inside a frame holds its TERM well past the
  // four idle cycles that the inbound grant timing allows for. The same pause
  // after the frame leaves its verdict standing until the repeated grant.
  localparam int  FRAME_GAP_CYCLES = 20;

  // Blocks from one bad sync header to the next in the short runs against
  // block lock, which leaves 61 good headers between
  localparam int  SHORT_RUN_PERIOD = 62;

  logic        lane_tx_clk [LANES];
  logic        lane_rx_clk [LANES];
  logic [31:0] lane_rx_data [LANES];
  logic [31:0] lane_tx_data [LANES];

  assign lane_tx_clk[0]  = tx_clk0;
  assign lane_tx_clk[1]  = tx_clk1;
  assign lane_rx_clk[0]  = rx_clk0;
  assign lane_rx_clk[1]  = rx_clk1;
  assign lane_rx_data[0] = rx_data0;
  assign lane_rx_data[1] = rx_data1;
  assign tx_data0        = lane_tx_data[0];
  assign tx_data1        = lane_tx_data[1];

  // Blocks between the link layer and the lanes
  lane_entry_t txq [LANES][$];
  block_t      rxq [LANES][$];
  bit          rx_locked [LANES];
  bit          aligned;

  // Marker arrival times at the far pins, for the skew figure
  real         marker_at [LANES][int unsigned];

  // TERM arrival at the DUT's pins, by pair and by sequence number
  real         term_at_pair    [int unsigned];
  int          last_pair_lanes [int unsigned];
  int unsigned slot_pair       [256];

  // ==========================================================================
  // Transmit lanes: scrambler, sync header, 66-to-32 gearbox, cable
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_tx

    logic [127:0] gear;
    int           gear_bits;
    logic [57:0]  scrambler;
    logic         last_bit;
    int unsigned  run_block;
    logic [31:0]  line [LINE_DEPTH];
    int unsigned  line_ptr;
    real          last_edge;
    real          period;

    initial begin
      gear      = '0;
      gear_bits = 0;
      scrambler = '1;
      last_bit  = 1'b0;
      run_block = 0;
      line_ptr  = 0;
      last_edge = 0.0;
      period    = 1.0;
      // Loops are kept rolled and pure functions out of line, because unrolled
      // and inlined the bench compiles to tens of megabytes of C++
      /* verilator unroll_disable */
      for (int i = 0; i < LINE_DEPTH; i++) begin
        line[i] = '0;
      end
    end

    always @(posedge lane_tx_clk[n]) begin
      lane_entry_t entry;
      logic [63:0] scrambled;
      logic [65:0] coded;
      logic        bit_out;
      int          delay;
      real         arrive;

      if (last_edge > 0.0) begin
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      delay     = cable_to_dut_cycles[LINK][n];

      // Gearbox refill
      if (gear_bits < 32) begin
        entry = '{block: idle_block(), pair: 0, tag: '0};
        if (txq[n].size() > 0) begin
          entry = txq[n].pop_front();
        end

        // The DUT samples the word holding the block's last bit this many cycles on
        if (entry.block.ctl && entry.block.data[7:0] == BT_TERM) begin
          term_ns[entry.tag] = $realtime + real'((gear_bits + 65) / 32 + delay + 1) * period;
        end

        // The DUT has a frame's last pair once the later lane has brought its block
        if (last_pair_lanes.exists(entry.pair)) begin
          arrive = $realtime + real'((gear_bits + 65) / 32 + delay + 1) * period;
          if (!term_at_pair.exists(entry.pair) || arrive > term_at_pair[entry.pair]) begin
            term_at_pair[entry.pair] = arrive;
          end
          last_pair_lanes[entry.pair]--;
        end

        if (entry.block.ctl && entry.block.data == MARKER_BLOCK && entry.pair != 0) begin
          arrive = $realtime + (real'(delay) + 1.0) * period;
          if (marker_at[1-n].exists(entry.pair)) begin
            real skew;
            skew = arrive - marker_at[1-n][entry.pair];
            if (skew < 0.0) begin
              skew = -skew;
            end
            if (skew > lane_skew_max_ns) begin
              lane_skew_max_ns = skew;
            end
            if (skew > lane_skew_ns[LINK]) begin
              lane_skew_ns[LINK] = skew;
            end
            marker_at[1-n].delete(entry.pair);
          end else begin
            marker_at[n][entry.pair] = arrive;
          end
        end

        // Bits enter at the top, so bit 0 is the first one sent
        scrambled = '0;
        /* verilator unroll_disable */
        for (int i = 0; i < 64; i++) begin
          bit_out   = entry.block.data[i] ^ scrambler[38] ^ scrambler[57];
          scrambler = {scrambler[56:0], bit_out};
          scrambled = {bit_out, scrambled[63:1]};
        end

        // One line bit inside word 0 of a frame
        if (n == 0 && inject[LINK] == INJ_WORD0_LINE && inject_done[LINK] == 0
            && entry.block.ctl && entry.block.data[7:0] == BT_START) begin
          scrambled         = scrambled ^ (64'd1 << 10);
          inject_done[LINK] = 1;
          note($sformatf("link %0d: line bit flipped in word 0", LINK));
        end

        coded = {scrambled, entry.block.ctl ? SYNC_CTRL : SYNC_DATA};

        // Sync headers against the DUT's block lock. In short runs the header
        // at the block boundary is bad once every 62 blocks, and the one at
        // the boundary a bit earlier, which the lock search tries just before,
        // only in the next block. A search that arrives at the boundary
        // therefore finds 60 good headers ahead, never the 64 that lock needs.
        if (lane_bad_headers[LINK][n] > 0) begin
          coded[1:0] = {last_bit, last_bit};
          lane_bad_headers[LINK][n]--;
        end else if (lane_short_runs[LINK][n]) begin
          case (run_block % SHORT_RUN_PERIOD)
            0:       coded[1:0] = {~last_bit, ~last_bit};
            1:       coded[1:0] = {~last_bit, last_bit};
            default: coded[1:0] = {last_bit, ~last_bit};
          endcase
          run_block++;
        end
        last_bit = coded[65];

        gear      = gear | (128'(coded) << gear_bits);
        gear_bits = gear_bits + 66;
      end

      // Cable: the word leaves the line delay cycles later
      line[line_ptr % LINE_DEPTH] = gear[31:0];
      lane_tx_data[n] <= line[(line_ptr + LINE_DEPTH - delay) % LINE_DEPTH];
      line_ptr  = line_ptr + 1;
      gear      = gear >> 32;
      gear_bits = gear_bits - 32;
    end

  end

  // ==========================================================================
  // Receive lanes: cable, gearbox, block lock, descrambler, idle drop
  // ==========================================================================

  int good_headers  [LANES];
  int window_blocks [LANES];
  int window_bad    [LANES];
  bit skip_next     [LANES];

  // Frame position per lane, for rate-fill idles inside frames. Lane 0
  // carries START and eight payload words, lane 1 eight payload words and TERM.
  bit lane_in_frame [LANES];
  int lane_words    [LANES];

  function automatic void lane_frame(int n, block_t block);
    if ($realtime < stream_check_from[LINK]) begin
      lane_in_frame[n] = 1'b0;
    end
    if (block.ctl && block.data == IDLE_BLOCK) begin
      if (lane_in_frame[n] && aligned && $realtime >= stream_check_from[LINK]) begin
        fail($sformatf("link %0d lane %0d: rate-fill IDLE from the DUT inside a frame", LINK, n));
      end
      return;
    end
    if (block.ctl) begin
      lane_in_frame[n] = (n == 0) && block.data[7:0] == BT_START;
      lane_words[n]    = 0;
    end else if (n == 1) begin
      lane_in_frame[n] = 1'b1;
    end else if (lane_in_frame[n]) begin
      lane_words[n]++;
      lane_in_frame[n] = lane_words[n] < FRAME_PAIRS - 1;
    end
  endfunction

  // MARKER blocks as they left the DUT's transmit pins
  real marker_pin_ns [LANES];

  // The marker count starts afresh at a core reset, so the first marker after
  // one is not held and its distance to the last one before is not checked
  function automatic void pin_block(int n, block_t block, real pin_ns);
    real gap;
    if (!(block.ctl && block.data == MARKER_BLOCK)) begin
      return;
    end
    if (marker_pin_ns[n] > 0.0 && !(marker_pin_ns[n] < dut_core_released_ns[LINK]
                                    && pin_ns >= dut_core_released_ns[LINK])) begin
      gap = (pin_ns - marker_pin_ns[n]) / core_period_ns;
      if (gap < marker_pin_gap_min[LINK]) begin
        marker_pin_gap_min[LINK] = gap;
      end
      if (marker_spacing_check[LINK] && gap < MARKER_PIN_SPACING) begin
        fail($sformatf("link %0d lane %0d: MARKER blocks %0.1f cycles apart at the DUT's transmit pins, bound %0.1f",
                       LINK, n, gap, MARKER_PIN_SPACING));
      end
    end
    marker_pin_ns[n] = pin_ns;
  endfunction

  // Block lock and idle drop on one received block
  function automatic void lane_block(int n, bit bad, logic [1:0] sync, logic [63:0] payload,
                                     real pin_ns);
    block_t block;

    if (!rx_locked[n]) begin
      good_headers[n]++;
      if (good_headers[n] >= 64) begin
        rx_locked[n]     = 1'b1;
        lane_in_frame[n] = 1'b0;
        window_blocks[n] = 0;
        window_bad[n]    = 0;
        skip_next[n]     = 1'b1;
      end
      return;
    end

    window_blocks[n]++;
    if (bad) begin
      window_bad[n]++;
    end
    if (window_bad[n] >= 16) begin
      rx_locked[n]     = 1'b0;
      good_headers[n]  = 0;
      marker_pin_ns[n] = 0.0;
      partner_lock_losses[LINK]++;
      rxq[n].delete();
      return;
    end
    if (window_blocks[n] >= 64) begin
      window_blocks[n] = 0;
      window_bad[n]    = 0;
    end

    // The first block after lock holds descrambler bits from before it
    if (skip_next[n]) begin
      skip_next[n] = 1'b0;
      return;
    end

    block = bad ? make_block(1'b1, 64'h0) : make_block(sync == SYNC_CTRL, payload);
    pin_block(n, block, pin_ns);
    lane_frame(n, block);
    if (!(block.ctl && block.data == IDLE_BLOCK)) begin
      rxq[n].push_back(block);
    end
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_rx

    logic [127:0] gear;
    int           gear_bits;
    logic [57:0]  descrambler;
    logic [31:0]  line [LINE_DEPTH];
    int unsigned  line_ptr;
    real          last_edge;
    real          period;

    initial begin
      last_edge        = 0.0;
      period           = 1.0;
      marker_pin_ns[n] = 0.0;
      gear             = '0;
      gear_bits        = 0;
      descrambler      = '0;
      line_ptr         = 0;
      good_headers[n]  = 0;
      window_blocks[n] = 0;
      window_bad[n]    = 0;
      skip_next[n]     = 1'b0;
      rx_locked[n]     = 1'b0;
      lane_in_frame[n] = 1'b0;
      lane_words[n]    = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < LINE_DEPTH; i++) begin
        line[i] = '0;
      end
    end

    always @(posedge lane_rx_clk[n]) begin
      logic [31:0] word;
      logic [1:0]  sync;
      logic [63:0] scrambled;
      logic [63:0] payload;
      logic        bit_in;
      bit          bad;
      int          delay;

      if (last_edge > 0.0) begin
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      delay     = cable_from_dut_cycles[LINK];
      line[line_ptr % LINE_DEPTH] = lane_rx_data[n];
      word     = line[(line_ptr + LINE_DEPTH - delay) % LINE_DEPTH];
      line_ptr = line_ptr + 1;

      gear      = gear | (128'(word) << gear_bits);
      gear_bits = gear_bits + 32;

      while (gear_bits >= 66) begin
        sync      = gear[1:0];
        scrambled = gear[65:2];
        bad       = (sync == 2'b00) || (sync == 2'b11);

        if (!rx_locked[n] && bad) begin
          // Slip the candidate boundary by one bit
          gear         = gear >> 1;
          gear_bits    = gear_bits - 1;
          good_headers[n] = 0;
        end else begin
          payload = '0;
          /* verilator unroll_disable */
          for (int i = 0; i < 64; i++) begin
            bit_in      = scrambled[i];
            payload     = {bit_in ^ descrambler[38] ^ descrambler[57], payload[63:1]};
            descrambler = {descrambler[56:0], bit_in};
          end
          gear      = gear >> 66;
          gear_bits = gear_bits - 66;
          lane_block(n, bad, sync, payload, $realtime - real'(delay) * period);

          // Lock lost: the boundary slips by one bit as well
          if (!rx_locked[n] && bad) begin
            gear      = gear >> 1;
            gear_bits = gear_bits - 1;
          end
        end
      end
    end

  end

  // ==========================================================================
  // Link layer and host
  // ==========================================================================

  // Link state
  bit          up;
  bit          armed;
  int unsigned seq_oldest;           // A
  int unsigned seq_next;             // N
  int unsigned seq_send;             // next to send
  int unsigned seq_sent_max;         // one past the highest ever sent
  tag_t        slot_tag  [256];
  real         slot_sent [256];      // when the frame's last pair was written
  bit          slot_last [256];
  logic [2:0]  permit_received [VCS];  // R
  logic [2:0]  messages_taken  [VCS];  // M
  int unsigned replay_timer;

  // Receive state
  logic [7:0]  expected;             // E
  logic [7:0]  expected_sent;
  logic [7:0]  seen_next;            // one past the highest number received
  bit          nack_sent;
  bit          nack_due;
  int unsigned marker_wait;
  bit          rx_in_frame;
  bit          rx_in_run;
  int          rx_count;
  logic [63:0] rx_words [FRAME_WORDS];
  logic [2:0]  rx_permit_seen [VCS];

  // Neighbour host
  logic [2:0]  permit_posted [VCS];  // P
  int unsigned credits_posted   [VCS];
  int unsigned credits_consumed [VCS];
  tag_t        vc_queue [VCS][$];     // the rest of one message per VC
  bit          vc_partial [VCS];
  int unsigned msg_epoch  [VCS];
  int          vc_turn;

  // Transmit framing
  bit          tx_in_frame;
  int          tx_pair;
  logic [63:0] tx_words [FRAME_WORDS];
  logic [31:0] tx_crc;
  tag_t        tx_tag;
  int unsigned pairs_since_marker;
  bit          marker_due;
  int unsigned idle_cycles;
  int unsigned idle_halves;
  int unsigned init_timer;
  int unsigned guard_timer;
  bit          init_ack_due;
  logic [2:0]  lcf_vc;
  int unsigned pair_count;
  int unsigned resend_left;
  int unsigned gap_left;
  bit          reset_due;

  // DUT's block stream as received
  real         core_period_ns;
  real         last_core_edge;
  bit          marker_seen;
  real         marker_last_ns;
  int unsigned marker_pairs;
  bit          lcf_seen;
  real         lcf_last_ns;
  logic [7:0]  lcf_last_expected;
  real         frame_word_ns;
  bit          lcf_standalone;

  function automatic void link_reset();
    up                 = 1'b0;
    armed              = 1'b0;
    seq_oldest         = 0;
    seq_next           = 0;
    seq_send           = 0;
    seq_sent_max       = 0;
    replay_timer       = 0;
    expected           = 8'd0;
    expected_sent      = 8'd0;
    seen_next          = 8'd0;
    nack_sent          = 1'b0;
    nack_due           = 1'b0;
    rx_in_frame        = 1'b0;
    rx_in_run          = 1'b0;
    rx_count           = 0;
    tx_in_frame        = 1'b0;
    tx_pair            = 0;
    pairs_since_marker = 0;
    marker_due         = 1'b1;
    idle_cycles        = 0;
    idle_halves        = 0;
    init_timer         = INIT_INTERVAL;
    guard_timer        = INIT_GUARD;
    init_ack_due       = 1'b0;
    resend_left        = 0;
    gap_left           = 0;
    lcf_vc             = 3'd0;
    vc_turn            = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      permit_received[v]  = 3'd0;
      messages_taken[v]   = 3'd0;
      permit_posted[v]    = 3'd0;
      credits_posted[v]   = 0;
      credits_consumed[v] = 0;
      rx_permit_seen[v]   = 3'd0;
      vc_partial[v]       = 1'b0;
      vc_queue[v].delete();
    end
    partner_up[LINK] = 1'b0;
  endfunction

  // A core reset loses what the replay buffer and the host's queues hold.
  // Blocks that arrive while the reset is held are read only after it, so
  // the marker cadence starts afresh.
  function automatic void core_reset();
    marker_seen = 1'b0;
    if (up || seq_next != seq_oldest) begin
      new_epoch();
      partner_dropped[LINK] += seq_next - seq_oldest;
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        if (vc_partial[v]) begin
          partner_dropped[LINK] += vc_queue[v].size();
        end
      end
    end
    link_reset();
  endfunction

  initial begin
    aligned        = 1'b0;
    marker_wait    = 0;
    pair_count     = 0;
    core_period_ns = 1.0;
    last_core_edge = 0.0;
    marker_seen    = 1'b0;
    lcf_seen       = 1'b0;
    frame_word_ns  = 0.0;
    lcf_standalone = 1'b0;
    reset_due      = 1'b0;
    link_reset();
  end

  // --------------------------------------------------------------------------
  // Flush after a good INIT while up and armed
  // --------------------------------------------------------------------------

  function automatic void flush();
    int unsigned dropped;
    dropped = seq_next - seq_oldest;

    // Rest of every partly accepted message
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      if (vc_partial[v]) begin
        dropped += vc_queue[v].size();
        vc_queue[v].delete();
        vc_partial[v] = 1'b0;
      end
    end

    partner_dropped[LINK] += dropped;
    partner_flushes[LINK]++;
    permit_check[LINK] = !LOOPBACK;
    note($sformatf("link %0d: neighbour flushed after INIT, %0d datagrams dropped", LINK, dropped));

    seq_oldest    = 0;
    seq_next      = 0;
    seq_send      = 0;
    seq_sent_max  = 0;
    replay_timer  = 0;
    expected      = 8'd0;
    expected_sent = 8'd0;
    seen_next     = 8'd0;
    nack_sent     = 1'b0;
    nack_due      = 1'b0;
    tx_in_frame   = 1'b0;
    gap_left      = 0;
    marker_due    = 1'b1;
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      permit_received[v] = 3'd0;
      messages_taken[v]  = 3'd0;
      permit_posted[v]   = 3'(credits_posted[v] - credits_consumed[v]);
    end
    armed = 1'b0;
    new_epoch();
  endfunction

  // Datagrams taken before this point may be lost to the flush
  function automatic void new_epoch();
    epoch[LINK]++;
    if (LOOPBACK) begin
      epoch[PEER]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Link control fields
  // --------------------------------------------------------------------------

  function automatic logic [15:0] next_lcf();
    logic [1:0]  kind;
    logic [15:0] lcf;
    kind          = nack_due ? LCF_NACK : LCF_ACK;
    nack_due      = 1'b0;
    lcf           = lcf_pack(kind, expected, lcf_vc, permit_posted[lcf_vc]);
    lcf_vc        = lcf_vc + 3'd1;
    expected_sent = expected;
    idle_cycles   = 0;
    if (!LOOPBACK) begin
      ack_fields[LINK].push_back('{sent_ps: longint'($realtime * 1000.0), accepted: partner_accepted[LINK]});
    end
    return lcf;
  endfunction

  function automatic void act_on_lcf(logic [15:0] lcf);
    logic [1:0] kind;
    logic [7:0] seq;
    logic [2:0] vc;
    int         delta;

    kind = lcf[1:0];
    seq  = lcf[9:2];
    vc   = lcf[12:10];
    if (kind == LCF_NACK) begin
      partner_nacks[LINK]++;
    end
    permit_received[vc] = lcf[15:13];
    if (permit_check[LINK] && int'(3'(permit_received[vc] - messages_taken[vc])) > credits[LINK][vc].size()) begin
      fail($sformatf("link %0d vc %0d: the DUT permits %0d messages, %0d credits are posted", LINK, vc,
                     3'(permit_received[vc] - messages_taken[vc]), credits[LINK][vc].size()));
    end

    if (kind == LCF_ACK || kind == LCF_NACK) begin
      delta = seq_distance(seq_oldest[7:0], seq);
      if (delta <= int'(seq_next - seq_oldest)) begin
        if (delta > 0) begin
          replay_timer = 0;
        end
        /* verilator unroll_disable */
        for (int i = 0; i < delta; i++) begin
          ack_wait_sum_ns[LINK] += $realtime - slot_sent[8'(seq_oldest + i)];
          ack_wait_count[LINK]++;
          idle_ack(8'(seq_oldest + i));
        end
        seq_oldest = seq_oldest + delta;
        if (kind == LCF_NACK) begin
          seq_send = seq_oldest;
        end
        if (seq_send < seq_oldest && resend_left == 0) begin
          seq_send = seq_oldest;
        end
      end
    end
  endfunction

  // An ACK on a standalone LCF, with no frame from the DUT since the frame
  // reached it, answers within ACK_IDLE_BOUND of the cable
  function automatic void idle_ack(logic [7:0] seq);
    real term_at;
    real cable_ns;
    real taken;
    if (!last_pair_lanes.exists(slot_pair[seq]) || last_pair_lanes[slot_pair[seq]] != 0) begin
      return;
    end
    term_at = term_at_pair[slot_pair[seq]];
    term_at_pair.delete(slot_pair[seq]);
    last_pair_lanes.delete(slot_pair[seq]);
    if (!lcf_standalone) begin
      return;
    end
    cable_ns = real'(cable_from_dut_cycles[LINK]) * core_period_ns;
    if (term_at < stream_check_from[LINK] || frame_word_ns >= term_at + cable_ns - 20.0 * core_period_ns) begin
      return;
    end
    taken = ($realtime - term_at - cable_ns) / core_period_ns;
    if (taken > idle_ack_max_cycles[LINK]) begin
      idle_ack_max_cycles[LINK] = taken;
    end
    if (taken > ACK_IDLE_BOUND) begin
      fail($sformatf("link %0d: ACK of frame %0d from an idle DUT took %0.1f cycles, bound %0.1f",
                     LINK, seq, taken, ACK_IDLE_BOUND));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Datagram delivery to the neighbour host
  // --------------------------------------------------------------------------

  function automatic void deliver(logic [63:0] words [FRAME_WORDS]);
    payload_t    data;
    tag_t        tag;
    logic [2:0]  vc;
    logic [3:0]  index;
    logic        last;

    vc    = words[0][10:8];
    index = words[0][14:11];
    last  = words[0][15];
    /* verilator unroll_disable */
    for (int k = 0; k < PAYLOAD_WORDS; k++) begin
      data[k] = words[k + 1];
    end
    tag = word_tag(data[0]);

    if (words[0][39:16] != 24'h0) begin
      fail($sformatf("link %0d: datagram header bits [31:8] not zero: %h", LINK, words[0][39:8]));
    end
    if (!payload_ok(tag, data)) begin
      fail($sformatf("link %0d: payload mismatch on a datagram tagged %s", LINK, tag_text(tag)));
      return;
    end
    if (tag.dir != 4'(LOOPBACK ? DIR_IN : DIR_OUT) || tag.link != 4'(LOOPBACK ? PEER : LINK)
        || tag.vc != 4'(vc) || tag.index != index) begin
      fail($sformatf("link %0d: header vc %0d index %0d does not match datagram %s",
                     LINK, vc, index, tag_text(tag)));
      return;
    end
    if (credits_posted[vc] == credits_consumed[vc]) begin
      fail($sformatf("link %0d: datagram %s sent without permission", LINK, tag_text(tag)));
    end

    if (!expect_pop(LOOPBACK ? DIR_IN : DIR_OUT, LOOPBACK ? PEER : LINK, LINK, tag)) begin
      return;
    end
    out_delivered[LINK]++;
    arrive_ns[DIR_OUT][LINK].push_back($realtime);

    if (last) begin
      credits_consumed[vc]++;
      out_messages[LINK]++;
      out_vc_messages[LINK][vc]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Received frames and control blocks
  // --------------------------------------------------------------------------

  // A partition that is down sends only INIT, INIT_ACK and marker pairs
  function automatic void check_dut_up(string what);
    if ($realtime >= dut_down_from[LINK] && $realtime < dut_down_until[LINK]) begin
      fail($sformatf("link %0d: %s from the DUT while it must be down", LINK, what));
    end
  endfunction

  function automatic void frame_failed(string reason);
    partner_rx_errors[LINK]++;
    if (partner_quiet_check[LINK]) begin
      fail($sformatf("link %0d: frame from the DUT dropped: %s", LINK, reason));
    end
    if (up && !nack_sent) begin
      nack_due  = 1'b1;
      nack_sent = 1'b1;
    end
  endfunction

  function automatic void frame_done();
    logic [31:0] crc;
    logic [63:0] term;
    bit          crc32_good;
    bit          crc8_good;
    logic [7:0]  seq;
    int          behind;

    term = rx_words[FRAME_WORDS - 1];
    crc  = 32'hFFFF_FFFF;
    /* verilator unroll_disable */
    for (int k = 0; k < FRAME_WORDS - 1; k++) begin
      crc = crc32_word(crc, rx_words[k]);
    end
    crc32_good = (crc == term[39:8]);
    crc8_good  = (crc8_56(term[55:0]) == term[63:56]);

    if (!crc8_good && partner_quiet_check[LINK]) begin
      fail($sformatf("link %0d: trailer CRC-8 from the DUT fails", LINK));
    end
    if (crc32_good) begin
      check_dut_up("a frame");
    end
    if (!up) begin
      return;
    end

    // The trailer's field is acted on first, word 0's once its CRC-32 is known
    if (crc8_good) begin
      act_on_lcf(term[55:40]);
    end

    seq = rx_words[0][47:40];
    if (crc32_good) begin
      armed = 1'b1;
      act_on_lcf(rx_words[0][63:48]);
      behind = seq_distance(seq, expected);
      count_resent(seq, behind);
      if (seq == expected) begin
        deliver(rx_words);
        expected  = expected + 8'd1;
        partner_accepted[LINK]++;
        nack_sent = 1'b0;
      end else if (behind >= 1 && behind <= 128) begin
        partner_rx_errors[LINK]++;
        if (partner_quiet_check[LINK]) begin
          fail($sformatf("link %0d: duplicate frame %0d from the DUT, expected %0d", LINK, seq, expected));
        end
      end else begin
        frame_failed($sformatf("sequence gap, got %0d, expected %0d", seq, expected));
      end
    end else begin
      frame_failed("CRC-32");
    end
  endfunction

  // A frame whose number lies behind E, or between E and the highest number
  // received so far, has been sent before
  function automatic void count_resent(logic [7:0] seq, int behind);
    if ((behind >= 1 && behind <= 128)
        || seq_distance(expected, seq) < seq_distance(expected, seen_next)) begin
      partner_resent[LINK]++;
    end else begin
      seen_next = seq + 8'd1;
    end
  endfunction

  function automatic void control_block(logic [63:0] data);
    logic [7:0] subtype;
    subtype = data[15:8];
    if (crc8_56(data[55:0]) != data[63:56] || data[55:32] != 24'h0) begin
      if (partner_quiet_check[LINK]) begin
        fail($sformatf("link %0d: control block from the DUT fails its check: %h", LINK, data));
      end
      return;
    end
    case (subtype)
      CT_LCF: begin
        check_dut_up("an LCF block");
        if (up) begin
          if (inject[LINK] == INJ_RX_LOSE_PERMIT && inject_done[LINK] == 0
              && data[28:26] == 3'(inject_vc[LINK])
              && data[31:29] != rx_permit_seen[inject_vc[LINK]]) begin
            inject_done[LINK] = 1;
            note($sformatf("link %0d: DUT permission block for vc %0d ignored", LINK, inject_vc[LINK]));
            return;
          end
          rx_permit_seen[data[28:26]] = data[31:29];
          armed          = 1'b1;
          lcf_standalone = 1'b1;
          act_on_lcf(data[31:16]);
          lcf_standalone = 1'b0;
        end
      end
      CT_INIT: begin
        partner_inits[LINK]++;
        if (up && armed) begin
          flush();
        end
        init_ack_due = 1'b1;
      end
      CT_INIT_ACK: begin
        if (!up && guard_timer == 0) begin
          up         = 1'b1;
          marker_due = 1'b1;
          partner_up[LINK] = 1'b1;
          new_epoch();
          note($sformatf("link %0d: neighbour up", LINK));
        end
      end
      CT_NULL: begin
      end
      default: begin
        if (partner_quiet_check[LINK]) begin
          fail($sformatf("link %0d: unknown control subtype %h", LINK, subtype));
        end
      end
    endcase
  endfunction

  function automatic void rx_word(block_t block);
    bit fits;
    bit run_word;

    // Word 0 corrupted on receipt
    if (inject[LINK] == INJ_RX_WORD0_FLIP && inject_done[LINK] == 0 && up
        && block.ctl && block.data[7:0] == BT_START) begin
      block             = flip_bit(block, 45);
      inject_done[LINK] = 1;
      note($sformatf("link %0d: word 0 from the DUT corrupted on receipt", LINK));
    end

    // Payload and TERM words outside a frame form a run, a frame whose START
    // was lost, which ends at its TERM or at a START or CTRL block
    run_word = !block.ctl || block.data[7:0] == BT_TERM;

    if (rx_in_frame) begin
      fits = (rx_count < FRAME_WORDS - 1) ? !block.ctl
                                          : (block.ctl && block.data[7:0] == BT_TERM);
      if (fits) begin
        rx_words[rx_count] = block.data;
        rx_count++;
        if (rx_count == FRAME_WORDS) begin
          rx_in_frame = 1'b0;
          frame_done();
        end
        return;
      end
      rx_in_frame = 1'b0;
      if (up) begin
        frame_failed($sformatf("frame broken after %0d words", rx_count));
      end
      // The word that broke the frame starts a run that belongs to it
      rx_in_run = !block.ctl;
      if (run_word) begin
        return;
      end
    end

    if (run_word) begin
      if (!rx_in_run && up) begin
        frame_failed("words outside a frame");
      end
      rx_in_run = block.ctl ? 1'b0 : 1'b1;
      return;
    end
    rx_in_run = 1'b0;

    case (block.data[7:0])
      BT_START: begin
        rx_in_frame = 1'b1;
        rx_words[0] = block.data;
        rx_count    = 1;
      end
      BT_CTRL: begin
        control_block(block.data);
      end
      default: begin
        if (partner_quiet_check[LINK]) begin
          fail($sformatf("link %0d: stray control block %h", LINK, block.data));
        end
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // DUT's block stream: marker cadence and LCF refresh
  // --------------------------------------------------------------------------

  function automatic bit stream_checked(real from);
    return from >= stream_check_from[LINK] && $realtime >= stream_check_from[LINK];
  endfunction

  // A marker pair after every 128 pairs, two idle cycles counting as one, and
  // at most one frame late
  function automatic void marker_pair();
    real gap;
    if (partner_reset_at_marker[LINK] && up) begin
      partner_reset_at_marker[LINK] = 1'b0;
      reset_due = 1'b1;
    end
    if (marker_seen && stream_checked(marker_last_ns)) begin
      gap = ($realtime - marker_last_ns) / core_period_ns;
      if (gap > marker_gap_max_cycles[LINK]) begin
        marker_gap_max_cycles[LINK] = gap;
      end
      if (marker_pairs > marker_gap_max_pairs[LINK]) begin
        marker_gap_max_pairs[LINK] = marker_pairs;
      end
      if (gap > MARKER_GAP || marker_pairs > MARKER_GAP_PAIRS) begin
        fail($sformatf("link %0d: marker pairs from the DUT %0.1f cycles and %0d pairs apart, bound %0.1f and %0d",
                       LINK, gap, marker_pairs, MARKER_GAP, MARKER_GAP_PAIRS));
      end
    end
    marker_seen    = 1'b1;
    marker_last_ns = $realtime;
    marker_pairs   = 0;
  endfunction

  // Standalone LCF pairs of an idle DUT: one when E changes or a NACK is due,
  // and one after every REFRESH_INTERVAL idle cycles. Each carries two fields
  // on consecutive VCs, since a NULL pad goes only beside a lone control block.
  function automatic void stream_pair(block_t first, block_t second);
    real        gap;
    logic [7:0] seen;
    marker_pairs++;
    if (!first.ctl || first.data[7:0] == BT_START || first.data[7:0] == BT_TERM) begin
      frame_word_ns = $realtime;
      lcf_seen      = 1'b0;
      return;
    end
    if (first.data[7:0] != BT_CTRL || crc8_56(first.data[55:0]) != first.data[63:56]) begin
      return;
    end
    if (first.data[15:8] != CT_LCF) begin
      lcf_seen = 1'b0;
      return;
    end
    if ($realtime >= stream_check_from[LINK]
        && !(second.ctl && second.data[7:0] == BT_CTRL && second.data[15:8] == CT_LCF
             && crc8_56(second.data[55:0]) == second.data[63:56]
             && second.data[28:26] == first.data[28:26] + 3'd1)) begin
      fail($sformatf("link %0d: LCF pair from the DUT holds %h beside its field for vc %0d", LINK,
                     second.data, first.data[28:26]));
    end
    seen = first.data[25:18];
    if (lcf_seen && stream_checked(lcf_last_ns)) begin
      gap = ($realtime - lcf_last_ns) / core_period_ns;
      if (gap > refresh_gap_max_cycles[LINK]) begin
        refresh_gap_max_cycles[LINK] = gap;
      end
      if (gap > REFRESH_GAP_MAX) begin
        fail($sformatf("link %0d: standalone LCF pairs from an idle DUT %0.1f cycles apart, bound %0.1f",
                       LINK, gap, REFRESH_GAP_MAX));
      end
      if (first.data[17:16] == LCF_ACK && seen == lcf_last_expected) begin
        if (gap < refresh_gap_min_cycles[LINK]) begin
          refresh_gap_min_cycles[LINK] = gap;
        end
        if (gap < REFRESH_GAP_MIN) begin
          fail($sformatf("link %0d: LCF pair from the DUT repeats ACK(%0d) after %0.1f cycles, bound %0.1f",
                         LINK, seen, gap, REFRESH_GAP_MIN));
        end
      end
    end
    lcf_seen          = 1'b1;
    lcf_last_ns       = $realtime;
    lcf_last_expected = seen;
  endfunction

  function automatic void lose_alignment();
    aligned     = 1'b0;
    rx_in_run   = 1'b0;
    marker_seen = 1'b0;
    lcf_seen    = 1'b0;
    if (rx_in_frame) begin
      rx_in_frame = 1'b0;
      if (up) begin
        frame_failed("alignment lost");
      end
    end
  endfunction

  function automatic bit is_marker(block_t block);
    return block.ctl && block.data == MARKER_BLOCK;
  endfunction

  function automatic void receive();
    block_t first;
    block_t second;
    bit     marker0;
    bit     marker1;
    bit     progress;

    if (!(rx_locked[0] && rx_locked[1])) begin
      if (aligned) begin
        lose_alignment();
      end
      /* verilator unroll_disable */
      for (int n = 0; n < LANES; n++) begin
        if (!rx_locked[n]) begin
          rxq[n].delete();
        end
      end
      return;
    end

    progress = 1'b1;
    while (progress) begin
      progress = 1'b0;
      if (!aligned) begin
        /* verilator unroll_disable */
        for (int n = 0; n < LANES; n++) begin
          while (rxq[n].size() > 0 && !is_marker(rxq[n][0])) begin
            void'(rxq[n].pop_front());
          end
        end
        if (rxq[0].size() > 0 && rxq[1].size() > 0) begin
          void'(rxq[0].pop_front());
          void'(rxq[1].pop_front());
          aligned     = 1'b1;
          marker_wait = 0;
          progress    = 1'b1;
          marker_pair();
        end
      end else if (rxq[0].size() > 0 && rxq[1].size() > 0) begin
        progress = 1'b1;
        marker0  = is_marker(rxq[0][0]);
        marker1  = is_marker(rxq[1][0]);
        if (marker0 && marker1) begin
          void'(rxq[0].pop_front());
          void'(rxq[1].pop_front());
          marker_pair();
        end else if (marker0 || marker1) begin
          note($sformatf("link %0d: neighbour lost lane alignment", LINK));
          lose_alignment();
        end else begin
          first  = rxq[0].pop_front();
          second = rxq[1].pop_front();
          stream_pair(first, second);
          rx_word(first);
          rx_word(second);
        end
      end
    end

    // A marker waits at most MARKER_WAIT cycles for the other lane's
    if (!aligned && (rxq[0].size() > 0) != (rxq[1].size() > 0)) begin
      marker_wait++;
      if (marker_wait > MARKER_WAIT) begin
        void'(rxq[(rxq[0].size() > 0) ? 0 : 1].pop_front());
        marker_wait = 0;
      end
    end else begin
      marker_wait = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Transmit: pairs toward the lanes
  // --------------------------------------------------------------------------

  function automatic void push_pair(block_t lane0, block_t lane1);
    pair_count++;
    txq[0].push_back({lane0, pair_count, tx_tag});
    txq[1].push_back({lane1, pair_count, tx_tag});
    pairs_since_marker++;
  endfunction

  function automatic void push_lcf_pair();
    block_t     blocks [2];
    logic [2:0] vc;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      vc        = lcf_vc;
      blocks[i] = ctrl_block(CT_LCF, next_lcf());
      if (inject[LINK] == INJ_LOSE_PERMIT && inject_done[LINK] == 0
          && vc == 3'(inject_vc[LINK]) && permit_posted[vc] != 3'd0) begin
        blocks[i] = flip_bit(blocks[i], 63);
        inject_done[LINK]  = 1;
        note($sformatf("link %0d: permission block for vc %0d lost", LINK, vc));
      end else if (inject[LINK] == INJ_CTRL_FLIP && inject_done[LINK] == 0) begin
        blocks[i] = flip_bit(blocks[i], 20);
        inject_done[LINK]  = 1;
        note($sformatf("link %0d: bit flipped in a standalone LCF block", LINK));
      end
    end
    push_pair(blocks[0], blocks[1]);
  endfunction

  int unsigned frames_started;

  function automatic void start_frame();
    logic [7:0] seq;
    tag_t       tag;

    if (seq_send < seq_oldest && resend_left == 0) begin
      seq_send = seq_oldest;
    end
    if (resend_left > 0) begin
      resend_left--;
    end
    seq    = seq_send[7:0];
    tag    = slot_tag[seq];
    tx_tag = tag;
    if (seq_send < seq_sent_max) begin
      partner_retried[LINK]++;
    end else begin
      seq_sent_max = seq_send + 1;
    end
    seq_send++;

    tx_words[0] = start_word(3'(tag.vc), tag.index, slot_last[seq], seq, next_lcf());
    /* verilator unroll_disable */
    for (int k = 0; k < PAYLOAD_WORDS; k++) begin
      tx_words[k + 1] = payload_word(tag, k);
    end
    tx_crc = 32'hFFFF_FFFF;
    /* verilator unroll_disable */
    for (int k = 0; k < FRAME_WORDS - 1; k++) begin
      tx_crc = crc32_word(tx_crc, tx_words[k]);
    end
    if (inject[LINK] == INJ_WORD0_FLIP && inject_done[LINK] == 0) begin
      tx_words[0]       = tx_words[0] ^ (64'd1 << 50);
      inject_done[LINK] = 1;
      note($sformatf("link %0d: bit flipped in word 0 of frame %0d", LINK, seq));
    end

    // Frames sent, resent ones too, so that a resent datagram is not hit again
    frames_started++;
    if (inject[LINK] == INJ_PAYLOAD_FLIP && inject_done[LINK] < PAYLOAD_FLIPS
        && frames_started % 11 == 0) begin
      tx_words[3] = tx_words[3] ^ (64'd1 << 17);
      inject_done[LINK]++;
    end
    tx_in_frame = 1'b1;
    tx_pair     = 0;
  endfunction

  function automatic void frame_pair();
    block_t lane0;
    block_t lane1;
    bit     last_pair;

    last_pair = (tx_pair == FRAME_WORDS / 2 - 1);
    if (last_pair) begin
      slot_sent[tx_words[0][47:40]] = $realtime;
      tx_words[FRAME_WORDS - 1] = term_word(tx_crc, next_lcf());
      if (inject[LINK] == INJ_TRAILER_LCF_FLIP && inject_done[LINK] == 0) begin
        tx_words[FRAME_WORDS - 1] = tx_words[FRAME_WORDS - 1] ^ (64'd1 << 44);
        inject_done[LINK] = 1;
        note($sformatf("link %0d: bit flipped in a trailer's link control field", LINK));
      end
      tx_in_frame = 1'b0;
    end
    lane0 = make_block(tx_pair == 0, tx_words[2 * tx_pair]);
    lane1 = make_block(last_pair, tx_words[2 * tx_pair + 1]);
    if (inject[LINK] == INJ_START_LOST && inject_done[LINK] == 0 && tx_pair == 0) begin
      lane0             = ctrl_block(CT_NULL, 16'h0);
      inject_done[LINK] = 1;
      note($sformatf("link %0d: START of frame %0d replaced by a NULL block", LINK, tx_words[0][47:40]));
    end
    if (inject[LINK] == INJ_LANE_SLIP && inject_done[LINK] == 0 && tx_pair == 3) begin
      lane1             = idle_block();
      inject_done[LINK] = 1;
      note($sformatf("link %0d: lane 1 block replaced by an idle", LINK));
    end
    tx_pair++;
    push_pair(lane0, lane1);
    if (inject[LINK] == INJ_FRAME_GAP && (tx_pair == 4 || last_pair)) begin
      gap_left = FRAME_GAP_CYCLES;
      if (!last_pair) begin
        inject_done[LINK]++;
      end
    end
    if (last_pair) begin
      slot_pair[tx_words[0][47:40]] = pair_count;
      last_pair_lanes[pair_count]   = LANES;
    end

    // A reset asked for at a frame's end sends its INIT right behind the frame
    if (!tx_in_frame && partner_reset_request[LINK]) begin
      partner_reset_request[LINK] = 1'b0;
      note($sformatf("link %0d: neighbour reset after its frame", LINK));
      core_reset();
    end
  endfunction

  function automatic void transmit();
    if (txq[0].size() >= LANE_DEPTH || txq[1].size() >= LANE_DEPTH) begin
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
      return;
    end

    if (tx_in_frame) begin
      frame_pair();
      return;
    end

    if (init_ack_due) begin
      init_ack_due = 1'b0;
      push_pair(ctrl_block(CT_INIT_ACK, 16'h0), ctrl_block(CT_NULL, 16'h0));
      return;
    end

    if (!up) begin
      // A marker pair goes ahead of each INIT, so a newly locked receiver aligns
      if (init_timer >= INIT_INTERVAL) begin
        if (marker_due) begin
          marker_due = 1'b0;
          pairs_since_marker = 0;
          push_pair(marker_block(), marker_block());
        end else begin
          init_timer = 0;
          marker_due = 1'b1;
          push_pair(ctrl_block(CT_INIT, 16'h0), ctrl_block(CT_NULL, 16'h0));
        end
      end
      return;
    end

    if (marker_due || pairs_since_marker >= MARKER_INTERVAL) begin
      marker_due = 1'b0;
      pairs_since_marker = 0;
      push_pair(marker_block(), marker_block());
      return;
    end

    if (nack_due) begin
      push_lcf_pair();
      return;
    end

    // Frames already acknowledged, sent again as a late replay would
    if (inject[LINK] == INJ_RESEND && inject_done[LINK] == 0 && seq_oldest == seq_next
        && seq_send == seq_next && seq_next >= 3) begin
      inject_done[LINK] = 1;
      resend_left       = 3;
      seq_send          = seq_oldest - 3;
      note($sformatf("link %0d: frames %0d to %0d sent again after their ACK", LINK, seq_send, seq_oldest - 1));
    end

    // One frame left out, so that the next shows a sequence gap
    if (inject[LINK] == INJ_SKIP && inject_done[LINK] == 0 && seq_send < seq_next) begin
      if (seq_next - seq_send < 2) begin
        return;
      end
      inject_done[LINK] = 1;
      note($sformatf("link %0d: frame %0d left out", LINK, seq_send));
      seq_send++;
    end

    if (seq_send < seq_next) begin
      start_frame();
      frame_pair();
      return;
    end

    if (expected != expected_sent || idle_cycles >= REFRESH_INTERVAL) begin
      push_lcf_pair();
      return;
    end

    // Two idle cycles count as one pair toward the next marker
    idle_cycles++;
    idle_halves++;
    if (idle_halves == 2) begin
      idle_halves = 0;
      pairs_since_marker++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Neighbour host: credits and outgoing messages
  // --------------------------------------------------------------------------

  function automatic void host_step();
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      if (credits_posted[v] - credits_consumed[v] < partner_credit_target[LINK][v]) begin
        credits_posted[v]++;
        partner_posted_total[LINK][v]++;
        permit_posted[v] = permit_posted[v] + 3'd1;
      end
      if (vc_queue[v].size() == 0 && in_plan[LINK][v].size() > 0) begin
        int count;
        count = in_plan[LINK][v].pop_front();
        /* verilator unroll_disable */
        for (int i = 0; i < count; i++) begin
          vc_queue[v].push_back(make_tag(DIR_IN, LINK, v, i, in_msg_next[LINK][v]));
        end
        in_msg_length[LINK][v][in_msg_next[LINK][v]] = count;
        in_msg_next[LINK][v]++;
      end
    end
  endfunction

  function automatic void accept();
    int v;
    if (!up || seq_next - seq_oldest >= WINDOW) begin
      return;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < VCS; i++) begin
      v = (vc_turn + i) % VCS;
      if (vc_queue[v].size() > 0 && permit_received[v] != messages_taken[v]) begin
        tag_t tag;
        bit   last;
        last = (vc_queue[v].size() == 1);
        tag  = vc_queue[v].pop_front();
        slot_tag[seq_next[7:0]]  = tag;
        slot_last[seq_next[7:0]] = last;
        seq_next++;
        if (!vc_partial[v]) begin
          msg_epoch[v] = epoch[LINK];
        end
        vc_partial[v] = !last;
        expect_push(LINK, tag, msg_epoch[v]);
        if (last) begin
          messages_taken[v] = messages_taken[v] + 3'd1;
        end
        vc_turn = (v + 1) % VCS;
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core cycle
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (last_core_edge > 0.0) begin
      core_period_ns = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
    if (!rst_n) begin
      core_reset();
    end else begin
      host_step();
      receive();
      if (seq_oldest != seq_next) begin
        replay_timer++;
        if (replay_timer >= partner_timeout[LINK]) begin
          replay_timer = 0;
          seq_send     = seq_oldest;
        end
      end else begin
        replay_timer = 0;
      end
      accept();
      if (reset_due) begin
        reset_due = 1'b0;
        note($sformatf("link %0d: neighbour reset right after a marker pair from the DUT", LINK));
        core_reset();
      end
      if (!up) begin
        init_timer++;
      end
      if (guard_timer > 0) begin
        guard_timer--;
      end
      transmit();
    end
    partner_lock[LINK]    = {aligned, rx_locked[1], rx_locked[0]};
    partner_armed[LINK]   = armed;
    partner_backlog[LINK] = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      partner_backlog[LINK] += vc_queue[v].size();
    end
  end

endmodule
