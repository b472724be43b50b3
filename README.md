# Pumlumon-MMU

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core, built in ASAP7 at 0.9 GHz. It holds 4,096 translations in four
copies of a hardened bank partition (`mmu_bank`, four `fakeram_256x128`
macros each), walks misses in a hardened walker partition (`mmu_walker`,
`WALK_ENGINES` = 4 engines, two `fakeram7_64x256` walk-cache macros), and
assembles them in a top level (`mmu`) that arbitrates the two lookup ports,
steers requests to the banks, queues misses and sequences invalidations.

<img src="runs/mmu_signoff_run2_routing.png" width="640" alt="routed top level of make signoff at c857d50: the top's own routing in the west strip, the channels, the back end and the control corner above the walker">

The RTL was frozen at af04adb and has changed since only in the front end's
credit count (c857d50): a hit returns its entry credit as its response
leaves F3, and a miss as its queue entry frees, so a lookup holds its credit
for six cycles, as the specification says (bench run `ports,hit_credits`).
The partitions' RTL is unchanged. `make signoff` from a clean clone of main
on this machine (record of signoff_run2) built every level at c857d50: the
bank and the walker repeat bank_r13 and walker_r9, and the top was routed,
given three ECO rounds and threshold swaps on three clock buffers. Every
level says **SIGNOFF PASS** in its full sign-off run there: the bank (28
passed, setup +4.8 ps, hold +6.0 ps), the walker (28 passed, setup +32.2 ps,
hold +7.1 ps) and the top (29 passed, setup +20.4 ps, hold +14.6 ps), and
the project's own checks (`make checks`: scan shift through every chain of
each level, SLVT share, floorplan, four-state reset, flat timing at SS and
FF) pass on those layouts. The open items and their figures are listed in
`signoff/pending` and under [Status](#status).

## Targets and results

Figures come from the runs named, whose records are under `runs/`. Slack is
at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM views and the
specification's uncertainty. Sign-off figures are from the full `signoff run`
of each level with `--record` in `make signoff` at c857d50 (record of
signoff_run2; the partitions repeat bank_r13 and walker_r9), flat figures
from `make checks` on the same layouts. Every figure that rests on the kit's
typical-only SRAM models is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (28 passed; `--release` 29 passed), walker PASS (28 passed; `--release` 29 passed), top PASS (29 passed; `--release` 30 passed) | signoff_run2 |
| Core clock, setup at SS | 1.111 ns, slack at least 0 | bank +4.8 ps, walker +32.2 ps, top +20.4 ps | signoff_run2 (sign-off) |
| Hold at FF | slack at least 0 | bank +6.0 ps, walker +7.1 ps, top +14.6 ps | signoff_run2 (sign-off) |
| Clocks at the top | port register skew at most 55.6 ps, clock-pin slew at TT at most 60 ps | skew 5.9 ps, slew 32.5 ps | signoff_run2 (sign-off) |
| Slew at the top | no pin over the limit | none at SS, TT or FF, in both modes | signoff_run2 (sign-off) |
| Partition tree from its clock pin | 280 ps plus or minus 20 | bank mean 281.7 ps, skew 21.5 ps; walker 280.6 ps, 20.7 ps | `bank_r13`, `walker_r9` (sign-off) |
| Partition clock pins at SS | 140 to 170 ps | 147.4 to 152.9 ps | signoff_run2, `make checks-flat` |
| Clock window at SS | every register and SRAM clock pin 400 to 500 ps | 405.1 to 496.7 ps | signoff_run2, `make checks-flat` |
| Flat insertion, skew | 595 ps, 100 ps | 496.7 ps; skew 91.6 ps at SS, 64.9 ps at FF | signoff_run2, `make checks-flat` |
| Flat setup and hold | slack at least 0 | setup +4.8 ps at SS, hold +8.3 ps at FF | signoff_run2, `make checks-flat` |
| Bank boundary (rebudget) | every port meets setup and hold in every placement | every bank port in all four placements at SS and FF (least +128.1 ps setup at SS, +32.6 ps hold at FF); walker ports +62.6 ps setup at SS, +23.0 ps hold at FF | signoff_run2, `make checks-flat` |
| Lookups per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload` |
| Hit latency | at most 8 cycles | 7 cycles | bench `test=workload` |
| Line and branch coverage | at least 90% | top 100%, 99.5%; bank 100%, 100%; walker 100%, 99.6% | signoff_run2 (sign-off) |
| Mutants caught | at least 85% of the draw (control 70%) | top 28 of 30, bank 30 of 30 (signoff_run2, sign-off); walker 27 of 30 with its own testbench, 26 of 30 by the top-level testbench alone, which binds at a release (walker_ready); control 100% at each | signoff_run2, walker_ready |
| Static IR drop | 2% a rail at the top, 1.0% in a partition | bank 0.36%, walker 0.37%; top 1.58% VDD, 1.35% VSS with both partitions' power counted | signoff_run2 (sign-off) |
| Power (workload, TT) | none | bank 27.1 mW each, walker 18.7 mW; top 139.51 mW in all, each partition counted at its own run's figure | signoff_run2 (sign-off) |
| DRC, LVS | clean | 0 violations and LVS pass at every level | signoff_run2 (sign-off) |
| Partition utilization | 54% | bank 53.1%, walker 52.8% | signoff_run2 (sign-off) |
| Die area (goal) | at most 97,500 um2 | 96,893 um2 (452.5 by 214.1 um) | signoff_run2 (sign-off) |
| Cells | at most 67,000 (top), 38,000 (bank), 44,000 (walker) | top 32,305, bank 16,865, walker 22,073 after synthesis | signoff_run2 (sign-off) |

## Use

The test command is `make test`, which `.ci/run` calls. It checks the tools,
runs the reference model's tests, the lock, the design description, the
bench, coverage and mutants through `signoff`, the bank's parity and
multiple-hit proof, takes the bank through global placement with its
constraint, macro, supply and plan checks, and runs the early sign-off of
every level. The long steps run side by side. It prints `N passed, N
failed`; on a clean clone of commit d19868b with an empty HOME and
NUM_CORES=4 it gave 8 passed, 0 failed in 19.4 minutes (1,165 s; bench
696 s, coverage 709 s, mutants 1,162 s). It runs the function checks of the
top only, so the walker's own testbench runs in the walker's sign-off.

`signoff` is a tool the project needs: it is installed on the machine, not
in this repository, and only its SIGNOFF PASS counts as signed off.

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
| `make top-eco-vt` | threshold swaps on the routed top for the nets over their slew limit against a sign-off run's parasitics (`MMU_ECO_SPEF`); no cell moves and no wire changes |
| `make top-eco-clock-vt` | threshold swaps on the clock paths of the top's registers that flat timing at SS (`make checks-flat CORNER=SS`) finds later than `ECO_CLOCK_LATEST` (500 ps); no cell moves and no wire changes |
| `make top-eco` | the same ECO routed in its own session (kept for comparison; its routing has not ended clean) |
| `make top-finish` | the finishing steps alone from the routed top |
| `make handoff` | the hand-off views of every level under `build/handoff`, the top's Liberty in the functional and the shift mode |
| `make checks-flat CORNER=SS` | flat timing across the levels, with each partition port's slack and outside delay in every placement |
| `make signoff` | every level from a clean checkout to GDS (each partition with two ECO rounds; the top with up to four ECO rounds, the threshold swaps and two more rounds, each after sign-off's timing groups, the rest skipped once those pass, then the clock buffer swaps for registers after the window), sign-off of each level recorded, and the project's checks; hours, outside CI. Each step leaves a stamp in `build/steps`, so a stopped run goes on from its first unfinished step with `make signoff` again; `make signoff-status` prints each sign-off run's verdict |
| `signoff run signoff/mmu_bank.toml` | sign-off of one level; give `--only` runs their own `--out` |

## Status

The top closes by class. The ECO stage runs on sign-off's parasitics and
hands its placement to the flow's own global and detailed route (`make
top-eco-reroute`, then `make top-eco-take`); routing only the changed nets
in the ECO's session never ended clean (records of mmu_r19, mmu_r21 and
mmu_r22, which shows why). Its clock steps trim the delay in front of a late
region's root, unless that would leave a port register over 45 ps before
the mean, give late or slow-edged registers a leaf of their own, and delay
early port registers' leaves. Nets that run a bank's whole width in the
rowless strip between the bank array and the die's top or bottom edge are
routed at three times the minimum spacing and kept out of every repair
(they set mmu_r26's worst slew pins, two thirds of their capacitance being
coupling to each other). Each round routes the whole top again, which moves
other nets, and the repair after global routing keeps a margin on them
(without it, mmu_r27 had 41 slew pins). `make top-eco-vt` then swaps the
driver of each net over its slew limit to the next faster threshold
variant, which has the same outline and pins, on the routed database
(mmu_r29). Since mmu_r30 the ECO also reads the extracted slews itself:
each net with a standard cell's input over 280 ps at SS (40 ps under the
limit) has its farther loads moved behind a buffer, and the partitions'
input pins are held to 320 ps, the largest slew of their views' tables
(flow/mmu/eco_split.tcl). Two such rounds cleared every slew pin (mmu_r31).
An edge net gets no split on its way, since no row lies along it, but since
be00f3b its loads more than 20 um from the driver go behind a buffer at the
driver: on make signoff's top at c857d50 two scan links along the top edge
were over the limit after the first round, and no round could reach them
(record of signoff_run2). Buffers that the repair after global routing
adds along an edge get the edge nets' wider spacing only in the next
round's routing (29 such nets in that top's first check).
After the rounds, flat timing at SS across the levels finds the
top's registers that arrive after the specification's 500 ps window, and
`make top-eco-clock-vt` swaps the buffers on their clock paths to a faster
threshold variant, from the leaf up while the register is late and only
where a net feeds that one branch (flow/mmu/eco_clock_vt.tcl, step
mmu-clock of `make signoff`): at c857d50 it took flat skew from 102.9 to
91.6 ps and the latest register from 508.0 to 496.7 ps with three buffers.
The clock trials' patches, runs/mmu_c1.patch and runs/mmu_c2.patch, apply to
flow/mmu/cts.tcl and flow/mmu/grt.tcl of b53f712; both changes are in the
flow since de88c08, and the patches are kept for the trials' records only.
`make signoff` needed more than one session (it resumes from its stamps),
and after one stop the third ECO round's last steps were run by hand with
the commands of its make target (`release_runs`). Two mismatches between
the specification and the RTL found by the bench work are listed too. Every open
item and its figure is in `signoff/pending`.

`make top-cells-picture` and `make top-routing-picture` (with
`PICTURE_NAME`) draw the top's own cells by unit and its routing under
`runs/`.

`make handoff` collects the hand-off views of every level (GDS, LEF,
Liberty at SS, TT and FF, for the top in the functional and the shift mode,
netlist, sign-off SPEF, SDC by mode); the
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
- the specification's mismatches with the RTL (`walk_cache_state`,
  `walk_start_sweep`) and the bank's test pin side (`bank_test_pins`).

## After release 1.0

Main builds the top with a clock tree for each of its regions (mmu_r20),
ECO rounds on sign-off's parasitics routed by the flow's own steps, and
threshold swaps and load splits on the routed top. Since c857d50 the top's
RTL differs from mmu_r31's (the front end's credit count); `make signoff`
at that commit built and signed off every level (record of signoff_run2).
What is open on main:

- the walker's rtl check failed in five full runs at four jobs on an
  earlier machine and passed in two at five jobs on the same database; the
  cause was not found, and the failure has not come back in any of the
  seven full walker runs since (at four and five jobs, the last two on
  2026-12-28), so it is no longer a pending row; it stays listed here as
  a weakness of unknown cause (record of signoff_run2, Walker rtl check
  tried again);
- `make signoff` ran to its end at c857d50, but over three sessions and
  with the last steps of one ECO round run by hand after a stop; the
  `--release` runs of all three levels on its layouts said SIGNOFF PASS
  (`release_runs`; runs/signoff_run2.rst);
- the walk cache's valid bits in flops and an all-invalidation that clears
  them at once are not built: an all-invalidation sweeps the 64 rows of
  both macros, 135 cycles from acceptance to `inv_done` on an idle block
  and 199 for one taken right after a core reset, and a walk started 3
  cycles after its acceptance answers in 164 cycles against 61 on an idle
  block (`walk_cache_state`; runs/walk_cache_state.rst);
- walk starts held back while a walk-cache sweep runs, a throughput loss
  with no wrong result (`walk_start_sweep`), and the bank's test pin side
  (`bank_test_pins`);
- two mutants of the top's draw that the bench does not catch: one (the
  walk-cache leaf macro's chip enable held high) changes no port trace in
  any bench run, and the other (walk starts taken by fixed priority) changes
  only the order of walk starts, which the specification does not state
  (record of signoff_run2);
- three mutants of the walker's draw that neither testbench catches (27 of
  30 caught, record of walker_ready): two change no port trace in any
  bench run and are equivalent by reading (a level bit flipped only where
  it is reloaded or flipped back, a span compare for spans the leaf macro
  never holds), and one (probes always before a walk-cache sweep) changes
  only the L2 read order, which the specification leaves free (record of
  signoff_run2). A fourth (a spare-engine term stuck, so that `wr_ready`
  promises the last engine twice) is caught only by the walker's own
  testbench, which sign-off does not count at a release, so a release run
  of the walker still lists it as a survivor (26 of 30, above the bar).
