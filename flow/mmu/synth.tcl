# Synthesis would merge the reset copies, which share their input, into one flop that drives every
# region and partition. Each copy is split into single-bit flops that are kept.
foreach name {front_rst_n back_rst_n control_rst_n regs_stage_n bank_rst_n walker_rst_n} {
  simplemap "mmu/c:\$driver\$$name"
}
setattr -set keep 1 "mmu/t:\$_DFF_P_"
