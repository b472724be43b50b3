module mmu_tb;

  import mmu_pkg::*;
  import mmu_tb_ref::*;

  // tag slots of a port; a variable, so loops over them stay loops in every
  // inlined copy of the tasks that use them
  int tag_count = 64;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HIT_LATENCY = 7;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 6;
  localparam int AXI_RESET_CYCLES = 2;

  // Reset timing, in edges counted from the first edge that samples the new
  // level of the reset pin. A simulation never misses the first edge.
  localparam int LOOKUP_CLOSED_EDGE = 4;
  localparam int TOP_RESET_EDGE = 5;
  localparam int L2_RSP_CLOSED_EDGE = 5;
  localparam int L2_REQ_CLOSED_EDGE = 6;
  localparam int SLAVE_SEES_CORE_EDGE = 3;
  localparam int RELEASE_OPEN_EDGE = 5;
  localparam int AXI_CLOSED_EDGE = 4;
  localparam int AXI_SLAVE_RESET_EDGE = 5;
  localparam int AXI_RELEASE_OPEN_EDGE = 5;

  // bounds
  localparam int LOOKUP_TIMEOUT = 30000;
  localparam int INV_TIMEOUT = 30000;
  localparam int AXI_TIMEOUT = 5000;
  localparam int SAME_PROCESS_WALK_BOUND = 3000;
  localparam int OTHER_PARTITION_WALK_BOUND = 1500;
  localparam int WINDOW_CYCLES = 500;

  // script operations, as written by model/gen_cases.py
  localparam int OP_LOOKUP = 1;
  localparam int OP_MEM_WRITE = 2;
  localparam int OP_MEM_CHECK = 3;
  localparam int OP_INV = 4;
  localparam int OP_INV_WAIT = 5;
  localparam int OP_REG_WRITE = 6;
  localparam int OP_REG_READ = 7;
  localparam int OP_ERR_SET = 8;
  localparam int OP_L2_FREEZE = 9;
  localparam int OP_WAIT_ALL = 10;
  localparam int OP_WAIT = 11;
  localparam int OP_EXPECT_PENDING = 12;
  localparam int OP_L2_MARK = 13;
  localparam int OP_PTCR = 14;
  localparam int OP_END = 15;
  localparam int OP_CHECK_COUNTERS = 16;
  localparam int OP_CLEAR_COUNTERS = 17;

  // named values in tests/cases/params.hex
  localparam int P_PTCR_MAIN = 0;
  localparam int P_PTCR_ALT = 1;
  localparam int P_WORK_PAGE = 2;
  localparam int P_STRESS_PAGE_A = 3;
  localparam int P_STRESS_PAGE_B = 4;
  localparam int P_STRESS_4K = 5;
  localparam int P_WALK_PAGE_LPID2 = 6;
  localparam int P_INV_PAGE_LPID1 = 7;
  localparam int P_STREAM_WALK_PAGE = 8;
  localparam int P_STREAM_INV_PAGE = 9;
  localparam int P_REMAP_DIR_ADDR = 10;
  localparam int P_REMAP_DIR_T1 = 11;
  localparam int P_REMAP_DIR_T2 = 12;
  localparam int P_REMAP_REGION = 13;
  localparam int P_RESET_PAGE = 14;
  localparam int P_PAGE_LINES = 15;
  localparam int P_MEMORY_LINES = 16;
  localparam int P_SCRIPT_LINES = 17;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 1.111;

  // lookup ports
  logic lk_req_valid [2] = '{1'b0, 1'b0};
  logic lk_req_ready [2];
  logic [REQ_W-1:0] lk_req_data [2] = '{'0, '0};
  logic lk_rsp_valid [2];
  logic [RSP_W-1:0] lk_rsp_data [2];

  // L2 port
  logic l2_req_valid;
  logic l2_req_ready;
  logic [1:0] l2_req_op;
  logic [3:0] l2_req_id;
  logic [55:3] l2_req_addr;
  logic [63:0] l2_req_cmp;
  logic [63:0] l2_req_swap;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [3:0] l2_rsp_id;
  logic [63:0] l2_rsp_data;
  logic l2_rsp_err;

  // invalidation port
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [127:0] inv_data = '0;
  logic inv_done;

  // register port
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // scan, held off
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mmu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_ready(lk_req_ready[0]),
    .lk0_req_data(lk_req_data[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_ready(lk_req_ready[1]),
    .lk1_req_data(lk_req_data[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_data(lk_rsp_data[1]),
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
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_data(inv_data),
    .inv_done(inv_done),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mmu_tb_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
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
    .l2_rsp_err(l2_rsp_err)
  );

  // inputs from the model
  bit [63:0] params [0:31];
  bit [127:0] image [0:8191];
  bit [127:0] page_list [0:1023];
  bit [319:0] script [0:2047];
  int page_count = 0;

  string test_name = "workload";
  string test_list = "workload";
  int seed = 1;
  longint max_cycles = 100000;
  longint test_start = 0;

  // core clock, and the register clock rising with every second core rise
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle_now <= cycle_now + 1;

  // what the block has been told, as the reference walk needs it
  bit [63:0] ptcr_now = '0;
  bit [31:0] control_now = 32'h3;

  // a CONTROL write whose response the bench has not yet seen
  bit control_writing = 1'b0;
  bit [31:0] control_next = '0;

  //
  // lookup ports
  //

  typedef struct {
    bit [REQ_W-1:0] req;
    bit has_exp;
    bit [RSP_W-1:0] exp_a;
    bit has_alt;
    bit [RSP_W-1:0] exp_b;
    bit relax_chg;
    bit no_ref;
    bit expect_hit;
    bit ordered;
    int bound;
    int line;
    int reads;
    int cas;
  } item_t;

  typedef struct {
    bit busy;
    bit outstanding;
    bit in_window;
    longint accepted;
    item_t item;
    bit resident;
    bit [RSP_W-1:0] resident_seen;
    longint inv_mark;
    int reset_mark;
    longint reads_at;
    longint cas_at;
    longint tables_mark;
    bit walks_leaf;
    bit [52:0] leaf;
    bit has_leaf;
    longint own_read;
  } slot_t;

  item_t port_queue [2][$];
  slot_t slots [2][64];
  int tag_next [2] = '{0, 0};
  bit [5:0] order_queue [2][$];
  int outstanding [2] = '{0, 0};
  longint accepted_total [2] = '{0, 0};
  longint answered_total = 0;
  longint hits_seen = 0;
  longint max_latency = 0;
  int hit_latency_errors = 0;

  // counter tallies since the counters were last cleared
  longint tally_lookup [2] = '{0, 0};
  longint tally_inv = 0;
  longint cas_base = 0;
  bit counts_uncertain = 1'b0;

  // throughput window
  bit window_active = 1'b0;
  longint window_accepted = 0;
  longint window_max_latency = 0;
  longint window_responses = 0;

  // remap in progress: responses may carry the old words up to the cycle of
  // the inv_done of the next invalidation
  bit transition_open = 1'b0;
  bit transition_inv_accepted = 1'b0;

  // reset state seen at the core clock
  bit powered = 1'b0;
  int core_since_fall = 0;
  int core_high_edges = 0;
  bit slave_saw_valid = 1'b0;
  longint slave_saw_cycle = -1000000;
  longint core_fall_cycle = -1000000;
  longint core_rise_cycle = -1000000;
  int core_resets = 0;
  bit entry_activity = 1'b0;

  // invalidation port state
  bit [127:0] inv_queue [$];
  bit inv_outstanding = 1'b0;
  longint inv_accepted_cycle = 0;
  longint inv_done_cycle = 0;
  longint inv_accept_count = 0;
  longint inv_done_count = 0;
  longint inv_abandoned = 0;
  bit inv_timeout_reported = 1'b0;

  // an accepted invalidation may have restarted the walk of a lookup that is
  // still outstanding
  bit restart_possible = 1'b0;
  bit ready_check = 1'b0;

  function automatic item_t make_item(bit [39:0] epn, bit [19:0] pid, bit [11:0] lpid,
                                      bit [1:0] acc, bit priv);
    item_t item;
    item.req = request(epn, pid, lpid, 6'd0, acc, priv);
    item.has_exp = 1'b0;
    item.exp_a = '0;
    item.has_alt = 1'b0;
    item.exp_b = '0;
    item.relax_chg = 1'b0;
    item.no_ref = 1'b0;
    item.expect_hit = 1'b0;
    item.ordered = 1'b0;
    item.bound = 0;
    item.line = -1;
    item.reads = -1;
    item.cas = -1;
    return item;
  endfunction

  function automatic int free_tag(int p);
    int tag;
    for (int i = 0; i < tag_count; i++) begin
      tag = (tag_next[p] + i) % 64;
      if (!slots[p][tag].busy) begin
        tag_next[p] = (tag + 1) % 64;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void enqueue(int p, int tag, item_t item);
    item.req[REQ_TAG +: 6] = 6'(tag);
    slots[p][tag].busy = 1'b1;
    slots[p][tag].outstanding = 1'b0;
    slots[p][tag].item = item;
    port_queue[p].push_back(item);
  endfunction

  // send a lookup when a tag is free, without waiting
  function automatic bit try_send(int p, item_t item);
    int tag;
    tag = free_tag(p);
    if (tag < 0) return 1'b0;
    enqueue(p, tag, item);
    return 1'b1;
  endfunction

  task automatic send(int p, item_t item);
    int tag;
    tag = free_tag(p);
    while (tag < 0) begin
      @(posedge clk);
      tag = free_tag(p);
    end
    enqueue(p, tag, item);
  endtask

  task automatic send_tagged(int p, item_t item);
    int tag;
    tag = int'(item.req[REQ_TAG +: 6]);
    while (slots[p][tag].busy) @(posedge clk);
    enqueue(p, tag, item);
  endtask

  function automatic int pending_total();
    return outstanding[0] + outstanding[1] + port_queue[0].size() + port_queue[1].size();
  endfunction

  task automatic wait_idle(int limit = LOOKUP_TIMEOUT);
    int waited;
    waited = 0;
    while ((pending_total() != 0 || inv_queue.size() != 0 || inv_outstanding) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles: %0d and %0d lookups outstanding, %0d and %0d queued, invalidation %0d",
                     limit, outstanding[0], outstanding[1], port_queue[0].size(), port_queue[1].size(),
                     inv_outstanding));
      -> report_request;
    end
  endtask

  // one place lists the outstanding lookups, since the waits above are
  // copied into every test that calls them
  event report_request;
  always @(report_request) report_outstanding();

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < tag_count; t++) begin
        if (slots[p][t].outstanding && shown < 8) begin
          $display("  outstanding: %s", describe(p, slots[p][t].item, cycle_now - slots[p][t].accepted));
          shown++;
        end
      end
    end
  endfunction

  function automatic string describe(int p, item_t item, longint latency);
    bit [REQ_W-1:0] r;
    r = item.req;
    return $sformatf("port %0d tag %0d lpid %0d pid %0d epn %h acc %0d priv %0d, %0d cycles%s", p,
                     r[REQ_TAG +: 6], r[REQ_LPID +: 12], r[REQ_PID +: 20], r[REQ_EPN +: 40],
                     r[REQ_ACC +: 2], r[REQ_PRIV], latency,
                     item.line >= 0 ? $sformatf(", script line %0d", item.line + 2) : "");
  endfunction

  function automatic string show_rsp(bit [RSP_W-1:0] rsp);
    return $sformatf("status %0d rpn %h size %0d perm %h ref %0d chg %0d att %h tag %0d",
                     rsp[RSP_STATUS +: 2], rsp[RSP_RPN +: 44], rsp[RSP_SIZE +: 2], rsp[RSP_PERM +: 4],
                     rsp[RSP_REF], rsp[RSP_CHG], rsp[RSP_ATT +: 6], rsp[RSP_TAG +: 6]);
  endfunction

  // why a response does not fit a walk, or "" when it fits
  function automatic string mismatch(bit [RSP_W-1:0] rsp, walk_t w, bit [1:0] acc, bit current);
    if (rsp[RSP_STATUS +: 2] != w.status) return "status";
    if (w.status != ST_OK) return "";
    if (rsp[RSP_RPN +: 44] != w.rpn) return "rpn";
    if (rsp[RSP_SIZE +: 2] != w.size) return "size";
    if (rsp[RSP_PERM +: 4] != w.perm) return "perm";
    if (rsp[RSP_ATT +: 6] != w.att) return "att";
    if (!rsp[RSP_REF]) return "ref clear in a translation";
    if (acc == ACC_STORE && !rsp[RSP_CHG]) return "chg clear for a store";
    if (current) begin
      if (!w.r_bit) return "R not set in memory";
      if (acc == ACC_STORE && !w.c_bit) return "C not set in memory after a store";
      if (rsp[RSP_CHG] && !w.c_bit) return "chg set but C clear in memory";
    end
    return "";
  endfunction

  // responses that carried a translation from before a remap
  int old_answers = 0;

  function automatic bit [RSP_W-1:0] old_walk_response(bit [RSP_W-1:0] rsp, walk_t w, bit [1:0] acc);
    return response(rsp[RSP_TAG +: 6], w, acc);
  endfunction

  function automatic void check_reference(int p, item_t item, bit [RSP_W-1:0] rsp, bit old_ok,
                                          longint accepted, longint latency);
    bit [REQ_W-1:0] r;
    walk_t now_walk;
    walk_t old_walk;
    string why_now;
    string why_old;
    bit [1:0] acc;
    r = item.req;
    acc = r[REQ_ACC +: 2];
    now_walk = walk(ptcr_now, r[REQ_EPN +: 40], r[REQ_PID +: 20], r[REQ_LPID +: 12], acc, r[REQ_PRIV], 1'b0);
    why_now = mismatch(rsp, now_walk, acc, 1'b1);
    if (why_now == "") return;
    why_old = "no old translation allowed";
    if (old_ok) begin
      old_walk = walk(ptcr_now, r[REQ_EPN +: 40], r[REQ_PID +: 20], r[REQ_LPID +: 12], acc, r[REQ_PRIV], 1'b1);
      why_old = mismatch(rsp, old_walk, acc, 1'b0);
      if (why_old == "") begin
        if (mismatch(old_walk_response(rsp, old_walk, acc), now_walk, acc, 1'b0) != "") old_answers++;
        return;
      end
      if (rsp[RSP_STATUS +: 2] == ST_MCHECK && error_on_path(old_walk, accepted, cycle_now)) return;
    end
    if (rsp[RSP_STATUS +: 2] == ST_MCHECK && error_on_path(now_walk, accepted, cycle_now)) return;
    fail($sformatf("%s: %s, seen %s, expected %s (%s)", describe(p, item, latency), why_now, show_rsp(rsp),
                   show_rsp(response(rsp[RSP_TAG +: 6], now_walk, acc)), why_old));
  endfunction

  function automatic bit same_response(bit [RSP_W-1:0] seen, bit [RSP_W-1:0] expected, bit relax_chg);
    bit [RSP_W-1:0] mask;
    mask = '1;
    if (relax_chg) mask[RSP_CHG] = 1'b0;
    return (seen & mask) == (expected & mask);
  endfunction

  //
  // translations known to be resident
  //

  // An entry is known to be resident from the response of the walk that
  // filled it until an invalidation that may cover it, a core reset, or a
  // fill into its set while the set may be full. set_pages holds every page
  // that a set may hold, so it only grows between invalidations. A fill
  // takes the way of its own page or an invalid way while the set has held
  // no more pages than it has ways. Beyond that, any fill, a refill of an
  // earlier page included, may take the pseudo-LRU victim, which can be any
  // page of the set but the last one used.
  bit [RSP_W-1:0] resident_rsp [bit [71:0]];
  bit [71:0] set_pages [BANKS * SETS][$];
  longint set_fill_cycle [BANKS * SETS];

  // page tables changed by a remap or a PTCR write
  longint tables_epoch = 0;

  // lookups that may walk, counted by the word of their leaf, and the cycle
  // in which the last of them was answered
  int leaf_walkers [bit [52:0]];
  longint leaf_walk_end [bit [52:0]];

  // the last fill that may have evicted a page
  longint evicted_cycle [bit [71:0]];

  // A fill of another page of the set may evict a resident page before its
  // lookup reads the set, and its response may wait in a return queue, so a
  // resident lookup is judged a while after its response.
  localparam int RESIDENT_DELAY = 40;

  typedef struct {
    int port;
    item_t item;
    bit [RSP_W-1:0] rsp;
    slot_t slot;
    longint latency;
    longint due;
  } resident_check_t;

  resident_check_t resident_checks [$];
  longint resident_checked = 0;

  function automatic bit [71:0] page_key(bit [REQ_W-1:0] r);
    return {r[REQ_LPID +: 12], r[REQ_PID +: 20], r[REQ_EPN +: 40]};
  endfunction

  function automatic void record_fill(bit [71:0] key, bit [RSP_W-1:0] rsp, bit known);
    int set_key;
    bit present;
    bit full;
    set_key = int'(key[9:0]);
    present = 1'b0;
    foreach (set_pages[set_key][i]) if (set_pages[set_key][i] == key) present = 1'b1;
    if (!present) set_pages[set_key].push_back(key);

    // An invalidation drops pages from the list at its acceptance, before
    // the bank clears them, so a fill answered while it is outstanding may
    // still have found the set full.
    full = set_pages[set_key].size() > WAYS || inv_outstanding;
    if (full) begin
      foreach (set_pages[set_key][i]) begin
        if (set_pages[set_key][i] != key) begin
          resident_rsp.delete(set_pages[set_key][i]);
          evicted_cycle[set_pages[set_key][i]] = cycle_now;
        end
      end

      // Results of two ports leave their return queues in either order, so
      // a fill answered a little earlier may have been written after this
      // one and taken its way.
      if (cycle_now - set_fill_cycle[set_key] <= RESIDENT_DELAY) begin
        known = 1'b0;
        evicted_cycle[key] = cycle_now;
      end
    end
    set_fill_cycle[set_key] = cycle_now;

    rsp[RSP_TAG +: 6] = '0;
    if (known) resident_rsp[key] = rsp;
    else resident_rsp.delete(key);
  endfunction

  // A bank clears a way of the sets that an address invalidation visits when
  // its tag matches above the larger of the two page sizes, so a 1 GB entry
  // can go with a piece of its page that the range leaves out. The pages a
  // set may hold lose only those inside the range.
  function automatic void resident_invalidate(bit [127:0] inv);
    bit [71:0] doomed [$];
    bit [71:0] key;
    bit [39:0] epn;
    bit [1:0] kind;
    bit [1:0] size;
    int shift;
    bit scope;
    bit visited;
    kind = inv[INV_KIND +: 2];
    size = inv[INV_SIZE +: 2];
    epn = inv[INV_EPN +: 40];
    case (size)
      SIZE_4K: shift = 0;
      SIZE_64K: shift = 4;
      SIZE_2M: shift = 9;
      default: shift = 18;
    endcase
    foreach (resident_rsp[k]) begin
      scope = kind == INV_ALL || (k[71:60] == inv[INV_LPID +: 12]
                                  && (kind == INV_PARTITION || k[59:40] == inv[INV_PID +: 20]));
      if (scope && kind == INV_ADDR) begin
        case (size)
          SIZE_4K: visited = k[9:0] == epn[9:0];
          SIZE_64K: visited = k[9:4] == epn[9:4];
          SIZE_2M: visited = k[9] == epn[9];
          default: visited = 1'b1;
        endcase
        if (size == SIZE_1G || resident_rsp[k][RSP_SIZE +: 2] == SIZE_1G) scope = visited && k[39:18] == epn[39:18];
        else scope = visited && k[39:10] == epn[39:10];
      end
      if (scope) doomed.push_back(k);
    end
    foreach (doomed[i]) resident_rsp.delete(doomed[i]);
    for (int s = 0; s < BANKS * SETS; s++) begin
      for (int i = set_pages[s].size() - 1; i >= 0; i--) begin
        key = set_pages[s][i];
        scope = kind == INV_ALL || (key[71:60] == inv[INV_LPID +: 12]
                                    && (kind == INV_PARTITION || (key[59:40] == inv[INV_PID +: 20]
                                        && (kind == INV_PROCESS || (key[39:0] >> shift) == (inv[INV_EPN +: 40] >> shift)))));
        if (scope) set_pages[s].delete(i);
      end
    end
  endfunction

  function automatic void resident_clear();
    resident_rsp.delete();
    for (int s = 0; s < BANKS * SETS; s++) begin
      set_pages[s] = {};
      set_fill_cycle[s] = -1000000;
    end
  endfunction

  // A lookup must hit when its page is known to be resident and allows the
  // access, and no invalidation or remap is open.
  function automatic bit resident_expected(int p, bit [REQ_W-1:0] r);
    bit [71:0] key;
    bit [RSP_W-1:0] rsp;
    bit [1:0] acc;
    key = page_key(r);
    acc = r[REQ_ACC +: 2];
    if (!powered || !rst_n || core_high_edges < RELEASE_OPEN_EDGE + 2) return 1'b0;
    if (transition_open || inv_outstanding || inv_queue.size() > 0) return 1'b0;
    if (!resident_rsp.exists(key)) return 1'b0;
    rsp = resident_rsp[key];
    if (!allowed(rsp[RSP_PERM +: 4], acc, r[REQ_PRIV])) return 1'b0;
    if (acc == ACC_STORE && !rsp[RSP_CHG]) return 1'b0;
    for (int q = 0; q < 2; q++) begin
      for (int t = 0; t < tag_count; t++) begin
        if (slots[q][t].outstanding && slots[q][t].tables_mark != tables_epoch) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a resident page answers from the bank, so no walk reads its leaf
  function automatic void check_resident(int p, item_t item, bit [RSP_W-1:0] rsp, slot_t slot, longint latency);
    bit [71:0] key;
    bit [RSP_W-1:0] kept;
    bit [RSP_W-1:0] mask;
    bit [REQ_W-1:0] r;
    r = item.req;
    key = page_key(r);
    if (slot.inv_mark != inv_accept_count || slot.reset_mark != core_resets) return;
    if (!resident_rsp.exists(key)) return;
    if (evicted_cycle.exists(key) && evicted_cycle[key] >= slot.accepted) return;
    kept = resident_rsp[key];
    resident_checked++;
    mask = '0;
    mask[RSP_USED-1:RSP_RPN] = '1;
    if (!kept[RSP_CHG] || !slot.resident_seen[RSP_CHG]) mask[RSP_CHG] = 1'b0;
    if (rsp[RSP_STATUS +: 2] != ST_OK || (rsp & mask) != (kept & mask)) begin
      fail($sformatf("%s: resident page answered %s, installed %s", describe(p, item, latency), show_rsp(rsp),
                     show_rsp(kept)));
      return;
    end
    if (slot.own_read < 0) return;
    if (leaf_walk_end.exists(slot.leaf) && leaf_walk_end[slot.leaf] >= slot.accepted) return;
    fail($sformatf("%s: resident page walked, its leaf was read in cycle %0d", describe(p, item, latency),
                   slot.own_read));
  endfunction

  // Pieces of one large page share a leaf, and a lookup that finds its page
  // evicted reads it too, so a read is laid to resident lookups only when no
  // other lookup of the leaf is outstanding and all of them are of one page.
  function automatic void note_leaf_read(bit [52:0] addr);
    bit [71:0] key;
    bit found;
    bit alone;
    if (leaf_walkers.exists(addr) && leaf_walkers[addr] > 0) return;
    found = 1'b0;
    alone = 1'b1;
    key = '0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < tag_count; t++) begin
        if (slots[p][t].outstanding && slots[p][t].resident && slots[p][t].has_leaf && slots[p][t].leaf == addr) begin
          if (found && page_key(slots[p][t].item.req) != key) alone = 1'b0;
          key = page_key(slots[p][t].item.req);
          found = 1'b1;
        end
      end
    end
    if (!found || !alone) return;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < tag_count; t++) begin
        if (slots[p][t].outstanding && slots[p][t].resident && slots[p][t].has_leaf && slots[p][t].leaf == addr)
          slots[p][t].own_read = cycle_now;
      end
    end
  endfunction

  function automatic void leaf_walk_done(int p, int tag);
    bit [52:0] leaf;
    if (!slots[p][tag].walks_leaf) return;
    leaf = slots[p][tag].leaf;
    if (leaf_walkers.exists(leaf) && leaf_walkers[leaf] > 0) leaf_walkers[leaf]--;
    leaf_walk_end[leaf] = cycle_now;
    slots[p][tag].walks_leaf = 1'b0;
  endfunction

  function automatic void check_response(int p, bit [RSP_W-1:0] rsp);
    bit [5:0] tag;
    item_t item;
    longint latency;
    tag = rsp[RSP_TAG +: 6];
    if (rsp[RSP_W-1:RSP_USED] != '0) fail($sformatf("port %0d response bits 79:66 not zero: %h", p, rsp));
    if (!slots[p][tag].outstanding) begin
      fail($sformatf("port %0d response for tag %0d with no request outstanding: %s", p, tag, show_rsp(rsp)));
      return;
    end
    item = slots[p][tag].item;
    latency = cycle_now - slots[p][tag].accepted;

    if (latency < HIT_LATENCY) fail($sformatf("%s: response faster than a hit", describe(p, item, latency)));
    if (item.expect_hit && latency != HIT_LATENCY) begin
      hit_latency_errors++;
      if (hit_latency_errors <= 3)
        fail($sformatf("%s: a hit must answer in %0d cycles", describe(p, item, latency), HIT_LATENCY));
    end
    if (item.bound > 0 && latency > item.bound)
      fail($sformatf("%s: answered after more than %0d cycles", describe(p, item, latency), item.bound));
    if (item.ordered) begin
      if (order_queue[p].size() == 0 || order_queue[p][0] != tag)
        fail($sformatf("%s: hit returned out of order", describe(p, item, latency)));
      else
        void'(order_queue[p].pop_front());
    end
    if (rsp[RSP_STATUS +: 2] != ST_OK && rsp[63:6] != '0)
      fail($sformatf("%s: bits 63:6 not zero with status %0d", describe(p, item, latency), rsp[RSP_STATUS +: 2]));

    if (item.has_exp) begin
      if (!same_response(rsp, item.exp_a, item.relax_chg)
          && !(item.has_alt && same_response(rsp, item.exp_b, item.relax_chg)))
        fail($sformatf("%s: seen %s, model expects %s", describe(p, item, latency), show_rsp(rsp),
                       show_rsp(item.exp_a)));
    end
    if (!item.no_ref) check_reference(p, item, rsp, transition_open, slots[p][tag].accepted, latency);

    // L2 requests of a lookup answered alone
    if (item.reads >= 0 && l2_reads - slots[p][tag].reads_at != item.reads)
      fail($sformatf("%s: %0d L2 reads, the caches allow exactly %0d", describe(p, item, latency),
                     l2_reads - slots[p][tag].reads_at, item.reads));
    if (item.cas >= 0 && l2_cas - slots[p][tag].cas_at != item.cas)
      fail($sformatf("%s: %0d compare-and-swap requests, expected %0d", describe(p, item, latency),
                     l2_cas - slots[p][tag].cas_at, item.cas));

    // resident pages, and what the response installed
    if (slots[p][tag].resident && slots[p][tag].inv_mark == inv_accept_count && slots[p][tag].reset_mark == core_resets)
      resident_checks.push_back('{p, item, rsp, slots[p][tag], latency, cycle_now + RESIDENT_DELAY});
    leaf_walk_done(p, tag);
    if (rsp[RSP_STATUS +: 2] == ST_OK)
      record_fill(page_key(item.req), rsp, slots[p][tag].inv_mark == inv_accept_count && !inv_outstanding
                  && slots[p][tag].reset_mark == core_resets && !transition_open
                  && slots[p][tag].tables_mark == tables_epoch);

    if (latency == HIT_LATENCY) hits_seen++;
    if (latency > max_latency) max_latency = latency;
    if (slots[p][tag].in_window) begin
      window_responses++;
      if (latency > window_max_latency) window_max_latency = latency;
    end
    answered_total++;
    slots[p][tag].busy = 1'b0;
    slots[p][tag].outstanding = 1'b0;
    outstanding[p]--;
  endfunction

  function automatic void accept_lookup(int p);
    item_t item;
    bit [5:0] tag;
    walk_t w;
    item = port_queue[p].pop_front();
    tag = item.req[REQ_TAG +: 6];
    if (!slots[p][tag].busy || slots[p][tag].outstanding) fail($sformatf("bench: tag %0d of port %0d in use", tag, p));
    slots[p][tag].resident = resident_expected(p, item.req);
    if (slots[p][tag].resident) slots[p][tag].resident_seen = resident_rsp[page_key(item.req)];
    slots[p][tag].outstanding = 1'b1;
    slots[p][tag].accepted = cycle_now;
    slots[p][tag].in_window = window_active;
    slots[p][tag].inv_mark = inv_accept_count;
    slots[p][tag].reset_mark = core_resets;
    slots[p][tag].reads_at = l2_reads;
    slots[p][tag].cas_at = l2_cas;
    slots[p][tag].tables_mark = tables_epoch;
    slots[p][tag].walks_leaf = 1'b0;
    slots[p][tag].own_read = -1;
    w = walk(ptcr_now, item.req[REQ_EPN +: 40], item.req[REQ_PID +: 20], item.req[REQ_LPID +: 12],
             item.req[REQ_ACC +: 2], item.req[REQ_PRIV], 1'b0);
    slots[p][tag].has_leaf = w.has_leaf;
    slots[p][tag].leaf = w.leaf;
    if (w.has_leaf && !slots[p][tag].resident) begin
      slots[p][tag].walks_leaf = 1'b1;
      if (!leaf_walkers.exists(w.leaf)) leaf_walkers[w.leaf] = 0;
      leaf_walkers[w.leaf]++;
    end
    if (item.ordered) order_queue[p].push_back(tag);
    outstanding[p]++;
    accepted_total[p]++;
    if (control_now[1]) tally_lookup[p]++;
    if (window_active) window_accepted++;
  endfunction

  // a core reset drops every lookup that was accepted
  function automatic void abandon_lookups();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < tag_count; t++) begin
        if (slots[p][t].outstanding) begin
          leaf_walk_done(p, t);
          slots[p][t].busy = 1'b0;
          slots[p][t].outstanding = 1'b0;
        end
      end
      outstanding[p] = 0;
      order_queue[p] = {};
    end
  endfunction

  //
  // remaps of the page tables
  //

  function automatic void remap(bit [63:0] byte_addr, bit [63:0] data);
    if (!transition_open) old_words.delete();
    if (!old_words.exists(byte_addr[55:3])) old_words[byte_addr[55:3]] = read_word(byte_addr[55:3], 1'b0);
    memory[byte_addr[55:3]] = data;
    tables_epoch++;
    transition_open = 1'b1;
    transition_inv_accepted = 1'b0;
  endfunction

  //
  // monitors and drivers at the core clock
  //

  // the logic behind a port is in reset from this edge after rst_n falls
  // until the edge before a transfer can be taken after it rises
  function automatic bit core_closed_at(int closed_edge);
    return core_since_fall >= closed_edge && (!rst_n || core_high_edges < RELEASE_OPEN_EDGE);
  endfunction

  function automatic string core_edge();
    if (!rst_n) return $sformatf("at edge %0d after rst_n fell", core_since_fall);
    return $sformatf("at edge %0d after rst_n rose", core_high_edges);
  endfunction

  function automatic string axi_edge();
    if (!axi_rst_n) return $sformatf("at axi_clk edge %0d after axi_rst_n fell", axi_since_fall);
    return $sformatf("at axi_clk edge %0d after axi_rst_n rose", axi_high_edges);
  endfunction

  always @(posedge clk) begin
    // reset state
    if (!rst_n) begin
      if (core_high_edges != 0 || core_since_fall == 0) begin
        core_since_fall = 0;
        core_fall_cycle = cycle_now;
        slave_saw_valid = 1'b0;
      end
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_rise_cycle = cycle_now;
      if (core_high_edges < 1000000) core_high_edges++;
    end
    if (core_since_fall < 1000000) core_since_fall++;
    if (!rst_n && !slave_saw_valid && core_since_fall >= SLAVE_SEES_CORE_EDGE && axi_clk) begin
      slave_saw_valid = 1'b1;
      slave_saw_cycle = cycle_now;
    end
    if (core_since_fall == TOP_RESET_EDGE && !rst_n) begin
      if (powered && pending_total() > port_queue[0].size() + port_queue[1].size()) begin
        $display("cycle %0d: core reset drops %0d lookups", cycle_now, outstanding[0] + outstanding[1]);
      end
      abandon_lookups();
      resident_clear();
      resident_checks = {};
      if (inv_outstanding) begin
        inv_outstanding = 1'b0;
        inv_abandoned++;
      end
      transition_open = 1'b0;
      transition_inv_accepted = 1'b0;
      ptcr_now = '0;
      control_now = 32'h3;
      tally_lookup[0] = 0;
      tally_lookup[1] = 0;
      tally_inv = 0;
      cas_base = l2_cas;
      counts_uncertain = entry_activity;
      entry_activity = 1'b0;
      powered = 1'b1;
      core_resets++;
    end

    // lookup ports
    for (int p = 0; p < 2; p++) begin
      if (lk_req_valid[p] && lk_req_ready[p] && port_queue[p].size() > 0) begin
        if (powered && core_closed_at(LOOKUP_CLOSED_EDGE))
          fail($sformatf("port %0d accepted a lookup while the core is in reset, %s", p, core_edge()));
        if (!rst_n) entry_activity = 1'b1;
        accept_lookup(p);
      end
      if (lk_rsp_valid[p] && powered) begin
        if (core_closed_at(TOP_RESET_EDGE))
          fail($sformatf("port %0d response while the core is in reset, %s", p, core_edge()));
        else check_response(p, lk_rsp_data[p]);
      end
      if (port_queue[p].size() > 0) begin
        lk_req_valid[p] <= 1'b1;
        lk_req_data[p] <= port_queue[p][0].req;
      end else begin
        lk_req_valid[p] <= 1'b0;
        lk_req_data[p] <= {REQ_W{1'b1}};
      end
    end

    // invalidation port
    if (powered) begin
      if (inv_done) begin
        if (core_closed_at(TOP_RESET_EDGE)) fail($sformatf("inv_done while the core is in reset, %s", core_edge()));
        else if (!inv_outstanding) fail("inv_done with no invalidation outstanding");
        else begin
          inv_outstanding = 1'b0;
          inv_done_count++;
          inv_done_cycle = cycle_now;
          if (control_now[1]) tally_inv++;
          if (transition_inv_accepted) begin
            transition_open = 1'b0;
            transition_inv_accepted = 1'b0;
          end
        end
      end
      if (inv_outstanding && inv_ready && rst_n)
        fail($sformatf("inv_ready high while the invalidation accepted in cycle %0d is not done", inv_accepted_cycle));
      if (outstanding[0] + outstanding[1] == 0) restart_possible = 1'b0;
      if (ready_check && !inv_outstanding && !inv_ready && !restart_possible && rst_n && core_high_edges > RELEASE_OPEN_EDGE + 4
          && cycle_now > inv_done_cycle)
        fail($sformatf("inv_ready low with no invalidation outstanding and no walk restarted, %0d cycles after inv_done",
                       cycle_now - inv_done_cycle));
      if (inv_outstanding && !inv_timeout_reported && cycle_now - inv_accepted_cycle > INV_TIMEOUT) begin
        fail("invalidation not done in time");
        inv_timeout_reported = 1'b1;
      end
    end
    if (inv_valid && inv_ready && inv_queue.size() > 0) begin
      if (powered && core_closed_at(LOOKUP_CLOSED_EDGE)) fail($sformatf("invalidation accepted while the core is in reset, %s", core_edge()));
      if (!rst_n) entry_activity = 1'b1;
      for (int q = 0; q < 2; q++) begin
        for (int t = 0; t < tag_count; t++) begin
          if (slots[q][t].outstanding && (inv_queue[0][INV_KIND +: 2] == INV_ALL
              || (slots[q][t].item.req[REQ_LPID +: 12] == inv_queue[0][INV_LPID +: 12]
                  && (inv_queue[0][INV_KIND +: 2] == INV_PARTITION
                      || slots[q][t].item.req[REQ_PID +: 20] == inv_queue[0][INV_PID +: 20]))))
            restart_possible = 1'b1;
        end
      end
      resident_invalidate(inv_queue.pop_front());
      inv_outstanding = 1'b1;
      inv_accepted_cycle = cycle_now;
      inv_accept_count++;
      if (transition_open) transition_inv_accepted = 1'b1;
    end
    if (inv_queue.size() > 0) begin
      inv_valid <= 1'b1;
      inv_data <= inv_queue[0];
    end else begin
      inv_valid <= 1'b0;
      inv_data <= '1;
    end

    // L2 port
    if (powered) begin
      if (core_closed_at(L2_REQ_CLOSED_EDGE) && l2_req_valid && l2_req_ready)
        fail($sformatf("L2 request taken while the core is in reset, %s", core_edge()));
      if (core_closed_at(L2_RSP_CLOSED_EDGE) && l2_rsp_valid && l2_rsp_ready)
        fail($sformatf("L2 response taken while the core is in reset, %s", core_edge()));
      if (!rst_n && l2_req_valid && l2_req_ready) entry_activity = 1'b1;
      if (l2_req_valid && l2_req_ready && l2_req_op == L2_READ) note_leaf_read(l2_req_addr);
      if (rst_n && core_high_edges >= RELEASE_OPEN_EDGE && !l2_rsp_ready) fail("l2_rsp_ready low out of reset");

      // readies are up at the first edge after a core reset
      if (rst_n && core_high_edges == RELEASE_OPEN_EDGE) begin
        if (!lk_req_ready[0] || !lk_req_ready[1] || (!inv_ready && !inv_outstanding))
          fail($sformatf("readies not high at edge %0d after the core reset: %0d %0d %0d", RELEASE_OPEN_EDGE,
                         lk_req_ready[0], lk_req_ready[1], inv_ready));
      end

      // register port, at the edges of axi_clk
      if (axi_clk && ((!rst_n && slave_saw_valid && cycle_now > slave_saw_cycle)
                      || (rst_n && core_high_edges < RELEASE_OPEN_EDGE))) begin
        if (s_axi_awvalid && s_axi_awready) fail($sformatf("AXI write address accepted while the core is in reset, %s", core_edge()));
        if (s_axi_wvalid && s_axi_wready) fail($sformatf("AXI write data accepted while the core is in reset, %s", core_edge()));
        if (s_axi_arvalid && s_axi_arready) fail($sformatf("AXI read address accepted while the core is in reset, %s", core_edge()));
      end
    end

    while (resident_checks.size() > 0 && resident_checks[0].due <= cycle_now) begin
      check_resident(resident_checks[0].port, resident_checks[0].item, resident_checks[0].rsp, resident_checks[0].slot,
                     resident_checks[0].latency);
      void'(resident_checks.pop_front());
    end

    // lookups that never return
    if (cycle_now % 256 == 0) begin
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < tag_count; t++) begin
          if (slots[p][t].outstanding && cycle_now - slots[p][t].accepted > LOOKUP_TIMEOUT) begin
            fail($sformatf("%s: no response", describe(p, slots[p][t].item, cycle_now - slots[p][t].accepted)));
            slots[p][t].busy = 1'b0;
            slots[p][t].outstanding = 1'b0;
            outstanding[p]--;
          end
        end
      end
    end

    if (cycle_now - test_start > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  //
  // AXI4-Lite master and monitor
  //

  typedef struct {
    bit done;
    bit [1:0] resp;
    bit [31:0] data;
    longint accepted;
    longint started;
    longint first_valid;
    bit must_fail;
  } axi_result_t;

  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  int axi_since_fall = 0;
  int axi_high_edges = 0;
  bit axi_powered = 1'b0;
  longint axi_aw_count = 0;
  longint axi_w_count = 0;
  longint axi_b_count = 0;
  longint axi_ar_count = 0;
  longint axi_r_count = 0;
  logic axi_b_held = 1'b0;
  logic [1:0] axi_b_resp_held = '0;
  logic axi_r_held = 1'b0;
  logic [33:0] axi_r_held_value = '0;
  int slverr_required = 0;
  int slverr_across = 0;

  always @(posedge axi_clk) begin
    bit axi_closed;
    bit axi_quiet;
    if (!axi_rst_n) begin
      if (axi_high_edges != 0 || axi_since_fall == 0) axi_since_fall = 0;
      axi_high_edges = 0;
    end else if (axi_high_edges < 1000000) begin
      axi_high_edges++;
    end
    if (axi_since_fall < 1000000) axi_since_fall++;
    axi_closed = axi_since_fall >= AXI_CLOSED_EDGE && (!axi_rst_n || axi_high_edges < AXI_RELEASE_OPEN_EDGE);
    axi_quiet = axi_since_fall <= AXI_SLAVE_RESET_EDGE || !axi_rst_n || axi_high_edges < AXI_RELEASE_OPEN_EDGE;
    if (axi_since_fall == AXI_SLAVE_RESET_EDGE) begin
      axi_powered = 1'b1;
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
    end

    if (axi_powered) begin
      if (axi_closed) begin
        if (s_axi_awvalid && s_axi_awready) fail($sformatf("AXI write address accepted during AXI reset, %s", axi_edge()));
        if (s_axi_wvalid && s_axi_wready) fail($sformatf("AXI write data accepted during AXI reset, %s", axi_edge()));
        if (s_axi_arvalid && s_axi_arready) fail($sformatf("AXI read address accepted during AXI reset, %s", axi_edge()));
      end
      if (axi_since_fall > AXI_SLAVE_RESET_EDGE && (!axi_rst_n || axi_high_edges < AXI_RELEASE_OPEN_EDGE)
          && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI response valid during AXI reset, %s", axi_edge()));
      if (!axi_quiet) begin
        if (axi_b_held && (!s_axi_bvalid || s_axi_bresp != axi_b_resp_held)) fail("AXI write response changed before its handshake");
        if (axi_r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != axi_r_held_value))
          fail("AXI read response changed before its handshake");
      end
      if (s_axi_awvalid && s_axi_awready) axi_aw_count++;
      if (s_axi_wvalid && s_axi_wready) axi_w_count++;
      if (s_axi_arvalid && s_axi_arready) axi_ar_count++;
      if (s_axi_bvalid && s_axi_bready) begin
        axi_b_count++;
        if (axi_b_count > axi_aw_count || axi_b_count > axi_w_count) fail("AXI write response with no write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        axi_r_count++;
        if (axi_r_count > axi_ar_count) fail("AXI read response with no read");
      end
    end
    axi_b_held <= !axi_quiet && s_axi_bvalid && !s_axi_bready;
    axi_b_resp_held <= s_axi_bresp;
    axi_r_held <= !axi_quiet && s_axi_rvalid && !s_axi_rready;
    axi_r_held_value <= {s_axi_rresp, s_axi_rdata};
  end

  // SLVERR is required for a transfer taken before the slave saw the core
  // reset when its response first shows at a later edge of axi_clk
  function automatic bit crossed_core_reset(longint accepted, longint first_valid);
    return accepted <= slave_saw_cycle && first_valid >= slave_saw_cycle + 2;
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    return addr <= REG_CNT_INV && addr[1:0] == 2'b00;
  endfunction

  // A transfer whose first handshake follows the end of the core reset must
  // be served, since the readies stay low for as long as the core is in reset.
  function automatic void check_served(string what, bit [11:0] addr, axi_result_t result);
    if (!result.done) return;
    if (result.accepted <= core_fall_cycle && result.first_valid > core_fall_cycle && result.resp == RESP_SLVERR)
      slverr_across++;
    if (mapped(addr) && result.resp == RESP_SLVERR && core_rise_cycle > core_fall_cycle
        && result.started > core_rise_cycle)
      fail($sformatf("AXI %s of %h accepted %0d cycles after the core reset ended answered SLVERR", what, addr,
                     result.accepted - core_rise_cycle));
  endfunction

  // The master samples at the rising edge and drives a little after it,
  // because the simulator runs a resumed task ahead of the clocked logic.
  task automatic axi_settle();
    #(period_ns * 0.1);
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output axi_result_t result);
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    int waited;
    result.done = 1'b0;
    result.resp = '0;
    result.data = '0;
    result.accepted = 0;
    result.started = 0;
    result.first_valid = 0;
    result.must_fail = 1'b0;
    while (axi_write_busy) @(posedge axi_clk);
    axi_write_busy = 1'b1;
    aw_delay = chance(30) ? between(1, 3) : 0;
    w_delay = chance(30) ? between(1, 3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    @(posedge axi_clk);
    while (!axi_rst_n) @(posedge axi_clk);
    axi_settle();
    forever begin
      if (!aw_done && aw_delay == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_awprot = 3'(below(8));
      end
      if (!w_done && w_delay == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
      end
      aw_delay--;
      w_delay--;
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if ((aw_done || w_done) && result.started == 0) result.started = cycle_now;
      if (aw_done && w_done && result.accepted == 0) result.accepted = cycle_now;
      axi_settle();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (aw_done && w_done) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        break;
      end
    end
    if (aw_done && w_done && axi_rst_n) begin
      waited = 0;
      s_axi_bready = chance(70);
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n) break;
        if (s_axi_bvalid && result.first_valid == 0) result.first_valid = cycle_now;
        if (s_axi_bvalid && s_axi_bready) begin
          result.done = 1'b1;
          result.resp = s_axi_bresp;
          break;
        end
        axi_settle();
        s_axi_bready = chance(70);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %h got no response", addr));
          break;
        end
      end
    end
    if (axi_rst_n) axi_settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (result.done && crossed_core_reset(result.accepted, result.first_valid)) begin
      result.must_fail = 1'b1;
      slverr_required++;
      if (result.resp != RESP_SLVERR)
        fail($sformatf("AXI write to %h across a core reset answered %0d, not SLVERR", addr, result.resp));
    end
    check_served("write", addr, result);
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] addr, output axi_result_t result);
    int waited;
    bit ar_done;
    result.done = 1'b0;
    result.resp = '0;
    result.data = '0;
    result.accepted = 0;
    result.started = 0;
    result.first_valid = 0;
    result.must_fail = 1'b0;
    while (axi_read_busy) @(posedge axi_clk);
    axi_read_busy = 1'b1;
    ar_done = 1'b0;
    waited = 0;
    @(posedge axi_clk);
    while (!axi_rst_n) @(posedge axi_clk);
    axi_settle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(below(8));
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (s_axi_arready) begin
        ar_done = 1'b1;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", addr));
        break;
      end
    end
    if (ar_done) begin
      result.accepted = cycle_now;
      result.started = cycle_now;
      waited = 0;
      axi_settle();
      s_axi_arvalid = 1'b0;
      s_axi_rready = chance(70);
      forever begin
        @(posedge axi_clk);
        if (!axi_rst_n) break;
        if (s_axi_rvalid && result.first_valid == 0) result.first_valid = cycle_now;
        if (s_axi_rvalid && s_axi_rready) begin
          result.done = 1'b1;
          result.resp = s_axi_rresp;
          result.data = s_axi_rdata;
          break;
        end
        axi_settle();
        s_axi_rready = chance(70);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %h got no response", addr));
          break;
        end
      end
    end
    if (axi_rst_n) axi_settle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (result.done && crossed_core_reset(result.accepted, result.first_valid)) begin
      result.must_fail = 1'b1;
      slverr_required++;
      if (result.resp != RESP_SLVERR)
        fail($sformatf("AXI read of %h across a core reset answered %0d, not SLVERR", addr, result.resp));
      else if (result.data != 0)
        fail($sformatf("AXI read of %h across a core reset returned %h with SLVERR", addr, result.data));
    end
    check_served("read", addr, result);
    axi_read_busy = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    axi_result_t result;
    if (addr == REG_CONTROL) begin
      control_next = data;
      control_writing = 1'b1;
    end
    axi_write(addr, data, strb, result);
    if (!result.done) fail($sformatf("register write to %h not done", addr));
    else if (result.resp != RESP_OKAY) fail($sformatf("register write to %h answered %0d", addr, result.resp));
    if (addr == REG_CONTROL) begin
      control_now = data;
      control_writing = 1'b0;
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    axi_result_t result;
    axi_read(addr, result);
    if (!result.done) fail($sformatf("register read of %h not done", addr));
    else if (result.resp != RESP_OKAY) fail($sformatf("register read of %h answered %0d", addr, result.resp));
    data = result.data;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = '1, string what = "");
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h %s", addr, data, expected, mask, what));
  endtask

  task automatic set_ptcr(bit [63:0] value);
    reg_write(REG_PTCR_LO, value[31:0]);
    reg_write(REG_PTCR_HI, value[63:32]);
    ptcr_now = value;
    tables_epoch++;
  endtask

  task automatic clear_counters();
    for (int addr = REG_CNT_LOOKUP0; addr <= REG_CNT_INV; addr += 4) reg_write(12'(addr), 32'hffff_ffff);
    tally_lookup[0] = 0;
    tally_lookup[1] = 0;
    tally_inv = 0;
    cas_base = l2_cas;
    counts_uncertain = 1'b0;
  endtask

  // counters against the bench's own tallies, with no traffic in flight
  task automatic check_counters(string when);
    bit [31:0] lookup0;
    bit [31:0] lookup1;
    bit [31:0] hit;
    bit [31:0] miss;
    bit [31:0] walks;
    bit [31:0] faults;
    bit [31:0] cas;
    bit [31:0] invs;
    reg_read(REG_CNT_LOOKUP0, lookup0);
    reg_read(REG_CNT_LOOKUP1, lookup1);
    reg_read(REG_CNT_HIT, hit);
    reg_read(REG_CNT_MISS, miss);
    reg_read(REG_CNT_WALK, walks);
    reg_read(REG_CNT_FAULT, faults);
    reg_read(REG_CNT_CAS, cas);
    reg_read(REG_CNT_INV, invs);
    $display("cycle %0d: counters %s: lookups %0d %0d, hits %0d, misses %0d, walks %0d, faults %0d, cas %0d, invalidations %0d",
             cycle_now, when, lookup0, lookup1, hit, miss, walks, faults, cas, invs);
    if (64'(hit) + 64'(miss) != 64'(lookup0) + 64'(lookup1))
      fail($sformatf("counters %s: hits %0d and misses %0d do not add up to the lookups %0d", when, hit, miss,
                     lookup0 + lookup1));
    if (faults > walks) fail($sformatf("counters %s: more faults than walks", when));
    if (counts_uncertain) begin
      $display("counters %s: a transfer was accepted as a reset began, exact counts not checked", when);
      return;
    end
    if (lookup0 != tally_lookup[0] || lookup1 != tally_lookup[1])
      fail($sformatf("counters %s: lookups %0d %0d, accepted %0d %0d", when, lookup0, lookup1, tally_lookup[0],
                     tally_lookup[1]));
    if (cas != l2_cas - cas_base)
      fail($sformatf("counters %s: CNT_CAS %0d, the L2 took %0d", when, cas, l2_cas - cas_base));
    if (invs != tally_inv) fail($sformatf("counters %s: CNT_INV %0d, %0d done", when, invs, tally_inv));
  endtask

  //
  // invalidations
  //

  task automatic invalidate(bit [127:0] inv);
    longint count_before;
    count_before = inv_accept_count;
    inv_queue.push_back(inv);
    while (inv_accept_count == count_before) @(posedge clk);
  endtask

  task automatic wait_inv_done();
    int waited;
    waited = 0;
    while ((inv_outstanding || inv_queue.size() > 0) && waited < INV_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  //
  // resets
  //

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(below(100)) / 100.0));
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles = AXI_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(below(100)) / 100.0));
    axi_rst_n = 1'b0;
    #(2.0 * period_ns * cycles);
    axi_rst_n = 1'b1;
  endtask

  // both at their minimum lengths from one moment, so either may end first
  task automatic both_resets();
    int axi_cycles;
    axi_cycles = chance(50) ? AXI_RESET_CYCLES : AXI_RESET_CYCLES + 2;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(below(100)) / 100.0));
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      #(period_ns * CORE_RESET_CYCLES) rst_n = 1'b1;
      #(2.0 * period_ns * axi_cycles) axi_rst_n = 1'b1;
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns * (CORE_RESET_CYCLES + 0.3));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  //
  // traffic
  //

  function automatic bit [63:0] param(int index);
    return params[index];
  endfunction

  function automatic bit [39:0] page_epn(bit [63:0] ref_value);
    return ref_value[39:0];
  endfunction

  function automatic bit [19:0] page_pid(bit [63:0] ref_value);
    return ref_value[59:40];
  endfunction

  function automatic bit [11:0] page_lpid(bit [63:0] ref_value);
    return 12'(ref_value[63:60]);
  endfunction

  bit traffic_on = 1'b0;
  int traffic_percent = 50;
  int traffic_inv_permille = 0;
  int traffic_store_percent = 25;
  bit [REQ_W-1:0] recent [$];

  function automatic item_t random_item();
    bit [127:0] page;
    bit [39:0] epn;
    bit [1:0] acc;
    bit [REQ_W-1:0] req;
    int pick;
    pick = below(100);
    if (pick < 45 && recent.size() > 0) begin
      req = recent[below(recent.size())];
      epn = req[REQ_EPN +: 40];
      acc = chance(traffic_store_percent) ? ACC_STORE : 2'(below(4));
      return make_item(epn, req[REQ_PID +: 20], req[REQ_LPID +: 12], acc, bit'(below(2)));
    end
    if (pick < 55) begin
      epn = page_epn(param(P_WORK_PAGE)) | 40'(below(1 << 18));
      req = request(epn, page_pid(param(P_WORK_PAGE)), page_lpid(param(P_WORK_PAGE)), 0, 0, 0);
    end else begin
      page = page_list[below(page_count)];
      epn = page[39:0];
      case (page[73:72])
        2'd1: epn |= 40'(below(16));
        2'd2: epn |= 40'(below(512));
        2'd3: epn |= 40'(below(1 << 18));
        default: ;
      endcase
      req = request(epn, page[59:40], page[71:60], 0, 0, 0);
    end
    recent.push_back(req);
    if (recent.size() > 48) void'(recent.pop_front());
    acc = chance(traffic_store_percent) ? ACC_STORE : 2'(below(4));
    return make_item(epn, req[REQ_PID +: 20], req[REQ_LPID +: 12], acc, bit'(below(2)));
  endfunction

  function automatic bit [127:0] random_invalidation();
    bit [127:0] page;
    bit [1:0] kind;
    page = page_list[below(page_count)];
    kind = chance(70) ? INV_ADDR : 2'(below(4));
    if (kind == INV_ALL && chance(50)) kind = INV_PROCESS;
    return invalidation(kind, chance(50) ? page[73:72] : 2'(below(4)), page[39:0] | 40'(below(16)), page[59:40],
                        page[71:60]);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 2 && chance(traffic_percent)) void'(try_send(p, random_item()));
        end
        if (below(1000) < traffic_inv_permille && inv_queue.size() == 0 && !inv_outstanding)
          inv_queue.push_back(random_invalidation());
      end
    end
  end

  task automatic traffic(int cycles);
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
    traffic_on = 1'b0;
  endtask

  // registers read beside the traffic
  bit register_reads_on = 1'b0;

  initial begin
    bit [31:0] data;
    bit [31:0] earlier;
    forever begin
      @(posedge axi_clk);
      if (register_reads_on && !axi_read_busy && chance(2)) begin
        case (below(4))
          0: begin
            reg_read(REG_ID, data);
            if (data != {ID_PART, ID_VERSION, 8'(WALK_ENGINES)}) fail($sformatf("ID reads %h", data));
          end
          1: begin
            // A write beside the read may be performed before it, and its
            // response may end in the same cycle as the read's, ahead of the
            // bench's own update. Either value is then correct.
            earlier = control_now;
            reg_read(REG_CONTROL, data);
            if (data[1:0] != control_now[1:0] && data[1:0] != earlier[1:0]
                && !(control_writing && data[1:0] == control_next[1:0]))
              fail($sformatf("CONTROL reads %h, written %h", data, control_now));
          end
          2: begin
            reg_read(REG_PTCR_LO, data);
            if ((data & 32'hffff_f01f) != (ptcr_now[31:0] & 32'hffff_f01f)) fail($sformatf("PTCR_LO reads %h", data));
          end
          default: reg_read(REG_STATUS, data);
        endcase
      end
    end
  end

  //
  // tests
  //

  task automatic load_cases();
    bit [127:0] line;
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/memory.hex", image);
    $readmemh("tests/cases/pages.hex", page_list);
    $readmemh("tests/cases/directed.hex", script);
    page_count = int'(params[P_PAGE_LINES]);
    if (page_count == 0 || params[P_MEMORY_LINES] == 0 || params[P_SCRIPT_LINES] == 0) fail("test cases missing");
    memory.delete();
    for (int i = 0; i < int'(params[P_MEMORY_LINES]); i++) begin
      line = image[i];
      memory[line[119:67]] = line[63:0];
    end
  endtask

  task automatic start_up();
    l2_latency_min = 2;
    l2_latency_max = 20;
    l2_ready_percent = 80;
    power_up();
    reg_expect(REG_ID, {ID_PART, ID_VERSION, 8'(WALK_ENGINES)}, '1, "identification");
    set_ptcr(param(P_PTCR_MAIN));
  endtask

  function automatic bit [39:0] work_epn(int set_index, int bank);
    return page_epn(param(P_WORK_PAGE)) | 40'(set_index << 2) | 40'(bank);
  endfunction

  task automatic test_workload();
    bit [39:0] ws [2][32];
    bit [19:0] pid;
    bit [11:0] lpid;
    item_t item;
    bit [31:0] status;
    longint window_start;
    int stream_index [2];
    bit streaming;

    max_cycles = 60000;
    start_up();
    pid = page_pid(param(P_WORK_PAGE));
    lpid = page_lpid(param(P_WORK_PAGE));
    l2_latency_min = 4;
    l2_latency_max = 30;
    l2_ready_percent = 70;

    // working set: the fetch port on banks 0 and 1, the load-store port on 2 and 3
    for (int i = 0; i < 32; i++) begin
      ws[0][i] = work_epn(1 + i / 2, i % 2);
      ws[1][i] = work_epn(1 + i / 2, 2 + i % 2);
    end
    for (int i = 0; i < 32; i++) begin
      send(0, make_item(ws[0][i], pid, lpid, ACC_FETCH, 1'b0));
      send(1, make_item(ws[1][i], pid, lpid, ACC_STORE, 1'b0));
    end
    wait_idle();
    for (int i = 0; i < 32; i++) begin
      item = make_item(ws[0][i], pid, lpid, ACC_FETCH, 1'b0);
      item.expect_hit = 1'b1;
      send(0, item);
      item = make_item(ws[1][i], pid, lpid, i % 3 == 0 ? ACC_STORE : ACC_LOAD, 1'b0);
      item.expect_hit = 1'b1;
      send(1, item);
    end
    wait_idle();

    // eight misses held: every engine walks, the rest wait in the queue
    l2_freeze = 1'b1;
    for (int i = 0; i < 8; i++) send(i % 2, make_item(work_epn(100 + i, i % 4), pid, lpid, ACC_LOAD, 1'b0));
    repeat (60) @(posedge clk);

    // hits from both ports every cycle
    streaming = 1'b1;
    stream_index[0] = 0;
    stream_index[1] = 0;
    fork
      begin
        while (streaming) begin
          for (int p = 0; p < 2; p++) begin
            while (port_queue[p].size() < 3) begin
              item = make_item(ws[p][stream_index[p] % 32], pid, lpid,
                               p == 0 ? ACC_FETCH : (stream_index[p] % 4 == 1 ? ACC_STORE : ACC_LOAD), 1'b0);
              item.expect_hit = 1'b1;
              if (!try_send(p, item)) break;
              stream_index[p]++;
            end
          end
          @(posedge clk);
        end
      end
      begin
        repeat (40) @(posedge clk);
        window_accepted = 0;
        window_max_latency = 0;
        window_responses = 0;
        window_start = cycle_now;
        window_active = 1'b1;
        fork
          begin
            repeat (60) @(posedge clk);
            reg_read(REG_STATUS, status);
            $display("cycle %0d: STATUS %h during the window", cycle_now, status);
            if (!status[1]) fail("STATUS shows no walk in flight while eight misses wait");
            if (status[12:8] < 5'd8) fail($sformatf("STATUS shows %0d miss queue entries, eight misses wait", status[12:8]));
          end
        join_none
        repeat (WINDOW_CYCLES) @(posedge clk);
        window_active = 1'b0;
        repeat (12) @(posedge clk);
        streaming = 1'b0;
      end
    join
    l2_freeze = 1'b0;
    wait_idle();
    $display("window of %0d cycles from cycle %0d: %0d lookups accepted, %0d answered, longest latency %0d",
             WINDOW_CYCLES, window_start, window_accepted, window_responses, window_max_latency);
    $display("FIGURE lookups_per_kcycle %0d", window_accepted * 1000 / WINDOW_CYCLES);
    $display("FIGURE hit_latency_cycles %0d", window_max_latency);
    if (window_responses != window_accepted) fail("window lookups not all answered");

    // broad traffic for activity
    l2_latency_min = 2;
    l2_latency_max = 40;
    l2_ready_percent = 75;
    l2_burst_permille = 2;
    l2_burst_min = 20;
    l2_burst_max = 120;
    l2_spurious_percent = 1;
    l2_cas_fail_percent = 10;
    traffic_percent = 70;
    traffic_inv_permille = 4;
    register_reads_on = 1'b1;
    traffic(8000);
    register_reads_on = 1'b0;
    wait_idle();
    check_counters("after the workload");
  endtask

  task automatic run_script();
    bit [319:0] line;
    int op;
    bit [15:0] flags;
    item_t item;
    int p;
    bit [5:0] tag;
    bit [63:0] addr;
    bit [63:0] data;
    axi_result_t result;
    bit [1:0] expected_resp;
    longint mark;
    int count;
    count = int'(params[P_SCRIPT_LINES]);
    mark = 0;
    for (int i = 0; i < count; i++) begin
      line = script[i];
      op = int'(line[319:304]);
      flags = line[271:256];
      case (op)
        OP_LOOKUP: begin
          item.req = line[95:0];
          item.has_exp = 1'b1;
          item.exp_a = line[175:96];
          item.has_alt = flags[1];
          item.exp_b = line[255:176];
          item.relax_chg = flags[2];
          item.no_ref = flags[3];
          item.expect_hit = 1'b0;
          item.ordered = 1'b0;
          item.bound = 0;
          item.line = i;
          item.reads = -1;
          item.cas = -1;
          p = int'(flags[0]);
          tag = item.req[REQ_TAG +: 6];
          send_tagged(p, item);
          if (!flags[4]) begin
            while (slots[p][tag].busy) @(posedge clk);
          end
        end
        OP_MEM_WRITE: remap(line[63:0], line[127:64]);
        OP_MEM_CHECK: begin
          addr = line[63:0];
          data = peek(addr);
          if (data != line[127:64])
            fail($sformatf("script line %0d: memory at %h holds %h, expected %h", i + 2, addr, data, line[127:64]));
        end
        OP_INV: invalidate(line[127:0]);
        OP_INV_WAIT: wait_inv_done();
        OP_REG_WRITE: begin
          axi_write(line[11:0], line[63:32], line[67:64], result);
          expected_resp = line[129:128];
          if (!result.done) fail($sformatf("script line %0d: register write not done", i + 2));
          else if (!line[130] && result.resp != expected_resp)
            fail($sformatf("script line %0d: write to %h answered %0d, expected %0d", i + 2, line[11:0], result.resp,
                           expected_resp));
          if (result.done && result.resp == RESP_OKAY) begin
            if (line[11:0] == REG_CONTROL) control_now = line[63:32];
            for (int b = 0; b < 4; b++) begin
              if (line[64 + b] && line[11:0] == REG_PTCR_LO) ptcr_now[8 * b +: 8] = line[32 + 8 * b +: 8];
              if (line[64 + b] && line[11:0] == REG_PTCR_HI) ptcr_now[32 + 8 * b +: 8] = line[32 + 8 * b +: 8];
            end
            if (line[11:0] == REG_PTCR_LO || line[11:0] == REG_PTCR_HI) tables_epoch++;
          end
        end
        OP_REG_READ: begin
          axi_read(line[11:0], result);
          expected_resp = line[129:128];
          if (!result.done) fail($sformatf("script line %0d: register read not done", i + 2));
          else if (result.resp != expected_resp)
            fail($sformatf("script line %0d: read of %h answered %0d, expected %0d", i + 2, line[11:0], result.resp,
                           expected_resp));
          else if ((result.data & line[127:96]) != (line[63:32] & line[127:96]))
            fail($sformatf("script line %0d: register %h reads %h, expected %h under mask %h", i + 2, line[11:0],
                           result.data, line[63:32], line[127:96]));
        end
        OP_ERR_SET: begin
          addr = line[63:0];
          if (line[65:64] == 0) error_mode.delete(addr[55:3]);
          else error_mode[addr[55:3]] = line[65:64];
        end
        OP_L2_FREEZE: l2_freeze = line[0];
        OP_WAIT_ALL: wait_idle();
        OP_WAIT: repeat (int'(line[31:0])) @(posedge clk);
        OP_EXPECT_PENDING: begin
          if (!slots[line[0]][line[6:1]].outstanding)
            fail($sformatf("script line %0d: the lookup with tag %0d was answered", i + 2, line[6:1]));
        end
        OP_L2_MARK: begin
          if (line[0]) mark = l2_requests;
          else if (l2_requests != mark)
            fail($sformatf("script line %0d: %0d L2 requests while walks were disabled", i + 2, l2_requests - mark));
        end
        OP_PTCR: set_ptcr(line[63:0]);
        OP_CHECK_COUNTERS: check_counters($sformatf("at script line %0d", i + 2));
        OP_CLEAR_COUNTERS: clear_counters();
        OP_END: break;
        default: fail($sformatf("script line %0d: unknown operation %0d", i + 2, op));
      endcase
    end
  endtask

  task automatic test_directed();
    bit [31:0] data;
    max_cycles = 60000;
    l2_latency_min = 2;
    l2_latency_max = 24;
    l2_ready_percent = 75;
    l2_burst_permille = 3;
    l2_burst_min = 10;
    l2_burst_max = 60;
    power_up();
    reg_read(REG_ID, data);
    if (data[7:0] != 8'(WALK_ENGINES)) fail($sformatf("ID reports %0d walk engines, the package has %0d", data[7:0],
                                                      WALK_ENGINES));
    run_script();
    wait_idle();
  endtask

  task automatic test_random();
    max_cycles = 60000;
    start_up();
    l2_latency_min = 1;
    l2_latency_max = 50;
    l2_ready_percent = 60;
    l2_burst_permille = 3;
    l2_burst_min = 30;
    l2_burst_max = 200;
    l2_error_percent = 1;
    l2_spurious_percent = 3;
    l2_cas_fail_percent = 20;
    traffic_percent = 60;
    traffic_inv_permille = 8;
    traffic_store_percent = 35;
    register_reads_on = 1'b1;
    clear_counters();
    for (int round = 0; round < 4; round++) begin
      traffic(2500);
      // walks paused for a while: hits go on, misses wait
      reg_write(REG_CONTROL, 32'h2);
      traffic(300);
      reg_write(REG_CONTROL, 32'h3);
    end
    register_reads_on = 1'b0;
    wait_idle();
    check_counters("after random traffic");
    reg_expect(REG_ERR_STATUS, l2_errors > 0 ? 32'h4 : 32'h0, 32'h4, "L2 error bit after random errors");
    reg_write(REG_ERR_STATUS, 32'h7);
    reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "after clearing");
  endtask

  // Every reset alone and together in mid-traffic, at the minimum length,
  // with every port offering a transfer, and accesses in the first cycle after.
  bit inflight_done = 1'b0;
  bit sweep_trace = 1'b0;

  task automatic test_resets();
    axi_result_t write_result;
    axi_result_t read_result;
    axi_result_t inflight_result;
    bit [63:0] reset_ref;
    bit [31:0] data;
    int kind;
    max_cycles = 60000;
    reset_ref = param(P_RESET_PAGE);
    l2_spurious_percent = 2;

    // from power-up, every port offers a transfer during the reset
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (LOOKUP_CLOSED_EDGE) @(posedge clk);
    for (int i = 0; i < 4; i++) send(i % 2, make_item(page_epn(reset_ref) + 40'(i * 'h401), page_pid(reset_ref),
                                                        page_lpid(reset_ref), 2'(i % 3), 1'b0));
    inv_queue.push_back(invalidation(INV_ALL, 0, 0, 0, 0));
    #(period_ns * (CORE_RESET_CYCLES - LOOKUP_CLOSED_EDGE + 0.4));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fork
      axi_read(REG_CNT_LOOKUP0, read_result);
      axi_write(REG_CNT_INV, 32'h0, 4'hf, write_result);
    join
    if (read_result.resp != RESP_OKAY || write_result.resp != RESP_OKAY) fail("first register access after power-up");
    wait_idle();
    wait_inv_done();
    if (inv_done_count != 1) fail("the invalidation offered during reset was not done");
    set_ptcr(param(P_PTCR_MAIN));

    l2_latency_min = 4;
    l2_latency_max = 40;
    l2_ready_percent = 70;
    l2_cas_fail_percent = 10;
    traffic_percent = 70;
    traffic_inv_permille = 10;
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      clear_counters();
      traffic_on = 1'b1;
      repeat (between(150, 500)) @(posedge clk);

      // a register write and an invalidation in flight as the reset begins
      inflight_done = 1'b0;
      fork
        begin
          axi_write(REG_CNT_WALK, 32'h0, 4'hf, inflight_result);
          inflight_done = 1'b1;
        end
      join_none
      if (inv_queue.size() == 0 && !inv_outstanding) inv_queue.push_back(random_invalidation());
      repeat (between(0, 6)) @(posedge clk);
      $display("cycle %0d: %s reset in traffic", cycle_now, kind == 0 ? "core" : kind == 1 ? "AXI" : "core and AXI");
      case (kind)
        0: core_reset();
        1: axi_reset();
        default: both_resets();
      endcase

      // first-cycle accesses: lookups and the invalidation wait at their ports
      traffic_on = 1'b0;
      if (inv_queue.size() == 0) inv_queue.push_back(random_invalidation());
      axi_read(REG_CONTROL, read_result);
      while (!inflight_done) @(posedge clk);
      if (kind == 0 && !inflight_result.done) fail("register write across a core reset not completed");
      axi_write(REG_CNT_CAS, 32'h0, 4'hf, write_result);
      if (!read_result.done || read_result.resp != RESP_OKAY || read_result.data[1:0] != control_now[1:0])
        fail($sformatf("first register read after reset: done %0d resp %0d data %h", read_result.done,
                       read_result.resp, read_result.data));
      if (!write_result.done || write_result.resp != RESP_OKAY) fail("first register write after reset");
      wait_idle();
      wait_inv_done();

      if (kind != 1) begin
        // the core reset cleared the configuration
        reg_expect(REG_PTCR_LO, 32'h0, 32'hffff_f01f, "after core reset");
        reg_expect(REG_PTCR_HI, 32'h0, 32'h00ff_ffff, "after core reset");
        reg_expect(REG_ERR_STATUS, 32'h0, 32'h7, "after core reset");
        check_counters("after core reset");
        set_ptcr(param(P_PTCR_MAIN));
      end else begin
        // translation kept its configuration
        reg_expect(REG_PTCR_LO, ptcr_now[31:0], 32'hffff_f01f, "after AXI reset");
        reg_expect(REG_PTCR_HI, ptcr_now[63:32], 32'h00ff_ffff, "after AXI reset");
        reg_expect(REG_CONTROL, control_now, 32'h3, "after AXI reset");
      end
    end
    traffic(1000);
    wait_idle();
    if (l2_spurious == 0) fail("no response without a request was offered");
  endtask

  // A reset in each cycle of a register write and read, across the clocks.
  task automatic test_axi_sweep();
    axi_result_t write_result;
    axi_result_t read_result;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] expected;
    int kind;
    int across_before;
    max_cycles = 60000;
    start_up();
    across_before = slverr_across;
    previous = ptcr_now[31:0];
    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      kind = kind_index;
      for (int offset = 0; offset < 26; offset++) begin
        value = (32'h0010_0000 + 32'(offset) << 12) | 32'(offset % 32);
        fork
          axi_write(REG_PTCR_LO, value, 4'hf, write_result);
          axi_read(REG_PTCR_LO, read_result);
          begin
            repeat (offset) @(posedge clk);
            case (kind)
              0: core_reset();
              1: axi_reset();
              default: both_resets();
            endcase
          end
        join
        if (sweep_trace)
          $display("sweep kind %0d offset %0d: write done %0d resp %0d accepted %0d first valid %0d, read done %0d resp %0d accepted %0d first valid %0d, reset fell %0d rose %0d",
                   kind, offset, write_result.done, write_result.resp, write_result.accepted, write_result.first_valid,
                   read_result.done, read_result.resp, read_result.accepted, read_result.first_valid, core_fall_cycle,
                   core_rise_cycle);
        if (kind == 0 && (!write_result.done || !read_result.done))
          fail($sformatf("offset %0d: register transfer across a core reset not completed", offset));

        // access in the first cycle after the reset
        axi_read(REG_PTCR_LO, read_result);
        data = read_result.data & 32'hffff_f01f;
        if (!read_result.done || read_result.resp != RESP_OKAY) fail("register read after reset");
        else if (kind == 1) begin
          if (data != (previous & 32'hffff_f01f) && data != (value & 32'hffff_f01f))
            fail($sformatf("offset %0d: PTCR_LO reads %h after an AXI reset, neither %h nor %h", offset, data,
                           previous, value));
        end else begin
          expected = write_result.done && write_result.resp == RESP_OKAY && write_result.accepted > core_rise_cycle
                     ? value & 32'hffff_f01f : 32'h0;
          if (data != expected)
            fail($sformatf("offset %0d: PTCR_LO reads %h after a core reset, expected %h", offset, data, expected));
        end
        axi_write(REG_PTCR_LO, previous, 4'hf, write_result);
        if (kind != 1) begin
          axi_write(REG_PTCR_HI, ptcr_now[63:32], 4'hf, write_result);
          ptcr_now = param(P_PTCR_MAIN);
        end
        reg_expect(REG_ID, {ID_PART, ID_VERSION, 8'(WALK_ENGINES)}, '1, "after reset");
      end
    end
    if (slverr_across == across_before) fail("no register transfer crossed a core reset");
    $display("%0d register transfers accepted before a core reset were answered SLVERR after it, %0d had to be",
             slverr_across, slverr_required);

    // lookups still translate
    traffic_percent = 50;
    traffic(1000);
    wait_idle();
  endtask

  bit stream_busy = 1'b0;

  task automatic walk_stream(bit [63:0] page_ref_value, int count, int bound, int spacing);
    item_t item;
    for (int i = 0; i < count; i++) begin
      item = make_item(page_epn(page_ref_value) | 40'(1000 + i * 37 + below(30)), page_pid(page_ref_value),
                       page_lpid(page_ref_value), 2'(below(3)), 1'b1);
      item.bound = bound;
      send(i % 2, item);
      repeat (spacing) @(posedge clk);
    end
    stream_busy = 1'b0;
  endtask

  task automatic test_invalidate();
    bit [63:0] region;
    bit [63:0] dir_addr;
    bit [63:0] table_word [2];
    bit [19:0] pid;
    bit [11:0] lpid;
    bit [39:0] base;
    bit [127:0] inv;
    int use_table;
    int offset;
    bit [31:0] status;
    longint done_before;
    max_cycles = 80000;
    start_up();
    l2_latency_min = 4;
    l2_latency_max = 30;
    l2_ready_percent = 75;

    // address invalidations of one partition beside walks of another
    stream_busy = 1'b1;
    done_before = inv_done_count;
    fork
      walk_stream(param(P_WALK_PAGE_LPID2), 40, OTHER_PARTITION_WALK_BOUND, 25);
      while (stream_busy) begin
        if (inv_queue.size() == 0)
          inv_queue.push_back(invalidation(INV_ADDR, chance(80) ? SIZE_4K : 2'(below(4)),
                                           page_epn(param(P_INV_PAGE_LPID1)) | 40'(below(64)),
                                           20'(below(2)), 12'd1));
        @(posedge clk);
      end
    join
    wait_idle();
    $display("cycle %0d: %0d invalidations of lpid 1 beside walks of lpid 2", cycle_now, inv_done_count - done_before);

    // address invalidations of one process beside walks of the same process
    stream_busy = 1'b1;
    done_before = inv_done_count;
    fork
      walk_stream(param(P_STREAM_WALK_PAGE), 30, SAME_PROCESS_WALK_BOUND, 30);
      while (stream_busy) begin
        if (inv_queue.size() == 0)
          inv_queue.push_back(invalidation(INV_ADDR, 2'd0, page_epn(param(P_STREAM_INV_PAGE)) | 40'(below(64)),
                                           page_pid(param(P_STREAM_INV_PAGE)), page_lpid(param(P_STREAM_INV_PAGE))));
        @(posedge clk);
      end
    join
    wait_idle();
    $display("cycle %0d: %0d invalidations of the walking process", cycle_now, inv_done_count - done_before);
    if (inv_done_count - done_before < 10) fail("the invalidation stream stalled beside the walks");

    // invalidation busy during a sweep
    invalidate(invalidation(INV_PROCESS, 0, 0, 20'd1, 12'd0));
    reg_read(REG_STATUS, status);
    if (!status[0] && inv_outstanding) fail("STATUS shows no invalidation during a process sweep");
    wait_inv_done();

    // a leaf table flipped under a cached directory, with lookups starting
    // in each cycle around the invalidation
    region = param(P_REMAP_REGION);
    pid = page_pid(region);
    lpid = page_lpid(region);
    base = page_epn(region);
    dir_addr = param(P_REMAP_DIR_ADDR);
    table_word[0] = param(P_REMAP_DIR_T1);
    table_word[1] = param(P_REMAP_DIR_T2);
    use_table = 0;
    for (int round = 0; round < 30; round++) begin
      send(1, make_item(base, pid, lpid, ACC_LOAD, 1'b0));
      wait_idle();
      use_table = 1 - use_table;
      remap(dir_addr, table_word[use_table]);
      // the cached page may answer from before the remap until inv_done
      send(1, make_item(base, pid, lpid, ACC_LOAD, 1'b0));
      repeat (2) @(posedge clk);
      case (round % 5)
        0: inv = invalidation(INV_ADDR, SIZE_2M, base | 40'(below(512)), pid, lpid);
        1: inv = invalidation(INV_ADDR, SIZE_1G, base | 40'(below(512)), pid, lpid);
        2: inv = invalidation(INV_PROCESS, 0, 0, pid, lpid);
        3: inv = invalidation(INV_PARTITION, 0, 0, 0, lpid);
        default: inv = invalidation(INV_ALL, 0, 0, 0, 0);
      endcase
      offset = round % 12 - 2;
      if (offset < 0) begin
        send(0, make_item(base | 40'(1 + round * 5), pid, lpid, ACC_LOAD, 1'b0));
        repeat (-offset) @(posedge clk);
        invalidate(inv);
      end else begin
        invalidate(inv);
        repeat (offset) @(posedge clk);
        send(0, make_item(base | 40'(1 + round * 5), pid, lpid, ACC_LOAD, 1'b0));
      end
      send(1, make_item(base | 40'(2 + round * 5), pid, lpid, ACC_STORE, 1'b0));
      wait_inv_done();
      wait_idle();
      // after inv_done only the new tables count
      send(0, make_item(base | 40'(1 + round * 5), pid, lpid, ACC_LOAD, 1'b0));
      send(1, make_item(base | 40'(2 + round * 5), pid, lpid, ACC_LOAD, 1'b0));
      send(1, make_item(base | 40'(3 + round * 5), pid, lpid, ACC_LOAD, 1'b0));
      send(0, make_item(base, pid, lpid, ACC_FETCH, 1'b0));
      wait_idle();
    end

    // traffic with invalidations of every kind
    traffic_percent = 60;
    traffic_inv_permille = 20;
    traffic(3000);
    wait_idle();
  endtask

  task automatic test_stress();
    bit [63:0] page_a;
    bit [63:0] page_b;
    bit [63:0] region;
    bit [63:0] work;
    item_t item;
    int sequence_number;
    bit [39:0] epn;
    int port;
    max_cycles = 90000;
    start_up();
    page_a = param(P_STRESS_PAGE_A);
    page_b = param(P_STRESS_PAGE_B);
    region = param(P_STRESS_4K);
    work = param(P_WORK_PAGE);

    // both ports miss on new pages in every cycle, with a slow L2
    l2_latency_min = 20;
    l2_latency_max = 60;
    l2_ready_percent = 40;
    l2_burst_permille = 5;
    l2_burst_min = 50;
    l2_burst_max = 200;
    sequence_number = 0;
    repeat (1500) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 2) begin
          case (sequence_number % 3)
            0: epn = page_epn(page_a) | 40'(sequence_number);
            1: epn = page_epn(page_b) | 40'(sequence_number);
            default: epn = page_epn(region) | 40'((sequence_number / 3) % 512);
          endcase
          item = make_item(epn, page_pid(page_a), page_lpid(page_a), p == 0 ? ACC_FETCH : 2'(below(2)), 1'b0);
          if (try_send(p, item)) sequence_number++;
        end
      end
      @(posedge clk);
    end
    wait_idle(60000);
    $display("cycle %0d: %0d new-page lookups answered, L2 took %0d reads, at most %0d outstanding", cycle_now,
             sequence_number, l2_reads, l2_max_outstanding);

    // one port hits in every cycle while joined misses on it end together
    l2_latency_min = 2;
    l2_latency_max = 10;
    l2_ready_percent = 90;
    l2_burst_permille = 0;
    for (int i = 0; i < 24; i++) begin
      send(0, make_item(work_epn(20 + i / 3, i % 3), page_pid(work), page_lpid(work), ACC_FETCH, 1'b0));
      send(1, make_item(work_epn(20 + i / 3, i % 3), page_pid(work), page_lpid(work), ACC_STORE, 1'b0));
    end
    wait_idle();
    for (int round = 0; round < 6; round++) begin
      port = round % 3;
      l2_freeze = 1'b1;
      for (int cycle_index = 0; cycle_index < 260; cycle_index++) begin
        if (cycle_index == 200) l2_freeze = 1'b0;
        for (int p = 0; p < 2; p++) begin
          if (port != 2 && p != port) continue;
          if (cycle_index % 12 == 5 && cycle_index < 40) begin
            // four equal misses on a new page of bank 3
            for (int j = 0; j < 4; j++) begin
              item = make_item(work_epn(60 + round * 8 + cycle_index / 12 + p * 4, 3), page_pid(work), page_lpid(work),
                               p == 0 ? ACC_FETCH : ACC_LOAD, 1'b0);
              void'(try_send(p, item));
            end
          end else if (port_queue[p].size() < 2) begin
            item = make_item(work_epn(20 + below(8), below(3)), page_pid(work), page_lpid(work),
                             p == 0 ? ACC_FETCH : ACC_LOAD, 1'b0);
            void'(try_send(p, item));
          end
        end
        @(posedge clk);
      end
      l2_freeze = 1'b0;
      wait_idle();
    end

    // long bursts of request ready low, with responses waiting to be taken
    l2_latency_min = 1;
    l2_latency_max = 30;
    l2_ready_percent = 50;
    l2_burst_permille = 20;
    l2_burst_min = 150;
    l2_burst_max = 400;
    traffic_percent = 60;
    traffic(4000);
    l2_burst_permille = 0;
    wait_idle();
  endtask

  task automatic test_ports();
    bit [63:0] work;
    bit [19:0] pid;
    bit [11:0] lpid;
    item_t item;
    bit [1:0] seen [$];
    longint start;
    int last_fetch;
    int fetch_count;
    int gap_errors;
    max_cycles = 40000;
    start_up();
    work = param(P_WORK_PAGE);
    pid = page_pid(work);
    lpid = page_lpid(work);

    // warm pages in every bank
    for (int i = 0; i < 16; i++) begin
      for (int bank = 0; bank < 4; bank++) send(i % 2, make_item(work_epn(30 + i, bank), pid, lpid, ACC_STORE, 1'b0));
      send(0, make_item(work_epn(30 + i, 0), pid, lpid, ACC_FETCH, 1'b0));
    end
    wait_idle();

    // hits without contention: fixed latency and in order
    for (int cycle_index = 0; cycle_index < 800; cycle_index++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 2 && chance(75)) begin
          item = make_item(work_epn(30 + below(16), 2 * p + below(2)), pid, lpid, p == 0 ? ACC_FETCH : 2'(below(2)),
                           1'b0);
          item.expect_hit = 1'b1;
          item.ordered = 1'b1;
          void'(try_send(p, item));
        end
      end
      @(posedge clk);
    end
    wait_idle();

    // both ports on bank 0 in every cycle: the load-store port wins unless
    // the fetch port has lost twice in a row
    seen = {};
    fork
      begin
        for (int cycle_index = 0; cycle_index < 400; cycle_index++) begin
          for (int p = 0; p < 2; p++) begin
            while (port_queue[p].size() < 3) begin
              item = make_item(work_epn(30 + below(16), 0), pid, lpid, p == 0 ? ACC_FETCH : ACC_LOAD, 1'b0);
              item.ordered = 1'b1;
              if (!try_send(p, item)) break;
            end
          end
          @(posedge clk);
        end
      end
      begin
        repeat (60) @(posedge clk);
        repeat (300) begin
          @(posedge clk);
          seen.push_back({lk_rsp_valid[1], lk_rsp_valid[0]});
        end
      end
    join
    wait_idle();
    last_fetch = -1;
    fetch_count = 0;
    gap_errors = 0;
    foreach (seen[i]) begin
      if (seen[i] == 2'b11 || seen[i] == 2'b00) gap_errors++;
      if (seen[i][0]) begin
        if (last_fetch >= 0 && i - last_fetch != 3) gap_errors++;
        last_fetch = i;
        fetch_count++;
      end
    end
    $display("bank conflict: fetch port answered %0d of %0d cycles, %0d cycles off the rule", fetch_count, seen.size(),
             gap_errors);
    if (gap_errors > 0 || fetch_count < 99 || fetch_count > 101)
      fail("conflicts on one bank do not follow the fetch-port rule (one win in three)");

    // fetch port alone on bank 0, then with the load-store port on bank 1
    for (int cycle_index = 0; cycle_index < 300; cycle_index++) begin
      if (port_queue[0].size() < 2) begin
        item = make_item(work_epn(30 + below(16), 0), pid, lpid, ACC_FETCH, 1'b0);
        item.expect_hit = 1'b1;
        void'(try_send(0, item));
      end
      if (cycle_index > 150 && port_queue[1].size() < 2) begin
        item = make_item(work_epn(30 + below(16), 1), pid, lpid, ACC_LOAD, 1'b0);
        item.expect_hit = 1'b1;
        void'(try_send(1, item));
      end
      @(posedge clk);
    end
    wait_idle();

    traffic_percent = 80;
    traffic(2000);
    wait_idle();
  endtask

  // load-store port handshakes, sampled as the port monitor samples them
  int credit_window_left = 0;
  int credit_window_valid = 0;
  int credit_window_taken = 0;

  always @(posedge clk) begin
    if (credit_window_left > 0) begin
      if (lk_req_valid[1]) credit_window_valid++;
      if (lk_req_valid[1] && lk_req_ready[1]) credit_window_taken++;
      credit_window_left--;
    end
  end

  task automatic test_hit_credits();
    bit [63:0] work;
    bit [19:0] pid;
    bit [11:0] lpid;
    bit [39:0] resident_pages [8];
    bit [31:0] status;
    item_t item;
    longint held_from;
    int next_page;
    bit streaming;
    max_cycles = 20000;
    start_up();
    work = param(P_WORK_PAGE);
    pid = page_pid(work);
    lpid = page_lpid(work);

    // two resident pages in each bank
    for (int i = 0; i < 8; i++) begin
      resident_pages[i] = work_epn(40 + i / 4, i % 4);
      send(1, make_item(resident_pages[i], pid, lpid, ACC_LOAD, 1'b0));
    end
    wait_idle();

    // The fetch port's misses wait in the queue with walks off, so the port
    // keeps the 18 credits that the load-store port's reserve leaves it.
    reg_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 20; i++) send(0, make_item(work_epn(300 + i, i % 4), pid, lpid, ACC_FETCH, 1'b0));
    held_from = cycle_now;
    repeat (40) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (outstanding[0] != 20 || port_queue[0].size() != 0)
      fail($sformatf("fetch port took %0d of 20 lookups with walks off", outstanding[0]));
    if (status[12:8] != 5'd18)
      fail($sformatf("STATUS shows %0d miss queue entries, the fetch port may hold 18 credits", status[12:8]));
    while (cycle_now - held_from < 80) @(posedge clk);

    // hits of the load-store port in every cycle, in bank order
    streaming = 1'b1;
    next_page = 0;
    fork
      begin
        while (streaming) begin
          while (port_queue[1].size() < 3) begin
            item = make_item(resident_pages[next_page % 8], pid, lpid, ACC_LOAD, 1'b0);
            item.expect_hit = 1'b1;
            item.ordered = 1'b1;
            if (!try_send(1, item)) break;
            next_page++;
          end
          @(posedge clk);
        end
      end
      begin
        while (!lk_req_valid[1]) @(posedge clk);
        credit_window_valid = 0;
        credit_window_taken = 0;
        credit_window_left = 140;
        while (credit_window_left > 0) @(posedge clk);
        streaming = 1'b0;
      end
    join
    $display("cycle %0d: load-store port took %0d hits in 140 cycles of valid beside 18 held credits", cycle_now,
             credit_window_taken);
    if (credit_window_valid != 140) fail($sformatf("bench: load-store valid high in %0d of 140 cycles", credit_window_valid));
    if (credit_window_taken < 138)
      fail($sformatf("load-store port took %0d hits in 140 cycles, six credits allow one a cycle", credit_window_taken));

    // the fetch port's misses stay outstanding until walks resume
    held_from = cycle_now;
    while (outstanding[1] + port_queue[1].size() > 0 && cycle_now - held_from < 1000) @(posedge clk);
    if (outstanding[1] + port_queue[1].size() > 0) fail("load-store hits not all answered");
    if (outstanding[0] != 20) fail("fetch port misses answered with walks off");

    // walks back on, so the misses complete
    reg_write(REG_CONTROL, 32'h3);
    wait_idle();
  endtask


  //
  // page tables of the walker test, above 64 GB
  //

  localparam bit [63:0] TREE_BASE = 64'h0000_0010_0000_0000;
  localparam int TREE_PATS = 4;
  localparam int TREE_PRTS = 4;
  localparam int TREE_ROOT_SIZE = 13;
  localparam int TREE_LEVEL_SIZE = 9;

  bit [63:0] tree_next = TREE_BASE;
  bit [63:0] tree_part = '0;
  int tree_rpn = 0;

  // tables are aligned to their own size
  function automatic bit [63:0] tree_alloc(int bytes);
    bit [63:0] addr;
    addr = (tree_next + 64'(bytes) - 1) & ~(64'(bytes) - 1);
    tree_next = addr + 64'(bytes);
    return addr;
  endfunction

  function automatic bit [63:0] tree_ptcr();
    if (tree_part == 0) tree_part = tree_alloc(4096);
    return tree_part | TREE_PATS;
  endfunction

  // the table below a directory entry, made when the entry is not valid
  function automatic bit [63:0] tree_table(bit [63:0] entry_addr, int size);
    bit [63:0] word;
    bit [63:0] table_addr;
    word = peek(entry_addr);
    if (word[PTE_VALID]) return word & 64'h00ff_ffff_ffff_ff00;
    table_addr = tree_alloc((8 << size) < 256 ? 256 : 8 << size);
    poke(entry_addr, (64'd1 << PTE_VALID) | table_addr | 64'(size));
    return table_addr;
  endfunction

  function automatic bit [63:0] tree_leaf_addr(bit [11:0] lpid, bit [19:0] pid, bit [39:0] epn);
    bit [63:0] part_entry;
    bit [63:0] word;
    bit [63:0] process_table;
    bit [63:0] level_table;
    void'(tree_ptcr());
    part_entry = tree_part | (64'(lpid) << 3);
    word = peek(part_entry);
    if (!word[PTE_VALID]) begin
      process_table = tree_alloc(4096);
      poke(part_entry, (64'd1 << PTE_VALID) | process_table | TREE_PRTS);
    end else begin
      process_table = word & 64'h00ff_ffff_ffff_f000;
    end
    level_table = tree_table(process_table | (64'(pid) << 3), TREE_ROOT_SIZE);
    level_table = tree_table(level_table | (64'(epn[39:27]) << 3), TREE_LEVEL_SIZE);
    level_table = tree_table(level_table | (64'(epn[26:18]) << 3), TREE_LEVEL_SIZE);
    level_table = tree_table(level_table | (64'(epn[17:9]) << 3), TREE_LEVEL_SIZE);
    return level_table | (64'(epn[8:0]) << 3);
  endfunction

  // a 4 KB page with its own real page; returns the leaf's byte address
  function automatic bit [63:0] tree_map(bit [11:0] lpid, bit [19:0] pid, bit [39:0] epn, bit [3:0] perm,
                                         bit ref_bit, bit chg_bit, bit valid = 1'b1);
    bit [63:0] leaf_addr;
    bit [63:0] word;
    leaf_addr = tree_leaf_addr(lpid, pid, epn);
    tree_rpn++;
    word = '0;
    word[PTE_VALID] = valid;
    word[PTE_LEAF] = 1'b1;
    word[61:56] = 6'(tree_rpn);
    word[55:12] = 44'h9_0000_0000 | 44'(tree_rpn);
    word[PTE_REF] = ref_bit;
    word[PTE_CHG] = chg_bit;
    word[3:0] = perm;
    poke(leaf_addr, word);
    return leaf_addr;
  endfunction

  // one lookup alone, with the L2 reads and swaps its walk must make
  task automatic lookup_alone(int p, bit [39:0] epn, bit [19:0] pid, bit [11:0] lpid, bit [1:0] acc, int reads,
                              int cas = 0);
    item_t item;
    item = make_item(epn, pid, lpid, acc, 1'b1);
    item.reads = reads;
    item.cas = cas;
    item.expect_hit = reads == 0 && cas == 0;
    send(p, item);
    wait_idle();
    repeat (6) @(posedge clk);
  endtask

  function automatic bit [39:0] region_epn(int region, int page);
    return (40'(region) << 27) | (40'(region) << 18) | (40'(region) << 9) | 40'(page);
  endfunction

  task automatic check_word(bit [63:0] addr, bit [63:0] expected, string what);
    if (peek(addr) != expected) fail($sformatf("%s: leaf at %h holds %h, expected %h", what, addr, peek(addr), expected));
  endtask

  task automatic expect_no_done(int cycles, string what);
    repeat (cycles) begin
      @(posedge clk);
      if (inv_done) fail($sformatf("inv_done while %s", what));
    end
  endtask

  task automatic test_walker();
    localparam bit [3:0] RWX = 4'b0111;
    bit [11:0] lpid;
    bit [63:0] leaf;
    bit [63:0] word;
    bit [63:0] ptcr_copy;
    bit [39:0] epn;
    item_t item;
    longint started;
    longint reads_before;
    int took;
    int sets;
    bit streaming;
    max_cycles = 60000;
    start_up();
    lpid = 12'd3;
    l2_latency_min = 2;
    l2_latency_max = 8;
    l2_ready_percent = 100;

    // own tables: processes 1 to 9 of partition 3, region i of process i
    for (int pid = 1; pid <= 9; pid++) begin
      for (int page = 0; page < 16; page++) void'(tree_map(lpid, 20'(pid), region_epn(pid, page), RWX, 1'b1, 1'b1));
      void'(tree_map(lpid, 20'(pid), region_epn(pid, 0) ^ 40'h200, RWX, 1'b1, 1'b1));
    end
    set_ptcr(tree_ptcr());
    invalidate(invalidation(INV_ALL, 0, 0, 0, 0));
    wait_inv_done();

    // process-table cache: eight processes stay cached, and the walk cache
    // leaves one leaf read in a region already walked
    for (int pid = 1; pid <= 8; pid++) lookup_alone(pid % 2, region_epn(pid, 0), 20'(pid), lpid, ACC_LOAD, 6);
    for (int pid = 1; pid <= 8; pid++) lookup_alone(pid % 2, region_epn(pid, 1), 20'(pid), lpid, ACC_LOAD, 1);
    for (int pid = 1; pid <= 8; pid++) lookup_alone(pid % 2, region_epn(pid, 0), 20'(pid), lpid, ACC_FETCH, 0);

    // upper walk-cache entries: another leaf table of a walked 1 GB region,
    // beside a region that differs only above the upper index
    lookup_alone(0, region_epn(1, 0) ^ 40'h200, 20'd1, lpid, ACC_LOAD, 2);
    void'(tree_map(lpid, 20'd1, region_epn(1, 0) ^ 40'h100_0000, RWX, 1'b1, 1'b1));
    void'(tree_map(lpid, 20'd1, region_epn(1, 0) ^ 40'h100_5000, RWX, 1'b1, 1'b1));
    void'(tree_map(lpid, 20'd1, region_epn(1, 0) ^ 40'h5000, RWX, 1'b1, 1'b1));
    tables_epoch++;
    lookup_alone(1, region_epn(1, 0) ^ 40'h100_0000, 20'd1, lpid, ACC_LOAD, 4);
    lookup_alone(1, region_epn(1, 0) ^ 40'h100_5000, 20'd1, lpid, ACC_LOAD, 2);
    lookup_alone(0, region_epn(1, 0) ^ 40'h5000, 20'd1, lpid, ACC_LOAD, 2);
    void'(tree_map(lpid, 20'd5, region_epn(5, 0) ^ 40'h200_0000, RWX, 1'b1, 1'b1));
    void'(tree_map(lpid, 20'd5, region_epn(5, 0) ^ 40'h200_5000, RWX, 1'b1, 1'b1));
    void'(tree_map(lpid, 20'd5, region_epn(5, 0) ^ 40'h5000, RWX, 1'b1, 1'b1));
    tables_epoch++;
    lookup_alone(1, region_epn(5, 0) ^ 40'h200_0000, 20'd5, lpid, ACC_LOAD, 4);
    lookup_alone(1, region_epn(5, 0) ^ 40'h200_5000, 20'd5, lpid, ACC_LOAD, 2);
    lookup_alone(0, region_epn(5, 0) ^ 40'h5000, 20'd5, lpid, ACC_LOAD, 2);

    // a PTCR write that keeps its fields keeps the process-table cache
    reg_write(REG_PTCR_LO, ptcr_now[31:0]);
    reg_write(REG_PTCR_HI, ptcr_now[63:32] | 32'hff00_0000);
    ptcr_now[63:56] = 8'hff;
    lookup_alone(0, region_epn(2, 2), 20'd2, lpid, ACC_LOAD, 1);

    // a PTCR write to a copy of the partition table clears it, alone
    ptcr_copy = tree_alloc(4096);
    for (int i = 0; i < 16; i++) poke(ptcr_copy | 64'(i << 3), peek(tree_part | 64'(i << 3)));
    reg_write(REG_PTCR_LO, ptcr_copy[31:0] | TREE_PATS);
    ptcr_now[31:0] = ptcr_copy[31:0] | TREE_PATS;
    tables_epoch++;
    repeat (4) @(posedge clk);
    lookup_alone(1, region_epn(3, 2), 20'd3, lpid, ACC_LOAD, 3);
    lookup_alone(1, region_epn(3, 3), 20'd3, lpid, ACC_LOAD, 1);
    lookup_alone(0, region_epn(4, 2), 20'd4, lpid, ACC_LOAD, 3);

    // a process invalidation clears the process's cached table entries
    // wherever its address field points
    invalidate(invalidation(INV_PROCESS, 0, 40'hff_ffff_ffff, 20'd4, lpid));
    wait_inv_done();
    lookup_alone(0, region_epn(4, 3), 20'd4, lpid, ACC_LOAD, 6);
    lookup_alone(1, region_epn(3, 4), 20'd3, lpid, ACC_LOAD, 1);
    invalidate(invalidation(INV_PARTITION, 0, 40'hff_ffff_ffff, 20'd5, lpid));
    wait_inv_done();
    lookup_alone(1, region_epn(5, 4), 20'd5, lpid, ACC_LOAD, 6);
    lookup_alone(0, region_epn(5, 5), 20'd5, lpid, ACC_LOAD, 1);

    // every bank loses the entries of an invalidated process
    for (int page = 0; page < 16; page++) lookup_alone(page % 2, region_epn(6, page), 20'd6, lpid, ACC_LOAD, -1);
    invalidate(invalidation(INV_PROCESS, 0, 40'hff_ffff_ffff, 20'd6, lpid));
    wait_inv_done();
    lookup_alone(0, region_epn(6, 0), 20'd6, lpid, ACC_LOAD, 6);
    for (int page = 1; page < 16; page++) lookup_alone(page % 2, region_epn(6, page), 20'd6, lpid, ACC_LOAD, 1);

    // an address invalidation removes the walk-cache entries above its page
    lookup_alone(0, region_epn(7, 0), 20'd7, lpid, ACC_LOAD, 6);
    lookup_alone(0, region_epn(7, 1), 20'd7, lpid, ACC_LOAD, 1);
    invalidate(invalidation(INV_ADDR, SIZE_4K, region_epn(7, 9), 20'd7, lpid));
    wait_inv_done();
    lookup_alone(1, region_epn(7, 9), 20'd7, lpid, ACC_LOAD, 4);
    lookup_alone(1, region_epn(7, 0), 20'd7, lpid, ACC_LOAD, 0);

    // pages that share the tag bits above bit 29 in one set of bank 1 miss
    epn = region_epn(8, 'hf1);
    for (int k = 0; k < 5; k++) void'(tree_map(lpid, 20'd8, epn ^ 40'((k + 1) << 13), RWX, 1'b1, 1'b1));
    tables_epoch++;
    for (int k = 0; k < 4; k++) lookup_alone(k % 2, epn ^ 40'((k + 1) << 13), 20'd8, lpid, ACC_LOAD, k == 0 ? 6 : 2);
    invalidate(invalidation(INV_ADDR, SIZE_4K, epn ^ 40'(5 << 13), 20'd8, lpid));
    wait_inv_done();
    for (int k = 0; k < 4; k++) lookup_alone(1, epn ^ 40'((k + 1) << 13), 20'd8, lpid, ACC_FETCH, 0);
    lookup_alone(0, epn ^ 40'(5 << 13), 20'd8, lpid, ACC_LOAD, 4);

    // reference and change bits by compare-and-swap, in the L2 image
    leaf = tree_map(lpid, 20'd2, region_epn(2, 8), RWX, 1'b0, 1'b0);
    word = peek(leaf);
    tables_epoch++;
    lookup_alone(0, region_epn(2, 0), 20'd2, lpid, ACC_LOAD, 6);
    lookup_alone(0, region_epn(2, 8), 20'd2, lpid, ACC_LOAD, 1, 1);
    check_word(leaf, word | (64'd1 << PTE_REF), "after a load");
    lookup_alone(1, region_epn(2, 8), 20'd2, lpid, ACC_LOAD, 0, 0);
    lookup_alone(1, region_epn(2, 8), 20'd2, lpid, ACC_STORE, 1, 1);
    check_word(leaf, word | (64'd1 << PTE_REF) | (64'd1 << PTE_CHG), "after a store");
    lookup_alone(0, region_epn(2, 8), 20'd2, lpid, ACC_STORE, 0, 0);
    leaf = tree_map(lpid, 20'd2, region_epn(2, 9), RWX, 1'b0, 1'b0);
    word = peek(leaf);
    lookup_alone(1, region_epn(2, 9), 20'd2, lpid, ACC_STORE, 1, 1);
    check_word(leaf, word | (64'd1 << PTE_REF) | (64'd1 << PTE_CHG), "after a first store");
    leaf = tree_map(lpid, 20'd2, region_epn(2, 10), RWX, 1'b1, 1'b0);
    word = peek(leaf);
    lookup_alone(0, region_epn(2, 10), 20'd2, lpid, ACC_LOAD, 1, 0);
    check_word(leaf, word, "after a load of a referenced page");
    leaf = tree_map(lpid, 20'd2, region_epn(2, 11), 4'b0101, 1'b0, 1'b0);
    word = peek(leaf);
    lookup_alone(1, region_epn(2, 11), 20'd2, lpid, ACC_STORE, 1, 0);
    check_word(leaf, word, "after a refused store");

    // two equal misses join one walk, a third after the result is taken
    // starts its own; misses that differ in access or privilege do not join
    leaf = tree_map(lpid, 20'd2, region_epn(2, 12), RWX, 1'b1, 1'b1, 1'b0);
    tables_epoch++;
    for (int round = 0; round < 3; round++) begin
      reads_before = l2_reads;
      l2_mute = 1'b1;
      send(0, make_item(region_epn(2, 12), 20'd2, lpid, ACC_LOAD, 1'b1));
      repeat (20) @(posedge clk);
      send(round == 2 ? 0 : 1, make_item(region_epn(2, 12), 20'd2, lpid, round == 1 ? ACC_STORE : ACC_LOAD,
                                         round != 2));
      repeat (30) @(posedge clk);
      l2_mute = 1'b0;
      wait_idle();
      if (l2_reads - reads_before != (round == 0 ? 1 : 2))
        fail($sformatf("two misses to one page, round %0d: %0d leaf reads, expected %0d", round,
                       l2_reads - reads_before, round == 0 ? 1 : 2));
      lookup_alone(1, region_epn(2, 12), 20'd2, lpid, ACC_LOAD, 1);
    end

    // a marked walk holds inv_done until its read returns and it restarts
    for (int round = 0; round < 2; round++) begin
      l2_mute = 1'b1;
      reads_before = l2_reads;
      send(round, make_item(region_epn(9, round), 20'd9, lpid, ACC_LOAD, 1'b0));
      while (l2_reads == reads_before) @(posedge clk);
      inv_queue.push_back(invalidation(round == 0 ? INV_ADDR : INV_PROCESS, SIZE_4K, region_epn(9, 15), 20'd9, lpid));
      expect_no_done(150, "a marked walk waits for its read");
      l2_mute = 1'b0;
      wait_inv_done();
      wait_idle();
    end

    // the last commands of an invalidation wait in a full bank queue behind
    // lookups of that bank in every cycle, among them lookups of the page
    // whose set is the last one visited
    epn = region_epn(2, 0) | 40'h3ff;
    leaf = tree_map(lpid, 20'd2, epn, RWX, 1'b1, 1'b1);
    tables_epoch++;
    lookup_alone(0, epn, 20'd2, lpid, ACC_LOAD, -1);
    for (int page = 3; page < 16; page += 4) lookup_alone(1, region_epn(3, page), 20'd3, lpid, ACC_LOAD, -1);
    for (int round = 0; round < 2; round++) begin
      word = peek(leaf);
      word[55:12] = word[55:12] ^ 44'h100;
      remap(leaf, word);
      streaming = 1'b1;
      fork
        while (streaming) begin
          if (port_queue[1].size() < 2) begin
            if (chance(30)) void'(try_send(1, make_item(epn, 20'd2, lpid, ACC_LOAD, 1'b1)));
            else void'(try_send(1, make_item(region_epn(3, 3 + 4 * below(4)), 20'd3, lpid, ACC_LOAD, 1'b1)));
          end
          @(posedge clk);
        end
        begin
          repeat (20) @(posedge clk);
          invalidate(invalidation(INV_ADDR, round == 0 ? SIZE_1G : SIZE_2M, epn, 20'd2, lpid));
          wait_inv_done();
          send(1, make_item(epn, 20'd2, lpid, ACC_LOAD, 1'b1));
          repeat (40) @(posedge clk);
          streaming = 1'b0;
        end
      join
      wait_idle();
    end

    // invalidation times follow the command counts of each kind
    for (int kind = 0; kind < 6; kind++) begin
      started = cycle_now;
      case (kind)
        0: invalidate(invalidation(INV_ADDR, SIZE_4K, region_epn(1, 3), 20'd1, lpid));
        1: invalidate(invalidation(INV_ADDR, SIZE_64K, region_epn(1, 3), 20'd1, lpid));
        2: invalidate(invalidation(INV_ADDR, SIZE_2M, region_epn(1, 3), 20'd1, lpid));
        3: invalidate(invalidation(INV_ADDR, SIZE_1G, region_epn(1, 3), 20'd1, lpid));
        4: invalidate(invalidation(INV_PROCESS, 0, 0, 20'd1, lpid));
        default: invalidate(invalidation(INV_ALL, 0, 0, 0, 0));
      endcase
      wait_inv_done();
      took = int'(inv_done_cycle - started);
      $display("cycle %0d: idle invalidation of kind %0d done in %0d cycles", cycle_now, kind, took);
      case (kind)
        0: sets = 1;
        1: sets = 4;
        2: sets = 128;
        5: sets = 0;
        default: sets = 256;
      endcase
      if (sets > 0 && (took < sets || took > 2 * sets + 40))
        fail($sformatf("invalidation of kind %0d took %0d cycles for %0d sets", kind, took, sets));
    end

    // walks of every engine held at a busy L2 port
    l2_latency_min = 1;
    l2_latency_max = 40;
    l2_ready_percent = 30;
    l2_burst_permille = 20;
    l2_burst_min = 5;
    l2_burst_max = 40;
    for (int round = 0; round < 30; round++) begin
      for (int j = 0; j < 6; j++) begin
        item = make_item(region_epn(1 + (round + j) % 9, below(16)) | 40'(below(2) << 9), 20'(1 + (round + j) % 9),
                         lpid, 2'(below(3)), 1'b1);
        send(j % 2, item);
      end
      if (round % 3 == 0) inv_queue.push_back(invalidation(2'(below(3)), 2'(below(4)), region_epn(1 + below(9), 0),
                                                           20'(1 + below(9)), lpid));
      repeat (between(0, 20)) @(posedge clk);
    end
    wait_idle();

    // walks beside a stream of invalidations of another partition, which
    // restart none of them and so never hold inv_ready low after inv_done
    ready_check = 1'b1;
    for (int round = 0; round < 30; round++) begin
      for (int j = 0; j < 6; j++) begin
        item = make_item(region_epn(1 + (round + j) % 9, below(16)) | 40'(below(2) << 9), 20'(1 + (round + j) % 9),
                         lpid, 2'(below(3)), 1'b1);
        send(j % 2, item);
      end
      for (int j = 0; j < 10; j++) begin
        if (inv_queue.size() == 0) inv_queue.push_back(invalidation(2'(below(3)), 2'(below(2)), region_epn(below(9), 0),
                                                                    20'(below(9)), 12'd7));
        @(posedge clk);
      end
    end
    wait_idle();
    ready_check = 1'b0;
  endtask

  `include "mmu_tb_bank.svh"
  `include "mmu_tb_walk.svh"
  `include "mmu_tb_review.svh"

  // settings that a test may change, back to their starting values
  function automatic void bench_defaults();
    l2_latency_min = 2;
    l2_latency_max = 12;
    l2_ready_percent = 80;
    l2_burst_permille = 0;
    l2_burst_min = 50;
    l2_burst_max = 300;
    l2_out_of_order = 1'b1;
    l2_freeze = 1'b0;
    l2_mute = 1'b0;
    l2_error_percent = 0;
    l2_spurious_percent = 0;
    l2_cas_fail_percent = 0;
    error_mode.delete();
    traffic_on = 1'b0;
    traffic_percent = 50;
    traffic_inv_permille = 0;
    traffic_store_percent = 25;
    register_reads_on = 1'b0;
    ready_check = 1'b0;
  endfunction

  // Each test runs in a fork of its own: the simulator's generated model then has one function a
  // test, where a case that called the tests directly made one function of them all, whose
  // compilation was most of a bench build's time.
  task automatic run_test();
    test_start = cycle_now;
    bench_defaults();
    case (test_name)
      "workload": fork test_workload(); join
      "directed": fork test_directed(); join
      "random": fork test_random(); join
      "resets": fork test_resets(); join
      "axi_sweep": fork test_axi_sweep(); join
      "invalidate": fork test_invalidate(); join
      "stress": fork test_stress(); join
      "ports": fork test_ports(); join
      "hit_credits": fork test_hit_credits(); join
      "walker": fork test_walker(); join
      "bank_state": fork test_bank_state(); join
      "walk_tables": fork test_walk_tables(); join
      "walk_cache_span": fork test_walk_cache_span(); join
      "review": fork test_review(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
  endtask

  initial begin
    int first;
    string test_queue [$];
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < tag_count; t++) begin
        slots[p][t].busy = 1'b0;
        slots[p][t].outstanding = 1'b0;
        slots[p][t].in_window = 1'b0;
        slots[p][t].accepted = 0;
      end
    end
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    l2_trace = $test$plusargs("l2_trace");
    sweep_trace = $test$plusargs("sweep_trace");
    rng_seed(seed);
    load_cases();
    $display("test %s seed %0d period %0.3f ns", test_list, seed, period_ns);

    // A run may list several tests, each from its own power-up. Without the
    // fork the loop adds about a tenth to the bench's generated code.
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_queue.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    while (test_queue.size() > 0) begin
      test_name = test_queue.pop_front();
      fork
        run_test();
      join
    end
    repeat (20) @(posedge clk);
    $display("cycle %0d: %0d and %0d lookups accepted, %0d answered, %0d at hit latency, longest %0d cycles",
             cycle_now, accepted_total[0], accepted_total[1], answered_total, hits_seen, max_latency);
    $display("L2: %0d reads, %0d compare-and-swap (%0d made to fail), %0d errors, %0d without request, at most %0d outstanding",
             l2_reads, l2_cas, l2_cas_failed, l2_errors, l2_spurious, l2_max_outstanding);
    $display("invalidations: %0d accepted, %0d done, %0d cut by reset; core resets %0d, L2 requests abandoned %0d",
             inv_accept_count, inv_done_count, inv_abandoned, core_resets, l2_abandoned);
    if (old_answers > 0) $display("%0d responses carried a translation from before a remap", old_answers);
    $display("%0d lookups of resident pages checked as hits", resident_checked);
    if (accepted_total[0] + accepted_total[1] == 0) fail("no lookup was accepted");
    if (hit_latency_errors > 3) fail($sformatf("%0d hits in all answered at another latency than %0d cycles",
                                               hit_latency_errors, HIT_LATENCY));
    foreach (error_kinds[kind]) $display("%0d errors of the kind: %s", error_kinds[kind], kind);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
