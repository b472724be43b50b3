module mmu_inv_seq
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,

  // invalidation port
  input  logic inv_valid,
  output logic inv_ready,
  input  logic [INV_LPID+11:0] inv_data,
  output logic inv_done,

  // walker
  output logic wi_valid,
  input  logic wi_ready,
  output logic [1:0] wi_kind,
  output logic [1:0] wi_size,
  output logic [39:0] wi_epn,
  output logic [19:0] wi_pid,
  output logic [11:0] wi_lpid,
  input  logic wi_done,
  input  logic wi_hold,

  // back end
  output logic accept,
  output logic wi_pending,
  output logic hold_results,
  output logic cmd_valid,
  output logic [BANKS-1:0] cmd_banks,
  output logic [2:0] cmd_op,
  output logic [7:0] cmd_set,
  output logic [11:0] cmd_aux,
  output logic [63:0] cmd_data,
  output logic cmd_last,
  input  logic cmd_taken,
  input  logic returns_home,
  input  logic banks_drained,

  output logic busy
);

  // bank pipeline from B1 to the F3 flop
  localparam logic [2:0] PIPE_CYCLES = 3'd5;

  logic active;
  logic [1:0] kind;
  logic [1:0] size;
  logic [39:0] epn;
  logic [19:0] pid;
  logic [11:0] lpid;
  logic [7:0] count;
  logic [7:0] mask;
  logic all_sent;
  logic released;
  logic walker_done;
  logic wi_done_q;
  logic wi_hold_q;
  logic [2:0] pipe_count;
  logic complete;
  logic [BANKS-1:0] epn_bank;

  assign accept = inv_valid & inv_ready;

  // the walker marks its walks one edge after the wi handshake, so results are
  // held off through the handshake cycle as well
  assign wi_pending = accept | wi_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      kind <= inv_data[INV_KIND +: 2];
      size <= inv_data[INV_SIZE +: 2];
      epn <= inv_data[INV_EPN +: 40];
      pid <= inv_data[INV_PID +: 20];
      lpid <= inv_data[INV_LPID +: 12];
    end
  end

  assign wi_kind = kind;
  assign wi_size = size;
  assign wi_epn = epn;
  assign wi_pid = pid;
  assign wi_lpid = lpid;

  // sets covered by an address invalidation vary in the low count bits
  always_comb begin
    case (size)
      SIZE_4K: mask = 8'h00;
      SIZE_64K: mask = 8'h03;
      SIZE_2M: mask = 8'h7f;
      default: mask = 8'hff;
    endcase
    for (int b = 0; b < BANKS; b++) begin
      epn_bank[b] = int'(epn[1:0]) == b;
    end
  end

  always_comb begin
    cmd_aux = lpid;
    case (kind)
      INV_ADDR: begin
        cmd_op = CMD_INV_SET;
        cmd_banks = (size == SIZE_4K) ? epn_bank : '1;
        cmd_set = (epn[9:2] & ~mask) | (count & mask);
        cmd_data = {12'd0, size, pid, epn[39:10]};
        cmd_last = count == mask;
      end
      INV_ALL: begin
        cmd_op = CMD_FLASH;
        cmd_banks = '1;
        cmd_set = count;
        cmd_data = {42'd0, kind, pid};
        cmd_last = 1'b1;
      end
      default: begin
        cmd_op = CMD_SWEEP;
        cmd_banks = '1;
        cmd_set = count;
        cmd_data = {42'd0, kind, pid};
        cmd_last = count == 8'hff;
      end
    endcase
  end

  assign cmd_valid = active & ~all_sent;

  // results issued before the commands must leave F3 before later results
  // may use the bus
  assign hold_results = active & ~released;

  assign complete = active & all_sent & released & walker_done & ~wi_valid & (pipe_count == PIPE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      wi_valid <= 1'b0;
      count <= 8'd0;
      all_sent <= 1'b0;
      released <= 1'b0;
      walker_done <= 1'b0;
      wi_done_q <= 1'b0;
      wi_hold_q <= 1'b0;
      pipe_count <= 3'd0;
      inv_done <= 1'b0;
    end else begin
      wi_done_q <= wi_done;
      wi_hold_q <= wi_hold;
      inv_done <= complete;
      if (accept) begin
        active <= 1'b1;
        wi_valid <= 1'b1;
        count <= 8'd0;
        all_sent <= 1'b0;
        released <= 1'b0;
        walker_done <= 1'b0;
        pipe_count <= 3'd0;
      end else begin
        if (complete) begin
          active <= 1'b0;
        end
        if (wi_ready) begin
          wi_valid <= 1'b0;
        end
        if (cmd_taken) begin
          count <= count + 8'd1;
          all_sent <= cmd_last;
        end
        if (all_sent && returns_home) begin
          released <= 1'b1;
        end
        if (wi_done_q) begin
          walker_done <= 1'b1;
        end
        if (!(all_sent && banks_drained)) begin
          pipe_count <= 3'd0;
        end else if (pipe_count != PIPE_CYCLES) begin
          pipe_count <= pipe_count + 3'd1;
        end
      end
    end
  end

  // ready leads the sequencer into reset by one cycle
  always_ff @(posedge clk) begin
    inv_ready <= rst_early_n & rst_n & ~wi_hold_q & ~(accept | (active & ~complete));
  end

  assign busy = active;

endmodule
