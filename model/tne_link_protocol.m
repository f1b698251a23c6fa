-- ============================================================================
-- tne_link_protocol.m : message model of the link protocol
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS      : 2;      -- replay slots per end
  SEQ_MOD    : 5;      -- sequence numbers, more than twice the window
  DUP_RANGE  : 2;      -- numbers 1 to DUP_RANGE behind E are duplicates
  VCS        : 2;
  COUNT_MOD  : 3;      -- permission counts, more than the credits a VC holds
  CREDITS    : 1;      -- credits a host holds per VC
  MAX_LEN    : 1;      -- datagrams per message and per credit on VC 0
  RQ_SLOTS   : 1;      -- receive-queue slots
  CHAN_DEPTH : 1;      -- blocks in flight per direction
  RESETS     : 0;      -- core resets allowed in one run
  REVERSE    : false;  -- end 1 also sends, on VC 0 in one-datagram messages

  -- protocol choices under test
  DOWN_SENDS_LCF : false;  -- a partition that is down sends LCF blocks
  ACK_MOVES_NEXT : true;   -- an ACK beyond the replay pointer moves it to n
  INIT_GUARD     : true;   -- INIT_ACK is ignored for a round trip after reset

-- ---------------------------------------------------------------- types
type
  end_t   : 0..1;
  seq_t   : 0..SEQ_MOD-1;
  vc_t    : 0..VCS-1;
  count_t : 0..COUNT_MOD-1;
  index_t : 0..MAX_LEN-1;
  size_t  : 1..MAX_LEN;
  slot_t  : 0..SLOTS-1;

  lcf_t : record
    nack  : boolean;
    n     : seq_t;
    vc    : vc_t;
    count : count_t;
  end;

  datagram_t : record
    vc    : vc_t;
    index : index_t;
    last  : boolean;
    tag   : count_t;    -- M when the message was accepted, for checking only
  end;

  block_kind_t : enum { FRAME, LCF, INIT, INIT_ACK };

  block_t : record
    kind     : block_kind_t;
    seq      : seq_t;
    datagram : datagram_t;
    lcf0     : lcf_t;
    lcf1     : lcf_t;
    stale    : boolean;     -- sent before the last core reset, for the guard only
  end;

  channel_t : record
    count : 0..CHAN_DEPTH;
    block : array [0..CHAN_DEPTH-1] of block_t;
  end;

  slot_rec_t : record
    used     : boolean;
    seq      : seq_t;
    datagram : datagram_t;
  end;

  link_end_t : record
    -- link state
    up       : boolean;
    armed    : boolean;
    ack_due  : boolean;
    ack_old  : boolean;     -- the INIT_ACK due answers a stale INIT
    guard    : boolean;     -- INIT_ACK ignored after reset

    -- transmitter
    slot     : array [slot_t] of slot_rec_t;
    oldest   : seq_t;                       -- A
    next_new : seq_t;                       -- N
    replay   : seq_t;                       -- next number to send
    received : array [vc_t] of count_t;     -- R
    messages : array [vc_t] of count_t;     -- M

    -- outbound host
    host_index : array [vc_t] of index_t;
    discard    : array [vc_t] of boolean;

    -- receiver
    expected : seq_t;                       -- E
    nacked   : boolean;
    nack_due : boolean;
    posted   : array [vc_t] of count_t;     -- P
    rq_count : 0..RQ_SLOTS;
    rq       : array [0..RQ_SLOTS-1] of datagram_t;

    -- inbound host
    credits     : array [vc_t] of 0..CREDITS;
    credit_size : array [vc_t] of array [0..CREDITS-1] of size_t;
    want_index  : array [vc_t] of index_t;
  end;

var
  node        : array [end_t] of link_end_t;
  wire        : array [end_t] of channel_t;   -- wire[e] carries blocks from e to its peer
  resets_left : 0..RESETS;

-- ---------------------------------------------------------------- helpers
function dist(from : seq_t; upto : seq_t) : seq_t;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function window(e : end_t) : seq_t;
begin
  return dist(node[e].oldest, node[e].next_new);
end;

function permitted(e : end_t; v : vc_t) : count_t;
begin
  return (node[e].received[v] + COUNT_MOD - node[e].messages[v]) % COUNT_MOD;
end;

function used_slots(e : end_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if node[e].slot[s].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(e : end_t) : boolean;
begin
  return exists s : slot_t do !node[e].slot[s].used end;
end;

function build_lcf(e : end_t; v : vc_t; nack : boolean) : lcf_t;
var l : lcf_t;
begin
  l.nack  := nack;
  l.n     := node[e].expected;
  l.vc    := v;
  l.count := node[e].posted[v];
  return l;
end;

procedure push(e : end_t; b : block_t);
begin
  assert wire[e].count < CHAN_DEPTH "push into a full channel";
  wire[e].block[wire[e].count] := b;
  wire[e].block[wire[e].count].stale := false;
  wire[e].count := wire[e].count + 1;
end;

procedure pop(e : end_t);
begin
  for i : 0..CHAN_DEPTH-1 do
    if i + 1 < wire[e].count then
      wire[e].block[i] := wire[e].block[i + 1];
    endif;
  endfor;
  wire[e].count := wire[e].count - 1;
  undefine wire[e].block[wire[e].count];
end;

procedure free_rec(var s : slot_rec_t);
begin
  s.used := false;
  undefine s.seq;
  undefine s.datagram;
end;

-- ---------------------------------------------------------------- core reset
procedure reset_end(e : end_t);
begin
  alias x : node[e] do
    x.up      := false;
    x.armed   := false;
    x.ack_due := false;
    x.ack_old := false;
    x.guard   := INIT_GUARD;
    for s : slot_t do
      free_rec(x.slot[s]);
    endfor;
    x.oldest   := 0;
    x.next_new := 0;
    x.replay   := 0;
    x.expected := 0;
    x.nacked   := false;
    x.nack_due := false;
    x.rq_count := 0;
    undefine x.rq;
    for v : vc_t do
      x.received[v]   := 0;
      x.messages[v]   := 0;
      x.host_index[v] := 0;
      x.discard[v]    := false;
      x.posted[v]     := 0;
      x.credits[v]    := 0;
      undefine x.credit_size[v];
      x.want_index[v] := 0;
    endfor;
  endalias;
end;

-- ---------------------------------------------------------------- flush after INIT
procedure flush(e : end_t);
begin
  alias x : node[e] do
    for s : slot_t do
      free_rec(x.slot[s]);
    endfor;
    x.oldest   := 0;
    x.next_new := 0;
    x.replay   := 0;
    x.expected := 0;
    x.nacked   := false;
    x.nack_due := false;
    x.rq_count := 0;
    undefine x.rq;
    for v : vc_t do
      x.received[v] := 0;
      x.messages[v] := 0;
      if x.host_index[v] != 0 then
        x.discard[v] := true;
      endif;
      x.posted[v]     := x.credits[v];
      x.want_index[v] := 0;
    endfor;
    x.armed := false;
  endalias;
end;

-- ---------------------------------------------------------------- received LCF
procedure apply_lcf(e : end_t; l : lcf_t);
var reach : seq_t;
var ahead : seq_t;
begin
  alias x : node[e] do
    x.received[l.vc] := l.count;
    if permitted(e, l.vc) > CREDITS then
      error "permission count exceeds the credits posted";
    endif;

    reach := dist(x.oldest, l.n);
    if reach > window(e) then
      error "ACK or NACK outside the window A to N";
    endif;

    ahead := dist(x.oldest, x.replay);
    for s : slot_t do
      if x.slot[s].used then
        if dist(x.oldest, x.slot[s].seq) < reach then
          free_rec(x.slot[s]);
        endif;
      endif;
    endfor;
    x.oldest := l.n;

    if l.nack then
      x.replay := l.n;
    elsif ACK_MOVES_NEXT & ahead < reach then
      x.replay := l.n;
    endif;
  endalias;
end;

procedure frame_failed(e : end_t);
begin
  if !node[e].nacked then
    node[e].nacked   := true;
    node[e].nack_due := true;
  endif;
end;

procedure receive_datagram(e : end_t; seq : seq_t; d : datagram_t);
var ahead  : seq_t;
var behind : seq_t;
begin
  alias x : node[e] do
    ahead  := dist(x.expected, seq);
    behind := dist(seq, x.expected);
    if ahead = 0 then
      if x.rq_count < RQ_SLOTS then
        x.rq[x.rq_count] := d;
        x.rq_count := x.rq_count + 1;
        x.expected := (x.expected + 1) % SEQ_MOD;
        x.nacked   := false;
      else
        frame_failed(e);
      endif;
    elsif behind <= DUP_RANGE then
      if behind > SLOTS then
        error "duplicate frame older than the window";
      endif;
    else
      if ahead >= SLOTS then
        error "frame beyond the window";
      endif;
      frame_failed(e);
    endif;
  endalias;
end;

-- ---------------------------------------------------------------- hosts
ruleset e : end_t; v : vc_t; size : size_t do
  rule "post credit"
    node[e].credits[v] < CREDITS & size = (v = 0 ? MAX_LEN : 1) &
    (e = 1 | (REVERSE & v = 0))
  ==>
    node[e].credit_size[v][node[e].credits[v]] := size;
    node[e].credits[v] := node[e].credits[v] + 1;
    node[e].posted[v]  := (node[e].posted[v] + 1) % COUNT_MOD;
  endrule;
endruleset;

ruleset e : end_t; v : vc_t; last : boolean do
  rule "host writes datagram"
    (last | (v = 0 & node[e].host_index[v] < MAX_LEN - 1)) &
    (e = 0 | (REVERSE & v = 0 & last)) &
    (node[e].discard[v] |
     (node[e].up & permitted(e, v) != 0 & free_slot(e)))
  ==>
  var d : datagram_t;
  var s : slot_t;
  begin
    alias x : node[e] do
      if x.discard[v] then
        -- rest of a message cut by a flush
        if last then
          x.discard[v]    := false;
          x.host_index[v] := 0;
        else
          x.host_index[v] := x.host_index[v] + 1;
        endif;
      else
        d.vc    := v;
        d.index := x.host_index[v];
        d.last  := last;
        d.tag   := x.messages[v];
        s := 0;
        while x.slot[s].used do
          s := s + 1;
        endwhile;
        x.slot[s].used     := true;
        x.slot[s].seq      := x.next_new;
        x.slot[s].datagram := d;
        x.next_new := (x.next_new + 1) % SEQ_MOD;
        if last then
          x.messages[v]   := (x.messages[v] + 1) % COUNT_MOD;
          x.host_index[v] := 0;
        else
          x.host_index[v] := x.host_index[v] + 1;
        endif;
      endif;
    endalias;
  endrule;
endruleset;

ruleset e : end_t do
  rule "deliver to inbound controller"
    node[e].rq_count > 0
  ==>
  var d : datagram_t;
  begin
    alias x : node[e] do
      d := x.rq[0];
      for i : 0..RQ_SLOTS-1 do
        if i + 1 < x.rq_count then
          x.rq[i] := x.rq[i + 1];
        endif;
      endfor;
      x.rq_count := x.rq_count - 1;
      undefine x.rq[x.rq_count];

      if x.credits[d.vc] = 0 then
        error "datagram without a credit";
      endif;
      -- messages delivered so far are the credits posted less those outstanding
      if d.tag != (x.posted[d.vc] + COUNT_MOD - x.credits[d.vc]) % COUNT_MOD |
         d.index != x.want_index[d.vc] then
        error "datagram lost, repeated or out of order";
      endif;

      if d.last then
        for i : 0..CREDITS-1 do
          if i + 1 < x.credits[d.vc] then
            x.credit_size[d.vc][i] := x.credit_size[d.vc][i + 1];
          endif;
        endfor;
        x.credits[d.vc] := x.credits[d.vc] - 1;
        undefine x.credit_size[d.vc][x.credits[d.vc]];
        x.want_index[d.vc] := 0;
      else
        x.want_index[d.vc] := x.want_index[d.vc] + 1;
      endif;
    endalias;
  endrule;
endruleset;

ruleset e : end_t do
  rule "core reset"
    resets_left > 0
  ==>
    resets_left := resets_left - 1;
    reset_end(e);
    for w : end_t do
      for i : 0..CHAN_DEPTH-1 do
        if i < wire[w].count then
          wire[w].block[i].stale := true;
        endif;
      endfor;
    endfor;
    node[1 - e].ack_old := node[1 - e].ack_old | node[1 - e].ack_due;
  endrule;

  -- The guard time exceeds a round trip, so it ends only after every block
  -- and every INIT_ACK answer from before the reset has left the link.
  rule "guard time ends"
    node[e].guard &
    !node[1 - e].ack_old &
    forall w : end_t do
      forall i : 0..CHAN_DEPTH-1 do
        i < wire[w].count -> !wire[w].block[i].stale
      end
    end
  ==>
    node[e].guard := false;
  endrule;
endruleset;

-- ---------------------------------------------------------------- transmitter
-- The permission VC of an LCF is chosen freely, which covers the rotation
-- of the specification and keeps its pointer out of the state.
ruleset e : end_t; v : vc_t do
  rule "send frame"
    node[e].up & node[e].replay != node[e].next_new & wire[e].count < CHAN_DEPTH &
    (REVERSE | e = 1 | v = 0)
  ==>
  var b : block_t;
  var found : boolean;
  begin
    alias x : node[e] do
      if dist(x.oldest, x.replay) >= window(e) then
        error "frame sent from outside the window A to N";
      endif;
      found := false;
      for s : slot_t do
        if x.slot[s].used then
          if x.slot[s].seq = x.replay then
            if found then
              error "two slots hold one sequence number";
            endif;
            found := true;
            b.datagram := x.slot[s].datagram;
          endif;
        endif;
      endfor;
      if !found then
        error "frame sent from a free slot";
      endif;
      b.kind := FRAME;
      b.seq  := x.replay;
      b.lcf0 := build_lcf(e, v, x.nack_due);
      b.lcf1 := build_lcf(e, (v + 1) % VCS, false);
      x.nack_due := false;
      x.replay   := (x.replay + 1) % SEQ_MOD;
      push(e, b);
    endalias;
  endrule;

  rule "send LCF"
    (node[e].up | DOWN_SENDS_LCF) & wire[e].count < CHAN_DEPTH &
    (REVERSE | e = 1 | v = 0) &
    forall i : 0..CHAN_DEPTH-1 do i < wire[e].count -> wire[e].block[i].kind != LCF end
  ==>
  var b : block_t;
  begin
    alias x : node[e] do
      b.kind := LCF;
      b.lcf0 := build_lcf(e, v, x.nack_due);
      x.nack_due := false;
      push(e, b);
    endalias;
  endrule;
endruleset;

ruleset e : end_t do
  rule "send INIT"
    !node[e].up & wire[e].count < CHAN_DEPTH
  ==>
  var b : block_t;
  begin
    b.kind := INIT;
    push(e, b);
  endrule;

  rule "send INIT_ACK"
    node[e].ack_due & wire[e].count < CHAN_DEPTH
  ==>
  var b : block_t;
  begin
    b.kind := INIT_ACK;
    push(e, b);
    wire[e].block[wire[e].count - 1].stale := node[e].ack_old;
    node[e].ack_due := false;
    node[e].ack_old := false;
  endrule;

  rule "replay time-out"
    node[e].up & node[e].oldest != node[e].next_new
  ==>
    node[e].replay := node[e].oldest;
  endrule;
endruleset;

-- ---------------------------------------------------------------- link
-- damage 0 intact, 1 CRC-32 fails, 2 CRC-8 fails, 3 both fail, 4 lost
ruleset e : end_t; damage : 0..4 do
  rule "receive block"
    wire[1 - e].count > 0 &
    (damage = 0 | damage = 4 | wire[1 - e].block[0].kind = FRAME)
  ==>
  var b : block_t;
  var good32 : boolean;
  var good8 : boolean;
  begin
    b := wire[1 - e].block[0];
    pop(1 - e);
    good32 := damage = 0 | damage = 2;
    good8  := damage = 0 | damage = 1;

    alias x : node[e] do
      if damage = 4 then
        -- lost on the link or with the alignment
      elsif b.kind = INIT then
        x.ack_old := (x.ack_old & x.ack_due) | b.stale;
        x.ack_due := true;
        if x.up & x.armed then
          flush(e);
        endif;
      elsif b.kind = INIT_ACK then
        if !x.guard then
          x.up := true;
        endif;
      elsif !x.up then
        -- dropped while down
      elsif b.kind = LCF then
        x.armed := true;
        apply_lcf(e, b.lcf0);
      else
        if good32 then
          x.armed := true;
          apply_lcf(e, b.lcf0);
        endif;
        if good8 then
          x.armed := true;
          apply_lcf(e, b.lcf1);
        endif;
        if good32 then
          receive_datagram(e, b.seq, b.datagram);
        else
          frame_failed(e);
        endif;
      endif;
    endalias;
  endrule;
endruleset;

-- ---------------------------------------------------------------- start
startstate
begin
  for e : end_t do
    reset_end(e);
    wire[e].count := 0;
    undefine wire[e].block;
  endfor;
  resets_left := RESETS;
end;

-- ---------------------------------------------------------------- properties
invariant "slot table matches the window"
  forall e : end_t do
    (forall s : slot_t do
       node[e].slot[s].used ->
         (dist(node[e].oldest, node[e].slot[s].seq) < window(e) &
          forall t : slot_t do
            (t != s & node[e].slot[t].used) -> node[e].slot[t].seq != node[e].slot[s].seq
          end)
     end) &
    window(e) = used_slots(e)
  end;

invariant "permission within the credits"
  forall e : end_t do forall v : vc_t do permitted(e, v) <= CREDITS end end;

invariant "both ends up agree on sequence and permission"
  forall e : end_t do
    (node[e].up & node[1 - e].up) ->
      (dist(node[e].oldest, node[1 - e].expected) <= window(e) &
       forall v : vc_t do
         (node[1 - e].posted[v] + COUNT_MOD - node[e].received[v]) % COUNT_MOD <= CREDITS
       end)
  end;

liveness "everything can be delivered and every credit used"
  forall e : end_t do
    node[e].up & wire[e].count = 0 & !node[e].ack_due &
    node[e].oldest = node[e].next_new & node[e].rq_count = 0 &
    forall v : vc_t do
      node[e].credits[v] = 0 & node[e].host_index[v] = 0 & !node[e].discard[v]
    end
  end;
