# Conflict detection unit

The conflict detection unit (CDU) is the speculative-access ordering table of one accelerator tile. It records which in-flight tasks read or wrote each cache line and at what timestamp, answers every access of the tile's four cores with a verdict, and cascades each abort through the victim's lines and children. It is built for ASAP7 at 800 MHz with RVT and LVT cells only, as a top level `cdu` around four hardened `cdu_bank` partitions and 19 SRAMs.

![Routed top level of cdu, run top-14 (grey: the four partitions and three SRAMs; orange LVT and blue RVT cells)](runs/cdu_routed.png)

The design is not signed off yet. The partition `cdu_bank` gives SIGNOFF PASS on its routed layout, as built by `make signoff` from a fresh clone (run bank-9). The top `cdu` is routed without violations, and `signoff run` at the top ends SIGNOFF OPEN, with every miss on the pending list: DRC, LVS and the level check pass, and it misses setup by 68 ps, hold by 33 ps, slew and capacitance limits on long nets and clock slew at 101 register pins (run top-14). Its IR check fails on a fault of the sign-off command, and the project's flat IR check passes. The misses are listed under Open items.

## Targets and results

Timing targets hold at SS 0.63 V 100 C and at FF, with 5% OCV. The figures for `cdu_bank` come from `signoff run` on the routed layout of run bank-9, and those for `cdu` from `signoff run` on run top-14, unless the table says otherwise. The SRAM models have a single typical timing view and no power data, so every slack, power and IR figure that involves them is an estimate. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, `cdu_bank` | 1.25 ns, 40 ps uncertainty | +75.2 ps, routed and extracted | bank-9, `signoff run` |
| Hold at FF, `cdu_bank` | 10 ps uncertainty | +6.1 ps | bank-9, `signoff run` |
| Core clock `clk`, setup, `cdu` | 1.25 ns, 40 ps uncertainty | -68.2 ps, 11 endpoints (open) | top-14, `signoff run` |
| Hold, `cdu` | 10 ps uncertainty | -32.9 ps at SS, -23.1 ps at FF (open) | top-14, `signoff run` |
| Register clock `reg_clk`, scan shift | 10 ns | met in both modes at both levels | bank-9, top-14, `signoff run` |
| Verdict latency, idle bank | at most 12 cycles | 8 cycles | bench run `latency`, commit e950cac |
| Peak throughput | at least 2,000 lookups per 1,000 cycles | 2,000 | bench run `workload`, commit e950cac |
| Throughput with commits running | recorded | 380 lookups per 1,000 cycles | bench run `workload`, commit e950cac |
| Worst latency under the workload | recorded | 9 cycles | bench run `workload`, commit e950cac |
| Cells in `cdu_bank` | 24,000 planned, at most 72,000 logic cells | 8,811 synthesized (8,057 logic), 11,154 placed after the tree and repair | bank-9 |
| Cells in `cdu` outside the partitions | 15,000 planned, at most 45,000 logic cells | 49,665 synthesized (42,722 logic), 56,455 placed and routed | top-14 |
| SRAM macros | 19 | 19 (4 per partition, 3 at the top) | bank-9, top-14 |
| SLVT instances | none at any level | none in any of the 86 netlists, DEFs, GDS files, databases and views of both levels | `make check-slvt` on bank-9 and top-14 |
| Static IR drop per rail | 3%, shared as 1% in a partition and 2% at the top | 0.31% in `cdu_bank`; at the top 2.55% on VDD and 2.74% on VSS by `signoff run` (open, a fault of the command); 1.47% and 1.57% for both levels together, and at most 0.93% up to the partitions' straps, by `make ir-flat` | bank-9, top-14 |
| Partition utilization | about 50%, near square | 53.1% routed, 104.4 x 105.3 um die | bank-9 |
| Top aspect ratio | about 1.5:1 | 1.48:1 | top-14, `make check-layout` |
| Channels between partitions | at most 12 um | 11.97 um | top-14, `make check-layout` |
| Routing layers | partition M1 to M6 with a third of M6 free, top to M7, supply M8 and M9 | partition to M6 with 82.1% of the M6 tracks free; top signals to M7, supply on M8 and M9 | bank-9, top-14, `make check-layout` |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.9% lines, 99.0% branches | `signoff run --only coverage`, commit e950cac |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (29 of 30 by the design's own bench); top 30 of 30 and 19 of 20 | `signoff run --only mutants`, commit 081795c |
| Protocol model | no counterexample | all four runs pass | `make model`, commit e459b56 |
| DRC and LVS | clean | clean at both levels | bank-9, top-14, `signoff run` |

## RTL freeze

The RTL is frozen at commit 0edcb94, the last commit that changed `rtl/`. The bench reaches 99.9% of its lines and 99.0% of its branches, and both levels pass the mutant bars. From here on an RTL change needs a reason from a report, the design review or a failing test, and CI checks coverage on every change. One such reason is already open: test `begin_burst` fails (see below).

## Open items

The block is not signed off. `signoff/pending` lists each miss with its figure and cause. The top's sign-off report of run top-14 is summarized in `runs/make_signoff.rst`, and that of run top-11 in `runs/top_signoff.rst`.

- The top misses setup by 68.2 ps at the slow corner on 11 endpoints. The worst path runs across the die, from the crossbar's verdict buffer of port 1 to the task table's append overflow. The routed and extracted layout lost about 85 ps against the global route, of which the ECO stage's threshold swaps won back 23 ps.
- The top misses hold by 32.9 ps at the slow corner and 23.1 ps at the fast one, on scan shifts between registers behind different clock gates. Run top-14 was built before the ECO stage had its buffer round. That round now upsizes clock drivers, repairs slew and capacitance and adds hold buffers on the routed layout's own parasitics, and then routes every net afresh along the global routes. It routed the partition clean with 93 hold buffers, and on top-14's routed top it upsized 10 clock drivers, buffered 283 slew nets and added 507 hold buffers before its reroute. On top-14's routed top the whole round took hold from -32.9 ps to -1.6 ps but setup from -91.3 ps to -156.2 ps before the swaps (-115.8 ps after them). The resizer had timed every net it changed with no wire. Commit 3edccf2 estimates those nets from placement and repairs setup before hold, which gave -109.5 ps of setup and -1.8 ps of hold on the same top once routed. The estimate still leaves out the coupling on long channel nets, which is also most of what the top loses between global and detailed routing (see `runs/top_parasitics.rst`).
- Sign-off's electrical check finds 405 pins over the slew limit and 8 register outputs over the capacitance limit at the top, on nets that global routing made long (run top-14, before the buffer round).
- Sign-off's clock check finds 101 register clock pins over the 60 ps clock slew limit at the typical corner, the worst at 198.3 ps, on leaf buffers below the crossbar's probe clock gate (run top-14, before the buffer round).
- The top's static IR drop reads 2.55% on VDD and 2.74% on VSS against 2% in sign-off (runs top-11 and top-14), worst at partition `u_bank2`. This is a fault of the sign-off command, listed as such in `signoff/pending`: its ir check loads each partition's whole power at one node of the top's grid, at the partition's centre, while the partition draws it through its own M6 straps over its whole area. The own check `make ir-flat` stands in for it. It places each partition's grid, cells and SRAMs in the top and reads 1.47% on VDD and 1.57% on VSS for both levels together against the 3% per rail of the requirements, and at most 0.93% up to the partitions' straps (run top-14, see `runs/make_signoff.rst`). The partition alone drops 0.31% against its 1%.
- Sign-off's record check has no row for the top in `runs/signoff.csv`. It is written by a run with `--record` once the top passes.
- Test `begin_burst` fails (`make bench-extra`). Begins that name a parent, sent from all four ports at once, get their verdicts 14 to 17 cycles after acceptance, against the interface's bound of 13 to 14, because the child list's single port takes one such begin every other cycle. It is finding B1 of the design review. The bench's twelve-run list is full, so this test runs outside `signoff run`.
- Flat timing (`make flat-timing`) on top-14's routed netlists and parasitics finds the same worst paths as sign-off, and also a hold miss of -0.3 ps at the slow corner on a path out of partition `u_bank0`, which the top's timing through the partition's view does not show.
- The layout script holds each level's clock skew to 100 ps and its insertion delay to 400 ps. The partition passes. On top-14 the top's clk skew is 194.3 ps at the slow corner and 215.8 ps at the fast one, and its insertion delay 724.2 ps. The top's registers are balanced to the partitions' inner latency of 214 ps, so their insertion delay cannot pass the 400 ps bound, which was derived for one level alone.
- A one-piece `make signoff` from a fresh clone (commit f7b137f, moved to 3edccf2 before the top's ECO stage; that commit changes only the ECO's buffer round) was still running in the top's ECO stage when this was written. Its partition gave SIGNOFF PASS with bank-9's figures (run bank-11). Its top reached -21.0 ps of setup at global route and -91.7 ps once routed (run top-15).
- `make signoff` has not yet run in one piece to the end. Its run from a fresh clone of commit e2271b8 built and signed off the partition (run bank-9), but a missing rule for the partition's scan chain list made its parallel step give up the top, so the top was built by the own checks' targets, and its route was killed once for lack of memory and rebuilt (run top-14). The top's GDS, views and `signoff run` were then made in the same clone by `make cdu-views` and `signoff run`. Commit 65fd403 adds the rule. See `runs/make_signoff.rst`. Earlier runs were made by `make` in clones, some with upstream files marked old to reuse a stage (stated for each run in `runs/README.rst`).
- The SRAM macros have no layout in the kit, so the GDS holds them as empty cells, and sign-off takes them as their LEF pins in DRC and LVS.
- The whole block synthesizes to about 85,000 cells against the requirements' estimate of 111,000. The partition is 8,811 cells against 24,000 planned, and the top is 49,665 against 15,000, because it keeps the state of 256 tasks in flip-flops. The top's 42,722 logic cells are close to the 45,000 that the sign-off size check allows.
- Two mutants survive, both equivalent at the chip's ports. In the partition, bit 0 of the lowest-victim select reaches only `verdict_other`, which the top's crossbar replaces with its own lowest victim whenever it is nonzero, so the partition's logic behind it serves no function at the top. The partition's unit bench, run as an extra sign-off bench, catches it at the partition's ports. At the top, bank 0's ready held at 1 during the sweep cannot be seen, because no request can reach a bank before every bank has finished its sweep.
- The bench's random runs judge only the legality of each outcome; exact checking of random traffic comes from the `sequential` run. Counter wrap-around is not tested. The four-state simulation is short, does not assert a reset in mid-traffic, and Icarus takes the else branch of an unknown condition, so some unknowns can be hidden.
- The protocol models leave out non-speculative ops, more than one bank and the register port, and check the begin-timestamp rule only with a single timestamp value.

## Test

```
bash .ci/run
```

This runs the checks that every change must pass: the model's unit tests, the sign-off lock, design, bench, coverage and mutant checks of both levels (`make ci-bench`), the flow of `cdu_bank` through placement with its constraints, supplies and scan chains checked (`make ci-flow`), the early sign-off of both levels (`make ci-early`), the floorplan and SLVT checks, and the four-state simulation. It installs pytest if it is missing and takes about 20 minutes. The Murphi models run outside CI with `make model`, in about seven minutes, and the full sign-off of both levels with `make signoff`, which takes several hours.

## Tools

| Tool | Version used |
|---|---|
| `signoff` | 1.6d |
| Yosys, with `read_slang` built in | 0.69 |
| OpenROAD | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30.8 |
| rumur | 2025.02.02 |
| Python 3 with pytest | 3.11, pytest 9.2 |

The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT/asap7`, and nothing from it is copied into the repository.

## Build

| Command | Result |
|---|---|
| `make synth` | Netlists of both levels |
| `make place` | Floorplan, scan stitching and placement of both levels |
| `make views` | Clock trees, routing, the timing ECO (buffer round and threshold-voltage swaps), GDS and the hand-off views of both levels (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make signoff` | A clean build of both levels, `signoff run` at each, and the own checks |
| `make own-checks` | Scan shift simulation, flat timing, layout targets, the top's IR drop with the partitions placed in (`make ir-flat`), four-state simulation, the bench's extra test and the SLVT check |
| `make power-sources` | The top's bump sources for the IR check, into `signoff/cdu_power_sources.toml` |
| `make model` | The Murphi protocol models |
| `make bench` | The top-level testbench runs through `signoff` |
| `make cases` | The bench vectors, from the reference model |

Build output goes to `build/`, which is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | Test inputs generated by the project |
| `doc/` | Interface specification, specification, protocol models, design review |
| `flow/` | Cell set-up, synthesis and physical flow scripts, constraints by mode |
| `signoff/` | Sign-off configuration and limits of each level |
| `scripts/` | The project's own checks |
| `runs/` | Table of runs and a record of each run that decided something |
| `design.json`, `designs/` | Design descriptions of the top and the partition |
