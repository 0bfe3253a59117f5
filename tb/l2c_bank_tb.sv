// ============================================================================
// l2c_bank_tb.sv : self-checking testbench of the bank partition
// ============================================================================

`timescale 1ns/1ps

module l2c_bank_tb;

  import l2c_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  // Every address carries bank 2. The partition has no bank number of its own,
  // so the victim line in a notice must take its bank bits from the request.
  localparam logic [1:0] BANK           = 2'd2;
  localparam int         INIT_SETS      = 64;
  localparam int         IDLE_LAG       = 3;
  localparam int         DRAIN_LIMIT    = 20000;
  localparam int         WATCHDOG_LIMIT = 300000;

  localparam int         PHASE_QUEUED   = 0;
  localparam int         PHASE_VICTIM   = 1;
  localparam int         PHASE_FILL     = 2;
  localparam int         PHASE_DONE_ROW = 3;
  localparam int         PHASE_DATA     = 4;

  localparam int         OUTCOME_DATA   = 0;
  localparam int         OUTCOME_NOTE   = 1;
  localparam int         OUTCOME_ERROR  = 2;
  localparam int         OUTCOME_DONE   = 3;

  typedef struct packed {
    int                seq;
    logic [2:0]        op;
    logic              sram;
    logic [27:0]       addr;
    logic [6:0]        id;
    logic [127:0]      wdata;
    logic [15:0]       wstrb;
    int                set_index;
    int                phase;
    int                outcome;
    logic              looked_up;
    int                way;
    logic              fetch;
    logic              victim_follows;
    logic [31:0]       victim_line;
    logic [7:0][127:0] victim_rows;
    logic              fill_sent;
    logic [7:0][127:0] fill_rows;
    int                row_count;
    int                rows_seen;
    logic [7:0][127:0] expected_rows;
    logic [7:0]        expected_known;
  } request_t;

  // --------------------------------------------------------------------------
  // Partition pins
  // --------------------------------------------------------------------------
  logic         bank_clk = 1'b0;
  logic         bank_rst_n     = 1'b0;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [1:0]   scan_in        = 2'b00;
  logic [1:0]   scan_out;
  logic         req_valid      = 1'b0;
  logic [2:0]   req_op;
  logic         req_sram;
  logic [27:0]  req_addr;
  logic [6:0]   req_id;
  logic [127:0] req_wdata;
  logic [15:0]  req_wstrb;
  logic         req_fill_valid = 1'b0;
  logic [127:0] req_fill_data;
  logic         rsp_valid;
  logic [1:0]   rsp_kind;
  logic [6:0]   rsp_id;
  logic         rsp_last;
  logic         rsp_err;
  logic [127:0] rsp_data;
  logic [3:0]   ctl_way_sram   = 4'b0000;
  logic [3:0]   ctl_way_alloc  = 4'b1111;
  logic         ctl_rsp_credit = 1'b0;
  logic         ctl_req_credit;
  logic         ctl_idle;
  logic         ctl_row_toggle;

  l2c_bank dut (
    .bank_clk       (bank_clk),
    .bank_rst_n     (bank_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_sram       (req_sram),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .req_fill_valid (req_fill_valid),
    .req_fill_data  (req_fill_data),
    .rsp_valid      (rsp_valid),
    .rsp_kind       (rsp_kind),
    .rsp_id         (rsp_id),
    .rsp_last       (rsp_last),
    .rsp_err        (rsp_err),
    .rsp_data       (rsp_data),
    .ctl_way_sram   (ctl_way_sram),
    .ctl_way_alloc  (ctl_way_alloc),
    .ctl_rsp_credit (ctl_rsp_credit),
    .ctl_req_credit (ctl_req_credit),
    .ctl_idle       (ctl_idle),
    .ctl_row_toggle (ctl_row_toggle)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  real          period_ns;
  string        test_name;
  int           seed;
  bit           failed = 1'b0;
  bit           checking = 1'b0;
  bit           trace;
  longint       cycle = 0;

  // reset and tag initialization
  logic         bank_rst_n_next = 1'b0;
  bit           in_reset;
  bit           initialized;
  longint       release_cycle;
  longint       last_init_credit;
  int           init_credits;

  // credits and counts since the last reset
  int           request_credits;
  int           credits_received;
  int           requests_sent;
  int           rows_received;
  int           credits_returned;
  int           owed_credits;
  int           pending_run;
  logic         idle_seen;

  // traffic
  request_t     send_queue [$];
  request_t     requests [int];
  int           set_queue [64][$];
  int           fill_queue [$];
  int           fill_row;
  int           id_owner [128];
  int           next_seq;
  int           current_seq;
  int           victim_index;
  logic [6:0]   notice_id;

  // knobs
  bit           request_hold;
  bit           fill_hold;
  bit           credit_hold;
  int           request_gap_pct;
  int           fill_gap_pct;
  int           credit_gap_pct;
  logic [3:0]   way_sram_setting;
  logic [3:0]   way_alloc_setting;
  bit           reset_noise;
  longint       last_send_cycle;

  // stream measurement
  bit           measure_armed;
  int           measure_target;
  int           measure_rows;
  longint       measure_first;
  longint       measure_last;

  // row accesses since the last reset, as the traffic must cause them and
  // as ctl_row_toggle shows them
  int           row_accesses;
  int           row_toggles;
  logic         row_toggle_last = 1'b0;

  // totals
  int           total_requests;
  int           total_rows;
  int           total_notices;
  int           total_victims;
  int           total_fills;
  int           total_errors;

  // --------------------------------------------------------------------------
  // Reference model of the bank and its memory
  // --------------------------------------------------------------------------
  logic [16:0]  model_tag   [4][64];
  logic         model_valid [4][64];
  logic         model_dirty [4][64];
  longint       model_stamp [4][64];
  logic [127:0] model_data  [4][64][8];
  logic         model_known [4][64][8];
  longint       stamp_counter;
  logic [127:0] memory_rows [logic [27:0]];

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] merge_row(logic [127:0] old_row, logic [127:0] new_row,
                                             logic [15:0] strobes);
    logic [127:0] result;
    result = old_row;
    for (int b = 0; b < 16; b++)
      if (strobes[b])
        result[8*b +: 8] = new_row[8*b +: 8];
    return result;
  endfunction

  // Tags stay clear of the SRAM window, whose tags share SRAM_BASE[31:17]
  function automatic logic [16:0] tag_of(int number);
    logic [16:0] tag;
    tag = 17'(number * 32'h1357 + 32'h31);
    if (tag[16:2] == SRAM_BASE[31:17])
      tag[16] = ~tag[16];
    return tag;
  endfunction

  function automatic logic [27:0] cache_address(logic [16:0] tag, int set_index, int row);
    return {tag, 6'(set_index), BANK, 3'(row)};
  endfunction

  function automatic logic [27:0] way_address(int way, int set_index);
    return {15'($urandom), 2'(way), 6'(set_index), BANK, 3'($urandom)};
  endfunction

  function automatic logic [27:0] sram_address(int way, int set_index, int row);
    return {SRAM_BASE[31:17], 2'(way), 6'(set_index), BANK, 3'(row)};
  endfunction

  function automatic logic [31:0] line_of_way(int way, int set_index);
    return {model_tag[way][set_index], 6'(set_index), BANK, 7'd0};
  endfunction

  // ==========================================================================
  // Memory behind the bank
  // ==========================================================================
  function automatic logic [127:0] initial_row(logic [27:0] row_address);
    logic [127:0] row;
    logic [31:0]  word;
    for (int i = 0; i < 4; i++) begin
      word = {4'h0, row_address} * 32'h9E37_79B1 + 32'(i) * 32'h7F4A_7C15;
      word = word ^ (word >> 15);
      row[32*i +: 32] = word;
    end
    return row;
  endfunction

  function automatic logic [127:0] memory_read(logic [27:0] row_address);
    if (memory_rows.exists(row_address))
      return memory_rows[row_address];
    return initial_row(row_address);
  endfunction

  // ==========================================================================
  // Model lookups
  // ==========================================================================
  function automatic int hit_way(logic [16:0] tag, int set_index);
    for (int w = 0; w < 4; w++)
      if (!way_sram_setting[w] && model_valid[w][set_index] && model_tag[w][set_index] == tag)
        return w;
    return -1;
  endfunction

  // Allocatable invalid ways first, lowest number first, then true LRU
  function automatic int victim_way(int set_index);
    logic [3:0] allowed;
    int         choice;
    allowed = way_alloc_setting & ~way_sram_setting;
    for (int w = 0; w < 4; w++)
      if (allowed[w] && !model_valid[w][set_index])
        return w;
    choice = -1;
    for (int w = 0; w < 4; w++)
      if (allowed[w] && (choice < 0 || model_stamp[w][set_index] < model_stamp[choice][set_index]))
        choice = w;
    return choice;
  endfunction

  function automatic void touch(int way, int set_index);
    stamp_counter++;
    model_stamp[way][set_index] = stamp_counter;
  endfunction

  // Decides the request's outcome against the model, in its set's turn
  function automatic void look_up(int seq);
    request_t    request;
    int          s;
    int          w;
    logic [16:0] tag;
    request = requests[seq];
    s = request.set_index;
    tag = request.addr[27:11];
    request.looked_up = 1'b1;

    if (request.sram) begin
      request.outcome = OUTCOME_DATA;
      request.way = int'(request.addr[12:11]);
    end else if (request.op == OP_CLEAN || request.op == OP_FLUSH || request.op == OP_INVAL) begin
      w = int'(request.addr[12:11]);
      request.way = w;
      if (request.op != OP_INVAL && model_valid[w][s] && model_dirty[w][s]) begin
        request.outcome = OUTCOME_NOTE;
        request.fetch = 1'b0;
        request.victim_follows = 1'b1;
        request.victim_line = line_of_way(w, s);
        for (int r = 0; r < 8; r++)
          request.victim_rows[r] = model_data[w][s][r];
      end else begin
        request.outcome = OUTCOME_DONE;
        if (request.op != OP_CLEAN)
          model_valid[w][s] = 1'b0;
      end
    end else begin
      w = hit_way(tag, s);
      if (w >= 0) begin
        request.outcome = OUTCOME_DATA;
        request.way = w;
      end else begin
        w = victim_way(s);
        if (w < 0) begin
          request.outcome = OUTCOME_ERROR;
        end else begin
          request.outcome = OUTCOME_NOTE;
          request.way = w;
          request.fetch = 1'b1;
          request.victim_follows = model_valid[w][s] && model_dirty[w][s];
          request.victim_line = line_of_way(w, s);
          for (int r = 0; r < 8; r++)
            request.victim_rows[r] = model_data[w][s][r];
          model_valid[w][s] = 1'b0;
        end
      end
    end
    requests[seq] = request;
  endfunction

  // Applies a request that hits (or has been refilled) and sets its rows
  function automatic void serve(int seq);
    request_t request;
    int       s;
    int       w;
    int       row;
    request = requests[seq];
    s = request.set_index;
    w = request.way;
    row = int'(request.addr[2:0]);
    request.rows_seen = 0;
    request.expected_known = '1;
    case (request.op)
      OP_READ_LINE: begin
        request.row_count = 8;
        for (int r = 0; r < 8; r++) begin
          request.expected_rows[r] = model_data[w][s][r];
          request.expected_known[r] = model_known[w][s][r];
        end
      end
      OP_READ_ROW: begin
        request.row_count = 1;
        request.expected_rows[0] = model_data[w][s][row];
        request.expected_known[0] = model_known[w][s][row];
      end
      default: begin
        request.row_count = 1;
        request.expected_rows[0] = '0;
        model_data[w][s][row] = merge_row(model_data[w][s][row], request.wdata, request.wstrb);
        if (request.wstrb == 16'hFFFF)
          model_known[w][s][row] = 1'b1;
        if (!request.sram)
          model_dirty[w][s] = 1'b1;
      end
    endcase
    if (!request.sram)
      touch(w, s);
    request.phase = PHASE_DATA;
    requests[seq] = request;
  endfunction

  // Refill done: the way holds the fetched line, valid and clean
  function automatic void install(int seq);
    request_t request;
    int       s;
    int       w;
    request = requests[seq];
    s = request.set_index;
    w = request.way;
    model_tag[w][s] = request.addr[27:11];
    model_valid[w][s] = 1'b1;
    model_dirty[w][s] = 1'b0;
    for (int r = 0; r < 8; r++) begin
      model_data[w][s][r] = request.fill_rows[r];
      model_known[w][s][r] = 1'b1;
    end
  endfunction

  function automatic void finish(int seq);
    request_t request;
    request = requests[seq];
    if (set_queue[request.set_index].size() == 0 || set_queue[request.set_index][0] != seq) begin
      fail($sformatf("bench: request %0d is not at the head of set %0d", seq, request.set_index));
      return;
    end
    void'(set_queue[request.set_index].pop_front());
    id_owner[request.id] = -1;
    requests.delete(seq);
    total_requests++;
  endfunction

  // Victim rows written to memory, then the fetch is queued behind them
  function automatic void after_victims(int seq);
    request_t    request;
    logic [27:0] base;
    request = requests[seq];
    if (request.victim_follows) begin
      base = request.victim_line[31:4];
      for (int r = 0; r < 8; r++)
        memory_rows[base | 28'(r)] = request.victim_rows[r];
    end
    if (request.fetch) begin
      base = {request.addr[27:3], 3'd0};
      for (int r = 0; r < 8; r++)
        request.fill_rows[r] = memory_read(base | 28'(r));
      request.phase = PHASE_FILL;
      requests[seq] = request;
      fill_queue.push_back(seq);
    end else begin
      if (request.op == OP_CLEAN)
        model_dirty[request.way][request.set_index] = 1'b0;
      else
        model_valid[request.way][request.set_index] = 1'b0;
      request.phase = PHASE_DONE_ROW;
      requests[seq] = request;
    end
  endfunction

  function automatic string describe(int seq);
    request_t request;
    request = requests[seq];
    return $sformatf("request %0d (op %0d sram %0b address 0x%08h id 0x%02h set %0d way %0d phase %0d)",
                     seq, request.op, request.sram, {request.addr, 4'h0}, request.id,
                     request.set_index, request.way, request.phase);
  endfunction

  // ==========================================================================
  // Response rows
  // ==========================================================================
  function automatic void check_single_row(int seq, bit error_row);
    if (rsp_kind != RSP_DATA)
      fail($sformatf("kind %0d where a completion was due for %s", rsp_kind, describe(seq)));
    else if (rsp_id != requests[seq].id)
      fail($sformatf("identifier 0x%02h on the completion of %s", rsp_id, describe(seq)));
    else if (rsp_last !== 1'b1)
      fail($sformatf("single-row response without rsp_last for %s", describe(seq)));
    else if (rsp_err !== error_row)
      fail($sformatf("rsp_err %0b where %0b was due for %s", rsp_err, error_row, describe(seq)));
    else if (error_row && (rsp_data[8] !== 1'b1 || rsp_data[5:0] !== 6'(requests[seq].set_index)))
      fail($sformatf("no-way error row data 0x%03h for %s", rsp_data[8:0], describe(seq)));
    if (!failed)
      finish(seq);
  endfunction

  function automatic void check_data_row(int seq);
    request_t request;
    int       k;
    request = requests[seq];
    k = request.rows_seen;
    if (rsp_kind != RSP_DATA) begin
      fail($sformatf("kind %0d in row %0d of %s", rsp_kind, k, describe(seq)));
      return;
    end
    if (rsp_id != request.id) begin
      fail($sformatf("identifier 0x%02h in row %0d of %s", rsp_id, k, describe(seq)));
      return;
    end
    if (rsp_err !== 1'b0) begin
      fail($sformatf("unexpected error row for %s", describe(seq)));
      return;
    end
    if (rsp_last !== (k == request.row_count - 1)) begin
      fail($sformatf("rsp_last %0b on row %0d of %0d of %s", rsp_last, k, request.row_count, describe(seq)));
      return;
    end
    if (request.expected_known[k] && rsp_data !== request.expected_rows[k]) begin
      fail($sformatf("data of row %0d of %s is 0x%032h, expected 0x%032h", k, describe(seq), rsp_data,
                     request.expected_rows[k]));
      return;
    end
    request.rows_seen = k + 1;
    requests[seq] = request;
    row_accesses++;
    if (request.rows_seen == request.row_count) begin
      current_seq = -1;
      finish(seq);
    end else begin
      current_seq = seq;
    end
  endfunction

  function automatic void start_notice();
    int       s;
    int       seq;
    request_t request;
    total_notices++;
    if (rsp_id[6:4] != DEST_MEM) begin
      fail($sformatf("notice with destination %0d", rsp_id[6:4]));
      return;
    end
    if (rsp_err !== 1'b0) begin
      fail("notice with rsp_err");
      return;
    end
    s = rsp_data[64] ? int'(rsp_data[14:9]) : int'(rsp_data[46:41]);
    if (set_queue[s].size() == 0) begin
      fail($sformatf("notice 0x%017h for set %0d, which has no request", rsp_data[65:0], s));
      return;
    end
    seq = set_queue[s][0];
    if (!requests.exists(seq)) begin
      fail($sformatf("notice for set %0d before its request was sent", s));
      return;
    end
    if (requests[seq].looked_up) begin
      fail($sformatf("notice 0x%017h out of turn, the head of set %0d is %s", rsp_data[65:0], s, describe(seq)));
      return;
    end
    look_up(seq);
    request = requests[seq];
    if (request.outcome != OUTCOME_NOTE) begin
      fail($sformatf("notice 0x%017h where none was due for %s", rsp_data[65:0], describe(seq)));
      return;
    end
    if (rsp_data[64] !== request.fetch || rsp_data[65] !== request.victim_follows) begin
      fail($sformatf("notice flags fetch %0b victim %0b, expected %0b %0b, for %s", rsp_data[64], rsp_data[65],
                     request.fetch, request.victim_follows, describe(seq)));
      return;
    end
    if (request.fetch && rsp_data[31:0] !== {request.addr[27:3], 7'd0}) begin
      fail($sformatf("notice fetch line 0x%08h for %s", rsp_data[31:0], describe(seq)));
      return;
    end
    if (request.victim_follows && rsp_data[63:32] !== request.victim_line) begin
      fail($sformatf("notice victim line 0x%08h, expected 0x%08h, for %s", rsp_data[63:32],
                     request.victim_line, describe(seq)));
      return;
    end
    if (rsp_last !== !request.victim_follows) begin
      fail($sformatf("notice rsp_last %0b with victim %0b for %s", rsp_last, request.victim_follows, describe(seq)));
      return;
    end
    if (request.victim_follows) begin
      request.phase = PHASE_VICTIM;
      requests[seq] = request;
      current_seq = seq;
      victim_index = 0;
      notice_id = rsp_id;
    end else begin
      after_victims(seq);
    end
  endfunction

  function automatic void continue_response();
    int       seq;
    request_t request;
    seq = current_seq;
    request = requests[seq];
    if (request.phase == PHASE_VICTIM) begin
      total_victims += (victim_index == 0);
      if (rsp_kind != RSP_VICTIM) begin
        fail($sformatf("kind %0d where victim row %0d was due for %s", rsp_kind, victim_index, describe(seq)));
        return;
      end
      if (rsp_id != notice_id || rsp_err !== 1'b0) begin
        fail($sformatf("victim row %0d with identifier 0x%02h err %0b for %s", victim_index, rsp_id, rsp_err,
                       describe(seq)));
        return;
      end
      if (rsp_last !== (victim_index == 7)) begin
        fail($sformatf("rsp_last %0b on victim row %0d of %s", rsp_last, victim_index, describe(seq)));
        return;
      end
      if (rsp_data !== request.victim_rows[victim_index]) begin
        fail($sformatf("victim row %0d of %s is 0x%032h, expected 0x%032h", victim_index, describe(seq), rsp_data,
                       request.victim_rows[victim_index]));
        return;
      end
      victim_index++;
      row_accesses++;
      if (victim_index == 8) begin
        current_seq = -1;
        after_victims(seq);
      end
    end else begin
      check_data_row(seq);
    end
  endfunction

  function automatic void start_data();
    int       seq;
    request_t request;
    if (id_owner[rsp_id] < 0 || !requests.exists(id_owner[rsp_id])) begin
      fail($sformatf("response row (kind %0d err %0b last %0b) for identifier 0x%02h, which has no request",
                     rsp_kind, rsp_err, rsp_last, rsp_id));
      return;
    end
    seq = id_owner[rsp_id];
    request = requests[seq];
    if (set_queue[request.set_index][0] != seq) begin
      fail($sformatf("%s answered before %s of the same set", describe(seq),
                     describe(set_queue[request.set_index][0])));
      return;
    end
    if (!request.looked_up) begin
      look_up(seq);
      request = requests[seq];
      case (request.outcome)
        OUTCOME_NOTE: fail($sformatf("data row where a notice was due for %s", describe(seq)));
        OUTCOME_ERROR: begin
          total_errors++;
          check_single_row(seq, 1'b1);
        end
        OUTCOME_DONE: check_single_row(seq, 1'b0);
        default: begin
          serve(seq);
          check_data_row(seq);
        end
      endcase
      return;
    end
    case (request.phase)
      PHASE_FILL: begin
        if (!request.fill_sent) begin
          fail($sformatf("response to %s before its refill was sent", describe(seq)));
          return;
        end
        install(seq);
        serve(seq);
        check_data_row(seq);
      end
      PHASE_DONE_ROW: check_single_row(seq, 1'b0);
      default: fail($sformatf("data row out of turn for %s", describe(seq)));
    endcase
  endfunction

  function automatic void take_row();
    rows_received++;
    total_rows++;
    owed_credits++;
    if (rows_received - credits_returned > int'(RSP_CREDITS)) begin
      fail($sformatf("response row without a credit: %0d rows against %0d credits returned", rows_received,
                     credits_returned));
      return;
    end
    if (measure_armed) begin
      if (measure_rows == 0)
        measure_first = cycle;
      measure_rows++;
      measure_last = cycle;
      if (measure_rows == measure_target)
        measure_armed = 1'b0;
    end
    if (current_seq >= 0) begin
      continue_response();
      return;
    end
    case (rsp_kind)
      RSP_NOTE:   start_notice();
      RSP_DATA:   start_data();
      RSP_VICTIM: fail("victim row with no notice before it");
      default:    fail("response kind 3");
    endcase
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  function automatic void check_outputs();
    idle_seen = ctl_idle;
    if (bank_rst_n !== 1'b1) begin
      in_reset = 1'b1;
      if (rsp_valid !== 1'b0)
        fail("rsp_valid while the bank is in reset");
      if (ctl_req_credit !== 1'b0)
        fail("request credit while the bank is in reset");
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
    end

    // request credits and tag initialization
    if (ctl_req_credit === 1'b1) begin
      credits_received++;
      request_credits++;
      if (credits_received > int'(REQ_CREDITS) + requests_sent)
        fail($sformatf("%0d request credits for %0d requests", credits_received, requests_sent));
      if (!initialized) begin
        if (cycle - release_cycle < INIT_SETS)
          fail($sformatf("first request credits %0d bank cycles after reset, before 64 tag sets could be written",
                         cycle - release_cycle));
        if (init_credits > 0 && cycle != last_init_credit + 1)
          fail("the three first request credits are not in consecutive bank cycles");
        last_init_credit = cycle;
        init_credits++;
        if (init_credits == int'(REQ_CREDITS))
          initialized = 1'b1;
      end
    end else if (ctl_req_credit !== 1'b0) begin
      fail("ctl_req_credit unknown after reset");
    end
    if (!initialized) begin
      if (init_credits > 0 && cycle > last_init_credit + 1)
        fail($sformatf("only %0d request credits after reset", init_credits));
      if (init_credits == 0 && ctl_idle !== 1'b0)
        fail("ctl_idle before the tag initialization returned its first request credit");
      if (init_credits == 0 && cycle - release_cycle > INIT_SETS + 200)
        fail("no request credit within 264 bank cycles of reset");
    end

    // response rows
    if (rsp_valid === 1'b1)
      take_row();
    else if (rsp_valid !== 1'b0)
      fail("rsp_valid unknown after reset");

    // idle only with nothing outstanding
    if (requests.num() > 0 || owed_credits > 0 || fill_queue.size() > 0)
      pending_run++;
    else
      pending_run = 0;
    if (initialized && pending_run > IDLE_LAG && ctl_idle !== 1'b0)
      fail($sformatf("ctl_idle with %0d requests, %0d response credits and %0d refills outstanding",
                     requests.num(), owed_credits, fill_queue.size()));

    // A request in the input register is work, so ctl_idle falls on the
    // edge after its capture
    if (initialized && last_send_cycle > 0 && cycle == last_send_cycle + 2 && ctl_idle !== 1'b0)
      fail("ctl_idle on the edge after a request was captured");
  endfunction

  // ==========================================================================
  // Input drive
  // ==========================================================================
  function automatic void drive_inputs();
    request_t request;
    int       seq;

    // request channel, with noise on the payload while idle
    req_valid = 1'b0;
    req_op    = 3'($urandom);
    req_sram  = 1'($urandom);
    req_addr  = 28'($urandom);
    req_id    = 7'($urandom);
    req_wdata = random_row();
    req_wstrb = 16'($urandom);
    if (bank_rst_n && send_queue.size() > 0 && request_credits > 0 && !request_hold && !chance(request_gap_pct)) begin
      request = send_queue.pop_front();
      req_valid = 1'b1;
      req_op    = request.op;
      req_sram  = request.sram;
      req_addr  = request.addr;
      req_id    = request.id;
      req_wdata = request.wdata;
      req_wstrb = request.wstrb;
      request_credits--;
      requests_sent++;
      last_send_cycle = cycle;
      requests[request.seq] = request;
      set_queue[request.set_index].push_back(request.seq);
    end

    // refill rows, in notice order
    req_fill_valid = 1'b0;
    req_fill_data  = random_row();
    if (fill_queue.size() > 0 && !fill_hold && !chance(fill_gap_pct)) begin
      seq = fill_queue[0];
      request = requests[seq];
      req_fill_valid = 1'b1;
      req_fill_data  = request.fill_rows[fill_row];
      fill_row++;
      row_accesses++;
      if (fill_row == 8) begin
        request.fill_sent = 1'b1;
        requests[seq] = request;
        void'(fill_queue.pop_front());
        fill_row = 0;
        total_fills++;
      end
    end

    // The synchronizer holds the bank in reset for two edges after the pin
    // rises, so a request or refill offered in that time must be ignored too
    if (reset_noise && (!bank_rst_n || cycle - release_cycle <= 1)) begin
      req_valid      = 1'b1;
      req_fill_valid = 1'b1;
    end

    // response credits
    ctl_rsp_credit = 1'b0;
    if (owed_credits > 0 && !credit_hold && !chance(credit_gap_pct)) begin
      ctl_rsp_credit = 1'b1;
      owed_credits--;
      credits_returned++;
    end

    ctl_way_sram  = way_sram_setting;
    ctl_way_alloc = way_alloc_setting;
  endfunction

  // Outputs are sampled and inputs driven on the falling edge, so that neither
  // side ever moves on the edge where the bank samples. The reset pin is
  // released before the check, so the release cycle is counted as the bank
  // sees it, and asserted after the check, which would otherwise read outputs
  // that the reset has not cleared yet.
  always @(negedge bank_clk) begin
    cycle++;
    if (bank_rst_n === 1'b1 && ctl_row_toggle !== row_toggle_last)
      row_toggles++;
    row_toggle_last = ctl_row_toggle;
    if (bank_rst_n_next && !bank_rst_n)
      bank_rst_n = 1'b1;
    if (checking && !failed)
      check_outputs();
    if (!bank_rst_n_next && bank_rst_n) begin
      bank_rst_n = 1'b0;
      clear_bench();
    end
    drive_inputs();
    if (trace && (req_valid || ctl_req_credit || rsp_valid || req_fill_valid))
      $display("trace %0d: request %0b op %0d address 0x%08h id 0x%02h | credit %0b | row %0b kind %0d id 0x%02h last %0b",
               cycle, req_valid, req_op, {req_addr, 4'h0}, req_id, ctl_req_credit, rsp_valid, rsp_kind, rsp_id,
               rsp_last, " err %0b data 0x%017h | fill %0b | idle %0b", rsp_err, rsp_data[65:0], req_fill_valid,
               ctl_idle);
    if (cycle > WATCHDOG_LIMIT)
      fail("watchdog: the run did not end");
  end

  // A reset asserted on a falling edge must clear the outputs before the
  // next rising edge
  always @(posedge bank_clk)
    if (checking && !failed && bank_rst_n !== 1'b1) begin
      if (rsp_valid !== 1'b0)
        fail("rsp_valid while the bank is in reset");
      if (ctl_req_credit !== 1'b0)
        fail("request credit while the bank is in reset");
    end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  function automatic void clear_bench();
    send_queue.delete();
    requests.delete();
    for (int s = 0; s < 64; s++)
      set_queue[s].delete();
    fill_queue.delete();
    for (int i = 0; i < 128; i++)
      id_owner[i] = -1;
    fill_row         = 0;
    current_seq      = -1;
    victim_index     = 0;
    request_credits  = 0;
    credits_received = 0;
    requests_sent    = 0;
    rows_received    = 0;
    credits_returned = 0;
    owed_credits     = 0;
    pending_run      = 0;
    init_credits     = 0;
    row_accesses     = 0;
    row_toggles      = 0;
    initialized      = 1'b0;
    in_reset         = 1'b1;
    measure_armed    = 1'b0;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 64; s++) begin
        model_valid[w][s] = 1'b0;
        model_dirty[w][s] = 1'b0;
      end
  endfunction

  task automatic reset_bank(input int low_cycles);
    @(posedge bank_clk);
    #(period_ns * 0.3);
    bank_rst_n_next = 1'b0;
    repeat (low_cycles) @(posedge bank_clk);
    #(period_ns * 0.25);
    bank_rst_n_next = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!initialized) begin
      @(posedge bank_clk);
      waited++;
      if (waited > 400)
        fail("bank never returned its three request credits");
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge bank_clk);
  endtask

  function automatic void report_stuck();
    int shown;
    shown = 0;
    foreach (requests[seq]) begin
      if (shown < 6)
        $display("  outstanding %s", describe(seq));
      shown++;
    end
    $display("  %0d outstanding, %0d queued, %0d refills, %0d credits owed, %0d request credits held",
             requests.num(), send_queue.size(), fill_queue.size(), owed_credits, request_credits);
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || requests.num() > 0 || fill_queue.size() > 0 || owed_credits > 0) begin
      @(posedge bank_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        report_stuck();
        fail("traffic did not drain");
      end
    end
    waited = 0;
    while (idle_seen !== 1'b1) begin
      @(posedge bank_clk);
      waited++;
      if (waited > 8)
        fail("ctl_idle did not return within 8 bank cycles of the last response");
    end

    // ctl_row_toggle inverts two bank edges after each access
    wait_cycles(3);
    if (row_toggles != row_accesses)
      fail($sformatf("ctl_row_toggle changed %0d times for %0d row accesses since the last reset", row_toggles,
                     row_accesses));
  endtask

  function automatic bit free_id(input logic [2:0] op, input logic sram, output logic [6:0] id);
    logic [2:0] dest;
    case (op)
      OP_READ_LINE: dest = sram ? DEST_DMA : (chance(50) ? DEST_L1P : DEST_L1D);
      OP_READ_ROW:  dest = chance(50) ? DEST_DMA : DEST_CFG;
      OP_WRITE_ROW: dest = sram ? DEST_DMA : DEST_WMB;
      default:      dest = DEST_CFG;
    endcase
    for (int d = 0; d < 5; d++) begin
      for (int i = 0; i < 16; i++) begin
        id = {dest, 4'(i)};
        if (id_owner[id] < 0)
          return 1'b1;
      end
      dest = (dest == 3'd4) ? 3'd0 : dest + 3'd1;
    end
    return 1'b0;
  endfunction

  task automatic push(input logic [2:0] op, input logic sram, input logic [27:0] addr, input logic [127:0] wdata,
                      input logic [15:0] wstrb, output int seq);
    request_t   request;
    logic [6:0] id;
    while (!free_id(op, sram, id))
      @(posedge bank_clk);
    request = '0;
    request.seq = next_seq;
    request.op = op;
    request.sram = sram;
    request.addr = addr;
    request.id = id;
    request.wdata = wdata;
    request.wstrb = wstrb;
    request.set_index = int'(addr[10:5]);
    request.way = -1;
    request.phase = PHASE_QUEUED;
    seq = next_seq;
    next_seq++;
    id_owner[id] = seq;
    send_queue.push_back(request);
  endtask

  task automatic read_line(input logic [16:0] tag, input int set_index);
    int seq;
    push(OP_READ_LINE, 1'b0, cache_address(tag, set_index, $urandom_range(7)), random_row(), 16'($urandom), seq);
  endtask

  task automatic read_row(input logic [16:0] tag, input int set_index, input int row);
    int seq;
    push(OP_READ_ROW, 1'b0, cache_address(tag, set_index, row), random_row(), 16'($urandom), seq);
  endtask

  task automatic write_row(input logic [16:0] tag, input int set_index, input int row, input logic [15:0] strobes);
    int seq;
    push(OP_WRITE_ROW, 1'b0, cache_address(tag, set_index, row), random_row(), strobes, seq);
  endtask

  task automatic set_way(input logic [2:0] op, input int way, input int set_index);
    int seq;
    push(op, 1'b0, way_address(way, set_index), random_row(), 16'($urandom), seq);
  endtask

  task automatic sram_access(input logic [2:0] op, input int way, input int set_index, input int row,
                             input logic [15:0] strobes);
    int seq;
    push(op, 1'b1, sram_address(way, set_index, row), random_row(), strobes, seq);
  endtask

  function automatic logic [15:0] partial_strobes();
    logic [15:0] strobes;
    strobes = 16'($urandom);
    if (strobes == 16'hFFFF || strobes == 16'h0000)
      strobes = 16'h00F0;
    return strobes;
  endfunction

  // Four lines per set into ways 0 to 3 of empty sets, optionally made dirty
  task automatic populate(input int first_set, input int set_count, input int tag_base, input bit dirty);
    for (int s = first_set; s < first_set + set_count; s++)
      for (int w = 0; w < 4; w++) begin
        read_line(tag_of(tag_base + w), s);
        if (dirty)
          write_row(tag_of(tag_base + w), s, $urandom_range(7), 16'hFFFF);
      end
  endtask

  // 1: a victim transfer has started, 2: a refill is part way through
  task automatic wait_event(input int which);
    int victims;
    int waited;
    victims = total_victims;
    waited = 0;
    while (which == 1 ? total_victims == victims : fill_row == 0) begin
      @(posedge bank_clk);
      waited++;
      if (waited > 2000)
        fail("bench: the awaited victim or refill never came");
    end
  endtask

  task automatic wait_parked(input int seq);
    int waited;
    waited = 0;
    while (!requests.exists(seq) || requests[seq].phase != PHASE_FILL) begin
      @(posedge bank_clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("bench: request %0d never reached its refill", seq));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset, tag initialization and the first access after each reset
  // --------------------------------------------------------------------------
  task automatic run_reset();
    // request waiting before the first credit goes out in that cycle
    read_line(tag_of(1), 0);
    wait_ready();
    drain();

    // resets in random traffic, inside a victim transfer and inside a refill
    for (int round = 0; round < 3; round++) begin
      populate(0, 16, 10, 1'b1);
      drain();
      fill_gap_pct = 20 * round;
      for (int s = 0; s < 4; s++)
        read_line(tag_of(14), s);
      for (int i = 0; i < 40; i++) begin
        case ($urandom_range(3))
          0: read_line(tag_of(10 + $urandom_range(5)), $urandom_range(15));
          1: write_row(tag_of(10 + $urandom_range(5)), $urandom_range(15), $urandom_range(7), partial_strobes());
          2: read_row(tag_of(10 + $urandom_range(5)), $urandom_range(15), $urandom_range(7));
          default: set_way(OP_FLUSH, $urandom_range(3), $urandom_range(15));
        endcase
      end
      case (round)
        0: wait_cycles(12);
        1: wait_event(1);
        default: wait_event(2);
      endcase
      if (requests.num() == 0 && send_queue.size() == 0)
        fail("bench: the reset did not land in traffic");
      reset_bank(2 + round);
      fill_gap_pct = 0;

      // dirty lines are lost and every tag reads invalid
      read_line(tag_of(10), 3);
      read_line(tag_of(11), 3);
      write_row(tag_of(12), 5, 2, partial_strobes());
      wait_ready();
      drain();
    end

    // reset again in the middle of the tag initialization
    reset_bank(2);
    wait_cycles(30);
    reset_bank(3);
    read_line(tag_of(10), 0);
    wait_ready();
    populate(20, 4, 30, 1'b1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Short cross-section of every request kind
  // --------------------------------------------------------------------------
  task automatic run_smoke();
    wait_ready();
    way_sram_setting = 4'b1000;
    way_alloc_setting = 4'b0111;
    wait_cycles(2);
    for (int t = 0; t < 4; t++)
      read_line(tag_of(t), 9);
    write_row(tag_of(0), 9, 2, 16'hFFFF);
    write_row(tag_of(1), 9, 5, partial_strobes());
    read_row(tag_of(1), 9, 5);
    read_line(tag_of(0), 9);
    set_way(OP_CLEAN, 1, 9);
    set_way(OP_FLUSH, 0, 9);
    set_way(OP_INVAL, 2, 9);
    sram_access(OP_WRITE_ROW, 3, 9, 4, 16'hFFFF);
    sram_access(OP_WRITE_ROW, 3, 9, 4, partial_strobes());
    sram_access(OP_READ_ROW, 3, 9, 4, 16'h0);
    sram_access(OP_READ_LINE, 3, 9, 0, 16'h0);
    read_line(tag_of(0), 9);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Hits, misses, dirty victims and the LRU choice
  // --------------------------------------------------------------------------
  task automatic run_basic();
    int          sets [4] = '{5, 17, 33, 62};
    int          order [4];
    logic [16:0] resident [64][4];
    wait_ready();
    foreach (sets[i]) begin
      for (int t = 0; t < 4; t++)
        read_line(tag_of(t), sets[i]);
      for (int t = 0; t < 4; t++)
        read_line(tag_of(t), sets[i]);
      read_row(tag_of(2), sets[i], 5);
      write_row(tag_of(1), sets[i], 2, 16'hFFFF);
      read_line(tag_of(4), sets[i]);
      read_line(tag_of(5), sets[i]);
      write_row(tag_of(2), sets[i], 7, 16'hFFFF);
      read_line(tag_of(6), sets[i]);
      read_line(tag_of(1), sets[i]);
      read_row(tag_of(2), sets[i], 7);
    end
    drain();

    // Touch the four ways of every set in a random order, then miss, so every
    // pair of ways is compared both ways round in the victim choice.
    for (int s = 0; s < 64; s++)
      set_way(OP_INVAL, 0, s);
    for (int s = 0; s < 64; s++)
      for (int w = 1; w < 4; w++)
        set_way(OP_INVAL, w, s);
    drain();
    populate(0, 64, 20, 1'b0);
    drain();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++)
        resident[s][w] = tag_of(20 + w);
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < 64; s++) begin
        order = '{0, 1, 2, 3};
        order.shuffle();
        foreach (order[i]) begin
          if (chance(25))
            write_row(resident[s][order[i]], s, $urandom_range(7), 16'hFFFF);
          else
            read_row(resident[s][order[i]], s, $urandom_range(7));
        end
        resident[s][order[0]] = tag_of(30 + 4 * round + order[0]);
        read_line(resident[s][order[0]], s);
      end
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Partial writes (read-modify-write)
  // --------------------------------------------------------------------------
  task automatic run_partial();
    logic [15:0] patterns [6] = '{16'h0001, 16'h8000, 16'h00FF, 16'hFF00, 16'h5A5A, 16'hFFFE};
    wait_ready();
    for (int s = 8; s < 12; s++) begin
      write_row(tag_of(1), s, 3, partial_strobes());
      repeat (3)
        write_row(tag_of(1), s, 3, partial_strobes());
      read_row(tag_of(1), s, 3);
      for (int r = 0; r < 8; r++)
        write_row(tag_of(1), s, r, partial_strobes());
      read_line(tag_of(1), s);
      foreach (patterns[i])
        write_row(tag_of(1), s, 6, patterns[i]);
      read_row(tag_of(1), s, 6);
      write_row(tag_of(1), s, 6, 16'hFFFF);
      write_row(tag_of(1), s, 6, 16'h0F0F);
      read_line(tag_of(1), s);
    end
    drain();

    // merged lines through memory
    for (int s = 8; s < 12; s++) begin
      for (int t = 2; t < 6; t++)
        write_row(tag_of(t), s, t, partial_strobes());
      read_line(tag_of(1), s);
    end
    drain();

    // back-to-back partial writes
    for (int i = 0; i < 200; i++) begin
      write_row(tag_of($urandom_range(3)), 8 + $urandom_range(7), $urandom_range(7), partial_strobes());
      if (chance(25))
        read_row(tag_of($urandom_range(3)), 8 + $urandom_range(7), $urandom_range(7));
    end
    drain();
    for (int s = 8; s < 16; s++)
      for (int t = 0; t < 4; t++)
        read_line(tag_of(t), s);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back traffic at one row per bank cycle
  // --------------------------------------------------------------------------
  task automatic measure(input string label, input int rows, input int cycle_limit);
    longint span;
    span = measure_last - measure_first + 1;
    $display("%s: %0d rows in %0d bank cycles", label, rows, span);
    if (measure_rows != rows || span > longint'(cycle_limit))
      fail($sformatf("%s: %0d rows took %0d bank cycles, at most %0d allowed", label, measure_rows, span,
                     cycle_limit));
  endtask

  task automatic start_measure(input int rows);
    measure_rows = 0;
    measure_target = rows;
    measure_armed = 1'b1;
    request_hold = 1'b0;
  endtask

  task automatic run_stream();
    wait_ready();
    for (int s = 0; s < 64; s++)
      read_line(tag_of(3), s);
    drain();

    // line reads to different sets
    request_hold = 1'b1;
    for (int s = 0; s < 32; s++)
      read_line(tag_of(3), s);
    start_measure(256);
    drain();
    measure("line read stream", 256, 256);

    // A write to a clean line also writes its dirty bit into the single-port
    // tag macro, so one bubble a write is allowed there and none after.
    request_hold = 1'b1;
    for (int s = 0; s < 64; s++)
      write_row(tag_of(3), s, $urandom_range(7), 16'hFFFF);
    start_measure(64);
    drain();
    measure("full-row write stream to clean lines", 64, 128);

    request_hold = 1'b1;
    for (int s = 0; s < 64; s++)
      write_row(tag_of(3), s, $urandom_range(7), 16'hFFFF);
    start_measure(64);
    drain();
    measure("full-row write stream to dirty lines", 64, 64);

    // line reads and full-row writes alternating
    request_hold = 1'b1;
    for (int i = 0; i < 16; i++) begin
      read_line(tag_of(3), 2 * i);
      write_row(tag_of(3), 2 * i + 1, $urandom_range(7), 16'hFFFF);
    end
    start_measure(144);
    drain();
    measure("mixed read and write stream", 144, 144);

    for (int s = 0; s < 64; s++)
      read_line(tag_of(3), s);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Order within a set, miss storms and passing a parked miss
  // --------------------------------------------------------------------------
  task automatic run_order();
    int seq;
    int passed_before;
    int parked;
    wait_ready();

    // one set, everything back to back
    fill_gap_pct = 50;
    for (int round = 0; round < 4; round++) begin
      read_line(tag_of(1), 20);
      write_row(tag_of(1), 20, 3, partial_strobes());
      read_row(tag_of(1), 20, 3);
      read_line(tag_of(2), 20);
      write_row(tag_of(2), 20, 0, 16'hFFFF);
      read_line(tag_of(1), 20);
      read_line(tag_of(3 + round), 20);
      write_row(tag_of(7 + round), 20, 5, partial_strobes());
      read_line(tag_of(11 + round), 20);
      write_row(tag_of(1), 20, 4, 16'hFFFF);
      set_way(OP_FLUSH, round, 20);
      read_line(tag_of(1), 20);
      read_row(tag_of(2), 20, 0);
    end
    drain();

    // miss storm where every victim is dirty
    populate(32, 12, 40, 1'b1);
    drain();
    fill_gap_pct = 30;
    credit_gap_pct = 30;
    for (int s = 32; s < 44; s++)
      write_row(tag_of(50), s, 1, partial_strobes());
    for (int s = 32; s < 44; s++)
      read_line(tag_of(51), s);
    drain();
    fill_gap_pct = 0;
    credit_gap_pct = 0;

    // hits to other sets behind a miss that waits for its refill
    for (int s = 51; s < 55; s++)
      read_line(tag_of(60), s);
    drain();
    fill_hold = 1'b1;
    push(OP_READ_LINE, 1'b0, cache_address(tag_of(61), 50, 0), random_row(), 16'h0, seq);
    wait_parked(seq);
    passed_before = total_requests;
    for (int s = 51; s < 55; s++)
      read_line(tag_of(60), s);
    wait_cycles(80);
    $display("hits that passed a parked miss: %0d of 4", total_requests - passed_before);
    if (total_requests - passed_before != 4)
      fail("hits to other sets did not pass a miss that waits for its refill");
    fill_hold = 1'b0;
    drain();

    // misses to different sets overlap, at least two for the smallest queue
    fill_hold = 1'b1;
    for (int s = 56; s < 62; s++)
      read_line(tag_of(62), s);
    wait_cycles(100);
    parked = 0;
    foreach (requests[i])
      parked += (requests[i].phase == PHASE_FILL);
    $display("misses parked together: %0d", parked);
    if (parked < 2)
      fail($sformatf("only %0d misses overlap while their refills are held", parked));
    fill_hold = 1'b0;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Set/way operations
  // --------------------------------------------------------------------------
  task automatic run_setway();
    wait_ready();
    populate(0, 8, 0, 1'b0);
    drain();
    for (int s = 0; s < 8; s++) begin
      write_row(tag_of(0), s, 1, 16'hFFFF);
      write_row(tag_of(2), s, 4, partial_strobes());
      write_row(tag_of(3), s, 7, 16'hFFFF);
    end

    // clean keeps the line, a second clean has nothing to write
    for (int s = 0; s < 8; s++) begin
      set_way(OP_CLEAN, 0, s);
      set_way(OP_CLEAN, 1, s);
      read_line(tag_of(0), s);
      set_way(OP_CLEAN, 0, s);
    end

    // flush writes back and empties, invalidate drops the data
    for (int s = 0; s < 8; s++) begin
      set_way(OP_FLUSH, 2, s);
      set_way(OP_INVAL, 3, s);
      read_line(tag_of(2), s);
      read_line(tag_of(3), s);
      set_way(OP_FLUSH, 2, s);
      set_way(OP_INVAL, 2, s);
    end
    drain();

    // whole sets, then a sweep
    for (int s = 0; s < 8; s++) begin
      write_row(tag_of(0), s, 0, partial_strobes());
      write_row(tag_of(1), s, 0, partial_strobes());
      for (int w = 0; w < 4; w++)
        set_way(OP_FLUSH, w, s);
    end
    for (int s = 0; s < 64; s++)
      set_way(OP_FLUSH, 1, s);
    drain();
    for (int s = 0; s < 8; s++)
      for (int t = 0; t < 4; t++)
        read_line(tag_of(t), s);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // SRAM accesses, way mode changes and the no-way error
  // --------------------------------------------------------------------------
  task automatic run_sram();
    int seq;
    int other;
    wait_ready();
    populate(48, 8, 70, 1'b1);
    drain();

    // refill bound for a leaving way
    set_way(OP_INVAL, 2, 48);
    drain();
    fill_hold = 1'b1;
    push(OP_WRITE_ROW, 1'b0, cache_address(tag_of(80), 48, 2), random_row(), 16'hFFFF, seq);
    wait_parked(seq);
    if (requests[seq].way != 2)
      fail("bench: the bound refill did not choose way 2");
    way_alloc_setting = 4'b1011;
    wait_cycles(2);
    fill_hold = 1'b0;
    drain();

    // flush sweep under traffic
    for (int s = 0; s < 64; s++) begin
      set_way(OP_FLUSH, 2, s);
      if (s % 4 == 0)
        read_line(tag_of(81 + $urandom_range(3)), 48 + $urandom_range(7));
      if (s % 8 == 0)
        write_row(tag_of(70 + $urandom_range(3)), 48 + $urandom_range(7), $urandom_range(7), partial_strobes());
    end
    drain();
    way_sram_setting = 4'b0100;
    wait_cycles(2);

    // window accesses beside cache traffic
    sram_access(OP_READ_LINE, 2, 48, 0, 16'h0);
    for (int i = 0; i < 120; i++) begin
      case ($urandom_range(4))
        0: sram_access(OP_WRITE_ROW, 2, 48 + $urandom_range(7), $urandom_range(7), 16'hFFFF);
        1: sram_access(OP_WRITE_ROW, 2, 48 + $urandom_range(7), $urandom_range(7), partial_strobes());
        2: sram_access(OP_READ_LINE, 2, 48 + $urandom_range(7), 0, 16'h0);
        3: sram_access(OP_READ_ROW, 2, 48 + $urandom_range(7), $urandom_range(7), 16'h0);
        default: read_line(tag_of(70 + $urandom_range(7)), 48 + $urandom_range(7));
      endcase
    end
    drain();

    // SRAM way never looked up
    if (!model_valid[3][52])
      fail("bench: way 3 of set 52 should hold a line");
    way_sram_setting = 4'b1100;
    way_alloc_setting = 4'b0011;
    wait_cycles(2);
    sram_access(OP_WRITE_ROW, 3, 52, 4, 16'hFFFF);
    read_line(model_tag[3][52], 52);
    drain();
    other = -1;
    for (int w = 0; w < 2; w++)
      if (model_valid[w][52] && model_tag[w][52] == model_tag[3][52])
        other = w;
    if (other < 0)
      fail("bench: the line did not land in way 0 or 1");
    set_way(OP_FLUSH, other, 52);
    drain();
    way_sram_setting = 4'b0100;
    way_alloc_setting = 4'b1011;
    wait_cycles(2);
    read_line(model_tag[3][52], 52);
    drain();

    // no allocatable way
    way_alloc_setting = 4'b0000;
    wait_cycles(2);
    read_line(tag_of(90), 49);
    write_row(tag_of(91), 50, 3, 16'hFFFF);
    read_row(tag_of(92), 51, 1);
    read_line(model_tag[0][49], 49);
    drain();
    way_sram_setting = 4'b1111;
    wait_cycles(2);
    read_line(model_tag[0][53], 53);
    sram_access(OP_READ_LINE, 0, 53, 0, 16'h0);
    sram_access(OP_READ_LINE, 1, 53, 0, 16'h0);
    sram_access(OP_READ_ROW, 3, 53, 5, 16'h0);
    drain();

    // way 2 back to cache
    way_sram_setting = 4'b0000;
    wait_cycles(2);
    for (int s = 0; s < 64; s++)
      set_way(OP_INVAL, 2, s);
    drain();
    way_alloc_setting = 4'b1111;
    wait_cycles(2);
    for (int s = 48; s < 56; s++)
      read_line(tag_of(95), s);
    for (int s = 48; s < 56; s++)
      read_line(tag_of(70), s);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Response credits withheld
  // --------------------------------------------------------------------------
  task automatic run_credits();
    int rows_before;
    wait_ready();
    for (int s = 0; s < 16; s++)
      read_line(tag_of(5), s);
    populate(16, 4, 20, 1'b1);
    drain();

    for (int round = 0; round < 4; round++) begin
      credit_hold = 1'b1;
      rows_before = rows_received;
      for (int s = 0; s < 6; s++)
        read_line(tag_of(5), s + round);
      read_line(tag_of(30 + round), 16 + round);
      write_row(tag_of(5), 12, round, partial_strobes());
      read_line(tag_of(31 + round), 17 + round);
      wait_cycles(60);
      if (rows_received - rows_before != int'(RSP_CREDITS))
        fail($sformatf("%0d rows sent on %0d response credits while the credits were withheld",
                       rows_received - rows_before, RSP_CREDITS));
      credit_hold = 1'b0;
      drain();
    end

    // credits trickle back late and at random
    credit_gap_pct = 80;
    for (int i = 0; i < 150; i++) begin
      case ($urandom_range(3))
        0: read_line(tag_of(5 + $urandom_range(1)), $urandom_range(19));
        1: read_row(tag_of(20 + $urandom_range(5)), 16 + $urandom_range(3), $urandom_range(7));
        2: write_row(tag_of(20 + $urandom_range(5)), 16 + $urandom_range(3), $urandom_range(7), partial_strobes());
        default: set_way(OP_CLEAN, $urandom_range(3), 16 + $urandom_range(3));
      endcase
      if (chance(5)) begin
        credit_hold = 1'b1;
        wait_cycles($urandom_range(40));
        credit_hold = 1'b0;
      end
    end
    drain();
    credit_gap_pct = 0;
  endtask

  // --------------------------------------------------------------------------
  // Two ways of one set written back to back
  // --------------------------------------------------------------------------
  task automatic run_pair();
    wait_ready();
    populate(0, 48, 0, 1'b0);
    drain();

    for (int s = 0; s < 16; s++) begin
      write_row(tag_of(0), s, 1, 16'hFFFF);
      write_row(tag_of(1), s, 2, 16'hFFFF);
    end
    for (int s = 16; s < 32; s++) begin
      write_row(tag_of(2), s, 3, partial_strobes());
      write_row(tag_of(3), s, 4, partial_strobes());
    end
    for (int s = 32; s < 48; s++) begin
      write_row(tag_of(1), s, 5, 16'hFFFF);
      write_row(tag_of(0), s, 6, partial_strobes());
      write_row(tag_of(3), s, 0, 16'hFFFF);
      write_row(tag_of(2), s, 7, partial_strobes());
    end
    for (int s = 0; s < 48; s++)
      for (int w = 0; w < 4; w++)
        set_way(OP_FLUSH, w, s);
    drain();

    // refill beside a dirty write
    populate(48, 4, 10, 1'b0);
    drain();
    for (int s = 48; s < 52; s++) begin
      set_way(OP_INVAL, (s % 2) ? 0 : 3, s);
    end
    drain();
    for (int s = 48; s < 52; s++) begin
      if (s % 2) begin
        read_line(tag_of(20), s);
        write_row(tag_of(11), s, 0, 16'hFFFF);
      end else begin
        write_row(tag_of(12), s, 0, partial_strobes());
        write_row(tag_of(20), s, 1, partial_strobes());
      end
    end
    for (int s = 48; s < 52; s++)
      for (int w = 0; w < 4; w++)
        set_way(OP_FLUSH, w, s);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------
  task automatic run_random();
    int sets [6];
    int s;
    int w;
    int cache_ways;
    wait_ready();
    if (seed % 2 == 0) begin
      way_sram_setting = 4'b1000;
      way_alloc_setting = 4'b0111;
    end
    cache_ways = (seed % 2 == 0) ? 3 : 4;
    for (int phase = 0; phase < 8; phase++) begin
      // six sets, then two, then one, for ever more collisions within a set
      foreach (sets[i])
        sets[i] = $urandom_range(63);
      if (phase % 3 == 1)
        foreach (sets[i])
          sets[i] = sets[i % 2];
      if (phase % 3 == 2)
        foreach (sets[i])
          sets[i] = sets[0];
      request_gap_pct = $urandom_range(1) ? 0 : $urandom_range(50);
      fill_gap_pct = $urandom_range(1) ? 0 : $urandom_range(70);
      credit_gap_pct = $urandom_range(1) ? 0 : $urandom_range(70);
      for (int i = 0; i < 250; i++) begin
        s = sets[$urandom_range(5)];
        case ($urandom_range(19))
          0, 1, 2, 3, 4, 5: read_line(tag_of($urandom_range(6)), s);
          6, 7, 8:          read_row(tag_of($urandom_range(6)), s, $urandom_range(7));
          9, 10, 11:        write_row(tag_of($urandom_range(6)), s, $urandom_range(7), 16'hFFFF);
          12, 13, 14, 15:   write_row(tag_of($urandom_range(6)), s, $urandom_range(7), partial_strobes());
          16:               set_way(OP_CLEAN, $urandom_range(cache_ways - 1), s);
          17:               set_way(chance(50) ? OP_FLUSH : OP_INVAL, $urandom_range(cache_ways - 1), s);
          default: begin
            if (cache_ways == 3) begin
              w = $urandom_range(2);
              case (w)
                0: sram_access(OP_READ_LINE, 3, s, 0, 16'h0);
                1: sram_access(OP_READ_ROW, 3, s, $urandom_range(7), 16'h0);
                default: sram_access(OP_WRITE_ROW, 3, s, $urandom_range(7),
                                     chance(50) ? 16'hFFFF : partial_strobes());
              endcase
            end else begin
              read_line(tag_of($urandom_range(6)), $urandom_range(63));
            end
          end
        endcase
        if (chance(3))
          wait_cycles($urandom_range(30));
      end
      drain();
    end
    request_gap_pct = 0;
    fill_gap_pct = 0;
    credit_gap_pct = 0;
  endtask

  // ==========================================================================
  // Input register at reset and lookup timing
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Requests offered while the bank is in reset are ignored
  // --------------------------------------------------------------------------
  task automatic run_reset_noise();
    int sent_before;
    wait_ready();
    populate(0, 2, 70, 1'b1);
    drain();

    // reset on the edge after a request was captured
    for (int round = 0; round < 2; round++) begin
      sent_before = requests_sent;
      read_row(tag_of(70), 0, round);
      while (requests_sent == sent_before)
        @(negedge bank_clk);
      reset_bank(2 + round);
      wait_ready();
      read_line(tag_of(71), 1);
      drain();
    end

    // request valid held high through the reset and the synchronizer's two edges
    for (int round = 0; round < 2; round++) begin
      reset_noise = 1'b1;
      reset_bank(3 + round);
      wait_ready();
      reset_noise = 1'b0;
      read_line(tag_of(72), 0);
      read_line(tag_of(72), 1);
      drain();
    end
  endtask

  // --------------------------------------------------------------------------
  // A hit is looked up in the cycle after its capture
  // --------------------------------------------------------------------------
  // One hit row is sent alone and the bank cycles to its response row are
  // returned
  task automatic hit_latency(input logic [16:0] tag, input int set_index, input int row, output longint latency);
    request_hold = 1'b1;
    read_row(tag, set_index, row);
    start_measure(1);
    while (measure_armed)
      @(posedge bank_clk);
    latency = measure_first - last_send_cycle;
  endtask

  task automatic run_lookup_timing();
    longint idle_latency;
    longint latency;
    int     seq;
    int     parked;
    wait_ready();
    populate(8, 4, 80, 1'b0);
    drain();

    // idle bank
    hit_latency(tag_of(80), 8, 3, idle_latency);
    drain();
    $display("hit row on an idle bank: %0d bank cycles from the request", idle_latency);

    // hits to other sets behind one and two parked misses
    fill_hold = 1'b1;
    for (int s = 0; s < 2; s++) begin
      push(OP_READ_LINE, 1'b0, cache_address(tag_of(90 + s), 20 + s, 0), random_row(), 16'h0, parked);
      wait_parked(parked);
      for (int k = 0; k < 4; k++) begin
        hit_latency(tag_of(80 + k), 8 + k, k, latency);
        $display("hit row behind %0d parked misses: %0d bank cycles", s + 1, latency);
        if (latency != idle_latency)
          fail($sformatf("a hit to set %0d behind %0d parked misses of other sets took %0d bank cycles, %0d on an idle bank",
                         8 + k, s + 1, latency, idle_latency));
      end
    end
    fill_hold = 1'b0;
    drain();

    // a stream of hits to one set keeps the macros busy in every cycle
    for (int round = 0; round < 4; round++) begin
      request_hold = 1'b1;
      for (int i = 0; i < 16; i++)
        read_row(tag_of(80 + (i + round) % 4), 9, i % 8);
      start_measure(16);
      drain();
      measure("hit stream to one set", 16, 16);
    end

    // a hit to the set of a parked miss waits for it, from the oldest slot too
    fill_hold = 1'b1;
    push(OP_READ_LINE, 1'b0, cache_address(tag_of(95), 10, 0), random_row(), 16'h0, parked);
    wait_parked(parked);
    read_row(tag_of(81), 10, 2);
    read_row(tag_of(82), 10, 5);
    wait_cycles(40);
    if (requests.num() != 3)
      fail($sformatf("hits to the set of a parked miss were answered before it (%0d left)", requests.num()));
    fill_hold = 1'b0;
    drain();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.428;
    bank_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bank_clk = ~bank_clk;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    failed            = 1'b0;
    checking          = 1'b0;
    cycle             = 0;
    next_seq          = 0;
    release_cycle     = 0;
    last_init_credit  = 0;
    idle_seen         = 1'b0;
    request_hold      = 1'b0;
    fill_hold         = 1'b0;
    credit_hold       = 1'b0;
    request_gap_pct   = 0;
    fill_gap_pct      = 0;
    credit_gap_pct    = 0;
    way_sram_setting  = 4'b0000;
    way_alloc_setting = 4'b1111;
    reset_noise       = 1'b0;
    last_send_cycle   = 0;
    measure_rows      = 0;
    measure_target    = 0;
    measure_first     = 0;
    measure_last      = 0;
    stamp_counter     = 0;
    total_requests    = 0;
    total_rows        = 0;
    total_notices     = 0;
    total_victims     = 0;
    total_fills       = 0;
    total_errors      = 0;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 64; s++) begin
        model_tag[w][s] = '0;
        model_stamp[w][s] = 0;
        for (int r = 0; r < 8; r++) begin
          model_data[w][s][r] = '0;
          model_known[w][s][r] = 1'b0;
        end
      end
    clear_bench();

    // outputs are judged only once the reset has reached every flop
    wait_cycles(4);
    checking = 1'b1;
    wait_cycles(2);
    #(period_ns * 0.25);
    bank_rst_n_next = 1'b1;

    $display("run %s, seed %0d, bank clock %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "smoke":   run_smoke();
      "reset":   run_reset();
      "basic":   run_basic();
      "partial": run_partial();
      "stream":  run_stream();
      "order":   run_order();
      "setway":  run_setway();
      "sram":    run_sram();
      "credits": run_credits();
      "pair":    run_pair();
      "random":  run_random();
      "reset_noise":   run_reset_noise();
      "lookup_timing": run_lookup_timing();
      default:   fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(20);
    if (requests.num() != 0 || current_seq >= 0)
      fail("rows left over at the end of the run");
    if (row_toggles != row_accesses)
      fail($sformatf("ctl_row_toggle changed %0d times for %0d row accesses at the end of the run", row_toggles,
                     row_accesses));
    $display("%0d row accesses since the last reset, each seen on ctl_row_toggle", row_accesses);

    $display("%0d requests, %0d rows, %0d notices, %0d victims, %0d refills, %0d error rows, %0d bank cycles",
             total_requests, total_rows, total_notices, total_victims, total_fills, total_errors, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
