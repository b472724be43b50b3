module mmu_bank
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // lookup from the front end
  input  logic req_valid,
  input  logic req_port,
  input  logic [REQ_USED-1:0] req_data,

  // response to the front end
  output logic rsp_valid,
  output logic rsp_port,
  output logic rsp_walk,
  output logic [RSP_USED-1:0] rsp_data,
  output logic slot_req,

  // miss to the back end
  output logic miss_valid,
  output logic miss_port,
  output logic [1:0] miss_cause,
  output logic [REQ_USED-1:0] miss_data,

  // command bus from the back end
  input  logic cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic cmd_port,
  input  logic [7:0] cmd_set,
  input  logic [11:0] cmd_aux,
  input  logic [63:0] cmd_data,
  output logic cmd_credit
);

  // request fields
  localparam int REQ_SET = REQ_EPN + 2;
  localparam int REQ_KEY = REQ_EPN + 10;

  // response fields
  localparam int TAG_W = RSP_RPN - RSP_TAG;
  localparam int BODY_W = RSP_STATUS - RSP_RPN;
  localparam int RESULT_W = RSP_USED - RSP_RPN;

  // command queue word
  localparam int CQ_DATA = 0;
  localparam int CQ_AUX = 64;
  localparam int CQ_SET = 76;
  localparam int CQ_PORT = 84;
  localparam int CQ_OP = 85;
  localparam int CQ_W = 88;

  // command data fields
  localparam int INVSET_EA = 0;
  localparam int INVSET_PID = 30;
  localparam int INVSET_SIZE = 50;
  localparam int SWEEP_PID = 0;
  localparam int SWEEP_KIND = 20;

  // scan chains are stitched after synthesis
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // internal reset flop, so rst_n reaches one flop like every other boundary input
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // B1 boundary flops
  logic b1_valid;
  logic b1_port;
  logic [REQ_USED-1:0] b1_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end
    else begin
      b1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_port <= req_port;
    b1_req <= req_data;
  end

  // command bus flops
  logic cin_valid;
  logic [CQ_W-1:0] cin_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid <= 1'b0;
    end
    else begin
      cin_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cin_word <= {cmd_op, cmd_port, cmd_set, cmd_aux, cmd_data};
  end

  // command queue
  logic head_valid;
  logic [CQ_W-1:0] head_word;
  logic [2:0] head_op;
  logic head_port;
  logic [7:0] head_set;
  logic [11:0] head_aux;
  logic [63:0] head_data;
  logic issue;

  mmu_bank_cmdq #(
    .WIDTH(CQ_W)
  ) u_cmdq (
    .clk(clk),
    .rst_n(reset_n_q),
    .push(cin_valid),
    .push_word(cin_word),
    .pop(issue),
    .head_valid(head_valid),
    .head_word(head_word)
  );

  assign head_op = head_word[CQ_OP +: 3];
  assign head_port = head_word[CQ_PORT];
  assign head_set = head_word[CQ_SET +: 8];
  assign head_aux = head_word[CQ_AUX +: 12];
  assign head_data = head_word[CQ_DATA +: 64];
  assign slot_req = head_valid;

  // pipeline and hold registers
  logic b2_look;
  logic [2:0] b2_op;
  logic b2_port;
  logic [7:0] b2_set;
  logic [REQ_USED-1:0] b2_word;
  logic [WAYS-1:0] b2_ways;
  logic [2:0] b2_lru;

  logic b3_look;
  logic [2:0] b3_op;
  logic b3_port;
  logic [7:0] b3_set;
  logic [REQ_USED-1:0] b3_req;
  logic [RESULT_W-1:0] b3_result;
  logic [WAYS-1:0] b3_ways;
  logic [WAYS-1:0] b3_parity;
  logic b3_swept;

  logic [WAYS-1:0] fill_way_q;
  logic [7:0] fill_set_q;
  logic [63:0] fill_low_q;
  logic [TAG_W-1:0] fill_tag_q;
  logic fill_port_q;

  logic sweep_active;
  logic [1:0] sweep_kind;
  logic [19:0] sweep_pid;
  logic [11:0] sweep_lpid;

  logic [WAYS-1:0] b3_clear;
  logic b3_flash;
  logic [2:0] b3_lru_mask;
  logic [2:0] b3_lru_value;

  // command issue
  logic fill_wait;
  logic [2:0] issue_op;
  logic fill_write;
  logic set_read;
  logic [7:0] b1_set;
  logic [7:0] read_set;
  logic [7:0] access_set;

  // FILL1 waits until the way chosen by FILL0 is registered
  assign fill_wait = head_op == CMD_FILL1 && b2_op == CMD_FILL0;
  assign issue = reset_n_q && head_valid && !b1_valid && !fill_wait;
  assign issue_op = issue ? head_op : 3'd0;
  assign fill_write = issue_op == CMD_FILL1;
  assign set_read = b1_valid || issue_op == CMD_FILL0 || issue_op == CMD_INV_SET || issue_op == CMD_SWEEP;

  // the valid and LRU read set leaves out the FILL1 set, because FILL1 only writes and that read is the longest B1 path
  assign b1_set = b1_req[REQ_SET +: 8];
  assign read_set = b1_valid ? b1_set : head_set;
  assign access_set = (!b1_valid && head_op == CMD_FILL1) ? fill_set_q : read_set;

  // valid and pseudo-LRU flops
  logic [WAYS-1:0] read_valid;
  logic [2:0] read_lru;

  mmu_bank_state u_state (
    .clk(clk),
    .rst_n(reset_n_q),
    .read_set(read_set),
    .read_valid(read_valid),
    .read_lru(read_lru),
    .fill(fill_write),
    .fill_set(fill_set_q),
    .fill_way(fill_way_q),
    .update_set(b3_set),
    .clear_ways(b3_clear),
    .clear_all(b3_flash),
    .lru_mask(b3_lru_mask),
    .lru_value(b3_lru_value)
  );

  // updates from B3 are written at the end of the cycle, so the operations in B1 and B2 apply them to what they read
  logic b1_same_set;
  logic [WAYS-1:0] b1_valid_ways;
  logic [2:0] b1_lru;

  assign b1_same_set = read_set == b3_set;
  assign b1_valid_ways = read_valid & ~(b3_flash ? '1 : (b1_same_set ? b3_clear : '0));
  assign b1_lru = b1_same_set ? (read_lru & ~b3_lru_mask) | (b3_lru_value & b3_lru_mask) : read_lru;

  // B2 flops
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      b2_look <= 1'b0;
      b2_op <= 3'd0;
    end
    else begin
      b2_look <= b1_valid;
      b2_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    b2_port <= b1_valid ? b1_port : head_port;
    b2_set <= access_set;
    b2_word <= b1_valid ? b1_req : REQ_USED'({head_aux, head_data});
    b2_ways <= b1_valid_ways;
    b2_lru <= b1_lru;
  end

  // B2 view of valid and LRU
  logic b2_same_set;
  logic [WAYS-1:0] valid_now;
  logic [2:0] lru_now;

  assign b2_same_set = b2_set == b3_set;
  assign valid_now = b2_ways & ~(b3_flash ? '1 : (b2_same_set ? b3_clear : '0));
  assign lru_now = b2_same_set ? (b2_lru & ~b3_lru_mask) | (b3_lru_value & b3_lru_mask) : b2_lru;

  // B2 fields
  logic [29:0] lookup_tag;
  logic [19:0] lookup_pid;
  logic [11:0] lookup_lpid;
  logic [63:0] b2_data;
  logic [11:0] b2_aux;

  assign lookup_tag = b2_word[REQ_KEY +: 30];
  assign lookup_pid = b2_word[REQ_PID +: 20];
  assign lookup_lpid = b2_word[REQ_LPID +: 12];
  assign b2_data = b2_word[CQ_DATA +: 64];
  assign b2_aux = b2_word[CQ_AUX +: 12];

  // compare key
  logic [29:0] key_tag;
  logic [19:0] key_pid;
  logic [11:0] key_lpid;

  assign key_tag = b2_look ? lookup_tag : (b2_op == CMD_INV_SET ? b2_data[INVSET_EA +: 30] : b2_data[ENT_TAG +: 30]);
  assign key_pid = b2_look ? lookup_pid : (b2_op == CMD_INV_SET ? b2_data[INVSET_PID +: 20] : (b2_op == CMD_SWEEP ? b2_data[SWEEP_PID +: 20] : b2_data[ENT_PID +: 20]));
  assign key_lpid = b2_look ? lookup_lpid : (b2_op == CMD_FILL0 ? b2_data[ENT_LPID +: 12] : b2_aux);

  // ways
  logic [WAYS-1:0] way_ce;
  logic [WAYS-1:0] way_we;
  logic [ENT_W-1:0] write_entry;
  logic [WAYS-1:0] tag_high_equal;
  logic [WAYS-1:0] tag_low_equal;
  logic [WAYS-1:0] pid_equal;
  logic [WAYS-1:0] lpid_equal;
  logic [WAYS-1:0] huge;
  logic [WAYS-1:0] parity_error;
  logic [BODY_W-1:0] way_body [WAYS];

  assign write_entry = {head_data, fill_low_q};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_we[w] = fill_write && fill_way_q[w];
    assign way_ce[w] = set_read || way_we[w];

    mmu_bank_way u_way (
      .clk(clk),
      .test_mode(test_mode),
      .ce(way_ce[w]),
      .we(way_we[w]),
      .addr(access_set),
      .wdata(write_entry),
      .key_tag(key_tag),
      .key_pid(key_pid),
      .key_lpid(key_lpid),
      .tag_high_equal(tag_high_equal[w]),
      .tag_low_equal(tag_low_equal[w]),
      .pid_equal(pid_equal[w]),
      .lpid_equal(lpid_equal[w]),
      .huge(huge[w]),
      .parity_error(parity_error[w]),
      .body(way_body[w])
    );
  end

  // way results
  logic inv_huge;
  logic sweep_all;
  logic sweep_partition;
  logic [WAYS-1:0] way_same;
  logic [WAYS-1:0] way_parity;
  logic [WAYS-1:0] way_inv;
  logic [WAYS-1:0] way_sweep;

  assign inv_huge = b2_data[INVSET_SIZE +: 2] == SIZE_1G;
  assign sweep_all = b2_data[SWEEP_KIND +: 2] == INV_ALL;
  assign sweep_partition = b2_data[SWEEP_KIND +: 2] == INV_PARTITION;
  assign way_same = valid_now & tag_high_equal & tag_low_equal & pid_equal & lpid_equal;
  assign way_parity = valid_now & parity_error;
  assign way_inv = valid_now & pid_equal & lpid_equal & tag_high_equal & (tag_low_equal | huge | {WAYS{inv_huge}});
  assign way_sweep = valid_now & ({WAYS{sweep_all}} | (lpid_equal & ({WAYS{sweep_partition}} | pid_equal)));

  // way select
  logic [BODY_W-1:0] hit_body;

  always_comb begin
    hit_body = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_body = hit_body | (way_body[w] & {BODY_W{way_same[w]}});
    end
  end

  // fill way: the way holding the page, else the first invalid way, else the pseudo-LRU victim
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] fill_choice;

  assign victim = {lru_now[0] & lru_now[2], lru_now[0] & ~lru_now[2], ~lru_now[0] & lru_now[1], ~lru_now[0] & ~lru_now[1]};

  always_comb begin
    fill_choice = victim;
    for (int w = WAYS-1; w >= 0; w--) begin
      if (!valid_now[w]) begin
        fill_choice = WAYS'(1) << w;
      end
    end
    for (int w = WAYS-1; w >= 0; w--) begin
      if (way_same[w]) begin
        fill_choice = WAYS'(1) << w;
      end
    end
  end

  // fill hold registers, loaded by FILL0 and used by FILL1
  logic [ENT_W-1:0] fill_entry;
  logic [BODY_W-1:0] fill_body;

  always_ff @(posedge clk) begin
    if (b2_op == CMD_FILL0) begin
      fill_way_q <= fill_choice;
      fill_set_q <= b2_set;
      fill_low_q <= b2_data;
      fill_tag_q <= b2_aux[TAG_W-1:0];
      fill_port_q <= b2_port;
    end
  end

  assign fill_entry = {b2_data, fill_low_q};
  assign fill_body = {fill_entry[ENT_ATT +: 6], fill_entry[ENT_CHG], fill_entry[ENT_REF], fill_entry[ENT_PERM +: 4], fill_entry[ENT_SIZE +: 2], fill_entry[ENT_RPN +: 44]};

  // sweep in progress
  logic lookup_swept;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sweep_active <= 1'b0;
    end
    else if (issue_op == CMD_SWEEP && head_set == 8'd0) begin
      sweep_active <= 1'b1;
    end
    else if (issue_op == CMD_SWEEP && head_set == 8'd255) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_op == CMD_SWEEP && head_set == 8'd0) begin
      sweep_kind <= head_data[SWEEP_KIND +: 2];
      sweep_pid <= head_data[SWEEP_PID +: 20];
      sweep_lpid <= head_aux;
    end
  end

  assign lookup_swept = b2_look && sweep_active && (sweep_kind == INV_ALL || (lookup_lpid == sweep_lpid && (sweep_kind == INV_PARTITION || lookup_pid == sweep_pid)));

  // B3 flops, with the tag of a walk result in the request tag field
  logic [TAG_W-1:0] b2_tag;
  logic [RESULT_W-1:0] b2_result;
  logic [WAYS-1:0] b2_selected;

  assign b2_tag = b2_look ? b2_word[REQ_TAG +: TAG_W] : (b2_op == CMD_FILL1 ? fill_tag_q : b2_aux[TAG_W-1:0]);
  assign b2_result = b2_look ? {ST_OK, hit_body} : (b2_op == CMD_FILL1 ? {ST_OK, fill_body} : b2_data[RESULT_W-1:0]);

  always_comb begin
    b2_selected = '0;
    if (b2_look) begin
      b2_selected = way_same;
    end
    else if (b2_op == CMD_FILL1) begin
      b2_selected = fill_way_q;
    end
    else if (b2_op == CMD_INV_SET) begin
      b2_selected = way_inv;
    end
    else if (b2_op == CMD_SWEEP) begin
      b2_selected = way_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      b3_look <= 1'b0;
      b3_op <= 3'd0;
    end
    else begin
      b3_look <= b2_look;
      b3_op <= b2_op;
    end
  end

  always_ff @(posedge clk) begin
    b3_port <= b2_op == CMD_FILL1 ? fill_port_q : b2_port;
    b3_set <= b2_set;
    b3_req <= {b2_word[REQ_USED-1:REQ_TAG+TAG_W], b2_tag, b2_word[REQ_TAG-1:0]};
    b3_result <= b2_result;
    b3_ways <= b2_selected;
    b3_parity <= b2_look ? way_parity : '0;
    b3_swept <= lookup_swept;
  end

  // B3 access check
  logic b3_any;
  logic b3_multi;
  logic b3_bad;
  logic [1:0] b3_acc;
  logic b3_priv;
  logic [3:0] b3_perm;
  logic b3_chg;
  logic b3_read;
  logic b3_write;
  logic b3_execute;
  logic b3_supervisor;
  logic rights;
  logic hit;
  logic [1:0] cause;

  assign b3_any = |b3_ways;
  assign b3_multi = (b3_ways & (b3_ways - WAYS'(1))) != '0;
  assign b3_bad = |b3_parity;
  assign b3_acc = b3_req[REQ_ACC +: 2];
  assign b3_priv = b3_req[REQ_PRIV];
  assign b3_perm = b3_result[RSP_PERM-RSP_RPN +: 4];
  assign b3_chg = b3_result[RSP_CHG-RSP_RPN];
  assign b3_read = b3_perm[PERM_R];
  assign b3_write = b3_perm[PERM_W];
  assign b3_execute = b3_perm[PERM_X];
  assign b3_supervisor = b3_perm[PERM_P];

  always_comb begin
    case (b3_acc)
      ACC_STORE: rights = b3_write && b3_chg;
      ACC_FETCH: rights = b3_execute;
      default: rights = b3_read;
    endcase
  end

  assign hit = b3_look && !b3_bad && b3_any && !b3_multi && !b3_swept && rights && (b3_priv || !b3_supervisor);

  always_comb begin
    if (b3_bad) begin
      cause = MISS_PARITY;
    end
    else if (b3_multi) begin
      cause = MISS_MULTI;
    end
    else if (b3_swept || !b3_any) begin
      cause = MISS_ABSENT;
    end
    else begin
      cause = MISS_RIGHTS;
    end
  end

  // B3 updates of valid and pseudo-LRU state
  logic [WAYS-1:0] clear_request;
  logic [WAYS-1:0] refilled;
  logic touch;

  always_comb begin
    clear_request = '0;
    if (b3_look) begin
      clear_request = b3_parity | (b3_multi ? b3_ways : '0);
    end
    else if (b3_op == CMD_INV_SET || b3_op == CMD_SWEEP) begin
      clear_request = b3_ways;
    end
  end

  // a way that FILL1 wrote after this operation read it keeps its new entry
  assign refilled = (b2_op == CMD_FILL1 && b2_same_set) ? fill_way_q : '0;
  assign b3_clear = clear_request & ~refilled;
  assign b3_flash = b3_op == CMD_FLASH;

  // tree pseudo-LRU, bit 0 picks the pair and bits 1 and 2 the way in ways 0-1 and 2-3
  assign touch = hit || b3_op == CMD_FILL1;
  assign b3_lru_mask = touch ? {b3_ways[2] | b3_ways[3], b3_ways[0] | b3_ways[1], 1'b1} : 3'b000;
  assign b3_lru_value = {b3_ways[2], b3_ways[0], b3_ways[0] | b3_ways[1]};

  // B4 boundary flops
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rsp_valid <= 1'b0;
      miss_valid <= 1'b0;
      cmd_credit <= 1'b0;
    end
    else begin
      rsp_valid <= hit || b3_op == CMD_RESPOND || b3_op == CMD_FILL1;
      miss_valid <= b3_look && !hit;
      cmd_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rsp_port <= b3_port;
    rsp_walk <= !b3_look;
    rsp_data <= {b3_result, b3_req[REQ_TAG +: TAG_W]};
    miss_port <= b3_port;
    miss_cause <= cause;
    miss_data <= b3_req;
  end

endmodule
