# Pumlumon-MMU

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core, built in ASAP7 at 0.9 GHz. It holds 4,096 translations in four
copies of a hardened bank partition (`mmu_bank`, four `fakeram_256x128`
macros each), walks misses in a hardened walker partition (`mmu_walker`,
`WALK_ENGINES` = 4 engines, two `fakeram7_64x256` walk-cache macros), and
assembles them in a top level (`mmu`) that arbitrates the two lookup ports,
steers requests to the banks, queues misses and sequences invalidations.

<img src="runs/mmu_r26_routing.png" width="640" alt="routed top level mmu_r26: the top's own routing in the west strip, the channels, the back end and the control corner above the walker">

The design is **not signed off**. Every level was rebuilt from a clean
checkout with an empty build folder by the steps of `make signoff`, run one
by one (records bank_r13, walker_r9, mmu_r18), the top was run again from
its placement with a clock tree for each of its regions (mmu_r20), and then
through ECO rounds on sign-off's parasitics, whose placement the flow's own
global and detailed route now route (mmu_r23, mmu_r25, mmu_r26). The bank's
full sign-off run says **SIGNOFF PASS**, and so does its `--release` run.
The walker's said SIGNOFF PASS in one full run and failed its rtl check alone
in four others on the same database and RTL; that check passes alone, and
the difference is listed as a tool item (`walker_rtl_repeat`). The top's
best database is mmu_r26 (mmu_r20, then two ECO rounds): its timing, clock
and placement groups pass (setup +47.9 ps at SS, hold +9.5 ps at FF, port
register skew and clock slew within limits) except slew, with 15 pins over
the limit at SS, and flat timing across all levels passes at SS and FF for
the first time (skew 99.0 ps, insertion 539.6 ps). Its full sign-off run
ends **SIGNOFF OPEN** with 27 checks passed: only the slew pins and the
levels check (the walker's failed runs) are open. The open
items and their figures are listed in `signoff/pending` and under
[Status](#status).

The RTL is frozen at commit af04adb. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the runs named, whose records are under `runs/`. Slack is
at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and the
specification's uncertainty. Sign-off figures are from the full `signoff run`
of each level with `--record` on the rebuilt databases: bank_r13
(`build/signoff/mmu_bank`), walker_r9 (`build/signoff/mmu_walker_full2`) and
mmu_r26 (`build/signoff/mmu`), two ECO rounds on mmu_r20, the top run again
from mmu_r18's placement with a clock tree for each region. These runs are
the steps of `make signoff` run by hand, side by side, so this table does not
come from one whole `make signoff` run.
Every figure that rests on the kit's typical-only SRAM models is an
estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (and `--release` PASS); walker PASS in one full run, FAIL on its rtl check alone in four others on the same database (pending `walker_rtl_repeat`, a tool row); top OPEN (slew pins and the levels check pending; mmu_r23 failed its placement check) | `bank_r13`, `walker_r9`, `mmu_r26` |
| Core clock, setup at SS | 1.111 ns, slack at least 0 | bank +4.8 ps, walker +23.9 ps, top +47.9 ps | `bank_r13`, `walker_r9`, `mmu_r26` (sign-off) |
| Hold at FF | slack at least 0 | bank +6.0 ps, walker +8.8 ps, top +9.5 ps (+24.2 ps at TT) | `bank_r13`, `walker_r9`, `mmu_r26` (sign-off) |
| Clocks at the top | port register skew at most 55.6 ps, clock-pin slew at TT at most 60 ps | skew 38.6 ps, slew 25.4 ps (mmu_r23: 59.9 ps and 76.0 ps) | `mmu_r26` (sign-off) |
| Slew at the top | no pin over the limit | 15 pins at SS, 8 at TT and FF (mmu_r23: 45) | `mmu_r26` (sign-off) |
| Partition tree from its clock pin | 280 ps plus or minus 20 | bank mean 281.7 ps, skew 21.5 ps; walker 280.6 ps, 20.7 ps | `bank_r13`, `walker_r9` (sign-off) |
| Partition clock pins at SS | at most 170 ps | 180.3 to 189.0 ps | `mmu_r26`, `make checks-flat` |
| Flat insertion, skew | 595 ps, 100 ps | 539.6 ps; skew 99.0 ps at SS, 74.8 ps at FF; partitions' registers and SRAMs at 440.6 to 499.0 ps, the top's own at 469.5 to 539.6 ps (mmu_r23: skew 142.5 ps) | `mmu_r26`, `make checks-flat` |
| Flat setup and hold | slack at least 0 | setup +4.8 ps at SS, hold +8.3 ps at FF | `mmu_r26`, `make checks-flat` |
| Bank boundary (rebudget) | every port meets setup and hold in every placement | every bank port in all four placements at SS and FF (least +141.0 ps setup at SS, +15.9 ps hold at FF); walker ports meet both (+55.0 ps setup at SS, +11.9 ps hold at FF) | `mmu_r26`, `make checks-flat` |
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload` |
| Hit latency | at most 8 cycles | 7 cycles | bench `test=workload` |
| Line and branch coverage | at least 90% | top 100%, 99.5%; bank 100%, 100%; walker 100%, 99.6% | `mmu_r26`, `bank_r13`, `walker_r9` (sign-off) |
| Mutants caught | at least 85% of the draw (control 70%) | top 28 of 30, bank 30 of 30, walker 26 of 30 (control 100% at each) | `mmu_r26`, `bank_r13`, `walker_r9` (sign-off) |
| Static IR drop | 2% a rail at the top, 1.0% in a partition | bank 0.36%, walker 0.37%; top 1.58% VDD with both partitions' power counted | `bank_r13`, `walker_r9`, `mmu_r26` (sign-off) |
| Power (workload, TT) | none | bank 27.0 mW each, walker 18.7 mW; top 139.2 mW in all, each partition counted at its own run's figure | `bank_r13`, `walker_r9`, `mmu_r26` (sign-off) |
| DRC, LVS | clean | 0 violations and LVS pass at every level | `bank_r13`, `walker_r9`, `mmu_r26` (sign-off) |
| Partition utilization | 54% | bank 53.1%, walker 52.8% | `bank_r13`, `walker_r9` (sign-off) |
| Die area (goal) | at most 97,500 um2 | 96,893 um2 (452.5 by 214.1 um) | `mmu_r26` (sign-off) |
| Cells | at most 67,000 (top), 38,000 (bank), 44,000 (walker) | top 32,513, bank 16,865, walker 22,073 after synthesis | `mmu_r26`, `bank_r13`, `walker_r9` (sign-off) |

## Use

The test command is `make test`, which `.ci/run` calls. It checks the tools,
runs the reference model's tests, the lock, the design description, the
bench and mutants through `signoff`, the bank's parity and multiple-hit
proof, takes the bank through global placement with its constraint, macro,
supply and plan checks, and runs the early sign-off of every level. The long
steps run side by side. It prints `N passed, N failed`; on a clean clone of
commit bf6c8c8 with an empty HOME it gave 8 passed, 0 failed in 23.6 minutes.

| Command | What it does |
|---|---|
| `make bench` | builds the bench and runs every run of `designs/mmu.json` |
| `make bank-place`, `make walker-place`, `make top-place` | one level through placement; `-synth`, `-floorplan`, `-cts` and later stages likewise |
| `make bank-report STAGE=3_place` | timing and size of a saved stage |
| `make checks` | the project's own checks on what has been built |
| `make model` | both Murphi models (about 5 minutes) |
| `make proof` | the bank's parity and multiple-hit proof with free SRAM read data (about 2 minutes) |
| `make bank-eco`, `make walker-eco` | ECO of a routed partition against sign-off's extracted parasitics (slew, setup, hold) |
| `make top-eco-reroute`, `make top-eco-take` | ECO of the routed top against sign-off's extracted parasitics, its placement routed by the flow's own routing steps in `build/flow/mmu_eco`, which then becomes the top's folder |
| `make top-eco` | the same ECO routed in its own session (kept for comparison; its routing has not ended clean) |
| `make top-finish` | the finishing steps alone from the routed top |
| `make handoff` | the hand-off views of every level under `build/handoff` |
| `make checks-flat CORNER=SS` | flat timing across the levels, with each partition port's slack and outside delay in every placement |
| `make signoff` | every level from a clean checkout to GDS, sign-off of each and the project's checks (hours, outside CI; not yet run whole) |
| `signoff run signoff/mmu_bank.toml` | sign-off of one level; give `--only` runs their own `--out` |

## Status

The top closes by class. Setup and hold now pass at its sign-off
(mmu_r23). The ECO stage runs on sign-off's parasitics and hands its
placement to the flow's own global and detailed route (`make
top-eco-reroute`, then `make top-eco-take`); routing only the changed nets
in the ECO's session never ended clean (records of mmu_r19, mmu_r21 and
mmu_r22, which shows why). Its clock steps trim the delay in front of a late
region's root and give late or slow-edged registers a leaf of their own.
Each round routes the whole top again, and the flow's repair after global
routing, which judges slew and setup on global-route parasitics, leaves a
few new slew pins (15 on mmu_r26) and, in mmu_r25, one setup path
(-18.7 ps) that the next round took up on its own parasitics (mmu_r26).
Flat skew is 99.0 ps on mmu_r26, just under 100 ps, and the partitions'
clock pins are later than the specification's 170 ps. Then one whole `make signoff`
from a clean checkout. Three mismatches between the specification and the
RTL found by the bench work are listed too. Every open item and its figure
is in `signoff/pending`.

`make top-cells-picture` and `make top-routing-picture` (with
`PICTURE_NAME`) draw the top's own cells by unit and its routing under
`runs/`.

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

## After release 1.0

Main now builds the top with a clock tree for each of its regions (mmu_r20)
and ECO rounds on sign-off's parasitics routed by the flow's own steps; the
top of mmu_r26, built so from mmu_r20 in two rounds, is the best routed top
(setup, hold, clocks, placement and flat timing met). What is open on main:

- the top's slew pins (`mmu:electrical`: 15 on mmu_r26);
- the partitions' clock pins over 170 ps (`partition_clock_pins`);
- the top's levels check, which reads the walker's failed full runs
  (`mmu:levels`), and the walker's rtl check, whose verdict differs between
  runs on the same database (`walker_rtl_repeat`, a tool row: no own check
  stands in, since comparing the netlist with the RTL is sign-off's; gate
  simulation of the final netlist on the bench passes);
- no whole `make signoff` run, which runs one ECO round of the top where
  mmu_r26 took two; `signoff run --release` passed on the bank alone
  (`release_runs`);
- the specification's mismatches with the RTL (`axi_write_first`,
  `walk_cache_state`, `walk_start_sweep`) and the bank's test pin side
  (`bank_test_pins`).
