-- ============================================================================
-- l2c_message.m : message model of snoops, write merging and victims
-- ============================================================================

-- Line 0 lies in the SRAM window and is reached by DMA and L1D. Line 1 is
-- cacheable and is the only line of its set that the model follows, so its
-- eviction stands for a miss of any other line of that set. The two lines
-- share nothing but the capacity of the write-merge buffer, so each run
-- follows one of them: both together run far past five minutes.

-- ----------------------------------------------------------------------------
-- Sizes and contract rules
-- ----------------------------------------------------------------------------
const
  SRAM_LINE    : 0;
  CACHE_LINE   : 1;
  FIRST_LINE   : 0;
  LAST_LINE    : 0;
  WMB_DEPTH    : 1;
  QUEUE_DEPTH  : 2;
  DMA_DEPTH    : 1;
  MEM_DEPTH    : 2;

  -- The run script clears each rule once and expects the model to fail.
  HOLD_READ_BEHIND_VICTIM  : true;
  SNOOP_WAITS_FOR_L1D_READ : true;
  L1D_READ_WAITS_FOR_DMA   : true;
  BUSY_FROM_HISTORY_LOOKUP : true;
  BUSY_UNTIL_WRITE_BACK    : true;
  ACCEPT_CLEARS_RECORD     : true;
  NO_RECORD_AFTER_ACCEPT   : true;
  WRITE_BACK_ON_ITS_OWN    : true;
  DMA_WAITS_FOR_WMB        : true;
  L1D_READ_WAITS_FOR_WMB   : true;
  WMB_WAITS_FOR_SNOOP      : true;

type
  Line       : 0..1;
  Part       : 0..1;
  Value      : 0..1;
  Data       : array [Part] of Value;
  Mask       : array [Part] of boolean;
  Allowed    : array [Part] of array [Value] of boolean;

  L1State    : enum { L1_INVALID, L1_CLEAN, L1_DIRTY };
  ReadStage  : enum { READ_NONE, READ_ACCEPTED, READ_SENT, READ_RETURNED, READ_RETURNING };

  L1Line : record
    state : L1State;
    data  : Data;
  end;

  L1Read : record
    stage : ReadStage;
    data  : Data;
  end;

  WmbCount   : 0..WMB_DEPTH;
  WmbEntry : record
    line : Line;
    mask : Mask;
    data : Data;
  end;

  Source     : enum { FROM_L1D, FROM_WMB, FROM_DMA, FROM_SNOOP };
  QueueCount : 0..QUEUE_DEPTH;
  BankRequest : record
    source : Source;
    write  : boolean;
    mask   : Mask;
    data   : Data;
    orphan : boolean;
  end;
  BankQueue : record
    count : QueueCount;
    entry : array [0..QUEUE_DEPTH-1] of BankRequest;
  end;

  DmaStage   : enum { DMA_QUEUED, DMA_SKIP, DMA_NEED_SNOOP, DMA_SNOOPING, DMA_READY, DMA_SENT };
  DmaCount   : 0..DMA_DEPTH;
  DmaEntry : record
    write   : boolean;
    stage   : DmaStage;
    value   : Value;
    allowed : Allowed;
    carry   : boolean;
    carried : Data;
  end;

  SnoopState : enum { SNOOP_IDLE, SNOOP_REQUEST, SNOOP_RESPONSE };
  Snoop : record
    state          : SnoopState;
    invalidate     : boolean;
    accepted_after : boolean;
    owner_live     : boolean;
    dirty          : boolean;
    held           : boolean;
    data           : Data;
  end;

  MemCount    : 0..MEM_DEPTH;
  MemRequest : record
    write : boolean;
    data  : Data;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  latest      : array [Line] of Data;
  l1          : array [Line] of L1Line;
  l1_read     : array [Line] of L1Read;
  wmb_count   : WmbCount;
  wmb         : array [0..WMB_DEPTH-1] of WmbEntry;
  queue       : array [Line] of BankQueue;
  sram_data   : Data;
  l2_valid    : boolean;
  l2_dirty    : boolean;
  l2_data     : Data;
  parked      : boolean;
  fetch_due   : boolean;
  victim_due  : boolean;
  victim      : Data;
  mem_count   : MemCount;
  mem_queue   : array [0..MEM_DEPTH-1] of MemRequest;
  mem_data    : Data;
  refill_due  : boolean;
  refill_data : Data;
  dma_count   : DmaCount;
  dma         : array [0..DMA_DEPTH-1] of DmaEntry;
  snoop       : Snoop;
  record_held : boolean;

-- ----------------------------------------------------------------------------
-- Queries between units
-- ----------------------------------------------------------------------------
function wmb_holds(l: Line): boolean;
begin
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count & wmb[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function queue_holds(l: Line; s: Source): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[l].count & queue[l].entry[i].source = s then
      return true;
    end;
  end;
  return false;
end;

function dma_line_busy(): boolean;
begin
  for i := 0 to DMA_DEPTH-1 do
    if i < dma_count then
      if dma[i].stage = DMA_SNOOPING | dma[i].stage = DMA_READY then
        return true;
      end;
      if BUSY_FROM_HISTORY_LOOKUP & dma[i].stage = DMA_SKIP then
        return true;
      end;
    end;
  end;
  if queue_holds(SRAM_LINE, FROM_DMA) then
    return true;
  end;
  if BUSY_UNTIL_WRITE_BACK then
    if snoop.state != SNOOP_IDLE | queue_holds(SRAM_LINE, FROM_SNOOP) then
      return true;
    end;
  end;
  return false;
end;

function l1d_line_busy(): boolean;
begin
  return l1_read[SRAM_LINE].stage != READ_NONE;
end;

function older_sent(n: 0..DMA_DEPTH-1): boolean;
begin
  for i := 0 to DMA_DEPTH-1 do
    if i < n & dma[i].stage != DMA_SENT then
      return false;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  return wmb_count = 0 & queue[SRAM_LINE].count = 0 & queue[CACHE_LINE].count = 0
       & !parked & !fetch_due & !victim_due & mem_count = 0 & !refill_due
       & dma_count = 0 & snoop.state = SNOOP_IDLE
       & l1_read[SRAM_LINE].stage = READ_NONE & l1_read[CACHE_LINE].stage = READ_NONE;
end;

-- ----------------------------------------------------------------------------
-- Writes and the latest value
-- ----------------------------------------------------------------------------
procedure order_write(l: Line; p: Part; v: Value);
begin
  latest[l][p] := v;
  if l = SRAM_LINE then
    for i := 0 to DMA_DEPTH-1 do
      if i < dma_count then
        if !dma[i].write then
          dma[i].allowed[p][v] := true;
        end;
      end;
    end;
  end;
end;

procedure enqueue(l: Line; s: Source; w: boolean; m: Mask; d: Data);
begin
  assert queue[l].count < QUEUE_DEPTH "bank queue overflow";
  queue[l].entry[queue[l].count].source := s;
  queue[l].entry[queue[l].count].write := w;
  queue[l].entry[queue[l].count].mask := m;
  queue[l].entry[queue[l].count].data := d;
  queue[l].entry[queue[l].count].orphan := false;
  queue[l].count := queue[l].count + 1;
end;

procedure dequeue(l: Line);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[l].entry[i] := queue[l].entry[i+1];
    end;
  end;
  undefine queue[l].entry[QUEUE_DEPTH-1];
  queue[l].count := queue[l].count - 1;
end;

procedure pop_dma();
begin
  for i := 0 to DMA_DEPTH-1 do
    if i + 1 < DMA_DEPTH then
      dma[i] := dma[i+1];
    end;
  end;
  undefine dma[DMA_DEPTH-1];
  dma_count := dma_count - 1;
end;

procedure post_write(l: Line; m: Mask; d: Data);
var merged: boolean;
begin
  merged := false;
  for i := 0 to WMB_DEPTH-1 do
    if !merged & i < wmb_count then
      if wmb[i].line = l then
        for p: Part do
          if m[p] then
            wmb[i].mask[p] := true;
            wmb[i].data[p] := d[p];
          end;
        end;
        merged := true;
      end;
    end;
  end;
  if !merged then
    assert wmb_count < WMB_DEPTH "write-merge buffer overflow";
    wmb[wmb_count].line := l;
    for p: Part do
      wmb[wmb_count].mask[p] := m[p];
      if m[p] then
        wmb[wmb_count].data[p] := d[p];
      else
        undefine wmb[wmb_count].data[p];
      end;
    end;
    wmb_count := wmb_count + 1;
  end;
end;

function wmb_can_take(l: Line): boolean;
begin
  return wmb_count < WMB_DEPTH | wmb_holds(l);
end;

-- ----------------------------------------------------------------------------
-- Bank: one access at the head of a line's queue
-- ----------------------------------------------------------------------------
procedure perform(l: Line);
var r: BankRequest;
var d: Data;
begin
  r := queue[l].entry[0];
  if l = SRAM_LINE then
    d := sram_data;
  else
    d := l2_data;
  end;

  if r.write then
    for p: Part do
      if r.mask[p] then
        d[p] := r.data[p];
      end;
    end;
    if l = SRAM_LINE then
      sram_data := d;
    else
      l2_data := d;
      l2_dirty := true;
    end;
  end;

  switch r.source
  case FROM_L1D:
    if l1_read[l].stage != READ_SENT then
      error "line data for an L1D read that was not sent";
    end;
    l1_read[l].stage := READ_RETURNING;
    l1_read[l].data := d;
  case FROM_DMA:
    if !r.orphan then
      if dma_count = 0 then
        error "DMA completion with no access outstanding";
      end;
      if dma[0].stage != DMA_SENT | dma[0].write != r.write then
        error "DMA completion out of order";
      end;
      if !r.write then
        for p: Part do
          if !dma[0].allowed[p][d[p]] then
            error "DMA read returned stale data";
          end;
        end;
      end;
      pop_dma();
    end;
  else
  end;

  dequeue(l);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for l: Line do
    for p: Part do
      latest[l][p] := 0;
    end;
    l1[l].state := L1_INVALID;
    undefine l1[l].data;
    l1_read[l].stage := READ_NONE;
    undefine l1_read[l].data;
    queue[l].count := 0;
    undefine queue[l].entry;
  end;
  wmb_count := 0;
  undefine wmb;
  for p: Part do
    sram_data[p] := 0;
    mem_data[p] := 0;
  end;
  l2_valid := false;
  l2_dirty := false;
  undefine l2_data;
  parked := false;
  fetch_due := false;
  victim_due := false;
  undefine victim;
  mem_count := 0;
  undefine mem_queue;
  refill_due := false;
  undefine refill_data;
  dma_count := 0;
  undefine dma;
  snoop.state := SNOOP_IDLE;
  undefine snoop.invalidate;
  undefine snoop.accepted_after;
  undefine snoop.owner_live;
  undefine snoop.dirty;
  undefine snoop.held;
  undefine snoop.data;
  record_held := false;
end;

-- ----------------------------------------------------------------------------
-- L1 data cache
-- ----------------------------------------------------------------------------
ruleset l: FIRST_LINE..LAST_LINE; p: Part; v: Value do
  rule "store"
    (l = SRAM_LINE | p = 0)
    & ((l = SRAM_LINE & l1[l].state != L1_INVALID)
       | (l1_read[l].stage = READ_NONE & wmb_can_take(l)))
  ==>
  var m: Mask;
  var d: Data;
  begin
    if l1[l].state != L1_INVALID & l = SRAM_LINE then
      l1[l].data[p] := v;
      l1[l].state := L1_DIRTY;
    elsif l1[l].state != L1_INVALID then
      l1[l].state := L1_INVALID;
      undefine l1[l].data;
      for q: Part do
        m[q] := (q = p);
        d[q] := v;
      end;
      post_write(l, m, d);
    else
      for q: Part do
        m[q] := (q = p);
        d[q] := v;
      end;
      post_write(l, m, d);
    end;
    order_write(l, p, v);
  end;
end;

ruleset l: FIRST_LINE..LAST_LINE do
  rule "read miss accepted"
    l1[l].state = L1_INVALID & l1_read[l].stage = READ_NONE
  ==>
  begin
    l1_read[l].stage := READ_ACCEPTED;
    if l = SRAM_LINE then
      if ACCEPT_CLEARS_RECORD then
        record_held := false;
      end;
      if snoop.state != SNOOP_IDLE then
        snoop.accepted_after := true;
      end;
    end;
  end;

  rule "evict clean line"
    l1[l].state = L1_CLEAN
  ==>
  begin
    l1[l].state := L1_INVALID;
    undefine l1[l].data;
  end;

  rule "write back dirty line"
    l1[l].state = L1_DIRTY & wmb_can_take(l)
  ==>
  var m: Mask;
  begin
    for p: Part do
      m[p] := true;
    end;
    post_write(l, m, l1[l].data);
    l1[l].state := L1_INVALID;
    undefine l1[l].data;
  end;

  rule "line delivered"
    l1_read[l].stage = READ_RETURNING
  ==>
  begin
    if l1[l].state != L1_INVALID then
      error "line delivered to a valid L1D line";
    end;
    l1[l].state := L1_CLEAN;
    l1[l].data := l1_read[l].data;
    l1_read[l].stage := READ_NONE;
    undefine l1_read[l].data;
  end;
end;

rule "snoop answered"
  snoop.state = SNOOP_REQUEST
==>
begin
  snoop.dirty := (l1[SRAM_LINE].state = L1_DIRTY);
  if snoop.dirty then
    snoop.data := l1[SRAM_LINE].data;
  end;
  if snoop.invalidate then
    l1[SRAM_LINE].state := L1_INVALID;
    undefine l1[SRAM_LINE].data;
  elsif snoop.dirty then
    l1[SRAM_LINE].state := L1_CLEAN;
  end;
  snoop.held := (l1[SRAM_LINE].state != L1_INVALID);
  snoop.state := SNOOP_RESPONSE;
end;

-- ----------------------------------------------------------------------------
-- L1 ports unit: send an accepted read to its bank
-- ----------------------------------------------------------------------------
ruleset l: FIRST_LINE..LAST_LINE do
  rule "L1D read sent"
    l1_read[l].stage = READ_ACCEPTED
    & queue[l].count < QUEUE_DEPTH
    & (!L1D_READ_WAITS_FOR_WMB | !wmb_holds(l))
    & (l != SRAM_LINE | !L1D_READ_WAITS_FOR_DMA | !dma_line_busy())
  ==>
  var m: Mask;
  var d: Data;
  begin
    undefine m;
    undefine d;
    enqueue(l, FROM_L1D, false, m, d);
    l1_read[l].stage := READ_SENT;
  end;

  -- The miss entry sends a returned read again without the ordering checks
  -- made when the read was first sent
  rule "L1D read sent again"
    l1_read[l].stage = READ_RETURNED
    & queue[l].count < QUEUE_DEPTH
  ==>
  var m: Mask;
  var d: Data;
  begin
    undefine m;
    undefine d;
    enqueue(l, FROM_L1D, false, m, d);
    l1_read[l].stage := READ_SENT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write-merge buffer: drain the oldest entry
-- ----------------------------------------------------------------------------
rule "write-merge buffer drained"
  wmb_count > 0 & queue[wmb[0].line].count < QUEUE_DEPTH
  & !(WMB_WAITS_FOR_SNOOP & wmb[0].line = SRAM_LINE & snoop.state != SNOOP_IDLE)
==>
begin
  enqueue(wmb[0].line, FROM_WMB, true, wmb[0].mask, wmb[0].data);
  for i := 0 to WMB_DEPTH-1 do
    if i + 1 < WMB_DEPTH then
      wmb[i] := wmb[i+1];
    end;
  end;
  undefine wmb[WMB_DEPTH-1];
  wmb_count := wmb_count - 1;
end;

-- ----------------------------------------------------------------------------
-- DMA engine and the DMA port
-- ----------------------------------------------------------------------------
ruleset v: Value do
  rule "DMA write accepted"
    FIRST_LINE = SRAM_LINE & dma_count < DMA_DEPTH
  ==>
  begin
    dma[dma_count].write := true;
    dma[dma_count].stage := DMA_QUEUED;
    dma[dma_count].value := v;
    dma[dma_count].carry := false;
    dma_count := dma_count + 1;
  end;
end;

rule "DMA read accepted"
  FIRST_LINE = SRAM_LINE & dma_count < DMA_DEPTH
==>
begin
  dma[dma_count].write := false;
  dma[dma_count].stage := DMA_QUEUED;
  for p: Part do
    for v: Value do
      dma[dma_count].allowed[p][v] := (v = latest[SRAM_LINE][p]);
    end;
  end;
  dma[dma_count].carry := false;
  dma_count := dma_count + 1;
end;

ruleset n: 0..DMA_DEPTH-1 do
  rule "history looked up"
    n < dma_count & dma[n].stage = DMA_QUEUED & older_sent(n)
  ==>
  begin
    if record_held then
      dma[n].stage := DMA_SKIP;
    else
      dma[n].stage := DMA_NEED_SNOOP;
    end;
  end;

  rule "snoop sent"
    n < dma_count & dma[n].stage = DMA_NEED_SNOOP
    & snoop.state = SNOOP_IDLE
    & (!SNOOP_WAITS_FOR_L1D_READ | !l1d_line_busy())
    & (!DMA_WAITS_FOR_WMB | !wmb_holds(SRAM_LINE))
  ==>
  begin
    snoop.state := SNOOP_REQUEST;
    snoop.invalidate := dma[n].write;
    snoop.accepted_after := false;
    snoop.owner_live := true;
    dma[n].stage := DMA_SNOOPING;
  end;

  rule "DMA access sent"
    n < dma_count
    & (dma[n].stage = DMA_SKIP | dma[n].stage = DMA_READY)
    & queue[SRAM_LINE].count < QUEUE_DEPTH
    & (!DMA_WAITS_FOR_WMB | !wmb_holds(SRAM_LINE))
  ==>
  var m: Mask;
  var d: Data;
  begin
    if dma[n].write then
      if dma[n].carry then
        d := dma[n].carried;
        m[1] := true;
      else
        undefine d;
        m[1] := false;
      end;
      d[0] := dma[n].value;
      m[0] := true;
      enqueue(SRAM_LINE, FROM_DMA, true, m, d);
      order_write(SRAM_LINE, 0, dma[n].value);
    else
      undefine m;
      undefine d;
      enqueue(SRAM_LINE, FROM_DMA, false, m, d);
    end;
    dma[n].stage := DMA_SENT;
  end;
end;

rule "snoop response taken"
  snoop.state = SNOOP_RESPONSE
  & (!snoop.dirty | queue[SRAM_LINE].count < QUEUE_DEPTH)
==>
var m: Mask;
var owner: 0..DMA_DEPTH;
begin
  owner := DMA_DEPTH;
  if snoop.owner_live then
    for i := DMA_DEPTH-1 to 0 by -1 do
      if i < dma_count then
        if dma[i].stage = DMA_SNOOPING then
          owner := i;
        end;
      end;
    end;
    if owner = DMA_DEPTH then
      error "snoop response with no access waiting for it";
    end;
  end;

  if snoop.dirty then
    if WRITE_BACK_ON_ITS_OWN | owner = DMA_DEPTH | !snoop.invalidate then
      for p: Part do
        m[p] := true;
      end;
      enqueue(SRAM_LINE, FROM_SNOOP, true, m, snoop.data);
    else
      dma[owner].carry := true;
      dma[owner].carried := snoop.data;
    end;
  end;

  if !snoop.held & (!NO_RECORD_AFTER_ACCEPT | !snoop.accepted_after) then
    record_held := true;
  end;

  if owner != DMA_DEPTH then
    dma[owner].stage := DMA_READY;
  end;

  snoop.state := SNOOP_IDLE;
  undefine snoop.invalidate;
  undefine snoop.accepted_after;
  undefine snoop.owner_live;
  undefine snoop.dirty;
  undefine snoop.held;
  undefine snoop.data;
end;

rule "DMA reset"
  dma_count > 0
==>
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[SRAM_LINE].count then
      if queue[SRAM_LINE].entry[i].source = FROM_DMA then
        queue[SRAM_LINE].entry[i].orphan := true;
      end;
    end;
  end;
  if snoop.state != SNOOP_IDLE then
    snoop.owner_live := false;
  end;
  dma_count := 0;
  undefine dma;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------
rule "SRAM line access"
  queue[SRAM_LINE].count > 0
==>
begin
  perform(SRAM_LINE);
end;

rule "cache line hit"
  queue[CACHE_LINE].count > 0 & l2_valid
==>
begin
  perform(CACHE_LINE);
end;

rule "cache line miss parked"
  queue[CACHE_LINE].count > 0 & !l2_valid & !parked
==>
begin
  parked := true;
  fetch_due := true;
end;

-- Every parking slot may be taken by misses of other sets, so an L1D read at
-- the head of the line's queue that misses may go back to its source instead
rule "cache line read returned"
  queue[CACHE_LINE].count > 0 & !l2_valid & !parked
  & queue[CACHE_LINE].entry[0].source = FROM_L1D
==>
begin
  if l1_read[CACHE_LINE].stage != READ_SENT then
    error "returned L1D read that was not sent";
  end;
  l1_read[CACHE_LINE].stage := READ_RETURNED;
  dequeue(CACHE_LINE);
end;

rule "cache line evicted"
  l2_valid & !(l2_dirty & victim_due)
==>
begin
  if l2_dirty then
    victim := l2_data;
    victim_due := true;
  end;
  l2_valid := false;
  l2_dirty := false;
  undefine l2_data;
end;

rule "refill written"
  refill_due
==>
begin
  if !parked | l2_valid then
    error "refill with no miss parked";
  end;
  l2_valid := true;
  l2_dirty := false;
  l2_data := refill_data;
  parked := false;
  refill_due := false;
  undefine refill_data;
  perform(CACHE_LINE);
end;

-- ----------------------------------------------------------------------------
-- Memory-side port and the next level
-- ----------------------------------------------------------------------------
rule "memory read sent"
  fetch_due & mem_count < MEM_DEPTH
  & (!HOLD_READ_BEHIND_VICTIM | !victim_due)
==>
begin
  mem_queue[mem_count].write := false;
  undefine mem_queue[mem_count].data;
  mem_count := mem_count + 1;
  fetch_due := false;
end;

rule "victim sent"
  victim_due & mem_count < MEM_DEPTH
==>
begin
  mem_queue[mem_count].write := true;
  mem_queue[mem_count].data := victim;
  mem_count := mem_count + 1;
  victim_due := false;
  undefine victim;
end;

rule "next level serves"
  mem_count > 0 & !(!mem_queue[0].write & refill_due)
==>
begin
  if mem_queue[0].write then
    mem_data := mem_queue[0].data;
  else
    refill_due := true;
    refill_data := mem_data;
  end;
  for i := 0 to MEM_DEPTH-1 do
    if i + 1 < MEM_DEPTH then
      mem_queue[i] := mem_queue[i+1];
    end;
  end;
  undefine mem_queue[MEM_DEPTH-1];
  mem_count := mem_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "L1D holds the latest data"
  forall l: Line do
    l1[l].state = L1_INVALID | l1[l].data = latest[l]
  end;

invariant "history record only for a line L1D does not hold"
  !record_held | l1[SRAM_LINE].state = L1_INVALID;

liveness "every request completes"
  quiet();
