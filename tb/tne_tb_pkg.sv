// ============================================================================
// tne_tb_pkg.sv : link coding functions and neighbour model controls
// ============================================================================

package tne_tb_pkg;

  import tne_model::*;

  // ==========================================================================
  // Link coding, from the specification
  // ==========================================================================

  localparam logic [1:0]  SYNC_DATA    = 2'b01;
  localparam logic [1:0]  SYNC_CTRL    = 2'b10;

  localparam logic [7:0]  BT_START     = 8'h78;
  localparam logic [7:0]  BT_TERM      = 8'h87;
  localparam logic [7:0]  BT_CTRL      = 8'h4B;
  localparam logic [63:0] IDLE_BLOCK   = 64'h0000_0000_0000_001E;
  localparam logic [63:0] MARKER_BLOCK = 64'hC369_F00F_963C_A52D;

  localparam logic [7:0]  CT_NULL      = 8'h00;
  localparam logic [7:0]  CT_LCF       = 8'h01;
  localparam logic [7:0]  CT_INIT      = 8'h02;
  localparam logic [7:0]  CT_INIT_ACK  = 8'h03;

  localparam logic [1:0]  LCF_ACK      = 2'd1;
  localparam logic [1:0]  LCF_NACK     = 2'd2;

  localparam logic [31:0] CRC32_POLY   = 32'h04C1_1DB7;
  localparam logic [7:0]  CRC8_POLY    = 8'h07;

  localparam int MARKER_INTERVAL       = 128;    // pairs between marker pairs
  localparam int INIT_INTERVAL         = 64;     // cycles between INIT pairs
  localparam int REFRESH_INTERVAL      = 32;     // idle cycles between LCF pairs
  localparam int REPLAY_TIMEOUT_RESET  = 1024;
  localparam int INIT_GUARD            = 1024;   // cycles after reset in which INIT_ACK is ignored
  localparam int FRAME_PAIRS           = 9;
  localparam real MARKER_PIN_SPACING   = 49.6;   // cycles between MARKER blocks of a lane at the DUT's pins, at least

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic        ctl;
    logic [63:0] data;
  } block_t;

  // One entry of a lane queue, numbered by pair for the skew figure
  typedef struct packed {
    block_t      block;
    int unsigned pair;
    tag_t        tag;          // datagram of a frame's TERM block
  } lane_entry_t;

  // ==========================================================================
  // Neighbour model controls, per link
  // ==========================================================================

  int          cable_to_dut_cycles   [LINKS][LANES];   // own lane cycles
  int          cable_from_dut_cycles [LINKS];          // transmit clock cycles
  int          partner_credit_target [LINKS][VCS];     // credits its host keeps posted
  int          partner_timeout       [LINKS];          // replay time-out, core cycles
  bit          partner_quiet_check   [LINKS];          // any error received from the DUT fails

  // Error injection, armed by the bench and marked done by the model
  typedef enum int {
    INJ_NONE,
    INJ_WORD0_FLIP,        // one bit of a frame's word 0 link control field
    INJ_WORD0_LINE,        // one line bit inside word 0, after the scrambler
    INJ_TRAILER_LCF_FLIP,  // one bit of the trailer's link control field
    INJ_CTRL_FLIP,         // one bit of a standalone LCF block
    INJ_LANE_SLIP,         // one lane 1 block of a frame replaced by a rate-fill idle
    INJ_LOSE_PERMIT,       // the first LCF block with a new count for a VC fails its CRC-8
    INJ_RX_WORD0_FLIP,     // a frame from the DUT is corrupted on receipt
    INJ_RX_LOSE_PERMIT,    // the DUT's first LCF block with a new count for a VC is ignored
    INJ_RESEND,            // three frames the DUT has acknowledged are sent again
    INJ_SKIP,              // one frame left out, so that the next arrives with a sequence gap
    INJ_START_LOST,        // a frame's START replaced by a NULL control block
    INJ_FRAME_GAP,         // a pause inside and after every frame, filled with rate-fill idles
    INJ_PAYLOAD_FLIP       // one payload bit of every eleventh frame, in PAYLOAD_FLIPS frames
  } inject_t;

  localparam int PAYLOAD_FLIPS = 5;

  inject_t     inject                [LINKS];
  int          lane_bad_headers      [LINKS][LANES];   // blocks still to be sent with a bad sync header
  bit          lane_short_runs       [LINKS][LANES];   // good sync headers only in runs of 61
  int          inject_vc             [LINKS];
  int          inject_done           [LINKS];

  // Fields sent toward the DUT, each with the count of frames it acknowledges
  typedef struct packed {
    longint      sent_ps;
    int unsigned accepted;
  } ack_field_t;

  ack_field_t  ack_fields            [LINKS][$];
  int unsigned partner_accepted      [LINKS];

  // Checks of the DUT's link state, switched by the bench
  bit          permit_check          [LINKS];          // permission within the credits posted
  real         dut_down_from         [LINKS];          // no frame or LCF from the DUT
  real         dut_down_until        [LINKS];          //   between these times
  bit          partner_reset_request [LINKS];          // reset the model after its next frame
  real         stream_check_from     [LINKS];          // no check of the DUT's block stream before
  bit          marker_spacing_check  [LINKS];          // MARKER blocks at the DUT's pins MARKER_PIN_SPACING apart
  bit          partner_reset_at_marker [LINKS];        // reset the model once a marker pair from the DUT arrives
  real         dut_core_released_ns  [LINKS];          // end of the DUT's last core reset

  // ==========================================================================
  // Host model controls
  // ==========================================================================

  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [63:0] strobe;
    logic [1:0]  response;
  } bad_write_t;

  // A beat with a strobe clear in the next burst of a link
  typedef struct packed {
    int          datagram;
    int          beat;
  } strobe_fault_t;

  bit          host_enable;
  bit          host_space_only;                          // messages paced by dma_tx_space alone
  int          host_burst             [LINKS];           // datagrams per AXI burst
  strobe_fault_t host_strobe_fault    [LINKS][$];
  int          host_credit_target     [LINKS][VCS];      // credits kept posted
  int          host_credit_count      [LINKS][VCS][$];   // counts of the next credits, else 16
  int          host_beyond_space      [LINKS][VCS];      // bursts to write without room
  bad_write_t  host_bad               [$];
  int          host_b_stall_percent;                     // BREADY low at random
  int unsigned host_refused;
  int unsigned host_space_waits       [LINKS];
  int unsigned host_w_stall_max;                         // datagram beat offered and not taken, cycles
  int unsigned host_unpermitted;                         // datagrams written before their credit was posted
  int          slave_aw_stall_percent;
  int          slave_w_stall_percent;
  int          slave_w_refuse_every;                     // W refused in every such cycle, when not zero
  int          slave_b_delay          = 2;
  int          slave_b_late           [LINKS];           // extra cycles before the responses of a link
  int unsigned slave_b_overtaken;                        // responses returned ahead of an older one
  int unsigned notify_behind_late;                       // notifications of a link whose responses were late
  int unsigned notify_timed;                             // notifications whose wait was bounded from the pins
  int unsigned notify_untimed;                           // completed by a discard, which the pins do not show
  int unsigned notify_aged;                              // at the pins a full age limit after staging
  int unsigned notify_aged_ready;                        // the same, with room in three quarters of the cycles
  int          notify_wait_max;                          // cycles with room in the output buffers
  int          notify_wait_wall_max;                     // all cycles
  bit          slave_error_next;

  // ==========================================================================
  // Neighbour model statistics
  // ==========================================================================

  int unsigned partner_retried        [LINKS];
  int unsigned partner_dropped        [LINKS];
  int unsigned partner_rx_errors      [LINKS];
  int unsigned partner_inits          [LINKS];
  int unsigned partner_flushes        [LINKS];
  int unsigned partner_lock_losses    [LINKS];
  int unsigned partner_nacks          [LINKS];   // NACK fields received from the DUT
  int unsigned partner_resent         [LINKS];   // frames from the DUT whose number came before
  bit          partner_armed          [LINKS];
  bit          partner_up             [LINKS];
  logic [2:0]  partner_lock           [LINKS];   // aligned, lane 1 locked, lane 0 locked
  int unsigned partner_backlog        [LINKS];   // datagrams not yet taken into the replay buffer
  int unsigned partner_posted_total   [LINKS][VCS];  // credits posted since the start of the run
  real         lane_skew_max_ns;
  real         lane_skew_ns           [LINKS];
  real         ack_wait_sum_ns        [LINKS];   // frame end to the ACK that frees it
  int unsigned ack_wait_count         [LINKS];
  real         idle_ack_max_cycles    [LINKS];   // frame at the DUT's pins to its ACK, DUT idle
  real         marker_gap_max_cycles  [LINKS];
  real         marker_pin_gap_min     [LINKS];   // marker pairs at the DUT's transmit pins
  int unsigned marker_gap_max_pairs   [LINKS];
  real         refresh_gap_min_cycles [LINKS];   // standalone LCF pairs repeating one ACK
  real         refresh_gap_max_cycles [LINKS];

  // ==========================================================================
  // Link coding
  // ==========================================================================

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] data);
    // Loops are kept rolled and pure functions out of line, because unrolled
    // and inlined the bench compiles to tens of megabytes of C++
    /* verilator no_inline_task */
    logic feedback;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      feedback = crc[31] ^ data[i];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_56(logic [55:0] data);
    /* verilator no_inline_task */
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    /* verilator unroll_disable */
    for (int i = 0; i < 56; i++) begin
      feedback = crc[7] ^ data[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] lcf_pack(logic [1:0] kind, logic [7:0] seq,
                                           logic [2:0] vc, logic [2:0] count);
    return {count, vc, seq, kind};
  endfunction

  // Blocks are built whole, as tags are in the model
  function automatic block_t make_block(logic ctl, logic [63:0] data);
    return {ctl, data};
  endfunction

  function automatic block_t flip_bit(block_t block, int position);
    return block ^ (65'(1) << position);
  endfunction

  function automatic block_t ctrl_block(logic [7:0] subtype, logic [15:0] lcf);
    /* verilator no_inline_task */
    logic [55:0] body;
    body = {24'h0, lcf, subtype, BT_CTRL};
    return make_block(1'b1, {crc8_56(body), body});
  endfunction

  function automatic block_t marker_block();
    return make_block(1'b1, MARKER_BLOCK);
  endfunction

  function automatic block_t idle_block();
    return make_block(1'b1, IDLE_BLOCK);
  endfunction

  function automatic logic [63:0] start_word(logic [2:0] vc, logic [3:0] index, logic last,
                                             logic [7:0] seq, logic [15:0] lcf);
    /* verilator no_inline_task */
    logic [31:0] header;
    header = {24'h0, last, index, vc};
    return {lcf, seq, header, BT_START};
  endfunction

  function automatic logic [63:0] term_word(logic [31:0] crc, logic [15:0] lcf);
    /* verilator no_inline_task */
    logic [55:0] body;
    body = {lcf, crc, BT_TERM};
    return {crc8_56(body), body};
  endfunction

  // ==========================================================================
  // Sequence arithmetic
  // ==========================================================================

  // Distance from a to b, modulo 256
  function automatic int seq_distance(logic [7:0] a, logic [7:0] b);
    logic [7:0] delta;
    delta = b - a;
    return int'(delta);
  endfunction

endpackage
