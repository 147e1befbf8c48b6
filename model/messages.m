-- Credit and flush protocol of one channel queue

const
  FAULT : 0;
  DEPTH : 2;
  LAPS : 4;
  GRANT_REQ : 1;
  GRANT_RWD : 1;

type
  side : enum { LCLK, MCLK };
  msg_class : enum { REQ, RWD };
  queue_id : 0..1;
  pointer : 0..LAPS-1;
  slot : 0..DEPTH-1;
  count : 0..DEPTH;

  -- flush started by this side's own reset
  initiator : enum { I_RUN, I_ARM, I_REQ, I_HOLD, I_DONE };
  -- answer to a flush started by the other side
  responder : enum { R_IDLE, R_ZEROED, R_ACK };
  port_state : enum { P_IDLE, P_FIRST, P_LAST };

  message : record
    cls : msg_class;
    queue : queue_id;
  end;

  -- what one side sees of the other, through synchronizers
  signals : record
    ptr : pointer;
    req : boolean;
    zeroed : boolean;
    ack : boolean;
  end;

  entry : record
    full : boolean;
    orphan : boolean;
    tag : pointer;
    cls : msg_class;
  end;

var
  -- both sides
  in_reset : array [side] of boolean;
  ptr : array [side] of pointer;
  init : array [side] of initiator;
  resp : array [side] of responder;
  sees : array [side] of signals;
  resp_reset_pending : array [side] of boolean;
  init_reset_pending : array [side] of boolean;

  -- link partner
  credits : array [msg_class] of count;
  pipe_valid : boolean;
  pipe : message;

  -- lclk side: credit unit and queue write
  seen : pointer;
  outstanding : array [msg_class] of count;
  other_queue : array [msg_class] of count;
  entry_class : array [slot] of msg_class;

  -- mclk side: port to the memory controller
  port : port_state;
  port_tag : pointer;
  port_class : msg_class;

  -- reference: queue contents and delivery order
  ram : array [slot] of entry;
  next_tag : pointer;
  expect_tag : pointer;
  delivered : array [msg_class] of count;

  -- cleared once, so that liveness is judged without further resets
  resets_enabled : boolean;

-- Helpers

function other(x : side) : side;
begin
  if x = LCLK then
    return MCLK;
  endif;
  return LCLK;
end;

function grant(c : msg_class) : count;
begin
  if c = REQ then
    return GRANT_REQ;
  endif;
  return GRANT_RWD;
end;

function distance(tail : pointer; head : pointer) : pointer;
begin
  return (head + LAPS - tail) % LAPS;
end;

function req_out(x : side) : boolean;
begin
  return init[x] = I_REQ | init[x] = I_HOLD;
end;

function zeroed_out(x : side) : boolean;
begin
  return init[x] = I_HOLD | init[x] = I_DONE;
end;

function ack_out(x : side) : boolean;
begin
  return resp[x] = R_ACK;
end;

function view_current(x : side) : boolean;
var y : side;
begin
  y := other(x);
  return sees[x].ptr = ptr[y] & sees[x].req = req_out(y)
         & sees[x].zeroed = zeroed_out(y) & sees[x].ack = ack_out(y);
end;

procedure sample(x : side);
var y : side;
begin
  y := other(x);
  sees[x].ptr := ptr[y];
  sees[x].req := req_out(y);
  sees[x].zeroed := zeroed_out(y);
  sees[x].ack := ack_out(y);
end;

procedure initial_view(x : side);
begin
  sees[x].ptr := 0;
  sees[x].req := false;
  sees[x].zeroed := false;
  sees[x].ack := false;
end;

function running(x : side) : boolean;
begin
  return !in_reset[x] & init[x] = I_RUN & resp[x] = R_IDLE;
end;

-- Clock enable of the queue write region. The flush terms keep the
-- region clocked while a flush is pending, even with no traffic.
function write_region_clocked() : boolean;
var traffic : boolean;
var flush : boolean;
begin
  traffic := pipe_valid & pipe.queue = 0;
  flush := in_reset[LCLK] | sees[LCLK].req | init[LCLK] != I_RUN | resp[LCLK] != R_IDLE;
  if FAULT = 1 then
    return traffic;
  endif;
  return traffic | flush;
end;

function live_entries(c : msg_class) : count;
var n : count;
begin
  n := 0;
  for s : slot do
    if ram[s].full & !ram[s].orphan & ram[s].cls = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_pipe(c : msg_class) : count;
begin
  if pipe_valid & pipe.cls = c then
    return 1;
  endif;
  return 0;
end;

procedure return_credit(c : msg_class);
begin
  assert credits[c] < grant(c) "credit returned twice";
  credits[c] := credits[c] + 1;
end;

-- The credit unit frees the oldest outstanding entry of queue 0 after
-- the memory controller has read it.
procedure credit_read_entry();
var s : slot;
var c : msg_class;
begin
  s := seen % DEPTH;
  c := entry_class[s];
  assert delivered[c] > 0 "credit for an entry that was not read";
  delivered[c] := delivered[c] - 1;
  outstanding[c] := outstanding[c] - 1;
  undefine entry_class[s];
  return_credit(c);
  seen := (seen + 1) % LAPS;
end;

-- Drop every entry of queue 0 and return the credits that the lclk
-- side still counts as outstanding.
procedure drop_queue();
var dropped : count;
var live : count;
begin
  dropped := 0;
  live := 0;
  for c : msg_class do
    dropped := dropped + outstanding[c];
    live := live + live_entries(c);
    while outstanding[c] > 0 do
      outstanding[c] := outstanding[c] - 1;
      return_credit(c);
    end;
    delivered[c] := 0;
  endfor;
  assert dropped = live "drop counter disagrees with the entries dropped";
  for s : slot do
    undefine ram[s];
    ram[s].full := false;
  endfor;
  undefine entry_class;
  expect_tag := next_tag;
end;

-- Zeroing is only ever done while the other side is not using the
-- pointer. On lclk it also drops the queue.
procedure zero_pointer(x : side);
begin
  if x = LCLK then
    drop_queue();
    if write_region_clocked() then
      ptr[LCLK] := 0;
    endif;
    seen := 0;
  else
    ptr[MCLK] := 0;
  endif;
end;

procedure deliver();
var s : slot;
begin
  s := ptr[MCLK] % DEPTH;
  assert ram[s].full & ram[s].tag = port_tag "entry changed during its transfer";
  if !ram[s].orphan then
    delivered[port_class] := delivered[port_class] + 1;
  endif;
  undefine ram[s];
  ram[s].full := false;
  expect_tag := (expect_tag + 1) % LAPS;
  ptr[MCLK] := (ptr[MCLK] + 1) % LAPS;
  port := P_IDLE;
  undefine port_tag;
  undefine port_class;
end;

-- Initial state: both sides out of reset, queue empty

startstate
begin
  for x : side do
    in_reset[x] := false;
    resp_reset_pending[x] := false;
    init_reset_pending[x] := false;
    ptr[x] := 0;
    init[x] := I_RUN;
    resp[x] := R_IDLE;
    initial_view(x);
  endfor;
  for c : msg_class do
    credits[c] := grant(c);
    outstanding[c] := 0;
    other_queue[c] := 0;
    delivered[c] := 0;
  endfor;
  pipe_valid := false;
  undefine pipe;
  seen := 0;
  undefine entry_class;
  port := P_IDLE;
  undefine port_tag;
  undefine port_class;
  undefine ram;
  for s : slot do
    ram[s].full := false;
  endfor;
  next_tag := 0;
  expect_tag := 0;
  resets_enabled := true;
end;

-- Link partner and queue write

ruleset c : msg_class; q : queue_id do
  rule "link partner sends a message"
    !in_reset[LCLK] & !pipe_valid & credits[c] > 0
  ==>
  begin
    credits[c] := credits[c] - 1;
    pipe_valid := true;
    pipe.cls := c;
    pipe.queue := q;
  end;
end;

rule "write entry into queue 0"
  pipe_valid & pipe.queue = 0 & running(LCLK)
==>
var s : slot;
begin
  s := ptr[LCLK] % DEPTH;
  assert !ram[s].full "write into an occupied entry";
  ram[s].full := true;
  ram[s].orphan := false;
  ram[s].tag := next_tag;
  ram[s].cls := pipe.cls;
  next_tag := (next_tag + 1) % LAPS;
  entry_class[s] := pipe.cls;
  outstanding[pipe.cls] := outstanding[pipe.cls] + 1;
  ptr[LCLK] := (ptr[LCLK] + 1) % LAPS;
  pipe_valid := false;
  undefine pipe;
end;

-- Queue 1 is reduced to its count of outstanding entries, which its
-- memory controller frees at any time.
rule "write entry into queue 1"
  pipe_valid & pipe.queue = 1 & !in_reset[LCLK]
==>
begin
  other_queue[pipe.cls] := other_queue[pipe.cls] + 1;
  pipe_valid := false;
  undefine pipe;
end;

ruleset c : msg_class do
  rule "queue 1 frees an entry"
    other_queue[c] > 0 & !in_reset[LCLK]
  ==>
  begin
    other_queue[c] := other_queue[c] - 1;
    return_credit(c);
  end;
end;

rule "credit unit sees an entry read"
  (running(LCLK) | (FAULT = 6 & !in_reset[LCLK] & init[LCLK] = I_RUN)) & sees[LCLK].ptr != seen
==>
begin
  assert distance(seen, sees[LCLK].ptr) <= distance(seen, ptr[LCLK]) "read pointer passed the write pointer";
  credit_read_entry();
end;

-- Read side and memory controller

rule "read side presents an entry"
  running(MCLK) & port = P_IDLE & !sees[MCLK].req & sees[MCLK].ptr != ptr[MCLK]
==>
var s : slot;
begin
  assert distance(ptr[MCLK], sees[MCLK].ptr) <= DEPTH "write pointer more than a queue ahead";
  s := ptr[MCLK] % DEPTH;
  assert ram[s].full "stale entry presented";
  assert ram[s].tag = expect_tag "entry presented out of order";
  port_tag := ram[s].tag;
  port_class := ram[s].cls;
  port := P_FIRST;
end;

rule "memory controller takes the first beat"
  !in_reset[MCLK] & port = P_FIRST
==>
begin
  if port_class = RWD then
    port := P_LAST;
  else
    deliver();
  endif;
end;

rule "memory controller takes the last beat"
  !in_reset[MCLK] & port = P_LAST
==>
begin
  deliver();
end;

-- Resets. The link partner is reset with lclk. Pointers and
-- synchronizers keep their values, since only the flush zeroes a
-- pointer. A reset ends only when each side sees the other's flags as
-- they are, because it outlasts a round trip through the synchronizers.

ruleset x : side do
  rule "reset asserted"
    resets_enabled & !in_reset[x]
  ==>
  begin
    in_reset[x] := true;
    resp_reset_pending[x] := resp[x] != R_IDLE;
    init_reset_pending[x] := init[x] = I_RUN | init[x] = I_DONE;
    if x = LCLK then
      for c : msg_class do
        credits[c] := grant(c);
        outstanding[c] := 0;
        other_queue[c] := 0;
        delivered[c] := 0;
      endfor;
      pipe_valid := false;
      undefine pipe;
      seen := 0;
      undefine entry_class;
      for s : slot do
        if ram[s].full then
          ram[s].orphan := true;
        endif;
      endfor;
    else
      port := P_IDLE;
      undefine port_tag;
      undefine port_class;
    endif;
  end;

  -- The reset clears the acknowledge and starts a flush, unless this
  -- side's request is already up, which the reset then joins. Both take
  -- effect in its first cycle, and the other side may see them in
  -- either order.
  rule "reset clears the acknowledge"
    resp_reset_pending[x]
  ==>
  begin
    resp[x] := R_IDLE;
    resp_reset_pending[x] := false;
  end;

  rule "reset starts a flush"
    init_reset_pending[x]
  ==>
  begin
    init[x] := I_ARM;
    init_reset_pending[x] := false;
  end;

  rule "reset released"
    in_reset[x] & !resp_reset_pending[x] & !init_reset_pending[x]
    & (FAULT = 2 | (view_current(LCLK) & view_current(MCLK)))
  ==>
  begin
    in_reset[x] := false;
  end;

  rule "samples the other side"
    !view_current(x)
  ==>
  begin
    sample(x);
    assert !(init[x] = I_RUN & sees[x].ack) "acknowledge without a request";
    assert !(resp[x] = R_IDLE & sees[x].req & sees[x].zeroed & !in_reset[x] & init[x] = I_RUN) "request zeroed without an answer";
  end;

-- Flush started by this side's reset: request, zero, drop the request.
-- Only the drop waits for the reset to end.

  rule "raises its request"
    !init_reset_pending[x] & init[x] = I_ARM & (!sees[x].ack | FAULT = 7)
  ==>
  begin
    init[x] := I_REQ;
  end;

  rule "sees the acknowledge and zeroes its pointer"
    init[x] = I_REQ & sees[x].ack
  ==>
  begin
    zero_pointer(x);
    init[x] := I_HOLD;
  end;

  rule "drops its request"
    !in_reset[x] & init[x] = I_HOLD
  ==>
  begin
    init[x] := I_DONE;
  end;

  rule "sees the acknowledge drop"
    !in_reset[x] & init[x] = I_DONE & !sees[x].ack
  ==>
  begin
    init[x] := I_RUN;
  end;

-- Answer to the other side's request, which is never one whose sender
-- has already zeroed its pointer. The read side first completes a
-- transfer whose first beat is out. The credit unit first counts the
-- entries that the request shows as read, if its own count is valid.

  rule "answers a request"
    !in_reset[x] & resp[x] = R_IDLE
    & sees[x].req & (!sees[x].zeroed | FAULT = 3)
    & (x = LCLK | port = P_IDLE | FAULT = 5)
  ==>
  begin
    if x = LCLK & running(LCLK) & FAULT != 4 then
      while seen != sees[LCLK].ptr do
        credit_read_entry();
      end;
    endif;
    zero_pointer(x);
    resp[x] := R_ZEROED;
  end;

  rule "acknowledges"
    !in_reset[x] & resp[x] = R_ZEROED
  ==>
  begin
    resp[x] := R_ACK;
  end;

  rule "sees the request drop"
    !in_reset[x] & resp[x] = R_ACK & !sees[x].req
  ==>
  begin
    resp[x] := R_IDLE;
  end;
end;

rule "no more resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- Properties

invariant "credits conserved"
  forall c : msg_class do
    credits[c] + in_pipe(c) + outstanding[c] + other_queue[c] = grant(c)
  endforall;

invariant "each entry counted once"
  forall c : msg_class do
    outstanding[c] = live_entries(c) + delivered[c]
  endforall;

invariant "no overflow"
  credits[REQ] + credits[RWD] + in_pipe(REQ) + in_pipe(RWD)
    + live_entries(REQ) + live_entries(RWD) <= DEPTH;

invariant "occupied entries lie between the pointers"
  (running(LCLK) & running(MCLK)) ->
    forall s : slot do
      ram[s].full = (distance(ptr[MCLK], s) < distance(ptr[MCLK], ptr[LCLK])
                     | distance(ptr[MCLK], s + DEPTH) < distance(ptr[MCLK], ptr[LCLK]))
    endforall;

liveness "queue drains and every credit returns"
  running(LCLK) & running(MCLK) & port = P_IDLE & !pipe_valid
  & credits[REQ] = GRANT_REQ & credits[RWD] = GRANT_RWD
  & view_current(LCLK) & view_current(MCLK);
