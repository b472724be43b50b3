module mmu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= rst_async_n;
    second_n <= first_n;
  end

  // scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_async_n : second_n;

endmodule
