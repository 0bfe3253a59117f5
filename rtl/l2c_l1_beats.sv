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

  // Buffers in the order of their first rows, the streamed line at the head
  logic [SLOT_BITS:0]           order_count_q;
  slot_t [LINES-1:0]            order_slot_q;

  // Beat to load next into the port register
  logic                         active_q;
  slot_t                        slot_q;
  logic [3:0]                   beat_q;

  logic [1:0][LINES-1:0]        row_match;
  slot_t [1:0]                  row_slot;
  logic [1:0]                   row_new;
  logic                         first_path;
  slot_t                        current_slot;
  logic [3:0]                   current_beat;
  logic [3:0]                   wanted_row;
  logic                         stored;
  logic [1:0]                   passing;
  logic                         load;
  logic [127:0]                 beat_row;
  logic                         beat_err;
  logic [2:0]                   beat_entry;
  logic                         beat_final;
  logic                         room;

  for (genvar p = 0; p < 2; p++) begin : g_new
    assign row_new[p] = row_valid[p] & ~|row_match[p];
  end

  // On an idle port the row of path 0 starts the next line before that of
  // path 1
  assign first_path   = ~row_valid[0];
  assign current_slot = active_q ? slot_q : row_slot[first_path];
  assign current_beat = active_q ? beat_q : 4'd0;
  assign wanted_row   = {1'b0, current_beat[3:1]};

  // The row for the next beat is either held or arriving this cycle, in which
  // case it goes straight to the port register to keep the hit latency.
  assign stored = active_q & (rows_q[slot_q] > wanted_row);

  for (genvar p = 0; p < 2; p++) begin : g_passing
    assign passing[p] = row_valid[p] & (row_slot[p] == current_slot) & (rows_q[current_slot] == wanted_row);
  end

  // An error beat of the port goes only between two lines
  assign err_taken = err_valid & room & ~active_q;
  assign load      = room & ~err_taken & (stored | (|passing));

  // The buffer row of the held beat is picked by a one-hot register rather
  // than by slot_q and beat_q, which would each drive the multiplexer inputs
  // of every buffer on the path to the beat register.
  logic [LINES-1:0][7:0] row_select_q;
  logic [127:0]          stored_row;

  always_comb begin
    stored_row = '0;
    for (int s = 0; s < LINES; s++)
      for (int r = 0; r < 8; r++)
        if (row_select_q[s][r])
          stored_row = stored_row | line_q[s][r];
  end

  assign beat_row   = stored ? stored_row : row_data[passing[1]];
  assign beat_err   = stored ? line_err_q[slot_q] : row_err[passing[1]];
  assign beat_entry = stored ? line_entry_q[slot_q] : row_entry[passing[1]];
  assign beat_final = beat_err | (current_beat == 4'd15);
  assign line_done  = load & beat_final;

  // --------------------------------------------------------------------------
  // Row capture
  // --------------------------------------------------------------------------
  logic [LINES-1:0]      busy_next;
  logic [LINES-1:0][2:0] line_entry_next;

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    logic [1:0] arriving;
    logic [1:0] taking;
    logic       from_path;
    logic       leaving;

    for (genvar p = 0; p < 2; p++) begin : g_path
      assign arriving[p] = row_valid[p] & (row_slot[p] == slot_t'(s));
      assign taking[p]   = arriving[p] & ~row_match[p][s];
    end

    assign from_path = arriving[1];
    assign leaving   = line_done & (current_slot == slot_t'(s));

    // Leaving takes priority over arriving, because an error row is a whole
    // line and, when it goes straight to the beat register, it arrives and
    // leaves in the same cycle.
    assign busy_next[s]       = ~leaving & (busy_q[s] | (|taking));
    assign line_entry_next[s] = (|taking) ? row_entry[from_path] : line_entry_q[s];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        busy_q[s] <= 1'b0;
      else
        busy_q[s] <= busy_next[s];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        rows_q[s] <= '0;
      else if (leaving)
        rows_q[s] <= '0;
      else if (|arriving)
        rows_q[s] <= rows_q[s] + 4'd1;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        line_err_q[s]   <= 1'b0;
        line_entry_q[s] <= '0;
      end else if (|taking) begin
        line_err_q[s]   <= row_err[from_path];
        line_entry_q[s] <= row_entry[from_path];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        line_q[s] <= '0;
      else if (|arriving)
        line_q[s][rows_q[s][2:0]] <= row_data[from_path];
  end

  // --------------------------------------------------------------------------
  // Buffer of each path's next row
  // --------------------------------------------------------------------------
  // The match and slot of the registered rows are registered from the next
  // buffer state and the rows the crossbar hands over now. The port sends a
  // line read only while it has fewer lines in flight than buffers, so a
  // first row always finds a free one. When both paths bring a first row,
  // path 1 takes the second free buffer.
  logic [1:0][LINES-1:0] match_next;
  slot_t [1:0]           slot_next;
  slot_t                 free_first;
  slot_t                 free_second;

  always_comb begin
    free_first  = '0;
    free_second = '0;
    for (int s = LINES - 1; s >= 0; s--)
      if (!busy_next[s]) begin
        free_second = free_first;
        free_first  = slot_t'(s);
      end
  end

  for (genvar p = 0; p < 2; p++) begin : g_next
    for (genvar s = 0; s < LINES; s++) begin : g_match
      assign match_next[p][s] = busy_next[s] & (line_entry_next[s] == row_in_entry[p]);
    end

    always_comb begin
      slot_next[p] = (p == 1 && row_in_valid[0] && match_next[0] == '0) ? free_second : free_first;
      for (int s = 0; s < LINES; s++)
        if (match_next[p][s])
          slot_next[p] = slot_t'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_match <= '0;
      row_slot  <= '0;
    end else begin
      row_match <= match_next;
      row_slot  <= slot_next;
    end

  // --------------------------------------------------------------------------
  // Line order, oldest first row first
  // --------------------------------------------------------------------------
  // order_slot_q lists the busy buffers by the arrival of their first rows.
  // A line that ends leaves the head, and new lines join at the tail, path 0
  // first.
  logic                 order_pop;
  logic                 pass_through;
  logic [1:0]           order_push;
  logic [SLOT_BITS:0]   kept;
  logic [SLOT_BITS:0]   second_place;
  slot_t [LINES-1:0]    order_next;
  logic                 next_active;
  slot_t                next_slot;
  logic [3:0]           next_beat;

  // An error row that goes straight through on an idle port never joins
  assign order_pop    = line_done & active_q;
  assign pass_through = line_done & ~active_q;
  assign order_push   = row_new & ~({first_path, ~first_path} & {2{pass_through}});
  assign kept         = order_count_q - (SLOT_BITS + 1)'(order_pop);
  assign second_place = kept + (SLOT_BITS + 1)'(order_push[0]);

  always_comb begin
    order_next = order_slot_q;
    if (order_pop)
      for (int i = 0; i < LINES - 1; i++)
        order_next[i] = order_slot_q[i + 1];
    if (order_push[0])
      order_next[kept[SLOT_BITS-1:0]] = row_slot[0];
    if (order_push[1])
      order_next[second_place[SLOT_BITS-1:0]] = row_slot[1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      order_slot_q  <= '0;
      order_count_q <= '0;
    end else begin
      order_slot_q  <= order_next;
      order_count_q <= second_place + (SLOT_BITS + 1)'(order_push[1]);
    end

  always_comb begin
    next_active = active_q;
    next_slot   = slot_q;
    next_beat   = beat_q;
    if (line_done) begin
      next_active = (kept != '0) | (|order_push);
      next_slot   = order_next[0];
      next_beat   = '0;
    end else if (load) begin
      next_active = 1'b1;
      next_slot   = current_slot;
      next_beat   = current_beat + 4'd1;
    end else if (!active_q && row_valid != '0) begin
      next_active = 1'b1;
      next_slot   = current_slot;
      next_beat   = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_q     <= 1'b0;
      slot_q       <= '0;
      beat_q       <= '0;
      row_select_q <= (LINES * 8)'(1);
    end else begin
      active_q     <= next_active;
      slot_q       <= next_slot;
      beat_q       <= next_beat;
      row_select_q <= (LINES * 8)'(1) << {next_slot, next_beat[3:1]};
    end

  // Line the port streams, for the crossbar's row order
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_entry <= '0;
    end else begin
      stream_valid <= next_active;
      stream_entry <= line_entry_next[next_slot];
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

  assign room = ~skid_valid_q;

  // Data, identifier, last, error, entry and whether the entry is one
  assign send_valid = load | err_taken;
  assign send_beat  = {(load && !beat_err) ? (current_beat[0] ? beat_row[127:64] : beat_row[63:0]) : 64'd0,
                       load ? entry_id[beat_entry] : err_id,
                       ~load | beat_final,
                       ~load | beat_err,
                       beat_entry,
                       load};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      skid_valid_q <= 1'b0;
    else
      skid_valid_q <= rsp_valid & ~rsp_ready & (skid_valid_q | send_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      skid_beat_q <= '0;
    else if (send_valid)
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
