# Conflict detection unit

The conflict detection unit (CDU) is the speculative-access ordering table of one accelerator tile. It records which in-flight tasks read or wrote each cache line and at what timestamp, answers every access of the tile's four cores with a verdict, and cascades each abort through the victim's lines and children. It is built for ASAP7 at 800 MHz with RVT and LVT cells only, as a top level `cdu` around four hardened `cdu_bank` partitions and 19 SRAMs.

![Routed top level of cdu, run top-34 (grey: the four partitions and three SRAMs; orange LVT and blue RVT cells)](runs/cdu_routed.png)

## Current build

The RTL of this commit also mends design review B10. A first touch queued right behind its own bank's log overflow now passes that bank's full overflow slot unless it is a ninth line itself, and the task table serves first the slot of a bank whose ninth line waits for it (`runs/overflow_engine_fix.rst`). Tests `overflow_own_bank` and the new `overflow_twice_bank` pass, and so do the bench, coverage and mutant bars of `signoff run` and the four-state simulations.

The top has not been laid out in full with this RTL. One `make signoff THREADS=12` from a fresh clone of ecfd01f (runs bank-21 and top-37, `runs/overflow_engine_fix.rst`) signed off the partition again, with the same figures as bank-19 and bank-20. The top's detailed route left no marker, and before the ECO the routed top read +28.6 ps of setup at SS and -36.2 ps and -18.6 ps of hold at SS and FF in the flow's extraction (top-34 read -3.7 ps of setup there). The ECO then put a repeater on the one slew miss and repaired hold to its new margin of 20 ps. Hold repair reported 12 buffers, but it put 5,929 into the layout, about one for each endpoint under 20 ps. The ECO's detailed route of those 11,700 nets did not converge. It stopped once on a pin without an access point, and on its second attempt it still had 9,459 markers in its seventh pass. We stopped the build there, 103 minutes into the ECO, so top-37 has no final layout and no sign-off.

The ECO now repairs hold to 10 ps, as top-34's did, and gives an endpoint a buffer of its own only under 10 ps, or under 20 ps where its worst hold path has a net on a cell that the ECO added or resized. Such a path is the only kind that the ECO times on estimates. On top-37's routed database the new step adds 933 cells and sends 1,773 nets to the router, about as many as top-34's ECO routed (1,756). Run through on that database outside a clean build (run top-37t), its route converged with no marker, and `signoff run` read +13.2 ps of setup at SS, +3.6 ps of hold at FF and no slew miss. Its slack and electrical checks then failed only because nothing fails under the hold and slew rows of `signoff/pending` any more. Those rows stay until a clean build confirms this, and the own checks, the layout check's clock skew among them, were not run on top-37t.

The last complete layout of the top is top-34, of the RTL of 3aee4d2, which still has fault B10. That build is one `make flow THREADS=12` from a fresh clone of 3aee4d2 (runs bank-19 and top-34, `runs/reset_overflow_fixes.rst`), judged at 0ecaab3 with `signoff run --record` and the own checks of `make signoff`.

| Level | `signoff run` |
|---|---|
| `cdu_bank` | SIGNOFF PASS, 29 checks passed (bank-21, in the build of ecfd01f); bank-19 and bank-20 gave the same figures |
| `cdu` | SIGNOFF OPEN, 28 checks passed, open: ir, slack, electrical (top-34, at 0ecaab3 with its pending list); the `--record` run before it, whose pending list still named the setup row, gave SIGNOFF FAIL on slack and electrical |

The partition is signed off. The top is not. Top-34 meets setup at the slow corner (+8.4 ps), but misses hold at the fast corner by 3.5 ps on one scan path from the overflow slots, and one pin is 39 ps over the 320 ps slew limit. The flow now has a step for each: the ECO gives an endpoint a hold buffer of its own where hold repair leaves it under 10 ps, or under 20 ps on a path that the ECO changed, and it puts a repeater on a wire that its largest driver leaves over the slew limit. In a clean build, neither has been judged by `signoff run` yet. Top-37's ECO, with an earlier form of the hold step, did not converge in its detailed route, and the present step, run through on top-37's routed database (run top-37t), met hold and slew there. The top's IR check stays open on a fault of the sign-off command, for which `make ir-flat` stands in. DRC, LVS, routing, the bench, coverage and the mutant bars pass at both levels. The own checks that fail are listed under Open items, and `signoff/pending` holds each miss of top-34 with its figure and cause.

The build is made from a clean checkout with `make signoff THREADS=12`, which took about four hours on 15 cores for top-34. The top's detailed route needs about 31 GB of memory. The layouts repeat exactly at a fixed thread count, and the figures here are from 12 threads.

## Release 1.0

Release 1.0 is commit 05af3fd, tagged `release-1.0`, built from 289a142 (runs bank-18 and top-33, `runs/release_1_0.rst`). `signoff run --release` gave SIGNOFF PASS on `cdu_bank` and SIGNOFF FAIL on `cdu`, which failed on its IR tool row and a setup miss of 11.5 ps at the slow corner. Its RTL has the faults B3, B7 and B9. It is rebuilt with `git checkout 05af3fd` and `make signoff THREADS=12`.

## Targets and results

Timing targets hold at SS 0.63 V 100 C and at FF, with 5% OCV. The layout figures come from `signoff run` on the routed layouts of runs bank-19 and top-34 and the own checks of `make signoff` on them, the last complete layouts of both levels, whose top RTL is that of 3aee4d2. The function figures of the top (bench, coverage, mutants) come from `signoff run --only lock,design,bench,coverage,mutants` on this commit's RTL. The table says where a figure comes from elsewhere. The SRAM models have a single typical timing view and no power data, so every slack, power and IR figure that involves them is an estimate. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, `cdu_bank` | 1.25 ns, 40 ps uncertainty | +108.8 ps, routed and extracted | bank-19, `signoff run` |
| Hold at FF, `cdu_bank` | 10 ps uncertainty | +4.3 ps | bank-19, `signoff run` |
| Core clock `clk`, setup, `cdu` | 1.25 ns, 40 ps uncertainty | +8.4 ps at SS, routed and extracted | top-34, `signoff run` |
| Hold, `cdu` | 10 ps uncertainty | +9.5 ps at SS; -3.5 ps at FF on 2 of 15,067 endpoints in both modes, missed (Open items) | top-34, `signoff run` |
| Register clock `reg_clk`, scan shift | 10 ns | setup met in both modes at both levels | bank-19, top-34, `signoff run` |
| Slew and capacitance, `cdu` | Liberty limits (320 ps slew at SS) | one pin over the slew limit, 359.2 ps at SS, missed (Open items); no capacitance miss | top-34, `signoff run` |
| Clock slew, `cdu` | 60 ps at TT | met (the report's clock slew figure is 29.8 ps) | top-34, `signoff run` |
| Verdict latency, idle bank | at most 12 cycles | 8 cycles | this commit's RTL, `signoff run` bench (the same on top-34) |
| Peak throughput | at least 2,000 lookups per 1,000 cycles | 2,000 | this commit's RTL, `signoff run` bench (the same on top-34) |
| Throughput with commits running | recorded | 380 lookups per 1,000 cycles | this commit's RTL, `signoff run` bench (the same on top-34) |
| Worst latency under the workload | recorded | 9 cycles | this commit's RTL, `signoff run` bench (the same on top-34) |
| Cells in `cdu_bank` | 9,000 planned (corrected), limit 18,000, at most 27,000 logic cells | 8,811 synthesized (8,057 logic), 11,090 placed after the tree and repair | bank-19 |
| Cells in `cdu` outside the partitions | 50,000 planned (corrected), limit 100,000, at most 150,000 logic cells | 49,815 synthesized (43,831 logic), 59,812 placed and routed (top-34); this commit's RTL synthesizes to 52,046 cells | top-34, `make synth` on this commit |
| SRAM macros | 19 | 19 (4 per partition, 3 at the top) | bank-19, top-34 |
| SLVT instances | none at any level | none in the 87 netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs of both levels | `make check-slvt` on bank-19 and top-34 |
| Threshold-voltage mix, `cdu_bank` | recorded, RVT and LVT only | LVT 2,721 cells, 404.2 um2, 6.2 uW leakage at TT; RVT 8,369 cells, 1,705.9 um2, 1.7 uW | bank-19, `signoff run` power report, `scripts/vt_mix.py` |
| Threshold-voltage mix, `cdu` without the partitions | recorded, RVT and LVT only | LVT 45,110 cells, 6,383.6 um2, 66.4 uW leakage at TT; RVT 14,769 cells, 1,384.1 um2, 2.5 uW | top-34, `signoff run` power report, `scripts/vt_mix.py` |
| Static IR drop per rail | 3%, shared as 1% in a partition and 2% at the top | 0.31% in `cdu_bank`; at the top 2.55% on VDD and 2.74% on VSS by `signoff run` (open, a fault of the command); 1.57% and 1.59% for both levels together by `make ir-flat`, and at most 0.93% up to the partitions' straps | bank-19, top-34 |
| Power | recorded | 19.5 mW per partition, 103.6 mW for the top with its partitions | bank-19, top-34, `signoff run` |
| Partition utilization | about 50%, near square | 53.0% routed, 104.4 x 105.3 um die | bank-19 |
| Die area, `cdu_bank` | at most 11,000 um2 | 10,991 um2 | bank-19, `signoff run` goals |
| Die area, `cdu` | at most 97,600 um2 | 97,558 um2 | top-34, `signoff run` goals |
| Top aspect ratio | about 1.5:1 | 1.48:1 (379.9 x 256.8 um) | top-34, `make check-layout` |
| Channels between partitions | at most 12 um | 11.97 um | top-34, `make check-layout` |
| Routing layers | partition M1 to M6 with a third of M6 free, top to M7, supply M8 and M9 | partition to M6 with 78.0% of the M6 tracks free; top to M7 | bank-19, top-34, `make check-layout` |
| Coverage of the RTL by the bench | 90% of lines and branches | top 99.9% of lines and 99.1% of branches, partition 100% and 100% | partition bank-19, top this commit's RTL, `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 of 30 and 20 of 20 (29 of 30 by the design's own bench); top 30 of 30 and 19 of 20 | partition bank-19, top this commit's RTL, `signoff run` |
| Protocol model | no counterexample | all four runs pass | `make model`, commit e459b56 |
| DRC and LVS | clean | clean at both levels, no routing marker | bank-19, top-34, `signoff run` |

## RTL freeze

The RTL was frozen at commit 0edcb94. Two faults that the exact check of the random runs found, design review findings B4 and B5, were then fixed in the task table and the crossbar, both at the top, and release 1.0 holds that fix. After the release, B3 and B9 were fixed in the register port and B7 in the task table (commit 3aee4d2), and B10 in the task table after that. The partition's RTL is unchanged. The bench reaches 99.9% of the top's lines and 99.1% of its branches, and both levels pass the mutant bars. From here on an RTL change needs a reason from a report, the design review or a failing test, and CI checks coverage on every change. Finding B1 of the design review, a burst of begins that name a parent, was fixed in the interface specification (section Verdict) and not in the RTL. The child list's single port takes one such begin every other cycle, so the interface now adds two cycles for each begin ahead at the task table. Test `begin_burst` checks that bound. It runs outside `signoff run`, whose list of twelve bench runs is full, with `make bench-extra` in CI and in `make signoff`.

## Open items

The top is not signed off, and it has not been laid out in full with the RTL of this commit. `signoff/pending` lists each miss of top-34 with its figure and cause. The fix of B10 and its two stopped builds are described in `runs/overflow_engine_fix.rst`, top-34 in `runs/reset_overflow_fixes.rst`, release 1.0 in `runs/release_1_0.rst`, and earlier runs in the records that `runs/README.rst` lists.

- The top's full layout of this commit's RTL is still to be made. Its build (run top-37) met setup with +28.6 ps at SS on the routed layout before the ECO, but the ECO's detailed route of its hold and slew changes did not converge and was stopped. The ECO's hold step now adds about as many cells as top-34's did (see the hold item below). Run through on top-37's routed database outside a clean build (run top-37t), it met hold and slew in `signoff run`.
- The top misses hold at the fast corner by 3.5 ps on 2 of its 15,067 endpoints (5.4 ps in all, run top-34), in the functional and the shift mode alike. The path is a scan path from an overflow slot register, which the fix of B7 added behind its own clock gate, to the scan input of the walker's `task_report_data[5]`, whose clock comes about 60 ps later at FF. The ECO's hold repair estimated +7.7 ps there before its incremental route, and the routed result reads -3.5 ps. The stage runs one round. Setup is met at every corner (+8.4 ps at SS), and hold at SS (+9.5 ps). The ECO now repairs hold to 10 ps and gives an endpoint a buffer of its own under 10 ps, or under 20 ps where its worst hold path has a net on a cell that the ECO added or resized. An earlier form, which repaired every endpoint to 20 ps, put 5,929 buffers into top-37's routed top, whose detailed route then did not converge. Counted on the same database, the present step adds 933 cells. Run through on it outside a clean build (run top-37t), it gave +3.6 ps of hold at FF in `signoff run`, with no slew miss and +13.2 ps of setup at SS.
- One pin of the top is over the 320 ps slew limit in both modes at every corner, the D input of `u_crossbar.bank_probe_line[29]` at 359.2 ps at SS (run top-34). Its driver sits 113.7 um above it, beside the net's two other loads, and the ECO's slew repair upsized that driver to a BUFx24, the largest, which leaves the wire's own slew (6.8 kohm and 41 fF from the middle channel round bank 0 to the south band). The ECO now puts a repeater halfway on such a wire, moved off the partition that it crosses; tried on top-34's routed layout up to legalization, it placed one beside bank 0's west edge. On top-37 the one slew miss was on another net, into the output buffer `output9408`, and a repeater 75.7 um from its driver took it within the limit in the ECO's estimate, but that route was stopped.
- The top's static IR drop reads 2.55% on VDD and 2.74% on VSS against 2% in sign-off (runs top-11 to top-34), worst at partition `u_bank2`. This is a fault of the sign-off command, listed as such in `signoff/pending`. Its ir check loads each partition's whole power at one node of the top's grid, at the partition's centre, while the partition draws it through its own M6 straps over its whole area. The own check `make ir-flat` stands in for it. It places each partition's grid, cells and SRAMs in the top and reads 1.57% on VDD and 1.59% on VSS for both levels together against the 3% per rail of the requirements, and 0.84% and 0.93% up to the partitions' straps (run top-34; top-33 read 1.61% and 1.63%). The partition alone drops 0.31% against its 1%. The sign-off check gave the same figures again with signoff 1.6d on top-29 to top-34.
- The layout check holds each level's clock skew to 100 ps and its insertion delay to 400 ps, as the specification derives them (section Clock tree targets). The partition passes. The top's tree misses both: on top-34 its skew is 195.6 ps at SS and 116.4 ps at FF, and its insertion delay 726.1 ps and 449.9 ps (top-33: 167.7/103.2 and 745.5/457.6 ps). The tree builder's latency balancing puts a string of delay buffers ahead of the ungated register tree. The partitions' own trees take 238.8 ps at SS, which leaves the top 161 ps for a reach of 253 um, and the derates add a tenth of the insertion to the skew. The breakdown and the reworks are in `runs/top_clock_tree.rst`. The tree stage and global routing still read the constraints before any parasitics (design review V6), and the tree's root buffer is a BUFx8 (V7).
- Hold repair at the top loses the routed parasitics of a net where it tried a buffer and took it back (an OpenROAD limitation, traced in `runs/release_eco.rst`). On `task_report_ready` it then timed a 113 um net on its pins alone, over-repaired one hold path by 29 ps and cost setup 53 ps where it estimated 17 ps. The ECO's timing pass swaps cells to their LVT twins until setup has a 15 ps margin, which gave back that loss on top-30 (+13.7 ps). On top-34 it swapped one cell.
- Flat timing (`make flat-timing`) on top-34 misses hold by 3.5 ps at the fast corner in both modes, on the same scan path as sign-off. Setup is met flat in both modes (+2.3 ps at SS in func, on the input `task_report_ready` to the register port's abort clock gate), and hold at SS (+9.5 ps). The flat session takes the port budgets at the mean clock arrival over every register of the hierarchy, and sign-off at the mean over the top's own registers, with the partitions seen through their timing views.
- The partition's hold margin is +4.3 ps at the fast corner.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty cells, and sign-off takes them as their LEF pins in DRC and LVS.
- The whole block synthesizes to about 85,000 cells against the requirements' estimate of 111,000. The partition is 8,811 cells against 24,000 first estimated, and the top is 49,815 against 15,000, because it keeps the state of 256 tasks in flip-flops. The plan was corrected to 9,000 and 50,000 cells (specification, section Cell counts and queue depth), and the cell limits are twice that.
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
