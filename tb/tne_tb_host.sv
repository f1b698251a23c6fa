// ============================================================================
// tne_tb_host.sv : node host model on the AXI ports of the DUT
// ============================================================================

module tne_tb_host
  import tne_model::*;
  import tne_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  output logic [AXI_ID_W-1:0]   s_axi_awid,
  output logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  output logic [7:0]            s_axi_awlen,
  output logic [2:0]            s_axi_awsize,
  output logic [1:0]            s_axi_awburst,
  output logic                  s_axi_awvalid,
  input  logic                  s_axi_awready,
  output logic [AXI_DATA_W-1:0] s_axi_wdata,
  output logic [63:0]           s_axi_wstrb,
  output logic                  s_axi_wlast,
  output logic                  s_axi_wvalid,
  input  logic                  s_axi_wready,
  input  logic [AXI_ID_W-1:0]   s_axi_bid,
  input  logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_bvalid,
  output logic                  s_axi_bready,

  input  logic [AXI_ID_W-1:0]   m_axi_awid,
  input  logic [AXI_ADDR_W-1:0] m_axi_awaddr,
  input  logic [7:0]            m_axi_awlen,
  input  logic [2:0]            m_axi_awsize,
  input  logic [1:0]            m_axi_awburst,
  input  logic                  m_axi_awvalid,
  output logic                  m_axi_awready,
  input  logic [AXI_DATA_W-1:0] m_axi_wdata,
  input  logic [63:0]           m_axi_wstrb,
  input  logic                  m_axi_wlast,
  input  logic                  m_axi_wvalid,
  output logic                  m_axi_wready,
  output logic [AXI_ID_W-1:0]   m_axi_bid,
  output logic [1:0]            m_axi_bresp,
  output logic                  m_axi_bvalid,
  input  logic                  m_axi_bready,

  input  logic [255:0]          dma_tx_space
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR  = 2'b01;

  localparam int SPACE_LAG    = 4;     // cycles from AW acceptance to dma_tx_space
  localparam int AW_AHEAD     = 4;     // writes issued ahead of their data
  localparam int CREDIT_ID    = 12;
  localparam int BAD_ID       = 13;

  // ==========================================================================
  // Write master
  // ==========================================================================

  typedef struct packed {
    logic [AXI_ID_W-1:0]   id;
    logic [AXI_ADDR_W-1:0] address;
    logic [7:0]            length;
    logic [2:0]            size;
    logic [1:0]            burst;
    logic [1:0]            response;
    int                    link;        // -1 when not a datagram burst
    int                    vc;
    int                    msg;
    int                    datagrams;
    int                    kept;        // datagrams before a clear strobe
    logic                  closes;      // ends a message
    int unsigned           job;
  } write_t;

  typedef struct packed {
    logic [AXI_DATA_W-1:0] data;
    logic [63:0]           strobe;
    logic                  last;
    logic                  datagram;
    int unsigned           job;
  } beat_t;

  typedef struct packed {
    int          link;
    int          vc;
    int          datagrams;
    int          kept;
    logic        closes;
    longint      release_cycle;
  } hold_t;

  write_t      aw_queue [$];
  beat_t       w_queue  [$];
  write_t      b_queue  [$];
  hold_t       holds    [$];
  int unsigned job_count;
  int unsigned aw_done;
  int          space_held [LINKS];
  int unsigned aw_datagrams [LINKS];   // datagrams of accepted bursts, once dma_tx_space counts them
  bit          vc_closing [LINKS][VCS];
  int unsigned w_wait;
  longint      cycle;

  // Message state per link and VC
  int          out_length  [LINKS][VCS];
  int          out_index   [LINKS][VCS];
  int unsigned out_msg     [LINKS][VCS];
  bit          out_active  [LINKS][VCS];
  int unsigned out_epoch   [LINKS][VCS];
  int          link_turn;
  int          vc_turn     [LINKS];

  // Credits
  int unsigned credit_serial;

  function automatic int space(int link, int vc);
    return int'(dma_tx_space[SPACE_W * (VCS * link + vc) +: SPACE_W]);
  endfunction

  function automatic void queue_write(write_t write, logic [AXI_DATA_W-1:0] data [$],
                                      logic [63:0] strobe, int clear_beat);
    write.job = job_count;
    job_count++;
    aw_queue.push_back(write);
    foreach (data[i]) begin
      w_queue.push_back({data[i], (i == clear_beat) ? strobe & ~64'h1 : strobe,
                         i == data.size() - 1, write.link >= 0, write.job});
    end
  endfunction

  // One burst of datagrams of the current message of a link and VC. A clear
  // strobe discards its datagram and the rest of the burst, which the host
  // writes again.
  function automatic void queue_datagrams(int link, int vc, int count);
    logic [AXI_DATA_W-1:0] data [$];
    write_t                write;
    bit                    last;
    int                    first;
    int                    kept;
    int                    clear_beat;

    kept       = count;
    clear_beat = -1;
    if (host_strobe_fault[link].size() > 0 && host_strobe_fault[link][0].datagram < count) begin
      kept       = host_strobe_fault[link][0].datagram;
      clear_beat = 2 * kept + host_strobe_fault[link][0].beat;
      void'(host_strobe_fault[link].pop_front());
    end
    first = out_index[link][vc];
    last  = (first + count == out_length[link][vc]);
    // Loops are kept rolled and pure functions out of line, because unrolled
    // and inlined the bench compiles to tens of megabytes of C++
    /* verilator unroll_disable */
    for (int d = 0; d < count; d++) begin
      tag_t tag;
      tag = make_tag(DIR_OUT, link, vc, first + d, out_msg[link][vc]);
      /* verilator unroll_disable */
      for (int beat = 0; beat < 2; beat++) begin
        logic [AXI_DATA_W-1:0] word;
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
          word[64 * k +: 64] = payload_word(tag, 8 * beat + k);
        end
        data.push_back(word);
      end
      if (d < kept) begin
        expect_push(link, tag, out_epoch[link][vc]);
      end
    end
    write = '{id: AXI_ID_W'(link), address: datagram_window(link, vc, first, last),
              length: 8'(2 * count - 1), size: 3'd6, burst: BURST_INCR,
              response: (kept < count) ? RESP_SLVERR : RESP_OKAY, link: link, vc: vc,
              msg: out_msg[link][vc], datagrams: count, kept: kept, closes: last && kept == count,
              job: 0};
    queue_write(write, data, '1, clear_beat);
    space_held[link] += count;
    out_index[link][vc] += kept;
    if (last && kept == count) begin
      out_active[link][vc] = 1'b0;
      out_msg[link][vc]++;
      vc_closing[link][vc] = 1'b1;
    end
  endfunction

  function automatic void queue_credit(int link, int vc, int count);
    logic [AXI_DATA_W-1:0] data [$];
    logic [39:0]           buffer;
    int                    slot;
    write_t                write;

    buffer = 40'h10_0000_0000 + 40'(credit_serial) * 40'd2048;
    slot   = credit_serial % 256;
    credit_serial++;
    data.push_back(AXI_DATA_W'(credit_word(buffer, count, slot)));
    write = '{id: AXI_ID_W'(CREDIT_ID), address: credit_window(link, vc), length: 8'd0,
              size: 3'd6, burst: BURST_INCR, response: RESP_OKAY, link: -1, vc: 0, msg: 0,
              datagrams: 0, kept: 0, closes: 1'b0, job: 0};
    queue_write(write, data, 64'hFF, -1);
    credits[link][vc].push_back(new_credit(buffer, count, slot));
  endfunction

  // Writes that the DUT must refuse, queued by the bench
  function automatic void queue_bad(logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                    logic [1:0] burst, logic [63:0] strobe, logic [1:0] response);
    logic [AXI_DATA_W-1:0] data [$];
    write_t                write;
    tag_t                  tag;

    tag = make_tag(DIR_OUT, address[17:15], address[14:12], 0, 24'hFFFFFF);
    /* verilator unroll_disable */
    for (int beat = 0; beat <= int'(length); beat++) begin
      logic [AXI_DATA_W-1:0] word;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        word[64 * k +: 64] = payload_word(tag, (8 * beat + k) % PAYLOAD_WORDS);
      end
      data.push_back(word);
    end
    write = '{id: AXI_ID_W'(BAD_ID), address: address, length: length, size: size, burst: burst,
              response: response, link: -1, vc: 0, msg: 0, datagrams: 0, kept: 0, closes: 1'b0,
              job: 0};
    queue_write(write, data, strobe, -1);
  endfunction

  // A host that paces by dma_tx_space alone never writes a datagram before
  // the neighbour has posted a credit for its message. The first such write
  // of each link is reported, and the bench reports the total.
  bit unpermitted_seen [LINKS];

  function automatic void permission_check(write_t write);
    if (host_space_only && int'(partner_posted_total[write.link][write.vc]) <= write.msg) begin
      host_unpermitted += write.datagrams;
      if (!unpermitted_seen[write.link]) begin
        unpermitted_seen[write.link] = 1'b1;
        fail($sformatf("link %0d vc %0d: message %0d written on dma_tx_space while the neighbour has posted %0d credits",
                       write.link, write.vc, write.msg, partner_posted_total[write.link][write.vc]));
      end
    end
  endfunction

  // Cycles in which a link had a datagram ready and dma_tx_space no room for it
  function automatic void count_waits();
    /* verilator unroll_disable */
    for (int link = 0; link < LINKS; link++) begin
      bit ready;
      bit room;
      ready = 1'b0;
      room  = 1'b0;
      /* verilator unroll_disable */
      for (int vc = 0; vc < VCS; vc++) begin
        if (out_active[link][vc]) begin
          ready = 1'b1;
          room |= space(link, vc) > space_held[link];
        end
      end
      if (ready && !room) begin
        host_space_waits[link]++;
      end
    end
  endfunction

  // Next datagram burst: links in turn, west and east halves alternating, then
  // VCs in turn
  function automatic void generate_writes();
    int link;
    int vc;
    int count;
    int turn;

    if (!host_enable || aw_queue.size() >= AW_AHEAD) begin
      return;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < LINKS; i++) begin
      turn = (link_turn + i) % LINKS;
      link = (turn % 2) * (LINKS / 2) + turn / 2;
      /* verilator unroll_disable */
      for (int j = 0; j < VCS; j++) begin
        vc = (vc_turn[link] + j) % VCS;
        // Unless pacing by dma_tx_space alone, a VC starts a message only once
        // the one before it has been delivered
        if (!out_active[link][vc] && out_plan[link][vc].size() > 0
            && (host_space_only || out_pending(link, vc) == 0)) begin
          out_length[link][vc] = out_plan[link][vc].pop_front();
          out_index[link][vc]  = 0;
          out_active[link][vc] = 1'b1;
          out_epoch[link][vc]  = epoch[link];
        end
        if (out_active[link][vc]) begin
          count = out_length[link][vc] - out_index[link][vc];
          if (count > host_burst[link]) begin
            count = host_burst[link];
          end
          // A long burst needs the VC's permission, not room for all of it. A
          // VC whose message has just ended is taken as closed until the
          // register can show it.
          if (!vc_closing[link][vc]
              && ((host_burst[link] > 1 && space(link, vc) > 0) || space(link, vc) > space_held[link])) begin
            queue_datagrams(link, vc, count);
            vc_turn[link] = (vc + 1) % VCS;
            link_turn     = (turn + 1) % LINKS;
            return;
          end
          if (host_beyond_space[link][vc] > 0) begin
            host_beyond_space[link][vc]--;
            queue_datagrams(link, vc, count);
            return;
          end
        end
      end
    end
  endfunction

  function automatic void post_credits();
    if (!host_enable) begin
      return;
    end
    /* verilator unroll_disable */
    for (int link = 0; link < LINKS; link++) begin
      /* verilator unroll_disable */
      for (int vc = 0; vc < VCS; vc++) begin
        if (credits[link][vc].size() < host_credit_target[link][vc]) begin
          int count;
          count = (host_credit_count[link][vc].size() > 0) ? host_credit_count[link][vc].pop_front()
                                                           : PAYLOAD_WORDS;
          queue_credit(link, vc, count);
        end
      end
    end
  endfunction

  task automatic master_reset();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    holds.delete();
    aw_done = job_count;
    /* verilator unroll_disable */
    for (int link = 0; link < LINKS; link++) begin
      space_held[link] = 0;
      /* verilator unroll_disable */
      for (int vc = 0; vc < VCS; vc++) begin
        vc_closing[link][vc] = 1'b0;
        if (out_active[link][vc]) begin
          out_active[link][vc] = 1'b0;
          out_msg[link][vc]++;
        end
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b0;
  endtask

  initial begin
    job_count     = 0;
    aw_done       = 0;
    w_wait        = 0;
    cycle         = 0;
    link_turn     = 0;
    credit_serial = 0;
    /* verilator unroll_disable */
    for (int link = 0; link < LINKS; link++) begin
      space_held[link]   = 0;
      aw_datagrams[link] = 0;
      vc_turn[link]      = 0;
      /* verilator unroll_disable */
      for (int vc = 0; vc < VCS; vc++) begin
        out_active[link][vc] = 1'b0;
        vc_closing[link][vc] = 1'b0;
        out_msg[link][vc]    = 0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      master_reset();
    end else begin

      // Handshakes of the cycle that ends here
      // A datagram counts in dma_tx_space from the cycle after its address is
      // accepted, so the host holds it back for that long itself
      if (s_axi_awvalid && s_axi_awready) begin
        if (aw_queue[0].link >= 0) begin
          holds.push_back('{link: aw_queue[0].link, vc: aw_queue[0].vc,
                            datagrams: aw_queue[0].datagrams, kept: aw_queue[0].kept,
                            closes: aw_queue[0].closes, release_cycle: cycle + SPACE_LAG});
          permission_check(aw_queue[0]);
        end
        b_queue.push_back(aw_queue.pop_front());
        aw_done++;
      end

      // Longest run of cycles in which a datagram beat waited for WREADY
      if (s_axi_wvalid && !s_axi_wready && w_queue.size() > 0 && w_queue[0].datagram) begin
        w_wait++;
        if (w_wait > host_w_stall_max) begin
          host_w_stall_max = w_wait;
        end
      end else begin
        w_wait = 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        void'(w_queue.pop_front());
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_t write;
        if (b_queue.size() == 0) begin
          fail($sformatf("AXI slave: B response with ID %0d and no write outstanding", s_axi_bid));
        end else begin
          write = b_queue.pop_front();
          if (s_axi_bid !== write.id || s_axi_bresp !== write.response) begin
            fail($sformatf("AXI slave: write to %h answered with ID %0d resp %0d, expected ID %0d resp %0d",
                           write.address, s_axi_bid, s_axi_bresp, write.id, write.response));
          end
          if (write.response == RESP_SLVERR) begin
            host_refused++;
          end
        end
      end
      while (holds.size() > 0 && holds[0].release_cycle <= cycle) begin
        space_held[holds[0].link]   -= holds[0].datagrams;
        aw_datagrams[holds[0].link] += holds[0].kept;
        if (holds[0].closes) begin
          vc_closing[holds[0].link][holds[0].vc] = 1'b0;
        end
        void'(holds.pop_front());
      end

      // New work
      while (host_bad.size() > 0) begin
        bad_write_t bad;
        bad = host_bad.pop_front();
        queue_bad(bad.address, bad.length, bad.size, bad.burst, bad.strobe, bad.response);
      end
      post_credits();
      count_waits();
      generate_writes();

      // Drive the channels for the next cycle
      if (aw_queue.size() > 0) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awid    <= aw_queue[0].id;
        s_axi_awaddr  <= aw_queue[0].address;
        s_axi_awlen   <= aw_queue[0].length;
        s_axi_awsize  <= aw_queue[0].size;
        s_axi_awburst <= aw_queue[0].burst;
      end else begin
        s_axi_awvalid <= 1'b0;
      end
      if (w_queue.size() > 0 && w_queue[0].job < aw_done) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata  <= w_queue[0].data;
        s_axi_wstrb  <= w_queue[0].strobe;
        s_axi_wlast  <= w_queue[0].last;
      end else begin
        s_axi_wvalid <= 1'b0;
      end
      s_axi_bready <= (host_b_stall_percent == 0) || (($urandom % 100) >= host_b_stall_percent);
    end
  end

  // ==========================================================================
  // Memory slave
  // ==========================================================================

  typedef struct packed {
    logic [AXI_ID_W-1:0]   id;
    logic [AXI_ADDR_W-1:0] address;
    logic [7:0]            length;
    logic [2:0]            size;
    logic [1:0]            burst;
    longint                head_cycle;     // first cycle at the head of its output buffer
  } address_t;

  typedef struct packed {
    logic [AXI_ID_W-1:0] id;
    logic [1:0]          response;
    logic [63:0]         word0;
    longint              due;
  } response_t;

  address_t    slave_aw [$];
  response_t   slave_b  [$];
  response_t   b_current;                  // response offered on the B channel
  bit          b_offered;
  logic [AXI_DATA_W+63:0] slave_w [$];     // strobes and data of each beat
  int          slave_bursts [$];           // beats of each burst received whole
  real         slave_first  [$];           // time of the first beat of each burst
  int          burst_beats;
  int          aw_stall;
  int          w_stall;

  // ==========================================================================
  // Notification wait
  // ==========================================================================

  // A staged notification enters the output buffers within NOTIFY_WAIT
  // cycles, not counting cycles in which they are full. Neither event shows
  // at the pins, so the wait is bounded from outside. A buffer is full only
  // in a cycle after its head was refused, and a write in the second entry
  // reaches the pins only through such cycles, so every cycle in which either
  // head is refused is taken off. Staging comes at the latest STAGE_LAG
  // cycles after the response to the message's last datagram (the input
  // register, the queue entry's count, and a credit post of the same link and
  // VC), and a cycle after the previous notification's address.
  localparam int NOTIFY_WAIT = 66;
  localparam int NOTIFY_AGE  = 64;
  localparam int STAGE_LAG   = 3;

  longint      slave_cycle;
  longint      refused_sum [$];                  // cycles with a refused head, up to each cycle
  longint      aw_head_cycle;
  bit          aw_head_left;                     // no address at the head, or it was taken
  logic [63:0] closing       [LINKS][$];         // word 0 of each write that completes a message
  longint      last_response [LINKS][VCS][$];    // cycle of the response to each such write
  longint      notify_prev;                      // cycle of the previous notification's address

  function automatic longint refused_between(longint first, longint last);
    longint earlier;
    earlier = (first > 0) ? refused_sum[first - 1] : 0;
    return refused_sum[last] - earlier;
  endfunction

  function automatic void closing_answered(int link, logic [63:0] word0);
    tag_t tag;
    if (closing[link].size() > 0 && closing[link][0] == word0) begin
      tag = word_tag(word0);
      last_response[link][tag.vc].push_back(slave_cycle);
      void'(closing[link].pop_front());
    end
  endfunction

  // A message completed by a datagram discarded beyond its credit's count is
  // queued at the discard, which the pins do not show, so its wait is counted
  // as untimed.
  function automatic void notify_wait(int link, int vc, longint head_cycle);
    longint staged;
    longint wall;
    longint room;

    if (last_response[link][vc].size() == 0) begin
      notify_untimed++;
      notify_prev = head_cycle;
      return;
    end
    staged = last_response[link][vc].pop_front() + STAGE_LAG;
    if (notify_prev + 1 > staged) begin
      staged = notify_prev + 1;
    end
    notify_prev = head_cycle;
    notify_timed++;

    wall = head_cycle - 1 - staged;
    if (wall <= 0) begin
      return;
    end
    room = wall - refused_between(staged - 1, head_cycle - 2);
    if (wall >= NOTIFY_AGE) begin
      notify_aged++;
    end
    if (wall >= NOTIFY_AGE && 4 * room >= 3 * wall) begin
      notify_aged_ready++;
    end
    if (int'(wall) > notify_wait_wall_max) begin
      notify_wait_wall_max = int'(wall);
    end
    if (int'(room) > notify_wait_max) begin
      notify_wait_max = int'(room);
    end
    if (room > NOTIFY_WAIT) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d waited %0d cycles with room in the output buffers (%0d in all) after it was staged, bound %0d",
                     link, vc, room, wall, NOTIFY_WAIT));
    end
  endfunction

  function automatic int stall_length(int percent, int longest);
    if (percent > 0 && ($urandom % 100) < percent) begin
      return 1 + ($urandom % longest);
    end
    return 0;
  endfunction

  // One write whose address and data have both arrived
  function automatic void slave_write(address_t write, int count, real first_beat_ns);
    logic [AXI_DATA_W-1:0] data [$];
    logic [63:0]           strobe;
    payload_t              payload;
    logic [1:0]            response;
    bit                    datagram;

    datagram = (int'(write.id) < LINKS);
    strobe   = datagram ? '1 : 64'hFF;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      logic [AXI_DATA_W+63:0] beat;
      beat = slave_w.pop_front();
      data.push_back(beat[AXI_DATA_W-1:0]);
      if (beat[AXI_DATA_W +: 64] !== strobe) begin
        fail($sformatf("AXI master: write to %h has strobes %h", write.address,
                       beat[AXI_DATA_W +: 64]));
      end
    end
    if (count != int'(write.length) + 1) begin
      fail($sformatf("AXI master: write to %h has %0d beats for len %0d", write.address, count,
                     write.length));
    end

    response = RESP_OKAY;
    if (datagram) begin
      if (write.length != 8'd1 || write.size != 3'd6 || write.burst != BURST_INCR || count != 2) begin
        fail($sformatf("AXI master: datagram write to %h has len %0d size %0d burst %0d",
                       write.address, write.length, write.size, write.burst));
      end else begin
        /* verilator unroll_disable */
        for (int k = 0; k < PAYLOAD_WORDS; k++) begin
          payload[k] = data[k / 8][64 * (k % 8) +: 64];
        end
        if (datagram_write(int'(write.id), write.address, payload, first_beat_ns)) begin
          closing[int'(write.id)].push_back(data[0][63:0]);
        end
      end
    end else if (int'(write.id) < 2 * LINKS) begin
      if (write.length != 8'd0 || write.size != 3'd6 || count != 1) begin
        fail($sformatf("AXI master: notification to %h has len %0d size %0d",
                       write.address, write.length, write.size));
      end else begin
        notify_write(int'(write.id), write.address, data[0][63:0]);
        notify_wait(int'(write.id) - LINKS, int'(data[0][5:3]), write.head_cycle);
        if (slave_b_late[int'(write.id) - LINKS] > 0) begin
          notify_behind_late++;
        end
        if (slave_error_next) begin
          slave_error_next = 1'b0;
          response         = RESP_SLVERR;
        end
      end
    end else begin
      fail($sformatf("AXI master: write with ID %0d", write.id));
    end
    slave_b.push_back('{id: write.id, response: response, word0: data[0][63:0],
                        due: cycle + longint'(slave_b_delay + (datagram ? slave_b_late[write.id] : 0))});
  endfunction

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bvalid  = 1'b0;
    b_offered     = 1'b0;
    aw_stall      = 0;
    w_stall       = 0;
    burst_beats   = 0;
    aw_head_left  = 1'b1;
    notify_prev   = 0;
  end

  always @(posedge clk) begin
    refused_sum.push_back(((refused_sum.size() > 0) ? refused_sum[$] : 0)
                          + longint'(!rst && ((m_axi_awvalid && !m_axi_awready)
                                              || (m_axi_wvalid && !m_axi_wready))));
    slave_cycle = longint'(refused_sum.size()) - 1;
    if (rst) begin
      aw_head_left = 1'b1;
      notify_prev  = 0;
      /* verilator unroll_disable */
      for (int l = 0; l < LINKS; l++) begin
        closing[l].delete();
        /* verilator unroll_disable */
        for (int v = 0; v < VCS; v++) begin
          last_response[l][v].delete();
        end
      end
      slave_aw.delete();
      slave_b.delete();
      b_offered = 1'b0;
      slave_w.delete();
      slave_bursts.delete();
      slave_first.delete();
      burst_beats = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
    end else begin

      // Handshakes of the cycle that ends here
      if (m_axi_awvalid && aw_head_left) begin
        aw_head_cycle = slave_cycle;
      end
      aw_head_left = !m_axi_awvalid || m_axi_awready;
      if (m_axi_awvalid && m_axi_awready) begin
        slave_aw.push_back('{id: m_axi_awid, address: m_axi_awaddr, length: m_axi_awlen,
                             size: m_axi_awsize, burst: m_axi_awburst, head_cycle: aw_head_cycle});
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (burst_beats == 0) begin
          slave_first.push_back($realtime);
        end
        slave_w.push_back({m_axi_wstrb, m_axi_wdata});
        burst_beats++;
        if (m_axi_wlast) begin
          slave_bursts.push_back(burst_beats);
          burst_beats = 0;
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_offered = 1'b0;
        if (int'(b_current.id) < LINKS) begin
          datagram_answered(int'(b_current.id), b_current.word0);
          closing_answered(int'(b_current.id), b_current.word0);
        end
      end
      while (slave_aw.size() > 0 && slave_bursts.size() > 0) begin
        slave_write(slave_aw.pop_front(), slave_bursts.pop_front(), slave_first.pop_front());
      end

      // Ready pattern: stalls of a few cycles at random, when asked for
      if (aw_stall > 0) begin
        aw_stall--;
      end else begin
        aw_stall = stall_length(slave_aw_stall_percent, 12);
      end
      if (w_stall > 0) begin
        w_stall--;
      end else begin
        w_stall = stall_length(slave_w_stall_percent, 24);
      end
      m_axi_awready <= (aw_stall == 0) && (slave_aw.size() < 8);
      m_axi_wready  <= (w_stall == 0) && (slave_bursts.size() < 8)
                       && (slave_w_refuse_every == 0 || slave_cycle % slave_w_refuse_every != 0);

      // Responses of one ID in order, those of a late link overtaken by others
      if (!b_offered) begin
        /* verilator unroll_disable */
        for (int i = 0; i < slave_b.size(); i++) begin
          bit older;
          older = 1'b0;
          /* verilator unroll_disable */
          for (int j = 0; j < i; j++) begin
            older |= (slave_b[j].id == slave_b[i].id);
          end
          if (slave_b[i].due <= cycle && !older) begin
            if (i > 0) begin
              slave_b_overtaken++;
            end
            b_current = slave_b[i];
            b_offered = 1'b1;
            slave_b.delete(i);
            break;
          end
        end
      end
      m_axi_bvalid <= b_offered;
      m_axi_bid    <= b_current.id;
      m_axi_bresp  <= b_current.response;
    end
  end

endmodule
