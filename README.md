# Pumlumon-MMU

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core, built in ASAP7 at 0.9 GHz. It holds 4,096 translations in four
copies of a hardened bank partition (`mmu_bank`, four `fakeram_256x128`
macros each), walks misses in a hardened walker partition (`mmu_walker`,
`WALK_ENGINES` = 4 engines, two `fakeram7_64x256` walk-cache macros), and
assembles them in a top level (`mmu`) that arbitrates the two lookup ports,
steers requests to the banks, queues misses and sequences invalidations.

<img src="runs/mmu_3_place.png" width="640" alt="placed top level: four banks, walker at the east, control corner above it">

The design is **not signed off**. Every level is synthesized at full size
and placed, and the bank is routed to GDS and has passed every sign-off
check that was run on it but one (an unread `test_mode` input). The open items are listed in
`signoff/pending`, and the next steps in
[Status](#status).

## Targets and results

Figures come from the runs named, whose records are under `runs/`. Slack
is at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and
the specification's uncertainty. Placement figures use estimated wires and
ideal clocks, so they are estimates, and so is every figure that rests on
the kit's typical-only SRAM models.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, slack at least 0 | bank routed +59 ps (sign-off); walker placed +72 ps; top placed +7 ps with the bank's own SS view and a provisional walker | `bank_r5`, `walker_r4`, `mmu_r9` |
| Hold at FF | slack at least 0 | bank routed +11 ps (sign-off); walker and top not built | `bank_r5` |
| Bank tree from its clock pin | 280 ps plus or minus 20 | 266 to 288 ps at SS, skew 23 ps | `bank_r5` |
| Flat insertion delay, skew | 595 ps, 100 ps | not measured: no tree at the top yet | |
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload` |
| Hit latency | at most 8 cycles | 7 cycles | bench `test=workload` |
| SLVT share | at most 32% | top 18.5%, bank 16.3%, walker 19.7%, all 17.5% (placed) | `make checks-slvt` |
| Scan chains | at most 1,000 flops | bank 4 of 713, walker 6 of 537 shift; the top's own chains are not stitched | `make checks-scan` |
| Partition utilization | 54% | bank 53.1% routed, walker 50.7% placed | `bank_r5`, `walker_r4` |
| Channels | at most 12 um | 12.03 to 12.26 um on `mmu_r4`, over; 11.97 to 11.99 um planned in `mmu_r9`, not yet checked | `make checks-floorplan` |
| Static IR drop, bank | 1.0% a rail | 0.53% VDD, 0.27% VSS (flow estimate, not sign-off) | `bank_r6` |
| DRC, LVS, bank | clean | 0 violations, LVS pass | `bank_r5` |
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
| `rumur` | the Murphi models, outside CI (`make model`) |

## Use

The test command is `make test`, which `.ci/run` calls. It checks the tools,
runs the reference model's tests, the lock, the design description, the
bench and mutants through `signoff`, takes the bank through global
placement with its constraint, macro, supply and plan checks, and runs the
early sign-off of every level. It prints `N passed, N failed`. On a clean
checkout it took 23 minutes on 15 cores, most of it the mutants and the
bank's placement.

| Command | What it does |
|---|---|
| `make bench` | builds the bench and runs every run of `designs/mmu.json` |
| `make bank-place`, `make walker-place`, `make top-place` | one level through placement; `-synth`, `-floorplan`, `-cts` and later stages likewise |
| `make bank-report STAGE=3_place` | timing and size of a saved stage |
| `make checks` | the project's own checks on what has been built |
| `make model` | both Murphi models (about 5 minutes) |
| `signoff run signoff/mmu_bank.toml` | sign-off of one level; give `--only` runs their own `--out` |

## Status

Open, in the order they will be worked: directed tests for the 15 of 30
mutants that survive (bar 85%), coverage, the top's own scan chains, the
clock trees of the walker and the top to the arrival windows, routing of the
walker and the top, the views of the partitions, flat timing across the
hierarchy and the bank-boundary rebudget, IR drop, and a full `signoff run`
at every level.
