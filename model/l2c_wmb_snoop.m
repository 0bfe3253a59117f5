-- ============================================================================
-- l2c_wmb_snoop.m : cycle model of the buffer's bank drain and snoop hold
-- ============================================================================

-- One rule firing is one core_clk cycle and the rule parameters are the
-- inputs of that cycle. Every register is written once at the end of the
-- rule from values formed on the registers of the cycle. The model follows
-- two lines in two banks. The SRAM line (bank 0) is written by L1D and
-- reached by DMA. The second line (bank 1) is written and read by L1D alone,
-- so the buffer holds rows of both banks at once. There is no snoop history,
-- so every DMA access snoops, and L1D holds the SRAM line only in the state it
-- starts in. L1D writes the second line only while it does not hold it, and
-- drops it clean.

-- ----------------------------------------------------------------------------
-- Sizes and contract rules
-- ----------------------------------------------------------------------------
const
  BEATS     : 4;
  ROWS      : 2;
  WMB_DEPTH : 2;

  -- Parts of the model, so that each run stays within five minutes. Without
  -- the second line, L1D_OPS is 2 and BANK1_GRANTS 0, which leaves out the
  -- rule parameters that only the second line uses.
  -- OTHER_READS false also leaves one value for the second line's stores.
  -- SRAM_LINE_DATA false starts L1D with the SRAM line invalid, or dirty with
  -- 1 in both followed beats, and lets L1D and DMA write it with 0 alone.
  SECOND_LINE    : true;
  L1D_OPS        : 5;
  BANK1_GRANTS   : 2;
  OTHER_READS    : true;
  DMA_ACCESS     : true;
  DMA_READS      : true;
  SRAM_LINE_DATA : true;

  -- The completion check takes most of a run's time, so the two-line runs
  -- leave it to the one-line run and keep only the check for stuck states.
  COMPLETION     : true;

  -- The run script changes most rules once and expects a failure.
  SNOOP_HOLD             : true;
  HOLD_UNTIL_GRANT       : true;
  HOLD_FROM_REQUEST      : false;
  OUT_RECHECK            : true;
  ANSWER_AT_FIRST_BEAT   : true;
  BANK_ORDER             : true;
  L1D_READ_WAITS_FOR_WMB : true;
  DMA_WAITS_FOR_WMB      : true;

type
  Beat  : 0..BEATS-1;
  Row   : 0..ROWS-1;
  Half  : 0..1;
  Value : 0..1;
  Bank  : 0..1;
  Line  : array [Beat] of Value;
  Seen  : array [Value] of boolean;

  L1State : enum { L1_INVALID, L1_READING, L1_CLEAN, L1_DIRTY, L1_WRITE_BACK };
  L1Line : record
    state : L1State;
    data  : Line;
    next  : Beat;
  end;

  -- The second line keeps data in its first beat alone.
  L1Other : record
    state : L1State;
    data  : Value;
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
  PortRequest : record
    valid  : boolean;
    read   : boolean;
    bank   : Bank;
    beat   : Beat;
    value  : Value;
    posted : boolean;
  end;

  WmbCount : 0..WMB_DEPTH;
  WmbIndex : 0..WMB_DEPTH;
  WmbEntry : record
    bank   : Bank;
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

  other_latest  : Value;
  other_bank    : Value;
  other         : L1Other;
  read_sent     : boolean;

  data_reg      : PortRequest;
  queued_reg    : PortRequest;

  wmb_count     : WmbCount;
  wmb           : array [0..WMB_DEPTH-1] of WmbEntry;
  out           : array [Bank] of OutRegister;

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
function out_pending(k: Bank): boolean;
begin
  return out[k].valid & !out[k].taken;
end;

-- the buffer holds a write to the line of bank k, in an entry or in its
-- request register
function wmb_holds(k: Bank): boolean;
begin
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count then
      if wmb[i].bank = k then
        return true;
      end;
    end;
  end;
  return out_pending(k);
end;

function port_holds_write(k: Bank): boolean;
begin
  return (data_reg.valid & !data_reg.read & data_reg.bank = k)
       | (queued_reg.valid & !queued_reg.read & queued_reg.bank = k);
end;

-- Value of the first beat of the SRAM line that a DMA read ordered now must
-- return at least: that of the youngest store miss to it not yet in the bank,
-- or else the latest. A store miss is ordered where it reaches the bank, so
-- without this a read that passes the buffer would still look correct.
function current_value(): Value;
var found : boolean;
var value : Value;
begin
  found := false;
  value := latest[0];
  if out_pending(0) then
    if out[0].row = 0 & out[0].mask[0] & out[0].posted[0] then
      found := true;
      value := out[0].data[0];
    end;
  end;
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count then
      if wmb[i].bank = 0 & wmb[i].beat = 0 & wmb[i].posted then
        found := true;
        value := wmb[i].value;
      end;
    end;
  end;
  if data_reg.valid & !data_reg.read & data_reg.bank = 0 & data_reg.beat = 0 & data_reg.posted then
    value := data_reg.value;
  end;
  if queued_reg.valid & !queued_reg.read & queued_reg.bank = 0 & queued_reg.beat = 0 & queued_reg.posted then
    value := queued_reg.value;
  end;
  return value;
end;

function quiet(): boolean;
begin
  return l1.state != L1_DIRTY & l1.state != L1_WRITE_BACK & answer.state = ANSWER_NONE
       & other.state != L1_READING & !read_sent
       & !data_reg.valid & !queued_reg.valid & wmb_count = 0
       & !out_pending(0) & !out_pending(1)
       & !burst_valid & !hand_valid & !issue_busy & !request.valid
       & !beat_reg.valid & !spare_reg.valid;
end;

procedure clear_beat(var b: BeatRegister);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_request(var w: PortRequest);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_out(var o: OutRegister);
begin
  undefine o;
  o.valid := false;
  o.taken := false;
  o.snooped := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
-- L1D starts with the SRAM line invalid, clean or dirty, and without the
-- second line. Data of the SRAM line is followed in the first and the last
-- beat, one in each dirty row, and stays 0 in the others.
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
  if SRAM_LINE_DATA & initial = L1_CLEAN then
    l1.state := L1_CLEAN;
    l1.data := bank;
  elsif initial = L1_DIRTY & (SRAM_LINE_DATA | (first = 1 & last = 1)) then
    l1.state := L1_DIRTY;
    l1.data := bank;
    l1.data[0] := first;
    l1.data[BEATS-1] := last;
    latest := l1.data;
  end;
  undefine answer;
  answer.state := ANSWER_NONE;

  other_bank := 0;
  other_latest := 0;
  undefine other;
  other.state := L1_INVALID;
  read_sent := false;

  clear_request(data_reg);
  clear_request(queued_reg);
  wmb_count := 0;
  undefine wmb;
  for k: Bank do
    clear_out(out[k]);
  end;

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
-- l1d_op: 0 none, 1 store of value v to beat b of the SRAM line, 2 its
--         eviction, 3 store miss of value v to the second line, 4 its
--         eviction, 5 line read of the second line
-- dma_op: 0 none, 1 read, 2 write of 0, 3 write of 1
-- grant0: bank 0 takes 0 nothing, 1 the buffer's row, 2 the DMA port's row
-- grant1: bank 1 takes 0 nothing, 1 the buffer's row, 2 the L1D line read
ruleset l1d_op: 0..L1D_OPS; b: Beat; v: Value; snoop_take: boolean; beat_send: boolean;
        dma_op: 0..3; grant0: 0..2; grant1: 0..BANK1_GRANTS do
rule "core cycle"
  ((l1d_op = 1 & (b = 0 | b = BEATS-1)) | (l1d_op = 3 & b = 0) | (b = 0 & v = 0))
  & (SECOND_LINE | (l1d_op <= 2 & grant1 = 0))
  & (OTHER_READS | (l1d_op != 5 & (l1d_op != 3 | v = 1)))
  & (DMA_ACCESS | dma_op = 0)
  & (DMA_READS | dma_op != 1)
  & (SRAM_LINE_DATA | ((l1d_op != 1 | v = 0) & dma_op != 3))
  & (l1d_op != 1 | l1.state != L1_WRITE_BACK)
  & (l1d_op != 2 | l1.state = L1_CLEAN | l1.state = L1_DIRTY)
  & (l1d_op != 3 | other.state = L1_INVALID)
  & (l1d_op != 4 | other.state = L1_CLEAN)
  & (l1d_op != 5 | other.state = L1_INVALID)
  & (!snoop_take | (burst_valid & state = REQUEST & answer.state = ANSWER_NONE
                    & (ANSWER_AT_FIRST_BEAT | l1.state != L1_WRITE_BACK)))
  & (!beat_send | (answer.state != ANSWER_NONE & response_ready
                   & (answer.state = ANSWER_SENDING | l1.state != L1_WRITE_BACK)))
  & (dma_op = 0 | (!burst_valid & !hand_valid & !issue_busy & !request.valid))
  & (grant0 != 1 | (out_pending(0) & !(OUT_RECHECK & out[0].snooped)))
  & (grant0 != 2 | request.valid)
  & (grant1 != 1 | out_pending(1))
  & (grant1 != 2 | read_sent)
==>
var first_beat    : boolean;
var incoming      : BeatRegister;
var write_back    : boolean;
var port_issue    : boolean;
var port_request  : PortRequest;
var port_accept   : boolean;

var snoop_busy    : boolean;
var snoop_active  : boolean;
var head          : array [Bank] of WmbIndex;
var partner       : array [Bank] of WmbIndex;
var head_any      : array [Bank] of boolean;
var head_hold     : array [Bank] of boolean;
var single        : boolean;
var out_free      : array [Bank] of boolean;
var out_load      : array [Bank] of boolean;
var out_next      : array [Bank] of OutRegister;
var leaving       : boolean;
var match         : WmbIndex;
var merge         : WmbIndex;
var write_valid   : boolean;
var write_take    : boolean;
var read_go       : boolean;
var port_leave    : boolean;
var wmb_next      : array [0..WMB_DEPTH-1] of WmbEntry;
var count_next    : WmbCount;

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

  -- One request a cycle on the port. A write-back beat goes first, and a store
  -- miss or a read that the port cannot take is not issued in this cycle.
  write_back := l1.state = L1_WRITE_BACK;
  port_issue := false;
  undefine port_request;
  port_request.valid := false;
  if write_back then
    port_request.valid := true;
    port_request.read := false;
    port_request.bank := 0;
    port_request.beat := l1.next;
    port_request.value := l1.data[l1.next];
    port_request.posted := false;
  end;

  if l1d_op = 1 then
    if l1.state = L1_INVALID then
      port_issue := !queued_reg.valid & !write_back;
      if port_issue then
        port_request.valid := true;
        port_request.read := false;
        port_request.bank := 0;
        port_request.beat := b;
        port_request.value := v;
        port_request.posted := true;
      end;
    else
      l1.data[b] := v;
      l1.state := L1_DIRTY;
      latest[b] := v;
    end;
  end;

  if l1d_op = 3 then
    port_issue := !queued_reg.valid & !write_back;
    if port_issue then
      port_request.valid := true;
      port_request.read := false;
      port_request.bank := 1;
      port_request.beat := 0;
      port_request.value := v;
      port_request.posted := true;
    end;
  end;

  if l1d_op = 5 then
    port_issue := !queued_reg.valid & !write_back;
    if port_issue then
      port_request.valid := true;
      port_request.read := true;
      port_request.bank := 1;
      port_request.beat := 0;
      port_request.value := 0;
      port_request.posted := false;
      other.state := L1_READING;
    end;
  end;

  port_accept := port_request.valid & !queued_reg.valid;

  -- ------------------------------------------------------------------------
  -- Write-merge buffer: the oldest row of each bank
  -- ------------------------------------------------------------------------
  if HOLD_FROM_REQUEST then
    snoop_busy := burst_valid & (state = REQUEST | state = RESPONSE);
  else
    snoop_busy := burst_valid & state = RESPONSE
                & (dirty_seen | (beat_reg.valid & beat_reg.dirty));
  end;
  snoop_active := SNOOP_HOLD & (snoop_busy | (HOLD_UNTIL_GRANT & dirty_held));

  -- The bad order takes the youngest entry of the bank instead.
  for k: Bank do
    head[k] := WMB_DEPTH;
    for i := 0 to WMB_DEPTH-1 do
      if i < wmb_count then
        if wmb[i].bank = k & (head[k] = WMB_DEPTH | !BANK_ORDER) then
          head[k] := i;
        end;
      end;
    end;
    head_any[k] := head[k] < WMB_DEPTH;

    partner[k] := WMB_DEPTH;
    single := true;
    if head_any[k] then
      for i := 0 to WMB_DEPTH-1 do
        if i < wmb_count & i != head[k] then
          if wmb[i].bank = k then
            single := false;
            if partner[k] = WMB_DEPTH & wmb[i].beat / 2 = wmb[head[k]].beat / 2
               & wmb[i].beat != wmb[head[k]].beat then
              partner[k] := i;
            end;
          end;
        end;
      end;
    end;

    -- the snooped line is the SRAM line, which lies in bank 0
    head_hold[k] := head_any[k] & ((wmb[head[k]].fresh & single) | (k = 0 & snoop_active));
    out_free[k]  := !out[k].valid | out[k].taken;
    out_load[k]  := out_free[k] & head_any[k] & !head_hold[k];

    -- every row of a bank leaves the buffer after the older rows of its bank
    if out_load[k] then
      for i := 0 to WMB_DEPTH-1 do
        if i < head[k] & wmb[i].bank = k then
          error "a row left the buffer ahead of an older row of its bank";
        end;
      end;
    end;
  end;

  -- youngest entry of the written beat, unless it leaves this cycle
  write_valid := data_reg.valid & !data_reg.read;
  match := WMB_DEPTH;
  if write_valid then
    for i := 0 to WMB_DEPTH-1 do
      if i < wmb_count then
        if wmb[i].bank = data_reg.bank & wmb[i].beat = data_reg.beat then
          match := i;
        end;
      end;
    end;
  end;
  merge := match;
  if match < WMB_DEPTH then
    if out_load[data_reg.bank] & (match = head[data_reg.bank] | match = partner[data_reg.bank]) then
      merge := WMB_DEPTH;
    end;
  end;
  write_take := write_valid & (wmb_count < WMB_DEPTH | merge < WMB_DEPTH);

  -- L1D line read: it leaves the port for its miss entry once the buffer
  -- holds no write of its line
  read_go := data_reg.valid & data_reg.read & !read_sent
           & !(L1D_READ_WAITS_FOR_WMB & wmb_holds(1));
  port_leave := write_take | read_go;

  -- entries after the cycle, oldest first
  undefine wmb_next;
  count_next := 0;
  for i := 0 to WMB_DEPTH-1 do
    if i < wmb_count then
      leaving := out_load[wmb[i].bank] & (i = head[wmb[i].bank] | i = partner[wmb[i].bank]);
      if !leaving then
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
  end;
  if write_take & merge = WMB_DEPTH then
    wmb_next[count_next].bank := data_reg.bank;
    wmb_next[count_next].beat := data_reg.beat;
    wmb_next[count_next].value := data_reg.value;
    wmb_next[count_next].posted := data_reg.posted;
    wmb_next[count_next].fresh := true;
    count_next := count_next + 1;
  end;

  -- request register of each bank
  for k: Bank do
    out_next[k] := out[k];
    out_next[k].taken := (k = 0 & grant0 = 1) | (k = 1 & grant1 = 1);
    if out_free[k] then
      out_next[k].valid := out_load[k];
      out_next[k].snooped := k = 0 & head_any[k] & snoop_active;
      undefine out_next[k].row;
      undefine out_next[k].data;
      undefine out_next[k].mask;
      undefine out_next[k].posted;
      if out_load[k] then
        out_next[k].row := wmb[head[k]].beat / 2;
        for h: Half do
          out_next[k].mask[h] := false;
        end;
        for i := 0 to WMB_DEPTH-1 do
          if i < wmb_count & (i = head[k] | i = partner[k]) then
            out_next[k].mask[wmb[i].beat % 2] := true;
            out_next[k].data[wmb[i].beat % 2] := wmb[i].value;
            out_next[k].posted[wmb[i].beat % 2] := wmb[i].posted;
          end;
        end;
      end;
    else
      out_next[k].snooped := k = 0 & snoop_active;
    end;
    if !out_next[k].valid then
      clear_out(out_next[k]);
    end;
  end;

  -- ------------------------------------------------------------------------
  -- DMA port: burst check, snoop and hand-over
  -- ------------------------------------------------------------------------
  wmb_busy  := DMA_WAITS_FOR_WMB & wmb_holds(0);
  port_busy := port_holds_write(0);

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
  -- Banks: the granted rows
  -- ------------------------------------------------------------------------
  if grant0 = 1 then
    for h: Half do
      if out[0].mask[h] then
        bank[out[0].row * 2 + h] := out[0].data[h];
        if out[0].posted[h] then
          latest[out[0].row * 2 + h] := out[0].data[h];
        end;
      end;
    end;
  end;

  if grant0 = 2 then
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

  -- the second line's data is in the low half of its only row
  if grant1 = 1 then
    if out[1].mask[0] then
      other_bank := out[1].data[0];
      if out[1].posted[0] then
        other_latest := out[1].data[0];
      end;
    end;
  end;

  -- the line returns to L1D with the row it read
  if grant1 = 2 then
    other.state := L1_CLEAN;
    other.data := other_bank;
    read_sent := false;
  end;

  -- a DMA read in flight may return any value the line held since its accept,
  -- a store miss counting from its own accept
  if burst_valid & !burst.write then
    burst.allowed[current_value()] := true;
  end;
  if hand_valid & !hand.write then
    hand.allowed[current_value()] := true;
  end;
  if issue_busy & !issue.write then
    issue.allowed[current_value()] := true;
  end;
  if request.valid & request.kind = OWN_READ then
    request.allowed[current_value()] := true;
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
  elsif grant0 = 2 then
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
        burst.allowed[w] := (w = current_value());
      end;
    end;
  end;

  -- write-merge buffer
  wmb := wmb_next;
  wmb_count := count_next;
  out := out_next;

  -- miss entry of the L1D read
  if read_go then
    read_sent := true;
  end;

  -- L1 port registers
  if !data_reg.valid | port_leave then
    if queued_reg.valid then
      data_reg := queued_reg;
    elsif port_accept then
      data_reg := port_request;
    else
      clear_request(data_reg);
    end;
    clear_request(queued_reg);
  elsif port_accept then
    queued_reg := port_request;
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
  if l1d_op = 4 then
    other.state := L1_INVALID;
    undefine other.data;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "L1D holds the latest data"
  ((l1.state != L1_CLEAN & l1.state != L1_DIRTY) | l1.data = latest)
  & (other.state != L1_CLEAN | other.data = other_latest);

invariant "the bank holds the latest data once nothing is in flight"
  !quiet() | (bank = latest & other_bank = other_latest);

liveness "every request completes"
  !COMPLETION | quiet();
