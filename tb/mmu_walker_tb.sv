`timescale 1ns/1ps

module mmu_walker_tb;
  import mmu_pkg::*;

  localparam int ENGINES = WALK_ENGINES;
  localparam int RESET_CYCLES = 40;
  localparam int OFFER_CYCLES = 3000;
  localparam int CYCLE_LIMIT = 20000;
  localparam int STALL_LIMIT = 3000;
  localparam int QUIET_CYCLES = 50;
  localparam logic [43:0] PATB = 44'h3c7_1234_5601;
  localparam logic [4:0] PATS = 5'd2;

  typedef struct packed {
    logic [39:0] epn;
    logic [19:0] pid;
    logic [11:0] lpid;
    logic [1:0] acc;
    logic priv;
  } walk_request_t;

  typedef struct packed {
    logic [1:0] status;
    logic [1:0] other;
    logic [52:0] leaf;
    logic [5:0] left;
  } outcome_t;

  logic clk = 1'b0, rst_n = 1'b0;
  logic test_mode = 1'b0, scan_en = 1'b0;
  logic [WALKER_SCAN_CHAINS-1:0] scan_in = '0, scan_out;
  logic [43:0] ptcr_base = PATB;
  logic [4:0] ptcr_size = PATS;
  logic walk_enable = 1'b0;

  logic wr_valid = 1'b0, wr_ready;
  logic [4:0] wr_id = '0;
  logic [39:0] wr_epn = '0;
  logic [19:0] wr_pid = '0;
  logic [11:0] wr_lpid = '0;
  logic [1:0] wr_acc = '0;
  logic wr_priv = 1'b0;

  logic wd_valid, wd_ready = 1'b0;
  logic [4:0] wd_id;
  logic [1:0] wd_status;
  logic [ENT_W-1:0] wd_entry;

  logic wi_valid = 1'b0, wi_ready, wi_done, wi_hold;
  logic [1:0] wi_kind = '0, wi_size = '0;
  logic [39:0] wi_epn = '0;
  logic [19:0] wi_pid = '0;
  logic [11:0] wi_lpid = '0;

  logic l2_req_valid, l2_req_ready = 1'b0;
  logic [1:0] l2_req_op;
  logic [3:0] l2_req_id;
  logic [55:3] l2_req_addr;
  logic [63:0] l2_req_cmp, l2_req_swap;
  logic l2_rsp_valid = 1'b0, l2_rsp_ready, l2_rsp_err = 1'b0;
  logic [3:0] l2_rsp_id = '0;
  logic [63:0] l2_rsp_data = '0;
  logic ev_cas;

  mmu_walker dut (.*);

  // run settings
  real period_ns = 1.111;
  int seed = 1;
  string test_list = "saturate";
  bit invalidating = 1'b0, erring = 1'b0, failed = 1'b0;

  // page-table image
  logic [63:0] memory [logic [52:0]];
  bit poisoned [logic [52:0]];
  logic [55:0] next_free = 56'h9a_5c30_0000_0000;
  walk_request_t pool [$];

  // walks in flight, by wr_id
  walk_request_t flight [32];
  outcome_t predicted [32];
  logic chg_floor [32];
  logic [31:0] outstanding = '0;

  // l2 requests in flight, by l2 id
  bit pending_busy [16] = '{default: 1'b0};
  bit pending_sent [16] = '{default: 1'b0};
  logic [1:0] pending_op [16];
  logic [52:0] pending_address [16];
  logic [63:0] pending_compare [16], pending_swap [16];
  longint pending_due [16];
  bit spurious = 1'b0;
  int stall_left = 0;

  // port history
  longint cycle = 0;
  int reset_edges = 0, live = 0;
  int accepted_history [2] = '{0, 0};
  int taken_history [3] = '{0, 0, 0};
  bit ready_last = 1'b0, wi_ready_last = 1'b0, taken_last = 1'b0;
  bit result_held = 1'b0, request_held = 1'b0;
  logic [4:0] held_id = '0;
  logic [1:0] held_status = '0, held_op = '0;
  logic [ENT_W-1:0] held_entry = '0;
  logic [3:0] held_l2_id = '0;
  logic [55:3] held_addr = '0;
  logic [63:0] held_cmp = '0, held_swap = '0;

  // invalidation in progress
  bit inv_waiting = 1'b0;
  longint inv_edge = -10;
  logic [1:0] inv_kind = '0;
  logic [19:0] inv_pid = '0;
  logic [11:0] inv_lpid = '0;

  // tallies
  bit offering = 1'b1;
  int quiet = 0;
  longint last_progress = 0;
  int ready_checks = 0, max_in_flight = 0, full_edges = 0;
  int walks = 0, results = 0, reads = 0, cas_sent = 0, cas_events = 0;
  int status_count [4] = '{0, 0, 0, 0};
  int inv_taken = 0, inv_done = 0, withdrawn = 0;
  int first_rsp_ready = 0, first_wr_ready = 0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return $urandom % limit;
  endfunction

  function automatic bit listed(string name);
    int start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (test_list.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] word_at(logic [52:0] address);
    return memory.exists(address) ? memory[address] : 64'd0;
  endfunction

  // tables are aligned to their size and to 256 bytes
  function automatic logic [55:0] allocate(int bits);
    logic [55:0] bytes = 56'd8 << bits;
    logic [55:0] align = bytes < 256 ? 56'd256 : bytes;
    logic [55:0] base = (next_free + align - 1) & ~(align - 1);
    next_free = base + bytes;
    return base;
  endfunction

  // unnamed bits are left random, since walks must ignore them
  function automatic logic [63:0] new_directory(int bits, bit allocated);
    logic [63:0] entry = {$urandom, $urandom};
    logic [55:0] base = allocated ? allocate(bits) : 56'({$urandom, $urandom});
    entry[PTE_VALID] = 1'b1;
    entry[PTE_LEAF] = 1'b0;
    entry[55:8] = base[55:8];
    entry[4:0] = 5'(bits);
    return entry;
  endfunction

  function automatic logic [63:0] new_leaf(logic [52:0] address);
    logic [63:0] entry = {$urandom, $urandom};
    entry[PTE_VALID] = 1'b1;
    entry[PTE_LEAF] = 1'b1;
    entry[PTE_REF] = random_below(10) < 7;
    entry[PTE_CHG] = random_below(2) == 0;
    case (random_below(10))
      0, 1: entry[3:0] = 4'(random_below(16));
      2: entry[3:0] = 4'b1111;
      default: entry[3:0] = 4'b0111;
    endcase
    if (erring && random_below(6) == 0) poisoned[address] = 1'b1;
    return entry;
  endfunction

  function automatic logic [63:0] new_entry(int level, logic [52:0] address);
    int pick = random_below(20);
    logic [63:0] entry;
    case (level)
      1: return new_directory(9, 1'b1);
      2: return pick < 3 ? new_leaf(address) : new_directory(9, 1'b1);
      3: begin
        if (pick < 5) return new_leaf(address);
        if (pick < 13) return new_directory(9, 1'b1);
        if (pick < 17) return new_directory(5, 1'b1);

        // no page size, too few bits left, zero size
        if (pick < 18) return new_directory(7, 1'b1);
        if (pick < 19) return new_directory(12, 1'b0);
        return new_directory(0, 1'b0);
      end
      default: begin
        // directory at the fourth level, invalid leaf
        if (pick == 0) return new_directory(9, 1'b0);
        entry = new_leaf(address);
        if (pick == 1) entry[PTE_VALID] = 1'b0;
        return entry;
      end
    endcase
  endfunction

  function automatic bit allowed(logic [63:0] leaf, logic [1:0] acc, logic priv);
    if (leaf[PERM_P] && !priv) return 1'b0;
    case (acc)
      ACC_STORE: return leaf[PERM_W];
      ACC_FETCH: return leaf[PERM_X];
      default: return leaf[PERM_R];
    endcase
  endfunction

  // walk the image as the walker must, filling empty slots when building
  function automatic outcome_t follow(walk_request_t request, bit build);
    outcome_t outcome = '0;
    logic [51:0] address_bits = {request.epn, 12'd0};
    logic [52:0] address;
    logic [63:0] entry;
    logic [47:0] base;
    int bits;
    int left = 52;
    bit permitted;

    outcome.status = ST_NOXLATE;
    outcome.other = ST_NOXLATE;
    if (64'(request.lpid) >= (64'd1 << PATS)) return outcome;
    entry = word_at({PATB, 9'd0} | 53'(request.lpid));
    if (!entry[PTE_VALID] || 64'(request.pid) >= (64'd1 << entry[4:0])) return outcome;
    entry = word_at({entry[55:12], 9'd0} | 53'(request.pid));
    if (!entry[PTE_VALID]) return outcome;
    base = entry[55:8];
    bits = int'(entry[4:0]);

    for (int level = 1; level <= 4; level++) begin
      if (bits == 0 || left < bits + 12) return outcome;
      left -= bits;
      address = {base, 5'd0} | 53'((address_bits >> left) & ((53'd1 << bits) - 1));
      if (build && !memory.exists(address)) memory[address] = new_entry(level, address);
      if (poisoned.exists(address)) begin
        outcome.status = ST_MCHECK;
        outcome.other = ST_MCHECK;
        return outcome;
      end
      entry = word_at(address);
      if (!entry[PTE_VALID]) return outcome;
      if (entry[PTE_LEAF]) begin
        // a leaf without a page size that also refuses the access may give either status
        permitted = allowed(entry, request.acc, request.priv);
        outcome.leaf = address;
        outcome.left = 6'(left);
        outcome.other = permitted ? ST_OK : ST_PERM;
        if (left inside {12, 16, 21, 30}) outcome.status = outcome.other;
        else if (permitted) outcome.other = ST_NOXLATE;
        return outcome;
      end
      if (level == 4) return outcome;
      base = entry[55:8];
      bits = int'(entry[4:0]);
    end
    return outcome;
  endfunction

  function automatic void build_image();
    logic [55:0] table_base;
    logic [63:0] entry;
    walk_request_t request;
    logic [12:0] roots [2];
    logic [8:0] middles [2];
    logic [8:0] lows [4];

    // partition and process tables
    for (int lpid = 0; lpid < 4; lpid++) begin
      table_base = allocate(9);
      entry = {$urandom, $urandom};
      entry[PTE_VALID] = lpid != 3;
      entry[55:12] = table_base[55:12];
      entry[4:0] = 5'd3;
      memory[{PATB, 9'd0} | 53'(lpid)] = entry;
      for (int pid = 0; pid < 8; pid++) begin
        logic [55:0] root = allocate(13);
        entry = {$urandom, $urandom};
        entry[PTE_VALID] = pid != 6;
        entry[55:8] = root[55:8];
        entry[4:0] = 5'd13;
        memory[{table_base[55:12], 9'd0} | 53'(pid)] = entry;
      end
    end

    // pages clustered under few directories, the first eight hot
    for (int lpid = 0; lpid < 3; lpid++) begin
      for (int pid = 0; pid < 4; pid++) begin
        foreach (roots[i]) roots[i] = 13'($urandom);
        foreach (middles[i]) middles[i] = 9'($urandom);
        foreach (lows[i]) lows[i] = 9'($urandom);
        for (int page = 0; page < 8; page++) begin
          request = '0;
          request.lpid = 12'(lpid);
          request.pid = 20'(pid);
          request.epn = {roots[random_below(2)], middles[random_below(2)], lows[random_below(4)], 9'($urandom)};
          void'(follow(request, 1'b1));
          pool.push_back(request);
        end
      end
    end
  endfunction

  function automatic walk_request_t new_request();
    walk_request_t request;
    int pick = random_below(100);
    request = pick < 40 ? pool[random_below(8)] : pool[random_below(pool.size())];
    if (pick >= 80 && pick < 90) begin
      request.epn = 40'({$urandom, $urandom});
    end else if (pick >= 90) begin
      case (random_below(4))
        0: request.lpid = 12'd3;
        1: request.lpid = 12'(4 + random_below(8));
        2: request.pid = 20'd6;
        default: request.pid = 20'(8 + random_below(100));
      endcase
    end
    request.acc = 2'($urandom);
    request.priv = 1'($urandom);
    return request;
  endfunction

  function automatic logic [4:0] free_id();
    int start = random_below(32);
    for (int i = 0; i < 32; i++) begin
      if (!outstanding[(start + i) % 32]) return 5'((start + i) % 32);
    end
    fail("no free walk id");
    return '0;
  endfunction

  function automatic bit covers(walk_request_t request);
    case (inv_kind)
      INV_ALL: return 1'b1;
      INV_PARTITION: return request.lpid == inv_lpid;
      default: return request.lpid == inv_lpid && request.pid == inv_pid;
    endcase
  endfunction

  function automatic void check_result();
    walk_request_t request = flight[wd_id];
    outcome_t outcome = predicted[wd_id];
    logic [63:0] leaf;
    logic [43:0] mask;
    logic [ENT_W-1:0] expected = '0;

    if (!outstanding[wd_id]) begin
      fail($sformatf("result for wr_id %0d, which has no walk outstanding", wd_id));
      return;
    end
    outstanding[wd_id] = 1'b0;
    results++;
    status_count[wd_status]++;
    if (wd_status != outcome.status && wd_status != outcome.other)
      fail($sformatf("wr_id %0d epn %h pid %0d lpid %0d acc %0d: status %0d, expected %0d", wd_id, request.epn,
                     request.pid, request.lpid, request.acc, wd_status, outcome.status));
    if (wd_status != ST_OK) return;

    leaf = word_at(outcome.leaf);
    mask = (44'd1 << (outcome.left - 12)) - 1;
    expected[ENT_TAG +: 30] = request.epn[39:10];
    expected[ENT_PID +: 20] = request.pid;
    expected[ENT_LPID +: 12] = request.lpid;
    expected[ENT_RPN +: 44] = (leaf[55:12] & ~mask) | (44'(request.epn) & mask);
    expected[ENT_SIZE +: 2] = outcome.left == 12 ? SIZE_4K : outcome.left == 16 ? SIZE_64K
                              : outcome.left == 21 ? SIZE_2M : SIZE_1G;
    expected[ENT_PERM +: 4] = leaf[3:0];
    expected[ENT_REF] = 1'b1;
    expected[ENT_CHG] = wd_entry[ENT_CHG];
    expected[ENT_ATT +: 6] = leaf[61:56];
    if (wd_entry[ENT_ATT + 5:0] != expected[ENT_ATT + 5:0])
      fail($sformatf("wr_id %0d entry %h, expected %h", wd_id, wd_entry[ENT_ATT + 5:0], expected[ENT_ATT + 5:0]));
    if (wd_entry[ENT_PAR_LO] != ^wd_entry[62:0] || wd_entry[ENT_PAR_HI] != ^wd_entry[125:63])
      fail($sformatf("wr_id %0d entry parity wrong", wd_id));
    if (!leaf[PTE_REF] || (request.acc == ACC_STORE && !leaf[PTE_CHG]))
      fail($sformatf("wr_id %0d translated but its leaf %h was not updated", wd_id, leaf));
    if (wd_entry[ENT_CHG] < chg_floor[wd_id] || wd_entry[ENT_CHG] > leaf[PTE_CHG])
      fail($sformatf("wr_id %0d C bit %0d against leaf %h", wd_id, wd_entry[ENT_CHG], leaf));
  endfunction

  function automatic void serve_l2();
    int due [$];
    logic [3:0] id;
    logic [63:0] word;

    // the request is checked before the response taken at the same edge frees its id
    if (request_held && !(l2_req_valid && l2_req_op == held_op && l2_req_id == held_l2_id && l2_req_addr == held_addr
                          && (held_op != L2_CAS || (l2_req_cmp == held_cmp && l2_req_swap == held_swap))))
      fail("L2 request changed before its handshake");
    if (l2_req_valid && l2_req_ready) begin
      if (int'(l2_req_id) >= ENGINES) fail($sformatf("l2_req_id %0d has no engine", l2_req_id));
      if (pending_busy[l2_req_id]) fail($sformatf("l2_req_id %0d reused while outstanding", l2_req_id));
      if (l2_req_op == L2_CAS) begin
        cas_sent++;
        if (!l2_req_cmp[PTE_VALID] || !l2_req_cmp[PTE_LEAF] || !l2_req_swap[PTE_REF] || l2_req_swap == l2_req_cmp
            || (l2_req_cmp & ~l2_req_swap) != 0
            || (l2_req_swap & ~l2_req_cmp & ~(64'd1 << PTE_REF | 64'd1 << PTE_CHG)) != 0)
          fail($sformatf("compare-and-swap cmp %h swap %h", l2_req_cmp, l2_req_swap));
      end else if (l2_req_op == L2_READ) begin
        reads++;
      end else begin
        fail($sformatf("l2_req_op %0d", l2_req_op));
      end
      pending_busy[l2_req_id] = 1'b1;
      pending_sent[l2_req_id] = 1'b0;
      pending_op[l2_req_id] = l2_req_op;
      pending_address[l2_req_id] = l2_req_addr;
      pending_compare[l2_req_id] = l2_req_cmp;
      pending_swap[l2_req_id] = l2_req_swap;
      pending_due[l2_req_id] = cycle + 1 + longint'(random_below(4) == 0 ? random_below(30) : random_below(8));
    end
    request_held = l2_req_valid && !l2_req_ready;
    held_op = l2_req_op;
    held_l2_id = l2_req_id;
    held_addr = l2_req_addr;
    held_cmp = l2_req_cmp;
    held_swap = l2_req_swap;

    if (l2_rsp_valid && l2_rsp_ready && !spurious) pending_busy[l2_rsp_id] = 1'b0;

    // next response, in any order
    foreach (pending_busy[i]) begin
      if (pending_busy[i] && !pending_sent[i] && pending_due[i] <= cycle) due.push_back(i);
    end
    l2_rsp_valid <= 1'b0;
    spurious <= 1'b0;
    if (due.size() > 0) begin
      id = 4'(due[random_below(due.size())]);
      pending_sent[id] = 1'b1;
      word = word_at(pending_address[id]);
      if (pending_op[id] == L2_CAS && word == pending_compare[id]) memory[pending_address[id]] = pending_swap[id];
      l2_rsp_valid <= 1'b1;
      l2_rsp_id <= id;
      l2_rsp_err <= poisoned.exists(pending_address[id]);
      l2_rsp_data <= poisoned.exists(pending_address[id]) ? {$urandom, $urandom} : word;
    end else if (erring && ENGINES < 16 && random_below(50) == 0) begin
      spurious <= 1'b1;
      l2_rsp_valid <= 1'b1;
      l2_rsp_id <= 4'(ENGINES + random_below(16 - ENGINES));
      l2_rsp_err <= 1'($urandom);
      l2_rsp_data <= {$urandom, $urandom};
    end

    // request ready, with long stalls when erring
    if (stall_left > 0) begin
      stall_left--;
      l2_req_ready <= 1'b0;
    end else begin
      if (erring && random_below(200) == 0) stall_left = 10 + random_below(30);
      l2_req_ready <= random_below(100) < 85;
    end
  endfunction

  initial begin
    realtime high_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_list));
    void'($urandom(seed));
    invalidating = listed("invalidate");
    erring = listed("errors");
    $display("test %s seed %0d period %0.3f ns, %0d engines", test_list, seed, period_ns, ENGINES);
    build_image();
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    bit accepted;
    bit taken;
    bit invalidation;
    int promised;
    int in_flight;
    walk_request_t request;

    cycle++;
    if (cycle > CYCLE_LIMIT) fail("watchdog: run too long");

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4 && (wr_ready || wi_ready || wd_valid || wi_done || l2_req_valid || l2_rsp_ready))
        fail("walker port active in reset");
      accepted_history = '{0, 0};
      taken_history = '{0, 0, 0};
      ready_last = 1'b0;
      pending_busy = '{default: 1'b0};
      if (reset_edges == RESET_CYCLES) begin
        rst_n <= 1'b1;
        walk_enable <= 1'b1;
        wr_valid <= 1'b1;
        request = new_request();
        {wr_epn, wr_pid, wr_lpid, wr_acc, wr_priv} <= request;
        wr_id <= free_id();
      end
    end else begin
      live++;
      accepted = wr_valid && wr_ready;
      taken = wd_valid && wd_ready;
      // l2_rsp_ready loads with the walker's own reset flop, so it is high from the second edge after release
      if (live >= 2 && !l2_rsp_ready) fail("l2_rsp_ready low out of reset");
      if (l2_rsp_ready && first_rsp_ready == 0) first_rsp_ready = live;
      if (wr_ready && first_wr_ready == 0) first_wr_ready = live;
      if (ev_cas) cas_events++;
      serve_l2();

      // results
      // An invalidation taken at edge W withdraws a covered result at W+1, so the result is last seen at W+1.
      if (taken_last && wd_valid) fail("wd_valid in the cycle after a transfer");
      if (result_held) begin
        if (inv_edge == cycle - 2 && !wd_valid) begin
          if (!covers(flight[held_id])) fail($sformatf("result of wr_id %0d withdrawn, but not covered", held_id));
          withdrawn++;
        end else if (!wd_valid || wd_id != held_id || wd_status != held_status || wd_entry != held_entry) begin
          fail($sformatf("result of wr_id %0d changed before its transfer", held_id));
        end else if (inv_edge == cycle - 2 && inv_kind != INV_ALL && covers(flight[held_id])) begin
          fail($sformatf("result of covered wr_id %0d not withdrawn", held_id));
        end
      end
      if (taken) begin
        check_result();
        last_progress = cycle;
      end
      taken_last = taken;
      result_held = wd_valid && !wd_ready;
      held_id = wd_id;
      held_status = wd_status;
      held_entry = wd_entry;

      // engines promised by wr_ready
      // wr_ready at edge k was loaded before the walker could see a handshake at k-1, so that edge counts as
      // taken when ready was high. A result's engine is free for wr_ready from the second edge after its transfer.
      if (wr_ready) begin
        promised = accepted_history[1] + int'(ready_last) + 1 - taken_history[2];
        if (promised > ENGINES)
          fail($sformatf("wr_ready high with %0d engines promised of %0d", promised, ENGINES));
        ready_checks++;
      end
      ready_last = wr_ready;
      accepted_history[1] = accepted_history[0];
      accepted_history[0] += int'(accepted);
      taken_history[2] = taken_history[1];
      taken_history[1] = taken_history[0];
      taken_history[0] += int'(taken);
      in_flight = accepted_history[0] - taken_history[0];
      if (in_flight > max_in_flight) max_in_flight = in_flight;
      if (in_flight == ENGINES) full_edges++;

      // next request right after each handshake
      if (accepted) begin
        request = {wr_epn, wr_pid, wr_lpid, wr_acc, wr_priv};
        flight[wr_id] = request;
        predicted[wr_id] = follow(request, 1'b0);
        chg_floor[wr_id] = 1'(word_at(predicted[wr_id].leaf) >> PTE_CHG);
        outstanding[wr_id] = 1'b1;
        walks++;
      end
      if (live == OFFER_CYCLES) offering = 1'b0;
      if (offering && (accepted || !wr_valid)) begin
        request = new_request();
        wr_valid <= 1'b1;
        {wr_epn, wr_pid, wr_lpid, wr_acc, wr_priv} <= request;
        wr_id <= free_id();
      end else if (accepted) begin
        wr_valid <= 1'b0;
      end

      // invalidations
      if (wi_ready && wi_ready_last) fail("wi_ready high in two cycles in a row");
      wi_ready_last = wi_ready;
      if (wi_done) begin
        if (!inv_waiting) fail("wi_done with no invalidation taken");
        inv_waiting = 1'b0;
        inv_done++;
      end
      invalidation = wi_valid;
      if (wi_valid && wi_ready) begin
        inv_waiting = 1'b1;
        inv_edge = cycle;
        inv_kind = wi_kind;
        inv_pid = wi_pid;
        inv_lpid = wi_lpid;
        inv_taken++;
        wi_valid <= 1'b0;
      end else if (invalidating && offering && !wi_valid && !inv_waiting && !wi_hold && random_below(60) == 0) begin
        request = pool[random_below(pool.size())];
        invalidation = 1'b1;
        wi_valid <= 1'b1;
        wi_kind <= 2'($urandom);
        wi_size <= 2'($urandom);
        wi_epn <= request.epn;
        wi_pid <= request.pid;
        wi_lpid <= request.lpid;
      end

      // wd_ready stays low from the offer through the edge after the handshake
      wd_ready <= !invalidation && random_below(100) < 85;

      // drain, then stay quiet
      if (!offering && !wr_valid && outstanding == 0 && !inv_waiting && !wi_valid && !(pending_busy.or())) begin
        if (quiet > 0 && (wd_valid || l2_req_valid)) fail("walker active with no walk in flight");
        quiet++;
      end else begin
        quiet = 0;
      end
      if (outstanding == 0) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT) fail($sformatf("no walk result for %0d cycles", STALL_LIMIT));

      if (quiet == QUIET_CYCLES && !failed) begin
        $display("cycles %0d, walks %0d, results %0d: translated %0d, no translation %0d, permission %0d, %s %0d",
                 cycle, walks, results, status_count[ST_OK], status_count[ST_NOXLATE], status_count[ST_PERM],
                 "machine check", status_count[ST_MCHECK]);
        $display("wr_ready edges checked %0d, most walks in flight %0d of %0d, %0d edges with all engines busy",
                 ready_checks, max_in_flight, ENGINES, full_edges);
        $display("l2 reads %0d, compare-and-swaps %0d, invalidations %0d, results withdrawn %0d",
                 reads, cas_sent, inv_taken, withdrawn);
        $display("first edge after release with l2_rsp_ready high %0d, with wr_ready high %0d",
                 first_rsp_ready, first_wr_ready);
        if (ready_checks == 0) fail("no wr_ready edge was checked");
        if (max_in_flight != ENGINES) fail("the walker never held a walk on every engine");
        if (cas_events != cas_sent)
          fail($sformatf("%0d ev_cas pulses for %0d compare-and-swaps", cas_events, cas_sent));
        if (inv_done != inv_taken) fail($sformatf("%0d wi_done pulses for %0d invalidations", inv_done, inv_taken));
        if (results != walks) fail($sformatf("%0d results for %0d walks", results, walks));
        if (!failed) begin
          $display("BENCH PASS");
          $finish;
        end
      end
    end
  end

endmodule
