// ============================================================================
// tne_model.sv : reference model of datagram delivery and notifications
// ============================================================================

package tne_model;

  // ==========================================================================
  // Sizes, from the specification and the interface
  // ==========================================================================

  localparam int LINKS         = 8;
  localparam int VCS           = 8;
  localparam int LANES         = 2;
  localparam int SLOTS         = 16;     // replay and receive-queue slots per link
  localparam int STAGING       = 2;      // outbound staging buffers per link
  localparam int PAYLOAD_WORDS = 16;
  localparam int FRAME_WORDS   = 18;
  localparam int AXI_ID_W      = 4;
  localparam int AXI_ADDR_W    = 40;
  localparam int AXI_DATA_W    = 512;
  localparam int APB_ADDR_W    = 12;
  localparam int APB_DATA_W    = 32;
  localparam int SPACE_W       = 4;      // dma_tx_space field per link and VC
  localparam int SCAN_CHAINS   = 106;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int unsigned errors;
  int unsigned error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) begin
      $display("[%0.3f ns] BENCH ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Datagram identity and payload
  // ==========================================================================

  localparam int DIR_OUT = 0;    // host to neighbour
  localparam int DIR_IN  = 1;    // neighbour to host

  // Carried in payload word 0, so every datagram names itself
  typedef struct packed {
    logic [3:0]  dir;
    logic [3:0]  link;
    logic [3:0]  vc;
    logic [3:0]  index;
    logic [23:0] msg;
  } tag_t;

  typedef logic [63:0] payload_t [PAYLOAD_WORDS];

  // Structs are built whole: one written a member at a time inside a branch
  // is mis-simulated by Verilator's substitution at -O1
  function automatic tag_t make_tag(int dir, int link, int vc, int index, int msg);
    return {4'(dir), 4'(link), 4'(vc), 4'(index), 24'(msg)};
  endfunction

  function automatic string tag_text(tag_t tag);
    string direction;
    direction = "in";
    if (tag.dir == 4'(DIR_OUT)) begin
      direction = "out";
    end
    return $sformatf("%s link %0d vc %0d msg %0d index %0d",
                     direction, tag.link, tag.vc, tag.msg, tag.index);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [63:0] tag_word(tag_t tag);
    // Loops are kept rolled and pure functions out of line, because unrolled
    // and inlined the bench compiles to tens of megabytes of C++
    /* verilator no_inline_task */
    logic [47:0] head;
    head = {8'hA5, tag};
    return {head, mix64({16'h0, head})[15:0]};
  endfunction

  function automatic logic [63:0] payload_word(tag_t tag, int k);
    /* verilator no_inline_task */
    if (k == 0) begin
      return tag_word(tag);
    end
    return mix64(tag_word(tag) + 64'h9E37_79B9_7F4A_7C15 * 64'(k));
  endfunction

  function automatic tag_t word_tag(logic [63:0] word);
    return word[55:16];
  endfunction

  function automatic bit payload_ok(tag_t tag, payload_t data);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int k = 0; k < PAYLOAD_WORDS; k++) begin
      if (data[k] !== payload_word(tag, k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Expected order per link and VC
  // ==========================================================================

  // A reset that flushes a link advances its epoch. A datagram of a message
  // that its sender started in an older epoch may be lost, one of a message
  // started in the current epoch may not.
  int unsigned epoch [LINKS];

  typedef struct packed {
    tag_t        tag;
    int unsigned epoch;
  } expect_t;

  expect_t     out_expect      [LINKS][VCS][$];
  int unsigned out_delivered   [LINKS];
  int unsigned out_skipped     [LINKS];
  int unsigned out_messages    [LINKS];
  int unsigned out_vc_messages [LINKS][VCS];

  expect_t     in_expect       [LINKS][VCS][$];
  int unsigned in_delivered    [LINKS];
  int unsigned in_skipped      [LINKS];
  int unsigned in_messages     [LINKS];
  int unsigned in_vc_messages  [LINKS][VCS];

  // Host messages planned per link and VC (datagram counts)
  int          out_plan        [LINKS][VCS][$];

  // Neighbour messages: datagram counts planned, and lengths once started
  int          in_plan         [LINKS][VCS][$];
  int unsigned in_msg_next     [LINKS][VCS];
  int          in_msg_length   [LINKS][VCS][int];

  // Delivery times per direction and link, for the rate
  real         arrive_ns       [2][LINKS][$];

  // Time at which the DUT samples the PHY word that completes a frame's
  // TERM block, and the worst time from there to the first AXI beat
  real         term_ns         [tag_t];
  real         rx_latency_ns   [LINKS];

  function automatic void expect_push(int link, tag_t tag, int unsigned started);
    expect_t entry;
    entry = {tag, started};
    if (tag.dir == 4'(DIR_OUT)) begin
      out_expect[link][tag.vc].push_back(entry);
    end else begin
      in_expect[link][tag.vc].push_back(entry);
    end
  endfunction

  // A datagram whose index is not below its credit's count never reaches memory
  function automatic bit discardable(int dir, int link, tag_t tag);
    return dir == DIR_IN && first_discarded[link][tag.vc].exists(tag.msg)
           && int'(tag.index) >= first_discarded[link][tag.vc][tag.msg];
  endfunction

  // Takes a received datagram off its queue. Datagrams ahead of it may be
  // passed over only when they were taken before the last flush of the link
  // and the received one starts a message.
  function automatic bit expect_pop(int dir, int link, int receiver, tag_t tag);
    expect_t queue [$];
    int      found;
    int      skipped;

    queue = (dir == DIR_OUT) ? out_expect[link][tag.vc] : in_expect[link][tag.vc];
    found = -1;
    foreach (queue[i]) begin
      if (queue[i].tag == tag) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("link %0d: unexpected or repeated datagram %s", receiver, tag_text(tag)));
      return 1'b0;
    end
    skipped = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < found; i++) begin
      if (!discardable(dir, link, queue[i].tag)) begin
        if (queue[i].epoch == epoch[link] || tag.index != 4'd0) begin
          fail($sformatf("link %0d: datagram %s arrived before %s", receiver, tag_text(tag),
                         tag_text(queue[i].tag)));
          break;
        end
        skipped++;
      end
    end
    if (dir == DIR_OUT) begin
      repeat (found + 1) void'(out_expect[link][tag.vc].pop_front());
      out_skipped[link] += skipped;
    end else begin
      repeat (found + 1) void'(in_expect[link][tag.vc].pop_front());
      in_skipped[link] += skipped;
    end
    return 1'b1;
  endfunction

  // Host datagrams of messages started in the current epoch, not yet delivered
  function automatic int out_pending(int link, int vc);
    int count;
    count = 0;
    foreach (out_expect[link][vc][i]) begin
      if (out_expect[link][vc][i].epoch == epoch[link]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Datagrams still expected: those lost to a flush, and the rest
  function automatic void expect_left(int dir, int link, output int lost, output int missing);
    lost    = 0;
    missing = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < VCS; v++) begin
      expect_t queue [$];
      queue = (dir == DIR_OUT) ? out_expect[link][v] : in_expect[link][v];
      foreach (queue[i]) begin
        if (discardable(dir, link, queue[i].tag)) begin
        end else if (queue[i].epoch != epoch[link]) begin
          lost++;
        end else begin
          missing++;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Host credits and inbound writes
  // ==========================================================================

  // One credit posted through the credit window, with the message it serves
  typedef struct {
    logic [39:0] address;
    int          count;
    int          slot;
    int          msg;          // -1 until a datagram arrives for it
    int          length;       // datagrams the message has
    logic [15:0] written;      // indices written
    int          unanswered;   // writes without a B response yet
    bit          finished;     // every datagram it will get has been written
    int unsigned epoch;
  } credit_t;

  credit_t     credits      [LINKS][VCS][$];
  int          first_discarded [LINKS][VCS][int];  // per message, its credit's count
  int unsigned in_discarded [LINKS];      // datagrams beyond their credit's count
  int unsigned in_abandoned [LINKS];      // writes of messages cut by a flush
  logic [39:0] notify_base;

  function automatic credit_t new_credit(logic [39:0] address, int count, int slot);
    credit_t credit;
    credit = '{address: address, count: count, slot: slot, msg: -1, length: 0,
               written: 16'h0, unanswered: 0, finished: 1'b0, epoch: 0};
    return credit;
  endfunction

  function automatic logic [63:0] credit_word(logic [39:0] address, int count, int slot);
    return {19'h0, 8'(slot), 4'(count - 1), address[39:7]};
  endfunction

  function automatic logic [39:0] credit_window(int link, int vc);
    return {21'h0, 1'b1, 6'h0, 6'(VCS * link + vc), 6'h0};
  endfunction

  function automatic logic [39:0] datagram_window(int link, int vc, int index, bit last);
    return {21'h0, 1'b0, 3'(link), 3'(vc), last, 4'(index), 7'h0};
  endfunction

  function automatic logic [63:0] notify_word(int link, int vc, int count);
    return {52'h0, 1'b1, 5'(count), 3'(vc), 3'(link)};
  endfunction

  // The credit that a datagram of message msg writes to
  function automatic int credit_for(int link, int vc, int msg);
    foreach (credits[link][vc][i]) begin
      if (credits[link][vc][i].msg == msg) begin
        return i;
      end
    end
    foreach (credits[link][vc][i]) begin
      if (!credits[link][vc][i].finished) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Inbound datagram write seen on the AXI master. Returns 1 when the write
  // completes its message with the message's last datagram.
  function automatic bit datagram_write(int link, logic [39:0] address, payload_t data,
                                        real first_beat_ns);
    tag_t    tag;
    int      vc;
    int      index;
    int      slot;
    int      length;
    int      expected_count;
    credit_t credit;

    tag = word_tag(data[0]);
    if (!payload_ok(tag, data)) begin
      fail($sformatf("AXI master: link %0d write to %h carries a bad payload (word 0 %h)",
                     link, address, data[0]));
      return 1'b0;
    end
    if (tag.dir != 4'(DIR_IN) || tag.link != 4'(link)) begin
      fail($sformatf("AXI master: write with ID %0d carries datagram %s", link, tag_text(tag)));
      return 1'b0;
    end
    vc    = tag.vc;
    index = tag.index;
    if (!expect_pop(DIR_IN, link, link, tag)) begin
      return 1'b0;
    end

    slot = credit_for(link, vc, tag.msg);
    if (slot < 0) begin
      fail($sformatf("AXI master: datagram %s written without a credit", tag_text(tag)));
      return 1'b0;
    end
    credit = credits[link][vc][slot];
    length = in_msg_length[link][vc].exists(tag.msg) ? in_msg_length[link][vc][tag.msg] : 16;

    // A partial message may be dropped by a flush, and its credit starts again
    if (credit.msg != int'(tag.msg)) begin
      if (credit.msg >= 0) begin
        if (credit.epoch == epoch[link]) begin
          fail($sformatf("AXI master: datagram %s starts while msg %0d of its credit is unfinished",
                         tag_text(tag), credit.msg));
        end
        in_abandoned[link] += $countones(credit.written);
      end
      credit.msg        = tag.msg;
      credit.length     = length;
      credit.written    = 16'h0;
      credit.epoch      = epoch[link];
      if (length > credit.count) begin
        in_discarded[link] += length - credit.count;
        first_discarded[link][vc][tag.msg] = credit.count;
      end
    end

    if (address !== credit.address + 40'(128 * index)) begin
      fail($sformatf("AXI master: datagram %s written to %h, expected %h", tag_text(tag),
                     address, credit.address + 40'(128 * index)));
    end
    if (index >= credit.count) begin
      fail($sformatf("AXI master: datagram %s written beyond its credit's count %0d",
                     tag_text(tag), credit.count));
    end
    if (credit.written[index]) begin
      fail($sformatf("AXI master: datagram %s written twice", tag_text(tag)));
    end
    credit.written[index] = 1'b1;
    credit.unanswered++;
    expected_count = (length < credit.count) ? length : credit.count;
    credit.finished = ($countones(credit.written) == expected_count);
    credits[link][vc][slot] = credit;

    in_delivered[link]++;
    arrive_ns[DIR_IN][link].push_back($realtime);
    if (term_ns.exists(tag)) begin
      if (first_beat_ns - term_ns[tag] > rx_latency_ns[link]) begin
        rx_latency_ns[link] = first_beat_ns - term_ns[tag];
      end
      term_ns.delete(tag);
    end
    return credit.finished && index == length - 1;
  endfunction

  // B response given for an inbound datagram write
  function automatic void datagram_answered(int link, logic [63:0] word0);
    tag_t tag;
    int   slot;
    tag  = word_tag(word0);
    slot = -1;
    foreach (credits[link][tag.vc][i]) begin
      if (credits[link][tag.vc][i].msg == int'(tag.msg)) begin
        slot = i;
      end
    end
    if (slot >= 0) begin
      credits[link][tag.vc][slot].unanswered--;
    end
  endfunction

  // Notification write seen on the AXI master
  function automatic void notify_write(int id, logic [39:0] address, logic [63:0] data);
    int      link;
    int      vc;
    int      count;
    credit_t credit;

    link  = id - LINKS;
    vc    = data[5:3];
    count = data[10:6];
    if (data !== notify_word(link, vc, count)) begin
      fail($sformatf("AXI master: notification %h with ID %0d is malformed", data, id));
      return;
    end
    if (credits[link][vc].size() == 0) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d without a credit", link, vc));
      return;
    end
    credit = credits[link][vc][0];
    if (address !== notify_base + 40'(64 * credit.slot)) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d to %h, expected slot %0d at %h",
                     link, vc, address, credit.slot, notify_base + 40'(64 * credit.slot)));
    end
    if (!credit.finished) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d msg %0d before all its datagrams",
                     link, vc, credit.msg));
    end
    if (count != $countones(credit.written)) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d msg %0d counts %0d, %0d written",
                     link, vc, credit.msg, count, $countones(credit.written)));
    end
    if (credit.unanswered != 0) begin
      fail($sformatf("AXI master: notification for link %0d vc %0d msg %0d before %0d write responses",
                     link, vc, credit.msg, credit.unanswered));
    end
    void'(credits[link][vc].pop_front());
    in_messages[link]++;
    in_vc_messages[link][vc]++;
  endfunction

  // A core reset clears the credit table
  function automatic void host_credits_clear();
    /* verilator unroll_disable */
    for (int l = 0; l < LINKS; l++) begin
      /* verilator unroll_disable */
      for (int v = 0; v < VCS; v++) begin
        credits[l][v].delete();
      end
    end
  endfunction

endpackage
