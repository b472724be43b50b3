module mmu_sram_256x128 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the read word is free in every cycle, so the bank is checked against any word the macro could return
  assign rdata = $anyseq;

endmodule
