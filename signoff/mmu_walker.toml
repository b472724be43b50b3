include = "signoff/mmu_walker.limits.toml"
design = "designs/mmu_walker.json"

[vars]
work = "build/flow/mmu_walker"

[files]
synth = "$work/results/1_2_yosys.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_walker.sdc"]

# the walker alone with walk requests offered in every cycle, which the top's miss queue never does
[[extra_bench]]
top = "mmu_walker_tb"
files = ["tb/mmu_walker_tb.sv"]
plusargs = ["+test=saturate", "+test=saturate,invalidate,errors +seed=2"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "constant_output"
names = ["l2_req_op[1]"]
reason = "the walker issues only reads (0) and compare-and-swaps (1), so the upper bit of the two-bit L2 operation is always 0"

[[allow]]
what = "constant_output"
names = ["l2_req_swap[8]"]
reason = "a compare-and-swap always sets the reference bit (bit 8) of the leaf entry, so that bit of the swap value is always 1"

[[allow]]
what = "constant_output"
names = ["wd_entry[120]", "wd_entry[121]", "wd_entry[122]", "wd_entry[123]", "wd_entry[124]", "wd_entry[125]"]
reason = "bits 125:120 of the TLB entry are unused and are written as 0; parity covers them"

[[allow]]
what = "unread_input"
names = ["wi_epn[0]"]
reason = "walk-cache prefixes start at effective page bit 1, since no table that the walk cache points to spans a single page, so an address invalidation never compares bit 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets of the rebudget, written by scripts/port_budgets.py
[[timing.port]]
name = "ev_cas"
modes = ["func"]
input_ns = [-0.030, 0.180]
output_ns = [-0.030, 0.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_addr*"
modes = ["func"]
input_ns = [-0.015, 0.635]
output_ns = [-0.015, 0.635]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_cmp*"
modes = ["func"]
input_ns = [-0.015, 0.640]
output_ns = [-0.015, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_id*"
modes = ["func"]
input_ns = [-0.015, 0.650]
output_ns = [-0.015, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_op*"
modes = ["func"]
input_ns = [-0.010, 0.640]
output_ns = [-0.010, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_ready"
modes = ["func"]
input_ns = [-0.005, 0.755]
output_ns = [-0.005, 0.755]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_swap*"
modes = ["func"]
input_ns = [-0.015, 0.640]
output_ns = [-0.015, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_req_valid"
modes = ["func"]
input_ns = [-0.010, 0.630]
output_ns = [-0.010, 0.630]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_rsp_data*"
modes = ["func"]
input_ns = [-0.005, 0.755]
output_ns = [-0.005, 0.755]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_rsp_err"
modes = ["func"]
input_ns = [-0.005, 0.750]
output_ns = [-0.005, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_rsp_id*"
modes = ["func"]
input_ns = [-0.005, 0.755]
output_ns = [-0.005, 0.755]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_rsp_ready"
modes = ["func"]
input_ns = [-0.015, 0.625]
output_ns = [-0.015, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_rsp_valid"
modes = ["func"]
input_ns = [-0.005, 0.750]
output_ns = [-0.005, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ptcr_base*"
modes = ["func"]
input_ns = [0.090, 0.395]
output_ns = [0.090, 0.395]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ptcr_size*"
modes = ["func"]
input_ns = [0.075, 0.355]
output_ns = [0.075, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.030, 0.210]
output_ns = [0.030, 0.210]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "walk_enable"
modes = ["func"]
input_ns = [0.110, 0.385]
output_ns = [0.110, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_entry*"
modes = ["func"]
input_ns = [-0.055, 0.270]
output_ns = [-0.055, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_id*"
modes = ["func"]
input_ns = [-0.025, 0.915]
output_ns = [-0.025, 0.915]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_ready"
modes = ["func"]
input_ns = [0.080, 0.370]
output_ns = [0.080, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_status*"
modes = ["func"]
input_ns = [-0.030, 0.205]
output_ns = [-0.030, 0.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wd_valid"
modes = ["func"]
input_ns = [-0.080, 0.605]
output_ns = [-0.080, 0.605]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_done"
modes = ["func"]
input_ns = [-0.040, 0.135]
output_ns = [-0.040, 0.135]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_epn*"
modes = ["func"]
input_ns = [-0.005, 0.350]
output_ns = [-0.005, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_hold"
modes = ["func"]
input_ns = [-0.030, 0.160]
output_ns = [-0.030, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_kind*"
modes = ["func"]
input_ns = [0.025, 0.245]
output_ns = [0.025, 0.245]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_lpid*"
modes = ["func"]
input_ns = [0.015, 0.250]
output_ns = [0.015, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_pid*"
modes = ["func"]
input_ns = [0.000, 0.300]
output_ns = [0.000, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_ready"
modes = ["func"]
input_ns = [0.010, 0.145]
output_ns = [0.010, 0.145]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_size*"
modes = ["func"]
input_ns = [0.025, 0.240]
output_ns = [0.025, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wi_valid"
modes = ["func"]
input_ns = [0.010, 0.205]
output_ns = [0.010, 0.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_acc*"
modes = ["func"]
input_ns = [0.095, 0.390]
output_ns = [0.095, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_epn*"
modes = ["func"]
input_ns = [0.025, 0.465]
output_ns = [0.025, 0.465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_id*"
modes = ["func"]
input_ns = [0.090, 0.385]
output_ns = [0.090, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_lpid*"
modes = ["func"]
input_ns = [0.035, 0.445]
output_ns = [0.035, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_pid*"
modes = ["func"]
input_ns = [0.030, 0.460]
output_ns = [0.030, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_priv"
modes = ["func"]
input_ns = [0.125, 0.405]
output_ns = [0.125, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_ready"
modes = ["func"]
input_ns = [-0.040, 0.535]
output_ns = [-0.040, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_valid"
modes = ["func"]
input_ns = [0.085, 0.335]
output_ns = [0.085, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
