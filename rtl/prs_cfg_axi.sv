// AXI4-Lite slave on clk_cfg that turns each access into one request toward the core registers.
// Requests cross to clk_core by a four-phase handshake on timed flop-to-flop paths. Accesses start in the order in
// which they were taken, a complete write ahead of a read taken in the same cycle, and the slave answers SLVERR by
// itself for partial strobes, unaligned addresses and any access while its copy of core_down is set, which also ends
// a request that the core was reset under.
module prs_cfg_axi (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [15:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_down
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_empty;
  logic        w_empty;
  logic        ar_empty;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_addr;
  logic        core_down_seen;
  logic        write_ready;
  logic        read_ready;
  logic        idle;
  logic        write_refused;
  logic        read_refused;

  // Readies from flops, cleared by the reset input itself. The read address waits while a complete write is held,
  // until its response is taken, so that a read never overtakes a write taken before it.
  assign cfg_awready = aw_empty & rst_cfg_n;
  assign cfg_wready = w_empty & rst_cfg_n;
  assign cfg_arready = ar_empty & ~write_ready & rst_cfg_n;

  // core reset state
  always_ff @(posedge clk_cfg) begin
    core_down_seen <= core_down;
  end

  // access selection
  assign idle = ~req_valid & ~cfg_bvalid & ~cfg_rvalid;
  assign write_ready = ~aw_empty & ~w_empty;
  assign read_ready = ~ar_empty & ~write_ready;
  assign write_refused = core_down_seen | (write_strobe != 4'hF) | (write_addr[1:0] != 2'b00);
  assign read_refused = core_down_seen | (read_addr[1:0] != 2'b00);

  // address and data holding
  always_ff @(posedge clk_cfg) begin
    if (cfg_awvalid && cfg_awready) begin
      write_addr <= cfg_awaddr;
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
    if (cfg_arvalid && cfg_arready) begin
      read_addr <= cfg_araddr;
    end
  end

  // channels and core request
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_empty <= 1'b1;
      w_empty <= 1'b1;
      ar_empty <= 1'b1;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 16'd0;
      req_wdata <= 32'd0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= 32'd0;
    end
    else begin
      if (cfg_awvalid && cfg_awready) begin
        aw_empty <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        w_empty <= 1'b0;
      end
      if (cfg_arvalid && cfg_arready) begin
        ar_empty <= 1'b0;
      end

      // start an access
      if (idle && write_ready) begin
        if (write_refused) begin
          cfg_bvalid <= 1'b1;
          cfg_bresp <= RESP_SLVERR;
        end
        else if (!ack) begin
          req_valid <= 1'b1;
          req_write <= 1'b1;
          req_addr <= write_addr;
          req_wdata <= write_data;
        end
      end
      else if (idle && read_ready) begin
        if (read_refused) begin
          cfg_rvalid <= 1'b1;
          cfg_rresp <= RESP_SLVERR;
          cfg_rdata <= 32'd0;
        end
        else if (!ack) begin
          req_valid <= 1'b1;
          req_write <= 1'b0;
          req_addr <= read_addr;
        end
      end

      // core answer, or the core was reset under the request
      if (req_valid && (ack || core_down_seen)) begin
        req_valid <= 1'b0;
        if (req_write) begin
          cfg_bvalid <= 1'b1;
          cfg_bresp <= (ack_error || core_down_seen) ? RESP_SLVERR : RESP_OKAY;
        end
        else begin
          cfg_rvalid <= 1'b1;
          cfg_rresp <= (ack_error || core_down_seen) ? RESP_SLVERR : RESP_OKAY;
          cfg_rdata <= core_down_seen ? 32'd0 : ack_rdata;
        end
      end

      // responses
      if (cfg_bvalid && cfg_bready) begin
        cfg_bvalid <= 1'b0;
        aw_empty <= 1'b1;
        w_empty <= 1'b1;
      end
      if (cfg_rvalid && cfg_rready) begin
        cfg_rvalid <= 1'b0;
        ar_empty <= 1'b1;
      end
    end
  end

endmodule
