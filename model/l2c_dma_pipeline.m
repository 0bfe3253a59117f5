-- ============================================================================
-- l2c_dma_pipeline.m : cycle model of the DMA snoop pipeline
-- ============================================================================

-- One rule firing is one core_clk cycle. The rule parameters are the inputs
-- of that cycle, every query between units is combinational on the registers,
-- and every register is written once at the end of the rule. Lines are in the
-- SRAM window. A dirty snoop response takes two cycles and an L1D line one.
-- The DMA port registers its history lookup, its query answers and the L1D
-- accepts, as the RTL does, so a burst passes in the cycle after its lookup.

-- ----------------------------------------------------------------------------
-- Sizes and contract rules
-- ----------------------------------------------------------------------------
const
  LINES          : 1;
  HISTORY        : 1;
  WMB_DEPTH      : 1;
  DMA_DEPTH      : 1;
  TRACK_DEPTH    : 2;
  BANK_DEPTH     : 2;

  -- The run script clears most rules once and expects the model to fail.
  BUSY_FROM_LOOKUP         : true;
  LOOKUP_SEES_ACCEPT       : true;
  RECORD_SEES_ACCEPT       : true;
  TAINT_FROM_LOOKUP        : true;
  BUSY_UNTIL_WRITE_BACK    : true;
  WMB_WAITS_FOR_SNOOP      : true;
  WRITE_REGISTER_IN_QUERY  : true;
  L1D_READ_WAITS_FOR_DMA   : true;
  DMA_WAITS_FOR_WMB        : true;
  SEND_WAITS_FOR_WMB       : true;
  DMA_RESET                : true;

type
  Line     : 0..LINES-1;
  Value    : 0..1;
  ValueSet : array [Value] of boolean;

  L1State  : enum { L1_INVALID, L1_CLEAN, L1_DIRTY };
  L1Line : record
    state : L1State;
    data  : Value;
  end;

  MissStage : enum { MISS_NONE, MISS_WAIT, MISS_SENT, MISS_RETURN };
  Miss : record
    stage : MissStage;
    data  : Value;
  end;

  -- posted: a store miss, ordered when it leaves the buffer for the bank
  WriteReg : record
    valid  : boolean;
    line   : Line;
    data   : Value;
    posted : boolean;
  end;

  WmbCount : 0..WMB_DEPTH;
  WmbEntry : record
    line   : Line;
    data   : Value;
    posted : boolean;
  end;

  DmaCount : 0..DMA_DEPTH;
  DmaBurst : record
    write   : boolean;
    line    : Line;
    data    : Value;
    allowed : ValueSet;
  end;

  SnoopStage : enum { CHECK, REQUEST, RESPONSE, HAND };
  BurstReg : record
    valid   : boolean;
    stage   : SnoopStage;
    burst   : DmaBurst;
    live    : boolean;
    taint   : boolean;
    entry   : 0..TRACK_DEPTH-1;
    beat    : 0..1;
    dirty   : boolean;
    held    : boolean;
    data    : Value;
  end;

  HandReg : record
    valid : boolean;
    burst : DmaBurst;
    entry : 0..TRACK_DEPTH-1;
  end;

  TrackEntry : record
    valid   : boolean;
    line    : Line;
    pending : 0..2;
    issued  : boolean;
    snooped : boolean;
  end;

  HistEntry : record
    valid : boolean;
    line  : Line;
  end;

  Source : enum { FROM_L1D, FROM_WMB, FROM_DMA, FROM_SNOOP };
  BankCount : 0..BANK_DEPTH;
  BankReq : record
    source  : Source;
    write   : boolean;
    line    : Line;
    data    : Value;
    entry   : 0..TRACK_DEPTH-1;
    live    : boolean;
    allowed : ValueSet;
  end;

-- ----------------------------------------------------------------------------
-- Registers
-- ----------------------------------------------------------------------------
var
  latest      : array [Line] of Value;
  l1          : array [Line] of L1Line;
  miss        : array [Line] of Miss;
  wreg        : WriteReg;
  wmb_count   : WmbCount;
  wmb         : array [0..WMB_DEPTH-1] of WmbEntry;
  dma_count   : DmaCount;
  dma_queue   : array [0..DMA_DEPTH-1] of DmaBurst;
  burst       : BurstReg;
  hand        : HandReg;
  track       : array [0..TRACK_DEPTH-1] of TrackEntry;
  history     : array [0..HISTORY-1] of HistEntry;
  hist_next   : 0..HISTORY-1;
  bank_count  : BankCount;
  bank_queue  : array [0..BANK_DEPTH-1] of BankReq;
  sram        : array [Line] of Value;

  accept_valid   : boolean;
  accept_line    : Line;
  lookup_valid   : boolean;
  lookup_clear   : boolean;
  lookup_known   : boolean;
  record_pending : boolean;
  record_line    : Line;
  issue_wait     : boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------
function wmb_holds(l: Line): boolean;
begin
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count then
      if wmb[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function history_hit(l: Line): boolean;
begin
  for i := 0 to HISTORY-1 do
    if history[i].valid & history[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function dma_line_busy(l: Line): boolean;
begin
  for e := 0 to TRACK_DEPTH-1 do
    if track[e].valid & track[e].line = l then
      if BUSY_FROM_LOOKUP | track[e].issued | track[e].snooped then
        return true;
      end;
    end;
  end;
  return false;
end;

function l1d_line_busy(l: Line): boolean;
begin
  if miss[l].stage != MISS_NONE then
    return true;
  end;
  if WRITE_REGISTER_IN_QUERY & wreg.valid & wreg.line = l then
    return true;
  end;
  return false;
end;

function write_held(l: Line): boolean;
begin
  return wmb_holds(l) | (WRITE_REGISTER_IN_QUERY & wreg.valid & wreg.line = l);
end;

-- The buffer holds a line from a dirty snoop answer until its row is queued.
function snoop_busy(l: Line): boolean;
begin
  return burst.valid & burst.burst.line = l & burst.stage = RESPONSE & burst.dirty;
end;

function free_track(): 0..TRACK_DEPTH;
begin
  for e := 0 to TRACK_DEPTH-1 do
    if !track[e].valid then
      return e;
    end;
  end;
  return TRACK_DEPTH;
end;

function quiet(): boolean;
begin
  for l: Line do
    if miss[l].stage != MISS_NONE then
      return false;
    end;
  end;
  for e := 0 to TRACK_DEPTH-1 do
    if track[e].valid then
      return false;
    end;
  end;
  return !wreg.valid & wmb_count = 0 & dma_count = 0 & !burst.valid & !hand.valid
       & bank_count = 0;
end;

-- ----------------------------------------------------------------------------
-- Latest value and the bank queue
-- ----------------------------------------------------------------------------
procedure order_write(l: Line; v: Value);
begin
  latest[l] := v;
  for i := 0 to DMA_DEPTH-1 do
    if i < dma_count then
      if !dma_queue[i].write & dma_queue[i].line = l then
        dma_queue[i].allowed[v] := true;
      end;
    end;
  end;
  if burst.valid then
    if !burst.burst.write & burst.burst.line = l then
      burst.burst.allowed[v] := true;
    end;
  end;
  if hand.valid then
    if !hand.burst.write & hand.burst.line = l then
      hand.burst.allowed[v] := true;
    end;
  end;
  for i := 0 to BANK_DEPTH-1 do
    if i < bank_count then
      if bank_queue[i].source = FROM_DMA & !bank_queue[i].write & bank_queue[i].line = l then
        bank_queue[i].allowed[v] := true;
      end;
    end;
  end;
end;

procedure push_bank(s: Source; w: boolean; l: Line; v: Value; e: 0..TRACK_DEPTH-1; a: ValueSet);
begin
  assert bank_count < BANK_DEPTH "bank queue overflow";
  bank_queue[bank_count].source := s;
  bank_queue[bank_count].write := w;
  bank_queue[bank_count].line := l;
  bank_queue[bank_count].data := v;
  bank_queue[bank_count].entry := e;
  bank_queue[bank_count].live := true;
  bank_queue[bank_count].allowed := a;
  if s != FROM_DMA | w then
    undefine bank_queue[bank_count].allowed;
  end;
  if !w then
    undefine bank_queue[bank_count].data;
  end;
  if s != FROM_DMA & s != FROM_SNOOP then
    undefine bank_queue[bank_count].entry;
  end;
  bank_count := bank_count + 1;
end;

procedure track_free(e: 0..TRACK_DEPTH-1);
begin
  for i := 0 to BANK_DEPTH-1 do
    if i < bank_count then
      if bank_queue[i].source = FROM_SNOOP & bank_queue[i].entry = e then
        bank_queue[i].live := false;
      end;
    end;
  end;
  undefine track[e];
  track[e].valid := false;
end;

procedure track_done(e: 0..TRACK_DEPTH-1);
begin
  if !track[e].valid | track[e].pending = 0 then
    error "bank completion for a DMA entry with nothing pending";
  end;
  track[e].pending := track[e].pending - 1;
  if track[e].pending = 0 & track[e].issued then
    undefine track[e];
    track[e].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for l: Line do
    latest[l] := 0;
    sram[l] := 0;
    l1[l].state := L1_INVALID;
    undefine l1[l].data;
    miss[l].stage := MISS_NONE;
    undefine miss[l].data;
  end;
  wreg.valid := false;
  undefine wreg.line;
  undefine wreg.data;
  wmb_count := 0;
  undefine wmb;
  dma_count := 0;
  undefine dma_queue;
  undefine burst;
  burst.valid := false;
  undefine hand;
  hand.valid := false;
  for e := 0 to TRACK_DEPTH-1 do
    undefine track[e];
    track[e].valid := false;
  end;
  for i := 0 to HISTORY-1 do
    history[i].valid := false;
    undefine history[i].line;
  end;
  hist_next := 0;
  bank_count := 0;
  undefine bank_queue;
  accept_valid := false;
  undefine accept_line;
  lookup_valid := false;
  lookup_clear := false;
  lookup_known := false;
  record_pending := false;
  undefine record_line;
  issue_wait := false;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- l1d_op: 0 none, 1 line read, 2 write of 0, 3 write of 1, 4 eviction
-- dma_op: 0 none, 1 read, 2 write of 0, 3 write of 1 (out of the DMA FIFO)
-- A cycle with the DMA reset asserted has no other input, and a cycle without
-- it can take any input: this halves the rules and keeps every reset window.
ruleset l1d_op: 0..4; l1d_line: Line; dma_op: 0..3; dma_line: Line;
        snoop_ready: boolean; bank_go: boolean; beat_go: boolean; dma_reset: boolean do
rule "core cycle"
  -- a well-behaved L1D issues a port request only for a line it can use
  (l1d_op != 1 | (l1[l1d_line].state = L1_INVALID & miss[l1d_line].stage = MISS_NONE))
  & (l1d_op < 2 | l1d_op > 3 | l1[l1d_line].state != L1_INVALID
     | (miss[l1d_line].stage = MISS_NONE & !wreg.valid))
  & (l1d_op != 4 | (l1[l1d_line].state = L1_CLEAN
     | (l1[l1d_line].state = L1_DIRTY & !wreg.valid)))
  & (dma_op = 0 | (dma_count < DMA_DEPTH & !dma_reset))
  & (!dma_reset | (DMA_RESET & (dma_count > 0 | burst.valid | hand.valid)
                   & l1d_op = 0 & dma_op = 0 & !snoop_ready & !bank_go & !beat_go))
  & (l1d_line = 0 | l1d_op != 0)
  & (dma_line = 0 | dma_op != 0)
  & (!snoop_ready | (burst.valid & burst.stage = REQUEST))
  & (!bank_go | bank_count > 0)
  & (!beat_go | exists l: Line do miss[l].stage = MISS_RETURN end)
==>
var accept_read   : boolean;
var accept_write  : boolean;
var accept_hit    : boolean;
var direct        : boolean;
var hand_load     : boolean;
var record_now    : boolean;
var drop_end      : boolean;
var clear_next    : boolean;
var known_next    : boolean;
var wait_next     : boolean;
var write_data    : Value;
var pass          : boolean;
var skip          : boolean;
var snoop_taken   : boolean;
var snoop_end     : boolean;
var dirty_row     : boolean;
var hand_go       : boolean;
var wmb_go        : boolean;
var wreg_go       : boolean;
var send          : array [Line] of boolean;
var head          : BankReq;
var entry         : 0..TRACK_DEPTH;
var merged        : boolean;
var room          : 0..BANK_DEPTH;
var taint_set     : boolean;
var none          : ValueSet;
begin
  for v: Value do
    none[v] := false;
  end;

  -- ------------------------------------------------------------------------
  -- Combinational decisions on the registers of this cycle
  -- ------------------------------------------------------------------------
  accept_read  := (l1d_op = 1);
  accept_write := (l1d_op = 2 | l1d_op = 3) & l1[l1d_line].state = L1_INVALID;
  accept_hit   := accept_valid & burst.valid & accept_line = burst.burst.line;

  -- bank queue slots are shared in a fixed order: snoop rows, DMA, buffer, L1D
  room := BANK_DEPTH - bank_count;
  if bank_go & bank_count > 0 then
    room := room + 1;
  end;

  snoop_end := burst.valid & burst.stage = RESPONSE
             & (!burst.dirty | burst.beat = 1);
  dirty_row := snoop_end & burst.dirty;
  if dirty_row & room = 0 then
    snoop_end := false;
    dirty_row := false;
  end;
  if dirty_row then
    room := room - 1;
  end;
  -- The record is written one cycle after the snoop ends, and an accept seen
  -- in either cycle cancels it.
  record_now := record_pending & !(RECORD_SEES_ACCEPT & accept_valid & accept_line = record_line);

  -- the issue stage's check of the buffer and the L1 port is registered
  hand_go := hand.valid & room > 0 & !(SEND_WAITS_FOR_WMB & issue_wait);
  if hand_go then
    room := room - 1;
  end;

  entry := free_track();
  pass := burst.valid & burst.stage = CHECK & burst.live & entry < TRACK_DEPTH
        & lookup_valid & lookup_clear
        & !(LOOKUP_SEES_ACCEPT & accept_hit);
  skip := pass & lookup_known;
  direct := skip & !hand.valid;
  hand_load := burst.valid & burst.stage = HAND & burst.live & !hand.valid;
  drop_end := burst.valid & burst.stage = HAND & !burst.live;

  -- lookup and issue checks, registered at the end of the cycle
  clear_next := false;
  known_next := false;
  if burst.valid then
    clear_next := !(DMA_WAITS_FOR_WMB & wmb_holds(burst.burst.line))
                 & !l1d_line_busy(burst.burst.line);
    known_next := history_hit(burst.burst.line);
  end;
  if hand.valid then
    wait_next := write_held(hand.burst.line);
  elsif burst.valid then
    wait_next := write_held(burst.burst.line);
  else
    wait_next := false;
  end;

  snoop_taken := burst.valid & burst.stage = REQUEST & snoop_ready;

  -- an accept after the lookup (fixed rule) or after the snoop (as first written)
  taint_set := accept_hit & burst.valid
             & (burst.stage = RESPONSE | (TAINT_FROM_LOOKUP & burst.stage = REQUEST));

  wmb_go := wmb_count > 0 & room > 0
          & !(WMB_WAITS_FOR_SNOOP & snoop_busy(wmb[0].line));
  if wmb_go then
    room := room - 1;
  end;

  for l: Line do
    send[l] := miss[l].stage = MISS_WAIT & room > 0
             & !wmb_holds(l)
             & !(L1D_READ_WAITS_FOR_DMA & dma_line_busy(l));
    if send[l] then
      room := room - 1;
    end;
  end;

  wreg_go := wreg.valid & (wmb_count < WMB_DEPTH | wmb_go | wmb_holds(wreg.line));

  -- ------------------------------------------------------------------------
  -- Bank: the head request is done
  -- ------------------------------------------------------------------------
  if bank_go & bank_count > 0 then
    head := bank_queue[0];
    for i := 0 to BANK_DEPTH-1 do
      if i + 1 < BANK_DEPTH then
        bank_queue[i] := bank_queue[i+1];
      end;
    end;
    undefine bank_queue[BANK_DEPTH-1];
    bank_count := bank_count - 1;

    if head.write then
      sram[head.line] := head.data;
    end;
    switch head.source
    case FROM_L1D:
      if miss[head.line].stage != MISS_SENT then
        error "line data for an L1D read that was not sent";
      end;
      miss[head.line].stage := MISS_RETURN;
      miss[head.line].data := sram[head.line];
    case FROM_DMA:
      if !head.write & head.live then
        if !head.allowed[sram[head.line]] then
          error "DMA read returned stale data";
        end;
      end;
      track_done(head.entry);
    case FROM_SNOOP:
      if head.live then
        track_done(head.entry);
      end;
    else
    end;
  end;

  -- ------------------------------------------------------------------------
  -- L1D: line beats, port requests, hits, evictions
  -- ------------------------------------------------------------------------
  for l: Line do
    if beat_go & miss[l].stage = MISS_RETURN then
      if l1[l].state != L1_INVALID then
        error "line delivered to a valid L1D line";
      end;
      l1[l].state := L1_CLEAN;
      l1[l].data := miss[l].data;
      miss[l].stage := MISS_NONE;
      undefine miss[l].data;
    end;
  end;

  for l: Line do
    if send[l] then
      push_bank(FROM_L1D, false, l, 0, 0, none);
      miss[l].stage := MISS_SENT;
    end;
  end;

  if wmb_go then
    push_bank(FROM_WMB, true, wmb[0].line, wmb[0].data, 0, none);
    if wmb[0].posted then
      order_write(wmb[0].line, wmb[0].data);
    end;
    for i := 0 to WMB_DEPTH-1 do
      if i + 1 < WMB_DEPTH then
        wmb[i] := wmb[i+1];
      end;
    end;
    undefine wmb[WMB_DEPTH-1];
    wmb_count := wmb_count - 1;
  end;

  if wreg_go then
    merged := false;
    for i := 0 to WMB_DEPTH-1 do
      if i < wmb_count then
        if wmb[i].line = wreg.line then
          wmb[i].data := wreg.data;
          wmb[i].posted := wmb[i].posted | wreg.posted;
          merged := true;
        end;
      end;
    end;
    if !merged then
      wmb[wmb_count].line := wreg.line;
      wmb[wmb_count].data := wreg.data;
      wmb[wmb_count].posted := wreg.posted;
      wmb_count := wmb_count + 1;
    end;
    wreg.valid := false;
    undefine wreg.line;
    undefine wreg.data;
    undefine wreg.posted;
  end;

  if accept_read then
    miss[l1d_line].stage := MISS_WAIT;
  end;

  if l1d_op = 2 | l1d_op = 3 then
    write_data := l1d_op - 2;
    if accept_write then
      wreg.valid := true;
      wreg.line := l1d_line;
      wreg.data := write_data;
      wreg.posted := true;
    else
      l1[l1d_line].data := write_data;
      l1[l1d_line].state := L1_DIRTY;
      order_write(l1d_line, write_data);
    end;
  end;

  if l1d_op = 4 then
    if l1[l1d_line].state = L1_DIRTY then
      wreg.valid := true;
      wreg.line := l1d_line;
      wreg.data := l1[l1d_line].data;
      wreg.posted := false;
    end;
    l1[l1d_line].state := L1_INVALID;
    undefine l1[l1d_line].data;
  end;

  -- ------------------------------------------------------------------------
  -- DMA port: hand-over, snoop, lookup
  -- ------------------------------------------------------------------------
  if hand_go then
    if hand.burst.write then
      push_bank(FROM_DMA, true, hand.burst.line, hand.burst.data, hand.entry, hand.burst.allowed);
      order_write(hand.burst.line, hand.burst.data);
    else
      push_bank(FROM_DMA, false, hand.burst.line, 0, hand.entry, hand.burst.allowed);
    end;
    track[hand.entry].issued := true;
    hand.valid := false;
    undefine hand.burst;
    undefine hand.entry;
  end;

  if dirty_row then
    push_bank(FROM_SNOOP, true, burst.burst.line, burst.data, burst.entry, none);
  end;

  -- history: the registered accept removes a record, then a new one is kept
  if accept_valid then
    for i := 0 to HISTORY-1 do
      if history[i].valid & history[i].line = accept_line then
        history[i].valid := false;
        undefine history[i].line;
      end;
    end;
  end;
  if record_now then
    if !history_hit(record_line) then
      history[hist_next].valid := true;
      history[hist_next].line := record_line;
      if hist_next = HISTORY-1 then
        hist_next := 0;
      else
        hist_next := hist_next + 1;
      end;
    end;
  end;
  record_pending := snoop_end & !burst.held & !burst.taint & !(RECORD_SEES_ACCEPT & accept_hit);
  if record_pending then
    record_line := burst.burst.line;
  else
    undefine record_line;
  end;

  if burst.valid & burst.stage = RESPONSE & !snoop_end then
    burst.beat := 1;
  end;

  if snoop_taken then
    burst.dirty := (l1[burst.burst.line].state = L1_DIRTY);
    if burst.dirty then
      burst.data := l1[burst.burst.line].data;
      track[burst.entry].pending := track[burst.entry].pending + 1;
    end;
    if burst.burst.write then
      l1[burst.burst.line].state := L1_INVALID;
      undefine l1[burst.burst.line].data;
    elsif burst.dirty then
      l1[burst.burst.line].state := L1_CLEAN;
    end;
    burst.held := (l1[burst.burst.line].state != L1_INVALID);
    track[burst.entry].snooped := true;
    burst.stage := RESPONSE;
    burst.beat := 0;
    if !TAINT_FROM_LOOKUP then
      burst.taint := false;
    end;
  end;

  if taint_set & burst.valid then
    burst.taint := true;
  end;

  if pass then
    track[entry].valid := true;
    track[entry].line := burst.burst.line;
    track[entry].pending := 1;
    track[entry].issued := false;
    track[entry].snooped := false;
    burst.entry := entry;
    burst.taint := false;
    if direct then
      hand.valid := true;
      hand.burst := burst.burst;
      hand.entry := entry;
    elsif skip then
      burst.stage := HAND;
    else
      burst.stage := REQUEST;
    end;
  end;

  if snoop_end then
    burst.stage := HAND;
  end;

  if hand_load then
    hand.valid := true;
    hand.burst := burst.burst;
    hand.entry := burst.entry;
  end;

  if drop_end then
    -- the dropped access leaves only its snoop rows behind
    track[burst.entry].issued := true;
    track[burst.entry].pending := track[burst.entry].pending - 1;
    if track[burst.entry].pending = 0 | !BUSY_UNTIL_WRITE_BACK then
      track_free(burst.entry);
    end;
  end;

  -- lookup registers of the burst that stays in the check stage
  lookup_valid := burst.valid & !direct & !hand_load & !drop_end & burst.stage = CHECK;
  lookup_clear := lookup_valid & clear_next;
  lookup_known := lookup_valid & known_next;
  issue_wait := wait_next;

  -- the burst register is freed by a direct hand-over or in its hand stage
  if direct | hand_load | drop_end then
    undefine burst;
    burst.valid := false;
  end;

  -- ------------------------------------------------------------------------
  -- DMA FIFO to the burst register, and the DMA reset
  -- ------------------------------------------------------------------------
  if !burst.valid & dma_count > 0 then
    burst.valid := true;
    burst.stage := CHECK;
    burst.burst := dma_queue[0];
    burst.live := true;
    burst.taint := false;
    for i := 0 to DMA_DEPTH-1 do
      if i + 1 < DMA_DEPTH then
        dma_queue[i] := dma_queue[i+1];
      end;
    end;
    undefine dma_queue[DMA_DEPTH-1];
    dma_count := dma_count - 1;
  end;

  if dma_op != 0 then
    dma_queue[dma_count].write := (dma_op >= 2);
    dma_queue[dma_count].line := dma_line;
    if dma_op >= 2 then
      dma_queue[dma_count].data := dma_op - 2;
      undefine dma_queue[dma_count].allowed;
    else
      undefine dma_queue[dma_count].data;
      for v: Value do
        dma_queue[dma_count].allowed[v] := (v = latest[dma_line]);
      end;
    end;
    dma_count := dma_count + 1;
  end;

  accept_valid := accept_read;
  if accept_read then
    accept_line := l1d_line;
  else
    undefine accept_line;
  end;

  if dma_reset then
    dma_count := 0;
    undefine dma_queue;
    if burst.valid then
      if burst.stage = CHECK then
        undefine burst;
        burst.valid := false;
        lookup_valid := false;
        lookup_clear := false;
        lookup_known := false;
      else
        burst.live := false;
      end;
    end;
    if hand.valid then
      -- an access not yet issued to its bank is dropped
      track[hand.entry].issued := true;
      track[hand.entry].pending := track[hand.entry].pending - 1;
      if track[hand.entry].pending = 0 | !BUSY_UNTIL_WRITE_BACK then
        track_free(hand.entry);
      end;
      undefine hand;
      hand.valid := false;
    end;
    for i := 0 to BANK_DEPTH-1 do
      if i < bank_count then
        if bank_queue[i].source = FROM_DMA then
          bank_queue[i].live := false;
        end;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "L1D holds the latest data"
  forall l: Line do
    l1[l].state = L1_INVALID | l1[l].data = latest[l]
  end;

invariant "history record only for a line L1D does not hold"
  forall i: 0..HISTORY-1 do
    !history[i].valid | l1[history[i].line].state = L1_INVALID
  end;

liveness "every request completes"
  quiet();
