# Conflict detection unit

The conflict detection unit (CDU) is the speculative-access ordering table of one accelerator tile. It records which in-flight tasks read or wrote each cache line and at what timestamp, answers every access of the tile's four cores with a verdict, and cascades each abort through the victim's lines and children. It is built for ASAP7 at 800 MHz with RVT and LVT cells only, as a top level `cdu` around four hardened `cdu_bank` partitions and 19 SRAMs.

![Routed top level of cdu, run top-28 (grey: the four partitions and three SRAMs; orange LVT and blue RVT cells)](runs/cdu_routed.png)

The design is not signed off yet. `make signoff` builds both levels to GDS and views from a fresh clone; run bank-15 and top-28 did so at commit 0f7d308 without a stop. The partition `cdu_bank` gives SIGNOFF PASS. The top `cdu` meets setup (+0.0 ps at the slow corner) and hold (+5.2 ps at the fast corner) in `signoff run`, has no routing or DRC marker and no wire above M7, and LVS, the bench, gate-level simulation, the clock checks and the level check pass. Two pins are over the slew limit, the IR check fails on a fault of the sign-off command, and the record check waits for a top that passes. The routing and DRC checks fail only on their stale pending rows, removed since. Commit 87a8dac's ECO clears the two slew misses and gives setup a 15 ps margin: rerun on top-28's routed database (run top-29, a resumed run), it leaves the top with no failed check in `signoff run` once two stale pending rows are removed, setup +13.7 ps, hold +5.1 ps, no slew miss, and flat timing passing; IR (a fault of the command) and record stay open. The misses are listed under Open items.

## Targets and results

Timing targets hold at SS 0.63 V 100 C and at FF, with 5% OCV. The figures for `cdu_bank` come from `signoff run` on the routed layout of run bank-15, and those for `cdu` from `signoff run` on run top-28, unless the table says otherwise. Both repeat bank-14 and top-24 except where the table says so. The SRAM models have a single typical timing view and no power data, so every slack, power and IR figure that involves them is an estimate. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, `cdu_bank` | 1.25 ns, 40 ps uncertainty | +108.8 ps, routed and extracted | bank-15, `signoff run` |
| Hold at FF, `cdu_bank` | 10 ps uncertainty | +4.3 ps | bank-15, `signoff run` |
| Core clock `clk`, setup, `cdu` | 1.25 ns, 40 ps uncertainty | +0.0 ps (0.014 ps), routed and extracted; +13.7 ps with the ECO of 87a8dac (top-29) | top-28, top-29, `signoff run` |
| Hold, `cdu` | 10 ps uncertainty | +12.6 ps at SS, +5.2 ps at FF | top-28, `signoff run` |
| Register clock `reg_clk`, scan shift | 10 ns | met in both modes at both levels | bank-15, top-28, `signoff run` |
| Slew and capacitance, `cdu` | Liberty limits (320 ps slew at SS) | 2 pins over the slew limit (worst 349.7 ps), no capacitance miss; none with the ECO of 87a8dac (top-29) | top-28, top-29, `signoff run` |
| Clock slew, `cdu` | 60 ps at TT | met (the report's clock slew figure is 37.2 ps) | top-24 and top-28, `signoff run` |
| Verdict latency, idle bank | at most 12 cycles | 8 cycles | bench run `latency`, commit e950cac |
| Peak throughput | at least 2,000 lookups per 1,000 cycles | 2,000 | bench run `workload`, commit e950cac |
| Throughput with commits running | recorded | 380 lookups per 1,000 cycles | bench run `workload`, commit e950cac |
| Worst latency under the workload | recorded | 9 cycles | bench run `workload`, commit e950cac |
| Cells in `cdu_bank` | 24,000 planned, at most 72,000 logic cells | 8,811 synthesized (8,057 logic), 11,090 placed after the tree and repair | bank-15 |
| Cells in `cdu` outside the partitions | 15,000 planned, at most 45,000 logic cells | 49,665 synthesized (42,722 logic), 56,712 placed and routed | top-28 |
| SRAM macros | 19 | 19 (4 per partition, 3 at the top) | bank-15, top-28 |
| SLVT instances | none at any level | none in the 87 netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs of both levels | `make check-slvt` on bank-15 and top-28 |
| Static IR drop per rail | 3%, shared as 1% in a partition and 2% at the top | 0.31% in `cdu_bank`; at the top 2.55% on VDD and 2.74% on VSS by `signoff run` (open, a fault of the command); 1.64% and 1.63% for both levels together by `make ir-flat`, and at most 0.93% up to the partitions' straps | bank-15, top-28 |
| Power | recorded | 19.5 mW per partition, 103.1 mW for the top with its partitions | bank-15, top-28, `signoff run` |
| Partition utilization | about 50%, near square | 53.0% routed, 104.4 x 105.3 um die | bank-15 |
| Top aspect ratio | about 1.5:1 | 1.48:1 (379.9 x 256.8 um) | top-28, `make check-layout` |
| Channels between partitions | at most 12 um | 11.97 um | top-28, `make check-layout` |
| Routing layers | partition M1 to M6 with a third of M6 free, top to M7, supply M8 and M9 | partition to M6 with 78.0% of the M6 tracks free; top to M7 | bank-15, top-28, `make check-layout` |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.9% lines, 99.0% branches | `signoff run --only coverage`, commit e950cac |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (29 of 30 by the design's own bench); top 30 of 30 and 19 of 20 | `signoff run --only mutants`, commit 081795c |
| Protocol model | no counterexample | all four runs pass | `make model`, commit e459b56 |
| DRC and LVS | clean | clean at both levels, no routing marker | bank-15, top-28, `signoff run` |

## RTL freeze

The RTL is frozen at commit 0edcb94, the last commit that changed `rtl/`. The bench reaches 99.9% of its lines and 99.0% of its branches, and both levels pass the mutant bars. From here on an RTL change needs a reason from a report, the design review or a failing test, and CI checks coverage on every change. Finding B1 of the design review, a burst of begins that name a parent, was fixed in the interface specification (section Verdict) and not in the RTL. The child list's single port takes one such begin every other cycle, so the interface now adds two cycles for each begin ahead at the task table. Test `begin_burst` checks that bound. It runs outside `signoff run`, whose list of twelve bench runs is full, with `make bench-extra` in CI and in `make signoff`.

## Open items

The block is not signed off. `signoff/pending` lists each miss with its figure and cause. Runs bank-15 and top-28 are described in `runs/release_clean.rst`, bank-14, top-24 and the ECO trials top-25 to top-27 in `runs/release_eco.rst`, the nets across the partitions in `runs/partition_crossings.rst`, and earlier top runs in the records that `runs/README.rst` lists.

- Runs bank-15 and top-28 are `make signoff` at twelve threads from a fresh clone of commit 0f7d308, started at 05:23 and run through to the own checks without a stop (see `runs/release_clean.rst`). Every stage up to the ECO repeated top-24 to the tenth of a picosecond. The top signed off at 08:30 with SIGNOFF FAIL: 26 checks passed, the routing and DRC checks failed only on their pending rows, which no longer matched a miss and were removed, and electrical, IR and record are open. Runs bank-14 and top-24 (commit 696dfdd, the top's ECO resumed at 36205d2) are in `runs/release_eco.rst`.
- The ECO's detailed route once put 153 um of signal wire on M8 (top-24). Commit 247209c keeps it to M2 to M7, and top-28 has no wire above M7 and a clean DRC.
- The top's setup margin was +0.0 ps in sign-off on the clean run (top-28; +0.1 ps on top-24). Two of the ECO's 562 hold buffers went on input `task_report_ready`, which also feeds the register port's clock gate enables, and cost that path 57 ps. Hold repair took them to cost 17 ps: from their insertion on, it timed the input buffer's 113 um net on its pins' capacitance alone (2.1 fF against 22.6 fF routed), so it also over-repaired that hold path by 29 ps (see `runs/release_eco.rst`). A probe with the resizer's debug messages shows the cause: a hold buffer that it tried on that net and took back left the net without its routed parasitics. No fix was made in the flow. The ECO's timing pass now swaps cells to their LVT twins until setup has a 15 ps margin, which covers flat timing's later reference (below). On top-26's buffered layout (run top-27) it swapped those two hold buffers and took setup from +1.0 to +14.8 ps, with hold unchanged at +5.1 ps; sign-off has not read that run. Run top-29 took the same ECO through sign-off on top-28's routed database: +13.7 ps.
- On the clean run (top-28), as on top-24, sign-off's electrical check finds 2 pins over the 320 ps slew limit at the slow corner (worst 349.7 ps at `place6931/A`) and none over the capacitance limit, against 347 and 7 on top-17. The worst net runs 166 um along the south band from a BUFx5 (`place6932`), and the ECO leaves it as routed. The ECO's buffer round now steps the driver of such a net up its drive ladder until its loads meet the limit. On top-24's routed database (run top-26) it took `place6932` to BUFx16f and `place8741` to BUFx5, and left no slew miss, with `place6931/A` at 313.5 ps, and the same timing (+1.0 ps setup, +5.1 ps hold). Sign-off has not read that run. Run top-29 took it through sign-off on top-28's routed database: no slew or capacitance miss, and the electrical check's pending row was removed.
- The top's static IR drop reads 2.55% on VDD and 2.74% on VSS against 2% in sign-off (runs top-11, top-14, top-24 and top-28), worst at partition `u_bank2`. This is a fault of the sign-off command, listed as such in `signoff/pending`: its ir check loads each partition's whole power at one node of the top's grid, at the partition's centre, while the partition draws it through its own M6 straps over its whole area. The own check `make ir-flat` stands in for it. It places each partition's grid, cells and SRAMs in the top and reads 1.64% on VDD and 1.63% on VSS for both levels together against the 3% per rail of the requirements, and 0.83% and 0.93% up to the partitions' straps (runs top-24 and top-28). The partition alone drops 0.31% against its 1%.
- Sign-off's record check has no row for the top in `runs/signoff.csv`. It is written by a run with `--record` once the top passes.
- Flat timing (`make flat-timing`) on top-24, and again on top-28, finds -11.0 ps of setup at the slow corner, on the input path from `task_report_ready` to the register port's commit clock gate, which sign-off reads at +0.1 ps, and -9.1 ps to the abort clock gate (+2.0 ps in sign-off; -9.2 ps on top-28). The path lies wholly in the top, and its cells and wires add up to the same delay in both, to 0.1 ps. The 11 ps lie in the reference of the port budget, the mean clock arrival at the registers: sign-off takes the mean over the top's own registers, with the partitions seen through their timing views, and the flat session over every register of the hierarchy, the partitions' own included, whose clocks run through the partitions' trees. The reference register moves from 625.8 ps to 636.9 ps at the slow corner, and every input of the top arrives 11.1 ps later in the flat session (traced on top-24's databases). Hold is met flat, at +12.6 ps at the slow corner and +5.1 ps at the fast one. Top-15 had a flat hold miss of -5.0 ps out of partition `u_bank3`. On top-29, with the ECO's 15 ps swap margin, flat timing passes: +2.9 ps of setup at the slow corner, hold +12.6 and +5.1 ps; its pending row was removed.
- The layout script holds each level's clock skew to 100 ps and its insertion delay to 400 ps. The partition passes. On top-28 the top's clk skew is 194.8 ps at the slow corner and 203.9 ps at the fast one, and its insertion delay 651.2 ps and 413.9 ps (top-24: the same skew, 651.1 and 413.8 ps). Its other items pass, the highest signal layer M7 among them. The top's registers are balanced to the partitions' inner latency (219 ps at the slow corner on bank-15), so their insertion delay cannot pass the 400 ps bound, which was derived for one level alone.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty cells, and sign-off takes them as their LEF pins in DRC and LVS.
- The whole block synthesizes to about 85,000 cells against the requirements' estimate of 111,000. The partition is 8,811 cells against 24,000 planned, and the top is 49,665 against 15,000, because it keeps the state of 256 tasks in flip-flops. The top's 42,722 logic cells are close to the 45,000 that the sign-off size check allows.
- Two mutants survive, both equivalent at the chip's ports. In the partition, bit 0 of the lowest-victim select reaches only `verdict_other`, which the top's crossbar replaces with its own lowest victim whenever it is nonzero, so the partition's logic behind it serves no function at the top. The partition's unit bench, run as an extra sign-off bench, catches it at the partition's ports. At the top, bank 0's ready held at 1 during the sweep cannot be seen, because no request can reach a bank before every bank has finished its sweep.
- The bench's random runs judge only the legality of each outcome; exact checking of random traffic comes from the `sequential` run. Counter wrap-around is not tested. The four-state simulation is short, does not assert a reset in mid-traffic, and Icarus takes the else branch of an unknown condition, so some unknowns can be hidden.
- The protocol models leave out non-speculative ops, more than one bank and the register port, and check the begin-timestamp rule only with a single timestamp value.

## Test

```
bash .ci/run
```

This runs the checks that every change must pass: the model's unit tests, the sign-off lock, design, bench, coverage and mutant checks of both levels (`make ci-bench`), the flow of `cdu_bank` through placement with its constraints, supplies and scan chains checked (`make ci-flow`), the early sign-off of both levels (`make ci-early`), the floorplan and SLVT checks, the four-state simulation and test `begin_burst`. It installs pytest if it is missing and takes about 20 minutes. The Murphi models run outside CI with `make model`, in about seven minutes, and the full sign-off of both levels with `make signoff`, which takes several hours.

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
