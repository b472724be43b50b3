module mmu_axi_slave (
  input  logic axi_clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic core_rst_n,
  input  logic regs_rst_n,

  // AXI4-Lite
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // register file on clk, four-phase handshake
  output logic req,
  output logic req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0] req_wstrb,
  input  logic ack,
  input  logic ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [11:2] aw_addr;
  logic [11:2] ar_addr;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic write_lost;
  logic read_lost;
  logic write_ready;
  logic read_ready;
  logic start;
  logic start_write;
  logic read_first;
  logic done;
  logic write_done;
  logic read_done;
  logic write_fail;
  logic read_fail;
  logic abort;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // a transfer held across a core reset completes with SLVERR
  assign abort = req & ~core_rst_n;
  assign done = req & ack & core_rst_n;
  assign write_fail = aw_full & w_full & write_lost & ~s_axi_bvalid;
  assign read_fail = ar_full & read_lost & ~s_axi_rvalid;
  assign write_done = req & req_write & (ack | ~core_rst_n);
  assign read_done = req & ~req_write & (ack | ~core_rst_n);

  // one register access at a time, alternating when both wait
  assign write_ready = aw_full & w_full & ~write_lost & ~s_axi_bvalid;
  assign read_ready = ar_full & ~read_lost & ~s_axi_rvalid;
  assign start = ~req & ~ack & core_rst_n & (write_ready | read_ready);
  assign start_write = write_ready & (~read_ready | ~read_first);

  assign aw_full_next = (aw_full & ~write_done & ~write_fail) | aw_take;
  assign w_full_next = (w_full & ~write_done & ~write_fail) | w_take;
  assign ar_full_next = (ar_full & ~read_done & ~read_fail) | ar_take;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
      req <= 1'b0;
      read_first <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      write_lost <= (aw_full_next | w_full_next) & (write_lost | ~core_rst_n) & ~write_fail;
      read_lost <= ar_full_next & (read_lost | ~core_rst_n) & ~read_fail;
      if (start) begin
        req <= 1'b1;
        req_write <= start_write;
        read_first <= start_write;
      end else if (done || abort) begin
        req <= 1'b0;
      end
      if (write_done || write_fail) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_done || read_fail) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
    if (start) begin
      req_addr <= start_write ? aw_addr : ar_addr;
    end
    if (read_done || read_fail) begin
      s_axi_rdata <= (read_done && !abort) ? ack_rdata : 32'd0;
    end
  end

  // response codes
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (write_done || write_fail) begin
        s_axi_bresp <= (write_done && !abort && !ack_error) ? RESP_OKAY : RESP_SLVERR;
      end
      if (read_done || read_fail) begin
        s_axi_rresp <= (read_done && !abort && !ack_error) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // ready falls with the early copy of either reset, one cycle before the
  // logic behind it, and rises only once the slave and the register file
  // both run
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= rst_early_n & rst_n & core_rst_n & regs_rst_n & ~aw_full_next;
    s_axi_wready <= rst_early_n & rst_n & core_rst_n & regs_rst_n & ~w_full_next;
    s_axi_arready <= rst_early_n & rst_n & core_rst_n & regs_rst_n & ~ar_full_next;
  end

endmodule
