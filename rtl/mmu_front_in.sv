module mmu_front_in
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,

  input  logic req_valid,
  output logic req_ready,
  input  logic [REQ_USED-1:0] req_data,

  output logic head_valid,
  output logic [REQ_USED-1:0] head_data,
  input  logic head_issue,

  output logic accepted
);

  logic push;
  logic main_open;
  logic main_valid;
  logic skid_valid;
  logic main_valid_next;
  logic skid_valid_next;
  logic [REQ_USED-1:0] main_data;
  logic [REQ_USED-1:0] skid_data;

  assign push = req_valid & req_ready;
  assign main_open = ~main_valid | head_issue;

  // the skid entry fills only while the head waits
  always_comb begin
    if (skid_valid) begin
      main_valid_next = 1'b1;
      skid_valid_next = ~head_issue;
    end else begin
      main_valid_next = push | (main_valid & ~head_issue);
      skid_valid_next = push & ~main_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      accepted <= push;
    end
  end

  // ready takes the reset one cycle ahead of the entries behind it, so no
  // handshake lands in a cycle where the entries are being cleared
  always_ff @(posedge clk) begin
    req_ready <= rst_early_n & rst_n & ~skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      main_data <= skid_valid ? skid_data : req_data;
    end
    if (!skid_valid) begin
      skid_data <= req_data;
    end
  end

  assign head_valid = main_valid;
  assign head_data = main_data;

endmodule
