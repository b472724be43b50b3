include = "signoff/mmu.limits.toml"
design = "designs/mmu.json"

[vars]
bank_views = "build/flow/mmu_bank/views"
walker_views = "build/flow/mmu_walker/views"

[files]
synth = "build/flow/mmu/results/1_2_yosys.v"
odb = "build/flow/mmu/results/6_final.odb"
gds = "build/flow/mmu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu.sdc"]

[[macro]]
name = "mmu_bank"
lef = "$bank_views/mmu_bank.lef"
gds = "$bank_views/mmu_bank.gds"
lib = { slow = "$bank_views/mmu_bank_ss.lib", typical = "$bank_views/mmu_bank_tt.lib", fast = "$bank_views/mmu_bank_ff.lib" }

[[macro]]
name = "mmu_walker"
lef = "$walker_views/mmu_walker.lef"
gds = "$walker_views/mmu_walker.gds"
lib = { slow = "$walker_views/mmu_walker_ss.lib", typical = "$walker_views/mmu_walker_tt.lib", fast = "$walker_views/mmu_walker_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous outside; it enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "register port reset pin, asynchronous outside; it enters a two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives both resets, held inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partitions' chains are wired in the RTL; the flow swaps in the top's scan flops and stitches its own chains onto the scan ports that the RTL ties low"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
