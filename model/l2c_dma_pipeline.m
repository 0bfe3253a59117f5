-- ============================================================================
-- l2c_dma_pipeline.m : cycle model of the DMA snoop pipeline
-- ============================================================================

-- One rule firing is one core_clk cycle. The rule parameters are the inputs
-- of that cycle, every query between units is combinational on the registers,
-- and every register is written once at the end of the rule. Lines are in the
-- SRAM window. A dirty snoop response takes two cycles and an L1D line one.
-- The DMA port registers its history lookup, its query answers and the L1D
-- accepts, as the RTL does, so a burst passes in the cycle after its lookup.

-- DMA reads and writes wait in command queues of their own and share the
-- snoop stage, which takes a write only once its beat is on the core side.
-- The snoop stage takes a write first where the RTL alternates, because the
-- inputs can hold either command back. Each kind then has one issue register,
-- which stands for the RTL's hand-over register and issue stage together.
-- With two tracker entries the RTL cannot fill both of them either.

-- L1D keeps up to L1D_LINES line reads in flight. Reads of lines that no DMA
-- access touches are only counted, since they act on the followed line only
-- through the line buffers that they hold.

-- ----------------------------------------------------------------------------
-- Sizes and contract rules
-- ----------------------------------------------------------------------------
const
  LINES          : 1;
  L1D_LINES      : 4;
  HISTORY        : 1;
  WMB_DEPTH      : 1;
  DMA_DEPTH      : 1;
  TRACK_DEPTH    : 2;
  BANK_DEPTH     : 2;

  -- Inputs of each run. L1D_OPS 2 gives line reads and evictions only, 4 adds
  -- reads of other lines, 5 adds stores. DMA_OPS 1 gives DMA reads only.
  -- BEAT_STALL 0 brings a write's beat with its command, SNOOP_STALL 0 takes
  -- every snoop request at once, and DMA_RESET 1 adds the DMA reset.
  L1D_OPS        : 5;
  DMA_OPS        : 2;
  BEAT_STALL     : 1;
  SNOOP_STALL    : 1;
  DMA_RESET      : 1;

  -- The run script clears most rules once and expects the model to fail.
  BUSY_FROM_LOOKUP         : true;
  BUSY_UNTIL_LAST_BEAT     : true;
  LOOKUP_SEES_ACCEPT       : true;
  RECORD_SEES_ACCEPT       : true;
  TAINT_FROM_LOOKUP        : true;
  BUSY_UNTIL_WRITE_BACK    : true;
  WMB_WAITS_FOR_SNOOP      : true;
  WRITE_REGISTER_IN_QUERY  : true;
  L1D_READ_WAITS_FOR_DMA   : true;
  DMA_WAITS_FOR_WMB        : true;
  SEND_WAITS_FOR_WMB       : true;
  WRITE_WAITS_FOR_BEATS    : true;

type
  Line     : 0..LINES-1;
  Value    : 0..1;
  ValueSet : array [Value] of boolean;
  Others   : 0..L1D_LINES;

  L1State  : enum { L1_INVALID, L1_CLEAN, L1_DIRTY };
  L1Line : record
    state : L1State;
    data  : Value;
  end;

  -- return: rows are out of the bank, the last beat is not yet delivered
  MissStage : enum { MISS_NONE, MISS_WAIT, MISS_SENT, MISS_RETURN };
  Miss : record
    stage : MissStage;
    data  : Value;
  end;

  -- posted: a store miss, ordered when it leaves the buffer for the bank;
  -- data: the dirty line of an eviction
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

  -- beat: the write's beat is on the core side
  DmaCount : 0..DMA_DEPTH;
  DmaBurst : record
    write   : boolean;
    line    : Line;
    beat    : boolean;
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

  -- answer: the registered buffer answer of the last cycle was clear
  IssueReg : record
    valid   : boolean;
    burst   : DmaBurst;
    entry   : 0..TRACK_DEPTH-1;
    checked : boolean;
    answer  : boolean;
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
  latest       : array [Line] of Value;
  l1           : array [Line] of L1Line;
  miss         : array [Line] of Miss;
  others       : Others;
  wreg         : WriteReg;
  wmb_count    : WmbCount;
  wmb          : array [0..WMB_DEPTH-1] of WmbEntry;
  read_count   : DmaCount;
  read_queue   : array [0..DMA_DEPTH-1] of DmaBurst;
  write_count  : DmaCount;
  write_queue  : array [0..DMA_DEPTH-1] of DmaBurst;
  burst        : BurstReg;
  read_issue   : IssueReg;
  write_issue  : IssueReg;
  track        : array [0..TRACK_DEPTH-1] of TrackEntry;
  history      : array [0..HISTORY-1] of HistEntry;
  hist_next    : 0..HISTORY-1;
  bank_count   : BankCount;
  bank_queue   : array [0..BANK_DEPTH-1] of BankReq;
  sram         : array [Line] of Value;
  linked       : boolean;

  accept_valid   : boolean;
  accept_line    : Line;
  lookup_valid   : boolean;
  lookup_clear   : boolean;
  lookup_known   : boolean;
  record_pending : boolean;
  record_line    : Line;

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

-- A read counts until its last beat is delivered, not only until its rows
-- leave the bank.
function l1d_line_busy(l: Line): boolean;
begin
  if miss[l].stage = MISS_WAIT | miss[l].stage = MISS_SENT
     | (BUSY_UNTIL_LAST_BEAT & miss[l].stage = MISS_RETURN) then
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

-- A write that holds its line for L1D reads while its beat is still on the
-- DMA side makes those reads wait on dma_clk.
function beat_owed(l: Line): boolean;
begin
  if write_issue.valid then
    if write_issue.burst.line = l & !write_issue.burst.beat then
      return true;
    end;
  end;
  if burst.valid then
    if burst.live & burst.stage != CHECK & burst.burst.write
       & burst.burst.line = l & !burst.burst.beat then
      return true;
    end;
  end;
  return false;
end;

function beat_missing(): boolean;
begin
  if write_issue.valid then
    if !write_issue.burst.beat then
      return true;
    end;
  end;
  if burst.valid then
    if burst.live & burst.burst.write & !burst.burst.beat then
      return true;
    end;
  end;
  if write_count > 0 then
    return !write_queue[0].beat;
  end;
  return false;
end;

function in_flight(): 0..L1D_LINES+LINES;
var count: 0..L1D_LINES+LINES;
begin
  count := others;
  for l: Line do
    if miss[l].stage = MISS_SENT | miss[l].stage = MISS_RETURN then
      count := count + 1;
    end;
  end;
  return count;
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

function dma_idle(): boolean;
begin
  for e := 0 to TRACK_DEPTH-1 do
    if track[e].valid then
      return false;
    end;
  end;
  return !burst.valid & !read_issue.valid & !write_issue.valid;
end;

function quiet(): boolean;
begin
  for l: Line do
    if miss[l].stage != MISS_NONE then
      return false;
    end;
  end;
  return others = 0 & dma_idle() & linked & !wreg.valid & wmb_count = 0
       & read_count = 0 & write_count = 0 & bank_count = 0;
end;

-- ----------------------------------------------------------------------------
-- Latest value and the bank queue
-- ----------------------------------------------------------------------------
procedure order_write(l: Line; v: Value);
begin
  latest[l] := v;
  for i := 0 to DMA_DEPTH-1 do
    if i < read_count then
      if read_queue[i].line = l then
        read_queue[i].allowed[v] := true;
      end;
    end;
  end;
  if burst.valid then
    if !burst.burst.write & burst.burst.line = l then
      burst.burst.allowed[v] := true;
    end;
  end;
  if read_issue.valid then
    if read_issue.burst.line = l then
      read_issue.burst.allowed[v] := true;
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

-- An access not yet issued to its bank is dropped, and its entry stays busy
-- for the dirty rows of its snoop.
procedure drop_access(e: 0..TRACK_DEPTH-1);
begin
  track[e].issued := true;
  track[e].pending := track[e].pending - 1;
  if track[e].pending = 0 | !BUSY_UNTIL_WRITE_BACK then
    track_free(e);
  end;
end;

procedure issue_load(var stage: IssueReg; b: DmaBurst; e: 0..TRACK_DEPTH-1);
begin
  stage.valid := true;
  stage.burst := b;
  stage.entry := e;
  stage.checked := false;
  stage.answer := false;
  if b.write then
    undefine stage.burst.allowed;
  else
    undefine stage.burst.beat;
  end;
end;

procedure issue_clear(var stage: IssueReg);
begin
  undefine stage;
  stage.valid := false;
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
  others := 0;
  wreg.valid := false;
  undefine wreg.line;
  undefine wreg.data;
  undefine wreg.posted;
  wmb_count := 0;
  undefine wmb;
  read_count := 0;
  undefine read_queue;
  write_count := 0;
  undefine write_queue;
  undefine burst;
  burst.valid := false;
  issue_clear(read_issue);
  issue_clear(write_issue);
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
  undefine sram;
  for l: Line do
    sram[l] := 0;
  end;
  linked := true;
  accept_valid := false;
  undefine accept_line;
  lookup_valid := false;
  lookup_clear := false;
  lookup_known := false;
  record_pending := false;
  undefine record_line;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- l1d_op: 0 none, 1 line read, 2 eviction, 3 read of another line,
--         4 last beat of another line, 5 store
-- dma_op: 0 none, 1 read, 2 write (out of the DMA FIFOs)
-- Every write stores the other value than the line's latest one, chosen when
-- the write is ordered, so that no write can be lost unseen.
-- beat_go: the oldest write beat still on the DMA side crosses
-- deliver: 0 none, or 1 + the line whose read delivers its last beat
-- A cycle with the DMA reset asserted has no other input, and a cycle without
-- it can take any input: this halves the rules and keeps every reset window.
ruleset l1d_op: 0..L1D_OPS; l1d_line: Line; dma_op: 0..DMA_OPS; dma_line: Line;
        beat_go: 0..BEAT_STALL; snoop_ready: 0..SNOOP_STALL; bank_go: boolean;
        deliver: 0..LINES; dma_reset: 0..DMA_RESET do
rule "core cycle"
  -- a well-behaved L1D issues a port request only for a line it can use
  (l1d_op != 1 | (l1[l1d_line].state = L1_INVALID & miss[l1d_line].stage = MISS_NONE))
  & (l1d_op != 2 | (l1[l1d_line].state = L1_CLEAN
     | (l1[l1d_line].state = L1_DIRTY & !wreg.valid)))
  & (l1d_op != 3 | in_flight() < L1D_LINES)
  & (l1d_op != 4 | others > 0)
  & (l1d_op != 5 | l1[l1d_line].state != L1_INVALID
     | (miss[l1d_line].stage = MISS_NONE & !wreg.valid))
  & (l1d_line = 0 | l1d_op = 1 | l1d_op = 2 | l1d_op = 5)
  & (dma_op = 0 | (linked & dma_reset = 0))
  & (dma_op != 1 | read_count < DMA_DEPTH)
  & (dma_op != 2 | write_count < DMA_DEPTH)
  & (dma_line = 0 | dma_op != 0)
  & (beat_go = 0 | (dma_reset = 0 & beat_missing()))
  & (dma_reset = 0 | (linked & !dma_idle() & l1d_op = 0 & snoop_ready = 0
                      & !bank_go & deliver = 0))
  & (snoop_ready = 0 | (burst.valid & burst.stage = REQUEST))
  & (!bank_go | bank_count > 0)
  & (deliver = 0 | miss[deliver-1].stage = MISS_RETURN)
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
var write_data    : Value;
var pass          : boolean;
var skip          : boolean;
var snoop_taken   : boolean;
var snoop_end     : boolean;
var dirty_row     : boolean;
var read_go       : boolean;
var write_go      : boolean;
var write_turn    : boolean;
var read_answer   : boolean;
var write_answer  : boolean;
var read_ready    : boolean;
var write_ready   : boolean;
var stage_free    : boolean;
var relink        : boolean;
var wmb_go        : boolean;
var wreg_go       : boolean;
var send          : array [Line] of boolean;
var flight        : 0..L1D_LINES+LINES;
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
  accept_write := (l1d_op = 5) & l1[l1d_line].state = L1_INVALID;
  accept_hit   := accept_valid & burst.valid & accept_line = burst.burst.line;
  relink       := !linked & dma_idle();

  -- a write enters the snoop stage only once its beat is on the core side,
  -- and the snoop stage takes a write first
  read_ready  := linked & read_count > 0;
  write_ready := linked & write_count > 0 & (write_queue[0].beat | !WRITE_WAITS_FOR_BEATS);

  -- bank queue slots are shared in a fixed order: snoop rows, DMA writes,
  -- DMA reads, buffer, L1D
  room := BANK_DEPTH - bank_count;
  if bank_go then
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

  -- Each issue register needs one clear registered answer of the buffer for
  -- its line before its row. A DMA reset drops what has not been sent.
  write_go := false;
  if write_issue.valid then
    write_go := linked & write_issue.burst.beat & room > 0
              & (write_issue.checked | write_issue.answer | !SEND_WAITS_FOR_WMB);
  end;
  if write_go then
    room := room - 1;
  end;
  read_go := false;
  if read_issue.valid then
    read_go := linked & room > 0
             & (read_issue.checked | read_issue.answer | !SEND_WAITS_FOR_WMB);
  end;
  if read_go then
    room := room - 1;
  end;

  -- the buffer answers one query a cycle, the write register's first
  write_turn := false;
  if write_issue.valid then
    write_turn := !write_issue.checked;
  end;
  write_answer := false;
  read_answer  := false;
  if write_turn then
    write_answer := !write_held(write_issue.burst.line);
  elsif read_issue.valid then
    if !read_issue.checked then
      read_answer := !write_held(read_issue.burst.line);
    end;
  end;

  stage_free := false;
  if burst.valid then
    if burst.burst.write then
      stage_free := !write_issue.valid | write_go;
    else
      stage_free := !read_issue.valid | read_go;
    end;
  end;

  entry := free_track();
  pass := burst.valid & burst.stage = CHECK & burst.live & linked & entry < TRACK_DEPTH
        & lookup_valid & lookup_clear
        & !(LOOKUP_SEES_ACCEPT & accept_hit);
  skip := pass & lookup_known;
  direct := skip & stage_free;
  hand_load := burst.valid & burst.stage = HAND & burst.live & stage_free;
  drop_end := burst.valid & burst.stage = HAND & !burst.live;

  -- lookup, registered at the end of the cycle
  clear_next := false;
  known_next := false;
  if burst.valid then
    clear_next := !(DMA_WAITS_FOR_WMB & wmb_holds(burst.burst.line))
                 & !l1d_line_busy(burst.burst.line);
    known_next := history_hit(burst.burst.line);
  end;

  snoop_taken := burst.valid & burst.stage = REQUEST & (snoop_ready = 1 | SNOOP_STALL = 0);

  -- an accept after the lookup (fixed rule) or after the snoop (as first written)
  taint_set := accept_hit & burst.valid
             & (burst.stage = RESPONSE | (TAINT_FROM_LOOKUP & burst.stage = REQUEST));

  wmb_go := wmb_count > 0 & room > 0
          & !(WMB_WAITS_FOR_SNOOP & snoop_busy(wmb[0].line));
  if wmb_go then
    room := room - 1;
  end;

  -- a line read is sent only while the port has a line buffer left for it
  flight := in_flight();
  for l: Line do
    send[l] := miss[l].stage = MISS_WAIT & room > 0 & flight < L1D_LINES
             & !wmb_holds(l) & !(wreg.valid & wreg.line = l)
             & !(L1D_READ_WAITS_FOR_DMA & dma_line_busy(l));
    if send[l] then
      room := room - 1;
      flight := flight + 1;
    end;
  end;

  wreg_go := wreg.valid & (wmb_count < WMB_DEPTH | wmb_go | wmb_holds(wreg.line));

  -- ------------------------------------------------------------------------
  -- Bank: the head request is done
  -- ------------------------------------------------------------------------
  if bank_go then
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
  -- the port delivers one line at a time
  if deliver > 0 then
    if l1[deliver-1].state != L1_INVALID then
      error "line delivered to a valid L1D line";
    end;
    l1[deliver-1].state := L1_CLEAN;
    l1[deliver-1].data := miss[deliver-1].data;
    miss[deliver-1].stage := MISS_NONE;
    undefine miss[deliver-1].data;
  end;

  for l: Line do
    if send[l] then
      push_bank(FROM_L1D, false, l, 0, 0, none);
      miss[l].stage := MISS_SENT;
    end;
  end;

  if wmb_go then
    if wmb[0].posted then
      write_data := 1 - latest[wmb[0].line];
      order_write(wmb[0].line, write_data);
    else
      write_data := wmb[0].data;
    end;
    push_bank(FROM_WMB, true, wmb[0].line, write_data, 0, none);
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
          wmb[i].posted := wmb[i].posted | wreg.posted;
          if wmb[i].posted then
            undefine wmb[i].data;
          else
            wmb[i].data := wreg.data;
          end;
          merged := true;
        end;
      end;
    end;
    if !merged then
      wmb[wmb_count].line := wreg.line;
      wmb[wmb_count].posted := wreg.posted;
      if !wreg.posted then
        wmb[wmb_count].data := wreg.data;
      end;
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

  -- reads of other lines are sent at once and only hold a line buffer
  if l1d_op = 3 then
    others := others + 1;
  end;
  if l1d_op = 4 then
    others := others - 1;
  end;

  if l1d_op = 5 then
    if accept_write then
      wreg.valid := true;
      wreg.line := l1d_line;
      wreg.posted := true;
    else
      write_data := 1 - latest[l1d_line];
      l1[l1d_line].data := write_data;
      l1[l1d_line].state := L1_DIRTY;
      order_write(l1d_line, write_data);
    end;
  end;

  if l1d_op = 2 then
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
  -- DMA port: issue, snoop, lookup
  -- ------------------------------------------------------------------------
  if write_go then
    write_data := 1 - latest[write_issue.burst.line];
    push_bank(FROM_DMA, true, write_issue.burst.line, write_data, write_issue.entry, none);
    order_write(write_issue.burst.line, write_data);
    track[write_issue.entry].issued := true;
    issue_clear(write_issue);
  elsif write_issue.valid then
    write_issue.checked := write_issue.checked | write_issue.answer;
    write_issue.answer := write_answer & !write_issue.checked;
  end;

  if read_go then
    push_bank(FROM_DMA, false, read_issue.burst.line, 0, read_issue.entry, read_issue.burst.allowed);
    track[read_issue.entry].issued := true;
    issue_clear(read_issue);
  elsif read_issue.valid then
    read_issue.checked := read_issue.checked | read_issue.answer;
    read_issue.answer := read_answer & !read_issue.checked;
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
    if skip & !direct then
      burst.stage := HAND;
    elsif !skip then
      burst.stage := REQUEST;
    end;
  end;

  if snoop_end then
    burst.stage := HAND;
  end;

  if direct | hand_load then
    if burst.burst.write then
      issue_load(write_issue, burst.burst, burst.entry);
    else
      issue_load(read_issue, burst.burst, burst.entry);
    end;
  end;

  if drop_end then
    drop_access(burst.entry);
  end;

  -- lookup registers of the burst that stays in the check stage
  lookup_valid := burst.valid & !direct & !hand_load & !drop_end & burst.stage = CHECK;
  lookup_clear := lookup_valid & clear_next;
  lookup_known := lookup_valid & known_next;

  -- the burst register is freed by a direct hand-over or in its hand stage
  if direct | hand_load | drop_end then
    undefine burst;
    burst.valid := false;
  end;

  -- ------------------------------------------------------------------------
  -- Write beat crossing
  -- ------------------------------------------------------------------------
  if beat_go = 1 then
    if write_issue.valid & !write_issue.burst.beat then
      write_issue.burst.beat := true;
    elsif burst.valid & burst.live & burst.burst.write & !burst.burst.beat then
      burst.burst.beat := true;
    else
      write_queue[0].beat := true;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- DMA FIFOs to the burst register, and the DMA reset
  -- ------------------------------------------------------------------------
  if !burst.valid & (read_ready | write_ready) then
    burst.valid := true;
    burst.stage := CHECK;
    burst.live := true;
    burst.taint := false;
    if write_ready then
      burst.burst := write_queue[0];
      for i := 0 to DMA_DEPTH-1 do
        if i + 1 < DMA_DEPTH then
          write_queue[i] := write_queue[i+1];
        end;
      end;
      undefine write_queue[DMA_DEPTH-1];
      write_count := write_count - 1;
    else
      burst.burst := read_queue[0];
      for i := 0 to DMA_DEPTH-1 do
        if i + 1 < DMA_DEPTH then
          read_queue[i] := read_queue[i+1];
        end;
      end;
      undefine read_queue[DMA_DEPTH-1];
      read_count := read_count - 1;
    end;
  end;

  if dma_op = 1 then
    read_queue[read_count].write := false;
    read_queue[read_count].line := dma_line;
    undefine read_queue[read_count].beat;
    for v: Value do
      read_queue[read_count].allowed[v] := (v = latest[dma_line]);
    end;
    read_count := read_count + 1;
  end;

  if dma_op = 2 then
    write_queue[write_count].write := true;
    write_queue[write_count].line := dma_line;
    write_queue[write_count].beat := (BEAT_STALL = 0);
    undefine write_queue[write_count].allowed;
    write_count := write_count + 1;
  end;

  accept_valid := accept_read;
  if accept_read then
    accept_line := l1d_line;
  else
    undefine accept_line;
  end;

  if relink then
    linked := true;
  end;

  if dma_reset = 1 then
    linked := false;
    read_count := 0;
    undefine read_queue;
    write_count := 0;
    undefine write_queue;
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
    if read_issue.valid then
      drop_access(read_issue.entry);
      issue_clear(read_issue);
    end;
    if write_issue.valid then
      drop_access(write_issue.entry);
      issue_clear(write_issue);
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

invariant "no L1D read waits for a DMA write beat"
  forall l: Line do
    !(miss[l].stage = MISS_WAIT & dma_line_busy(l) & beat_owed(l))
  end;

liveness "every request completes"
  quiet();
