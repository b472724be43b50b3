package mmu_tb_ref;

  import mmu_pkg::*;

  // memory by word address, real address bits 55:3
  bit [63:0] memory [bit [52:0]];

  // words as they were before the open remap
  bit [63:0] old_words [bit [52:0]];

  // forced errors: bit 0 on reads, bit 1 on compare-and-swap
  bit [1:0] error_mode [bit [52:0]];

  // last cycle in which an answer for this address carried l2_rsp_err
  longint error_cycle [bit [52:0]];

  // L2 model settings
  int l2_latency_min = 2;
  int l2_latency_max = 12;
  int l2_ready_percent = 80;
  int l2_burst_permille = 0;
  int l2_burst_min = 50;
  int l2_burst_max = 300;
  bit l2_out_of_order = 1;
  bit l2_freeze = 0;
  bit l2_mute = 0;
  int l2_error_percent = 0;
  int l2_spurious_percent = 0;
  int l2_cas_fail_percent = 0;

  // last cycle in which a request for this word was taken
  longint request_cycle [bit [52:0]];

  // print every L2 transfer
  bit l2_trace = 1'b0;

  // L2 model counts
  longint l2_requests = 0;
  longint l2_reads = 0;
  longint l2_cas = 0;
  longint l2_errors = 0;
  longint l2_spurious = 0;
  longint l2_cas_failed = 0;
  longint l2_abandoned = 0;
  int l2_max_outstanding = 0;

  // bench state shared by its modules
  longint cycle_now = 0;
  int errors = 0;
  int error_limit = 300;

  // repeats of one message are counted, and only the first few printed
  int error_kinds [string];

  // a variable bound keeps this loop rolled where fail is inlined
  int kind_length = 48;

  function automatic string error_kind(string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len() && i < kind_length; i++) begin
      if (text[i] < "0" || text[i] > "9") kind = {kind, string'(text[i])};
    end
    return kind;
  endfunction

  function automatic void fail(string text);
    string kind;
    kind = error_kind(text);
    errors++;
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3) $display("ERROR cycle %0d: %s", cycle_now, text);
    else if (error_kinds[kind] == 4) $display("ERROR cycle %0d: more of the above follow unprinted", cycle_now);
    if (errors >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0001_0000_01b3);
    if (rng_state == 0) rng_state = 1;
    repeat (4) void'(rand32());
  endfunction

  function automatic bit [31:0] rand32();
    bit [63:0] product;
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    product = rng_state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [63:0] read_word(bit [52:0] addr, bit old);
    if (old && old_words.exists(addr)) return old_words[addr];
    if (memory.exists(addr)) return memory[addr];
    return 64'd0;
  endfunction

  function automatic bit [63:0] peek(bit [63:0] byte_addr);
    return read_word(byte_addr[55:3], 1'b0);
  endfunction

  function automatic void poke(bit [63:0] byte_addr, bit [63:0] data);
    memory[byte_addr[55:3]] = data;
  endfunction

  // outcome of one reference walk
  typedef struct {
    bit [1:0] status;
    bit [43:0] rpn;
    bit [1:0] size;
    bit [3:0] perm;
    bit [5:0] att;
    bit r_bit;
    bit c_bit;
    bit update;
    bit has_leaf;
    bit [52:0] leaf;
    int reads;
    bit [52:0] path [6];
  } walk_t;

  function automatic bit allowed(bit [3:0] perm, bit [1:0] acc, bit priv);
    if (perm[PERM_P] && !priv) return 1'b0;
    if (acc == ACC_STORE) return perm[PERM_W];
    if (acc == ACC_FETCH) return perm[PERM_X];
    return perm[PERM_R];
  endfunction

  function automatic bit [1:0] size_code(int left, output bit valid);
    valid = 1'b1;
    case (left)
      12: return SIZE_4K;
      16: return SIZE_64K;
      21: return SIZE_2M;
      30: return SIZE_1G;
      default: valid = 1'b0;
    endcase
    return 2'd0;
  endfunction

  // the table walk over the memory as it is now, or with the
  // words of the open remap as they were before it
  function automatic walk_t walk(bit [63:0] ptcr, bit [39:0] epn, bit [19:0] pid,
                                 bit [11:0] lpid, bit [1:0] acc, bit priv, bit old);
    walk_t w;
    bit [63:0] addr;
    bit [63:0] entry;
    bit [63:0] base;
    bit [63:0] ea;
    bit [63:0] index;
    int size;
    int left;
    bit size_valid;
    bit [43:0] piece;

    w.status = ST_NOXLATE;
    w.rpn = '0;
    w.size = '0;
    w.perm = '0;
    w.att = '0;
    w.r_bit = 1'b0;
    w.c_bit = 1'b0;
    w.update = 1'b0;
    w.has_leaf = 1'b0;
    w.leaf = '0;
    w.reads = 0;
    for (int i = 0; i < 6; i++) w.path[i] = '0;

    // partition table
    if ((64'(lpid) >> ptcr[4:0]) != 0) return w;
    addr = (ptcr & 64'h00ff_ffff_ffff_f000) | (64'(lpid) << 3);
    w.path[w.reads++] = addr[55:3];
    entry = read_word(addr[55:3], old);
    if (!entry[63]) return w;

    // process table
    if ((64'(pid) >> entry[4:0]) != 0) return w;
    addr = (entry & 64'h00ff_ffff_ffff_f000) | (64'(pid) << 3);
    w.path[w.reads++] = addr[55:3];
    entry = read_word(addr[55:3], old);
    if (!entry[63]) return w;

    // radix levels
    base = entry & 64'h00ff_ffff_ffff_ff00;
    size = int'(entry[4:0]);
    left = 52;
    ea = 64'(epn) << 12;
    for (int level = 0; level < 4; level++) begin
      if (size == 0 || left - size < 12) return w;
      index = (ea >> (left - size)) & ((64'd1 << size) - 1);
      addr = base | (index << 3);
      w.path[w.reads++] = addr[55:3];
      entry = read_word(addr[55:3], old);
      left -= size;
      if (!entry[PTE_VALID]) return w;
      if (entry[PTE_LEAF]) begin
        w.has_leaf = 1'b1;
        w.leaf = addr[55:3];
        w.size = size_code(left, size_valid);
        if (!size_valid) return w;
        w.perm = entry[3:0];
        if (!allowed(w.perm, acc, priv)) begin
          w.status = ST_PERM;
          w.perm = '0;
          w.size = '0;
          return w;
        end
        w.status = ST_OK;
        w.r_bit = entry[PTE_REF];
        w.c_bit = entry[PTE_CHG];
        w.update = !w.r_bit || (acc == ACC_STORE && !w.c_bit);
        w.att = entry[61:56];
        piece = (44'd1 << (left - 12)) - 44'd1;
        w.rpn = (entry[55:12] & ~piece) | (44'(epn) & piece);
        return w;
      end
      base = entry & 64'h00ff_ffff_ffff_ff00;
      size = int'(entry[4:0]);
    end
    return w;
  endfunction

  // a response built from a walk, with R and C as the block reports them
  function automatic bit [RSP_W-1:0] response(bit [5:0] tag, walk_t w, bit [1:0] acc);
    bit [RSP_W-1:0] rsp;
    rsp = '0;
    rsp[RSP_TAG +: 6] = tag;
    rsp[RSP_STATUS +: 2] = w.status;
    if (w.status == ST_OK) begin
      rsp[RSP_RPN +: 44] = w.rpn;
      rsp[RSP_SIZE +: 2] = w.size;
      rsp[RSP_PERM +: 4] = w.perm;
      rsp[RSP_REF] = 1'b1;
      rsp[RSP_CHG] = w.c_bit || acc == ACC_STORE;
      rsp[RSP_ATT +: 6] = w.att;
    end
    return rsp;
  endfunction

  function automatic bit error_on_path(walk_t w, longint from_cycle, longint to_cycle);
    for (int i = 0; i < w.reads; i++) begin
      if (error_cycle.exists(w.path[i])) begin
        if (error_cycle[w.path[i]] >= from_cycle && error_cycle[w.path[i]] <= to_cycle) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [REQ_W-1:0] request(bit [39:0] epn, bit [19:0] pid, bit [11:0] lpid,
                                             bit [5:0] tag, bit [1:0] acc, bit priv);
    bit [REQ_W-1:0] req;
    req = '0;
    req[REQ_EPN +: 40] = epn;
    req[REQ_PID +: 20] = pid;
    req[REQ_LPID +: 12] = lpid;
    req[REQ_TAG +: 6] = tag;
    req[REQ_ACC +: 2] = acc;
    req[REQ_PRIV] = priv;
    return req;
  endfunction

  function automatic bit [127:0] invalidation(bit [1:0] kind, bit [1:0] size, bit [39:0] epn,
                                              bit [19:0] pid, bit [11:0] lpid);
    bit [127:0] inv;
    inv = '0;
    inv[INV_KIND +: 2] = kind;
    inv[INV_SIZE +: 2] = size;
    inv[INV_EPN +: 40] = epn;
    inv[INV_PID +: 20] = pid;
    inv[INV_LPID +: 12] = lpid;
    return inv;
  endfunction

endpackage
