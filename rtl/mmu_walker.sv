module mmu_walker
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [WALKER_SCAN_CHAINS-1:0] scan_in,
  output logic [WALKER_SCAN_CHAINS-1:0] scan_out,

  // configuration from the register file
  input  logic [43:0] ptcr_base,
  input  logic [4:0] ptcr_size,
  input  logic walk_enable,

  // walk requests from the miss queue
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [4:0] wr_id,
  input  logic [39:0] wr_epn,
  input  logic [19:0] wr_pid,
  input  logic [11:0] wr_lpid,
  input  logic [1:0] wr_acc,
  input  logic wr_priv,

  // walk results to the back end
  output logic wd_valid,
  input  logic wd_ready,
  output logic [4:0] wd_id,
  output logic [1:0] wd_status,
  output logic [ENT_W-1:0] wd_entry,

  // invalidations from the sequencer
  input  logic wi_valid,
  output logic wi_ready,
  input  logic [1:0] wi_kind,
  input  logic [1:0] wi_size,
  input  logic [39:0] wi_epn,
  input  logic [19:0] wi_pid,
  input  logic [11:0] wi_lpid,
  output logic wi_done,
  output logic wi_hold,

  // l2 cache
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [1:0] l2_req_op,
  output logic [3:0] l2_req_id,
  output logic [55:3] l2_req_addr,
  output logic [63:0] l2_req_cmp,
  output logic [63:0] l2_req_swap,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [3:0] l2_rsp_id,
  input  logic [63:0] l2_rsp_data,
  input  logic l2_rsp_err,

  // event for the counters
  output logic ev_cas
);


  localparam int N = WALK_ENGINES;
  localparam int EW = $clog2(WALK_ENGINES);

  localparam logic [1:0] PH_CAS = 2'd3;

  // scan chains are stitched after synthesis
  logic unused;

  assign unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // internal reset flop, so rst_n reaches one flop like every other boundary input
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // configuration boundary flops; the process-table cache is cleared when the
  // copy in use takes a new pointer
  logic walk_enable_q;
  logic [43:0] patb_q;
  logic [4:0] pats_q;
  logic [43:0] patb;
  logic [4:0] pats;
  logic ptcr_change;

  always_ff @(posedge clk) begin
    walk_enable_q <= walk_enable;
    patb_q <= ptcr_base;
    pats_q <= ptcr_size;
    patb <= patb_q;
    pats <= pats_q;
  end

  assign ptcr_change = (patb_q != patb) | (pats_q != pats);

  // engine signals
  logic [N-1:0] alloc;
  logic [N-1:0] start_take;
  logic [N-1:0] start_sel;
  logic [N-1:0] upd_sel;
  logic [N-1:0] req_load;
  logic [N-1:0] req_accept;
  logic [N-1:0] rsp_take;
  logic [N-1:0] out_load_sel;
  logic [N-1:0] eng_inv_hit;
  logic [N-1:0] eng_marked;
  logic [N-1:0] eng_idle;
  logic [N-1:0] eng_start;
  logic [N-1:0] eng_done;
  logic [N-1:0] eng_out;
  logic [N-1:0] eng_own_root;
  logic [N-1:0] eng_pend;
  logic [N-1:0] eng_outstanding;
  logic [N-1:0] eng_mark;
  logic [N-1:0] eng_restarted;
  logic [N-1:0][4:0] eng_id;
  logic [N-1:0][39:0] eng_epn;
  logic [N-1:0][19:0] eng_pid;
  logic [N-1:0][11:0] eng_lpid;
  logic [N-1:0][3:0] eng_need;
  logic [N-1:0][1:0] eng_phase;
  logic [N-1:0][39:0] eng_ea;
  logic [N-1:0][5:0] eng_rlim;
  logic [N-1:0][1:0] eng_level;
  logic [N-1:0][52:0] eng_addr;
  logic [N-1:0][63:0] eng_leaf;
  logic [N-1:0][1:0] eng_status;
  logic [N-1:0][52:0] eng_root;
  logic [N-1:0][30:0] eng_ea_top;

  // start pipeline outputs
  logic [1:0] start_kind;
  logic [52:0] start_addr;
  logic [39:0] start_ea;
  logic [5:0] start_rlim;
  logic [1:0] start_level;

  // update stage
  logic upd_issued;
  logic upd_req;
  logic [1:0] upd_phase;
  logic upd_advance;
  logic upd_cas;
  logic upd_leaf_we;
  logic upd_root;
  logic upd_swap;
  logic upd_done;
  logic [1:0] upd_status;
  logic [52:0] upd_addr;
  logic [63:0] upd_data;
  logic [39:0] upd_ea;
  logic swap_ok;
  logic [5:0] upd_rlim;
  logic [1:0] upd_level;
  logic [39:0] adv_ea;
  logic [5:0] adv_rlim;
  logic [1:0] adv_level;

  // walk request boundary flops; a transfer is taken one edge after its
  // handshake, from the captured valid and ready
  logic wr_valid_q;
  logic wr_ready_q;
  logic [4:0] wr_id_q;
  logic [39:0] wr_epn_q;
  logic [19:0] wr_pid_q;
  logic [11:0] wr_lpid_q;
  logic [1:0] wr_acc_q;
  logic wr_priv_q;
  logic wr_fire;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_ready_q <= wr_ready;
    wr_id_q <= wr_id;
    wr_epn_q <= wr_epn;
    wr_pid_q <= wr_pid;
    wr_lpid_q <= wr_lpid;
    wr_acc_q <= wr_acc;
    wr_priv_q <= wr_priv;
  end

  assign wr_fire = wr_valid_q & wr_ready_q;

  // engine allocation
  logic [N-1:0] alloc_pick;
  logic [N-1:0] alloc_free;
  logic [N-1:0] alloc_grant;
  logic alloc_spare;

  assign alloc = wr_fire ? alloc_pick : '0;
  assign alloc_free = eng_idle & ~alloc;
  assign alloc_spare = |(alloc_free & ~alloc_grant);

  mmu_walker_arbiter #(
    .N(N)
  ) u_alloc_arbiter (
    .request(alloc_free),
    .last('0),
    .grant(alloc_grant)
  );

  // ready promises an engine to a handshake that is taken one edge later, so
  // with only one engine left it is high every second cycle
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wr_ready <= 1'b0;
      alloc_pick <= '0;
    end else begin
      wr_ready <= walk_enable_q & (alloc_spare | ((|alloc_free) & !wr_ready));
      alloc_pick <= alloc_grant;
    end
  end

  // invalidation boundary flops; the fields load only while ready is high, so
  // they hold a taken invalidation until the walker has finished it
  logic wi_valid_q;
  logic wi_ready_q;
  logic [1:0] wi_kind_q;
  logic [1:0] wi_size_q;
  logic [39:0] wi_epn_q;
  logic [19:0] wi_pid_q;
  logic [11:0] wi_lpid_q;
  logic wi_fire;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wi_valid_q <= 1'b0;
    end else begin
      wi_valid_q <= wi_valid;
    end
  end

  always_ff @(posedge clk) begin
    wi_ready_q <= wi_ready;
    if (wi_ready) begin
      wi_kind_q <= wi_kind;
      wi_size_q <= wi_size;
      wi_epn_q <= wi_epn;
      wi_pid_q <= wi_pid;
      wi_lpid_q <= wi_lpid;
    end
  end

  assign wi_fire = wi_valid_q & wi_ready_q;

  // result handshake as the engines see it, one edge late
  logic wd_valid_q;
  logic wd_ready_q;
  logic wd_taken;

  always_ff @(posedge clk) begin
    wd_valid_q <= wd_valid;
    wd_ready_q <= wd_ready;
  end

  assign wd_taken = wd_valid_q & wd_ready_q;

  // response flop and context flop; the context is selected by the port id so
  // that no engine select sits between the response flop and the request flop
  logic rsp_valid_q;
  logic [3:0] rsp_id_q;
  logic [63:0] rsp_data_q;
  logic rsp_err_q;
  logic ctx_outstanding;
  logic ctx_mark;
  logic [1:0] ctx_phase;
  logic [39:9] ctx_ea;
  logic [5:0] ctx_rlim;
  logic [1:0] ctx_level;
  logic [3:0] ctx_need;
  logic [N-1:0] rsp_match;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      rsp_match[k] = l2_rsp_id == 4'(k);
    end
  end

  // ready is a twin of the reset flop, high exactly while the walker is out of reset
  always_ff @(posedge clk) begin
    l2_rsp_ready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= l2_rsp_valid & l2_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id_q <= l2_rsp_id;
    rsp_data_q <= l2_rsp_data;
    rsp_err_q <= l2_rsp_err;
  end

  logic ctx_outstanding_next;
  logic ctx_mark_next;
  logic [1:0] ctx_phase_next;
  logic [39:9] ctx_ea_next;
  logic [5:0] ctx_rlim_next;
  logic [1:0] ctx_level_next;
  logic [3:0] ctx_need_next;

  always_comb begin
    ctx_outstanding_next = |(rsp_match & eng_outstanding & ~rsp_take);
    ctx_mark_next = |(rsp_match & eng_marked);
    ctx_phase_next = '0;
    ctx_ea_next = '0;
    ctx_rlim_next = '0;
    ctx_level_next = '0;
    ctx_need_next = '0;
    for (int k = 0; k < N; k++) begin
      ctx_phase_next |= eng_phase[k] & {2{rsp_match[k]}};
      ctx_ea_next |= eng_ea_top[k] & {31{rsp_match[k]}};
      ctx_rlim_next |= eng_rlim[k] & {6{rsp_match[k]}};
      ctx_level_next |= eng_level[k] & {2{rsp_match[k]}};
      ctx_need_next |= eng_need[k] & {4{rsp_match[k]}};
    end
  end

  always_ff @(posedge clk) begin
    ctx_outstanding <= ctx_outstanding_next;
    ctx_mark <= ctx_mark_next;
    ctx_phase <= ctx_phase_next;
    ctx_ea <= ctx_ea_next;
    ctx_rlim <= ctx_rlim_next;
    ctx_level <= ctx_level_next;
    ctx_need <= ctx_need_next;
  end

  // level step: response flop to request flop in one cycle
  logic step_req;
  logic [52:0] step_addr;
  logic step_upd_valid;
  logic [1:0] step_phase;
  logic step_advance;
  logic step_cas;
  logic step_leaf_we;
  logic step_root;
  logic step_swap_check;
  logic step_done;
  logic [1:0] step_status;
  logic [63:0] step_data;

  mmu_walker_step u_step (
    .rsp_valid(rsp_valid_q),
    .rsp_err(rsp_err_q),
    .rsp_data(rsp_data_q),
    .ctx_outstanding(ctx_outstanding),
    .ctx_mark(ctx_mark),
    .ctx_phase(ctx_phase),
    .ctx_ea(ctx_ea),
    .ctx_rlim(ctx_rlim),
    .ctx_level(ctx_level),
    .ctx_need(ctx_need),
    .req(step_req),
    .req_addr(step_addr),
    .upd_valid(step_upd_valid),
    .upd_phase(step_phase),
    .upd_advance(step_advance),
    .upd_cas(step_cas),
    .upd_leaf_we(step_leaf_we),
    .upd_root(step_root),
    .upd_swap(step_swap_check),
    .upd_done(step_done),
    .upd_status(step_status),
    .upd_data(step_data)
  );

  // request flop; the continuing walk goes first, other engines wait in their own registers
  logic step_present;
  logic cas_held;
  logic step_issue;
  logic pend_issue;
  logic [N-1:0] pend_pick;
  logic [N-1:0] pend_last;
  logic pend_cas;
  logic [52:0] pend_addr;
  logic [63:0] pend_leaf;
  logic [3:0] pend_need;
  logic [N-1:0] step_onehot;

  // a request formed while the port flop waits for l2_req_ready goes into the
  // skid flop, so that l2_req_ready steers only the port flop and the issue
  // decisions depend on flops alone
  logic port_free;
  logic skid_valid;
  logic [1:0] skid_op;
  logic [3:0] skid_id;
  logic [52:0] skid_addr;
  logic new_valid;
  logic [1:0] new_op;
  logic [3:0] new_id;
  logic [52:0] new_addr;

  // the request data follows the step whenever a response is processed, so
  // only the valid bit waits for the leaf and bound checks; compare-and-swap
  // requests always come from the engine's own registers
  assign step_present = rsp_valid_q & ctx_outstanding & !ctx_mark;
  assign step_issue = step_req & !skid_valid;
  assign cas_held = (l2_req_valid & (l2_req_op == L2_CAS)) | (skid_valid & (skid_op == L2_CAS));
  assign pend_issue = !step_present & !skid_valid & (|pend_pick) & !(pend_cas & cas_held);

  always_comb begin
    for (int k = 0; k < N; k++) begin
      step_onehot[k] = rsp_id_q == 4'(k);
    end
  end

  // an engine takes its response from the response flop, one edge after the
  // capture, which keeps l2_rsp_valid and l2_rsp_id off the engines; until then
  // a second response with its id finds it no longer outstanding
  assign rsp_take = (rsp_valid_q & ctx_outstanding) ? step_onehot : '0;

  assign req_load = (step_issue ? step_onehot : '0) | (pend_issue ? pend_pick : '0);

  mmu_walker_arbiter #(
    .N(N)
  ) u_pend_arbiter (
    .request(eng_pend & ~eng_mark),
    .last(pend_last),
    .grant(pend_pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      pend_last <= '0;
    end else if (pend_issue) begin
      pend_last <= pend_pick;
    end
  end

  always_comb begin
    pend_cas = 1'b0;
    pend_addr = '0;
    pend_leaf = '0;
    pend_need = '0;
    for (int k = 0; k < N; k++) begin
      pend_cas |= pend_pick[k] & (eng_phase[k] == PH_CAS);
      pend_addr |= eng_addr[k] & {53{pend_pick[k]}};
      pend_leaf |= eng_leaf[k] & {64{pend_pick[k]}};
      pend_need |= eng_need[k] & {4{pend_pick[k]}};
    end
  end

  logic [EW-1:0] pend_index;

  always_comb begin
    pend_index = '0;
    for (int k = 0; k < N; k++) begin
      pend_index |= EW'(k) & {EW{pend_pick[k]}};
    end
  end

  assign new_valid = step_issue | pend_issue;
  assign new_op = (!step_present & pend_cas) ? L2_CAS : L2_READ;
  assign new_id = step_present ? rsp_id_q : 4'(pend_index);
  assign new_addr = step_present ? step_addr : pend_addr;
  assign port_free = !l2_req_valid | l2_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      l2_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      l2_req_valid <= !port_free | skid_valid | new_valid;
      skid_valid <= !port_free & (skid_valid | new_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_op <= new_op;
      skid_id <= new_id;
      skid_addr <= new_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        l2_req_op <= skid_op;
        l2_req_id <= skid_id;
        l2_req_addr <= skid_addr;
      end else begin
        l2_req_op <= new_op;
        l2_req_id <= new_id;
        l2_req_addr <= new_addr;
      end
    end
  end

  // the swap operands change only while no compare-and-swap is held, which keeps
  // l2_req_ready off their enables; two swaps are never loaded back to back
  always_ff @(posedge clk) begin
    if (!cas_held) begin
      l2_req_cmp <= pend_leaf;
      l2_req_swap <= pend_leaf | (64'd1 << PTE_REF) | ({63'b0, pend_need[1]} << PTE_CHG);
    end
  end

  always_comb begin
    for (int k = 0; k < N; k++) begin
      req_accept[k] = l2_req_valid & l2_req_ready & (l2_req_id == 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ev_cas <= 1'b0;
    end else begin
      ev_cas <= l2_req_valid & l2_req_ready & (l2_req_op == L2_CAS);
    end
  end

  // update stage; the fields that only the update needs are selected by the
  // registered id, off the path to the request flop
  logic [63:0] step_leaf;
  logic [39:0] step_ea;

  always_comb begin
    step_leaf = '0;
    step_ea = '0;
    for (int k = 0; k < N; k++) begin
      step_leaf |= eng_leaf[k] & {64{step_onehot[k]}};
      step_ea |= eng_ea[k] & {40{step_onehot[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      upd_sel <= '0;
    end else begin
      upd_sel <= step_upd_valid ? step_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    upd_issued <= step_issue;
    upd_req <= step_req;
    upd_phase <= step_phase;
    upd_advance <= step_advance;
    upd_cas <= step_cas;
    upd_leaf_we <= step_leaf_we;
    upd_root <= step_root;
    upd_swap <= step_swap_check;
    upd_done <= step_done;
    upd_status <= step_status;
    upd_addr <= step_addr;
    upd_data <= step_data;
    upd_rlim <= ctx_rlim;
    upd_level <= ctx_level;
    upd_ea <= step_ea;
    swap_ok <= rsp_data_q == step_leaf;
  end

  // fields of the updated engine
  logic upd_marked;
  logic [11:0] upd_lpid;
  logic [19:0] upd_pid;
  logic [39:0] upd_epn;
  logic ptc_fill;
  logic wc_install;

  always_comb begin
    upd_marked = 1'b0;
    upd_lpid = '0;
    upd_pid = '0;
    upd_epn = '0;
    for (int k = 0; k < N; k++) begin
      upd_marked |= upd_sel[k] & eng_marked[k];
      upd_lpid |= eng_lpid[k] & {12{upd_sel[k]}};
      upd_pid |= eng_pid[k] & {20{upd_sel[k]}};
      upd_epn |= eng_epn[k] & {40{upd_sel[k]}};
    end
  end

  assign adv_ea = upd_ea << upd_data[PTE_NLS +: 5];
  assign adv_rlim = upd_rlim - {1'b0, upd_data[PTE_NLS +: 5]};
  assign adv_level = upd_level + 1'b1;

  // process-table cache fill and walk cache install; both flags imply a live step
  assign ptc_fill = upd_root;
  assign wc_install = upd_advance;

  // start pipeline and walk cache
  logic probe_stall;
  logic probe_pending;
  logic probe;
  logic [39:0] probe_epn;
  logic check;
  logic [11:0] check_lpid;
  logic [19:0] check_pid;
  logic [39:0] check_epn;
  logic wc_hit;
  logic [47:0] wc_base;
  logic [4:0] wc_size;
  logic [5:0] wc_span;
  logic [1:0] wc_level;
  logic wc_ready;
  logic wc_busy;

  mmu_walker_start u_start (
    .clk(clk),
    .rst_n(reset_n_q),
    .patb(patb),
    .pats(pats),
    .ptcr_change(ptcr_change),
    .eng_start(eng_start),
    .eng_own_root(eng_own_root),
    .eng_lpid(eng_lpid),
    .eng_pid(eng_pid),
    .eng_epn(eng_epn),
    .eng_root(eng_root),
    .take(start_take),
    .result_sel(start_sel),
    .result_kind(start_kind),
    .result_addr(start_addr),
    .result_ea(start_ea),
    .result_rlim(start_rlim),
    .result_level(start_level),
    .fill(ptc_fill),
    .fill_drop(upd_marked),
    .fill_lpid(upd_lpid),
    .fill_pid(upd_pid),
    .fill_base(upd_data[55:8]),
    .fill_size(upd_data[4:0]),
    .inv_fire(wi_fire),
    .inv_kind(wi_kind_q),
    .inv_pid(wi_pid_q),
    .inv_lpid(wi_lpid_q),
    .probe_stall(probe_stall),
    .probe_enable(wc_ready),
    .probe_pending(probe_pending),
    .probe(probe),
    .probe_epn(probe_epn),
    .check(check),
    .check_lpid(check_lpid),
    .check_pid(check_pid),
    .check_epn(check_epn),
    .hit(wc_hit),
    .hit_base(wc_base),
    .hit_size(wc_size),
    .hit_span(wc_span),
    .hit_level(wc_level)
  );

  mmu_walker_cache u_cache (
    .clk(clk),
    .rst_n(reset_n_q),
    .test_mode(test_mode),
    .ready(wc_ready),
    .probe_pending(probe_pending),
    .probe(probe),
    .probe_epn(probe_epn),
    .probe_stall(probe_stall),
    .check(check),
    .check_lpid(check_lpid),
    .check_pid(check_pid),
    .check_epn(check_epn),
    .hit(wc_hit),
    .hit_base(wc_base),
    .hit_size(wc_size),
    .hit_span(wc_span),
    .hit_level(wc_level),
    .install(wc_install),
    .install_drop(upd_marked),
    .install_lpid(upd_lpid),
    .install_pid(upd_pid),
    .install_epn(upd_epn),
    .install_span(upd_rlim),
    .install_base(upd_data[PTE_NLB +: 48]),
    .install_size(upd_data[PTE_NLS +: 5]),
    .install_level(adv_level),
    .inv_fire(wi_fire),
    .inv_kind(wi_kind_q),
    .inv_size(wi_size_q),
    .inv_epn(wi_epn_q),
    .inv_pid(wi_pid_q),
    .inv_lpid(wi_lpid_q),
    .inv_busy(wc_busy)
  );

  // walk engines
  for (genvar k = 0; k < N; k++) begin : g_engine
    mmu_walker_engine u_engine (
      .clk(clk),
      .rst_n(reset_n_q),
      .alloc(alloc[k]),
      .alloc_id(wr_id_q),
      .alloc_epn(wr_epn_q),
      .alloc_pid(wr_pid_q),
      .alloc_lpid(wr_lpid_q),
      .alloc_acc(wr_acc_q),
      .alloc_priv(wr_priv_q),
      .start_take(start_take[k]),
      .start_sel(start_sel[k]),
      .start_kind(start_kind),
      .start_addr(start_addr),
      .start_ea(start_ea),
      .start_rlim(start_rlim),
      .start_level(start_level),
      .upd_sel(upd_sel[k]),
      .upd_issued(upd_issued),
      .upd_req(upd_req),
      .upd_phase(upd_phase),
      .upd_advance(upd_advance),
      .upd_cas(upd_cas),
      .upd_leaf_we(upd_leaf_we),
      .upd_root(upd_root),
      .upd_swap(upd_swap),
      .swap_ok(swap_ok),
      .upd_done(upd_done),
      .upd_status(upd_status),
      .upd_addr(upd_addr),
      .upd_data(upd_data),
      .upd_ea(adv_ea),
      .upd_rlim(adv_rlim),
      .upd_level(adv_level),
      .req_load(req_load[k]),
      .req_accept(req_accept[k]),
      .rsp_take(rsp_take[k]),
      .inv_fire(wi_fire),
      .inv_kind(wi_kind_q),
      .inv_pid(wi_pid_q),
      .inv_lpid(wi_lpid_q),
      .inv_hit(eng_inv_hit[k]),
      .marked(eng_marked[k]),
      .out_load(out_load_sel[k]),
      .out_taken(wd_taken),
      .is_idle(eng_idle[k]),
      .is_start(eng_start[k]),
      .is_done(eng_done[k]),
      .is_out(eng_out[k]),
      .own_root(eng_own_root[k]),
      .pend(eng_pend[k]),
      .outstanding(eng_outstanding[k]),
      .mark(eng_mark[k]),
      .restarted(eng_restarted[k]),
      .id(eng_id[k]),
      .epn(eng_epn[k]),
      .pid(eng_pid[k]),
      .lpid(eng_lpid[k]),
      .need(eng_need[k]),
      .phase(eng_phase[k]),
      .ea(eng_ea[k]),
      .rlim(eng_rlim[k]),
      .level(eng_level[k]),
      .addr(eng_addr[k]),
      .leaf(eng_leaf[k]),
      .status(eng_status[k])
    );

    // a process-table entry read by the walk, held in the leaf register
    assign eng_root[k] = {eng_leaf[k][55:8], eng_leaf[k][4:0]};
    assign eng_ea_top[k] = eng_ea[k][39:9];
  end

  // result port
  logic [N-1:0] out_pick;
  logic [N-1:0] out_last;
  logic [N-1:0] out_grant;
  logic [N-1:0] out_request;
  logic out_load;
  logic withdraw;

  // a result still offered when a covering invalidation is taken is withdrawn,
  // and none is loaded on that edge. the back end holds wd_ready low through the
  // handshake cycle of an invalidation, so it cannot take a result on that edge.
  // a result is loaded only into an empty port flop, which keeps wd_ready off the
  // data enables
  assign withdraw = wi_fire & (|(eng_out & eng_inv_hit));
  assign out_load = !wd_valid & !wi_fire & (|(out_pick & eng_done & ~eng_mark));
  assign out_load_sel = out_load ? out_pick : '0;
  assign out_request = eng_done & ~eng_mark & ~out_load_sel;

  mmu_walker_arbiter #(
    .N(N)
  ) u_out_arbiter (
    .request(out_request),
    .last(out_last),
    .grant(out_grant)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      out_pick <= '0;
      out_last <= '0;
    end else begin
      out_pick <= out_grant;
      if (out_load) begin
        out_last <= out_pick;
      end
    end
  end

  logic [4:0] out_id;
  logic [1:0] out_status;
  logic [39:0] out_epn;
  logic [19:0] out_pid;
  logic [11:0] out_lpid;
  logic [5:0] out_rlim;
  logic [63:0] out_leaf;

  always_comb begin
    out_id = '0;
    out_status = '0;
    out_epn = '0;
    out_pid = '0;
    out_lpid = '0;
    out_rlim = '0;
    out_leaf = '0;
    for (int k = 0; k < N; k++) begin
      out_id |= eng_id[k] & {5{out_pick[k]}};
      out_status |= eng_status[k] & {2{out_pick[k]}};
      out_epn |= eng_epn[k] & {40{out_pick[k]}};
      out_pid |= eng_pid[k] & {20{out_pick[k]}};
      out_lpid |= eng_lpid[k] & {12{out_pick[k]}};
      out_rlim |= eng_rlim[k] & {6{out_pick[k]}};
      out_leaf |= eng_leaf[k] & {64{out_pick[k]}};
    end
  end

  // tlb entry of the 4 KB piece
  logic [1:0] out_size;
  logic [43:0] out_rpn;
  logic [ENT_W-1:0] out_entry;

  always_comb begin
    out_rpn = out_leaf[PTE_RPN +: 44];
    case (out_rlim)
      6'd4: begin
        out_size = SIZE_64K;
        out_rpn[3:0] = out_epn[3:0];
      end
      6'd9: begin
        out_size = SIZE_2M;
        out_rpn[8:0] = out_epn[8:0];
      end
      6'd18: begin
        out_size = SIZE_1G;
        out_rpn[17:0] = out_epn[17:0];
      end
      default: begin
        out_size = SIZE_4K;
      end
    endcase
  end

  // status gates the entry after the parity trees to keep it off their path
  logic [ENT_W-1:0] out_fields;

  always_comb begin
    out_fields = '0;
    out_fields[ENT_TAG +: 30] = out_epn[39:10];
    out_fields[ENT_PID +: 20] = out_pid;
    out_fields[ENT_LPID +: 12] = out_lpid;
    out_fields[ENT_RPN +: 44] = out_rpn;
    out_fields[ENT_SIZE +: 2] = out_size;
    out_fields[ENT_PERM +: 4] = out_leaf[PTE_PERM +: 4];
    out_fields[ENT_REF] = out_leaf[PTE_REF];
    out_fields[ENT_CHG] = out_leaf[PTE_CHG];
    out_fields[ENT_ATT +: 6] = out_leaf[PTE_ATT +: 6];
    out_fields[ENT_PAR_LO] = ^out_fields[62:0];
    out_fields[ENT_PAR_HI] = ^out_fields[125:63];
  end

  assign out_entry = (out_status == ST_OK) ? out_fields : '0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wd_valid <= 1'b0;
    end else begin
      wd_valid <= out_load | (wd_valid & !wd_ready & !withdraw);
    end
  end

  always_ff @(posedge clk) begin
    if (!wd_valid) begin
      wd_id <= out_id;
      wd_status <= out_status;
      wd_entry <= out_entry;
    end
  end

  // invalidation sequencing
  logic inv_active;
  logic inv_finish;

  assign inv_finish = inv_active & !wc_busy & !(|eng_mark);

  // a second invalidation could not be taken one edge after the first, so
  // ready is never high in two cycles in a row
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      inv_active <= 1'b0;
      wi_ready <= 1'b0;
      wi_done <= 1'b0;
      wi_hold <= 1'b0;
    end else begin
      inv_active <= wi_fire | (inv_active & !inv_finish);
      wi_ready <= wc_ready & !wi_ready & !wi_fire & !(inv_active & !inv_finish);
      wi_done <= inv_finish;
      wi_hold <= |eng_restarted;
    end
  end

endmodule
