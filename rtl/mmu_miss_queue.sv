module mmu_miss_queue
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // misses from the receive flops
  input  logic [BANKS-1:0] rx_valid,
  input  logic [BANKS-1:0] rx_port,
  input  logic [BANKS*REQ_USED-1:0] rx_data,

  // walk requests
  input  logic walk_enable,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [4:0] wr_id,
  output logic [39:0] wr_epn,
  output logic [19:0] wr_pid,
  output logic [11:0] wr_lpid,
  output logic [1:0] wr_acc,
  output logic wr_priv,

  // walk result taken, and the fields of its first miss
  input  logic result_load,
  input  logic [4:0] result_id,
  output logic lead_port,
  output logic [5:0] lead_tag,
  output logic [9:0] lead_index,

  // misses that joined the walk being returned
  input  logic follow_active,
  input  logic [4:0] follow_id,
  output logic pick_valid,
  output logic pick_port,
  output logic [5:0] pick_tag,
  input  logic pick_take,
  output logic follow_none,
  input  logic lead_free,

  // page of the walk being returned, for error capture
  input  logic error_read,
  output logic [39:0] error_epn,

  // status
  output logic [4:0] used,
  output logic walk_busy
);

  // page, IDs, access and privilege, without the tag
  localparam int KEY_WIDTH = REQ_USED - 6;

  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_resolved;
  logic [MISS_ENTRIES-1:0] entry_leader;
  logic [MISS_ENTRIES-1:0] entry_joinable;
  logic [MISS_ENTRIES-1:0] entry_port;
  logic [5:0] entry_tag [MISS_ENTRIES];
  logic [KEY_WIDTH-1:0] entry_key [MISS_ENTRIES];
  logic [4:0] entry_link [MISS_ENTRIES];

  logic [BANKS-1:0] lane0_bank;
  logic [BANKS-1:0] lane1_bank;
  logic lane0_valid;
  logic lane1_valid;
  logic lane0_port;
  logic lane1_port;
  logic [REQ_USED-1:0] lane0_data;
  logic [REQ_USED-1:0] lane1_data;
  logic [MISS_ENTRIES-1:0] free;
  logic [MISS_ENTRIES-1:0] new0;
  logic [MISS_ENTRIES-1:0] new1;
  logic [MISS_ENTRIES-1:0] write0;
  logic [MISS_ENTRIES-1:0] write1;
  logic [4:0] new0_id;
  logic [4:0] new1_id;

  logic [4:0] order [MISS_ENTRIES];
  logic [4:0] order_head;
  logic [4:0] order_tail;
  logic [4:0] order_count;
  logic [4:0] order_second;

  logic resolve_valid;
  logic resolve_lead;
  logic [4:0] resolve_id;
  logic [KEY_WIDTH-1:0] resolve_key;
  logic resolve_load;
  logic resolve_done;
  logic [MISS_ENTRIES-1:0] resolve_select;
  logic [MISS_ENTRIES-1:0] read_select;
  logic [KEY_WIDTH-1:0] read_key;
  logic [MISS_ENTRIES-1:0] match;
  logic [4:0] match_id;
  logic joined;
  logic leads;

  logic [MISS_ENTRIES-1:0] result_select;
  logic [MISS_ENTRIES-1:0] follow_select;
  logic [MISS_ENTRIES-1:0] follow;
  logic [MISS_ENTRIES-1:0] follow_rest;
  logic [MISS_ENTRIES-1:0] follow_first;
  logic [MISS_ENTRIES-1:0] pick_onehot;
  logic [5:0] pick_tag_next;
  logic [MISS_ENTRIES-1:0] release_entry;

  function automatic logic [4:0] index_of(input logic [MISS_ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | 5'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] onehot_of(input logic [4:0] index);
    logic [MISS_ENTRIES-1:0] onehot;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      onehot[e] = index == 5'(e);
    end
    return onehot;
  endfunction

  function automatic logic [4:0] order_step(input logic [4:0] pointer);
    return (pointer == 5'(MISS_ENTRIES - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  // two lanes from the receive flops, since at most two lookups issue a cycle
  always_comb begin
    lane0_bank = rx_valid & (~rx_valid + 4'd1);
    lane1_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rx_valid[b]) begin
        lane1_bank = '0;
        lane1_bank[b] = 1'b1;
      end
    end
    lane0_valid = rx_valid != '0;
    lane1_valid = (rx_valid & ~lane0_bank) != '0;
    lane0_port = (lane0_bank & rx_port) != '0;
    lane1_port = (lane1_bank & rx_port) != '0;
    lane0_data = '0;
    lane1_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane0_data = lane0_data | ({REQ_USED{lane0_bank[b]}} & rx_data[b*REQ_USED +: REQ_USED]);
      lane1_data = lane1_data | ({REQ_USED{lane1_bank[b]}} & rx_data[b*REQ_USED +: REQ_USED]);
    end
  end

  // lowest free entry for lane 0 and highest for lane 1. the front end
  // credits guarantee a free entry for every miss
  always_comb begin
    free = ~entry_valid;
    new0 = free & (~free + 1'b1);
    new1 = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (free[e]) begin
        new1 = '0;
        new1[e] = 1'b1;
      end
    end
    write0 = {MISS_ENTRIES{lane0_valid}} & new0;
    write1 = {MISS_ENTRIES{lane1_valid}} & new1;
    new0_id = index_of(new0);
    new1_id = index_of(new1);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (write0[e] || write1[e]) begin
        entry_port[e] <= write1[e] ? lane1_port : lane0_port;
        entry_tag[e] <= write1[e] ? lane1_data[REQ_TAG +: 6] : lane0_data[REQ_TAG +: 6];
        entry_key[e] <= write1[e] ? {lane1_data[REQ_USED-1:REQ_ACC], lane1_data[REQ_TAG-1:0]} : {lane0_data[REQ_USED-1:REQ_ACC], lane0_data[REQ_TAG-1:0]};
      end
    end
  end

  // arrival order, so that a miss sees every earlier miss as a walk to join
  assign order_second = order_step(order_tail);

  always_ff @(posedge clk) begin
    if (lane0_valid) begin
      order[order_tail] <= new0_id;
    end
    if (lane1_valid) begin
      order[order_second] <= new1_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 5'd0;
      order_tail <= 5'd0;
      order_count <= 5'd0;
    end else begin
      if (lane1_valid) begin
        order_tail <= order_step(order_second);
      end else if (lane0_valid) begin
        order_tail <= order_second;
      end
      if (resolve_load) begin
        order_head <= order_step(order_head);
      end
      order_count <= order_count + {4'd0, lane0_valid} + {4'd0, lane1_valid} - {4'd0, resolve_load};
    end
  end

  // one read port, lent to error capture for a cycle
  always_comb begin
    resolve_select = onehot_of(order[order_head]);
    follow_select = onehot_of(follow_id);
    read_select = error_read ? follow_select : resolve_select;
    read_key = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      read_key = read_key | ({KEY_WIDTH{read_select[e]}} & entry_key[e]);
    end
  end

  assign error_epn = read_key[REQ_EPN +: 40];

  // each miss in turn joins a walk of the same page, IDs, access and
  // privilege, or requests its own walk
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      match[e] = entry_joinable[e] & (entry_key[e] == resolve_key);
    end
    match_id = index_of(match);
    joined = resolve_valid & ~resolve_lead & (match != '0);
    leads = resolve_valid & ~resolve_lead & (match == '0) & walk_enable;
    resolve_done = joined | (resolve_lead & wr_ready);
    resolve_load = (order_count != 5'd0) & (~resolve_valid | resolve_done) & ~error_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_lead <= 1'b0;
    end else begin
      resolve_valid <= resolve_load | (resolve_valid & ~resolve_done);
      resolve_lead <= ~resolve_load & (leads | (resolve_lead & ~wr_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_load) begin
      resolve_id <= order[order_head];
      resolve_key <= read_key;
    end
  end

  // the walk request is driven from the resolve register
  assign wr_valid = resolve_lead;
  assign wr_id = resolve_id;
  assign wr_epn = resolve_key[REQ_EPN +: 40];
  assign wr_pid = resolve_key[REQ_PID +: 20];
  assign wr_lpid = resolve_key[REQ_LPID +: 12];
  assign wr_acc = resolve_key[REQ_ACC - 6 +: 2];
  assign wr_priv = resolve_key[REQ_PRIV - 6];

  // first miss of the returning walk
  always_comb begin
    result_select = onehot_of(result_id);
    lead_port = (result_select & entry_port) != '0;
    lead_tag = '0;
    lead_index = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      lead_tag = lead_tag | ({6{result_select[e]}} & entry_tag[e]);
      lead_index = lead_index | ({10{result_select[e]}} & entry_key[e][REQ_EPN +: 10]);
    end
  end

  // joined misses of the returning walk, one picked ahead each cycle
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      follow[e] = follow_active & entry_valid[e] & entry_resolved[e] & ~entry_leader[e] & (entry_link[e] == follow_id);
    end
    follow_rest = follow & ~({MISS_ENTRIES{pick_valid}} & pick_onehot);
    follow_first = follow_rest & (~follow_rest + 1'b1);
    pick_tag_next = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      pick_tag_next = pick_tag_next | ({6{follow_first[e]}} & entry_tag[e]);
    end
  end

  assign follow_none = ~pick_valid & (follow == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || pick_take) begin
      pick_valid <= follow_rest != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid || pick_take) begin
      pick_onehot <= follow_first;
      pick_port <= (follow_first & entry_port) != '0;
      pick_tag <= pick_tag_next;
    end
  end

  // entry state
  assign release_entry = ({MISS_ENTRIES{pick_take}} & pick_onehot) | ({MISS_ENTRIES{lead_free}} & follow_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_resolved <= '0;
      entry_leader <= '0;
      entry_joinable <= '0;
      used <= 5'd0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (write0[e] || write1[e]) begin
          entry_valid[e] <= 1'b1;
          entry_resolved[e] <= 1'b0;
          entry_leader[e] <= 1'b0;
          entry_joinable[e] <= 1'b0;
        end else begin
          if (release_entry[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (resolve_id == 5'(e) && (joined || leads)) begin
            entry_resolved[e] <= 1'b1;
            entry_leader[e] <= leads;
          end
          if (resolve_id == 5'(e) && leads) begin
            entry_joinable[e] <= 1'b1;
          end else if (result_load && result_select[e]) begin
            entry_joinable[e] <= 1'b0;
          end
        end
      end
      used <= used + {4'd0, lane0_valid} + {4'd0, lane1_valid} - {4'd0, pick_take} - {4'd0, lead_free};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (resolve_id == 5'(e) && joined) begin
        entry_link[e] <= match_id;
      end
    end
  end

  assign walk_busy = entry_joinable != '0;

endmodule
