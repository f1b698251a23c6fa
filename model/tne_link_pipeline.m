-- ============================================================================
-- tne_link_pipeline.m : cycle model of the link_tx and link_rx pipeline
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS        : 2;     -- replay slots
  SEQ_MOD      : 5;     -- sequence numbers, more than twice the window
  COUNT_MOD    : 3;     -- permission counts
  CREDITS      : 1;     -- credits a host holds on the one VC
  FRAME_CYCLES : 2;     -- cycles a frame occupies the transmitter
  RESP_CYCLES  : 2;     -- cycles of a DATA response (response and rows)

  -- protocol choices under test
  REPORT_IN_ORDER  : true;   -- INIT reports queue behind pending LCFs
  P_AT_FLUSH_DONE  : true;   -- P is taken once the response in progress is over
  ACK_MOVES_NEXT   : true;   -- an ACK beyond the replay pointer moves it to n
  FLUSH_WINS       : true;   -- a flush cancels an acceptance in the same cycle

-- ---------------------------------------------------------------- types
type
  seq_t   : 0..SEQ_MOD-1;
  count_t : 0..COUNT_MOD-1;
  slot_t  : 0..SLOTS-1;
  credit_t : 0..CREDITS;

  event_kind_t : enum { EV_LCF, EV_INIT };

  event_t : record
    kind  : event_kind_t;
    nack  : boolean;
    n     : seq_t;
    count : count_t;
    stale : boolean;    -- sent by the neighbour before its reset, for checking only
  end;

  slot_rec_t : record
    used : boolean;
    seq  : seq_t;
  end;

  -- wire input in one cycle
  input_t : enum { IN_NONE, IN_LCF, IN_NACK, IN_FRAME, IN_BAD_FRAME, IN_INIT };

var
  -- link_tx
  up        : boolean;
  armed     : boolean;
  ack_due   : boolean;
  flushing  : boolean;                    -- flush sent, receive queue not yet done
  slot      : array [slot_t] of slot_rec_t;
  oldest    : seq_t;                      -- A
  next_new  : seq_t;                      -- N
  replay    : seq_t;                      -- next number to send
  busy      : boolean;                    -- frame in progress
  frame_seq : seq_t;
  frame_slot : slot_t;
  frame_left : 0..FRAME_CYCLES-1;
  received  : count_t;                    -- R
  messages  : count_t;                    -- M
  posted    : count_t;                    -- P
  available : credit_t;                   -- credits posted, not consumed
  permit_in : boolean;                    -- cfg_permit input register
  staged    : boolean;                    -- one-datagram message waiting in staging

  -- link_rx
  pending   : array [0..2] of event_t;    -- checked, not yet reported
  pending_n : 0..3;
  report    : event_t;                    -- rx_lcf, rx_init, rx_init_ack registers
  report_valid : boolean;
  verdict   : boolean;                    -- frame trailer seen, CRC-32 verdict next cycle
  verdict_lcf : event_t;
  verdict_good : boolean;

  -- tne_rq
  rq_full      : boolean;
  resp_active  : boolean;
  resp_left    : 0..RESP_CYCLES-1;
  consume      : boolean;                 -- rx_consume register

  -- neighbour, as seen through the link
  peer_up   : boolean;
  peer_e    : seq_t;                      -- its E for our frames
  peer_p    : count_t;                    -- its P for our messages
  peer_out  : credit_t;                   -- its credits outstanding for us
  peer_r    : count_t;                    -- its R for messages to us
  peer_m    : count_t;
  peer_queue : 0..CREDITS;                -- its messages to us, not yet accepted
  peer_init : boolean;                    -- its INIT sent, waiting

  -- inbound write controller
  ibc_out   : credit_t;

  resets_left : 0..1;
  init_applied : boolean;                 -- the neighbour's INIT reached link_tx since its reset

-- ---------------------------------------------------------------- helpers
function dist(from : seq_t; upto : seq_t) : seq_t;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function free_slot() : boolean;
begin
  return exists s : slot_t do !slot[s].used end;
end;

procedure queue_event(ev : event_t);
begin
  assert pending_n < 3 "report queue overflow";
  pending[pending_n] := ev;
  pending_n := pending_n + 1;
end;

procedure drop_slots();
begin
  for s : slot_t do
    slot[s].used := false;
    undefine slot[s].seq;
  endfor;
end;

-- ---------------------------------------------------------------- link_tx applies a report
procedure apply_report(ev : event_t);
var reach : seq_t;
var ahead : seq_t;
begin
  if ev.kind = EV_INIT then
    init_applied := true;
    ack_due := true;
    if up & armed then
      drop_slots();
      oldest   := 0;
      next_new := 0;
      replay   := 0;
      received := 0;
      messages := 0;
      staged   := false;
      armed    := false;
      flushing := true;
      if !P_AT_FLUSH_DONE then
        posted := available;
      endif;
    endif;
  elsif up then
    armed := true;
    if ev.stale & init_applied then
      error "LCF from before the neighbour's reset applied after its INIT";
    endif;
    received := ev.count;
    reach := dist(oldest, ev.n);
    if reach <= dist(oldest, next_new) then
      ahead := dist(oldest, replay);
      for s : slot_t do
        if slot[s].used then
          if dist(oldest, slot[s].seq) < reach then
            slot[s].used := false;
            undefine slot[s].seq;
          endif;
        endif;
      endfor;
      oldest := ev.n;
      if ev.nack then
        replay := ev.n;
      elsif ACK_MOVES_NEXT & ahead < reach then
        replay := ev.n;
      endif;
    endif;
  endif;
end;

-- ---------------------------------------------------------------- one core cycle
-- Every register below takes its next value from the values of this cycle.
ruleset wire_in : input_t; accept_host : boolean; post : boolean;
        grant : boolean; timeout : boolean; frame_lost : boolean;
        peer_event : 0..3 do
  rule "cycle"
    -- the neighbour sends only INIT while down, and a frame only with permission
    (peer_up | wire_in = IN_NONE | wire_in = IN_INIT) &
    (wire_in != IN_INIT | peer_init) &
    (wire_in != IN_FRAME | peer_queue > 0) &
    -- a trailer follows 17 words without a control field, so the reports have drained
    ((wire_in != IN_FRAME & wire_in != IN_BAD_FRAME) | (pending_n = 0 & !verdict)) &
    (!grant | (rq_full & !resp_active)) &
    (!post | ibc_out < CREDITS) &
    (!timeout | oldest != next_new) &
    (!accept_host | !staged)
  ==>
  var ev : event_t;
  var old_report : event_t;
  var old_report_valid : boolean;
  var old_consume : boolean;
  var old_permit : boolean;
  var can_accept : boolean;
  var s : slot_t;
  begin
    old_report       := report;
    old_report_valid := report_valid;
    old_consume      := consume;
    old_permit       := permit_in;

    -- tne_rq: response and consume
    consume := false;
    if resp_active then
      if resp_left = 0 then
        resp_active := false;
        undefine resp_left;
      else
        resp_left := resp_left - 1;
      endif;
    endif;
    if grant then
      -- DATA response of a one-datagram message
      if ibc_out = 0 then
        error "datagram delivered without a credit";
      endif;
      ibc_out     := ibc_out - 1;
      rq_full     := false;
      resp_active := true;
      resp_left   := RESP_CYCLES - 1;
      consume     := true;
    endif;

    -- link_tx: credits and the transmitter
    if old_permit then
      posted    := (posted + 1) % COUNT_MOD;
      available := available + 1;
    endif;
    if old_consume then
      available := available - 1;
    endif;
    permit_in := post;
    if post then
      ibc_out := ibc_out + 1;
    endif;

    if flushing & !resp_active & !grant then
      -- receive queue done: drop what it holds
      rq_full  := false;
      flushing := false;
      if P_AT_FLUSH_DONE then
        posted := available;
      endif;
    endif;

    can_accept := up & staged & free_slot() &
                  (received + COUNT_MOD - messages) % COUNT_MOD != 0;
    if can_accept then
      s := 0;
      while slot[s].used do
        s := s + 1;
      endwhile;
    endif;

    -- frame in progress reads its slot every cycle
    if busy then
      if peer_up & dist(peer_e, frame_seq) < SLOTS then
        if !slot[frame_slot].used | slot[frame_slot].seq != frame_seq then
          error "frame needed by the neighbour read from a freed or reused slot";
        endif;
      endif;
      if frame_left = 0 then
        busy := false;
        if peer_up & !frame_lost & frame_seq = peer_e then
          peer_e := (peer_e + 1) % SEQ_MOD;
          if peer_out = 0 then
            error "message sent without permission";
          endif;
          peer_out := peer_out - 1;
        endif;
        undefine frame_seq;
        undefine frame_slot;
        undefine frame_left;
      else
        frame_left := frame_left - 1;
      endif;
    elsif up & replay != next_new then
      if dist(oldest, replay) >= dist(oldest, next_new) then
        error "frame started outside the window A to N";
      endif;
      busy := true;
      frame_seq := replay;
      frame_left := FRAME_CYCLES - 1;
      for t : slot_t do
        if slot[t].used then
          if slot[t].seq = replay then
            frame_slot := t;
          endif;
        endif;
      endfor;
      if isundefined(frame_slot) then
        error "frame started from a free slot";
      endif;
      replay := (replay + 1) % SEQ_MOD;
    elsif ack_due & !flushing then
      -- INIT_ACK pair, sent between frames once the flush is done
      ack_due := false;
      if !peer_up & peer_init then
        peer_up   := true;
        peer_init := false;
      endif;
    endif;

    if timeout then
      replay := oldest;
    endif;

    -- link_tx applies the report registered last cycle
    if old_report_valid then
      apply_report(old_report);
      if FLUSH_WINS & flushing & old_report.kind = EV_INIT then
        can_accept := false;
      endif;
    endif;

    if can_accept then
      slot[s].used := true;
      slot[s].seq  := next_new;
      next_new := (next_new + 1) % SEQ_MOD;
      messages := (messages + 1) % COUNT_MOD;
      staged   := false;
    endif;
    if accept_host then
      staged := true;
    endif;

    -- link_rx: checks and reports, in link order
    report_valid := false;
    undefine report;
    if verdict then
      if verdict_good then
        queue_event(verdict_lcf);
      endif;
      verdict := false;
      undefine verdict_lcf;
      undefine verdict_good;
    endif;

    ev.nack  := wire_in = IN_NACK;
    ev.n     := peer_e;
    ev.count := peer_p;
    ev.stale := false;
    if wire_in = IN_LCF | wire_in = IN_NACK then
      ev.kind := EV_LCF;
      queue_event(ev);
    elsif wire_in = IN_FRAME | wire_in = IN_BAD_FRAME then
      -- trailer field now, word 0 field with the CRC-32 verdict next cycle
      ev.kind := EV_LCF;
      queue_event(ev);
      verdict      := true;
      verdict_lcf  := ev;
      verdict_good := wire_in = IN_FRAME;
      if wire_in = IN_FRAME & !rq_full & !flushing then
        rq_full    := true;
        peer_queue := peer_queue - 1;
      endif;
    elsif wire_in = IN_INIT then
      ev.kind := EV_INIT;
      if REPORT_IN_ORDER | pending_n = 0 then
        queue_event(ev);
      else
        report       := ev;
        report_valid := true;
      endif;
    endif;

    if !report_valid & pending_n > 0 then
      report       := pending[0];
      report_valid := true;
      for i : 0..1 do
        if i + 1 < pending_n then
          pending[i] := pending[i + 1];
        endif;
      endfor;
      pending_n := pending_n - 1;
      undefine pending[pending_n];
    endif;

    -- neighbour
    if peer_event = 1 & peer_up & peer_out < CREDITS then
      peer_out := peer_out + 1;
      peer_p   := (peer_p + 1) % COUNT_MOD;
    elsif peer_event = 2 & peer_up & up then
      -- our LCF reaches it, with its own permission count
      peer_r := posted;
      if (peer_r + COUNT_MOD - peer_m) % COUNT_MOD != 0 & peer_queue < CREDITS then
        peer_m     := (peer_m + 1) % COUNT_MOD;
        peer_queue := peer_queue + 1;
      endif;
    elsif peer_event = 3 & resets_left > 0 then
      -- core reset of the neighbour: what it sent before is now stale
      resets_left := resets_left - 1;
      peer_up    := false;
      peer_init  := true;
      peer_e     := 0;
      peer_p     := 0;
      peer_out   := 0;
      peer_r     := 0;
      peer_m     := 0;
      peer_queue := 0;
      init_applied := false;
      for i : 0..2 do
        if i < pending_n then
          pending[i].stale := true;
        endif;
      endfor;
      if report_valid & report.kind = EV_LCF then
        report.stale := true;
      endif;
      if verdict then
        verdict_lcf.stale := true;
      endif;
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------- start
startstate
begin
  up := true;
  armed := true;
  ack_due := false;
  flushing := false;
  drop_slots();
  oldest := 0;
  next_new := 0;
  replay := 0;
  busy := false;
  undefine frame_seq;
  undefine frame_slot;
  undefine frame_left;
  received := 0;
  messages := 0;
  posted := 0;
  available := 0;
  permit_in := false;
  staged := false;
  undefine pending;
  pending_n := 0;
  undefine report;
  report_valid := false;
  verdict := false;
  undefine verdict_lcf;
  undefine verdict_good;
  rq_full := false;
  resp_active := false;
  undefine resp_left;
  consume := false;
  peer_up := true;
  peer_e := 0;
  peer_p := 0;
  peer_out := 0;
  peer_r := 0;
  peer_m := 0;
  peer_queue := 0;
  peer_init := false;
  ibc_out := 0;
  resets_left := 1;
  init_applied := false;
end;

-- ---------------------------------------------------------------- properties
invariant "slot table matches the window"
  (forall s : slot_t do
     slot[s].used -> dist(oldest, slot[s].seq) < dist(oldest, next_new)
   end) &
  (forall s : slot_t do forall t : slot_t do
     (s != t & slot[s].used & slot[t].used) -> slot[s].seq != slot[t].seq
   end end);

invariant "credits available match the host"
  available + (permit_in ? 1 : 0) = ibc_out + (consume ? 1 : 0);

invariant "permission within the credits"
  (received + COUNT_MOD - messages) % COUNT_MOD <= CREDITS;
