-- Slot decode to queue write, one rule firing per lclk edge

const
  FAULT : 0;
  LINE_BUFFERS : 2;
  SLOTS : 4;
  HEADERS_PER_BEAT : SLOTS - 2;
  FIFO_DEPTH : 2 * HEADERS_PER_BEAT;
  REQ_TRAFFIC : true;
  LINE_SLOTS : 2;
  LATENCY_REQ : 5;
  LATENCY_RWD_BYPASS : 5;
  LATENCY_RWD : 6;
  DRAIN_LIMIT : 16;

type
  slot_index : 0..SLOTS-1;
  lane_index : 0..HEADERS_PER_BEAT-1;
  channel : 0..1;
  mark : 0..2;
  flit_kind : enum { F_OTHER, F_CACHE };
  slot_kind : enum { S_NONE, S_REQ, S_RWD, S_DATA };
  buffer_id : 0..LINE_BUFFERS-1;
  data_count : 0..LINE_SLOTS;
  row_index : 0..LINE_SLOTS-1;
  fifo_count : 0..FIFO_DEPTH;
  fifo_index : 0..FIFO_DEPTH-1;
  age : 0..15;
  life_state : enum { NOT_SENT, OWES_DATA, IN_FLIGHT, COMMITTED };
  choice : 0..4;
  third_choice : 0..4*(HEADERS_PER_BEAT-2);

  -- kind, channel and mark are as the link sent them; first and last
  -- are filled in by stage A for data slots
  slot : record
    kind : slot_kind;
    ch : channel;
    mark : mark;
    first : boolean;
    last : boolean;
  end;

  -- a flit is reduced to one beat: flit header, message slots, trailer
  beat : record
    valid : boolean;
    slots : array [slot_index] of slot;
  end;

  -- the decode register: the beat's message slots in order
  lanes : record
    valid : boolean;
    lane : array [lane_index] of slot;
  end;

  entry : record
    kind : slot_kind;
    mark : mark;
    buf : buffer_id;
  end;

  fifo : record
    count : fifo_count;
    items : array [fifo_index] of entry;
  end;

  buffer_state : enum { B_FREE, B_FILLING, B_FULL };

  line_buffer : record
    state : buffer_state;
    filled : data_count;
    marks : array [row_index] of mark;
  end;

  -- an entry with its line, in a channel output register or a queue's
  -- staging, where rows counts the rows written
  message : record
    valid : boolean;
    kind : slot_kind;
    mark : mark;
    line : array [row_index] of mark;
    rows : data_count;
  end;

  tracked : record
    life : life_state;
    age : age;
    clean : boolean;
  end;

var
  -- link partner
  link_owed : data_count;
  link_mark : mark;
  marks_sent : mark;

  -- ingress, ungated
  stall : boolean;
  input : beat;

  -- slot decode region
  decode_stall : boolean;
  decoded : lanes;
  owed : data_count;

  -- reassembly region
  fifos : array [channel] of fifo;
  buffers : array [buffer_id] of line_buffer;
  open_buffer : buffer_id;
  out_reg : array [channel] of message;

  -- queue write regions
  staging : array [channel] of message;

  -- reference: marked messages, all on channel 0
  committed : mark;
  track : array [1..2] of tracked;

-- Link partner

-- slot 0 is the flit header and the last slot the trailer
function message_slot(i : slot_index) : boolean;
begin
  return i != 0 & i != SLOTS - 1;
end;

-- Choice for each message slot: 0 empty, 1 channel 0 Req, 2 channel 1
-- RwD, 3 and 4 marked channel 0 Req and RwD.
function choice_kind(k : choice) : slot_kind;
begin
  switch k
  case 0: return S_NONE;
  case 1, 3: return S_REQ;
  else return S_RWD;
  endswitch;
end;

function choice_channel(k : choice) : channel;
begin
  if k = 2 then
    return 1;
  endif;
  return 0;
end;

function choice_marked(k : choice) : boolean;
begin
  return k >= 3;
end;

function kth(j : lane_index; k0 : choice; k1 : choice; k2 : choice) : choice;
begin
  switch j
  case 0: return k0;
  case 1: return k1;
  else return k2;
  endswitch;
end;

-- A slot that the link owes as data must be chosen empty, and at most
-- two messages are ever marked.
function beat_allowed(k0 : choice; k1 : choice; k2 : choice) : boolean;
var owed_now : data_count;
var marks : 0..2+HEADERS_PER_BEAT;
var k : choice;
begin
  owed_now := link_owed;
  marks := marks_sent;
  for j : lane_index do
    k := kth(j, k0, k1, k2);
    if !REQ_TRAFFIC & choice_kind(k) = S_REQ then
      return false;
    endif;
    if owed_now > 0 then
      if k != 0 then
        return false;
      endif;
      owed_now := owed_now - 1;
    else
      if choice_marked(k) then
        marks := marks + 1;
      endif;
      if choice_kind(k) = S_RWD then
        owed_now := LINE_SLOTS;
      endif;
    endif;
  endfor;
  return marks <= 2;
end;

procedure start_tracking(m : mark);
begin
  track[m].life := IN_FLIGHT;
  track[m].age := 0;
  track[m].clean := true;
end;

-- Build the beat and update the link's own count and the reference.
procedure send_beat(k0 : choice; k1 : choice; k2 : choice);
var k : choice;
var m : mark;
begin
  input.valid := true;
  for i : slot_index do
    undefine input.slots[i];
    input.slots[i].kind := S_NONE;
    if message_slot(i) then
      k := kth(i - 1, k0, k1, k2);
      if link_owed > 0 then
        input.slots[i].kind := S_DATA;
        input.slots[i].mark := link_mark;
        link_owed := link_owed - 1;
        if link_owed = 0 then
          if link_mark > 0 then
            start_tracking(link_mark);
          endif;
          undefine link_mark;
        endif;
      elsif k != 0 then
        m := 0;
        if choice_marked(k) then
          marks_sent := marks_sent + 1;
          m := marks_sent;
        endif;
        input.slots[i].kind := choice_kind(k);
        input.slots[i].ch := choice_channel(k);
        input.slots[i].mark := m;
        if choice_kind(k) = S_RWD then
          link_owed := LINE_SLOTS;
          link_mark := m;
          if m > 0 then
            track[m].life := OWES_DATA;
          endif;
        elsif m > 0 then
          start_tracking(m);
        endif;
      endif;
    endif;
  endfor;
end;

-- Stage A: each slot's kind from its format field and the carried count

procedure decode(var out : lanes; b : beat);
var j : 0..HEADERS_PER_BEAT;
begin
  undefine out;
  out.valid := true;
  if FAULT = 1 then
    owed := 0;
  endif;
  j := 0;
  for i : slot_index do
    if message_slot(i) then
      out.lane[j] := b.slots[i];
      if owed > 0 then
        assert b.slots[i].kind = S_DATA "decode takes a header slot for data";
        out.lane[j].first := owed = LINE_SLOTS;
        out.lane[j].last := owed = 1;
        owed := owed - 1;
      else
        assert b.slots[i].kind != S_DATA "decode takes a data slot for a header";
        if b.slots[i].kind = S_RWD then
          owed := LINE_SLOTS;
        endif;
      endif;
      j := j + 1;
    endif;
  endfor;
end;

function opens_line(b : lanes) : boolean;
begin
  if !b.valid then
    return false;
  endif;
  for j : lane_index do
    if b.lane[j].kind = S_RWD then
      return true;
    endif;
  endfor;
  return false;
end;

-- With fault 2 a buffer counts as free once its line is complete,
-- although the line has not yet left for the output register.
function takeable(b : buffer_id) : boolean;
begin
  return buffers[b].state = B_FREE | (FAULT = 2 & buffers[b].state = B_FULL);
end;

function any_buffer_free() : boolean;
begin
  for b : buffer_id do
    if takeable(b) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Reassembly: stage B's lanes write a whole beat in one edge. The
-- beat with an RwD header takes a free buffer for that line.

procedure push(c : channel; e : entry);
begin
  assert fifos[c].count < FIFO_DEPTH "header FIFO overflow";
  fifos[c].items[fifos[c].count] := e;
  fifos[c].count := fifos[c].count + 1;
end;

procedure write_beat(b : lanes);
var e : entry;
var taken : boolean;
begin
  for j : lane_index do
    switch b.lane[j].kind
    case S_REQ:
      undefine e;
      e.kind := S_REQ;
      e.mark := b.lane[j].mark;
      push(b.lane[j].ch, e);
    case S_RWD:
      taken := false;
      for f : buffer_id do
        if !taken & takeable(f) then
          taken := true;
          open_buffer := f;
        endif;
      endfor;
      assert taken "line opened with no free buffer";
      undefine buffers[open_buffer];
      buffers[open_buffer].state := B_FILLING;
      buffers[open_buffer].filled := 0;
      e.kind := S_RWD;
      e.mark := b.lane[j].mark;
      e.buf := open_buffer;
      push(b.lane[j].ch, e);
    case S_DATA:
      assert buffers[open_buffer].state = B_FILLING "data slot with no open line";
      buffers[open_buffer].marks[buffers[open_buffer].filled] := b.lane[j].mark;
      buffers[open_buffer].filled := buffers[open_buffer].filled + 1;
      if b.lane[j].last then
        buffers[open_buffer].state := B_FULL;
      endif;
    else
    endswitch;
  endfor;
end;

-- The channel output register loads the FIFO head when it is empty or
-- being taken, an RwD head only once its line is complete. The head
-- must have been there before this edge, and its line may close in the
-- beat written at this edge, which is the bypass from the lanes. The
-- buffer is released as the line leaves.
procedure load_output(c : channel; heads : fifo_count);
var e : entry;
begin
  if heads = 0 | out_reg[c].valid then
    return;
  endif;
  e := fifos[c].items[0];
  if e.kind = S_RWD then
    if buffers[e.buf].state != B_FULL then
      return;
    endif;
  endif;
  for j : fifo_index do
    if j + 1 < fifos[c].count then
      fifos[c].items[j] := fifos[c].items[j + 1];
    endif;
  endfor;
  fifos[c].count := fifos[c].count - 1;
  undefine fifos[c].items[fifos[c].count];
  undefine out_reg[c];
  out_reg[c].valid := true;
  out_reg[c].kind := e.kind;
  out_reg[c].mark := e.mark;
  if e.kind = S_RWD then
    out_reg[c].line := buffers[e.buf].marks;
    undefine buffers[e.buf];
    buffers[e.buf].state := B_FREE;
  endif;
end;

-- Queue write: an entry taken at one edge writes its header row with
-- data row 0 at the next, and an RwD its data row 1 at the one after.
-- The write pointer advances with the last row, so entries commit in
-- order, at most one a cycle.

function entry_ready(c : channel) : boolean;
begin
  return !(staging[c].valid & staging[c].kind = S_RWD & staging[c].rows = 0);
end;

procedure commit(c : channel; e : message);
begin
  if e.kind = S_RWD then
    for r : row_index do
      assert e.line[r] = e.mark "line written under another header";
    endfor;
  endif;
  if e.mark > 0 then
    assert c = 0 "marked message on the wrong channel";
    assert track[e.mark].life = IN_FLIGHT "message committed twice or before its last beat";
    assert committed + 1 = e.mark "channel order broken";
    committed := e.mark;
    if track[e.mark].clean then
      if e.kind = S_REQ then
        assert track[e.mark].age = LATENCY_REQ "Req latency differs without contention";
      else
        assert track[e.mark].age = LATENCY_RWD | track[e.mark].age = LATENCY_RWD_BYPASS
          "RwD latency differs without contention";
      endif;
    endif;
    track[e.mark].life := COMMITTED;
    undefine track[e.mark].age;
    undefine track[e.mark].clean;
  endif;
end;

procedure write_queue(c : channel; take : boolean);
begin
  if staging[c].valid then
    staging[c].rows := staging[c].rows + 1;
    if staging[c].kind = S_REQ | staging[c].rows = LINE_SLOTS then
      commit(c, staging[c]);
      undefine staging[c];
      staging[c].valid := false;
    endif;
  endif;
  if take then
    staging[c] := out_reg[c];
    staging[c].rows := 0;
    undefine out_reg[c];
    out_reg[c].valid := false;
  endif;
end;

-- Region clock enables: the registered wake is the cache-mem beat in
-- the input register; the live terms are the valid flags of the
-- registers that feed the region and the region's own busy state.

function decode_clocked() : boolean;
begin
  return input.valid | decoded.valid;
end;

function write_clocked(c : channel) : boolean;
begin
  if FAULT = 4 then
    return staging[c].valid;
  endif;
  return out_reg[c].valid | staging[c].valid;
end;

-- Room for one more beat of headers, so that a registered stall is in
-- time. A lone RwD header waiting for its line must stay below it.
function almost_full(c : channel) : boolean;
begin
  return fifos[c].count > FIFO_DEPTH - HEADERS_PER_BEAT;
end;

-- Latency reference: a marked message is clean while no stall has been
-- up and nothing of its channel has held it back.

procedure spoil(m : mark);
begin
  if m > 0 then
    if track[m].life = IN_FLIGHT & track[m].clean then
      track[m].clean := false;
      undefine track[m].age;
    endif;
  endif;
end;

procedure age_tracked();
begin
  for m : 1..2 do
    if track[m].life = IN_FLIGHT & track[m].clean then
      track[m].age := track[m].age + 1;
      if stall then
        spoil(m);
      endif;
    endif;
  endfor;
end;

procedure note_waiting(c : channel; take : boolean);
begin
  for j : fifo_index do
    if j > 0 & j < fifos[c].count then
      spoil(fifos[c].items[j].mark);
    endif;
  endfor;
  if fifos[c].count > 0 & out_reg[c].valid & !take then
    spoil(fifos[c].items[0].mark);
  endif;
  if out_reg[c].valid & !take then
    spoil(out_reg[c].mark);
  endif;
end;

-- One lclk edge. Stages are updated from the output end, so that each
-- reads its input register before that register is overwritten.
procedure edge(send : boolean; k0 : choice; k1 : choice; k2 : choice; egress_full : boolean);
var decode_on : boolean;
var write_on : array [channel] of boolean;
var take : array [channel] of boolean;
var heads : array [channel] of fifo_count;
var old_almost_full : boolean;
var old_buffer_free : boolean;
begin
  decode_on := decode_clocked();
  for c : channel do
    write_on[c] := write_clocked(c);
    take[c] := write_on[c] & out_reg[c].valid & entry_ready(c);
    heads[c] := fifos[c].count;
    note_waiting(c, take[c]);
  endfor;
  old_almost_full := almost_full(0) | almost_full(1);
  old_buffer_free := any_buffer_free();
  age_tracked();

  for c : channel do
    if write_on[c] then
      write_queue(c, take[c]);
    endif;
  endfor;

  if !stall & decoded.valid then
    write_beat(decoded);
  endif;
  for c : channel do
    load_output(c, heads[c]);
  endfor;

  if decode_on & !decode_stall then
    if input.valid then
      decode(decoded, input);
    else
      undefine decoded;
      decoded.valid := false;
    endif;
  endif;

  if !stall then
    undefine input;
    input.valid := false;
    if send then
      send_beat(k0, k1, k2);
    endif;
  endif;

  if FAULT = 3 then
    stall := old_almost_full;
  else
    stall := almost_full(0) | almost_full(1);
  endif;
  if FAULT = 6 then
    stall := stall | egress_full | (opens_line(decoded) & !old_buffer_free);
  else
    stall := stall | egress_full | (opens_line(decoded) & !any_buffer_free());
  endif;
  if decode_on | FAULT != 5 then
    decode_stall := stall;
  endif;
end;

-- Initial state: empty pipeline between flits

procedure initialise();
begin
  link_owed := 0;
  undefine link_mark;
  marks_sent := 0;
  stall := false;
  decode_stall := false;
  undefine input;
  input.valid := false;
  undefine decoded;
  decoded.valid := false;
  owed := 0;
  undefine open_buffer;
  for c : channel do
    fifos[c].count := 0;
    undefine fifos[c].items;
    undefine out_reg[c];
    out_reg[c].valid := false;
    undefine staging[c];
    staging[c].valid := false;
  endfor;
  for b : buffer_id do
    undefine buffers[b];
    buffers[b].state := B_FREE;
  endfor;
  committed := 0;
  for m : 1..2 do
    undefine track[m];
    track[m].life := NOT_SENT;
  endfor;
end;

startstate
begin
  initialise();
end;

-- In each cycle the link offers a cache-mem flit, which is taken while
-- the stall is low, or an idle or CXL.io flit, or nothing; the last two
-- are alike here. The CXL.io output buffer is reduced to an almost-full
-- input that can rise in any cycle.

ruleset k0 : choice; k1 : choice; k2 : third_choice; f : flit_kind; egress_full : boolean do
  rule "lclk edge"
    (f = F_CACHE & !stall & beat_allowed(k0, k1, k2))
    | (f = F_OTHER & k0 = 0 & k1 = 0 & k2 = 0)
  ==>
  begin
    edge(f = F_CACHE, k0, k1, k2, egress_full);
  end;
end;

function drained() : boolean;
begin
  for c : channel do
    if fifos[c].count > 0 | out_reg[c].valid | staging[c].valid then
      return false;
    endif;
  endfor;
  return link_owed = 0 & !input.valid & !decoded.valid;
end;

-- Once the front of the pipeline is empty and the link owes no data,
-- the link may stop, with the egress never full, and everything left
-- must commit within DRAIN_LIMIT edges. The rule runs the drain itself
-- and ends in the initial state, so that it adds no states. A front
-- that never empties is stuck behind a stall, which the deadlock check
-- finds.
rule "link stops and the pipeline drains"
  link_owed = 0 & !input.valid & !decoded.valid
==>
var edges : 0..DRAIN_LIMIT;
begin
  edges := 0;
  while !drained() & edges < DRAIN_LIMIT do
    edge(false, 0, 0, 0, false);
    edges := edges + 1;
  end;
  assert drained() "pipeline does not drain";
  for m : 1..2 do
    assert track[m].life = NOT_SENT | track[m].life = COMMITTED "message lost";
  endfor;
  initialise();
end;

-- Properties

invariant "marked messages commit in order"
  forall m : 1..2 do
    (track[m].life = COMMITTED) = (m <= committed)
  endforall;
