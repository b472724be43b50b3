module mmu_regs
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from the AXI4-Lite slave, held until acknowledged
  input  logic req,
  input  logic req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0] req_wstrb,
  output logic ack,
  output logic ack_error,
  output logic [31:0] ack_rdata,

  // configuration
  output logic [63:0] ptcr,
  output logic walk_enable,

  // status
  input  logic inv_busy,
  input  logic walk_busy,
  input  logic [4:0] queue_used,

  // events
  input  logic [1:0] ev_lookup,
  input  logic [1:0] ev_hit,
  input  logic [2:0] ev_miss,
  input  logic ev_walk,
  input  logic ev_fault,
  input  logic ev_cas,
  input  logic ev_inv,
  input  logic [2:0] ev_error,
  input  logic [39:0] ev_error_epn
);

  localparam int COUNTERS = 8;

  logic count_enable;
  logic [2:0] err_status;
  logic [39:0] err_epn;
  logic [31:0] counter [COUNTERS];
  logic [2:0] increment [COUNTERS];
  logic [32:0] counter_sum [COUNTERS];

  logic [1:0] lookup_q;
  logic [1:0] hit_q;
  logic [2:0] miss_q;
  logic walk_q;
  logic fault_q;
  logic cas_q;
  logic inv_q;
  logic [2:0] error_q;
  logic [39:0] error_epn_q;

  logic access;
  logic write;
  logic [11:2] counter_addr [COUNTERS];
  logic listed;
  logic [31:0] read_data;
  logic [31:0] write_mask;
  logic [2:0] err_kept;

  // event capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 2'd0;
      hit_q <= 2'd0;
      miss_q <= 3'd0;
      walk_q <= 1'b0;
      fault_q <= 1'b0;
      cas_q <= 1'b0;
      inv_q <= 1'b0;
      error_q <= 3'd0;
    end else begin
      lookup_q <= ev_lookup;
      hit_q <= ev_hit;
      miss_q <= ev_miss;
      walk_q <= ev_walk;
      fault_q <= ev_fault;
      cas_q <= ev_cas;
      inv_q <= ev_inv;
      error_q <= ev_error;
    end
  end

  always_ff @(posedge clk) begin
    error_epn_q <= ev_error_epn;
  end

  // decode
  assign access = req & ~ack;
  assign write = access & req_write;
  assign listed = req_addr <= REG_CNT_INV[11:2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{req_wstrb[i]}};
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_enable <= 1'b1;
      count_enable <= 1'b1;
      ptcr <= 64'd0;
    end else if (write) begin
      if (req_addr == REG_CONTROL[11:2] && req_wstrb[0]) begin
        walk_enable <= req_wdata[0];
        count_enable <= req_wdata[1];
      end
      if (req_addr == REG_PTCR_LO[11:2]) begin
        ptcr[31:0] <= (ptcr[31:0] & ~write_mask) | (req_wdata & write_mask);
      end
      if (req_addr == REG_PTCR_HI[11:2]) begin
        ptcr[63:32] <= (ptcr[63:32] & ~write_mask) | (req_wdata & write_mask);
      end
    end
  end

  // error capture, keeping the page of the first error until every bit is clear
  always_comb begin
    err_kept = err_status;
    if (write && req_addr == REG_ERR_STATUS[11:2] && req_wstrb[0]) begin
      err_kept = err_status & ~req_wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= 3'd0;
      err_epn <= 40'd0;
    end else begin
      err_status <= err_kept | error_q;
      if (err_kept == 3'd0 && error_q != 3'd0) begin
        err_epn <= error_epn_q;
      end
    end
  end

  // event counters, saturating
  assign counter_addr[0] = REG_CNT_LOOKUP0[11:2];
  assign counter_addr[1] = REG_CNT_LOOKUP1[11:2];
  assign counter_addr[2] = REG_CNT_HIT[11:2];
  assign counter_addr[3] = REG_CNT_MISS[11:2];
  assign counter_addr[4] = REG_CNT_WALK[11:2];
  assign counter_addr[5] = REG_CNT_FAULT[11:2];
  assign counter_addr[6] = REG_CNT_CAS[11:2];
  assign counter_addr[7] = REG_CNT_INV[11:2];

  always_comb begin
    increment[0] = {2'd0, lookup_q[0]};
    increment[1] = {2'd0, lookup_q[1]};
    increment[2] = {2'd0, hit_q[0]} + {2'd0, hit_q[1]};
    increment[3] = miss_q;
    increment[4] = {2'd0, walk_q};
    increment[5] = {2'd0, fault_q};
    increment[6] = {2'd0, cas_q};
    increment[7] = {2'd0, inv_q};
    for (int i = 0; i < COUNTERS; i++) begin
      counter_sum[i] = {1'b0, counter[i]} + {30'd0, increment[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (write && req_addr == counter_addr[i]) begin
        counter[i] <= 32'd0;
      end else if (count_enable) begin
        counter[i] <= counter_sum[i][32] ? 32'hffff_ffff : counter_sum[i][31:0];
      end
    end
  end

  // read
  always_comb begin
    case (req_addr)
      REG_ID[11:2]: read_data = {ID_PART, ID_VERSION, 8'(WALK_ENGINES)};
      REG_CONTROL[11:2]: read_data = {30'd0, count_enable, walk_enable};
      REG_PTCR_LO[11:2]: read_data = ptcr[31:0];
      REG_PTCR_HI[11:2]: read_data = ptcr[63:32];
      REG_STATUS[11:2]: read_data = {19'd0, queue_used, 6'd0, walk_busy, inv_busy};
      REG_ERR_STATUS[11:2]: read_data = {29'd0, err_status};
      REG_ERR_EPN_LO[11:2]: read_data = err_epn[31:0];
      REG_ERR_EPN_HI[11:2]: read_data = {24'd0, err_epn[39:32]};
      REG_CNT_LOOKUP0[11:2]: read_data = counter[0];
      REG_CNT_LOOKUP1[11:2]: read_data = counter[1];
      REG_CNT_HIT[11:2]: read_data = counter[2];
      REG_CNT_MISS[11:2]: read_data = counter[3];
      REG_CNT_WALK[11:2]: read_data = counter[4];
      REG_CNT_FAULT[11:2]: read_data = counter[5];
      REG_CNT_CAS[11:2]: read_data = counter[6];
      REG_CNT_INV[11:2]: read_data = counter[7];
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= ~listed;
      ack_rdata <= read_data;
    end
  end

endmodule
