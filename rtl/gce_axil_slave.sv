// AXI4-Lite slave on clk_axil. We take one transaction at a time (AW and W
// together, or AR) and pass it to the register file on clk as a level request,
// dropped when the acknowledge comes back. While the core is in reset the ready
// outputs stay low, and an access already taken is answered SLVERR instead.
module gce_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // AXI4-Lite port, word aligned (address bits 1:0 unused)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_phase,

  // Request to the register file
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_accept;
  logic idle;
  logic start;
  logic start_write;
  logic start_read;
  logic accepted;
  logic performed;
  logic refused;
  logic respond;
  logic respond_write;
  logic respond_read;
  logic [1:0] response;

  // Transaction state
  // The ready and valid outputs and the request are the whole state, and all
  // of them clear asynchronously with the AXI4-Lite reset, so nothing is replayed.
  assign idle = !write_accept && !s_axil_arready && !request && !s_axil_bvalid && !s_axil_rvalid;
  assign start = idle && core_ready && !acknowledge;
  assign start_write = start && s_axil_awvalid && s_axil_wvalid;
  assign start_read = start && s_axil_arvalid && !(s_axil_awvalid && s_axil_wvalid);

  assign accepted = write_accept || s_axil_arready;
  assign performed = request && acknowledge;
  assign refused = (accepted || request) && !core_ready;
  assign respond = performed || refused;
  assign respond_write = respond && (write_accept || (request && request_write));
  assign respond_read = respond && (s_axil_arready || (request && !request_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      s_axil_arready <= 1'b0;
      request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_accept <= start_write;
      s_axil_arready <= start_read;

      if (accepted && core_ready) begin
        request <= 1'b1;
      end else if (respond) begin
        request <= 1'b0;
      end

      if (respond_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (respond_read) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;

  // Address and data
  // Valid is held until the handshake, so the ready cycle always ends in one.
  always_ff @(posedge clk) begin
    if (write_accept) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[11:2];
      request_wdata <= s_axil_wdata;
      request_wstrb <= s_axil_wstrb;
    end else if (s_axil_arready) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[11:2];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else if (respond) begin
      if (performed) begin
        response <= response_error ? RESP_SLVERR : RESP_OKAY;
        s_axil_rdata <= response_rdata;
      end else begin
        response <= RESP_SLVERR;
        s_axil_rdata <= '0;
      end
    end
  end

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // Divided clock phase for the control fabric
  // Cleared asynchronously, because clk_axil stops while the AXI4-Lite reset holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_phase <= 1'b0;
    end else begin
      s_axil_phase <= !s_axil_phase;
    end
  end

endmodule
