// ============================================================================
// l2c_l1_beats.sv : line buffers and beat output of one L1 port
// ============================================================================

module l2c_l1_beats
  import l2c_pkg::*;
#(
  parameter int unsigned LINES = 4
)
(
  input  logic                clk,
  input  logic                rst_n,

  output logic                stream_valid,
  output logic [2:0]          stream_entry,
  output logic                line_done,

  input  logic [1:0]          row_in_valid,
  input  logic [1:0][2:0]     row_in_entry,
  input  logic [1:0]          row_in_err,
  input  logic [1:0][127:0]   row_in_data,

  input  logic [7:0][3:0]     entry_id,
  output logic [7:0]          entry_done,

  input  logic                err_valid,
  output logic                err_taken,
  input  logic [3:0]          err_id,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [63:0]         rsp_data,
  output logic [3:0]          rsp_id,
  output logic                rsp_last,
  output logic                rsp_err
);

  localparam int unsigned SLOT_BITS = (LINES > 2) ? $clog2(LINES) : 1;

  typedef logic [SLOT_BITS-1:0] slot_t;

  // --------------------------------------------------------------------------
  // Row registers, one for each crossbar path
  // --------------------------------------------------------------------------
  // Rows from the crossbar are registered before they reach the buffers and
  // the beat register. Every line in flight has a buffer of its own, so the
  // crossbar hands over rows on both paths in every cycle it has them. A
  // line comes from one bank, which sends a row every other core cycle at
  // most, so the two paths never carry rows of one line in the same cycle.
  logic [1:0]        row_valid;
  logic [1:0][2:0]   row_entry;
  logic [1:0]        row_err;
  logic [1:0][127:0] row_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_valid <= '0;
      row_entry <= '0;
      row_err   <= '0;
      row_data  <= '0;
    end else begin
      row_valid <= row_in_valid;
      row_entry <= row_in_entry;
      row_err   <= row_in_err;
      row_data  <= row_in_data;
    end

  // --------------------------------------------------------------------------
  // Line buffers, taken by the first row of a line
  // --------------------------------------------------------------------------
  logic [LINES-1:0][7:0][127:0] line_q;
  logic [LINES-1:0][3:0]        rows_q;
  logic [LINES-1:0]             busy_q;
  logic [LINES-1:0]             line_err_q;
  logic [LINES-1:0][2:0]        line_entry_q;
  logic [LINES-1:0][7:0]        rows_at_q;

  // Buffers in the order of their first rows, the streamed line at the head
  logic [SLOT_BITS:0]           order_count_q;
  slot_t [LINES-1:0]            order_slot_q;

  // Beat to load next into the port register. While the port is idle,
  // beat_q is 0 and stored_q is 0.
  logic                         active_q;
  slot_t                        slot_q;
  logic [LINES-1:0]             slot_onehot_q;
  logic [3:0]                   beat_q;
  logic                         stored_q;

  logic [1:0][LINES-1:0]        row_match;
  slot_t [1:0]                  row_slot;
  logic [1:0][LINES-1:0]        row_place_q;
  logic [1:0]                   row_new;
  logic [1:0]                   row_current;
  logic                         first_path;
  logic                         pass_path;
  logic [1:0]                   passing;
  logic                         load;
  logic                         beat_err;
  logic                         beat_final;
  logic                         room;

  for (genvar p = 0; p < 2; p++) begin : g_new
    assign row_new[p]     = row_valid[p] & ~|row_match[p];
    assign row_current[p] = row_valid[p] & |(row_match[p] & slot_onehot_q);
  end

  // The row for the next beat is either held (stored_q) or arriving this
  // cycle, in which case it goes straight to the port register to keep the
  // hit latency. An idle port has no line in any buffer, so a row that
  // arrives then starts a line, the one on path 0 before the one on path 1.
  assign first_path = ~row_valid[0];
  assign pass_path  = active_q ? row_current[1] : first_path;
  assign passing[0] = active_q ? row_current[0] & ~stored_q : row_valid[0];
  assign passing[1] = active_q ? row_current[1] & ~stored_q : first_path & row_valid[1];

  // An error beat of the port goes only between two lines
  assign err_taken = err_valid & room & ~active_q;
  assign load      = room & ~err_taken & (stored_q | (|passing));

  // Held line of the streamed buffer
  logic       current_err;
  logic [3:0] rows_current;

  always_comb begin
    current_err  = 1'b0;
    rows_current = '0;
    for (int s = 0; s < LINES; s++)
      if (slot_onehot_q[s]) begin
        current_err  = current_err | line_err_q[s];
        rows_current = rows_current | rows_q[s];
      end
  end

  assign beat_err   = stored_q ? current_err : row_err[pass_path];
  assign beat_final = beat_err | (beat_q == 4'd15);
  assign line_done  = load & beat_final;

  // --------------------------------------------------------------------------
  // Row capture
  // --------------------------------------------------------------------------
  // The buffer an idle port streams is the one its first row takes
  logic [LINES-1:0]      arriving;
  logic [LINES-1:0]      taking;
  logic [LINES-1:0]      current_onehot;
  logic [LINES-1:0]      leaving;

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    logic [1:0] arriving_path;
    logic       from_path;

    for (genvar p = 0; p < 2; p++) begin : g_path
      assign arriving_path[p] = row_place_q[p][s];
    end

    assign arriving[s]       = |arriving_path;
    assign taking[s]         = (arriving_path[0] & ~row_match[0][s]) | (arriving_path[1] & ~row_match[1][s]);
    assign from_path         = arriving_path[1];
    assign current_onehot[s] = active_q ? slot_onehot_q[s] : row_place_q[first_path][s];

    // Leaving takes priority over arriving, because an error row is a whole
    // line and, when it goes straight to the beat register, it arrives and
    // leaves in the same cycle.
    assign leaving[s] = line_done & current_onehot[s];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        busy_q[s] <= 1'b0;
      else
        busy_q[s] <= ~leaving[s] & (busy_q[s] | taking[s]);

    // rows_at_q is the buffer row that the next row of the line is written
    // to, one-hot, so that the wide write enables start from flops
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        rows_q[s]    <= '0;
        rows_at_q[s] <= 8'd1;
      end else if (leaving[s]) begin
        rows_q[s]    <= '0;
        rows_at_q[s] <= 8'd1;
      end else if (arriving[s]) begin
        rows_q[s]    <= rows_q[s] + 4'd1;
        rows_at_q[s] <= {rows_at_q[s][6:0], rows_at_q[s][7]};
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        line_err_q[s]   <= 1'b0;
        line_entry_q[s] <= '0;
      end else if (taking[s]) begin
        line_err_q[s]   <= row_err[from_path];
        line_entry_q[s] <= row_entry[from_path];
      end

    for (genvar r = 0; r < 8; r++) begin : g_row
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          line_q[s][r] <= '0;
        else if (arriving[s] && rows_at_q[s][r])
          line_q[s][r] <= row_data[from_path];
    end
  end

  // --------------------------------------------------------------------------
  // Buffer of each path's next row
  // --------------------------------------------------------------------------
  // The match and slot of the registered rows are registered from the
  // buffers and the rows the crossbar hands over now. The port sends a line
  // read only while it has fewer lines in flight than buffers, so a first
  // row always finds a free one. When both paths bring a first row, path 1
  // takes the second free buffer.
  //
  // A buffer whose line ends in this cycle is still counted as taken here,
  // so that the end of the line stays off these flops. No row can belong to
  // that line, and no first row can need its buffer: a line read sent after
  // the line ends reaches the port many cycles later.
  logic [LINES-1:0]      held;
  logic [1:0][LINES-1:0] match_next;
  slot_t [1:0]           match_slot;
  slot_t                 free_first;
  slot_t                 free_second;
  logic [1:0]            has_line;
  slot_t [1:0]           slot_next;

  assign held = busy_q | taking;

  // A row belongs to a busy buffer's line, or to the line whose first row
  // is registered now and takes its buffer
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      match_slot[p] = '0;
      for (int s = 0; s < LINES; s++) begin
        match_next[p][s] = (busy_q[s] & (line_entry_q[s] == row_in_entry[p]))
                         | (row_new[0] & row_place_q[0][s] & (row_entry[0] == row_in_entry[p]))
                         | (row_new[1] & row_place_q[1][s] & (row_entry[1] == row_in_entry[p]));
        if (match_next[p][s])
          match_slot[p] = slot_t'(s);
      end
      has_line[p] = |match_next[p];
    end
  end

  always_comb begin
    free_first  = '0;
    free_second = '0;
    for (int s = LINES - 1; s >= 0; s--)
      if (!held[s]) begin
        free_second = free_first;
        free_first  = slot_t'(s);
      end
  end

  assign slot_next[0] = has_line[0] ? match_slot[0] : free_first;
  assign slot_next[1] = has_line[1] ? match_slot[1]
                      : (row_in_valid[0] && !has_line[0]) ? free_second : free_first;

  // The slots are held both binary, for the line order, and one-hot, for the
  // buffers' enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_match   <= '0;
      row_slot    <= '0;
      row_place_q <= '0;
    end else begin
      row_match   <= match_next;
      row_slot    <= slot_next;
      row_place_q <= {(LINES'(row_in_valid[1]) << slot_next[1]), (LINES'(row_in_valid[0]) << slot_next[0])};
    end

  // --------------------------------------------------------------------------
  // Line order, oldest first row first
  // --------------------------------------------------------------------------
  // order_slot_q lists the busy buffers by the arrival of their first rows.
  // A line that ends leaves the head, and new lines join at the tail, path 0
  // first. An error row that goes straight through on an idle port never
  // joins. Each outcome of line_done is formed in full and line_done picks
  // one at the end.
  typedef struct packed {
    slot_t [LINES-1:0]  slots;
    logic [SLOT_BITS:0] count;
    logic               more;
  } order_t;

  function automatic order_t order_step(input slot_t [LINES-1:0] slots, input logic [SLOT_BITS:0] count,
                                        input logic pop, input logic [1:0] push, input slot_t [1:0] push_slot);
    order_t             next;
    logic [SLOT_BITS:0] kept;
    logic [SLOT_BITS:0] second_place;
    kept         = count - (SLOT_BITS + 1)'(pop);
    second_place = kept + (SLOT_BITS + 1)'(push[0]);
    next.slots   = slots;
    if (pop)
      for (int i = 0; i < LINES - 1; i++)
        next.slots[i] = slots[i + 1];
    if (push[0])
      next.slots[kept[SLOT_BITS-1:0]] = push_slot[0];
    if (push[1])
      next.slots[second_place[SLOT_BITS-1:0]] = push_slot[1];
    next.count = second_place + (SLOT_BITS + 1)'(push[1]);
    next.more  = (kept != '0) | (|push);
    return next;
  endfunction

  order_t order_stay;
  order_t order_end;
  order_t order_next;

  // An idle port holds no line, so its count is 0
  assign order_stay = order_step(order_slot_q, order_count_q, 1'b0, row_new, row_slot);
  assign order_end  = active_q ? order_step(order_slot_q, order_count_q, 1'b1, row_new, row_slot)
                               : order_step(order_slot_q, order_count_q, 1'b0, {row_new[1] & ~first_path, 1'b0}, row_slot);
  assign order_next = line_done ? order_end : order_stay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      order_slot_q  <= '0;
      order_count_q <= '0;
    end else begin
      order_slot_q  <= order_next.slots;
      order_count_q <= order_next.count;
    end

  // --------------------------------------------------------------------------
  // Streamed line and beat
  // --------------------------------------------------------------------------
  // The next line's first row is held or arrives now, so a line that starts
  // after another has a row ready. Within a line, a row is held once it has
  // arrived, and the beat moves on by one with every load.
  logic       next_active;
  slot_t      next_slot;
  logic [3:0] next_beat;
  logic       next_stored;
  slot_t      stay_slot;
  logic [3:0] rows_reached;
  logic [2:0] row_after;
  logic       stored_stay;
  logic       stored_step;
  logic [2:0] end_entry;
  logic [2:0] next_entry;

  assign stay_slot    = (active_q || row_valid == '0) ? slot_q : row_slot[first_path];
  assign rows_reached = rows_current + 4'(|row_current);
  assign row_after    = beat_q[3:1] + 3'(beat_q[0]);
  assign stored_stay  = rows_reached > {1'b0, beat_q[3:1]};
  assign stored_step  = rows_reached > {1'b0, row_after};

  assign next_active = line_done ? order_end.more : (active_q | (|row_valid));
  assign next_slot   = line_done ? order_end.slots[0] : stay_slot;
  assign next_beat   = line_done ? 4'd0 : beat_q + 4'(load);
  assign next_stored = line_done ? order_end.more
                     : active_q  ? (load ? stored_step : stored_stay)
                     : (|row_valid);

  // The entry of the streamed line is line_entry_q[slot_q]. A line that
  // follows is the second in order or a first row that arrives now.
  assign end_entry  = !active_q                    ? row_entry[1]
                    : (order_count_q > (SLOT_BITS + 1)'(1)) ? line_entry_q[order_slot_q[1]]
                    : row_new[0]                   ? row_entry[0]
                    : row_entry[1];
  assign next_entry = line_done                    ? end_entry
                    : (!active_q && row_valid != '0) ? row_entry[first_path]
                    : stream_entry;

  // The held beat is picked by a one-hot register rather than by slot_q and
  // beat_q, which would each drive the multiplexer inputs of every buffer on
  // the path to the beat register.
  logic [LINES-1:0][15:0] beat_select_q;
  logic [LINES-1:0][15:0] select_end;
  logic [LINES-1:0][15:0] select_stay;
  logic [LINES-1:0][15:0] select_step;
  logic [LINES-1:0]       onehot_end;
  logic [LINES-1:0]       onehot_stay;

  assign select_end  = (LINES * 16)'(1) << {order_end.slots[0], 4'd0};
  assign select_stay = (LINES * 16)'(1) << {stay_slot, beat_q};
  assign select_step = (LINES * 16)'(1) << {stay_slot, beat_q + 4'd1};
  assign onehot_end  = LINES'(1) << order_end.slots[0];
  assign onehot_stay = LINES'(1) << stay_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_q      <= 1'b0;
      slot_q        <= '0;
      slot_onehot_q <= LINES'(1);
      beat_q        <= '0;
      stored_q      <= 1'b0;
      beat_select_q <= (LINES * 16)'(1);
    end else begin
      active_q      <= next_active;
      slot_q        <= next_slot;
      slot_onehot_q <= line_done ? onehot_end : onehot_stay;
      beat_q        <= next_beat;
      stored_q      <= next_stored;
      beat_select_q <= line_done ? select_end : load ? select_step : select_stay;
    end

  // Line the port streams, for the crossbar's row order
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_entry <= '0;
    end else begin
      stream_valid <= next_active;
      stream_entry <= next_entry;
    end

  // --------------------------------------------------------------------------
  // Beat register at the port, with a skid register
  // --------------------------------------------------------------------------
  // A beat is made whenever the skid register is empty. It goes straight to
  // the port register if that frees in this cycle and waits in the skid
  // register otherwise. rsp_ready arrives late, so it only picks the port
  // register's next value and the skid's valid flop; everything else is
  // ready before it.
  localparam int unsigned BEAT_BITS = 64 + 4 + 1 + 1 + 3 + 1;

  logic [63:0]          stored_beat;
  logic [63:0]          beat_data;
  logic [3:0]           beat_id;
  logic [2:0]           beat_entry;
  logic                 send_valid;
  logic [BEAT_BITS-1:0] send_beat;
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] skid_beat_q;
  logic [2:0]           out_entry_q;
  logic                 out_entry_valid_q;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 free_valid;
  logic [BEAT_BITS-1:0] free_beat;
  logic                 stall_valid;
  logic [BEAT_BITS-1:0] stall_beat;

  always_comb begin
    stored_beat = '0;
    for (int s = 0; s < LINES; s++)
      for (int k = 0; k < 16; k++)
        stored_beat = stored_beat | (line_q[s][k / 2][64 * (k % 2) +: 64] & {64{beat_select_q[s][k]}});
  end

  // A row that goes straight through is always the lower beat, because the
  // upper beat of a row is loaded only after the lower one
  assign room       = ~skid_valid_q;
  assign beat_data  = stored_q ? stored_beat : row_data[pass_path][63:0];
  assign beat_id    = stored_q ? entry_id[stream_entry] : entry_id[row_entry[pass_path]];
  assign beat_entry = stored_q ? stream_entry : row_entry[pass_path];

  // Data, identifier, last, error, entry and whether the entry is one. A
  // beat that is made without a load is the error beat.
  assign send_valid = load | err_taken;
  assign send_beat  = {(err_taken || beat_err) ? 64'd0 : beat_data,
                       err_taken ? err_id : beat_id,
                       err_taken | beat_final,
                       err_taken | beat_err,
                       beat_entry,
                       ~err_taken};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      skid_valid_q <= 1'b0;
    else
      skid_valid_q <= rsp_valid & ~rsp_ready & (skid_valid_q | send_valid);

  // The skid register is read only while skid_valid_q is set, so it loads
  // whenever it is empty
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      skid_beat_q <= '0;
    else if (!skid_valid_q)
      skid_beat_q <= send_beat;

  // Port register contents when the port frees and when it stalls
  assign port_beat   = {rsp_data, rsp_id, rsp_last, rsp_err, out_entry_q, out_entry_valid_q};
  assign free_valid  = skid_valid_q | send_valid;
  assign free_beat   = skid_valid_q ? skid_beat_q : (send_valid ? send_beat : port_beat);
  assign stall_valid = rsp_valid | free_valid;
  assign stall_beat  = rsp_valid ? port_beat : free_beat;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= rsp_ready ? free_valid : stall_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      {rsp_data, rsp_id, rsp_last, rsp_err, out_entry_q, out_entry_valid_q} <= '0;
    else
      {rsp_data, rsp_id, rsp_last, rsp_err, out_entry_q, out_entry_valid_q} <= rsp_ready ? free_beat : stall_beat;

  // The entry stays busy until its last beat has left the port
  always_comb begin
    entry_done = '0;
    if (rsp_valid && rsp_ready && rsp_last && out_entry_valid_q)
      entry_done[out_entry_q] = 1'b1;
  end

endmodule
