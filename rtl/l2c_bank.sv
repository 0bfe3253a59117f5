// ============================================================================
// l2c_bank.sv : bank slice partition of the L2 controller
// ============================================================================

module l2c_bank
  import l2c_pkg::*;
#(
  parameter int unsigned BANK_QUEUE_DEPTH = 2
) (
  input  logic         bank_clk,
  input  logic         bank_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic         req_sram,
  input  logic [27:0]  req_addr,
  input  logic [6:0]   req_id,
  input  logic [127:0] req_wdata,
  input  logic [15:0]  req_wstrb,
  input  logic         req_fill_valid,
  input  logic [127:0] req_fill_data,

  output logic         rsp_valid,
  output logic [1:0]   rsp_kind,
  output logic [6:0]   rsp_id,
  output logic         rsp_last,
  output logic         rsp_err,
  output logic [127:0] rsp_data,

  input  logic [3:0]   ctl_way_sram,
  input  logic [3:0]   ctl_way_alloc,
  input  logic         ctl_line_return,
  input  logic         ctl_rsp_credit,
  output logic         ctl_req_credit,
  output logic         ctl_miss_room,
  output logic         ctl_idle,
  output logic         ctl_row_toggle
);

  // Landing buffer and queue share one pool of slots, told apart only by
  // the request credit count. A request keeps its slot until the D stage
  // commits it, so two more slots cover the lookups in the T and D stages.
  // With one, the bank takes four requests in five cycles while the queue
  // holds its parked misses (design review D2).
  localparam int unsigned LOOKUP_SLOTS = 2;
  localparam int unsigned SLOTS        = BANK_QUEUE_DEPTH + REQ_CREDITS + LOOKUP_SLOTS;

  localparam int unsigned FETCH_BITS = (BANK_QUEUE_DEPTH > 4) ? 3 : ((BANK_QUEUE_DEPTH > 2) ? 2 : 1);

  // Partial write states
  localparam logic [1:0] MERGE_IDLE  = 2'd0;
  localparam logic [1:0] MERGE_LOAD  = 2'd1;
  localparam logic [1:0] MERGE_WRITE = 2'd2;

  // Miss engine states
  localparam logic [2:0] ENGINE_IDLE     = 3'd0;
  localparam logic [2:0] ENGINE_READ     = 3'd1;
  localparam logic [2:0] ENGINE_NOTICE   = 3'd2;
  localparam logic [2:0] ENGINE_DRAIN    = 3'd3;
  localparam logic [2:0] ENGINE_COMPLETE = 3'd4;
  localparam logic [2:0] ENGINE_TAIL     = 3'd5;

  // Reply data sources
  localparam logic [1:0] SOURCE_INFO   = 2'd0;
  localparam logic [1:0] SOURCE_MACRO  = 2'd1;
  localparam logic [1:0] SOURCE_BUFFER = 2'd2;
  localparam logic [1:0] SOURCE_NOTICE = 2'd3;

  function automatic logic [3:0] count_ones(input logic [SLOTS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count_ones = count_ones + 4'(bits[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------
  logic rst_n;

  l2c_reset_sync u_reset_sync (
    .clk       (bank_clk),
    .rst_in_n  (bank_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Chains are stitched by scan insertion
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic         in_valid_q;
  logic [2:0]   in_op_q;
  logic         in_sram_q;
  logic [27:0]  in_addr_q;
  logic [6:0]   in_id_q;
  logic [127:0] in_wdata_q;
  logic [15:0]  in_wstrb_q;
  logic         fill_valid_q;
  logic [127:0] fill_data_q;
  logic [3:0]   way_sram_q;
  logic [3:0]   way_alloc_q;
  logic         line_return_q;
  logic         credit_back_q;

  // Payloads load in every cycle, because a valid bit fanning out to 128
  // enables does not fit the port budget. Only the valid bits give them
  // meaning.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q    <= 1'b0;
      in_op_q       <= '0;
      in_sram_q     <= 1'b0;
      in_addr_q     <= '0;
      in_id_q       <= '0;
      in_wdata_q    <= '0;
      in_wstrb_q    <= '0;
      fill_valid_q  <= 1'b0;
      fill_data_q   <= '0;
      way_sram_q    <= '0;
      way_alloc_q   <= '0;
      line_return_q <= 1'b0;
      credit_back_q <= 1'b0;
    end else begin
      in_valid_q    <= req_valid;
      in_op_q       <= req_op;
      in_sram_q     <= req_sram;
      in_addr_q     <= req_addr;
      in_id_q       <= req_id;
      in_wdata_q    <= req_wdata;
      in_wstrb_q    <= req_wstrb;
      fill_valid_q  <= req_fill_valid;
      fill_data_q   <= req_fill_data;
      way_sram_q    <= ctl_way_sram;
      way_alloc_q   <= ctl_way_alloc;
      line_return_q <= ctl_line_return;
      credit_back_q <= ctl_rsp_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Tag initialization
  // --------------------------------------------------------------------------
  logic [6:0] init_count_q;
  logic       init_busy;

  assign init_busy = ~init_count_q[6];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count_q <= '0;
    end else if (init_busy) begin
      init_count_q <= init_count_q + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Declarations shared by the stages below
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_valid_q;
  logic [SLOTS-1:0] slot_park_q;
  logic [SLOTS-1:0] slot_block_q;
  logic [SLOTS-1:0] slot_older_q [SLOTS];
  logic [2:0]       slot_op_q    [SLOTS];
  logic [SLOTS-1:0] slot_sram_q;
  logic [SLOTS-1:0] slot_partial_q;
  logic [27:0]      slot_addr_q  [SLOTS];
  logic [6:0]       slot_id_q    [SLOTS];
  logic [127:0]     slot_wdata_q [SLOTS];
  logic [15:0]      slot_wstrb_q [SLOTS];

  logic             look_valid_q;
  logic [SLOTS-1:0] look_slot_q;
  logic [SLOTS-1:0] look_payload_slot_q;
  logic             look_claim;
  logic             look_go;
  logic             look_likely;
  logic             look_stale;
  logic [5:0]       look_set;
  logic             look_maint;
  logic             look_partial;

  logic             decide_valid_q;
  logic [SLOTS-1:0] decide_slot_q;
  logic [2:0]       decide_op_q;
  logic             decide_sram_q;
  logic             decide_partial_q;
  logic [27:0]      decide_addr_q;
  logic [6:0]       decide_id_q;
  logic             decide_claim_q;
  logic             decide_go_q;
  logic             decide_likely_q;
  logic             decide_stale_q;
  logic [3:0]       decide_hit_q;
  logic [3:0]       decide_parity_q;
  logic [39:0]      decide_tag_q [2];
  logic [3:0]       decide_way_sram_q;
  logic             decide_commit;
  logic             decide_block;
  logic             decide_reply;
  logic             decide_benign;
  logic [5:0]       decide_set;
  logic             decide_line;

  logic             tag_commit_valid_q;
  logic [5:0]       tag_commit_set_q;
  logic [1:0]       tag_commit_way_q;
  logic [19:0]      tag_commit_field_q;
  logic             tag_commit_load;
  logic             tag_fill_valid_q;
  logic [5:0]       tag_fill_set_q;
  logic [1:0]       tag_fill_way_q;
  logic [19:0]      tag_fill_field_q;
  logic [SLOTS-1:0] tag_fill_slot_q;
  logic             tag_fill_write;

  logic [1:0]       merge_state_q;
  logic [1:0]       merge_way_q;
  logic [5:0]       merge_set_q;
  logic [2:0]       merge_row_q;
  logic [127:0]     merge_data_q;
  logic [15:0]      merge_strb_q;
  logic             merge_busy;
  logic             merge_pending;
  logic             merge_claimed;

  logic [2:0]       engine_state_q;
  logic [1:0]       engine_way_q;
  logic [5:0]       engine_set_q;
  logic [2:0]       engine_row_q;
  logic [6:0]       engine_id_q;
  logic             engine_fetch_q;
  logic             engine_victim_q;
  logic             engine_maint_q;
  logic [24:0]      engine_fetch_line_q;
  logic [24:0]      engine_victim_line_q;
  logic             engine_idle;
  logic             engine_reading;
  logic             engine_replying;
  logic             engine_open;

  logic [2:0]       rsp_credit_q;
  logic             credit_ok;

  logic             fill_write;
  logic             line_active_q;
  logic             line_coming;
  logic             macro_taken;
  logic             reply_taken;
  logic             commit_hit;
  logic             commit_parity;
  logic             commit_noway;
  logic             commit_miss;
  logic             commit_return;
  logic             commit_evict;
  logic             commit_maint;

  // --------------------------------------------------------------------------
  // Request slots and request credits
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] in_place;
  logic             in_partial;
  logic [3:0]       occupancy;
  logic [3:0]       park_count;
  logic [1:0]       held_q;
  logic [2:0]       owed;
  logic             credit_give;

  assign slot_free  = ~slot_valid_q;
  assign slot_alloc = slot_free & (~slot_free + 1'b1);
  assign in_place   = in_valid_q ? slot_alloc : '0;
  assign in_partial = ~in_op_q[2] & in_op_q[1] & ~(&in_wstrb_q);
  assign occupancy  = count_ones(slot_valid_q) + 4'(in_valid_q);
  assign park_count = count_ones(slot_park_q);

  // A credit goes back once the request leaves the landing buffer, that is
  // once the slots still hold room for the queue, the lookup in flight and
  // every credit out
  assign owed        = 3'(held_q) + 3'(in_valid_q);
  assign credit_give = ~init_busy & (owed != 3'd0) & (5'(occupancy) + 5'd1 <= 5'(BANK_QUEUE_DEPTH + LOOKUP_SLOTS) + 5'(owed));

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q         <= 2'(REQ_CREDITS);
      ctl_req_credit <= 1'b0;
    end else begin
      held_q         <= 2'(owed - 3'(credit_give));
      ctl_req_credit <= credit_give;
    end
  end

  // Slot update
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q   <= '0;
      slot_park_q    <= '0;
      slot_block_q   <= '0;
      slot_sram_q    <= '0;
      slot_partial_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_older_q[i] <= '0;
        slot_op_q[i]    <= '0;
        slot_addr_q[i]  <= '0;
        slot_id_q[i]    <= '0;
        slot_wdata_q[i] <= '0;
        slot_wstrb_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (in_place[i]) begin
          slot_valid_q[i]   <= 1'b1;
          slot_park_q[i]    <= 1'b0;
          slot_block_q[i]   <= 1'b0;
          slot_older_q[i]   <= '0;
          slot_op_q[i]      <= in_op_q;
          slot_sram_q[i]    <= in_sram_q;
          slot_partial_q[i] <= in_partial;
          slot_addr_q[i]    <= in_addr_q;
          slot_id_q[i]      <= in_id_q;
          slot_wdata_q[i]   <= in_wdata_q;
          slot_wstrb_q[i]   <= in_wstrb_q;
        end else begin
          slot_older_q[i] <= slot_older_q[i] | (in_place & {SLOTS{slot_valid_q[i]}});
        end

        // A miss stays in its slot, parked until its refill is tagged. Since it
        // holds back its set, a refill never lands under a lookup of that set.
        if (decide_slot_q[i] & decide_valid_q & decide_commit) begin
          slot_valid_q[i] <= commit_miss;
          slot_park_q[i]  <= commit_miss;
          slot_block_q[i] <= 1'b0;
        end

        if (decide_slot_q[i] & decide_valid_q & ~decide_commit) begin
          slot_block_q[i] <= decide_block;
        end

        if (tag_fill_slot_q[i] & tag_fill_write) begin
          slot_park_q[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup choice
  // --------------------------------------------------------------------------
  logic [5:0]       slot_set [SLOTS];
  logic [SLOTS-1:0] slot_flight;
  logic [SLOTS-1:0] slot_behind;
  logic [SLOTS-1:0] slot_hazard;
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_choice;
  logic [SLOTS-1:0] pick;
  logic [5:0]       in_set;
  logic             in_behind;
  logic             in_hazard;
  logic             in_ready;
  logic             launch;
  logic [SLOTS-1:0] launch_slot;
  logic [5:0]       launch_set;
  logic             launch_sram;

  assign in_set = in_addr_q[10:5];

  // A lookup that holds its resources in the T stage will most likely
  // commit, so its slot is passed over there and in the D stage. A slot
  // that did not get them is looked up again at once, so a waiting hit takes
  // the first free cycle of the data macros. A younger request to the set of
  // a slot in flight may start its lookup behind it, and is found stale in
  // the T stage if the older one did not leave cleanly.
  assign slot_flight = ({SLOTS{look_valid_q & look_likely}} & look_slot_q)
                     | ({SLOTS{decide_valid_q & decide_likely_q}} & decide_slot_q);

  // Requests to one set go in arrival order, so a slot waits behind any older
  // slot of its set, parked misses and set/way operations included. A set
  // with a partial write or a victim still in progress is passed over, so
  // that other sets can use the lookup meanwhile. A set/way operation whose
  // victim is on its way out has left its slot already, so the input
  // register checks the engine's set as well.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_set[i] = slot_addr_q[i][10:5];
    end

    in_behind = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_behind[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        slot_behind[i] = slot_behind[i] | (slot_valid_q[j] & ~slot_flight[j] & slot_older_q[j][i] & (slot_set[j] == slot_set[i]));
      end
      slot_hazard[i] = (merge_busy & (merge_set_q == slot_set[i])) | (~engine_idle & (engine_set_q == slot_set[i]));
      slot_ready[i]  = slot_valid_q[i] & ~slot_park_q[i] & ~slot_behind[i] & ~slot_hazard[i] & (~slot_block_q[i] | engine_open);
      slot_choice[i] = slot_ready[i] & ~slot_flight[i];
      in_behind      = in_behind | (slot_valid_q[i] & ~slot_flight[i] & (slot_set[i] == in_set));
    end

    // Oldest ready slot first
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = slot_choice[i];
      for (int j = 0; j < SLOTS; j++) begin
        pick[i] = pick[i] & ~(slot_choice[j] & slot_older_q[j][i]);
      end
    end
  end

  assign in_hazard = (merge_busy & (merge_set_q == in_set)) | (~engine_idle & (engine_set_q == in_set));
  assign in_ready  = in_valid_q & ~in_behind & ~in_hazard;

  // Tag writes own the tag macros, so no lookup starts beside one
  assign launch      = ~init_busy & ~tag_commit_valid_q & ~tag_fill_valid_q & ((|pick) | in_ready);
  assign launch_slot = (|pick) ? pick : slot_alloc;

  // Set of the launched lookup
  always_comb begin
    launch_set  = (|pick) ? '0 : in_set;
    launch_sram = (|pick) ? 1'b0 : in_sram_q;
    for (int i = 0; i < SLOTS; i++) begin
      launch_set  = launch_set | (slot_set[i] & {6{pick[i]}});
      launch_sram = launch_sram | (slot_sram_q[i] & pick[i]);
    end
  end

  // Lookups of a slot that commits in the D stage are dropped. The slot is
  // held twice, because the write data select loads one copy with some 1,000
  // inputs, which would otherwise slow the control that hangs on the other.
  // The payload copy loads in every cycle, since it only matters while
  // look_valid_q is set, and so synthesis cannot merge the two.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid_q        <= 1'b0;
      look_slot_q         <= '0;
      look_payload_slot_q <= '0;
    end else begin
      look_valid_q        <= launch & ~(decide_valid_q & decide_commit & (|(launch_slot & decide_slot_q)));
      look_payload_slot_q <= launch_slot;
      if (launch) begin
        look_slot_q <= launch_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // T stage
  // --------------------------------------------------------------------------
  logic [2:0]   look_op;
  logic         look_sram;
  logic [27:0]  look_addr;
  logic [6:0]   look_id;
  logic [127:0] look_wdata;
  logic [15:0]  look_wstrb;
  logic [2:0]   look_row;
  logic [16:0]  look_tag;
  logic [1:0]   look_way;
  logic [3:0]   look_way_hot;
  logic         look_access;
  logic         look_cached;
  logic         look_line;
  logic         look_write;

  // Fields of the looked-up slot
  always_comb begin
    look_op      = '0;
    look_sram    = 1'b0;
    look_partial = 1'b0;
    look_addr    = '0;
    look_id      = '0;
    look_wdata   = '0;
    look_wstrb   = '0;
    for (int i = 0; i < SLOTS; i++) begin
      look_op      = look_op      | (slot_op_q[i]    & {3{look_slot_q[i]}});
      look_sram    = look_sram    | (slot_sram_q[i]    & look_slot_q[i]);
      look_partial = look_partial | (slot_partial_q[i] & look_slot_q[i]);
      look_addr    = look_addr    | (slot_addr_q[i]  & {28{look_slot_q[i]}});
      look_id      = look_id      | (slot_id_q[i]    & {7{look_slot_q[i]}});
      look_wdata   = look_wdata   | (slot_wdata_q[i] & {128{look_payload_slot_q[i]}});
      look_wstrb   = look_wstrb   | (slot_wstrb_q[i] & {16{look_payload_slot_q[i]}});
    end
  end

  // Request decode
  assign look_set     = look_addr[10:5];
  assign look_row     = look_addr[2:0];
  assign look_tag     = look_addr[27:11];
  assign look_way     = look_addr[12:11];
  assign look_way_hot = 4'b0001 << look_way;
  assign look_access  = ~look_op[2];
  assign look_maint   = look_op[2];
  assign look_cached  = look_access & ~look_sram;
  assign look_line    = look_access & ~look_op[1] & ~look_op[0];
  assign look_write   = look_access & look_op[1];

  // Resources, all known from registers early in the cycle. The reply slot
  // and its credit are claimed here and handed back by the D stage when
  // the lookup has nothing to send.
  assign look_claim  = look_valid_q & ~reply_taken & credit_ok;
  assign look_go     = look_claim & look_access & ~macro_taken & ~(look_partial & merge_claimed);
  assign look_likely = look_claim & (look_maint | look_go);

  // A lookup is stale when an older request of its set is still in a slot,
  // when the request in the D stage is of its set and does not leave as
  // a plain hit, or when its set has a tag write, a partial write or a victim
  // in progress. Nothing that happens after this cycle can change its
  // outcome, so the D stage takes the flag as it is.
  logic look_older;
  logic decide_ahead;

  always_comb begin
    look_older   = 1'b0;
    decide_ahead = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        look_older   = look_older   | (look_slot_q[i] & slot_valid_q[j] & ~(decide_valid_q & decide_slot_q[j]) & slot_older_q[j][i] & (slot_set[j] == look_set));
        decide_ahead = decide_ahead | (look_slot_q[i] & decide_slot_q[j] & slot_older_q[j][i]);
      end
    end
  end

  assign look_stale = look_older
                    | (decide_valid_q & decide_ahead & (decide_set == look_set) & ~decide_benign)
                    | (tag_commit_valid_q & (tag_commit_set_q == look_set))
                    | (merge_busy & (merge_set_q == look_set))
                    | (~engine_idle & (engine_set_q == look_set));

  // Tag fields as read
  logic [63:0] tag_rdata [2];
  logic [19:0] look_field [4];
  logic [3:0]  look_parity;
  logic [3:0]  tag_match;
  logic [3:0]  hit_hot;
  logic [1:0]  hit_way;
  logic        look_write_hit;

  always_comb begin
    look_field[0] = tag_rdata[0][19:0];
    look_field[1] = tag_rdata[0][39:20];
    look_field[2] = tag_rdata[1][19:0];
    look_field[3] = tag_rdata[1][39:20];
  end

  // Only the compare, the parity of each way and the data macro controls
  // depend on the tag macro output in this cycle, since its clock to output
  // leaves less than half the period. Everything else is decided from
  // registers one cycle later. The way modes come from registers, so a mode
  // change takes effect between two lookups, never inside one.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_match[w]   = ~way_sram_q[w] & look_field[w][17] & (look_field[w][16:0] == look_tag);
      look_parity[w] = ^look_field[w];
    end
  end

  // A way in SRAM mode never hits for a cacheable access, and an SRAM
  // window access takes its way from the address without a compare
  assign hit_hot = look_sram ? look_way_hot : tag_match;
  assign hit_way = {hit_hot[3] | hit_hot[2], hit_hot[3] | hit_hot[1]};

  // A full-row write goes into the data macros here, so it also checks the
  // parity of every cache way and is dropped on an error, as the D stage
  // will find
  assign look_write_hit = look_go & look_write & ~look_partial & ~look_stale & (|hit_hot)
                        & ~(look_cached & (|(look_parity & ~way_sram_q)));

  // T stage results for the D stage
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid_q    <= 1'b0;
      decide_slot_q     <= '0;
      decide_op_q       <= '0;
      decide_sram_q     <= 1'b0;
      decide_partial_q  <= 1'b0;
      decide_addr_q     <= '0;
      decide_id_q       <= '0;
      decide_claim_q    <= 1'b0;
      decide_go_q       <= 1'b0;
      decide_likely_q   <= 1'b0;
      decide_stale_q    <= 1'b0;
      decide_hit_q      <= '0;
      decide_parity_q   <= '0;
      decide_tag_q[0]   <= '0;
      decide_tag_q[1]   <= '0;
      decide_way_sram_q <= '0;
    end else begin
      decide_valid_q    <= look_valid_q & ~(decide_valid_q & decide_commit & (|(look_slot_q & decide_slot_q)));
      decide_slot_q     <= look_slot_q;
      decide_op_q       <= look_op;
      decide_sram_q     <= look_sram;
      decide_partial_q  <= look_partial;
      decide_addr_q     <= look_addr;
      decide_id_q       <= look_id;
      decide_claim_q    <= look_claim;
      decide_go_q       <= look_go;
      decide_likely_q   <= look_likely;
      decide_stale_q    <= look_stale;
      decide_hit_q      <= hit_hot;
      decide_parity_q   <= look_parity;
      decide_tag_q[0]   <= tag_rdata[0][39:0];
      decide_tag_q[1]   <= tag_rdata[1][39:0];
      decide_way_sram_q <= way_sram_q;
    end
  end

  // --------------------------------------------------------------------------
  // D stage
  // --------------------------------------------------------------------------
  logic [2:0]  decide_row;
  logic [16:0] decide_tag;
  logic [1:0]  decide_way;
  logic [3:0]  decide_way_hot;
  logic        decide_access;
  logic        decide_maint;
  logic        decide_cached;
  logic        decide_write;
  logic        decide_clean;
  logic        decide_drop;

  // Request decode
  assign decide_set     = decide_addr_q[10:5];
  assign decide_row     = decide_addr_q[2:0];
  assign decide_tag     = decide_addr_q[27:11];
  assign decide_way     = decide_addr_q[12:11];
  assign decide_way_hot = 4'b0001 << decide_way;
  assign decide_access  = ~decide_op_q[2];
  assign decide_maint   = decide_op_q[2];
  assign decide_cached  = decide_access & ~decide_sram_q;
  assign decide_line    = decide_access & ~decide_op_q[1] & ~decide_op_q[0];
  assign decide_write   = decide_access & decide_op_q[1];
  assign decide_clean   = ~decide_op_q[1];
  assign decide_drop    = decide_op_q[1] | decide_op_q[0];

  // Registered tag fields
  logic [19:0] way_field [4];
  logic [16:0] way_tag   [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_dirty;

  always_comb begin
    way_field[0] = decide_tag_q[0][19:0];
    way_field[1] = decide_tag_q[0][39:20];
    way_field[2] = decide_tag_q[1][19:0];
    way_field[3] = decide_tag_q[1][39:20];
    for (int w = 0; w < 4; w++) begin
      way_tag[w]    = way_field[w][16:0];
      way_valid[w]  = way_field[w][17];
      way_dirty[w]  = way_field[w][18];
    end
  end

  logic       hit;
  logic [1:0] decide_hit_way;
  logic       hit_dirty;

  assign hit            = |decide_hit_q;
  assign decide_hit_way = {decide_hit_q[3] | decide_hit_q[2], decide_hit_q[3] | decide_hit_q[1]};
  assign hit_dirty      = |(decide_hit_q & way_dirty);

  // Parity is checked on every cache way a cacheable access reads, so an
  // upset that hides a dirty line reports instead of refilling
  logic [3:0] parity_hot;
  logic       parity_error;
  logic [1:0] parity_way;

  assign parity_hot   = decide_sram_q ? 4'b0000 : (decide_maint ? (decide_parity_q & decide_way_hot) : (decide_parity_q & ~decide_way_sram_q));
  assign parity_error = |parity_hot;

  // Lowest way in error
  assign parity_way[1] = ~parity_hot[0] & ~parity_hot[1];
  assign parity_way[0] = ~parity_hot[0] & (parity_hot[1] | ~parity_hot[2]);

  // Addressed way of a set/way operation
  logic        target_valid;
  logic        target_dirty;
  logic [16:0] target_tag;

  assign target_valid = |(decide_way_hot & way_valid);
  assign target_dirty = |(decide_way_hot & way_dirty);
  assign target_tag   = way_tag[decide_way];

  // Victim choice
  logic [3:0]  candidate;
  logic [3:0]  victim_hot;
  logic [1:0]  victim_way;
  logic        victim_dirty;
  logic [16:0] victim_tag;

  assign candidate    = way_alloc_q & ~way_sram_q;
  assign victim_way   = {victim_hot[3] | victim_hot[2], victim_hot[3] | victim_hot[1]};
  assign victim_dirty = |(victim_hot & way_valid & way_dirty);
  assign victim_tag   = way_tag[victim_way];

  l2c_bank_lru u_lru (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .read_set  (look_set),
    .candidate (candidate),
    .empty     (candidate & ~way_valid),
    .victim    (victim_hot),
    .touch     (commit_hit & decide_cached),
    .touch_set (decide_set),
    .touch_way (decide_hit_way)
  );

  // Commit. A hit commits exactly when the T stage let its write through.
  logic       needs_engine;
  logic       maint_dirty;
  logic       decide_live;
  logic [3:0] wait_count;
  logic       queue_full;
  logic       returnable;

  assign credit_ok   = (rsp_credit_q != 3'd0) | credit_back_q;
  assign maint_dirty = decide_clean & target_valid & target_dirty;
  assign decide_live = decide_valid_q & ~decide_stale_q;

  assign commit_hit    = decide_live & decide_go_q & hit & ~parity_error;
  assign commit_parity = decide_live & decide_claim_q & parity_error;
  assign commit_noway  = decide_live & decide_claim_q & decide_cached & ~hit & ~parity_error & ~(|candidate);
  assign needs_engine  = decide_live & ~parity_error & ((decide_cached & ~hit & (|candidate)) | (decide_maint & maint_dirty));
  assign commit_miss   = needs_engine & decide_cached & engine_open;
  assign commit_evict  = needs_engine & decide_maint & engine_idle;
  assign commit_maint  = decide_live & decide_claim_q & decide_maint & ~parity_error & ~maint_dirty;

  // A line read that misses while the parked and waiting misses fill the
  // queue goes back to its source, which sends it again, so that it holds no
  // slot and no request credit (design review D2). Without a reply slot it is
  // looked up again instead of waiting for the engine.
  assign wait_count    = count_ones(slot_block_q & ~decide_slot_q);
  assign queue_full    = park_count + wait_count >= 4'(BANK_QUEUE_DEPTH);
  assign returnable    = needs_engine & decide_cached & decide_line & ~engine_open & queue_full & line_return_q;
  assign commit_return = returnable & decide_claim_q;

  assign decide_commit = commit_hit | commit_parity | commit_noway | commit_miss | commit_return | commit_evict | commit_maint;
  assign decide_block  = needs_engine & ~commit_miss & ~commit_evict & ~returnable;
  assign decide_reply  = commit_hit | commit_parity | commit_noway | commit_return | commit_maint;

  // A plain hit leaves its set as the next lookup found it
  assign decide_benign = commit_hit & ~decide_partial_q & ~tag_commit_load;

  // --------------------------------------------------------------------------
  // Data macros
  // --------------------------------------------------------------------------
  logic         merge_write;
  logic         line_start;
  logic         line_wants;
  logic         line_issue;
  logic         victim_issue;
  logic         drain_issue;
  logic         data_enable;
  logic         data_write;
  logic [10:0]  data_addr;
  logic [127:0] data_wdata;
  logic [127:0] data_rdata;
  logic [1:0]   line_way_q;
  logic [5:0]   line_set_q;
  logic [2:0]   line_row_q;
  logic [6:0]   line_id_q;
  logic [1:0]   fetch_way;
  logic [5:0]   fetch_set;
  logic [2:0]   fill_row_q;

  // A line read that may commit in the D stage keeps the data macros
  // and the reply channel for its second row
  assign line_coming   = decide_go_q & decide_line;
  assign macro_taken   = fill_write | merge_pending | line_active_q | engine_reading | line_coming;
  assign reply_taken   = line_active_q | engine_replying | line_coming;
  assign merge_claimed = merge_busy | (decide_go_q & decide_partial_q);

  // Refill rows take the macros first, then a pending write-back of a partial
  // write, then the rows of a line read, then victim reads, then the T stage
  assign merge_write  = merge_pending & ~fill_write;
  assign line_start   = commit_hit & decide_line;
  assign line_wants   = (line_active_q | line_start) & credit_ok;
  assign line_issue   = line_wants & ~fill_write & ~merge_pending;
  assign victim_issue = engine_reading & ~fill_write & ~merge_pending & ~line_wants;

  assign data_enable = fill_write | merge_write | line_issue | victim_issue | look_go;
  assign data_write  = fill_write | merge_write | look_write_hit;

  // Row address. The hit way arrives late, so it only enters the last select.
  always_comb begin
    if (fill_write) begin
      data_addr = {fetch_way, fetch_set, fill_row_q};
    end else if (merge_write) begin
      data_addr = {merge_way_q, merge_set_q, merge_row_q};
    end else if (line_issue & line_start) begin
      data_addr = {decide_hit_way, decide_set, 3'd1};
    end else if (line_issue) begin
      data_addr = {line_way_q, line_set_q, line_row_q};
    end else if (victim_issue) begin
      data_addr = {engine_way_q, engine_set_q, engine_row_q};
    end else begin
      data_addr = {hit_way, look_set, look_line ? 3'd0 : look_row};
    end
  end

  // Write data
  always_comb begin
    if (fill_write) begin
      data_wdata = fill_data_q;
    end else if (merge_write) begin
      data_wdata = merge_data_q;
    end else begin
      data_wdata = look_wdata;
    end
  end

  l2c_data_sram u_data_low (
    .clk    (bank_clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_wdata[63:0]),
    .rdata  (data_rdata[63:0])
  );

  l2c_data_sram u_data_high (
    .clk    (bank_clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_wdata[127:64]),
    .rdata  (data_rdata[127:64])
  );

  // Output registers at the macro pins load every cycle without an enable,
  // because the data macro leaves little of the cycle after its clock to
  // output. The macro holds its output between reads.
  logic         victim_read_q;
  logic [2:0]   victim_read_row_q;
  logic         victim_load_q;
  logic [2:0]   victim_load_row_q;
  logic [127:0] out_data_q;
  logic [127:0] line_buffer_q [8];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_read_q     <= 1'b0;
      victim_read_row_q <= '0;
      victim_load_q     <= 1'b0;
      victim_load_row_q <= '0;
      out_data_q        <= '0;
      for (int r = 0; r < 8; r++) begin
        line_buffer_q[r] <= '0;
      end
    end else begin
      victim_read_q     <= victim_issue;
      victim_read_row_q <= engine_row_q;
      victim_load_q     <= victim_read_q;
      victim_load_row_q <= victim_read_row_q;
      out_data_q        <= data_rdata;
      if (victim_load_q) begin
        line_buffer_q[victim_load_row_q] <= out_data_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write of a partial row
  // --------------------------------------------------------------------------
  assign merge_busy    = merge_state_q != MERGE_IDLE;
  assign merge_pending = merge_state_q == MERGE_WRITE;

  // The row is read in the T stage and written back at least three cycles
  // later. Until then its set is held back, so no later access can read the
  // old row or be overwritten by the merge. The write data is taken in the
  // T stage, where no other partial write can hold the merge.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_state_q <= MERGE_IDLE;
      merge_way_q   <= '0;
      merge_set_q   <= '0;
      merge_row_q   <= '0;
      merge_data_q  <= '0;
      merge_strb_q  <= '0;
    end else begin
      case (merge_state_q)
        MERGE_IDLE: begin
          if (look_go & look_partial) begin
            merge_data_q <= look_wdata;
            merge_strb_q <= look_wstrb;
          end
          if (commit_hit & decide_partial_q) begin
            merge_state_q <= MERGE_LOAD;
            merge_way_q   <= decide_hit_way;
            merge_set_q   <= decide_set;
            merge_row_q   <= decide_row;
          end
        end
        MERGE_LOAD: begin
          merge_state_q <= MERGE_WRITE;
          for (int b = 0; b < 16; b++) begin
            if (!merge_strb_q[b]) begin
              merge_data_q[8*b +: 8] <= out_data_q[8*b +: 8];
            end
          end
        end
        default: begin
          if (merge_write) begin
            merge_state_q <= MERGE_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Line reads
  // --------------------------------------------------------------------------
  // Row 0 leaves from the T stage, row 1 from the D stage when it
  // commits, rows 2 to 7 from here
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active_q <= 1'b0;
      line_way_q    <= '0;
      line_set_q    <= '0;
      line_row_q    <= '0;
      line_id_q     <= '0;
    end else if (line_start) begin
      line_active_q <= 1'b1;
      line_way_q    <= decide_hit_way;
      line_set_q    <= decide_set;
      line_row_q    <= line_issue ? 3'd2 : 3'd1;
      line_id_q     <= decide_id_q;
    end else if (line_issue) begin
      line_active_q <= line_row_q != 3'd7;
      line_row_q    <= line_row_q + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Miss engine and line buffer
  // --------------------------------------------------------------------------
  logic engine_reply;

  assign engine_idle     = engine_state_q == ENGINE_IDLE;
  assign engine_reading  = engine_state_q == ENGINE_READ;
  assign engine_replying = (engine_state_q == ENGINE_NOTICE) | (engine_state_q == ENGINE_DRAIN) | (engine_state_q == ENGINE_COMPLETE);
  // One engine and one line buffer, so a second dirty miss waits in its slot
  // until the first victim has drained
  assign engine_open     = engine_idle & (park_count < 4'(BANK_QUEUE_DEPTH));
  assign drain_issue     = (engine_state_q == ENGINE_DRAIN) & credit_ok;
  assign engine_reply    = ((engine_state_q == ENGINE_NOTICE) | (engine_state_q == ENGINE_COMPLETE)) & ~line_active_q & ~line_coming & credit_ok;

  // The notice payload is read from the engine two cycles after it leaves,
  // so a notice without victim waits one tail cycle before the engine takes
  // the next miss. While idle, the engine loads the D stage's request in
  // every cycle and only its state waits for the commit, which keeps the
  // late commit off some 70 enables.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state_q       <= ENGINE_IDLE;
      engine_way_q         <= '0;
      engine_set_q         <= '0;
      engine_row_q         <= '0;
      engine_id_q          <= '0;
      engine_fetch_q       <= 1'b0;
      engine_victim_q      <= 1'b0;
      engine_maint_q       <= 1'b0;
      engine_fetch_line_q  <= '0;
      engine_victim_line_q <= '0;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          engine_way_q         <= decide_maint ? decide_way : victim_way;
          engine_set_q         <= decide_set;
          engine_row_q         <= 3'd0;
          engine_id_q          <= decide_id_q;
          engine_fetch_q       <= ~decide_maint;
          engine_victim_q      <= decide_maint | victim_dirty;
          engine_maint_q       <= decide_maint;
          engine_fetch_line_q  <= decide_maint ? 25'd0 : decide_addr_q[27:3];
          engine_victim_line_q <= {decide_maint ? target_tag : victim_tag, decide_set, decide_addr_q[4:3]};
          if (commit_miss) begin
            engine_state_q <= victim_dirty ? ENGINE_READ : ENGINE_NOTICE;
          end else if (commit_evict) begin
            engine_state_q <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (victim_issue) begin
            engine_row_q <= engine_row_q + 3'd1;
            if (engine_row_q == 3'd7) begin
              engine_state_q <= ENGINE_NOTICE;
            end
          end
        end
        ENGINE_NOTICE: begin
          if (engine_reply) begin
            engine_state_q <= engine_victim_q ? ENGINE_DRAIN : ENGINE_TAIL;
          end
        end
        ENGINE_DRAIN: begin
          if (drain_issue) begin
            engine_row_q <= engine_row_q + 3'd1;
            if (engine_row_q == 3'd7) begin
              engine_state_q <= engine_maint_q ? ENGINE_COMPLETE : ENGINE_IDLE;
            end
          end
        end
        ENGINE_COMPLETE: begin
          if (engine_reply) begin
            engine_state_q <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------
  logic [1:0]       fetch_way_q  [BANK_QUEUE_DEPTH];
  logic [5:0]       fetch_set_q  [BANK_QUEUE_DEPTH];
  logic [SLOTS-1:0] fetch_slot_q [BANK_QUEUE_DEPTH];
  logic [FETCH_BITS-1:0] fetch_head_q;
  logic [FETCH_BITS-1:0] fetch_tail_q;
  logic [2:0]       fetch_count_q;
  logic [SLOTS-1:0] fetch_slot;
  logic [16:0]      fill_tag;
  logic             fill_done;

  assign fetch_way  = fetch_way_q[fetch_head_q];
  assign fetch_set  = fetch_set_q[fetch_head_q];
  assign fetch_slot = fetch_slot_q[fetch_head_q];
  assign fill_write = fill_valid_q & (fetch_count_q != 3'd0);
  assign fill_done  = fill_write & (fill_row_q == 3'd7);

  // Tag of the parked miss
  always_comb begin
    fill_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      fill_tag = fill_tag | (slot_addr_q[i][27:11] & {17{fetch_slot[i]}});
    end
  end

  // Fetches are kept in notice order, which is the order of the refills
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_head_q  <= '0;
      fetch_tail_q  <= '0;
      fetch_count_q <= '0;
      fill_row_q    <= '0;
      for (int f = 0; f < BANK_QUEUE_DEPTH; f++) begin
        fetch_way_q[f]  <= '0;
        fetch_set_q[f]  <= '0;
        fetch_slot_q[f] <= '0;
      end
    end else begin
      if (commit_miss) begin
        fetch_way_q[fetch_tail_q]  <= victim_way;
        fetch_set_q[fetch_tail_q]  <= decide_set;
        fetch_slot_q[fetch_tail_q] <= decide_slot_q;
        fetch_tail_q               <= (fetch_tail_q == FETCH_BITS'(BANK_QUEUE_DEPTH - 1)) ? '0 : fetch_tail_q + 1'b1;
      end
      if (fill_write) begin
        fill_row_q <= fill_row_q + 3'd1;
      end
      if (fill_done) begin
        fetch_head_q <= (fetch_head_q == FETCH_BITS'(BANK_QUEUE_DEPTH - 1)) ? '0 : fetch_head_q + 1'b1;
      end
      fetch_count_q <= fetch_count_q + 3'(commit_miss) - 3'(fill_done);
    end
  end

  // --------------------------------------------------------------------------
  // Tag writes
  // --------------------------------------------------------------------------
  logic [19:0] tag_commit_field;
  logic [1:0]  tag_commit_way;

  // Invalidate on a parity error, mark dirty on the first write to a clean
  // line, and clean or invalidate for a set/way operation
  assign tag_commit_load = commit_parity | (commit_hit & decide_cached & decide_write & ~hit_dirty) | commit_evict | (commit_maint & decide_drop);

  always_comb begin
    if (parity_error) begin
      tag_commit_field = '0;
      tag_commit_way   = parity_way;
    end else if (decide_maint) begin
      tag_commit_field = decide_drop ? 20'd0 : {~^target_tag, 1'b0, 1'b1, target_tag};
      tag_commit_way   = decide_way;
    end else begin
      tag_commit_field = {^decide_tag, 1'b1, 1'b1, decide_tag};
      tag_commit_way   = decide_hit_way;
    end
  end

  // A commit write always goes in the next cycle, ahead of a refill tag
  assign tag_fill_write = tag_fill_valid_q & ~tag_commit_valid_q;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_commit_valid_q <= 1'b0;
      tag_commit_set_q   <= '0;
      tag_commit_way_q   <= '0;
      tag_commit_field_q <= '0;
      tag_fill_valid_q   <= 1'b0;
      tag_fill_set_q     <= '0;
      tag_fill_way_q     <= '0;
      tag_fill_field_q   <= '0;
      tag_fill_slot_q    <= '0;
    end else begin
      tag_commit_valid_q <= tag_commit_load;
      tag_commit_set_q   <= decide_set;
      tag_commit_way_q   <= tag_commit_way;
      tag_commit_field_q <= tag_commit_field;
      if (fill_done) begin
        tag_fill_valid_q <= 1'b1;
        tag_fill_set_q   <= fetch_set;
        tag_fill_way_q   <= fetch_way;
        tag_fill_field_q <= {~^fill_tag, 1'b0, 1'b1, fill_tag};
        tag_fill_slot_q  <= fetch_slot;
      end else if (tag_fill_write) begin
        tag_fill_valid_q <= 1'b0;
      end
    end
  end

  // Tag macros
  logic        tag_write;
  logic [1:0]  tag_way;
  logic [19:0] tag_field;
  logic [5:0]  tag_addr;
  logic [63:0] tag_wmask;
  logic        tag_lookup;
  logic [1:0]  tag_enable;

  assign tag_write  = init_busy | tag_commit_valid_q | tag_fill_valid_q;
  assign tag_way    = tag_commit_valid_q ? tag_commit_way_q : tag_fill_way_q;
  assign tag_field  = init_busy ? 20'd0 : (tag_commit_valid_q ? tag_commit_field_q : tag_fill_field_q);
  assign tag_lookup = launch & ~launch_sram;

  always_comb begin
    if (init_busy) begin
      tag_addr = init_count_q[5:0];
    end else if (tag_commit_valid_q) begin
      tag_addr = tag_commit_set_q;
    end else if (tag_fill_valid_q) begin
      tag_addr = tag_fill_set_q;
    end else begin
      tag_addr = launch_set;
    end
  end

  // Masks let a write change its own way only, so the neighbouring field is
  // never given fresh parity
  assign tag_wmask = init_busy ? {24'd0, {40{1'b1}}} : (tag_way[0] ? {24'd0, {20{1'b1}}, 20'd0} : {44'd0, {20{1'b1}}});

  assign tag_enable[0] = tag_lookup | init_busy | (tag_write & ~tag_way[1]);
  assign tag_enable[1] = tag_lookup | init_busy | (tag_write & tag_way[1]);

  l2c_tag_sram u_tag0 (
    .clk    (bank_clk),
    .enable (tag_enable[0]),
    .write  (tag_write),
    .addr   (tag_addr),
    .wmask  (tag_wmask),
    .wdata  ({24'd0, tag_field, tag_field}),
    .rdata  (tag_rdata[0])
  );

  l2c_tag_sram u_tag1 (
    .clk    (bank_clk),
    .enable (tag_enable[1]),
    .write  (tag_write),
    .addr   (tag_addr),
    .wmask  (tag_wmask),
    .wdata  ({24'd0, tag_field, tag_field}),
    .rdata  (tag_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Response pipeline
  // --------------------------------------------------------------------------
  logic       reply_issue;
  logic       other_issue;
  logic       refund;
  logic [1:0] reply_kind;
  logic [6:0] reply_id;
  logic       reply_last;
  logic [1:0] reply_source;
  logic [8:0] decide_info;

  // One reply slot each cycle. A lookup claims its slot in the T stage and
  // enters the pipeline from the D stage one register later, so its row
  // still reaches the output four cycles after the request.
  assign other_issue = drain_issue | line_issue | engine_reply;
  assign reply_issue = other_issue | look_claim;
  assign refund      = decide_claim_q & ~decide_reply;

  // Victim rows have the channel to themselves from their notice on
  always_comb begin
    reply_kind   = RSP_DATA;
    reply_id     = engine_id_q;
    reply_last   = 1'b1;
    reply_source = SOURCE_INFO;
    if (drain_issue) begin
      reply_kind   = RSP_VICTIM;
      reply_id     = {DEST_MEM, engine_id_q[3:0]};
      reply_last   = engine_row_q == 3'd7;
      reply_source = SOURCE_BUFFER;
    end else if (line_issue) begin
      reply_id     = line_start ? decide_id_q : line_id_q;
      reply_last   = ~line_start & (line_row_q == 3'd7);
      reply_source = SOURCE_MACRO;
    end else if (engine_state_q == ENGINE_NOTICE) begin
      reply_kind   = RSP_NOTE;
      reply_id     = {DEST_MEM, engine_id_q[3:0]};
      reply_last   = ~engine_victim_q;
      reply_source = SOURCE_NOTICE;
    end
  end

  assign decide_info = parity_error ? {1'b0, parity_way, decide_set} : {1'b1, 2'd0, decide_set};

  logic       reply1_valid_q;
  logic [1:0] reply1_kind_q;
  logic [6:0] reply1_id_q;
  logic       reply1_last_q;
  logic [1:0] reply1_source_q;
  logic [2:0] reply1_row_q;
  logic       reply2_valid_q;
  logic [1:0] reply2_kind_q;
  logic [6:0] reply2_id_q;
  logic       reply2_last_q;
  logic       reply2_err_q;
  logic [1:0] reply2_source_q;
  logic [2:0] reply2_row_q;
  logic [8:0] reply2_info_q;

  // Stages O and P of the reply
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply1_valid_q  <= 1'b0;
      reply1_kind_q   <= '0;
      reply1_id_q     <= '0;
      reply1_last_q   <= 1'b0;
      reply1_source_q <= '0;
      reply1_row_q    <= '0;
      reply2_valid_q  <= 1'b0;
      reply2_kind_q   <= '0;
      reply2_id_q     <= '0;
      reply2_last_q   <= 1'b0;
      reply2_err_q    <= 1'b0;
      reply2_source_q <= '0;
      reply2_row_q    <= '0;
      reply2_info_q   <= '0;
    end else begin
      reply1_valid_q <= other_issue;
      if (other_issue) begin
        reply1_kind_q   <= reply_kind;
        reply1_id_q     <= reply_id;
        reply1_last_q   <= reply_last;
        reply1_source_q <= reply_source;
        reply1_row_q    <= engine_row_q;
      end
      reply2_valid_q <= reply1_valid_q | decide_reply;
      if (decide_claim_q) begin
        reply2_kind_q   <= commit_return ? RSP_RETURN : RSP_DATA;
        reply2_id_q     <= decide_id_q;
        reply2_last_q   <= ~line_start;
        reply2_err_q    <= commit_parity | commit_noway;
        reply2_source_q <= (commit_hit & ~decide_write) ? SOURCE_MACRO : SOURCE_INFO;
        reply2_info_q   <= (commit_parity | commit_noway) ? decide_info : 9'd0;
      end else if (reply1_valid_q) begin
        reply2_kind_q   <= reply1_kind_q;
        reply2_id_q     <= reply1_id_q;
        reply2_last_q   <= reply1_last_q;
        reply2_err_q    <= 1'b0;
        reply2_source_q <= reply1_source_q;
        reply2_row_q    <= reply1_row_q;
        reply2_info_q   <= '0;
      end
    end
  end

  // Output registers
  logic [127:0] reply_data;

  // Row source
  always_comb begin
    case (reply2_source_q)
      SOURCE_MACRO:  reply_data = out_data_q;
      SOURCE_BUFFER: reply_data = line_buffer_q[reply2_row_q];
      SOURCE_NOTICE: reply_data = {62'd0, engine_victim_q, engine_fetch_q, engine_victim_line_q, 7'd0, engine_fetch_line_q, 7'd0};
      default:       reply_data = {119'd0, reply2_info_q};
    endcase
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_kind  <= '0;
      rsp_id    <= '0;
      rsp_last  <= 1'b0;
      rsp_err   <= 1'b0;
      rsp_data  <= '0;
    end else begin
      rsp_valid <= reply2_valid_q;
      if (reply2_valid_q) begin
        rsp_kind <= reply2_kind_q;
        rsp_id   <= reply2_id_q;
        rsp_last <= reply2_last_q;
        rsp_err  <= reply2_err_q;
        rsp_data <= reply_data;
      end
    end
  end

  // Response credits
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_credit_q <= 3'(RSP_CREDITS);
    end else begin
      rsp_credit_q <= rsp_credit_q - 3'(reply_issue) + 3'(credit_back_q) + 3'(refund);
    end
  end

  // --------------------------------------------------------------------------
  // Row access event for the bank access counters
  // --------------------------------------------------------------------------
  // The port register inverts once for every bank cycle in which the data
  // macros are enabled to move a row to or from a requester, a refill or a
  // victim. The read of a read-modify-write moves no row and raises none,
  // and neither does a T-stage read that the D stage does not commit (a miss,
  // a stale lookup or a parity error). Whether a T-stage access moved a row
  // is known one cycle later, in the D stage, so the other accesses are
  // delayed by one cycle to meet it and every event reaches the port two bank
  // edges after its access. A stopped clock adds nothing.
  logic row_access;
  logic row_access_q;
  logic row_event;

  assign row_access = fill_write | merge_write | line_issue | victim_issue;
  assign row_event  = row_access_q | (commit_hit & ~decide_partial_q);

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_access_q   <= 1'b0;
      ctl_row_toggle <= 1'b0;
    end else begin
      row_access_q   <= row_access;
      ctl_row_toggle <= ctl_row_toggle ^ row_event;
    end
  end

  // --------------------------------------------------------------------------
  // Queue room for returned line reads
  // --------------------------------------------------------------------------
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_miss_room <= 1'b0;
    end else begin
      ctl_miss_room <= ~init_busy & (park_count + count_ones(slot_block_q) < 4'(BANK_QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // Every row in flight holds a response credit, so full credits also mean
  // an empty response pipeline
  logic quiet;

  assign quiet = ~init_busy & ~in_valid_q & ~(|slot_valid_q) & ~look_valid_q & ~decide_valid_q & ~line_active_q & ~merge_busy
               & engine_idle & (fetch_count_q == 3'd0) & ~fill_valid_q & ~tag_commit_valid_q & ~tag_fill_valid_q
               & (rsp_credit_q == 3'(RSP_CREDITS)) & (held_q == 2'd0) & ~row_access_q;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= quiet;
    end
  end

endmodule
