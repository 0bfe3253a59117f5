// ============================================================================
// l2c_cfg_slave.sv : AXI4-Lite slave of the configuration port
// ============================================================================

module l2c_cfg_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         core_rst_n,

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // --------------------------------------------------------------------------
  // Request and acknowledge levels to the core domain
  // --------------------------------------------------------------------------
  input  logic         core_up,
  output logic         req,
  output logic         req_write,
  output logic [11:0]  req_addr,
  output logic [7:0]   req_wdata,
  output logic         req_wstrb,
  input  logic         ack,
  input  logic [31:0]  ack_rdata,
  input  logic [1:0]   ack_resp
);

  localparam logic [1:0] RESP_SLV = 2'b10;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_REQUEST,
    ST_RESPONSE
  } state_t;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  // A core reset sets lost. A transfer already accepted is then answered
  // with SLVERR, and none is accepted until the core is up again.
  logic        lost_q;
  logic        live_q;
  logic        open_q;
  logic        req_rst_n;

  assign req_rst_n = rst_n & core_rst_n;

  // --------------------------------------------------------------------------
  // Address and data capture
  // --------------------------------------------------------------------------
  state_t      state_q;
  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        aw_full_q;
  logic [11:0] aw_addr_q;
  logic        w_full_q;
  logic [7:0]  w_data_q;
  logic        w_strb_q;
  logic        write_turn_q;
  logic        pending_write_q;
  logic        read_ready;
  logic        write_ready;
  logic        start;
  logic        start_write;
  logic        nothing_held;

  // Live follows both resets with one edge of delay, so that no ready is
  // raised on the edge that releases either of them.
  always_ff @(posedge clk or negedge req_rst_n)
    if (!req_rst_n)
      live_q <= 1'b0;
    else
      live_q <= 1'b1;

  assign nothing_held = (state_q == ST_IDLE) & ~ar_full_q & ~aw_full_q & ~w_full_q;

  always_ff @(posedge clk or negedge req_rst_n)
    if (!req_rst_n)
      open_q <= 1'b0;
    else
      open_q <= live_q & core_up & ~lost_q;

  // A write with one half taken before a core reset takes its other half
  // once the core side is out of reset, and is then answered with SLVERR.
  // The port reset drops every ready and valid at once, while the rest of
  // the slave clears on the edges of rst_n.
  logic bvalid_q;
  logic rvalid_q;

  assign cfg_arready = port_rst_n & open_q & ~ar_full_q;
  assign cfg_awready = port_rst_n & (open_q | (live_q & w_full_q)) & ~aw_full_q;
  assign cfg_wready  = port_rst_n & (open_q | (live_q & aw_full_q)) & ~w_full_q;
  assign cfg_bvalid  = port_rst_n & bvalid_q;
  assign cfg_rvalid  = port_rst_n & rvalid_q;

  assign read_ready  = ar_full_q;
  assign write_ready = aw_full_q & w_full_q;
  assign start_write = write_ready & (~read_ready | write_turn_q);
  assign start       = (state_q == ST_IDLE) & (read_ready | write_ready) & ~ack;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      lost_q <= 1'b1;
    else if (nothing_held)
      lost_q <= 1'b0;

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  // The response handshake is decoded from the ports in this process, not
  // through a separate net, because Verilator evaluated that net one edge
  // late here and dropped a valid before its ready.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_q         <= ST_IDLE;
      ar_full_q       <= 1'b0;
      ar_addr_q       <= '0;
      aw_full_q       <= 1'b0;
      aw_addr_q       <= '0;
      w_full_q        <= 1'b0;
      w_data_q        <= '0;
      w_strb_q        <= 1'b0;
      write_turn_q    <= 1'b0;
      pending_write_q <= 1'b0;
      bvalid_q        <= 1'b0;
      cfg_bresp       <= '0;
      rvalid_q        <= 1'b0;
      cfg_rresp       <= '0;
      cfg_rdata       <= '0;
    end else begin
      if (cfg_arvalid && cfg_arready) begin
        ar_full_q <= 1'b1;
        ar_addr_q <= cfg_araddr;
      end
      if (cfg_awvalid && cfg_awready) begin
        aw_full_q <= 1'b1;
        aw_addr_q <= cfg_awaddr;
      end
      if (cfg_wvalid && cfg_wready) begin
        w_full_q <= 1'b1;
        w_data_q <= cfg_wdata[7:0];
        w_strb_q <= cfg_wstrb[0];
      end

      if (start)
        pending_write_q <= start_write;

      case (state_q)
        ST_IDLE:
          if (lost_q && start) begin
            state_q <= ST_RESPONSE;
            if (start_write) begin
              bvalid_q   <= 1'b1;
              cfg_bresp  <= RESP_SLV;
            end else begin
              rvalid_q   <= 1'b1;
              cfg_rresp  <= RESP_SLV;
              cfg_rdata  <= '0;
            end
          end else if (start) begin
            state_q <= ST_REQUEST;
          end
        ST_REQUEST:
          if (lost_q || ack) begin
            state_q <= ST_RESPONSE;
            if (pending_write_q) begin
              bvalid_q   <= 1'b1;
              cfg_bresp  <= lost_q ? RESP_SLV : ack_resp;
            end else begin
              rvalid_q   <= 1'b1;
              cfg_rresp  <= lost_q ? RESP_SLV : ack_resp;
              cfg_rdata  <= lost_q ? 32'd0 : ack_rdata;
            end
          end
        default:
          if (port_rst_n && bvalid_q && cfg_bready) begin
            state_q      <= ST_IDLE;
            aw_full_q    <= 1'b0;
            w_full_q     <= 1'b0;
            write_turn_q <= 1'b0;
            bvalid_q     <= 1'b0;
          end else if (port_rst_n && rvalid_q && cfg_rready) begin
            state_q      <= ST_IDLE;
            ar_full_q    <= 1'b0;
            write_turn_q <= 1'b1;
            rvalid_q     <= 1'b0;
          end
      endcase
    end

  // --------------------------------------------------------------------------
  // Request level
  // --------------------------------------------------------------------------
  // Four-phase handshake on registered levels: the payload holds while req
  // is high, and the core result holds while ack is high. The next request
  // waits until ack has fallen, which also clears an ack left by a cfg reset.
  always_ff @(posedge clk or negedge req_rst_n)
    if (!req_rst_n) begin
      req       <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_wstrb <= 1'b0;
    end else if (start && !lost_q) begin
      req       <= 1'b1;
      req_write <= start_write;
      req_addr  <= start_write ? aw_addr_q : ar_addr_q;
      req_wdata <= w_data_q;
      req_wstrb <= w_strb_q;
    end else if (state_q == ST_REQUEST && ack) begin
      req <= 1'b0;
    end

endmodule
