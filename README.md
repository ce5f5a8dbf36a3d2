# Conflict detection unit

The conflict detection unit (CDU) is the speculative-access ordering table of one accelerator tile. It records which in-flight tasks read or wrote each cache line and at what timestamp, answers every access of the tile's four cores with a verdict, and cascades each abort through the victim's lines and children. It is built for ASAP7 at 800 MHz with RVT and LVT cells only, as a top level `cdu` around four hardened `cdu_bank` partitions and 19 SRAMs.

![Placed top level of cdu, run top-6](runs/cdu_placed.png)

The design is not signed off yet.

## Targets and results

Timing targets hold at SS 0.63 V 100 C and at FF, with 5% OCV. Both levels have been taken through placement only, so the timing below is from placed databases with ideal clocks at the slow corner, and it rests on the fakeram models' single typical view: an estimate. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup, `cdu_bank` | 1.25 ns, 40 ps uncertainty | +177.0 ps WNS at placement | bank-4 |
| Core clock `clk`, setup, `cdu` | 1.25 ns, 40 ps uncertainty | +2.4 ps WNS, 0 TNS at placement | top-6 |
| Hold at FF | 10 ps uncertainty | not run (no clock tree yet) | |
| Register clock `reg_clk`, scan shift | 10 ns | not run in sign-off | |
| Verdict latency, idle bank | at most 12 cycles | 8 cycles | bench run `latency`, commit 8cc39af |
| Peak throughput | at least 2,000 lookups per 1,000 cycles | 2,000 | bench run `workload`, commit 8cc39af |
| Throughput with commits running | recorded | 380 lookups per 1,000 cycles | bench run `workload`, commit 8cc39af |
| Worst latency under the workload | recorded | 9 cycles | bench run `workload`, commit 8cc39af |
| Cells in `cdu_bank` | 24,000 planned, at most 72,000 logic cells | 8,811 synthesized (8,057 logic), 8,744 placed, `REQ_QUEUE_DEPTH` 8 | bank-4 |
| Cells in `cdu` outside the partitions | 15,000 planned, at most 45,000 logic cells | 49,652 synthesized (42,599 logic), 46,772 placed | top-6 |
| SRAM macros | 19 | 19 (4 per partition, 3 at the top) | bank-4, top-6 |
| SLVT instances | none at any level | none in either placed netlist | `make check-slvt` on bank-4 and top-6 |
| Static IR drop per rail | 1% in a partition, 2% at the top | not run | |
| Partition utilization | about 50%, near square | 50.3%, 104.4 x 105.3 um die | bank-4 |
| Top aspect ratio | about 1.5:1 | 1.48:1, 379.9 x 256.8 um die | top-6 |
| Channels between partitions | at most 12 um | 11.99 um | top-6 |
| Routing layers | partition M1 to M6 with a third of M6 free, top to M7, supply M8 and M9 | set in the flow and held by `make check-floorplan`; not routed yet | bank-4, top-6 |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.9% lines, 99.0% branches | `signoff run --only coverage`, commit 8cc39af |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20; top 24 of 30 and 13 of 20, open | commit 0edcb94 |
| Protocol model | no counterexample | all four runs pass | `make model`, commit e459b56 |
| DRC and LVS | clean | not run | |

## Open items

The block is not signed off. The flow ends at placement, so there is no `make signoff` yet, and neither level has a clock tree, routing, GDS or hand-off views, so hold, IR drop, DRC and LVS have not been run, and `signoff run` has been run only in its function groups and its early form.

- The whole block synthesizes to about 85,000 cells against the requirements' estimate of 111,000. The partition is 8,811 cells against 24,000 planned, even at the largest queue depth, and the top is 49,652 against 15,000, because it keeps the state of 256 tasks in flip-flops. The top's 42,599 logic cells are close to the 45,000 that the sign-off size check allows.
- At the top the bench catches 24 of 30 mutants and 13 of 20 in control logic, short of the bars of 26 and 14. The survivors sit in the pending-set marking, the child and log count updates and the partition's sweep, and need bench cases. The item stands in `signoff/pending`.
- The child-list slot write in `cdu_task_table` is written as decoded byte selects. Yosys writes the shorter variable-offset form as a select at a negative offset, which Verilator, as the mutant check runs it, reads as zero; the decoded form is proved equal.
- Three mutants of the partition survive the bench (a bit of the lowest-victim select, the missing-entry term of a rollback, and one term of the way-eviction test). The bars are met, and the second has not been reached from the ports at all.
- The bench's random runs judge only the legality of each outcome; exact checking of random traffic comes from the `sequential` run, in which every task has its own timestamp. Counter wrap-around is not tested, and the two-state simulation does not look for unknown values.
- The protocol models leave out non-speculative ops, more than one bank and the register port, and check the begin-timestamp rule only with a single timestamp value. They are described in the protocol model document.
- The partition's port budgets were measured on placed layouts with ideal clocks.

## Test

```
bash .ci/run
```

This runs the checks that every change must pass: the model's unit tests, the sign-off lock, design, bench and mutant checks of both levels (`make ci-bench`), the flow of `cdu_bank` through placement with its constraints and supplies checked (`make ci-flow`), the early sign-off of both levels (`make ci-early`), and the floorplan and SLVT checks. It installs pytest if it is missing and takes about 20 minutes. The Murphi models run outside CI with `make model`, in about seven minutes.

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
| `make place` | Floorplan and placement of both levels |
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
