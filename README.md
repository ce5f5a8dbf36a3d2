# Conflict detection unit

The conflict detection unit (CDU) is the speculative-access ordering table of one accelerator tile. It records which in-flight tasks read or wrote each cache line and at what timestamp, answers every access of the tile's four cores with a verdict, and cascades each abort through the victim's lines and children. It is built for ASAP7 at 800 MHz with RVT and LVT cells only, as a top level `cdu` around four hardened `cdu_bank` partitions and 19 SRAMs.

![Routed top level of cdu, run top-38 (grey: the four partitions and three SRAMs; orange LVT and blue RVT cells)](runs/cdu_routed.png)

## Current build

This commit's RTL mends design review B10 in the task table for the case in which eighth lines of other tasks pass the log append. A head is held for a ninth line by an eighth line in the append register only when it belongs to that line's task, compared on the head's task as registered a cycle before, so the compare sits behind flops on both sides. Test `overflow_eighth_lines` (`make bench-extra`) sweeps that case over 1,920 rounds to the interface's bound. It fails on the RTL before the change, with a first touch at up to 18 edges and a ninth line at up to 20 against 16, and passes here, with the first touch at 13 edges at worst and the ninth lines exactly at their bound.

The flow's ECO changes no clock net longer than 40 um, times TT as well as SS and FF, and holds the paths from the inputs and to the outputs to the difference between flat timing's clock reference and sign-off's (`runs/clock_balance_routes.rst`). Those three changes answer the hold misses at TT and FF that the build of 40966aa showed in `signoff run`, the skew that the ECO's clock balance lost once routed, and the flat-timing miss of 1.6 ps. On a copy of top-39's routed layout (run top-39t) the ECO of this commit ended with the skew at 149.2 ps at SS and 100.7 ps at FF, and the flow's final timing, one corner and mode a session, read hold at +5.0 ps at FF, +10.3 ps at TT and +8.5 ps at SS in the functional mode (+6.1, +13.3 and +23.8 ps in shift) and setup at +30.0 ps. There `make check-layout` read the same skew and `make flat-timing` passed, with +30.0 ps of setup and +3.1 ps of hold. The trial carries 42f32e9's RTL, and `signoff run` has not timed it. Top-39 itself had read -19.5 ps of hold at FF and 151.4/110.8 ps of skew after the ECO's buffer round.

This commit has not been laid out to the end. Its build, `make signoff THREADS=12` from a fresh clone of e69300a that was moved to 6259de3 before any stage read a file that changed, so that its layout inputs are this commit's (runs bank-24 and top-40), gave SIGNOFF PASS on the partition with the figures of bank-22 and bank-23. Its top was stopped after global routing, before a detailed route of about three hours that could not have ended within the session, and its stages so far are kept for the next one. A whole build takes more than seven hours. Every layout figure in this README is therefore from the last complete build, runs bank-22 and top-38 of commit 69b3956, whose task table still has the fault above and whose ECO has none of the three changes. On top-38 the partition gives SIGNOFF PASS and the top SIGNOFF OPEN on its IR check alone, a fault of the sign-off command for which `make ir-flat` stands in. The top's clock skew there is 205.7 ps at SS and 117.8 ps at FF, and flat timing misses setup by 1.6 ps. `signoff/pending` lists the hold misses of 40966aa's build, the skew and flat timing until a build of this commit measures them.

| Level | `signoff run` |
|---|---|
| `cdu_bank` | SIGNOFF PASS, 29 checks passed (bank-22); bank-19 to bank-21 gave the same figures |
| `cdu` | SIGNOFF OPEN, 29 checks passed, open: ir (top-38, `signoff run --record` with the hold and slew rows of top-34 taken out of `signoff/pending`); the build's own run, which still had those rows, gave SIGNOFF FAIL because nothing failed under them any more, and on record against top-34's figures |

The partition is signed off. The top is not, since its IR check stays open on a fault of the sign-off command. The own checks that fail are listed under Open items, and `signoff/pending` holds each open item with its figure and cause.

The build is made from a clean checkout with `make signoff THREADS=12`. Top-38's took 4 hours 45 minutes to the top's `signoff run` on 15 cores. Top-39's, of commit 42f32e9, whose ECO balances the routed clock and adds hold rounds, was still in its ECO after seven hours, when the session that ran it ended. The top's detailed route needs about 31 GB of memory. The layouts repeat at a fixed thread count: top-38's placement equals top-37's byte for byte, and its routed figures equal top-37's. The figures here are from 12 threads.

## Release 1.0

Release 1.0 is commit 05af3fd, tagged `release-1.0`, built from 289a142 (runs bank-18 and top-33, `runs/release_1_0.rst`). `signoff run --release` gave SIGNOFF PASS on `cdu_bank` and SIGNOFF FAIL on `cdu`, which failed on its IR tool row and a setup miss of 11.5 ps at the slow corner. Its RTL has the faults B3, B7 and B9. It is rebuilt with `git checkout 05af3fd` and `make signoff THREADS=12`.

## Targets and results

Timing targets hold at SS 0.63 V 100 C and at FF, with 5% OCV. The layout figures come from `signoff run --record` on the routed layouts of runs bank-22 and top-38 and the own checks of `make signoff` on them. The function figures come from the same runs. The table says where a figure comes from elsewhere. The SRAM models have a single typical timing view and no power data, so every slack, power and IR figure that involves them is an estimate. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, `cdu_bank` | 1.25 ns, 40 ps uncertainty | +108.8 ps, routed and extracted | bank-22, `signoff run` |
| Hold at FF, `cdu_bank` | 10 ps uncertainty | +4.3 ps | bank-22, `signoff run` |
| Core clock `clk`, setup, `cdu` | 1.25 ns, 40 ps uncertainty | +13.2 ps at SS, routed and extracted | top-38, `signoff run` |
| Hold, `cdu` | 10 ps uncertainty | +10.7 ps at SS and +3.6 ps at FF in both modes | top-38, `signoff run` |
| Register clock `reg_clk`, scan shift | 10 ns | setup met in both modes at both levels | bank-22, top-38, `signoff run` |
| Slew and capacitance, `cdu` | Liberty limits (320 ps slew at SS) | no pin over either limit; worst slew 310.9 ps (`place6955/A`) at SS | top-38, `signoff run` |
| Clock slew, `cdu` | 60 ps at TT | met (the report's clock slew figure is 39.5 ps) | top-38, `signoff run` |
| Verdict latency, idle bank | at most 12 cycles | 8 cycles | top-38, `signoff run` bench |
| Peak throughput | at least 2,000 lookups per 1,000 cycles | 2,000 | top-38, `signoff run` bench |
| Throughput with commits running | recorded | 380 lookups per 1,000 cycles | top-38, `signoff run` bench |
| Worst latency under the workload | recorded | 9 cycles | top-38, `signoff run` bench |
| Cells in `cdu_bank` | 9,000 planned (corrected), limit 18,000, at most 27,000 logic cells | 8,811 synthesized (8,057 logic), 11,090 placed after the tree and repair | bank-22 |
| Cells in `cdu` outside the partitions | 50,000 planned (corrected), limit 100,000, at most 150,000 logic cells | 52,039 synthesized (44,802 logic), 60,005 placed and routed | top-38 |
| SRAM macros | 19 | 19 (4 per partition, 3 at the top) | bank-22, top-38 |
| SLVT instances | none at any level | none in the 87 netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs of both levels | `make check-slvt` on bank-22 and top-38 |
| Threshold-voltage mix, `cdu_bank` | recorded, RVT and LVT only | LVT 2,721 cells, 404.2 um2, 6.2 uW leakage at TT; RVT 8,369 cells, 1,705.9 um2, 1.7 uW | bank-22, `signoff run` power report, `scripts/vt_mix.py` |
| Threshold-voltage mix, `cdu` without the partitions | recorded, RVT and LVT only | LVT 45,751 cells, 6,470.5 um2, 65.7 uW leakage at TT; RVT 14,254 cells, 1,348.7 um2, 2.5 uW | top-38, `signoff run` power report, `scripts/vt_mix.py` |
| Static IR drop per rail | 3%, shared as 1% in a partition and 2% at the top | 0.31% in `cdu_bank`; at the top 2.55% on VDD and 2.74% on VSS by `signoff run` (open, a fault of the command); 1.73% and 1.81% for both levels together by `make ir-flat`, and at most 0.93% up to the partitions' straps | bank-22, top-38 |
| Power | recorded | 19.5 mW per partition, 103.4 mW for the top with its partitions | bank-22, top-38, `signoff run` |
| Partition utilization | about 50%, near square | 53.0% routed, 104.4 x 105.3 um die | bank-22 |
| Die area, `cdu_bank` | at most 11,000 um2 | 10,991 um2 | bank-22, `signoff run` goals |
| Die area, `cdu` | at most 97,600 um2 | 97,558 um2 | top-38, `signoff run` goals |
| Top aspect ratio | about 1.5:1 | 1.48:1 (379.9 x 256.8 um) | top-38, `make check-layout` |
| Channels between partitions | at most 12 um | 11.97 um | top-38, `make check-layout` |
| Routing layers | partition M1 to M6 with a third of M6 free, top to M7, supply M8 and M9 | partition to M6 with 78.0% of the M6 tracks free; top to M7 | bank-22, top-38, `make check-layout` |
| Coverage of the RTL by the bench | 90% of lines and branches | top 99.9% of lines and 99.1% of branches (870 of 871 and 316 of 319 on this commit's RTL), partition 100% and 100% | bank-22, top-38, `signoff run`; this commit, `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (29 of 30 by the design's own bench); top 30 of 30 and 19 of 20, on top-38 and on this commit's RTL | bank-22, top-38, `signoff run`; this commit, `signoff run --only mutants` |
| Protocol model | no counterexample | all four runs pass | `make model`, commit e459b56 |
| DRC and LVS | clean | clean at both levels, no routing marker | bank-22, top-38, `signoff run` |

## RTL freeze

The RTL was frozen at commit 0edcb94. Two faults that the exact check of the random runs found, design review findings B4 and B5, were then fixed in the task table and the crossbar, both at the top, and release 1.0 holds that fix. After the release, B3 and B9 were fixed in the register port and B7 in the task table (commit 3aee4d2), and B10 in the task table after that, completed for eighth lines of other tasks in the log append by commit e69300a after test `overflow_eighth_lines` failed. The partition's RTL is unchanged. The bench reaches 99.9% of the top's lines and 99.1% of its branches, and both levels pass the mutant bars. From here on an RTL change needs a reason from a report, the design review or a failing test, and CI checks coverage on every change. Finding B1 of the design review, a burst of begins that name a parent, was fixed in the interface specification (section Verdict) and not in the RTL. The child list's single port takes one such begin every other cycle, so the interface now adds two cycles for each begin ahead at the task table. Test `begin_burst` checks that bound. It runs outside `signoff run`, whose list of twelve bench runs is full, with `make bench-extra` in CI and in `make signoff`.

## Open items

The top is not signed off. `signoff/pending` lists each open item with its figure and cause. The fix of B10 and its builds are described in `runs/overflow_engine_fix.rst`, the top's clock tree in `runs/top_clock_tree.rst`, release 1.0 in `runs/release_1_0.rst`, and earlier runs in the records that `runs/README.rst` lists.

- The top's static IR drop reads 2.55% on VDD and 2.74% on VSS against 2% in sign-off (runs top-11 to top-38), worst at partition `u_bank2`. This is a fault of the sign-off command, listed as such in `signoff/pending`. Its ir check loads each partition's whole power at one node of the top's grid, at the partition's centre, while the partition draws it through its own M6 straps over its whole area. The own check `make ir-flat` stands in for it. It places each partition's grid, cells and SRAMs in the top and reads 1.73% on VDD and 1.81% on VSS for both levels together against the 3% per rail of the requirements, and 0.84% and 0.93% up to the partitions' straps (run top-38; top-34 read 1.57% and 1.59%). The partition alone drops 0.31% against its 1%. The sign-off check gave the same figures again with signoff 1.6d on top-29 to top-38.
- The layout check holds each level's clock skew to 100 ps and its insertion delay to 400 ps, as the specification derives them (section Clock tree targets). The partition passes. The top's tree misses both: on top-38 its skew is 205.7 ps at SS and 117.8 ps at FF, and its insertion delay 735.8 ps and 456.9 ps (release 1.0, top-33: 167.7/103.2 and 745.5/457.6 ps). Three sinks set the skew, each estimated well at the tree stage and routed differently: the log SRAM's clock wires go to M6 and M7 and come 55 ps early, a probe gate's far leaf goes round bank 0, and the crossbar gates' feed goes round the partitions. The derates add about 80 ps. The partitions' own trees take 238.8 ps at SS, which leaves the top 161 ps for a reach of 253 um. Three reworks are recorded in `runs/top_clock_tree.rst`, the third of which, the ECO's balance of the routed clock, is in the flow of this commit but not in top-38. On top-39 it estimated 150.6 ps and 97.3 ps and read 151.4 ps and 110.8 ps on its buffered layout, because a 168 um leaf net that it changed was routed again on lower layers. The ECO now changes no clock net over 40 um. On a copy of top-39's routed layout (run top-39t) that form estimated 150.6 ps and 101.6 ps and read 149.2 ps and 100.7 ps once routed, and the ECO's hold there ended at +5.0 ps at FF, +10.3 ps at TT and +8.5 ps at SS (`runs/clock_balance_routes.rst`). Sign-off has not timed that trial. The tree stage and global routing still read the constraints before any parasitics (design review V6), and the tree's root buffer is a BUFx8 (V7).
- Hold repair at the top loses the routed parasitics of a net where it tried a buffer and took it back (an OpenROAD limitation, traced in `runs/release_eco.rst`). It then over-repairs a path from an input and costs every other path from that input its setup. In the ECO of this commit, hold repair leaves the paths from the inputs to the endpoint buffers, which top-38 predates. There the ECO's timing pass swapped 2 cells to their LVT twins to keep setup at its 15 ps margin.
- Flat timing (`make flat-timing`) on top-38 misses setup at SS by 1.6 ps in the functional mode, on the input `task_report_ready` to the register port's abort clock gate, where `signoff run` reads +13.2 ps on the same path. Every other figure is met flat, hold among them (+10.7 ps at SS, +3.6 ps at FF, in both modes). The flat session takes the port budgets at the mean clock arrival over every register of the hierarchy, and sign-off at the mean over the top's own registers, with the partitions seen through their timing views. On top-39's routed layout the two lie 12.0 ps apart at SS. The ECO of this commit estimates that difference and swaps the paths from the inputs and to the outputs until they have it with 8 ps to spare, which top-38 predates.
- The partition's hold margin is +4.3 ps at the fast corner.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty cells, and sign-off takes them as their LEF pins in DRC and LVS.
- The whole block synthesizes to about 87,000 cells against the requirements' estimate of 111,000. The partition is 8,811 cells against 24,000 first estimated, and the top is 52,039 against 15,000, because it keeps the state of 256 tasks in flip-flops. The plan was corrected to 9,000 and 50,000 cells (specification, section Cell counts and queue depth), and the cell limits are twice that.
- Two mutants survive, both equivalent at the chip's ports. In the partition, bit 0 of the lowest-victim select reaches only `verdict_other`, which the top's crossbar replaces with its own lowest victim whenever it is nonzero, so the partition's logic behind it serves no function at the top. The partition's unit bench, run as an extra sign-off bench, catches it at the partition's ports. At the top, bank 0's ready held at 1 during the sweep cannot be seen, because no request can reach a bank before every bank has finished its sweep.
- The random runs check every verdict and report against a reference model of the interface in the testbench (`tb/cdu_reference.sv`). The bench may not reach inside the design, so the model takes each task's fate from its report and searches, set by set, for an order of the lookups and probes that the acceptance and verdict cycles allow and that gives every verdict seen. It found design review findings B4 and B5, which were fixed in the RTL. Timing that the ports do not show is allowed rather than pinned down: when a walk starts, whether an aborting task's request is looked up or refused, and when probes run. The register traffic of the random runs is judged for legality only. Test `wraps` (`make bench-extra`) takes every counter, pointer and epoch that the specification lists (section Counters and wrap-around) across its wrap. A saturating round-robin pointer in a bank's issue stage and a saturating log-append pointer go unseen at the ports. Test `walker_begins` holds begins behind the abort walker's task-table reads (design review B6). Test `append_wait` (`make bench-extra`) holds first touches of an idle bank behind log overflows in the other banks to the interface's 12 cycles (design review B7, fixed in the RTL; the worst is 11). Test `overflow_own_bank` (`make bench-extra`) holds a first touch right behind its own bank's log overflow, with an overflow in each of the four banks at once, to the interface's bound (16 edges there: 12, two for the overflow's lookup and two for its rollback probe), and `overflow_twice_bank` does the same with a second ninth line in the first touch's bank (design review B10, fixed in the RTL; both fail on 0bc31da). The run `core_resets` steps the fall of `rst_n` across refused register accesses in 250 ps steps, and `reg_resets` asserts `reg_rst_n` while a write is held behind `rst_n` at every `clk` offset (design review B3 and B9, fixed in the RTL). Under `make bench-extra` an assertion inside the design checks there that the register port's held request never changes while the `clk` side may read it. Sign-off's own bench runs may not look inside the design and leave it out. The four-state simulation with resets in mid-traffic (`make four-state-resets`, in `make signoff`) asserts `rst_n`, `reg_rst_n` and both together 36 times with traffic in flight and checks the units' state registers and the clock gates' and SRAMs' enables for unknowns too. CI runs the power-up four-state simulation (`make four-state`), which passes. A register whose lost reset Icarus repairs through a case default can still hide until a mid-traffic reset finds it busy.
- The protocol models leave out non-speculative ops, more than one bank and the register port, and check the begin-timestamp rule only with a single timestamp value.

## Hand-off views

`make views` writes the hand-off set of each level into `build/LEVEL/views/`, after the level's GDS. CORNER is `ss`, `tt` or `ff` and MODE is `func` or `shift`. `make check-handoff` reads each level's set alone in plain OpenSTA and compares the worst setup and hold slack of both modes at SS and FF with the level's sign-off report.

| File | Level | Build target | Use |
|---|---|---|---|
| `build/cdu_bank/views/cdu_bank.gds` | `cdu_bank` | `make cdu_bank-views` | Layout of the partition (the SRAMs as empty cells) |
| `build/cdu_bank/views/cdu_bank.lef` | `cdu_bank` | `make cdu_bank-views` | Abstract for placing the partition, every signal layer blocked but the M6 bands left to the top |
| `build/cdu_bank/views/cdu_bank_CORNER.lib` | `cdu_bank` | `make cdu_bank-views` | Timing model of the partition at each corner, written without the clock port's driver |
| `build/cdu_bank/views/cdu_bank.v` | `cdu_bank` | `make cdu_bank-views` | Routed netlist, without fill, decap and tap cells |
| `build/cdu_bank/views/cdu_bank_CORNER.spef` | `cdu_bank` | `make cdu_bank-views` | Extracted parasitics (one set of RC rules, so the three files are equal) |
| `build/cdu_bank/views/cdu_bank_MODE_CORNER.sdc` | `cdu_bank` | `make cdu_bank-views` | Constraints of each mode and corner that read without the sign-off installation, the port budgets' clock reference written as numbers |
| `build/cdu_bank/views/cdu_bank_setup.tcl` | `cdu_bank` | `make cdu_bank-views` | Set-up script for OpenSTA or OpenROAD: the kit's RVT and LVT Liberty of one corner from `$FLOW_HOME/platforms/asap7`, the SRAM views, netlist, constraints and parasitics, and the cell lists |
| `build/cdu_bank/views/cdu_bank_dont_use.txt` | `cdu_bank` | `make cdu_bank-views` | Cells the flow never places |
| `build/cdu_bank/views/cdu_bank_clock_buffers.txt` | `cdu_bank` | `make cdu_bank-views` | Clock tree buffers |
| `build/cdu_bank/views/cdu_bank_hold_buffers.txt` | `cdu_bank` | `make cdu_bank-views` | Buffers for hold repair |
| `build/cdu_bank/views/cdu_bank_fill.txt` | `cdu_bank` | `make cdu_bank-views` | Filler and decap cells of both flavors |
| `build/cdu/views/cdu.gds` | `cdu` | `make cdu-views` | Layout of the top with the partitions' layouts merged in (the SRAMs as empty cells) |
| `build/cdu/views/cdu.lef` | `cdu` | `make cdu-views` | Abstract of the top |
| `build/cdu/views/cdu_CORNER.lib` | `cdu` | `make cdu-views` | Timing model of the top at each corner |
| `build/cdu/views/cdu.v` | `cdu` | `make cdu-views` | Routed netlist of the top, without fill, decap and tap cells, with the partitions as `cdu_bank` instances |
| `build/cdu/views/cdu_CORNER.spef` | `cdu` | `make cdu-views` | Extracted parasitics of the top, the partitions' insides excluded |
| `build/cdu/views/cdu_MODE_CORNER.sdc` | `cdu` | `make cdu-views` | Constraints of each mode and corner that read without the sign-off installation, the port budgets' clock references written as numbers |
| `build/cdu/views/cdu_setup.tcl` | `cdu` | `make cdu-views` | Set-up script for OpenSTA or OpenROAD: as the partition's, and the partition's Liberty and LEF from `build/cdu_bank/views/` |
| `build/cdu/views/cdu_dont_use.txt` | `cdu` | `make cdu-views` | Cells the flow never places |
| `build/cdu/views/cdu_clock_buffers.txt` | `cdu` | `make cdu-views` | Clock tree buffers |
| `build/cdu/views/cdu_hold_buffers.txt` | `cdu` | `make cdu-views` | Buffers for hold repair |
| `build/cdu/views/cdu_fill.txt` | `cdu` | `make cdu-views` | Filler and decap cells of both flavors |

A team reads one level at one corner by setting `corner` and `mode` before sourcing its set-up script, for example `set corner ff; set mode func; source build/cdu/views/cdu_setup.tcl` in `sta`. The shift constraints hold `scan_en` at 1, and OpenSTA then passes no clock through the clock gates, so the gated registers are timed only after `unset_case_analysis [get_ports scan_en]`, as in sign-off's shift figures.

## Test

```
bash .ci/run
```

This runs the checks that every change must pass: the model's unit tests, the sign-off lock, design, bench, coverage and mutant checks of both levels (`make ci-bench`), the flow of `cdu_bank` through placement with its constraints, supplies and scan chains checked (`make ci-flow`), the early sign-off of both levels (`make ci-early`), the floorplan and SLVT checks, the four-state simulation and test `begin_burst`. It installs pytest if it is missing. On commit e9ad682 it took 62 minutes beside a layout run, 36 of them in `make bench-extra`, which builds the simulator once for each of its eight tests. The Murphi models run outside CI with `make model`, in about seven minutes, and the full sign-off of both levels with `make signoff`, which takes several hours.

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
| `make views` | Clock trees, routing, the timing ECO (buffer round, hold rounds where the buffered layout reads hold under 5 ps, and threshold-voltage swaps), GDS and the hand-off views of both levels (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC) in `build/LEVEL/views/` |
| `make signoff` | A clean build of both levels, `signoff run` at each, and the own checks |
| `make own-checks` | Scan shift simulation, flat timing, layout targets, the top's IR drop with the partitions placed in (`make ir-flat`), both four-state simulations, the bench's extra tests, the SLVT check, the hand-off views against sign-off (`make check-handoff`) and the threshold-voltage mix (`make vt-mix`) |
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
