  // The bank test looks up the 4 KB pieces of four 1 GB pages of different
  // process and partition IDs, so that every set can hold one page of each
  // and a fill costs one short walk. A piece is named by its kind (which
  // 1 GB page), its tag (effective-address bits 29:22) and its key
  // (bits 21:12, the set above the bank).

  localparam int BANK_KEYS = BANKS * SETS;
  localparam int BANK_POOL = 5;
  localparam int BANK_PAIRINGS = 3;

  // A hit that waits in the port's input buffer for a command slot, the
  // return rule or the other port stays inside the band (15 cycles seen),
  // and a miss with its walk takes longer than the miss bound (35 seen with
  // the one-cycle L2 latency that the test sets).
  localparam int BANK_HIT_BAND = 20;
  localparam int BANK_MISS_MIN = 30;
  localparam int BANK_MISS_CAP = 12;
  localparam int BANK_PROBE_CAP = 8;
  localparam int BANK_PROBE_DELAY = 24;
  localparam int BANK_PHASE_LIMIT = 40000;

  // what a lookup must show
  localparam int BANK_HIT = 0;
  localparam int BANK_MISS = 1;
  localparam int BANK_EITHER = 2;

  // roles of a lookup
  localparam int BANK_ROLE_LIST = 0;
  localparam int BANK_ROLE_LRU = 1;
  localparam int BANK_ROLE_PROBE = 2;
  localparam int BANK_ROLE_KEPT = 3;

  bit [39:0] bank_kind_epn [4];
  bit [19:0] bank_kind_pid [4];
  bit [11:0] bank_kind_lpid [4];

  // set state: the pages that each set holds while no replacement runs
  int bank_resident [BANK_KEYS][4];

  // lookups of the test
  bit bank_watch = 1'b0;
  bit bank_strict = 1'b0;
  bit bank_lru_mode = 1'b0;
  bit bank_own [2][64];
  int bank_own_key [2][64];
  int bank_own_page [2][64];
  int bank_own_outcome [2][64];
  int bank_own_role [2][64];
  int bank_own_index [2][64];
  int bank_out = 0;
  int bank_misses_out = 0;
  int bank_probes_out = 0;
  int bank_max_hit = 0;
  int bank_min_miss = 1000000;
  int bank_hits = 0;
  int bank_misses = 0;

  // per-set work, and the sets ready to issue at each port
  int bank_list_page [BANK_KEYS][$];
  int bank_list_outcome [BANK_KEYS][$];
  int bank_next_page [BANK_KEYS];
  int bank_next_outcome [BANK_KEYS];
  int bank_ready_hit [2][$];
  int bank_ready_miss [2][$];

  // sweep probes: results in the order of acceptance, for each bank
  int bank_probe_result [4][$];
  bit bank_probed [BANK_KEYS];

  // Pseudo-LRU model. The 3-bit state of a set is taken as the customary
  // binary tree over two pairs of ways. Which pages share a pair follows from
  // which invalid way each fill takes, so every set starts with the three
  // pairings of its four fill slots as candidates, and an observation that a
  // candidate does not predict removes it.
  bit bank_alive [BANK_KEYS][BANK_PAIRINGS];
  int bank_slot [BANK_KEYS][BANK_PAIRINGS][4];
  int bank_rank [BANK_KEYS][BANK_PAIRINGS][4];
  int bank_pool [BANK_KEYS][BANK_POOL];
  int bank_lru_steps [BANK_KEYS];
  int bank_lru_order [BANK_KEYS][WAYS];
  int bank_lru_round [BANK_KEYS];
  int bank_lru_step [BANK_KEYS];
  int bank_lru_first [BANK_KEYS];
  bit bank_lru_failed [BANK_KEYS];

  function automatic int bank_of(int key);
    return key & 3;
  endfunction

  function automatic int set_of(int key);
    return key >> 2;
  endfunction

  // Strict hits take one port for each pair of banks, so that the ports
  // never meet in a bank. Otherwise a bank serves both ports, so that walk
  // results use the return credits of both.
  function automatic int bank_port(int key);
    if (bank_strict) return (key & 3) >> 1;
    return ((key >> 1) ^ (key >> 2)) & 1;
  endfunction

  function automatic bit [39:0] bank_epn(int key, int page);
    return bank_kind_epn[page >> 8] | (40'(page & 255) << 10) | 40'(key);
  endfunction

  function automatic string bank_name(int key, int page);
    return $sformatf("bank %0d set %0d kind %0d tag %0d (lpid %0d pid %0d epn %h)", bank_of(key), set_of(key),
                     page >> 8, page & 255, bank_kind_lpid[page >> 8], bank_kind_pid[page >> 8],
                     bank_epn(key, page));
  endfunction

  //
  // kinds of page
  //

  // Kind 3 is a 1 GB page of partition 7, which the test cases leave
  // without a partition-table entry, with the process ID of kind 2. Its
  // tables are placed far above the test cases' memory image.
  localparam int BANK_LPID = 7;
  localparam bit [63:0] BANK_TABLES = 64'h10_0000_0000;
  localparam bit [63:0] BANK_REAL_PAGE = 64'h20_0000_0000;
  localparam bit [39:0] BANK_EPN = 40'h2aa << 18;

  task automatic bank_map_partition(bit [19:0] pid);
    bit [63:0] patb;
    bit [63:0] pate;
    bit [63:0] root;
    bit [63:0] level2;
    patb = ptcr_now & 64'h00ff_ffff_ffff_f000;
    pate = peek(patb | 64'(BANK_LPID) << 3);
    if ((BANK_LPID >> ptcr_now[4:0]) != 0 || pate[PTE_VALID] || peek(BANK_TABLES) != 0)
      fail("bank_state: partition 7 or the memory for its tables is already in use");
    root = BANK_TABLES + 64'h1_0000;
    level2 = BANK_TABLES + 64'h2_0000;
    poke(patb | 64'(BANK_LPID) << 3, 64'd1 << PTE_VALID | BANK_TABLES | 64'd4);
    poke(BANK_TABLES | 64'(pid) << 3, 64'd1 << PTE_VALID | root | 64'd13);
    poke(root | 64'(BANK_EPN[39:27]) << 3, 64'd1 << PTE_VALID | level2 | 64'd9);
    poke(level2 | 64'(BANK_EPN[26:18]) << 3, 64'd1 << PTE_VALID | 64'd1 << PTE_LEAF | 64'h15 << PTE_ATT
                                             | BANK_REAL_PAGE | 64'd1 << PTE_REF | 64'd1 << PTE_CHG | 64'd7);
  endtask

  task automatic bank_find_kinds();
    bit [63:0] refs [2];
    bit [127:0] page;
    walk_t w;
    bit found;
    refs[0] = param(P_WORK_PAGE);
    refs[1] = param(P_STRESS_PAGE_A);
    for (int k = 0; k < 2; k++) begin
      bank_kind_epn[k] = page_epn(refs[k]);
      bank_kind_pid[k] = page_pid(refs[k]);
      bank_kind_lpid[k] = page_lpid(refs[k]);
    end

    // kind 2 has the partition of kinds 0 and 1 and a process ID of its
    // own, the largest listed, so that more ID bits are compared
    found = 1'b0;
    for (int i = 0; i < page_count; i++) begin
      page = page_list[i];
      if (page[73:72] == SIZE_1G && page[71:60] == bank_kind_lpid[0] && page[59:40] != bank_kind_pid[0]
          && page[59:40] != bank_kind_pid[1] && (!found || page[59:40] > bank_kind_pid[2])) begin
        w = walk(ptcr_now, page[39:0], page[59:40], page[71:60], ACC_LOAD, 1'b0, 1'b0);
        if (w.status == ST_OK) begin
          bank_kind_epn[2] = page[39:0];
          bank_kind_pid[2] = page[59:40];
          bank_kind_lpid[2] = page[71:60];
          found = 1'b1;
        end
      end
    end
    if (!found) fail("bank_state: no 1 GB page of a third process in the partition of kind 0");
    bank_map_partition(bank_kind_pid[2]);
    bank_kind_epn[3] = BANK_EPN;
    bank_kind_pid[3] = bank_kind_pid[2];
    bank_kind_lpid[3] = 12'(BANK_LPID);

    if (bank_kind_lpid[0] != bank_kind_lpid[1] || bank_kind_lpid[0] == 12'(BANK_LPID) || bank_kind_pid[0] == bank_kind_pid[1])
      fail("bank_state: the test cases no longer give the process and partition IDs that the test needs");
    for (int k = 0; k < 4; k++) begin
      w = walk(ptcr_now, bank_kind_epn[k], bank_kind_pid[k], bank_kind_lpid[k], ACC_LOAD, 1'b0, 1'b0);
      if (w.status != ST_OK || w.size != SIZE_1G || bank_kind_epn[k][17:0] != '0)
        fail($sformatf("bank_state: kind %0d at epn %h is not a 1 GB page that a user load may read", k,
                       bank_kind_epn[k]));
      $display("bank_state: kind %0d is lpid %0d pid %0d epn %h", k, bank_kind_lpid[k], bank_kind_pid[k],
               bank_kind_epn[k]);
    end
  endtask

  // the tag of each kind in each set, so that every tag bit takes both values
  function automatic int bank_tag(int key, int kind);
    return (key * 157 + kind * 71 + 53) & 255;
  endfunction

  //
  // issue and responses
  //

  function automatic bit bank_issue(int p, int key, int page, int outcome, int role, int index);
    int tag;
    item_t item;
    tag = free_tag(p);
    if (tag < 0) return 1'b0;
    item = make_item(bank_epn(key, page), bank_kind_pid[page >> 8], bank_kind_lpid[page >> 8], ACC_LOAD, 1'b0);
    item.expect_hit = bank_strict && outcome == BANK_HIT;
    enqueue(p, tag, item);
    bank_own[p][tag] = 1'b1;
    bank_own_key[p][tag] = key;
    bank_own_page[p][tag] = page;
    bank_own_outcome[p][tag] = outcome;
    bank_own_role[p][tag] = role;
    bank_own_index[p][tag] = index;
    bank_out++;
    if (outcome != BANK_HIT) bank_misses_out++;
    if (role == BANK_ROLE_PROBE) bank_probes_out++;
    return 1'b1;
  endfunction

  function automatic void bank_take(int p, bit [5:0] tag);
    longint latency;
    bit hit;
    int key;
    int page;
    int outcome;
    if (!bank_own[p][tag]) return;
    bank_own[p][tag] = 1'b0;
    key = bank_own_key[p][tag];
    page = bank_own_page[p][tag];
    outcome = bank_own_outcome[p][tag];
    bank_out--;
    if (outcome != BANK_HIT) bank_misses_out--;
    if (bank_own_role[p][tag] == BANK_ROLE_PROBE) bank_probes_out--;

    latency = cycle_now - slots[p][tag].accepted;
    hit = latency <= BANK_HIT_BAND;
    if (hit) begin
      bank_hits++;
      if (latency > bank_max_hit) bank_max_hit = int'(latency);
    end else begin
      bank_misses++;
      if (latency < bank_min_miss) bank_min_miss = int'(latency);
    end
    if (!hit && latency < BANK_MISS_MIN)
      fail($sformatf("bank_state: %s answered in %0d cycles, too late for a hit and too early for a walk",
                     bank_name(key, page), latency));
    if (outcome == BANK_HIT && !hit)
      fail($sformatf("bank_state: %s must hit, answered after %0d cycles", bank_name(key, page), latency));
    if (outcome == BANK_MISS && hit)
      fail($sformatf("bank_state: %s must miss, hit in %0d cycles", bank_name(key, page), latency));

    case (bank_own_role[p][tag])
      BANK_ROLE_LIST: bank_schedule(key);
      BANK_ROLE_LRU: begin
        bank_lru_observe(key, page, hit);
        bank_schedule(key);
      end
      BANK_ROLE_PROBE: bank_probe_result[bank_of(key)][bank_own_index[p][tag]] = hit ? 1 : 0;
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    if (bank_watch && powered) begin
      for (int p = 0; p < 2; p++) begin
        if (lk_rsp_valid[p]) bank_take(p, lk_rsp_data[p][RSP_TAG +: 6]);
      end
    end
  end

  //
  // per-set work
  //

  function automatic bit bank_plan(int key, output int page, output int outcome);
    if (bank_lru_mode) return bank_lru_plan(key, page, outcome);
    if (bank_list_page[key].size() == 0) return 1'b0;
    page = bank_list_page[key].pop_front();
    outcome = bank_list_outcome[key].pop_front();
    return 1'b1;
  endfunction

  function automatic void bank_schedule(int key);
    int page;
    int outcome;
    if (!bank_plan(key, page, outcome)) return;
    bank_next_page[key] = page;
    bank_next_outcome[key] = outcome;
    if (outcome == BANK_HIT) bank_ready_hit[bank_port(key)].push_back(key);
    else bank_ready_miss[bank_port(key)].push_back(key);
  endfunction

  function automatic void bank_add(int key, int page, int outcome);
    bank_list_page[key].push_back(page);
    bank_list_outcome[key].push_back(outcome);
  endfunction

  // Each set has one lookup outstanding at a time, so its hits and fills
  // reach the set in the order of issue. Possible misses are capped, so that
  // entry credits never run out and hits wait only for command slots.
  task automatic bank_run(string what);
    longint start;
    longint l2_before;
    int key;
    int waiting;
    int order [SETS];
    int other;
    start = cycle_now;
    l2_before = l2_requests;
    // sets start in a random order, with the banks interleaved
    for (int i = 0; i < SETS; i++) order[i] = i;
    for (int i = SETS - 1; i > 0; i--) begin
      other = below(i + 1);
      key = order[i];
      order[i] = order[other];
      order[other] = key;
    end
    for (int i = 0; i < SETS; i++) begin
      for (int b = 0; b < BANKS; b++) bank_schedule(order[i] * BANKS + b);
    end
    waiting = 1;
    while (waiting > 0 || bank_out > 0) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 2) begin
          if (bank_ready_miss[p].size() > 0 && bank_misses_out < BANK_MISS_CAP) begin
            key = bank_ready_miss[p].pop_front();
            if (!bank_issue(p, key, bank_next_page[key], bank_next_outcome[key], bank_lru_mode ? BANK_ROLE_LRU : BANK_ROLE_LIST, 0)) begin
              bank_ready_miss[p].push_front(key);
              break;
            end
          end else if (bank_ready_hit[p].size() > 0) begin
            key = bank_ready_hit[p].pop_front();
            if (!bank_issue(p, key, bank_next_page[key], bank_next_outcome[key], bank_lru_mode ? BANK_ROLE_LRU : BANK_ROLE_LIST, 0)) begin
              bank_ready_hit[p].push_front(key);
              break;
            end
          end else begin
            break;
          end
        end
      end
      @(posedge clk);
      waiting = bank_ready_hit[0].size() + bank_ready_hit[1].size() + bank_ready_miss[0].size() + bank_ready_miss[1].size();
      if (cycle_now - start > BANK_PHASE_LIMIT) begin
        fail($sformatf("bank_state: %s not finished after %0d cycles, %0d lookups outstanding", what,
                       BANK_PHASE_LIMIT, bank_out));
        break;
      end
    end
    $display("cycle %0d: bank_state: %s took %0d cycles and %0d L2 requests, slowest hit %0d, fastest miss %0d",
             cycle_now, what, cycle_now - start, l2_requests - l2_before, bank_max_hit, bank_min_miss);
    bank_max_hit = 0;
    bank_min_miss = 1000000;
    if (bank_strict && l2_requests != l2_before)
      fail($sformatf("bank_state: %s: %0d L2 requests while every lookup must hit", what, l2_requests - l2_before));
  endtask

  // every page that each set holds, as hits at the fixed latency
  task automatic bank_check_hits(string what);
    for (int k = 0; k < BANK_KEYS; k++) begin
      for (int w = 0; w < 4; w++) begin
        if (bank_resident[k][w] >= 0) bank_add(k, bank_resident[k][w], BANK_HIT);
      end
    end
    bank_strict = 1'b1;
    bank_run(what);
    bank_strict = 1'b0;
  endtask

  //
  // invalidations
  //

  // Lookups run beside a process or partition sweep. Pages of the kinds that
  // the sweep covers are each probed once, from set 0 and then from the high
  // sets of a bank. Once one of them has missed, the sweep is in progress or
  // over, so every later probe of that bank must miss as well. Pages of the
  // other kinds must keep hitting, and they keep one bank busy in every
  // cycle, so that its command queue fills. The probes start a little after
  // the acceptance, so that set 0 has been swept, and are few, because a
  // covered miss is filled only after the last sweep command.
  task automatic bank_sweep(bit [127:0] inv, int busy, string what);
    int low [4];
    int high [4];
    int turn [2];
    int bank;
    int key;
    int way;
    int seen_miss;
    bit [1:0] pick;
    longint start;
    for (int b = 0; b < 4; b++) begin
      low[b] = 0;
      high[b] = SETS - 1;
      bank_probe_result[b] = {};
    end
    for (int k = 0; k < BANK_KEYS; k++) bank_probed[k] = 1'b0;
    turn[0] = 0;
    turn[1] = 0;
    start = cycle_now;
    invalidate(inv);
    while (inv_outstanding) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 2 && free_tag_count(p) > 2) begin
          bank = 2 * p + (turn[p] & 1);
          if (turn[p] % 4 < 2 && cycle_now - inv_accepted_cycle >= BANK_PROBE_DELAY
              && bank_probes_out < BANK_PROBE_CAP && low[bank] <= high[bank]) begin
            if (bank_probe_result[bank].size() % 2 == 0) key = low[bank]++ * 4 + bank;
            else key = high[bank]-- * 4 + bank;
            way = -1;
            for (int w = 0; w < 4; w++) begin
              if (bank_resident[key][w] >= 0 && bank_cover[key][bank_resident[key][w] >> 8]) way = w;
            end
            if (way >= 0) begin
              bank_probed[key] = 1'b1;
              void'(bank_issue(p, key, bank_resident[key][way], BANK_EITHER, BANK_ROLE_PROBE,
                               bank_probe_result[bank].size()));
              bank_probe_result[bank].push_back(-1);
            end
          end else begin
            key = below(SETS) * 4 + busy;
            pick = 2'(below(4));
            if (bank_resident[key][pick] >= 0 && !bank_cover[key][bank_resident[key][pick] >> 8])
              void'(bank_issue(p, key, bank_resident[key][pick], BANK_HIT, BANK_ROLE_KEPT, 0));
          end
          turn[p]++;
        end
      end
      @(posedge clk);
      if (cycle_now - start > BANK_PHASE_LIMIT) begin
        fail($sformatf("bank_state: %s not done after %0d cycles", what, BANK_PHASE_LIMIT));
        break;
      end
    end
    while (bank_out > 0 && cycle_now - start < BANK_PHASE_LIMIT) @(posedge clk);

    for (int b = 0; b < 4; b++) begin
      seen_miss = -1;
      foreach (bank_probe_result[b][i]) begin
        if (bank_probe_result[b][i] == 0 && seen_miss < 0) seen_miss = i;
        if (bank_probe_result[b][i] == 1 && seen_miss >= 0)
          fail($sformatf("bank_state: %s: bank %0d probe %0d of a covered page hit after probe %0d had missed",
                         what, b, i, seen_miss));
      end
      $display("bank_state: %s: bank %0d, %0d covered probes, first miss at probe %0d", what, b,
               bank_probe_result[b].size(), seen_miss);
    end
    $display("cycle %0d: bank_state: %s done after %0d cycles, slowest hit %0d, fastest miss %0d", cycle_now, what,
             cycle_now - start, bank_max_hit, bank_min_miss);
    bank_max_hit = 0;
    bank_min_miss = 1000000;
  endtask

  function automatic int free_tag_count(int p);
    int count;
    count = 0;
    for (int t = 0; t < tag_count; t++) count += slots[p][t].busy ? 0 : 1;
    return count;
  endfunction

  // Pages that an invalidation covers must miss and are filled again, the
  // others must hit. A covered page probed during a sweep may have been
  // filled again before or after its set was swept.
  bit [3:0] bank_cover [BANK_KEYS];

  task automatic bank_after(string what);
    int page;
    for (int k = 0; k < BANK_KEYS; k++) begin
      for (int w = 0; w < 4; w++) begin
        page = bank_resident[k][w];
        if (page >= 0 && !bank_cover[k][page >> 8]) bank_add(k, page, BANK_HIT);
      end
    end
    bank_strict = 1'b1;
    bank_run({what, ", pages that must stay"});
    bank_strict = 1'b0;
    for (int k = 0; k < BANK_KEYS; k++) begin
      for (int w = 0; w < 4; w++) begin
        page = bank_resident[k][w];
        if (page >= 0 && bank_cover[k][page >> 8]) bank_add(k, page, bank_probed[k] ? BANK_EITHER : BANK_MISS);
      end
      bank_probed[k] = 1'b0;
      bank_cover[k] = '0;
    end
    bank_run({what, ", covered pages"});
  endtask

  task automatic bank_invalidate(bit [127:0] inv, string what);
    longint start;
    start = cycle_now;
    invalidate(inv);
    wait_inv_done();
    if (inv_outstanding) fail($sformatf("bank_state: %s not done", what));
    $display("cycle %0d: bank_state: %s done after %0d cycles", cycle_now, what, cycle_now - start);
  endtask

  // Each set in turn takes the last fill of every bank and then an
  // invalidation of those pages, which must miss afterwards. A bank keeps
  // the set and way of its last fill, and a clear of that way must hold.
  task automatic bank_last_fill();
    longint start;
    int page;
    bit [39:0] epn;
    start = cycle_now;
    bank_invalidate(invalidation(INV_ALL, 0, 0, 0, 0), "all-invalidation before the last fill of each set");
    for (int s = 0; s < SETS; s++) begin
      page = (s * 157 + 53) & 255;
      epn = bank_epn(s * BANKS, page);
      for (int pass = 0; pass < 2; pass++) begin
        for (int b = 0; b < BANKS; b++) void'(bank_issue(b >> 1, s * BANKS + b, page, BANK_MISS, BANK_ROLE_KEPT, 0));
        while (bank_out > 0 && cycle_now - start < BANK_PHASE_LIMIT) @(posedge clk);
        if (pass == 0) begin
          invalidate(invalidation(INV_ADDR, SIZE_64K, epn, bank_kind_pid[0], bank_kind_lpid[0]));
          wait_inv_done();
        end
      end
      if (cycle_now - start >= BANK_PHASE_LIMIT) begin
        fail($sformatf("bank_state: last fill of set %0d not done after %0d cycles", s, BANK_PHASE_LIMIT));
        break;
      end
    end
    $display("cycle %0d: bank_state: last fill of each set invalidated, %0d cycles, slowest hit %0d, fastest miss %0d",
             cycle_now, cycle_now - start, bank_max_hit, bank_min_miss);
    bank_max_hit = 0;
    bank_min_miss = 1000000;
  endtask

  //
  // pseudo-LRU model
  //

  function automatic int bank_partner(int pairing, int slot);
    case (pairing)
      0: return slot ^ 1;
      1: return slot ^ 2;
      default: return 3 - slot;
    endcase
  endfunction

  function automatic int bank_find(int key, int c, int page);
    for (int s = 0; s < 4; s++) begin
      if (bank_slot[key][c][s] == page) return s;
    end
    return -1;
  endfunction

  function automatic void bank_touch(int key, int c, int slot);
    int at;
    at = 0;
    for (int i = 0; i < 4; i++) begin
      if (bank_rank[key][c][i] == slot) at = i;
    end
    for (int i = at; i > 0; i--) bank_rank[key][c][i] = bank_rank[key][c][i - 1];
    bank_rank[key][c][0] = slot;
  endfunction

  // the less recently used way of the pair that does not hold the most recent one
  function automatic int bank_victim(int key, int c);
    int recent;
    int victim;
    recent = bank_rank[key][c][0];
    victim = -1;
    for (int i = 3; i >= 0 && victim < 0; i--) begin
      if (bank_rank[key][c][i] != recent && bank_rank[key][c][i] != bank_partner(c, recent))
        victim = bank_rank[key][c][i];
    end
    return victim;
  endfunction

  // four pages filled in this order into a set without valid entries
  function automatic void bank_lru_start(int key, int fills [4], int extra);
    for (int c = 0; c < BANK_PAIRINGS; c++) begin
      bank_alive[key][c] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        bank_slot[key][c][s] = fills[s];
        bank_rank[key][c][s] = 3 - s;
      end
    end
    for (int s = 0; s < 4; s++) bank_pool[key][s] = fills[s];
    bank_pool[key][4] = extra;
    bank_lru_steps[key] = 0;
    bank_lru_round[key] = 0;
    bank_lru_step[key] = 0;
    for (int s = 0; s < WAYS; s++) bank_lru_order[key][s] = s;
    for (int s = WAYS - 1; s > 0; s--) begin
      int other;
      int slot;
      other = below(s + 1);
      slot = bank_lru_order[key][s];
      bank_lru_order[key][s] = bank_lru_order[key][other];
      bank_lru_order[key][other] = slot;
    end
    bank_lru_failed[key] = 1'b0;
  endfunction

  function automatic int bank_alive_count(int key);
    int count;
    count = 0;
    for (int c = 0; c < BANK_PAIRINGS; c++) count += bank_alive[key][c] ? 1 : 0;
    return count;
  endfunction

  // Each set has every slot replaced once, in a random order. To replace
  // slot X with Y and Z the other pair, the set sees hits on Y, X, the
  // partner of X and Z, and then the page it does not hold. The tree then
  // chooses X, whereas Y is the least recently used, and the hits of the next
  // round find out which page went. A last round of hits checks the last
  // replacement. The steps follow the first pairing still in question, and a
  // set in which more than one is left gets the four replacements again.
  function automatic bit bank_lru_plan(int key, output int page, output int outcome);
    int c;
    int target;
    int held;
    int absent;
    int slot;
    bit hits_only;
    if (bank_lru_failed[key]) return 1'b0;
    if ((bank_lru_round[key] == WAYS + 1 && bank_alive_count(key) == 1) || bank_lru_round[key] == 2 * WAYS + 2)
      return 1'b0;
    hits_only = bank_lru_round[key] == WAYS || bank_lru_round[key] == 2 * WAYS + 1;
    c = 0;
    while (!bank_alive[key][c]) c++;

    target = bank_lru_order[key][bank_lru_round[key] % WAYS];
    case (bank_lru_step[key])
      0: begin
        slot = -1;
        for (int s = 0; s < 4; s++) begin
          if (s != target && s != bank_partner(c, target) && (slot < 0 || chance(50))) slot = s;
        end
        bank_lru_first[key] = slot;
      end
      1: slot = target;
      2: slot = bank_partner(c, target);
      3: begin
        slot = -1;
        for (int s = 0; s < 4; s++) begin
          if (s != target && s != bank_partner(c, target) && s != bank_lru_first[key]) slot = s;
        end
      end
      default: slot = -1;
    endcase
    if (slot >= 0) begin
      page = bank_slot[key][c][slot];
    end else begin
      for (int i = 0; i < BANK_POOL; i++) begin
        if (bank_find(key, c, bank_pool[key][i]) < 0) page = bank_pool[key][i];
      end
    end

    bank_lru_step[key]++;
    if (bank_lru_step[key] == (hits_only ? 4 : 5)) begin
      bank_lru_step[key] = 0;
      bank_lru_round[key]++;
    end

    held = 0;
    absent = 0;
    for (int k = 0; k < BANK_PAIRINGS; k++) begin
      if (bank_alive[key][k]) begin
        if (bank_find(key, k, page) >= 0) held++;
        else absent++;
      end
    end
    outcome = absent == 0 ? BANK_HIT : (held == 0 ? BANK_MISS : BANK_EITHER);
    return 1'b1;
  endfunction

  function automatic void bank_lru_observe(int key, int page, bit hit);
    int slot;
    int victim;
    bit alive_before [BANK_PAIRINGS];
    bank_lru_steps[key]++;
    for (int c = 0; c < BANK_PAIRINGS; c++) begin
      alive_before[c] = bank_alive[key][c];
      if (bank_alive[key][c] && (bank_find(key, c, page) >= 0) != hit) bank_alive[key][c] = 1'b0;
    end
    if (bank_alive_count(key) == 0) begin
      fail($sformatf("bank_state: %s %s at step %0d, which no pseudo-LRU order of the set's fills and hits explains (candidates %0d%0d%0d)",
                     bank_name(key, page), hit ? "hit" : "missed", bank_lru_steps[key], alive_before[0], alive_before[1], alive_before[2]));
      bank_lru_failed[key] = 1'b1;
      return;
    end
    for (int c = 0; c < BANK_PAIRINGS; c++) begin
      if (bank_alive[key][c]) begin
        slot = bank_find(key, c, page);
        if (slot < 0) begin
          victim = bank_victim(key, c);
          bank_slot[key][c][victim] = page;
          slot = victim;
        end
        bank_touch(key, c, slot);
      end
    end
  endfunction

  //
  // the test
  //

  task automatic test_bank_state();
    int order [4];
    int page;
    int swap;
    int spread [BANK_PAIRINGS + 1];
    int kept [BANK_PAIRINGS];
    int half;
    int kind;
    int group;
    int one;
    bit [39:0] epn;
    max_cycles = 200000;
    start_up();
    l2_latency_min = 1;
    l2_latency_max = 1;
    l2_ready_percent = 100;
    l2_burst_permille = 0;
    bank_find_kinds();
    bank_watch = 1'b1;

    // fill every set with one page of each kind, in an order that differs
    // between sets that differ in one index bit
    for (int k = 0; k < BANK_KEYS; k++) begin
      for (int w = 0; w < 4; w++) begin
        kind = (w + $countones(set_of(k)) + bank_of(k)) % 4;
        bank_resident[k][w] = kind << 8 | bank_tag(k, kind);
        bank_add(k, bank_resident[k][w], BANK_MISS);
      end
    end
    bank_run("fills of every set");
    bank_check_hits("hits in every set");

    // process sweep: kind 2 goes, the other process IDs of its partition and
    // its own process ID in another partition stay
    for (int k = 0; k < BANK_KEYS; k++) bank_cover[k] = 4'b0100;
    bank_sweep(invalidation(INV_PROCESS, 0, 0, bank_kind_pid[2], bank_kind_lpid[2]), 0, "process invalidation");
    bank_after("process invalidation");

    // partition sweep: kind 3 goes, the same process ID in the other
    // partition stays, and the process ID field, which this kind ignores,
    // names another process
    for (int k = 0; k < BANK_KEYS; k++) bank_cover[k] = 4'b1000;
    bank_sweep(invalidation(INV_PARTITION, 0, 0, bank_kind_pid[0], bank_kind_lpid[3]), 3, "partition invalidation");
    bank_after("partition invalidation");

    // address invalidations: kind 0 in every set by two of 2 MB, one for
    // each value of set bit 7, kind 1 in four sets of each bank by one of
    // 64 KB, and kind 2 in one set by one of 4 KB
    half = below(2);
    for (int part = 0; part < 2; part++) begin
      epn = bank_kind_epn[0] | 40'(below(256)) << 10 | 40'(part ^ half) << 9 | 40'(below(512));
      bank_invalidate(invalidation(INV_ADDR, SIZE_2M, epn, bank_kind_pid[0], bank_kind_lpid[0]),
                      "2 MB address invalidation");
    end
    group = below(64);
    epn = bank_kind_epn[1] | 40'(below(256)) << 10 | 40'(group) << 4 | 40'(below(16));
    bank_invalidate(invalidation(INV_ADDR, SIZE_64K, epn, bank_kind_pid[1], bank_kind_lpid[1]),
                    "64 KB address invalidation");
    one = below(BANK_KEYS);
    bank_invalidate(invalidation(INV_ADDR, SIZE_4K, bank_kind_epn[2] | 40'(below(256)) << 10 | 40'(one),
                                 bank_kind_pid[2], bank_kind_lpid[2]), "4 KB address invalidation");
    for (int k = 0; k < BANK_KEYS; k++) bank_cover[k] = {1'b0, k == one, (k >> 4) == group, 1'b1};
    bank_after("address invalidations");

    // all-invalidation: every page must miss, and each set is filled again
    // in an order of its own, which starts the replacement model
    bank_invalidate(invalidation(INV_ALL, 0, 0, 0, 0), "all-invalidation");
    for (int k = 0; k < BANK_KEYS; k++) begin
      for (int w = 0; w < 4; w++) order[w] = bank_resident[k][w];
      for (int w = 3; w > 0; w--) begin
        swap = below(w + 1);
        page = order[w];
        order[w] = order[swap];
        order[swap] = page;
      end
      for (int w = 0; w < 4; w++) bank_add(k, order[w], BANK_MISS);
      kind = below(4);
      bank_lru_start(k, order, kind << 8 | (bank_tag(k, kind) ^ (1 + below(255))));
    end
    bank_run("all-invalidation, every page");

    // replacement: lookups of five pages in each set, one at a time
    bank_lru_mode = 1'b1;
    bank_run("replacement in every set");
    bank_lru_mode = 1'b0;
    for (int c = 0; c <= BANK_PAIRINGS; c++) spread[c] = 0;
    for (int c = 0; c < BANK_PAIRINGS; c++) kept[c] = 0;
    for (int k = 0; k < BANK_KEYS; k++) begin
      spread[bank_alive_count(k)]++;
      for (int c = 0; c < BANK_PAIRINGS; c++) kept[c] += bank_alive[k][c] ? 1 : 0;
    end
    $display("bank_state: replacement: sets left with 0, 1, 2 and 3 pairings: %0d %0d %0d %0d", spread[0], spread[1],
             spread[2], spread[3]);
    $display("bank_state: replacement: sets that keep fill slots 0 and 1, 0 and 2, 0 and 3 paired: %0d %0d %0d", kept[0],
             kept[1], kept[2]);

    bank_last_fill();
    $display("bank_state: %0d hits and %0d misses in all", bank_hits, bank_misses);
  endtask
