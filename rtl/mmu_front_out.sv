module mmu_front_out
  import mmu_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [BANKS-1:0] bank_rsp_valid,
  input  logic [BANKS-1:0] bank_rsp_port,
  input  logic [BANKS-1:0] bank_rsp_walk,
  input  logic [BANKS*RSP_USED-1:0] bank_rsp_data,

  output logic rsp_valid,
  output logic [RSP_USED-1:0] rsp_data,

  output logic hit_now,
  output logic hit_left,
  output logic [BANKS-1:0] result_left,
  output logic return_busy
);

  logic [BANKS-1:0] hit_select;
  logic [BANKS-1:0] walk_select;
  logic hit;
  logic [BANKS-1:0] held;
  logic [RSP_USED-1:0] held_data [BANKS];
  logic [1:0] turn;
  logic [BANKS-1:0] rotated;
  logic [BANKS-1:0] rotated_first;
  logic [BANKS-1:0] take;
  logic [RSP_USED-1:0] merged;

  // the return queue holds one walk result per bank. the back end sends a
  // result for this port to a bank only while that bank's entry is free
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit_select[b] = bank_rsp_valid[b] & ~bank_rsp_walk[b] & (bank_rsp_port[b] == PORT);
      walk_select[b] = bank_rsp_valid[b] & bank_rsp_walk[b] & (bank_rsp_port[b] == PORT);
    end
  end

  assign hit = hit_select != '0;
  assign hit_now = hit;

  // a waiting walk result leaves in a cycle without a hit, taken in turn
  always_comb begin
    rotated = (held >> turn) | (held << (3'(BANKS) - {1'b0, turn}));
    rotated_first = rotated & (~rotated + 4'd1);
    take = (rotated_first << turn) | (rotated_first >> (3'(BANKS) - {1'b0, turn}));
    if (hit) begin
      take = '0;
    end
  end

  // F3 merge of hits and waiting results
  always_comb begin
    merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (hit_select[b]) begin
        merged = merged | bank_rsp_data[b*RSP_USED +: RSP_USED];
      end
      if (take[b]) begin
        merged = merged | held_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!held[b]) begin
        held_data[b] <= bank_rsp_data[b*RSP_USED +: RSP_USED];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      turn <= 2'd0;
      rsp_valid <= 1'b0;
      hit_left <= 1'b0;
      result_left <= '0;
    end else begin
      held <= (held & ~take) | walk_select;
      if (take != '0) begin
        turn <= turn + 2'd1;
      end
      rsp_valid <= hit | (held != '0);
      hit_left <= hit;
      result_left <= take;
    end
  end

  // F3 port output flop
  always_ff @(posedge clk) begin
    rsp_data <= merged;
  end

  assign return_busy = held != '0;

endmodule
