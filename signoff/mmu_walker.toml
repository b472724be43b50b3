include = "signoff/mmu_walker.limits.toml"
design = "designs/mmu_walker.json"

[files]
synth = "build/flow/mmu_walker/results/1_2_yosys.v"
odb = "build/flow/mmu_walker/results/6_final.odb"
gds = "build/flow/mmu_walker/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_walker.sdc"]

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

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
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
