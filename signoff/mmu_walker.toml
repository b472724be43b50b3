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
