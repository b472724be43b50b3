module mmu_bank_way
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic test_mode,

  // macro access, driven in B1
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [ENT_W-1:0] wdata,

  // compare key, held in B2
  input  logic [29:0] key_tag,
  input  logic [19:0] key_pid,
  input  logic [11:0] key_lpid,

  // compare results in B2
  output logic tag_high_equal,
  output logic tag_low_equal,
  output logic pid_equal,
  output logic lpid_equal,
  output logic huge,
  output logic parity_error,
  output logic [RSP_STATUS-RSP_RPN-1:0] body
);

  localparam int PARITY_SPLIT = 63;

  logic [ENT_W-1:0] entry;

  mmu_sram_256x128 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(entry)
  );

  // tag is effective address 51:22, split at bit 30 for 1 GB pages
  assign tag_high_equal = entry[ENT_TAG+8 +: 22] == key_tag[29:8];
  assign tag_low_equal = entry[ENT_TAG +: 8] == key_tag[7:0];
  assign pid_equal = entry[ENT_PID +: 20] == key_pid;
  assign lpid_equal = entry[ENT_LPID +: 12] == key_lpid;
  assign huge = entry[ENT_SIZE +: 2] == SIZE_1G;

  // even parity, bit 126 over bits 62:0 and bit 127 over bits 125:63
  assign parity_error = (^{entry[ENT_PAR_LO], entry[PARITY_SPLIT-1:0]}) | (^{entry[ENT_PAR_HI], entry[ENT_PAR_LO-1:PARITY_SPLIT]});

  // response bits 63:6
  assign body = {entry[ENT_ATT +: 6], entry[ENT_CHG], entry[ENT_REF], entry[ENT_PERM +: 4], entry[ENT_SIZE +: 2], entry[ENT_RPN +: 44]};

endmodule
