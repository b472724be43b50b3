module mmu_walker_start
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [43:0] patb,
  input  logic [4:0] pats,
  input  logic ptcr_change,

  // engines waiting to start
  input  logic [WALK_ENGINES-1:0] eng_start,
  input  logic [WALK_ENGINES-1:0] eng_own_root,
  input  logic [WALK_ENGINES-1:0][11:0] eng_lpid,
  input  logic [WALK_ENGINES-1:0][19:0] eng_pid,
  input  logic [WALK_ENGINES-1:0][39:0] eng_epn,
  input  logic [WALK_ENGINES-1:0][52:0] eng_root,
  output logic [WALK_ENGINES-1:0] take,

  // first request of the walk
  output logic [WALK_ENGINES-1:0] result_sel,
  output logic [1:0] result_kind,
  output logic [52:0] result_addr,
  output logic [39:0] result_ea,
  output logic [5:0] result_rlim,
  output logic [1:0] result_level,

  // process-table cache fill
  input  logic fill,
  input  logic fill_drop,
  input  logic [11:0] fill_lpid,
  input  logic [19:0] fill_pid,
  input  logic [47:0] fill_base,
  input  logic [4:0] fill_size,

  // invalidation
  input  logic inv_fire,
  input  logic [1:0] inv_kind,
  input  logic [19:0] inv_pid,
  input  logic [11:0] inv_lpid,

  // walk cache probe
  input  logic probe_stall,
  input  logic probe_enable,
  output logic probe_pending,
  output logic probe,
  output logic [39:0] probe_epn,
  output logic check,
  output logic [11:0] check_lpid,
  output logic [19:0] check_pid,
  output logic [39:0] check_epn,
  input  logic hit,
  input  logic [47:0] hit_base,
  input  logic [4:0] hit_size,
  input  logic [5:0] hit_span,
  input  logic [1:0] hit_level
);

  localparam int PW = $clog2(PTC_ENTRIES);

  localparam logic [1:0] START_PART = 2'd0;
  localparam logic [1:0] START_READ = 2'd1;
  localparam logic [1:0] START_FAULT = 2'd2;

  // process-table cache
  logic [PTC_ENTRIES-1:0] ptc_valid;
  logic [PTC_ENTRIES-1:0][11:0] ptc_lpid;
  logic [PTC_ENTRIES-1:0][19:0] ptc_pid;
  logic [PTC_ENTRIES-1:0][47:0] ptc_base;
  logic [PTC_ENTRIES-1:0][4:0] ptc_size;
  logic [PW-1:0] ptc_pointer;
  logic [PTC_ENTRIES-1:0] ptc_clear;
  logic [PTC_ENTRIES-1:0] ptc_free;
  logic [PTC_ENTRIES-1:0] ptc_free_first;
  logic [PTC_ENTRIES-1:0] ptc_victim;

  always_comb begin
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      ptc_clear[i] = ptcr_change | (inv_fire & (inv_kind != INV_ADDR) & ((inv_kind == INV_ALL) | ((ptc_lpid[i] == inv_lpid) & ((inv_kind == INV_PARTITION) | (ptc_pid[i] == inv_pid)))));
    end
  end

  // fill an invalid entry first, else the round-robin entry
  assign ptc_free = ~ptc_valid;

  always_comb begin
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      ptc_free_first[i] = ptc_free[i] & !(|(ptc_free & ((PTC_ENTRIES'(1) << i) - 1'b1)));
    end
  end

  assign ptc_victim = (|ptc_free) ? ptc_free_first : (PTC_ENTRIES'(1) << ptc_pointer);

  // an entry read by a walk that an invalidation marked in the meantime is
  // written but left invalid, so the data enables do not wait for the marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptc_valid <= '0;
      ptc_pointer <= '0;
    end else begin
      for (int i = 0; i < PTC_ENTRIES; i++) begin
        if (ptc_clear[i]) begin
          ptc_valid[i] <= 1'b0;
        end else if (fill & ptc_victim[i]) begin
          ptc_valid[i] <= !fill_drop;
        end
      end
      if (fill & !(|ptc_free)) begin
        ptc_pointer <= ptc_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      if (fill & ptc_victim[i]) begin
        ptc_lpid[i] <= fill_lpid;
        ptc_pid[i] <= fill_pid;
        ptc_base[i] <= fill_base;
        ptc_size[i] <= fill_size;
      end
    end
  end

  // stage 0: process-table cache lookup, walk cache read
  logic s0_valid;
  logic [WALK_ENGINES-1:0] s0_sel;
  logic s0_go;
  logic s0_free;
  logic [WALK_ENGINES-1:0] start_grant;
  logic [WALK_ENGINES-1:0] start_last;
  logic [11:0] s0_lpid;
  logic [19:0] s0_pid;
  logic [39:0] s0_epn;
  logic [52:0] s0_root;
  logic s0_own_root;
  logic [PTC_ENTRIES-1:0] s0_match;
  logic [PTC_ENTRIES-1:0] s0_first;
  logic [47:0] s0_ptc_base;
  logic [4:0] s0_ptc_size;
  logic s0_root_known;
  logic s0_lpid_bad;

  mmu_walker_arbiter #(
    .N(WALK_ENGINES)
  ) u_start_arbiter (
    .request(eng_start),
    .last(start_last),
    .grant(start_grant)
  );

  assign s0_go = s0_valid & !probe_stall;
  assign s0_free = !s0_valid | s0_go;
  assign take = s0_free ? start_grant : '0;
  assign probe_pending = s0_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sel <= '0;
      start_last <= '0;
    end else if (s0_free) begin
      s0_valid <= |start_grant;
      s0_sel <= start_grant;
      if (|start_grant) begin
        start_last <= start_grant;
      end
    end
  end

  // the walk's fields are copied on entry so that stage 0 starts from flops
  logic [11:0] take_lpid;
  logic [19:0] take_pid;
  logic [39:0] take_epn;
  logic [52:0] take_root;
  logic take_own_root;

  always_comb begin
    take_lpid = '0;
    take_pid = '0;
    take_epn = '0;
    take_root = '0;
    take_own_root = 1'b0;
    for (int k = 0; k < WALK_ENGINES; k++) begin
      take_lpid |= eng_lpid[k] & {12{start_grant[k]}};
      take_pid |= eng_pid[k] & {20{start_grant[k]}};
      take_epn |= eng_epn[k] & {40{start_grant[k]}};
      take_root |= eng_root[k] & {53{start_grant[k]}};
      take_own_root |= eng_own_root[k] & start_grant[k];
    end
  end

  always_ff @(posedge clk) begin
    if (s0_free) begin
      s0_lpid <= take_lpid;
      s0_pid <= take_pid;
      s0_epn <= take_epn;
      s0_root <= take_root;
      s0_own_root <= take_own_root;
    end
  end

  always_comb begin
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      s0_match[i] = ptc_valid[i] & (ptc_lpid[i] == s0_lpid) & (ptc_pid[i] == s0_pid);
    end
  end

  always_comb begin
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      s0_first[i] = s0_match[i] & !(|(s0_match & ((PTC_ENTRIES'(1) << i) - 1'b1)));
    end
  end

  always_comb begin
    s0_ptc_base = '0;
    s0_ptc_size = '0;
    for (int i = 0; i < PTC_ENTRIES; i++) begin
      s0_ptc_base |= ptc_base[i] & {48{s0_first[i]}};
      s0_ptc_size |= ptc_size[i] & {5{s0_first[i]}};
    end
  end

  assign s0_root_known = s0_own_root | (|s0_match);
  assign s0_lpid_bad = |(s0_lpid & ({12{1'b1}} << pats));
  assign probe = s0_go & probe_enable;
  assign probe_epn = s0_epn;

  // stage 1: walk cache compare
  logic s1_valid;
  logic [WALK_ENGINES-1:0] s1_sel;
  logic s1_probe;
  logic s1_root_known;
  logic s1_lpid_bad;
  logic [47:0] s1_base;
  logic [4:0] s1_size;
  logic [11:0] s1_lpid;
  logic [19:0] s1_pid;
  logic [39:0] s1_epn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_probe <= 1'b0;
    end else begin
      s1_valid <= s0_go;
      s1_probe <= probe;
    end
  end

  always_ff @(posedge clk) begin
    s1_sel <= s0_sel;
    s1_root_known <= s0_root_known;
    s1_lpid_bad <= s0_lpid_bad;
    s1_base <= s0_own_root ? s0_root[52:5] : s0_ptc_base;
    s1_size <= s0_own_root ? s0_root[4:0] : s0_ptc_size;
    s1_lpid <= s0_lpid;
    s1_pid <= s0_pid;
    s1_epn <= s0_epn;
  end

  assign check = s1_probe;
  assign check_lpid = s1_lpid;
  assign check_pid = s1_pid;
  assign check_epn = s1_epn;

  // stage 2: first table address
  logic s2_valid;
  logic [WALK_ENGINES-1:0] s2_sel;
  logic [1:0] s2_kind;
  logic [47:0] s2_base;
  logic [4:0] s2_size;
  logic [5:0] s2_rlim;
  logic [1:0] s2_level;
  logic [11:0] s2_lpid;
  logic [19:0] s2_pid;
  logic [39:0] s2_epn;
  logic use_hit;

  assign use_hit = s1_probe & hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sel <= s1_sel;
    if (s1_root_known) begin
      s2_kind <= START_READ;
    end else if (s1_lpid_bad) begin
      s2_kind <= START_FAULT;
    end else begin
      s2_kind <= START_PART;
    end
    s2_base <= use_hit ? hit_base : s1_base;
    s2_size <= use_hit ? hit_size : s1_size;
    s2_rlim <= use_hit ? hit_span : 6'd40;
    s2_level <= use_hit ? hit_level : 2'd0;
    s2_lpid <= s1_lpid;
    s2_pid <= s1_pid;
    s2_epn <= s1_epn;
  end

  logic [5:0] next_rlim;
  logic [5:0] ea_shift;
  logic malformed;
  logic [39:0] index_mask;
  logic [39:0] index;
  logic [52:0] read_addr;
  logic [52:0] part_addr;

  assign next_rlim = s2_rlim - {1'b0, s2_size};
  assign ea_shift = 6'd40 - next_rlim;
  assign malformed = (s2_size == 5'd0) | ({1'b0, s2_size} > s2_rlim);
  assign index_mask = ~({40{1'b1}} << s2_size);
  assign index = (s2_epn >> next_rlim) & index_mask;
  assign read_addr = {s2_base, 5'b0} | {13'b0, index};
  assign part_addr = {patb, 9'b0} | {41'b0, s2_lpid};

  assign result_sel = s2_valid ? s2_sel : '0;
  assign result_kind = ((s2_kind == START_READ) & malformed) ? START_FAULT : s2_kind;
  assign result_addr = (s2_kind == START_PART) ? part_addr : read_addr;
  assign result_ea = (s2_kind == START_PART) ? {s2_pid, 20'b0} : s2_epn << ea_shift;
  assign result_rlim = next_rlim;
  assign result_level = s2_level;

endmodule
