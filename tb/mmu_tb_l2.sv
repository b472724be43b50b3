module mmu_tb_l2
  import mmu_pkg::*;
  import mmu_tb_ref::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic l2_req_valid,
  output logic l2_req_ready,
  input  logic [1:0] l2_req_op,
  input  logic [3:0] l2_req_id,
  input  logic [55:3] l2_req_addr,
  input  logic [63:0] l2_req_cmp,
  input  logic [63:0] l2_req_swap,

  output logic l2_rsp_valid,
  input  logic l2_rsp_ready,
  output logic [3:0] l2_rsp_id,
  output logic [63:0] l2_rsp_data,
  output logic l2_rsp_err
);

  typedef struct {
    bit [3:0] id;
    bit [1:0] op;
    bit [52:0] addr;
    bit [63:0] cmp;
    bit [63:0] swap;
    longint due;
  } pending_t;

  pending_t pending [$];
  bit busy [16];

  logic ready_q = 1'b1;
  logic valid_q = 1'b0;
  logic [3:0] id_q = '0;
  logic [63:0] data_q = '0;
  logic err_q = 1'b0;
  logic spurious_q = 1'b0;
  int burst_left = 0;

  // Request ready also waits for the presented response to be taken. During
  // a core reset it stays high, so that a request the block makes shows.
  assign l2_req_ready = ready_q && !l2_freeze && (!rst_n || (!spurious_q && !(valid_q && !l2_rsp_ready)));
  assign l2_rsp_valid = valid_q;
  assign l2_rsp_id = id_q;
  assign l2_rsp_data = data_q;
  assign l2_rsp_err = err_q;

  // last request seen, for the stability rule
  logic held_valid = 1'b0;
  logic [1:0] held_op = '0;
  logic [3:0] held_id = '0;
  logic [55:3] held_addr = '0;
  logic [63:0] held_cmp = '0;
  logic [63:0] held_swap = '0;

  function automatic void take_request();
    pending_t entry;
    bit [63:0] changed;
    if (busy[l2_req_id]) fail($sformatf("L2 request id %0d reused while outstanding", l2_req_id));
    if (l2_req_op != L2_READ && l2_req_op != L2_CAS) fail($sformatf("L2 request op %0d", l2_req_op));
    if (l2_req_op == L2_CAS) begin
      changed = l2_req_cmp ^ l2_req_swap;
      if (!l2_req_cmp[PTE_VALID] || !l2_req_cmp[PTE_LEAF])
        fail($sformatf("compare-and-swap of a word that is no valid leaf: %h", l2_req_cmp));
      if (!l2_req_swap[PTE_REF] || (changed & ~(64'd1 << PTE_REF | 64'd1 << PTE_CHG)) != 0
          || (l2_req_swap & ~l2_req_cmp) != changed || changed == 0)
        fail($sformatf("compare-and-swap must only set R and C: cmp %h swap %h", l2_req_cmp, l2_req_swap));
    end
    if (l2_trace)
      $display("cycle %0d: L2 %s id %0d addr %h cmp %h swap %h", cycle_now, l2_req_op == L2_CAS ? "cas " : "read",
               l2_req_id, {l2_req_addr, 3'b000}, l2_req_cmp, l2_req_swap);
    request_cycle[l2_req_addr] = cycle_now;
    entry.id = l2_req_id;
    entry.op = l2_req_op;
    entry.addr = l2_req_addr;
    entry.cmp = l2_req_cmp;
    entry.swap = l2_req_swap;
    entry.due = cycle_now + between(l2_latency_min, l2_latency_max);
    pending.push_back(entry);
    busy[l2_req_id] = 1'b1;
    l2_requests++;
    if (l2_req_op == L2_CAS) l2_cas++;
    else l2_reads++;
    if (pending.size() > l2_max_outstanding) l2_max_outstanding = pending.size();
  endfunction

  // perform the access when its answer is presented
  function automatic void answer(int index);
    pending_t entry;
    bit [63:0] word;
    bit error;
    entry = pending[index];
    pending.delete(index);
    word = read_word(entry.addr, 1'b0);
    error = chance(l2_error_percent);
    if (error_mode.exists(entry.addr)) begin
      if (entry.op == L2_READ && error_mode[entry.addr][0]) error = 1'b1;
      if (entry.op == L2_CAS && error_mode[entry.addr][1]) error = 1'b1;
    end
    if (entry.op == L2_CAS && !error) begin
      // another agent sets R or C first, so that the swap fails
      if (word == entry.cmp && chance(l2_cas_fail_percent)) begin
        if (!word[PTE_REF]) word[PTE_REF] = 1'b1;
        else word[PTE_CHG] = 1'b1;
        memory[entry.addr] = word;
        l2_cas_failed++;
      end
      if (word == entry.cmp) memory[entry.addr] = entry.swap;
    end
    if (error) begin
      error_cycle[entry.addr] = cycle_now;
      l2_errors++;
      word = rand64();
    end
    if (l2_trace) $display("cycle %0d: L2 answer id %0d data %h err %0d", cycle_now, entry.id, word, error);
    valid_q <= 1'b1;
    id_q <= entry.id;
    data_q <= word;
    err_q <= error;
    spurious_q <= 1'b0;
  endfunction

  // a valid leaf, so that a response taken by mistake shows in a translation
  function automatic bit [63:0] junk_entry();
    bit [63:0] word;
    word = rand64();
    word[PTE_VALID] = 1'b1;
    word[PTE_LEAF] = 1'b1;
    word[PTE_REF] = 1'b1;
    word[PTE_CHG] = 1'b1;
    return word;
  endfunction

  function automatic void offer_spurious();
    int id;
    int tries;
    id = below(16);
    tries = 0;
    while (busy[id] && tries < 16) begin
      id = (id + 1) % 16;
      tries++;
    end
    if (busy[id]) return;
    valid_q <= 1'b1;
    id_q <= 4'(id);
    data_q <= junk_entry();
    err_q <= 1'b0;
    spurious_q <= 1'b1;
    l2_spurious++;
  endfunction

  always @(posedge clk) begin
    int eligible [$];
    int index;

    if (!rst_n) begin
      // abandon everything; offer a response that no request owns
      l2_abandoned += pending.size();
      pending.delete();
      for (int i = 0; i < 16; i++) busy[i] = 1'b0;
      burst_left = 0;
      ready_q <= 1'b1;
      if (!valid_q || l2_rsp_ready) begin
        valid_q <= 1'b1;
        id_q <= 4'(below(16));
        data_q <= junk_entry();
        err_q <= 1'b0;
        spurious_q <= 1'b1;
      end
      held_valid <= 1'b0;
    end else begin
      // requests stay stable until taken
      if (held_valid) begin
        if (!l2_req_valid) fail("l2_req_valid fell before its handshake");
        else if (l2_req_op != held_op || l2_req_id != held_id || l2_req_addr != held_addr
                 || (held_op == L2_CAS && (l2_req_cmp != held_cmp || l2_req_swap != held_swap)))
          fail("L2 request changed before its handshake");
      end
      held_valid <= l2_req_valid && !l2_req_ready;
      held_op <= l2_req_op;
      held_id <= l2_req_id;
      held_addr <= l2_req_addr;
      held_cmp <= l2_req_cmp;
      held_swap <= l2_req_swap;

      if (l2_req_valid && l2_req_ready) take_request();

      if (valid_q && l2_rsp_ready) begin
        if (!spurious_q) busy[id_q] = 1'b0;
        valid_q <= 1'b0;
        spurious_q <= 1'b0;
      end

      // next answer
      if ((!valid_q || l2_rsp_ready) && !l2_freeze && !l2_mute) begin
        eligible = {};
        foreach (pending[i]) begin
          if (pending[i].due <= cycle_now && (l2_out_of_order || i == 0)) eligible.push_back(i);
        end
        if (chance(l2_spurious_percent)) begin
          offer_spurious();
        end else if (eligible.size() > 0) begin
          index = eligible[below(eligible.size())];
          answer(index);
        end
      end

      // request ready, with long bursts low
      if (burst_left > 0) begin
        burst_left--;
        ready_q <= 1'b0;
      end else if (below(1000) < l2_burst_permille) begin
        burst_left = between(l2_burst_min, l2_burst_max);
        ready_q <= 1'b0;
      end else begin
        ready_q <= chance(l2_ready_percent);
      end
    end
  end

endmodule
