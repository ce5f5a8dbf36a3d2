Overflow slots that hold only ninth lines
=========================================

The mend of design review B7 left one case in which a first touch still
waited behind log overflows, design review B10. The build of that mend (run
top-34) also missed hold at FF by 3.5 ps, the slew limit on one pin, and the
top's clock skew listed before. The RTL of the task table and the flow's
tree and ECO stages were mended in one change. Its first form was laid out
as far as the top's detailed route (runs bank-20 and top-35), and its final
form in full (runs bank-21 and top-37). The partition's RTL did not change.

B10 and its tests
-----------------

With a log overflow in each of the four banks at about the same time, a
first touch queued right behind its own bank's overflow waited until the
task table took that bank's overflow slot. The single overflow engine served
the slots in turn at about four cycles each, and a bank's heads were not
taken while its slot was full.

The fix in ``cdu_task_table``:

- A bank's full slot holds only a head that may be a ninth line. Other first
  touches pass it.
- Whether a head is a ninth line comes from the top bit of its task's log
  count, registered a cycle before. It counts only for a head that was
  already a first touch on the last edge, was not taken then, and whose
  task's count did not change then. Any other head is taken for a possible
  ninth line for that cycle. An eighth line of the same task in the append
  register makes a head a ninth line at once.
- A full slot whose bank's head waits for it is served first, and the engine
  takes the next slot on the edge that sends a probe, not one edge later.

A first form read each head's log count without the register, four 256-way
reads of the count flops in front of the append's choice. The synthesized
top then had its longest path there, from the crossbar's verdict queue heads
through the count read, the choice and the grant back to the queue's
counters: 986 ps before wires, against 946 ps for the longest path of
0bc31da. With the register that endpoint reads 705 ps and the longest path
941 ps, the walker's log count read as before. The first form was not laid
out.

.. list-table::
   :header-rows: 1

   * - Test (``make bench-extra``)
     - 0bc31da
     - first form (badc6fe)
     - 581c644
   * - ``overflow_own_bank``, 128 cases: a first touch right behind its own
       bank's ninth line, with one in each other bank
     - fails, 36 errors, up to 22 edges
     - passes
     - passes
   * - ``overflow_twice_bank``, 128 cases: the same with a second ninth line
       in the first touch's bank a cycle after the first
     - fails, 116 errors
     - fails, 6 errors: the second ninth line at 23 edges against the
       bench's 21, while the engine served the other banks' slots
     - passes
   * - ``append_wait``, first touch of an idle bank behind overflows in the
       other banks
     - passes
     - passes
     - passes

The bench held these first touches to 18 edges at first, since its bound
counted two probes for each log overflow; it now counts the one rollback
probe, which gives the interface's 16 (commit ecfd01f). The two overflow
tests' figures of 0bc31da in the table are from that bench; with the
earlier one they failed there with 26 and 19 errors. The other figures are
from the earlier bench. The final RTL (86af781) passes both
tests and the other ``make bench-extra`` tests under either bound.

``overflow_twice_bank`` is new. Its failure on the first form, which let
other heads pass a full slot but served the slots in turn, led to the
engine's priority for a waiting bank and its earlier start of the next slot.

Function checks on 581c644 and again on 86af781 (``signoff run --only
lock,design,bench,coverage,mutants``), alike: the bench's 16 runs pass. Coverage is
99.9% of lines (869 of 870) and 98.7% of branches (315 of 319). One of the
four branches missed was new: the choice of a slot whose bank's head waits
for it, which only ``overflow_twice_bank`` brought about, outside sign-off's
bench. Two of its cases now run in sign-off's ``review`` run too, which
covers that branch: 316 of 319 branches (99.1%) at the top, and the
partition's bench and coverage still pass. The mutants are caught 30 of 30, and 19 of 20 in control.
The survivor is the one known before, bank 0's ready held at 1. The
four-state simulations pass, the reset bench with 37 resets. CI
(``.ci/run`` from a fresh clone with an empty HOME) passed its 8 steps on
a6ba373, and on 8e97e79 with the ``review`` cases below, where its function
checks gave the figures above with 316 of 319 branches and the partition's
100% of lines and branches and 30 of 30 and 20 of 20 mutants.

The build
---------

The build is one ``make signoff THREADS=12`` from a fresh clone of 581c644
(runs bank-20 and top-35), started at 23:07. Two later commits were pulled
into the clone before the stages that read them ran: a6ba373 changes only
the top's tree stage, whose stage had not started, and b4ec527, the ECO's
hold buffer placement, was already in the clone. Every stage of the build
therefore ran on the files of a6ba373.

The partition's RTL and flow are unchanged, and bank-20 repeats bank-19:
setup +108.8 ps and hold +4.3 ps, 19.5 mW, and its ECO had nothing to
repair. Its ``signoff run`` in the build gave:

.. code-block:: text

   SIGNOFF PASS cdu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's netlist has 52,265 cells, 2,443 more than top-34's. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - top-34 setup SS
     - top-35 setup SS
     - top-35 hold SS / FF
   * - Placement (ideal clocks)
     - +2.1
     - -8.3
     - not timed
   * - Tree, before repair
     - not recorded here
     - -179.8
     - -81.7 / -83.5
   * - Tree, after repair
     - -81.5
     - -108.0
     - +12.2 / +8.8
   * - Global route, before repair
     - not recorded here
     - -57.2
     - -13.5 / -16.8
   * - Global route, after setup repair
     - +23.9
     - -128.5
     - -7.9 / -6.9

The tree stage's taps left every SRAM clock within 10 ps of its target or
later, so the new delay step added no buffer. Global routing had no
overflow (11.6% of the capacity used).

The worst path at global route is new. It runs from the crossbar's verdict
queue read pointer through the queue head, a long wire to the task table
(173 ps in one BUFx16f stage), the compare of the head's task with the
append register's task, the append's choice, and the 256-way log count read
to ``u_task_table.append_count[0]``. The compare belongs to the term that
makes a head a ninth line when the append register holds an eighth line of
the same task. Before the fix the choice waited only for the head's first
touch flag. Synthesis had shown this endpoint with about 300 ps to spare, a
margin that the wire and the count read's fan-out took.

The term now takes any eighth line in the append register, without the
compare, so that a head may be taken for a ninth line for a cycle more
often, and only while its bank's slot is full. That RTL, commit 86af781,
passes the same tests, the other ``make bench-extra`` tests, both four-state
simulations and the same function checks with the same figures. In its
synthesized top that endpoint comes at 794.9 ps before wires, against
855.3 ps in top-35's netlist and 711.2 ps in top-34's; its longest path
there is an input budget path from ``task_report_ready`` to the task state
at 984.2 ps, against 941.4 ps in top-35's netlist.

That RTL was placed once as a trial (run top-36p: the top's synthesis,
floorplan, global placement and placement of 7a7ca25, run by their stage
commands beside bank-20's views, ideal clocks). It reads -30.7 ps of setup,
on ``u_abort_walker.log_total[1]``, against +2.1 ps for top-34 and -8.3 ps
for top-35 at the same stage. The path runs from a verdict queue's read
pointer through the queue head, about 300 ps of buffered wire from the
crossbar to the task table, the append's choice and the chosen task into the
log count read, which the walker's count read shares. top-34 had the same
structure, so the difference is the choice's extra gates and where the
placer put the two ends. It is not laid out further.

The detailed route of top-35 was stopped 116 minutes in, during its 24th
pass of 31 (the first and 30 iterations), with 43 markers left after the
23rd; its later passes took about ten minutes each, and top-34's route took
66 minutes in all. Its ECO and sign-off would have ended after this session,
and they would have judged the first form of the fix, which 86af781
replaces. The new ECO steps for hold and slew therefore have not run on a
routed top; they were tried on top-34's routed database up to legalization,
where the repeater went beside bank 0's west edge and 16 endpoints of a trial
margin got a hold buffer each, 11 of them inputs of the child-list SRAM,
placed off its west edge.

The layout of the final RTL
---------------------------

The build is one ``make signoff THREADS=12`` from a fresh clone of ecfd01f
(runs bank-21 and top-37), started at 04:15 on 2026-12-27. Its RTL is that
of 86af781. Its flow has the steps added since top-34: the ECO's hold
repair to 20 ps with a hold buffer at each endpoint left under it, the
ECO's repeater on a wire that the largest driver leaves over the slew
limit, and the tree stage's delay for an early SRAM clock.

bank-21 repeats bank-20 in every figure: setup +108.8 ps, hold +4.3 ps,
19.5 mW, and SIGNOFF PASS with 29 checks passed.

The top's stages, at the slow corner for setup and at both corners for
hold, as the flow estimates them:

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - top-34 setup SS
     - top-37 setup SS
     - top-37 hold SS / FF
     - top-37 cells
   * - Placement (ideal clocks)
     - +2.1
     - -30.7
     - not timed
     - 49,198
   * - Tree, before repair
     - not recorded here
     - -174.3
     - -75.3 / -73.1
     -
   * - Tree, after repair
     - -81.5
     - -22.6
     - +10.0 / +8.2
     - 58,971
   * - Global route, before repair
     - not recorded here
     - -15.1
     - -30.8 / -12.9
     -
   * - Global route, after setup repair
     - +23.9
     - +12.3
     - -31.1 / -13.0
     - 59,005
   * - Routed, before the ECO
     - -3.7
     - +28.6
     - -36.2 / -18.6
     - 59,005
   * - After the ECO
     - +7.0
     - not reached
     - not reached
     - not reached

Global routing had no overflow (11.65% of the capacity used). The detailed
route took 85 minutes (peak 30.6 GB) and left no marker after its passes.
The tree stage's taps left every SRAM clock at or after its target, so the
delay step for an early SRAM clock added no buffer.

The ECO found one slew miss, on the net into the output buffer
``output9408``, and put a repeater on it at (156.1, 74.8) um, 75.7 um from
the driver, which the estimate then showed within the limit. Hold repair to
the new margin of 20 ps reported 12 buffers inserted (RSZ-0032) and left
-11.8 ps, and the endpoint step that follows put a buffer of its own at
each of the 8 endpoints still under 20 ps. The round then counted 5,938
new or resized cells, and routed their 11,700 nets again. A run of the
round's steps on top-37's routed database, stopped after that count (run
top-37e1, by its stage command in a scratch folder), listed them: 5,929 new
hold buffers (BUFx2), about one for each of the 5,787 endpoints that were
under 20 ps before the repair, the 8 endpoint buffers and the repeater, and
no resized cell. top-34's ECO, whose margin was 10 ps, inserted 10 hold
buffers.

The incremental detailed route went from 16,840 markers after its first
pass to 6,429 after its second, and stopped in its third on a pin with no
access point (DRT-1231, the SI pin of
``u_crossbar.g_verdict[1].entry[94]``). The stage then destroyed that one
net's wire and routed again over the first attempt's unfinished wires. That
attempt started at 22,585 markers and came down only to 9,459 in its
seventh pass. The build was stopped there, 103 minutes into the stage, so
top-37 has no final layout, sign-off or own checks. Its layout figures end
with the routed layout before the ECO. The top's clock skew, which the
layout check measures on the final layout, was not measured either.

The new margin caused this. At 20 ps hold repair buffers nearly every
endpoint of the routed top under that figure, while the misses that the
margin was meant to cover lie on paths that the ECO itself changes and
times on estimates.

Two more runs of the round on the same database, stopped at the same count,
judged a narrower step. In the first (top-37e2) hold repair went to 10 ps,
and an endpoint got a buffer of its own only under 10 ps, or under 20 ps
where its worst hold path has a net on a cell that the round added or
resized. Only such paths are timed on estimates, and the others keep the
repair's 10 ps on routed parasitics. Hold repair put 775 buffers (it reported 6), the
endpoint step 157, and 933 cells were new, with 1,773 nets to route again,
about as many as top-34's ECO routed (1,756). The second (top-37e3) ran
the step as committed in f1a32e6 and counted the same 157 endpoint buffers,
933 new cells and 1,773 nets.

.. code-block:: text

   eco_buffers: 157 hold buffers inserted at endpoints under 10 ps, or under 20 ps on a changed path; 1025 endpoints under 20 ps left on routed paths
   eco_buffers: 933 new or resized cells, 1773 nets routed again globally

The ECO of f1a32e6 was then run through on top-37's routed database (run
top-37t). Its stage and the final stage ran by their commands in the build's
clone, and the views and ``signoff run`` by ``make signoff-cdu`` with every
earlier stage of both levels held as built. This is not a clean build. The
incremental detailed route of the 1,773 nets converged in one attempt and
left no marker. Setup read -3.1 ps after it in the ECO's extraction, and
the swap of 2 cells to LVT took it to +13.2 ps. Sign-off gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row cdu:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*/FF: nothing fails under the pending row cdu:slack:hold/*/FF: remove the row
   OPEN  ir           0 of 2 items passed
   FAIL  record       17 of 19 items passed
           fail synth_cells: 52039, recorded as 49815 (within 996)
           fail wire_length_um: 5.9306e+05, recorded as 5.7349e+05 (within 1.15e+04)
   figures: ... setup_slack_ns=0.013241 hold_slack_ns=0.003607 ...
   SIGNOFF FAIL cdu (not signed off): 27 passed; failed: slack, electrical, record; open: ir

Setup (+13.2 ps at SS), hold (+3.6 ps at FF) and slew are met, and the slack
and electrical checks fail only on the pending rows of top-34's misses,
which nothing fails under any more. The record check compares with top-34's
recorded figures. DRC, LVS and routing pass. The own checks, among them the
layout check's clock skew, were not run on top-37t, and its figures are not
those of a clean build, so the pending rows stay until one is made.


The clean build of the final flow
---------------------------------

The build is one ``make signoff THREADS=12`` from a fresh clone of 69b3956
(runs bank-22 and top-38), started at 11:43 on 2026-12-27. Its RTL and flow
are those of top-37t: the RTL of 86af781 and the ECO of f1a32e6. The top's
placement database is identical to top-37's byte for byte, and so is the
partition's final database to bank-21's. The routed databases differ in
their bytes, but every figure of the routed top and of its ECO below equals
top-37's and top-37t's. bank-22 gives SIGNOFF PASS with 29 checks passed and
the same figures as bank-19 to bank-21.

The top's stages repeat top-37's figures up to the routed layout: +28.6 ps
of setup at SS and -36.2 ps and -18.6 ps of hold at SS and FF before the ECO,
with no router marker. The ECO then repeats top-37t. It put the repeater on
the one slew miss and 933 new cells in all, and routed their 1,773 nets
again in one attempt with no marker. Setup read -3.1 ps in the ECO's
extraction, and the swap of 2 cells to LVT took it to +13.2 ps.

``signoff run`` in the build still had the hold and slew rows of top-34 in
``signoff/pending``, and failed on them because nothing fails under them any
more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row cdu:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*/FF: nothing fails under the pending row cdu:slack:hold/*/FF: remove the row
   OPEN  ir           0 of 2 items passed
   FAIL  record       17 of 19 items passed
   figures: ... synth_cells=52039 ... power_mw=103.38 period_ns=1.25 setup_slack_ns=0.013241 hold_slack_ns=0.003607 ...
   SIGNOFF FAIL cdu (not signed off): 27 passed; failed: slack, electrical, record; open: ir; not applicable: frozen, antenna, faults

With those rows taken out, ``signoff run --record`` gave:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.5461 % (at most 2), 17.8 mV at u_bank2 (210.303, 201.392) [open: tool: ...]
           fail drop/VSS: 2.7381 % (at most 2), 19.2 mV at u_bank2 (210.303, 201.008) [open: tool: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The own checks of ``make signoff`` on bank-22 and top-38:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - pass, every chain of both levels, the partitions' chains through
       the top
   * - ``make flat-timing``
     - fail on setup at SS in func, -1.6 ps on ``task_report_ready`` to the
       register port's abort clock gate (sign-off +13.2 ps); every other
       setup and hold figure met, hold +10.7 ps at SS and +3.6 ps at FF
   * - ``make check-layout``
     - fail on the top's clock skew (205.7 ps at SS, 117.8 ps at FF) and
       insertion delay (735.8 ps, 456.9 ps); every other item and the
       partition pass
   * - ``make ir-flat``
     - pass, 1.73% on VDD and 1.81% on VSS for both levels against 3%,
       0.84% and 0.93% up to the partitions' straps
   * - ``make check-slvt``
     - pass, no SLVT cell in 87 files
   * - ``make vt-mix``
     - top 45,751 LVT and 14,254 RVT cells, partition 2,721 and 8,369
   * - ``make four-state`` and ``make four-state-resets``
     - pass, no unknown control output after reset, and none in the units'
       state after 37 resets in mid-traffic
   * - ``make bench-extra``
     - pass, all seven tests, ``overflow_own_bank`` and
       ``overflow_twice_bank`` among them
   * - ``make check-handoff``
     - pass, the hand-off views against sign-off's worst slack

The top's skew is broken down in ``runs/top_clock_tree.rst``. The build
took 4 hours 45 minutes to the end of the top's ``signoff run``, on 15
cores at 12 threads, with trial runs of the ECO beside it.
