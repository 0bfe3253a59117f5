// ============================================================================
// l2c_cfg_sweep.sv : way change and cache operation sequencer
// ============================================================================

module l2c_cfg_sweep
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  change_start,
  input  logic [NUM_WAYS-1:0]   change_mode,
  input  logic                  op_start,
  input  logic [1:0]            op_code,
  input  logic [NUM_WAYS-1:0]   op_mask,
  output logic                  change_busy,
  output logic                  op_busy,

  output logic [NUM_WAYS-1:0]   way_sram,
  output logic [NUM_WAYS-1:0]   way_alloc,
  output logic [NUM_WAYS-1:0]   way_changing,

  // --------------------------------------------------------------------------
  // L1 side of a way change
  // --------------------------------------------------------------------------
  output logic                  l1_hold,
  output logic [NUM_WAYS-1:0]   l1_way_changing,
  input  logic                  l1_idle,
  input  logic                  wmb_idle,
  input  logic                  dma_change_idle,

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  output logic                  cfg_bank_valid,
  input  logic                  cfg_bank_ready,
  output logic [2:0]            cfg_bank_op,
  output logic                  cfg_bank_sram,
  output logic [27:0]           cfg_bank_addr,
  output logic [ID_BITS-1:0]    cfg_bank_id,
  output logic [127:0]          cfg_bank_wdata,
  output logic [15:0]           cfg_bank_wstrb,

  input  logic                  cfg_rsp_valid,
  output logic                  cfg_rsp_ready
);

  // A way change first waits, with the L1 channels still open, until every
  // DMA burst admitted to a changing quarter before way_changing rose has had
  // its last row answered, since its rows can still wait behind the set
  // operations at the crossbar. Such a burst can wait for a snoop that L1D
  // answers only after the last beat of a write-back, so holding L1 requests
  // before this point can deadlock. An entry admitted on the edge that raises
  // way_changing shows in dma_change_idle one cycle later, and dma_quiet_q
  // adds one more, so dma_quiet_q is first read this many cycles after the
  // start.
  localparam int unsigned DMA_WAIT_CYCLES = 3;

  // The change then holds both L1 request channels and waits until every L1
  // access accepted before the hold is done (reads delivered, writes answered
  // by their banks), because an earlier write still in the write-merge buffer
  // or in a bank queue would otherwise be looked up under the new way state.
  // The L1 port takes l1_hold through a register of its own, and l1_idle,
  // wmb_idle and quiet_q add one register each, so quiet_q is first read this
  // many cycles after the hold.
  localparam int unsigned QUIESCE_CYCLES = 4;

  // A way leaving the cache is then taken out of way_alloc. The sweep
  // starts only after this many core cycles, so that every bank has
  // registered the new way_alloc before its first set operation arrives.
  // Misses that chose the way earlier are ahead of that operation in their
  // set's order and finish their refill first.
  localparam int unsigned SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DMA_WAIT,
    ST_QUIESCE,
    ST_SETTLE,
    ST_SWEEP,
    ST_DRAIN
  } state_t;

  state_t              state_q;
  logic [NUM_WAYS-1:0] to_sram_q;
  logic [NUM_WAYS-1:0] pending_q;
  logic [2:0]          cache_op_q;
  logic [4:0]          settle_q;
  logic [7:0]          index_q;
  logic [8:0]          outstanding_q;
  logic [1:0]          way;
  logic [NUM_WAYS-1:0] way_bit;
  logic [NUM_WAYS-1:0] to_sram;
  logic [NUM_WAYS-1:0] to_cache;
  logic [NUM_WAYS-1:0] op_ways;
  logic                dma_quiet_q;
  logic                quiet_q;
  logic                request_free;
  logic                request_load;
  logic                response_take;
  logic                last_index;

  assign to_sram  = change_mode & ~way_sram;
  assign to_cache = ~change_mode & way_sram;
  assign op_ways  = op_mask & ~way_sram;

  // --------------------------------------------------------------------------
  // Current way
  // --------------------------------------------------------------------------
  always_comb begin
    way = 2'd0;
    for (int w = NUM_WAYS - 1; w >= 0; w--)
      if (pending_q[w])
        way = 2'(w);
  end

  assign way_bit = NUM_WAYS'(1) << way;

  // --------------------------------------------------------------------------
  // Set operations
  // --------------------------------------------------------------------------
  // The index runs over {set, bank}, so that consecutive operations go to
  // different banks. The request register is reloaded only once empty, so
  // that the crossbar's grant reaches no further than cfg_bank_valid. Grants
  // come on bank_fall edges only, so the rate is still one a bank cycle.
  assign request_free  = ~cfg_bank_valid;
  assign request_load  = (state_q == ST_SWEEP) & request_free;
  assign last_index    = (index_q == 8'hFF);
  assign response_take = cfg_rsp_valid;
  assign cfg_rsp_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_bank_valid <= 1'b0;
      cfg_bank_op    <= OP_INVAL;
      cfg_bank_addr  <= '0;
    end else if (request_load) begin
      cfg_bank_valid <= 1'b1;
      cfg_bank_op    <= change_busy ? ((to_sram_q & way_bit) != '0 ? OP_FLUSH : OP_INVAL) : cache_op_q;
      cfg_bank_addr  <= {15'd0, way, index_q[7:2], index_q[1:0], 3'd0};
    end else if (cfg_bank_ready) begin
      cfg_bank_valid <= 1'b0;
    end

  assign cfg_bank_sram  = 1'b0;
  assign cfg_bank_id    = {DEST_CFG, 4'd0};
  assign cfg_bank_wdata = '0;
  assign cfg_bank_wstrb = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + 9'(request_load) - 9'(response_take);

  // --------------------------------------------------------------------------
  // Earlier accesses done
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dma_quiet_q <= 1'b0;
      quiet_q     <= 1'b0;
    end else begin
      dma_quiet_q <= dma_change_idle;
      quiet_q     <= l1_idle & wmb_idle & dma_change_idle;
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // index_q is not cleared at a start. Every way's sweep ends by wrapping it
  // to zero, and the configuration request then reaches no further than the
  // state register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_q         <= ST_IDLE;
      to_sram_q       <= '0;
      pending_q       <= '0;
      cache_op_q      <= OP_CLEAN;
      settle_q        <= '0;
      index_q         <= '0;
      change_busy     <= 1'b0;
      op_busy         <= 1'b0;
      way_sram        <= '0;
      way_alloc       <= '1;
      way_changing    <= '0;
      l1_hold         <= 1'b0;
      l1_way_changing <= '0;
    end else begin
      case (state_q)
        ST_IDLE:
          if (change_start && (to_sram | to_cache) != '0) begin
            state_q      <= ST_DMA_WAIT;
            to_sram_q    <= to_sram;
            pending_q    <= to_sram | to_cache;
            way_changing <= to_sram | to_cache;
            change_busy  <= 1'b1;
            settle_q     <= 5'(DMA_WAIT_CYCLES - 1);
          end else if (op_start && op_code != 2'd0 && op_ways != '0) begin
            state_q    <= ST_SWEEP;
            pending_q  <= op_ways;
            op_busy    <= 1'b1;
            cache_op_q <= (op_code == 2'd1) ? OP_CLEAN : (op_code == 2'd2) ? OP_FLUSH : OP_INVAL;
          end
        ST_DMA_WAIT:
          if (settle_q != 5'd0) begin
            settle_q <= settle_q - 5'd1;
          end else if (dma_quiet_q) begin
            state_q  <= ST_QUIESCE;
            l1_hold  <= 1'b1;
            settle_q <= 5'(QUIESCE_CYCLES - 1);
          end
        ST_QUIESCE:
          if (settle_q != 5'd0) begin
            settle_q <= settle_q - 5'd1;
          end else if (quiet_q) begin
            state_q         <= ST_SETTLE;
            way_alloc       <= way_alloc & ~to_sram_q;
            l1_way_changing <= pending_q;
            l1_hold         <= 1'b0;
            settle_q        <= 5'(SETTLE_CYCLES - 1);
          end
        ST_SETTLE: begin
          settle_q <= settle_q - 5'd1;
          if (settle_q == 5'd0)
            state_q <= ST_SWEEP;
        end
        ST_SWEEP:
          if (request_load) begin
            index_q <= index_q + 8'd1;
            if (last_index)
              state_q <= ST_DRAIN;
          end
        default:
          if (outstanding_q == 9'd0) begin
            pending_q <= pending_q & ~way_bit;
            if (change_busy) begin
              way_changing    <= way_changing & ~way_bit;
              l1_way_changing <= l1_way_changing & ~way_bit;
              if ((to_sram_q & way_bit) != '0) begin
                way_sram <= way_sram | way_bit;
              end else begin
                way_sram  <= way_sram & ~way_bit;
                way_alloc <= way_alloc | way_bit;
              end
            end
            if ((pending_q & ~way_bit) != '0) begin
              state_q <= ST_SWEEP;
            end else begin
              state_q     <= ST_IDLE;
              change_busy <= 1'b0;
              op_busy     <= 1'b0;
            end
          end
      endcase
    end

endmodule
