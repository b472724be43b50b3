# Pumlumon-MMU

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core, built in ASAP7 at 0.9 GHz. It holds 4,096 translations in four
copies of a hardened bank partition (`mmu_bank`, four `fakeram_256x128`
macros each), walks misses in a hardened walker partition (`mmu_walker`,
`WALK_ENGINES` = 4 engines, two `fakeram7_64x256` walk-cache macros), and
assembles them in a top level (`mmu`) that arbitrates the two lookup ports,
steers requests to the banks, queues misses and sequences invalidations.

<img src="runs/mmu_r16_routing.png" width="640" alt="routed top level mmu_r16: the top's own routing in the west strip, the channels, the back end and the control corner above the walker">

The design is **not signed off**. Every level was rebuilt from a clean
checkout with an empty build folder by the steps of `make signoff`, run one
by one (records bank_r13, walker_r9, mmu_r18). Both partitions' full
sign-off runs say **SIGNOFF PASS**: the bank's at once, the walker's at its
second full run, since the first failed its rtl check alone, which passes on
the same database (record of walker_r9). The top (`mmu_r18`, routed to GDS
with no router violation) ends SIGNOFF OPEN: it misses setup by 57.3 ps at
SS on 34 endpoints and hold by 23.2 ps at FF on 10, 419 pins exceed the slew
limit on nets that must run round a bank, 2 register clock pins exceed the
clock slew limit, and its own clock tree spreads its registers so that flat
skew stays over 100 ps. An ECO of the top on sign-off's parasitics repairs
setup, hold and slew in its estimate, but its routing has not yet ended
clean (records of mmu_r17 and mmu_r19). The open items and their figures are
listed in `signoff/pending` and under [Status](#status).

The RTL is frozen at commit af04adb. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the runs named, whose records are under `runs/`. Slack is
at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and the
specification's uncertainty. Sign-off figures are from the full `signoff run`
of each level with `--record` on the rebuilt databases: bank_r13
(`build/signoff/mmu_bank`), walker_r9 (`build/signoff/mmu_walker_full2`) and
mmu_r18 (`build/signoff/mmu`). These runs are the steps of `make signoff`
run by hand, side by side; the top's ECO round that `make signoff` also runs
was left out, so this table does not come from one whole `make signoff` run.
Every figure that rests on the kit's typical-only SRAM models is an
estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS; walker PASS (second full run; the first failed its rtl check alone); top OPEN, every miss listed as pending | `bank_r13`, `walker_r9`, `mmu_r18` |
| Core clock, setup at SS | 1.111 ns, slack at least 0 | bank +4.8 ps, walker +23.9 ps; top -57.3 ps on 34 endpoints | `bank_r13`, `walker_r9`, `mmu_r18` (sign-off) |
| Hold at FF | slack at least 0 | bank +6.0 ps, walker +8.8 ps; top -23.2 ps on 10 endpoints | `bank_r13`, `walker_r9`, `mmu_r18` (sign-off) |
| Clocks at the top | port register skew at most 55.6 ps, clock-pin slew at TT at most 60 ps | skew passes; 124.6 ps on 2 pins (top's own tree) | `mmu_r18` (sign-off) |
| Partition tree from its clock pin | 280 ps plus or minus 20 | bank mean 281.7 ps, skew 21.5 ps; walker 280.6 ps, 20.7 ps | `bank_r13`, `walker_r9` (sign-off) |
| Flat insertion, skew | 595 ps, 100 ps | 559.4 ps; skew 152.5 ps at SS, 139.5 ps at FF; partitions' registers and SRAMs at 407 to 479 ps, the top's own at 430 to 559 ps | `mmu_r18`, `make checks-flat` |
| Bank boundary (rebudget) | every port meets setup and hold in every placement | every bank port in all four placements at SS and FF (least +116.2 ps setup at SS, +9.5 ps hold at FF); walker ports meet hold, one setup path misses by 6.6 ps in the top's logic | `mmu_r18`, `runs/bank_boundary.rst` |
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload` |
| Hit latency | at most 8 cycles | 7 cycles | bench `test=workload` |
| Line and branch coverage | at least 90% | top 100%, 99.5%; bank 100%, 100%; walker 100%, 99.6% | `mmu_r18`, `bank_r13`, `walker_r9` (sign-off) |
| Mutants caught | at least 85% of the draw (control 70%) | top 28 of 30, bank 30 of 30, walker 26 of 30 (control 100% at each) | `mmu_r18`, `bank_r13`, `walker_r9` (sign-off) |
| Static IR drop | 2% a rail at the top, 1.0% in a partition | bank 0.36%, walker 0.37%; top 1.58% VDD, 1.35% VSS with both partitions' power counted | `bank_r13`, `walker_r9`, `mmu_r18` (sign-off) |
| Power (workload, TT) | none | bank 27.0 mW each, walker 18.7 mW; top 140.1 mW in all, each partition counted at its own run's figure | `bank_r13`, `walker_r9`, `mmu_r18` (sign-off) |
| DRC, LVS | clean | 0 violations and LVS pass at every level | `bank_r13`, `walker_r9`, `mmu_r18` (sign-off) |
| Partition utilization | 54% | bank 53.1%, walker 52.8% | `bank_r13`, `walker_r9` (sign-off) |
| Die area (goal) | at most 97,500 um2 | 96,890 um2 (452.5 by 214.1 um) | `mmu_r18` |
| Cells | at most 67,000 (top), 38,000 (bank), 44,000 (walker) | top 32,513, bank 16,865, walker 22,073 after synthesis | `mmu_r18`, `bank_r13`, `walker_r9` (sign-off) |

## Use

The test command is `make test`, which `.ci/run` calls. It checks the tools,
runs the reference model's tests, the lock, the design description, the
bench and mutants through `signoff`, the bank's parity and multiple-hit
proof, takes the bank through global placement with its constraint, macro,
supply and plan checks, and runs the early sign-off of every level. The long
steps run side by side. It prints `N passed, N failed`; on a clean clone of
commit 4eec42d with an empty HOME it gave 8 passed, 0 failed in 28.2 minutes
on a machine busy with the flows of both partitions.

| Command | What it does |
|---|---|
| `make bench` | builds the bench and runs every run of `designs/mmu.json` |
| `make bank-place`, `make walker-place`, `make top-place` | one level through placement; `-synth`, `-floorplan`, `-cts` and later stages likewise |
| `make bank-report STAGE=3_place` | timing and size of a saved stage |
| `make checks` | the project's own checks on what has been built |
| `make model` | both Murphi models (about 5 minutes) |
| `make proof` | the bank's parity and multiple-hit proof with free SRAM read data (about 2 minutes) |
| `make bank-eco`, `make walker-eco` | ECO of a routed partition against sign-off's extracted parasitics (slew, setup, hold) |
| `make top-eco` | ECO of the routed top against sign-off's extracted parasitics |
| `make top-finish` | the finishing steps alone from the routed top |
| `make handoff` | the hand-off views of every level under `build/handoff` |
| `make checks-flat CORNER=SS` | flat timing across the levels, with each partition port's slack and outside delay in every placement |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each and the project's checks (hours, outside CI; not yet run whole) |
| `signoff run signoff/mmu_bank.toml` | sign-off of one level; give `--only` runs their own `--out` |

## Status

The top closes by class in this order: an ECO on sign-off's parasitics for
its setup, hold and slew misses (`make top-eco`), whose routing must first
end clean (record of mmu_r17), then a tree for the top's own registers that
keeps them within 450 ps plus or minus 50, then one whole `make signoff` from
a clean checkout. The flow's repair after global routing does not see the
crossing nets' slew (record of mmu_r16), so those pins are left to the ECO.
Three mismatches between the specification and the RTL found by the bench
work are listed too. Every open item and its figure is in `signoff/pending`.

`make handoff` collects the hand-off views of every level (GDS, LEF,
Liberty at SS, TT and FF, netlist, sign-off SPEF, SDC by mode); the
integration notes are in `doc/integration.rst`.

The parity and multiple-hit handling of the bank is proved by `make proof`
(part of `make test`), with the SRAM read data free.

## Release 1.0

Release 1.0 is the state of main that first carries this section, and it is
not signed off. It holds the RTL frozen
at af04adb, the bench, the constraint sets of both partitions after the
rebudget (partition document, section Port budgets), the scripts that build
every level to GDS and the hand-off views (`make handoff`), and the records of
the runs above. Its layouts are those that the flow rebuilds from this
commit: the bank of bank_r13 (SIGNOFF PASS), the walker of walker_r9 and the
top of mmu_r18, the best routed databases on record. What is open:

- the top's setup, hold, slew and clock slew misses, and flat skew over
  100 ps (`mmu:slack`, `mmu:electrical`, `mmu:clocks`, `insertion_skew`,
  `flat_timing`, `walker_output_setup`);
- the top's levels check, which read the walker's first full run, not its
  passing second one (`mmu:levels`);
- no whole `make signoff` run, and no `signoff run --release` run to its end
  at any level (`release_runs`);
- the specification's mismatches with the RTL (`axi_write_first`,
  `walk_cache_state`, `walk_start_sweep`) and the bank's test pin side
  (`bank_test_pins`).
