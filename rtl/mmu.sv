module mmu
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // fetch lookup port
  input  logic lk0_req_valid,
  output logic lk0_req_ready,
  input  logic [REQ_W-1:0] lk0_req_data,
  output logic lk0_rsp_valid,
  output logic [RSP_W-1:0] lk0_rsp_data,

  // load-store lookup port
  input  logic lk1_req_valid,
  output logic lk1_req_ready,
  input  logic [REQ_W-1:0] lk1_req_data,
  output logic lk1_rsp_valid,
  output logic [RSP_W-1:0] lk1_rsp_data,

  // l2 request
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [1:0] l2_req_op,
  output logic [3:0] l2_req_id,
  output logic [55:3] l2_req_addr,
  output logic [63:0] l2_req_cmp,
  output logic [63:0] l2_req_swap,

  // l2 response
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [3:0] l2_rsp_id,
  input  logic [63:0] l2_rsp_data,
  input  logic l2_rsp_err,

  // invalidation
  input  logic inv_valid,
  output logic inv_ready,
  input  logic [127:0] inv_data,
  output logic inv_done,

  // registers
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_sync_n;
  logic axi_sync_n;
  logic front_rst_n;
  logic back_rst_n;
  logic control_rst_n;
  logic regs_stage_n;
  logic regs_rst_n;
  logic axi_slave_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic walker_rst_n;

  // bank boundary
  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0] bank_req_port;
  logic [BANKS*REQ_USED-1:0] bank_req_data;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0] bank_rsp_port;
  logic [BANKS-1:0] bank_rsp_walk;
  logic [BANKS*RSP_USED-1:0] bank_rsp_data;
  logic [BANKS-1:0] bank_slot_req;
  logic [BANKS-1:0] bank_miss_valid;
  logic [BANKS-1:0] bank_miss_port;
  logic [2*BANKS-1:0] bank_miss_cause;
  logic [BANKS*REQ_USED-1:0] bank_miss_data;
  logic [BANKS-1:0] cmd_valid;
  logic [2:0] cmd_op;
  logic cmd_port;
  logic [7:0] cmd_set;
  logic [11:0] cmd_aux;
  logic [63:0] cmd_data;
  logic [BANKS-1:0] cmd_credit;

  // walker boundary
  logic [63:0] ptcr;
  logic walk_enable;
  logic wr_valid;
  logic wr_ready;
  logic [4:0] wr_id;
  logic [39:0] wr_epn;
  logic [19:0] wr_pid;
  logic [11:0] wr_lpid;
  logic [1:0] wr_acc;
  logic wr_priv;
  logic wd_valid;
  logic wd_ready;
  logic [4:0] wd_id;
  logic [1:0] wd_status;
  logic [ENT_W-1:0] wd_entry;
  logic wi_valid;
  logic wi_ready;
  logic [1:0] wi_kind;
  logic [1:0] wi_size;
  logic [39:0] wi_epn;
  logic [19:0] wi_pid;
  logic [11:0] wi_lpid;
  logic wi_done;
  logic wi_hold;
  logic ev_cas;

  // between the top blocks
  logic [RSP_USED-1:0] lk0_rsp_used;
  logic [RSP_USED-1:0] lk1_rsp_used;
  logic [1:0] freed;
  logic [2*BANKS-1:0] result_left;
  logic [1:0] ev_lookup;
  logic [1:0] ev_hit;
  logic inv_accept;
  logic inv_wi_pending;
  logic inv_hold;
  logic inv_cmd_valid;
  logic [BANKS-1:0] inv_cmd_banks;
  logic [2:0] inv_cmd_op;
  logic [7:0] inv_cmd_set;
  logic [11:0] inv_cmd_aux;
  logic [63:0] inv_cmd_data;
  logic inv_cmd_last;
  logic inv_cmd_taken;
  logic returns_home;
  logic banks_drained;
  logic inv_busy;
  logic [4:0] queue_used;
  logic walk_busy;
  logic [2:0] ev_miss;
  logic ev_walk;
  logic ev_fault;
  logic [2:0] ev_error;
  logic [39:0] ev_error_epn;
  logic reg_req;
  logic reg_req_write;
  logic [11:2] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [3:0] reg_req_wstrb;
  logic reg_ack;
  logic reg_ack_error;
  logic [31:0] reg_ack_rdata;

  mmu_reset_sync u_core_reset (
    .clk(clk),
    .test_mode(test_mode),
    .rst_async_n(rst_n),
    .rst_sync_n(core_sync_n)
  );

  mmu_reset_sync u_axi_reset (
    .clk(axi_clk),
    .test_mode(test_mode),
    .rst_async_n(axi_rst_n),
    .rst_sync_n(axi_sync_n)
  );

  // reset copies, one flop per region and partition. the register file
  // takes a second stage, so the AXI4-Lite ready, which samples core_sync_n
  // on axi_clk, is low before the file enters reset
  always_ff @(posedge clk) begin
    front_rst_n <= core_sync_n;
    back_rst_n <= core_sync_n;
    control_rst_n <= core_sync_n;
    regs_stage_n <= core_sync_n;
    regs_rst_n <= regs_stage_n;
    bank_rst_n <= {BANKS{core_sync_n}};
    walker_rst_n <= core_sync_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_slave_rst_n <= axi_sync_n;
  end

  // front end
  mmu_front u_front (
    .clk(clk),
    .rst_n(front_rst_n),
    .rst_early_n(core_sync_n),
    .lk0_req_valid(lk0_req_valid),
    .lk0_req_ready(lk0_req_ready),
    .lk0_req_data(lk0_req_data[REQ_USED-1:0]),
    .lk0_rsp_valid(lk0_rsp_valid),
    .lk0_rsp_data(lk0_rsp_used),
    .lk1_req_valid(lk1_req_valid),
    .lk1_req_ready(lk1_req_ready),
    .lk1_req_data(lk1_req_data[REQ_USED-1:0]),
    .lk1_rsp_valid(lk1_rsp_valid),
    .lk1_rsp_data(lk1_rsp_used),
    .bank_req_valid(bank_req_valid),
    .bank_req_port(bank_req_port),
    .bank_req_data(bank_req_data),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_port(bank_rsp_port),
    .bank_rsp_walk(bank_rsp_walk),
    .bank_rsp_data(bank_rsp_data),
    .bank_slot_req(bank_slot_req),
    .freed(freed),
    .result_left(result_left),
    .ev_lookup(ev_lookup),
    .ev_hit(ev_hit)
  );

  assign lk0_rsp_data = {{(RSP_W - RSP_USED){1'b0}}, lk0_rsp_used};
  assign lk1_rsp_data = {{(RSP_W - RSP_USED){1'b0}}, lk1_rsp_used};

  // banks
  mmu_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid(bank_req_valid[0]),
    .req_port(bank_req_port[0]),
    .req_data(bank_req_data[0*REQ_USED +: REQ_USED]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_port(bank_rsp_port[0]),
    .rsp_walk(bank_rsp_walk[0]),
    .rsp_data(bank_rsp_data[0*RSP_USED +: RSP_USED]),
    .slot_req(bank_slot_req[0]),
    .miss_valid(bank_miss_valid[0]),
    .miss_port(bank_miss_port[0]),
    .miss_cause(bank_miss_cause[0*2 +: 2]),
    .miss_data(bank_miss_data[0*REQ_USED +: REQ_USED]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_set(cmd_set),
    .cmd_aux(cmd_aux),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[0])
  );

  mmu_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid(bank_req_valid[1]),
    .req_port(bank_req_port[1]),
    .req_data(bank_req_data[1*REQ_USED +: REQ_USED]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_port(bank_rsp_port[1]),
    .rsp_walk(bank_rsp_walk[1]),
    .rsp_data(bank_rsp_data[1*RSP_USED +: RSP_USED]),
    .slot_req(bank_slot_req[1]),
    .miss_valid(bank_miss_valid[1]),
    .miss_port(bank_miss_port[1]),
    .miss_cause(bank_miss_cause[1*2 +: 2]),
    .miss_data(bank_miss_data[1*REQ_USED +: REQ_USED]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_set(cmd_set),
    .cmd_aux(cmd_aux),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[1])
  );

  mmu_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid(bank_req_valid[2]),
    .req_port(bank_req_port[2]),
    .req_data(bank_req_data[2*REQ_USED +: REQ_USED]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_port(bank_rsp_port[2]),
    .rsp_walk(bank_rsp_walk[2]),
    .rsp_data(bank_rsp_data[2*RSP_USED +: RSP_USED]),
    .slot_req(bank_slot_req[2]),
    .miss_valid(bank_miss_valid[2]),
    .miss_port(bank_miss_port[2]),
    .miss_cause(bank_miss_cause[2*2 +: 2]),
    .miss_data(bank_miss_data[2*REQ_USED +: REQ_USED]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_set(cmd_set),
    .cmd_aux(cmd_aux),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[2])
  );

  mmu_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .req_valid(bank_req_valid[3]),
    .req_port(bank_req_port[3]),
    .req_data(bank_req_data[3*REQ_USED +: REQ_USED]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_port(bank_rsp_port[3]),
    .rsp_walk(bank_rsp_walk[3]),
    .rsp_data(bank_rsp_data[3*RSP_USED +: RSP_USED]),
    .slot_req(bank_slot_req[3]),
    .miss_valid(bank_miss_valid[3]),
    .miss_port(bank_miss_port[3]),
    .miss_cause(bank_miss_cause[3*2 +: 2]),
    .miss_data(bank_miss_data[3*REQ_USED +: REQ_USED]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_set(cmd_set),
    .cmd_aux(cmd_aux),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit[3])
  );

  // walker
  mmu_walker u_walker (
    .clk(clk),
    .rst_n(walker_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[BANKS*BANK_SCAN_CHAINS +: WALKER_SCAN_CHAINS]),
    .scan_out(scan_out[BANKS*BANK_SCAN_CHAINS +: WALKER_SCAN_CHAINS]),
    .ptcr_base(ptcr[55:12]),
    .ptcr_size(ptcr[4:0]),
    .walk_enable(walk_enable),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_id(wr_id),
    .wr_epn(wr_epn),
    .wr_pid(wr_pid),
    .wr_lpid(wr_lpid),
    .wr_acc(wr_acc),
    .wr_priv(wr_priv),
    .wd_valid(wd_valid),
    .wd_ready(wd_ready),
    .wd_id(wd_id),
    .wd_status(wd_status),
    .wd_entry(wd_entry),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_kind(wi_kind),
    .wi_size(wi_size),
    .wi_epn(wi_epn),
    .wi_pid(wi_pid),
    .wi_lpid(wi_lpid),
    .wi_done(wi_done),
    .wi_hold(wi_hold),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_op(l2_req_op),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_cmp(l2_req_cmp),
    .l2_req_swap(l2_req_swap),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_err(l2_rsp_err),
    .ev_cas(ev_cas)
  );

  // back end and miss queue
  mmu_back u_back (
    .clk(clk),
    .rst_n(back_rst_n),
    .bank_miss_valid(bank_miss_valid),
    .bank_miss_port(bank_miss_port),
    .bank_miss_cause(bank_miss_cause),
    .bank_miss_data(bank_miss_data),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_port(cmd_port),
    .cmd_set(cmd_set),
    .cmd_aux(cmd_aux),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .walk_enable(walk_enable),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_id(wr_id),
    .wr_epn(wr_epn),
    .wr_pid(wr_pid),
    .wr_lpid(wr_lpid),
    .wr_acc(wr_acc),
    .wr_priv(wr_priv),
    .wd_valid(wd_valid),
    .wd_ready(wd_ready),
    .wd_id(wd_id),
    .wd_status(wd_status),
    .wd_entry(wd_entry),
    .freed(freed),
    .result_left(result_left),
    .inv_accept(inv_accept),
    .inv_wi_pending(inv_wi_pending),
    .inv_hold(inv_hold),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd_banks(inv_cmd_banks),
    .inv_cmd_op(inv_cmd_op),
    .inv_cmd_set(inv_cmd_set),
    .inv_cmd_aux(inv_cmd_aux),
    .inv_cmd_data(inv_cmd_data),
    .inv_cmd_last(inv_cmd_last),
    .inv_cmd_taken(inv_cmd_taken),
    .returns_home(returns_home),
    .banks_drained(banks_drained),
    .queue_used(queue_used),
    .walk_busy(walk_busy),
    .ev_miss(ev_miss),
    .ev_walk(ev_walk),
    .ev_fault(ev_fault),
    .ev_error(ev_error),
    .ev_error_epn(ev_error_epn)
  );

  // invalidation sequencer
  mmu_inv_seq u_inv (
    .clk(clk),
    .rst_n(control_rst_n),
    .rst_early_n(core_sync_n),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_data(inv_data[INV_LPID+11:0]),
    .inv_done(inv_done),
    .wi_valid(wi_valid),
    .wi_ready(wi_ready),
    .wi_kind(wi_kind),
    .wi_size(wi_size),
    .wi_epn(wi_epn),
    .wi_pid(wi_pid),
    .wi_lpid(wi_lpid),
    .wi_done(wi_done),
    .wi_hold(wi_hold),
    .accept(inv_accept),
    .wi_pending(inv_wi_pending),
    .hold_results(inv_hold),
    .cmd_valid(inv_cmd_valid),
    .cmd_banks(inv_cmd_banks),
    .cmd_op(inv_cmd_op),
    .cmd_set(inv_cmd_set),
    .cmd_aux(inv_cmd_aux),
    .cmd_data(inv_cmd_data),
    .cmd_last(inv_cmd_last),
    .cmd_taken(inv_cmd_taken),
    .returns_home(returns_home),
    .banks_drained(banks_drained),
    .busy(inv_busy)
  );

  // registers
  mmu_axi_slave u_axi (
    .axi_clk(axi_clk),
    .rst_n(axi_slave_rst_n),
    .rst_early_n(axi_sync_n),
    .core_rst_n(core_sync_n),
    .regs_rst_n(regs_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[11:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[11:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req(reg_req),
    .req_write(reg_req_write),
    .req_addr(reg_req_addr),
    .req_wdata(reg_req_wdata),
    .req_wstrb(reg_req_wstrb),
    .ack(reg_ack),
    .ack_error(reg_ack_error),
    .ack_rdata(reg_ack_rdata)
  );

  mmu_regs u_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .req(reg_req),
    .req_write(reg_req_write),
    .req_addr(reg_req_addr),
    .req_wdata(reg_req_wdata),
    .req_wstrb(reg_req_wstrb),
    .ack(reg_ack),
    .ack_error(reg_ack_error),
    .ack_rdata(reg_ack_rdata),
    .ptcr(ptcr),
    .walk_enable(walk_enable),
    .inv_busy(inv_busy),
    .walk_busy(walk_busy),
    .queue_used(queue_used),
    .ev_lookup(ev_lookup),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_walk(ev_walk),
    .ev_fault(ev_fault),
    .ev_cas(ev_cas),
    .ev_inv(inv_done),
    .ev_error(ev_error),
    .ev_error_epn(ev_error_epn)
  );

  // the flow stitches the top's own chains
  assign scan_out[BANKS*BANK_SCAN_CHAINS + WALKER_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
