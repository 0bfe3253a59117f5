// ============================================================================
// l2c_bank_lru.sv : true LRU order of the bank sets
// ============================================================================

module l2c_bank_lru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] read_set,
  input  logic [3:0] candidate,
  input  logic [3:0] empty,
  output logic [3:0] victim,
  input  logic       touch,
  input  logic [5:0] touch_set,
  input  logic [1:0] touch_way
);

  // Each pair of ways has one bit, set when the lower way of the pair was
  // used less recently. Bits 0 to 5 hold the pairs 0/1, 0/2, 0/3, 1/2, 1/3
  // and 2/3.
  logic [5:0] order_q [64];
  logic [5:0] read_order_q;
  logic [5:0] touched;
  logic [3:0] oldest;
  logic [3:0] first_empty;

  // --------------------------------------------------------------------------
  // Order read
  // --------------------------------------------------------------------------
  // The set is read one cycle ahead of the victim choice, so the wide select
  // stays off the choice. A touch of the same set in the read cycle is
  // forwarded, because it lands only at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_order_q <= '0;
    end else if (touch & (touch_set == read_set)) begin
      read_order_q <= touched;
    end else begin
      read_order_q <= order_q[read_set];
    end
  end

  // --------------------------------------------------------------------------
  // Victim choice
  // --------------------------------------------------------------------------
  assign oldest[0] = candidate[0] & (~candidate[1] |  read_order_q[0]) & (~candidate[2] |  read_order_q[1]) & (~candidate[3] |  read_order_q[2]);
  assign oldest[1] = candidate[1] & (~candidate[0] | ~read_order_q[0]) & (~candidate[2] |  read_order_q[3]) & (~candidate[3] |  read_order_q[4]);
  assign oldest[2] = candidate[2] & (~candidate[0] | ~read_order_q[1]) & (~candidate[1] | ~read_order_q[3]) & (~candidate[3] |  read_order_q[5]);
  assign oldest[3] = candidate[3] & (~candidate[0] | ~read_order_q[2]) & (~candidate[1] | ~read_order_q[4]) & (~candidate[2] | ~read_order_q[5]);

  assign first_empty = empty & ~{empty[2:0], 1'b0} & ~{empty[1:0], 2'b0} & ~{empty[0], 3'b0};

  assign victim = (|empty) ? first_empty : oldest;

  // --------------------------------------------------------------------------
  // Update on use
  // --------------------------------------------------------------------------
  always_comb begin
    touched = order_q[touch_set];
    case (touch_way)
      2'd0: touched[2:0] = 3'b000;
      2'd1: begin
        touched[0]   = 1'b1;
        touched[4:3] = 2'b00;
      end
      2'd2: begin
        touched[1] = 1'b1;
        touched[3] = 1'b1;
        touched[5] = 1'b0;
      end
      default: begin
        touched[2] = 1'b1;
        touched[4] = 1'b1;
        touched[5] = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        order_q[s] <= '0;
      end
    end else if (touch) begin
      order_q[touch_set] <= touched;
    end
  end

endmodule
