module mmu_bank_check
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // ports
  input  logic req_valid,
  input  logic req_port,
  input  logic [REQ_USED-1:0] req_data,
  input  logic rsp_valid,
  input  logic rsp_port,
  input  logic rsp_walk,
  input  logic [RSP_USED-1:0] rsp_data,
  input  logic miss_valid,
  input  logic miss_port,
  input  logic [1:0] miss_cause,
  input  logic [REQ_USED-1:0] miss_data,
  input  logic cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic cmd_credit,

  // internal state
  input  logic [WAYS-1:0][ENT_W-1:0] entry,
  input  logic [WAYS-1:0] valid_now,
  input  logic [WAYS-1:0][SETS-1:0] valid_bits,
  input  logic fill,
  input  logic [7:0] fill_set,
  input  logic [WAYS-1:0] fill_way,
  input  logic sweep_active,
  input  logic [1:0] sweep_kind,
  input  logic [19:0] sweep_pid,
  input  logic [11:0] sweep_lpid,
  input  logic [CMD_QUEUE-1:0] queue_used,
  input  logic cin_valid
);

  localparam int REQ_SET = REQ_EPN + 2;
  localparam int REQ_KEY = REQ_EPN + 10;
  localparam int BODY_W = RSP_STATUS - RSP_RPN;

  // even parity as the walker writes it, bit 126 over bits 62:0 and bit 127 over bits 125:63
  function automatic logic parity_bad(input logic [ENT_W-1:0] word);
    parity_bad = word[ENT_PAR_LO] != ^word[62:0] || word[ENT_PAR_HI] != ^word[125:63];
  endfunction

  function automatic logic [BODY_W-1:0] body_of(input logic [ENT_W-1:0] word);
    logic [RSP_USED-1:0] response;
    response = '0;
    response[RSP_RPN +: 44] = word[ENT_RPN +: 44];
    response[RSP_SIZE +: 2] = word[ENT_SIZE +: 2];
    response[RSP_PERM +: 4] = word[ENT_PERM +: 4];
    response[RSP_REF] = word[ENT_REF];
    response[RSP_CHG] = word[ENT_CHG];
    response[RSP_ATT +: 6] = word[ENT_ATT +: 6];
    body_of = response[RSP_RPN +: BODY_W];
  endfunction

  function automatic logic allows(input logic [ENT_W-1:0] word, input logic [REQ_USED-1:0] request);
    logic [3:0] perm;
    logic granted;
    perm = word[ENT_PERM +: 4];
    case (request[REQ_ACC +: 2])
      ACC_STORE: granted = perm[PERM_W] && word[ENT_CHG];
      ACC_FETCH: granted = perm[PERM_X];
      default: granted = perm[PERM_R];
    endcase
    allows = granted && (request[REQ_PRIV] || !perm[PERM_P]);
  endfunction

  function automatic logic one_hot(input logic [WAYS-1:0] ways);
    one_hot = ways != '0 && (ways & (ways - WAYS'(1))) == '0;
  endfunction

  function automatic logic several(input logic [WAYS-1:0] ways);
    several = (ways & (ways - WAYS'(1))) != '0;
  endfunction

  // valid bits of a set, and the ways of a set that a fill writes at the end of this cycle
  function automatic logic [WAYS-1:0] set_bits(input logic [WAYS-1:0][SETS-1:0] bits, input logic [7:0] set);
    for (int w = 0; w < WAYS; w++) begin
      set_bits[w] = bits[w][set];
    end
  endfunction

  function automatic logic [WAYS-1:0] written_in(input logic [7:0] set, input logic do_fill, input logic [7:0] target, input logic [WAYS-1:0] ways);
    written_in = (do_fill && target == set) ? ways : '0;
  endfunction

  // reset at the start only, two cycles long
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // environment
  logic [2:0] credits_used;
  logic fill0_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      fill0_sent <= 1'b0;
    end
    else begin
      credits_used <= credits_used + {2'd0, cmd_valid} - {2'd0, cmd_credit};
      fill0_sent <= cmd_valid && cmd_op == CMD_FILL0;
    end
  end

  always_comb begin
    assume (rst_n == (age >= 3'd2));
    assume (!test_mode);
    assume (!scan_en);
    if (!rst_n) begin
      assume (!req_valid);
      assume (!cmd_valid);
    end
    if (cmd_valid) begin
      assume (cmd_op >= CMD_FILL0 && cmd_op <= CMD_FLASH);
      assume (credits_used - {2'd0, cmd_credit} < 3'(CMD_QUEUE));
    end
    assume ((cmd_valid && cmd_op == CMD_FILL1) == fill0_sent);
  end

  // the back end's credit count matches the queue, the input flop and the credit in flight
  logic [2:0] queue_count;

  always_comb begin
    queue_count = {2'd0, cin_valid} + {2'd0, cmd_credit};
    for (int i = 0; i < CMD_QUEUE; i++) begin
      queue_count = queue_count + {2'd0, queue_used[i]};
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (credits_used == queue_count);
      assert ((queue_used & (queue_used + 1'b1)) == '0);
    end
  end

  // lookup history, B1 to the output cycle
  logic b1_valid;
  logic b1_port;
  logic [REQ_USED-1:0] b1_req;

  logic b2_valid;
  logic b2_port;
  logic [REQ_USED-1:0] b2_req;
  logic [WAYS-1:0] b2_valid_b1;

  logic b3_valid;
  logic b3_port;
  logic [REQ_USED-1:0] b3_req;
  logic [WAYS-1:0] b3_valid_b1;
  logic [WAYS-1:0] b3_valid_b2;
  logic [WAYS-1:0] b3_seen;
  logic [WAYS-1:0] b3_parity;
  logic [WAYS-1:0] b3_match;
  logic [BODY_W-1:0] b3_body;
  logic b3_allowed;
  logic b3_swept;
  logic [WAYS-1:0] b3_written;

  logic out_valid;
  logic out_port;
  logic [REQ_USED-1:0] out_req;
  logic [WAYS-1:0] out_parity;
  logic [WAYS-1:0] out_match;
  logic [BODY_W-1:0] out_body;
  logic out_allowed;
  logic out_swept;
  logic [WAYS-1:0] out_written;
  logic [WAYS-1:0][SETS-1:0] bits_before;

  logic [7:0] b1_set;
  logic [7:0] b2_set;
  logic [7:0] b3_set;
  logic [7:0] out_set;

  assign b1_set = b1_req[REQ_SET +: 8];
  assign b2_set = b2_req[REQ_SET +: 8];
  assign b3_set = b3_req[REQ_SET +: 8];
  assign out_set = out_req[REQ_SET +: 8];

  // B2: what the lookup reads
  logic [WAYS-1:0] read_parity;
  logic [WAYS-1:0] read_match;
  logic [BODY_W-1:0] read_body;
  logic read_allowed;
  logic read_swept;
  logic [29:0] read_key;
  logic [19:0] read_pid;
  logic [11:0] read_lpid;

  assign read_key = b2_req[REQ_KEY +: 30];
  assign read_pid = b2_req[REQ_PID +: 20];
  assign read_lpid = b2_req[REQ_LPID +: 12];

  always_comb begin
    read_body = '0;
    read_allowed = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      read_parity[w] = valid_now[w] && parity_bad(entry[w]);
      read_match[w] = valid_now[w] && entry[w][ENT_TAG +: 30] == read_key && entry[w][ENT_PID +: 20] == read_pid && entry[w][ENT_LPID +: 12] == read_lpid;
      if (read_match[w]) begin
        read_body = read_body | body_of(entry[w]);
        read_allowed = read_allowed | allows(entry[w], b2_req);
      end
    end
  end

  assign read_swept = sweep_active && (sweep_kind == INV_ALL || (sweep_lpid == read_lpid && (sweep_kind == INV_PARTITION || sweep_pid == read_pid)));

  always_ff @(posedge clk) begin
    b1_valid <= rst_n && req_valid;
    b1_port <= req_port;
    b1_req <= req_data;

    b2_valid <= rst_n && b1_valid;
    b2_port <= b1_port;
    b2_req <= b1_req;
    b2_valid_b1 <= set_bits(valid_bits, b1_set);

    b3_valid <= rst_n && b2_valid;
    b3_port <= b2_port;
    b3_req <= b2_req;
    b3_valid_b1 <= b2_valid_b1;
    b3_valid_b2 <= set_bits(valid_bits, b2_set);
    b3_seen <= valid_now;
    b3_parity <= read_parity;
    b3_match <= read_match;
    b3_body <= read_body;
    b3_allowed <= read_allowed;
    b3_swept <= read_swept;
    b3_written <= written_in(b2_set, fill, fill_set, fill_way);

    out_valid <= rst_n && b3_valid;
    out_port <= b3_port;
    out_req <= b3_req;
    out_parity <= b3_parity;
    out_match <= b3_match;
    out_body <= b3_body;
    out_allowed <= b3_allowed;
    out_swept <= b3_swept;
    out_written <= b3_written | written_in(b3_set, fill, fill_set, fill_way);
    bits_before <= valid_bits;
  end

  // B3: the valid bits the lookup used came from its B1 read, less clears made since
  always_comb begin
    if (rst_n && b3_valid) begin
      assert ((b3_seen & ~b3_valid_b1) == '0);
      assert ((b3_valid_b1 & b3_valid_b2 & set_bits(valid_bits, b3_set) & ~b3_written & ~b3_seen) == '0);
    end
  end

  // outcome three cycles after B1
  logic lookup_rsp;
  logic hit_case;
  logic [WAYS-1:0] cleared;

  assign lookup_rsp = rsp_valid && !rsp_walk;
  assign hit_case = out_parity == '0 && one_hot(out_match) && out_allowed;
  assign cleared = out_parity | (several(out_match) ? out_match : '0);

  always_comb begin
    if (rst_n && !out_valid) begin
      assert (!lookup_rsp);
      assert (!miss_valid);
    end
    if (rst_n && out_valid) begin
      assert (lookup_rsp != miss_valid);

      // parity and multiple hits
      if (out_parity != '0) begin
        assert (miss_valid && miss_cause == MISS_PARITY);
      end
      if (out_parity == '0 && several(out_match)) begin
        assert (miss_valid && miss_cause == MISS_MULTI);
      end

      // a hit returns the one matching entry, which passed its parity check
      if (lookup_rsp) begin
        assert (hit_case);
        assert (rsp_port == out_port);
        assert (rsp_data == {ST_OK, out_body, out_req[REQ_TAG +: RSP_RPN]});
      end
      if (hit_case && !out_swept) begin
        assert (lookup_rsp);
      end

      // a miss carries its request and a cause that fits it
      if (miss_valid) begin
        assert (miss_port == out_port);
        assert (miss_data == out_req);
        case (miss_cause)
          MISS_ABSENT: assert (out_parity == '0 && (out_match == '0 || out_swept));
          MISS_RIGHTS: assert (out_parity == '0 && one_hot(out_match) && !out_allowed);
          MISS_PARITY: assert (out_parity != '0);
          default: assert (out_parity == '0 && several(out_match));
        endcase
      end

      // invalidated at the B3 edge unless a fill wrote the way after the read, and nothing else cleared
      for (int w = 0; w < WAYS; w++) begin
        if (cleared[w] && !out_written[w]) begin
          assert (!valid_bits[w][out_set]);
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          if (bits_before[w][s] && !(cleared[w] && s == int'(out_set))) begin
            assert (valid_bits[w][s]);
          end
        end
      end
    end
  end

  // reachability
  always_comb begin
    if (rst_n && out_valid) begin
      cover (lookup_rsp);
      cover (miss_valid && miss_cause == MISS_PARITY && out_match != '0);
      cover (miss_valid && miss_cause == MISS_MULTI);
      cover (miss_valid && miss_cause == MISS_RIGHTS);
      cover (miss_valid && cleared != '0 && out_written != '0);
    end
  end

endmodule

bind mmu_bank mmu_bank_check u_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .req_valid(req_valid),
  .req_port(req_port),
  .req_data(req_data),
  .rsp_valid(rsp_valid),
  .rsp_port(rsp_port),
  .rsp_walk(rsp_walk),
  .rsp_data(rsp_data),
  .miss_valid(miss_valid),
  .miss_port(miss_port),
  .miss_cause(miss_cause),
  .miss_data(miss_data),
  .cmd_valid(cmd_valid),
  .cmd_op(cmd_op),
  .cmd_credit(cmd_credit),
  .entry({g_way[3].u_way.entry, g_way[2].u_way.entry, g_way[1].u_way.entry, g_way[0].u_way.entry}),
  .valid_now(valid_now),
  .valid_bits(u_state.valid_by_way),
  .fill(fill_write),
  .fill_set(fill_set_q),
  .fill_way(fill_way_q),
  .sweep_active(sweep_active),
  .sweep_kind(sweep_kind),
  .sweep_pid(sweep_pid),
  .sweep_lpid(sweep_lpid),
  .queue_used(u_cmdq.used_q),
  .cin_valid(cin_valid)
);
