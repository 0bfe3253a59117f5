// ============================================================================
// l2c_bubbles.sv : bank bubbles inside the bench's directed streams
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Stream judge
// ============================================================================
// The bench's run bubbles marks each stream with stream_open and
// stream_name. The row accesses of every bank inside the mark are traced at
// the data macro pins, and a bank cycle without a row between a stream's
// first and last row is a bubble.
module l2c_bubbles (
  input wire    core_clk,
  input wire    stream_open,
  input string  stream_name,
  input wire    l1d_req_valid,
  input wire    l1d_req_ready,
  input wire    l1d_req_write
);

  bit     open_before     = 1'b0;
  longint last_l1d_write  = 0;
  int     refill_worst [3] = '{default: 0};
  int     refills         = 0;

  // A stream that breaks its rule is reported and the other streams still
  // run, so the script sees every case
  function automatic void miss(string message);
    $display("BUBBLES MISS %s", message);
  endfunction

  always @(posedge core_clk) begin
    if (l2c_bank_probe::trace_on && l1d_req_valid && l1d_req_ready && l1d_req_write) begin
      last_l1d_write = l2c_bank_probe::core_edges;
    end
  end

  always @(negedge core_clk) begin
    if (stream_open && !open_before) begin
      for (int b = 0; b < 4; b++) begin
        l2c_bank_probe::trace_edge[b].delete();
        l2c_bank_probe::trace_write[b].delete();
        l2c_breakdown::trace_cause[b].delete();
        l2c_breakdown::trace_cause_edge[b].delete();
      end
      last_l1d_write = 0;
      l2c_bank_probe::trace_on = 1'b1;
    end
    if (!stream_open && open_before) begin
      l2c_bank_probe::trace_on = 1'b0;
      judge(stream_name);
    end
    open_before = stream_open;
  end

  // Bank cycles without a row between rows first and last of a bank's trace
  function automatic int gaps(int b, int first, int last);
    longint span;
    if (first < 0 || last >= l2c_bank_probe::trace_edge[b].size() || last < first) begin
      miss($sformatf("bank %0d trace holds %0d rows, rows %0d to %0d asked for", b,
                     l2c_bank_probe::trace_edge[b].size(), first, last));
      return -1;
    end
    span = (l2c_bank_probe::trace_edge[b][last] - l2c_bank_probe::trace_edge[b][first]) / 2 + 1;
    return int'(span) - (last - first + 1);
  endfunction

  function automatic int writes(int b);
    int n;
    n = 0;
    foreach (l2c_bank_probe::trace_write[b][i]) begin
      n += l2c_bank_probe::trace_write[b][i];
    end
    return n;
  endfunction

  // Causes of the bank cycles inside one stream, rows aside
  function automatic void causes(string label, int b, int first, int last);
    longint count [l2c_breakdown::CAUSES];
    longint from;
    longint to;
    string  line;
    count = '{default: 0};
    from  = l2c_bank_probe::trace_edge[b][first];
    to    = l2c_bank_probe::trace_edge[b][last];
    foreach (l2c_breakdown::trace_cause_edge[b][i]) begin
      if (l2c_breakdown::trace_cause_edge[b][i] >= from && l2c_breakdown::trace_cause_edge[b][i] <= to) begin
        count[l2c_breakdown::trace_cause[b][i]]++;
      end
    end
    line = $sformatf("BREAKDOWN %s, bank %0d:", label, b);
    for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
      if (count[k] != 0) begin
        line = {line, $sformatf(" %s %0d,", l2c_breakdown::names[k], count[k])};
      end
    end
    $display("%s", line.substr(0, line.len() - 2));
  endfunction

  function automatic void verdict(string label, int b, int want_rows, int allowed);
    int rows;
    int idle;
    rows = l2c_bank_probe::trace_edge[b].size();
    if (rows == 0) begin
      miss($sformatf("%s: bank %0d made no row access", label, b));
      return;
    end
    idle = gaps(b, 0, rows - 1);
    $display("BUBBLES %s: bank %0d, %0d rows (%0d expected), %0d bank cycles without a row between the first and the last",
             label, b, rows, want_rows, idle);
    causes(label, b, 0, rows - 1);
    if (rows < want_rows) begin
      miss($sformatf("%s: bank %0d made %0d row accesses, %0d expected", label, b, rows, want_rows));
    end
    if (idle > allowed) begin
      miss($sformatf("%s: bank %0d idled %0d bank cycles inside its stream, %0d allowed", label, b, idle,
                     allowed));
    end
  endfunction

  function automatic void judge(string name);
    case (name)
      "request_credit":  judge_request_credit();
      "response_credit": verdict("response_credit", 0, 256, 0);
      "two_ports": begin
        verdict("two_ports L1P", 0, 256, 0);
        verdict("two_ports L1D", 1, 256, 0);
      end
      "refill":          judge_refill();
      "dma":             judge_dma();
      default:           miss($sformatf("no rule for stream %s", name));
    endcase
  endfunction

  // Full-row writes from L1D and DMA at once, judged from the 16th row, once
  // both streams run, to the last row at or before the last L1D write that
  // the port took
  function automatic void judge_request_credit();
    int rows;
    int first;
    int last;
    int idle;
    rows  = l2c_bank_probe::trace_edge[0].size();
    first = 16;
    last  = rows - 1;
    while (last > first && l2c_bank_probe::trace_edge[0][last] > last_l1d_write) begin
      last--;
    end
    if (rows < 128 + 192 || last - first < 100) begin
      miss($sformatf("request_credit: %0d rows, %0d of them while both streams ran", rows, last - first + 1));
      return;
    end
    idle = gaps(0, first, last);
    $display("BUBBLES request_credit: bank 0, %0d rows, %0d bank cycles without a row between rows %0d and %0d, while L1D and DMA both offer writes",
             rows, idle, first, last);
    causes("request_credit", 0, first, last);
    if (idle > 0) begin
      miss($sformatf("request_credit: bank 0 idled %0d bank cycles with writes offered in every one", idle));
    end
  endfunction

  // A read miss to an empty set: the miss's own lookup may read the data
  // macros once before the eight refill rows. The refill rows and the
  // requester's eight rows may be parted by one bank cycle, in which the
  // refill writes its tag on the single-port tag macro.
  function automatic void judge_refill();
    int first;
    int idle [3];
    first = l2c_bank_probe::trace_write[0].size() > 0 && !l2c_bank_probe::trace_write[0][0] ? 1 : 0;
    refills++;
    if (l2c_bank_probe::trace_edge[0].size() != first + 16 || writes(0) != 8 ||
        !l2c_bank_probe::trace_write[0][first] || !l2c_bank_probe::trace_write[0][first + 7] ||
        l2c_bank_probe::trace_write[0][first + 8]) begin
      miss($sformatf("refill %0d: %0d rows, %0d of them writes, not 8 refill rows and 8 reads", refills,
                     l2c_bank_probe::trace_edge[0].size(), writes(0)));
      return;
    end
    idle[0] = gaps(0, first, first + 7);
    idle[1] = gaps(0, first + 7, first + 8);
    idle[2] = gaps(0, first + 8, first + 15);
    $display("BUBBLES refill %0d: bank 0, %0d bank cycles without a row inside the refill rows, %0d between the refill and the read, %0d inside the read",
             refills, idle[0], idle[1], idle[2]);
    causes($sformatf("refill %0d", refills), 0, first, first + 15);
    if (idle[0] > 0 || idle[1] > 1 || idle[2] > 0) begin
      miss($sformatf("refill %0d: %0d, %0d and %0d bank cycles without a row, at most 0, 1 and 0 allowed",
                     refills, idle[0], idle[1], idle[2]));
    end
  endfunction

  // 16 line reads of an SRAM way: four lines a bank, each row read once.
  // The banks are faster than the DMA port, so their bubbles are printed.
  function automatic void judge_dma();
    int rows;
    int idle;
    idle = 0;
    for (int b = 0; b < 4; b++) begin
      rows = l2c_bank_probe::trace_edge[b].size();
      if (rows != 32) begin
        miss($sformatf("dma: bank %0d made %0d row accesses for 4 line reads", b, rows));
      end
      if (rows > 0) begin
        idle += gaps(b, 0, rows - 1);
        causes("dma", b, 0, rows - 1);
      end
    end
    $display("BUBBLES dma: 4 banks, %0d bank cycles without a row inside their streams", idle);
  endfunction

endmodule

bind issoire_l2c_tb l2c_bubbles bubbles (.*);
