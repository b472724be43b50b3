module mmu_bank_cmdq
  import mmu_pkg::*;
#(
  parameter int WIDTH = 88
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [WIDTH-1:0] push_word,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_word
);

  // entry 0 is the head, so the head comes straight from flops
  logic [WIDTH-1:0] entry_q [CMD_QUEUE];
  logic [CMD_QUEUE-1:0] used_q;
  logic [CMD_QUEUE-1:0] used_kept;
  logic [CMD_QUEUE-1:0] used_next;

  // occupancy as a thermometer code
  // the back end holds one credit for each entry, so a push never finds the queue full
  assign used_kept = pop ? used_q >> 1 : used_q;
  assign used_next = push ? {used_kept[CMD_QUEUE-2:0], 1'b1} : used_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end
    else begin
      used_q <= used_next;
    end
  end

  for (genvar i = 0; i < CMD_QUEUE; i++) begin : g_entry
    logic load;

    assign load = push && used_next[i] && !used_kept[i];

    if (i < CMD_QUEUE - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load) begin
          entry_q[i] <= push_word;
        end
        else if (pop) begin
          entry_q[i] <= entry_q[i + 1];
        end
      end
    end
    else begin : g_last
      always_ff @(posedge clk) begin
        if (load) begin
          entry_q[i] <= push_word;
        end
      end
    end
  end

  assign head_valid = used_q[0];
  assign head_word = entry_q[0];

endmodule
