module mmu_front
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,

  // fetch lookup port
  input  logic lk0_req_valid,
  output logic lk0_req_ready,
  input  logic [REQ_USED-1:0] lk0_req_data,
  output logic lk0_rsp_valid,
  output logic [RSP_USED-1:0] lk0_rsp_data,

  // load-store lookup port
  input  logic lk1_req_valid,
  output logic lk1_req_ready,
  input  logic [REQ_USED-1:0] lk1_req_data,
  output logic lk1_rsp_valid,
  output logic [RSP_USED-1:0] lk1_rsp_data,

  // bank requests
  output logic [BANKS-1:0] bank_req_valid,
  output logic [BANKS-1:0] bank_req_port,
  output logic [BANKS*REQ_USED-1:0] bank_req_data,

  // bank responses
  input  logic [BANKS-1:0] bank_rsp_valid,
  input  logic [BANKS-1:0] bank_rsp_port,
  input  logic [BANKS-1:0] bank_rsp_walk,
  input  logic [BANKS*RSP_USED-1:0] bank_rsp_data,
  input  logic [BANKS-1:0] bank_slot_req,

  // credits exchanged with the back end
  input  logic [1:0] freed,
  output logic [2*BANKS-1:0] result_left,

  // events
  output logic [1:0] ev_lookup,
  output logic [1:0] ev_hit
);

  localparam logic [4:0] PORT_LIMIT = 5'(MISS_ENTRIES - MISS_RESERVED - 1);
  localparam logic [4:0] TOTAL = 5'(MISS_ENTRIES);

  logic [1:0] head_valid;
  logic [REQ_USED-1:0] head0_data;
  logic [REQ_USED-1:0] head1_data;
  logic [1:0] head0_bank;
  logic [1:0] head1_bank;
  logic [1:0] want;
  logic [1:0] eligible;
  logic [1:0] grant;
  logic conflict;
  logic fetch_turn;
  logic [1:0] lost_count;

  logic [4:0] used0;
  logic [4:0] used1;
  logic [4:0] used_sum;
  logic can0;
  logic can1;
  logic can_both;
  logic [1:0] hit_f3;
  logic [4:0] keep0;
  logic [4:0] keep1;
  logic [4:0] keep_sum;
  logic [5:0] take0;
  logic [5:0] take1;
  logic [5:0] take_sum;
  logic room0;
  logic room1;
  logic room_one;
  logic room_two;

  logic [1:0] phase;
  logic [1:0] return_busy;
  logic [1:0] return_block;
  logic [BANKS-1:0] slot_req_q;
  logic [1:0] slot_wait [BANKS];
  logic [BANKS-1:0] slot_block;
  logic [BANKS-1:0] pick0;
  logic [BANKS-1:0] pick1;

  // F1 port input and skid buffer
  mmu_front_in u_in0 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .req_valid(lk0_req_valid),
    .req_ready(lk0_req_ready),
    .req_data(lk0_req_data),
    .head_valid(head_valid[0]),
    .head_data(head0_data),
    .head_issue(grant[0]),
    .accepted(ev_lookup[0])
  );

  mmu_front_in u_in1 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .req_valid(lk1_req_valid),
    .req_ready(lk1_req_ready),
    .req_data(lk1_req_data),
    .head_valid(head_valid[1]),
    .head_data(head1_data),
    .head_issue(grant[1]),
    .accepted(ev_lookup[1])
  );

  // F2 bank arbitration
  assign head0_bank = head0_data[REQ_EPN +: 2];
  assign head1_bank = head1_data[REQ_EPN +: 2];

  assign want[0] = head_valid[0] & ~return_block[0] & ~slot_block[head0_bank];
  assign want[1] = head_valid[1] & ~return_block[1] & ~slot_block[head1_bank];
  assign eligible[0] = want[0] & can0;
  assign eligible[1] = want[1] & can1;
  assign conflict = eligible[0] & eligible[1] & ((head0_bank == head1_bank) | ~can_both);

  // the load-store port wins unless fetch has lost twice in a row
  assign fetch_turn = lost_count == 2'd2;
  assign grant[0] = eligible[0] & ~(conflict & ~fetch_turn);
  assign grant[1] = eligible[1] & ~(conflict & fetch_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= 2'd0;
    end else if (conflict && !fetch_turn) begin
      lost_count <= lost_count + 2'd1;
    end else begin
      lost_count <= 2'd0;
    end
  end

  // F2 request flops, one per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick0[b] = grant[0] & (int'(head0_bank) == b);
      pick1[b] = grant[1] & (int'(head1_bank) == b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
    end else begin
      bank_req_valid <= pick0 | pick1;
    end
  end

  // only the valid flops are reset, the data flops load every cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req_port[b] <= pick1[b];
      bank_req_data[b*REQ_USED +: REQ_USED] <= pick1[b] ? head1_data : head0_data;
    end
  end

  // Miss queue credits. A hit returns its credit in the cycle of its F3 merge
  // (hit_f3), so a lookup that enters F2 in cycle 1 holds it in cycles 1 to 6.
  // A miss returns it with freed, which is loaded as its queue entry frees.
  // The hits arrive late from the banks, so the counts are formed without
  // them and the hits select among the results last.
  assign keep0 = used0 - {4'd0, freed[0]};
  assign keep1 = used1 - {4'd0, freed[1]};
  assign keep_sum = used_sum - {4'd0, freed[0]} - {4'd0, freed[1]};

  // next-cycle issue rights, computed before the grants and the hits and
  // selected by them: after this cycle's grant a port may take a credit while
  // it holds at most PORT_LIMIT, and the ports together while a credit (or two)
  // is left of TOTAL
  assign take0 = {1'b0, keep0} + {5'd0, grant[0]};
  assign take1 = {1'b0, keep1} + {5'd0, grant[1]};
  assign take_sum = {1'b0, keep_sum} + {5'd0, grant[0]} + {5'd0, grant[1]};

  always_comb begin
    // a count that a hit would take below zero gives no room, as its five-bit
    // difference would
    room0 = hit_f3[0] ? (keep0 != 5'd0) & (take0 <= 6'(PORT_LIMIT) + 6'd1) : (take0 <= 6'(PORT_LIMIT));
    room1 = hit_f3[1] ? (keep1 != 5'd0) & (take1 <= 6'(PORT_LIMIT) + 6'd1) : (take1 <= 6'(PORT_LIMIT));
    case (hit_f3)
      2'b00: begin
        room_one = take_sum <= 6'(TOTAL) - 6'd1;
        room_two = take_sum <= 6'(TOTAL) - 6'd2;
      end
      2'b11: begin
        room_one = (keep_sum > 5'd1) & (take_sum <= 6'(TOTAL) + 6'd1);
        room_two = (keep_sum > 5'd1) & (take_sum <= 6'(TOTAL));
      end
      default: begin
        room_one = (keep_sum != 5'd0) & (take_sum <= 6'(TOTAL));
        room_two = (keep_sum != 5'd0) & (take_sum <= 6'(TOTAL) - 6'd1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used0 <= 5'd0;
      used1 <= 5'd0;
      used_sum <= 5'd0;
      can0 <= 1'b1;
      can1 <= 1'b1;
      can_both <= 1'b1;
    end else begin
      used0 <= hit_f3[0] ? take0[4:0] - 5'd1 : take0[4:0];
      used1 <= hit_f3[1] ? take1[4:0] - 5'd1 : take1[4:0];
      case (hit_f3)
        2'b00: used_sum <= take_sum[4:0];
        2'b11: used_sum <= take_sum[4:0] - 5'd2;
        default: used_sum <= take_sum[4:0] - 5'd1;
      endcase
      can0 <= room0 & room_one;
      can1 <= room1 & room_one;
      can_both <= room0 & room1 & room_two;
    end
  end

  // a port with walk results waiting skips one issue in four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      return_block <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
      return_block <= {2{phase == 2'd2}} & return_busy;
    end
  end

  // a command waiting four cycles gets an empty slot of its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req_q <= '0;
      slot_block <= '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_wait[b] <= 2'd0;
      end
    end else begin
      slot_req_q <= bank_slot_req;
      for (int b = 0; b < BANKS; b++) begin
        slot_block[b] <= slot_req_q[b] & (slot_wait[b] == 2'd3);
        if (slot_req_q[b] && slot_wait[b] != 2'd3) begin
          slot_wait[b] <= slot_wait[b] + 2'd1;
        end else begin
          slot_wait[b] <= 2'd0;
        end
      end
    end
  end

  // F3 response merge and return queues
  mmu_front_out #(
    .PORT(1'b0)
  ) u_out0 (
    .clk(clk),
    .rst_n(rst_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_port(bank_rsp_port),
    .bank_rsp_walk(bank_rsp_walk),
    .bank_rsp_data(bank_rsp_data),
    .rsp_valid(lk0_rsp_valid),
    .rsp_data(lk0_rsp_data),
    .hit_now(hit_f3[0]),
    .hit_left(ev_hit[0]),
    .result_left(result_left[0 +: BANKS]),
    .return_busy(return_busy[0])
  );

  mmu_front_out #(
    .PORT(1'b1)
  ) u_out1 (
    .clk(clk),
    .rst_n(rst_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_port(bank_rsp_port),
    .bank_rsp_walk(bank_rsp_walk),
    .bank_rsp_data(bank_rsp_data),
    .rsp_valid(lk1_rsp_valid),
    .rsp_data(lk1_rsp_data),
    .hit_now(hit_f3[1]),
    .hit_left(ev_hit[1]),
    .result_left(result_left[BANKS +: BANKS]),
    .return_busy(return_busy[1])
  );

endmodule
