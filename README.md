# Pumlumon-MMU

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core, built in ASAP7 at 0.9 GHz. It holds 4,096 translations in four
copies of a hardened bank partition (`mmu_bank`, four `fakeram_256x128`
macros each), walks misses in a hardened walker partition (`mmu_walker`,
`WALK_ENGINES` = 4 engines, two `fakeram7_64x256` walk-cache macros), and
assembles them in a top level (`mmu`) that arbitrates the two lookup ports,
steers requests to the banks, queues misses and sequences invalidations.

<img src="runs/mmu_6_final.png" width="640" alt="routed top level: four banks, walker at the east, control corner above it">

The design is **not signed off**. Both partitions are routed to GDS and
pass every sign-off check, their mutant draws and the walker's gate
simulation in runs of those checks alone with the current bench; their full
sign-off runs predate it and have not been repeated. The top is routed to GDS
with no overflow and no router violation (run `mmu_r14`). Its full sign-off
passes DRC, LVS, gate simulation, equivalence, mutants, power and clocks,
but misses setup by 65 ps at SS on 35 endpoints and hold by 7 ps at FF on 5;
375 pins exceed the slew limit on nets that must run round a bank, and one
row of the central channel drops 18.4% of VDD. The open items are listed
in `signoff/pending`, and the next steps in [Status](#status).

The RTL is frozen at commit af04adb: both partitions were routed from it, and
the bench covers 100% of its lines and 99.5% of its branches. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and results

Figures come from the runs named, whose records are under `runs/`. Slack
is at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and
the specification's uncertainty. Sign-off figures are from
`signoff run signoff/mmu_bank.toml` (run `bank_r10`, commit 1cfc78c) and
`signoff run signoff/mmu_walker.toml` (run `walker_r5`, commit c601200);
placement figures use estimated wires and ideal clocks, and every figure
that rests on the kit's typical-only SRAM models is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack at least 0 | bank +31.2 ps, walker +45.6 ps (sign-off); top -65.0 ps routed, 35 endpoints (sign-off) | `bank_r10`, `walker_r5`, `mmu_r14` |
| Hold at FF | slack at least 0 | bank +5.5 ps, walker +6.7 ps (sign-off); top -7.1 ps routed, 5 endpoints (sign-off) | `bank_r10`, `walker_r5`, `mmu_r14` |
| Partition tree from its clock pin | 280 ps plus or minus 20 | bank mean 282.2 ps, skew 19.3 ps; walker mean 278.7 ps, skew 17.2 ps | `bank_r10`, `walker_r5` |
| Partition clock pins from `clk` | at most 170 ps, equal | banks 167.7 and 172.4 ps, walker 168.1 ps at the tree step (placement estimate) | `mmu_r11` |
| Flat insertion delay, skew | 595 ps, 100 ps | 578.6 ps, 154.5 ps at SS: the banks' SRAM clock pins arrive first | `mmu_r14`, `make checks-flat` |
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload` |
| Hit latency | at most 8 cycles | 7 cycles | bench `test=workload` |
| Line and branch coverage | at least 90% | top 100%, 99.5%; bank 100%, 100%; walker 100%, 99.6% | `signoff --only coverage`, `bank_r10`, `walker_r5` |
| Mutants caught | at least 85% of the draw (control 70%) | top 27 of 30 (control 20 of 20), bank 30 of 30 (20 of 20), walker 26 of 30 (20 of 20) | top full sign-off of `mmu_r14`; `signoff --only mutants` (out folders verify3/mut_bank, verify5/walker_gs_mut) |
| SLVT share | at most 32% | top 14.9%, bank 14.9%, walker 18.1%, all levels 15.5% (135,029 cells) | `make checks-slvt`, `mmu_r14` |
| Scan chains | at most 1,000 flops | 29 chains, 19,818 flops, longest 847, every chain shifts (routed top with final partitions) | `make checks-scan BLOCK=mmu`, `mmu_r14` |
| Partition utilization | 54% | bank 52.8%, walker 52.5% routed | `bank_r10`, `walker_r5` |
| Channels | at most 12 um | 11.976 to 11.984 um on the routed top | `make checks-floorplan`, `mmu_r14` |
| Static IR drop | 2% a rail at the top, 1.0% in a partition | bank 0.26% VDD, 0.20% VSS; walker 0.31%, 0.30%; top VDD 18.4% in the central channel's top row (421 cells, average 1.56 mV), VSS 1.79% | `bank_r10`, `walker_r5`, `mmu_r14` |
| Power (workload, TT) | none | top 140.3 mW with its partitions; bank 27.1 mW each, walker 18.7 mW | `mmu_r14`, `bank_r10`, `walker_r5` |
| DRC, LVS | clean | bank and walker 0 violations, LVS pass; top 0 violations over 258 rules, LVS pass (full sign-off) | `bank_r10`, `walker_r5`, `mmu_r14` |
| Cells | about 109,000 | 123,064 after synthesis (top 33,565, bank 16,857 x 4, walker 22,071) | first synthesis |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mmu_pkg` holds every field layout and size |
| `tb/` | the self-checking top-level testbench, its L2 memory model and reference, and the SRAM simulation models |
| `model/` | the Python reference model and the two Murphi protocol models |
| `tests/cases/` | inputs that the reference model generates for the bench |
| `constraints/` | SDC by level, with the modes `func` and `shift` |
| `flow/` | the Tcl flow library: `common/` and one folder per level with setup, floorplan, power grid, clock and ECO files |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of each level; the `*.limits.toml` files are locked |
| `scripts/` | the project's own checks: scan shift, reset simulation, SLVT share, flat timing, floorplan |
| `doc/` | the specification, interface, partition boundaries, integration notes and review table (reStructuredText) |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The machine provides the tools; none is installed by the project except
`pytest`.

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis, floorplan, placement, clock tree, routing |
| Yosys (`read_slang`), OpenROAD, OpenSTA | synthesis, layout, timing |
| Verilator 5, Icarus Verilog 13 | bench, four-state reset simulation, scan shift simulation |
| Python 3 with `pytest`, KLayout | reference model, scripts, pictures |
| SymbiYosys with Yices | the bank's parity and multiple-hit proof (`make proof`) |
| `rumur` | the Murphi models, outside CI (`make model`) |

## Use

The test command is `make test`, which `.ci/run` calls. It checks the tools,
runs the reference model's tests, the lock, the design description, the
bench and mutants through `signoff`, the bank's parity and multiple-hit
proof, takes the bank through global placement with its constraint, macro,
supply and plan checks, and runs the early sign-off of every level. It prints
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench` | builds the bench and runs every run of `designs/mmu.json` |
| `make bank-place`, `make walker-place`, `make top-place` | one level through placement; `-synth`, `-floorplan`, `-cts` and later stages likewise |
| `make bank-report STAGE=3_place` | timing and size of a saved stage |
| `make checks` | the project's own checks on what has been built |
| `make model` | both Murphi models (about 5 minutes) |
| `make proof` | the bank's parity and multiple-hit proof with free SRAM read data (about 2 minutes) |
| `make top-eco` | ECO of the routed top against sign-off's extracted parasitics |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each and the project's checks (hours, outside CI; not yet run whole) |
| `signoff run signoff/mmu_bank.toml` | sign-off of one level; give `--only` runs their own `--out` |

## Status

Open, in the order they will be worked: the top's last setup, hold and slew
misses by an ECO on sign-off's parasitics (`make top-eco`), then flat timing,
insertion and skew on the routed top and the bank-boundary rebudget from the
before tables in `runs/flat`; the VDD rail of the central channel's top row;
full sign-off runs of both partitions with the current bench; one top mutant
survivor in the walk cache's install compare. Every open item and its figure is in `signoff/pending`.

The parity and multiple-hit handling of the bank is proved by `make proof`
(part of `make test`), with the SRAM read data free.
