-- ============================================================================
-- l2c_wmb_snoop.m : cycle model of the buffer's snoop hold
-- ============================================================================

-- One rule firing is one core_clk cycle and the rule parameters are the
-- inputs of that cycle. Every register is written once at the end of the
-- rule from values formed on the registers of the cycle. The model follows
-- one SRAM line. It has no L1D line reads and no snoop history, so every DMA
-- access snoops, and L1D holds the line only in the state it starts in.

-- ----------------------------------------------------------------------------
-- Sizes and contract rules
-- ----------------------------------------------------------------------------
const
  BEATS     : 4;
  ROWS      : 2;
  WMB_DEPTH : 1;

  -- The run script changes most rules once and expects a failure.
  SNOOP_HOLD          : true;
  HOLD_UNTIL_GRANT    : true;
  HOLD_FROM_REQUEST   : false;
  OUT_RECHECK         : true;
  ANSWER_AT_FIRST_BEAT : true;

type
  Beat  : 0..BEATS-1;
  Row   : 0..ROWS-1;
  Half  : 0..1;
  Value : 0..1;
  Line  : array [Beat] of Value;
  Seen  : array [Value] of boolean;

  L1State : enum { L1_INVALID, L1_CLEAN, L1_DIRTY, L1_WRITE_BACK };
  L1Line : record
    state : L1State;
    data  : Line;
    next  : Beat;
  end;

  AnswerState : enum { ANSWER_NONE, ANSWER_TAKEN, ANSWER_SENDING };
  Answer : record
    state      : AnswerState;
    invalidate : boolean;
    dirty      : boolean;
    data       : Line;
    next       : Beat;
  end;

  -- posted: a store miss, which orders at the bank; otherwise write-back data
  PortWrite : record
    valid  : boolean;
    beat   : Beat;
    value  : Value;
    posted : boolean;
  end;

  WmbCount : 0..WMB_DEPTH;
  WmbEntry : record
    beat   : Beat;
    value  : Value;
    posted : boolean;
    fresh  : boolean;
  end;

  OutRegister : record
    valid   : boolean;
    taken   : boolean;
    snooped : boolean;
    row     : Row;
    data    : array [Half] of Value;
    mask    : array [Half] of boolean;
    posted  : array [Half] of boolean;
  end;

  Access : record
    write   : boolean;
    value   : Value;
    allowed : Seen;
  end;

  SnoopState : enum { CHECK, REQUEST, RESPONSE, HAND };
  BeatRegister : record
    valid : boolean;
    dirty : boolean;
    last  : boolean;
    data  : Value;
  end;

  RequestKind : enum { DIRTY_ROW, OWN_READ, OWN_WRITE };
  Request : record
    valid   : boolean;
    kind    : RequestKind;
    row     : Row;
    data    : array [Half] of Value;
    allowed : Seen;
  end;

-- ----------------------------------------------------------------------------
-- Registers
-- ----------------------------------------------------------------------------
var
  latest        : Line;
  bank          : Line;
  l1            : L1Line;
  answer        : Answer;

  data_reg      : PortWrite;
  queued_reg    : PortWrite;

  wmb_count     : WmbCount;
  wmb           : array [0..WMB_DEPTH-1] of WmbEntry;
  out           : OutRegister;

  burst_valid   : boolean;
  burst         : Access;
  state         : SnoopState;
  lookup_valid  : boolean;
  lookup_clear  : boolean;
  beat_reg      : BeatRegister;
  spare_reg     : BeatRegister;
  response_ready : boolean;
  snoop_beat    : Beat;
  snoop_half    : Value;
  dirty_seen    : boolean;

  hand_valid    : boolean;
  hand          : Access;

  issue_busy    : boolean;
  issue         : Access;
  issue_held    : boolean;
  issue_wmb_held : boolean;

  request       : Request;
  dirty_held    : boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------
function quiet(): boolean;
begin
  return l1.state != L1_DIRTY & l1.state != L1_WRITE_BACK & answer.state = ANSWER_NONE
       & !data_reg.valid & !queued_reg.valid & wmb_count = 0 & !(out.valid & !out.taken)
       & !burst_valid & !hand_valid & !issue_busy & !request.valid
       & !beat_reg.valid & !spare_reg.valid;
end;

procedure clear_beat(var b: BeatRegister);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_write(var w: PortWrite);
begin
  undefine w;
  w.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
-- L1D starts with the line invalid, clean or dirty. Data is followed in the
-- first and the last beat, one in each dirty row, and stays 0 in the others.
ruleset initial: L1State; first: Value; last: Value do
startstate "reset"
begin
  for b: Beat do
    bank[b] := 0;
  end;
  l1.state := L1_INVALID;
  undefine l1.data;
  undefine l1.next;
  latest := bank;
  if initial = L1_CLEAN then
    l1.state := L1_CLEAN;
    l1.data := bank;
  elsif initial = L1_DIRTY then
    l1.state := L1_DIRTY;
    l1.data := bank;
    l1.data[0] := first;
    l1.data[BEATS-1] := last;
    latest := l1.data;
  end;
  undefine answer;
  answer.state := ANSWER_NONE;

  clear_write(data_reg);
  clear_write(queued_reg);
  wmb_count := 0;
  undefine wmb;
  undefine out;
  out.valid := false;
  out.taken := false;
  out.snooped := false;

  burst_valid := false;
  undefine burst;
  state := CHECK;
  lookup_valid := false;
  lookup_clear := false;
  clear_beat(beat_reg);
  clear_beat(spare_reg);
  response_ready := false;
  snoop_beat := 0;
  undefine snoop_half;
  dirty_seen := false;

  hand_valid := false;
  undefine hand;
  issue_busy := false;
  undefine issue;
  issue_held := false;
  issue_wmb_held := false;
  undefine request;
  request.valid := false;
  dirty_held := false;
end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- l1d_op: 0 none, 1 store of value v to beat b, 2 eviction
-- dma_op: 0 none, 1 read, 2 write of 0, 3 write of 1
-- grant:  0 none, 1 write-merge buffer, 2 DMA port
ruleset l1d_op: 0..2; b: Beat; v: Value; snoop_take: boolean; beat_send: boolean;
        dma_op: 0..3; grant: 0..2 do
rule "core cycle"
  (l1d_op = 1 | (b = 0 & v = 0))
  & (b = 0 | b = BEATS-1)
  & (l1d_op != 1 | l1.state != L1_WRITE_BACK)
  & (l1d_op != 2 | l1.state = L1_CLEAN | l1.state = L1_DIRTY)
  & (!snoop_take | (burst_valid & state = REQUEST & answer.state = ANSWER_NONE
                    & (ANSWER_AT_FIRST_BEAT | l1.state != L1_WRITE_BACK)))
  & (!beat_send | (answer.state != ANSWER_NONE & response_ready
                   & (answer.state = ANSWER_SENDING | l1.state != L1_WRITE_BACK)))
  & (dma_op = 0 | (!burst_valid & !hand_valid & !issue_busy & !request.valid))
  & (grant != 1 | (out.valid & !out.taken & !(OUT_RECHECK & out.snooped)))
  & (grant != 2 | request.valid)
==>
var first_beat    : boolean;
var incoming      : BeatRegister;
var store_miss    : boolean;
var port_valid    : boolean;
var port_write    : PortWrite;
var port_accept   : boolean;

var snoop_busy    : boolean;
var snoop_active  : boolean;
var head_any      : boolean;
var head_hold     : boolean;
var partner       : 0..WMB_DEPTH;
var out_free      : boolean;
var out_load      : boolean;
var out_pending   : boolean;
var out_next      : OutRegister;
var match         : 0..WMB_DEPTH;
var merge         : 0..WMB_DEPTH;
var write_take    : boolean;
var wmb_next      : array [0..WMB_DEPTH-1] of WmbEntry;
var count_next    : 0..WMB_DEPTH;

var pass          : boolean;
var leave         : boolean;
var beat_take     : boolean;
var beat_free     : boolean;
var response_take : boolean;
var spare_next    : boolean;
var snoop_end     : boolean;
var dirty_valid   : boolean;
var hand_load     : boolean;
var hand_ready    : boolean;
var own_go        : boolean;
var request_load  : boolean;
var wmb_busy      : boolean;
var port_busy     : boolean;
var read_value    : Value;
begin
  -- ------------------------------------------------------------------------
  -- L1D: snoop answer, then its own request of the cycle
  -- ------------------------------------------------------------------------
  -- The answer takes the line's state when it starts, and a store of the same
  -- cycle comes after it.
  first_beat := beat_send & answer.state = ANSWER_TAKEN;
  if (ANSWER_AT_FIRST_BEAT & first_beat) | (!ANSWER_AT_FIRST_BEAT & snoop_take) then
    answer.dirty := (l1.state = L1_DIRTY);
    if answer.dirty then
      answer.data := l1.data;
    else
      undefine answer.data;
    end;
    if snoop_take then
      answer.invalidate := burst.write;
    end;
    if answer.invalidate then
      l1.state := L1_INVALID;
      undefine l1.data;
    elsif l1.state = L1_DIRTY then
      l1.state := L1_CLEAN;
    end;
  end;

  undefine incoming;
  incoming.valid := false;
  if beat_send then
    incoming.valid := true;
    incoming.dirty := answer.dirty;
    if answer.dirty then
      incoming.data := answer.data[answer.next];
      incoming.last := (answer.next = BEATS-1);
    else
      incoming.last := true;
    end;
  end;

  -- a store miss that the port cannot take is not issued in this cycle
  store_miss := false;
  if l1d_op = 1 then
    if l1.state = L1_INVALID then
      store_miss := !queued_reg.valid;
    else
      l1.data[b] := v;
      l1.state := L1_DIRTY;
      latest[b] := v;
    end;
  end;

  port_valid := store_miss | l1.state = L1_WRITE_BACK;

  undefine port_write;
  port_write.valid := port_valid;
  if store_miss then
    port_write.beat := b;
    port_write.value := v;
    port_write.posted := true;
  elsif l1.state = L1_WRITE_BACK then
    port_write.beat := l1.next;
    port_write.value := l1.data[l1.next];
    port_write.posted := false;
  end;
  port_accept := port_valid & !queued_reg.valid;

  -- ------------------------------------------------------------------------
  -- Write-merge buffer
  -- ------------------------------------------------------------------------
  if HOLD_FROM_REQUEST then
    snoop_busy := burst_valid & (state = REQUEST | state = RESPONSE);
  else
    snoop_busy := burst_valid & state = RESPONSE
                & (dirty_seen | (beat_reg.valid & beat_reg.dirty));
  end;
  snoop_active := SNOOP_HOLD & (snoop_busy | (HOLD_UNTIL_GRANT & dirty_held));

  head_any  := wmb_count > 0;
  head_hold := head_any & ((wmb[0].fresh & wmb_count = 1) | snoop_active);

  partner := WMB_DEPTH;
  if head_any then
    for i := 0 to WMB_DEPTH-1 do
      if i > 0 & i < wmb_count & partner = WMB_DEPTH then
        if wmb[i].beat / 2 = wmb[0].beat / 2 & wmb[i].beat != wmb[0].beat then
          partner := i;
        end;
      end;
    end;
  end;

  out_free    := !out.valid | out.taken;
  out_load    := out_free & head_any & !head_hold;
  out_pending := out.valid & !out.taken;

  -- youngest entry of the written beat, unless it leaves this cycle
  match := WMB_DEPTH;
  if data_reg.valid then
    for i := 0 to WMB_DEPTH-1 do
      if i < wmb_count then
        if wmb[i].beat = data_reg.beat then
          match := i;
        end;
      end;
    end;
  end;
  merge := match;
  if out_load & (match = 0 | match = partner) then
    merge := WMB_DEPTH;
  end;
  write_take := data_reg.valid & (wmb_count < WMB_DEPTH | merge < WMB_DEPTH);

  -- entries after the cycle, oldest first
  undefine wmb_next;
  count_next := 0;
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count & !(out_load & (i = 0 | i = partner)) then
      wmb_next[count_next] := wmb[i];
      wmb_next[count_next].fresh := false;
      if write_take & i = merge then
        wmb_next[count_next].value := data_reg.value;
        wmb_next[count_next].posted := wmb[i].posted | data_reg.posted;
        wmb_next[count_next].fresh := true;
      end;
      count_next := count_next + 1;
    end;
  end;
  if write_take & merge = WMB_DEPTH then
    wmb_next[count_next].beat := data_reg.beat;
    wmb_next[count_next].value := data_reg.value;
    wmb_next[count_next].posted := data_reg.posted;
    wmb_next[count_next].fresh := true;
    count_next := count_next + 1;
  end;

  out_next := out;
  out_next.taken := (grant = 1);
  if out_free then
    out_next.valid := out_load;
    out_next.snooped := head_any & snoop_active;
    undefine out_next.row;
    undefine out_next.data;
    undefine out_next.mask;
    undefine out_next.posted;
    if out_load then
      out_next.row := wmb[0].beat / 2;
      for h: Half do
        out_next.mask[h] := false;
      end;
      for i := 0 to WMB_DEPTH-1 do
        if i < wmb_count & (i = 0 | i = partner) then
          out_next.mask[wmb[i].beat % 2] := true;
          out_next.data[wmb[i].beat % 2] := wmb[i].value;
          out_next.posted[wmb[i].beat % 2] := wmb[i].posted;
        end;
      end;
    end;
  else
    out_next.snooped := snoop_active;
  end;
  if !out_next.valid then
    undefine out_next.row;
    undefine out_next.data;
    undefine out_next.mask;
    undefine out_next.posted;
    out_next.taken := false;
    out_next.snooped := false;
  end;

  -- ------------------------------------------------------------------------
  -- DMA port: burst check, snoop and hand-over
  -- ------------------------------------------------------------------------
  wmb_busy  := wmb_count > 0 | out_pending;
  port_busy := data_reg.valid | queued_reg.valid;

  pass  := burst_valid & state = CHECK & !dirty_held & lookup_valid & lookup_clear;
  hand_load := burst_valid & state = HAND & !hand_valid;
  leave := hand_load;

  response_take := incoming.valid;
  dirty_valid := burst_valid & state = RESPONSE & beat_reg.valid & beat_reg.dirty & snoop_beat % 2 = 1;
  beat_take := burst_valid & state = RESPONSE & beat_reg.valid
             & (!beat_reg.dirty | snoop_beat % 2 = 0 | !request.valid);
  beat_free := !beat_reg.valid | beat_take;
  spare_next := !beat_free & (spare_reg.valid | response_take);
  snoop_end := beat_take & beat_reg.last;

  -- ------------------------------------------------------------------------
  -- DMA port: issue stage and its request register
  -- ------------------------------------------------------------------------
  own_go := issue_busy & !request.valid & !dirty_valid & !(issue_wmb_held | issue_held);
  hand_ready := !issue_busy | own_go;
  request_load := (dirty_valid & !request.valid) | own_go;

  -- ------------------------------------------------------------------------
  -- Bank: the granted row
  -- ------------------------------------------------------------------------
  if grant = 1 then
    for h: Half do
      if out.mask[h] then
        bank[out.row * 2 + h] := out.data[h];
        if out.posted[h] then
          latest[out.row * 2 + h] := out.data[h];
        end;
      end;
    end;
  end;

  if grant = 2 then
    switch request.kind
    case DIRTY_ROW:
      for h: Half do
        bank[request.row * 2 + h] := request.data[h];
      end;
    case OWN_WRITE:
      bank[0] := request.data[0];
      latest[0] := request.data[0];
    case OWN_READ:
      read_value := bank[0];
      if !request.allowed[read_value] then
        error "DMA read returned stale data";
      end;
    end;
  end;

  -- a DMA read in flight may return any value the line held since its accept
  if burst_valid & !burst.write then
    burst.allowed[latest[0]] := true;
  end;
  if hand_valid & !hand.write then
    hand.allowed[latest[0]] := true;
  end;
  if issue_busy & !issue.write then
    issue.allowed[latest[0]] := true;
  end;
  if request.valid & request.kind = OWN_READ then
    request.allowed[latest[0]] := true;
  end;

  -- ------------------------------------------------------------------------
  -- Register updates
  -- ------------------------------------------------------------------------
  -- request register and the dirty row still held
  if request_load then
    request.valid := true;
    undefine request.data;
    undefine request.allowed;
    if dirty_valid then
      request.kind := DIRTY_ROW;
      request.row := snoop_beat / 2;
      request.data[0] := snoop_half;
      request.data[1] := beat_reg.data;
    elsif issue.write then
      request.kind := OWN_WRITE;
      request.row := 0;
      request.data[0] := issue.value;
    else
      request.kind := OWN_READ;
      request.row := 0;
      request.allowed := issue.allowed;
    end;
    dirty_held := dirty_valid;
  elsif grant = 2 then
    undefine request;
    request.valid := false;
    dirty_held := false;
  end;

  -- issue stage and its registered write checks
  issue_wmb_held := wmb_busy | (issue_busy & hand_valid & hand_ready);
  issue_held := port_busy;
  if hand_valid & hand_ready then
    issue_busy := true;
    issue := hand;
  elsif own_go then
    issue_busy := false;
    undefine issue;
  end;

  if hand_load then
    hand_valid := true;
    hand := burst;
  elsif hand_valid & hand_ready then
    hand_valid := false;
    undefine hand;
  end;

  -- snoop response registers
  if beat_take then
    if snoop_beat % 2 = 0 & beat_reg.dirty then
      snoop_half := beat_reg.data;
    end;
    dirty_seen := dirty_seen | beat_reg.dirty;
    if !snoop_end then
      snoop_beat := snoop_beat + 1;
    end;
  end;
  if beat_free then
    if spare_reg.valid then
      beat_reg := spare_reg;
    else
      beat_reg := incoming;
    end;
  end;
  if spare_next then
    if !spare_reg.valid then
      spare_reg := incoming;
    end;
  else
    clear_beat(spare_reg);
  end;
  response_ready := !spare_next;
  if !beat_reg.valid then
    clear_beat(beat_reg);
  end;

  -- L1D answer beats
  if beat_send then
    if incoming.last then
      undefine answer;
      answer.state := ANSWER_NONE;
    else
      answer.state := ANSWER_SENDING;
      answer.next := answer.next + 1;
    end;
  end;
  if snoop_take then
    answer.state := ANSWER_TAKEN;
    answer.next := 0;
    if ANSWER_AT_FIRST_BEAT then
      answer.invalidate := burst.write;
      undefine answer.dirty;
      undefine answer.data;
    end;
  end;

  -- burst register, state and lookup registers
  lookup_valid := burst_valid & !leave;
  lookup_clear := !wmb_busy & !port_busy;
  switch state
  case CHECK:
    if pass then
      state := REQUEST;
      snoop_beat := 0;
      dirty_seen := false;
      undefine snoop_half;
    end;
  case REQUEST:
    if snoop_take then
      state := RESPONSE;
    end;
  case RESPONSE:
    if snoop_end then
      state := HAND;
    end;
  case HAND:
    if hand_load then
      state := CHECK;
    end;
  end;
  if leave then
    burst_valid := false;
    undefine burst;
  end;
  if dma_op != 0 & !burst_valid then
    burst_valid := true;
    burst.write := (dma_op >= 2);
    if dma_op >= 2 then
      burst.value := dma_op - 2;
      undefine burst.allowed;
    else
      undefine burst.value;
      for w: Value do
        burst.allowed[w] := (w = latest[0]);
      end;
    end;
  end;

  -- write-merge buffer
  wmb := wmb_next;
  wmb_count := count_next;
  out := out_next;

  -- L1 port registers
  if !data_reg.valid | write_take then
    if queued_reg.valid then
      data_reg := queued_reg;
    elsif port_accept then
      data_reg := port_write;
    else
      clear_write(data_reg);
    end;
    clear_write(queued_reg);
  elsif port_accept then
    queued_reg := port_write;
  end;

  -- L1D write-back and eviction
  if port_accept & l1.state = L1_WRITE_BACK then
    if l1.next = BEATS-1 then
      l1.state := L1_INVALID;
      undefine l1.data;
      undefine l1.next;
    else
      l1.next := l1.next + 1;
    end;
  end;
  if l1d_op = 2 then
    if l1.state = L1_DIRTY then
      l1.state := L1_WRITE_BACK;
      l1.next := 0;
    else
      l1.state := L1_INVALID;
      undefine l1.data;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "L1D holds the latest data"
  (l1.state != L1_CLEAN & l1.state != L1_DIRTY) | l1.data = latest;

invariant "the bank holds the latest data once nothing is in flight"
  !quiet() | bank = latest;

liveness "every request completes"
  quiet();
