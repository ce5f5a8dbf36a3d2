Release 1.0
===========

Release 1.0 is built from commit 289a142 (runs bank-18 and top-33). The
partition is signed off. The top closes hold once the ECO reads its port
budgets correctly, and misses setup by 11.5 ps on paths that its clock tree
launches late.

The ECO's port budgets
----------------------

The ECO's buffer round on top-32 read setup at -32.9 ps where the ECO's
own timing of the same routed layout read -13.3 ps, and its hold repair
left the input ``task_commit_valid`` at +10.0 ps where the routed result read
-5.5 ps. The constraints set the ports' budgets against the mean clock
arrival that they measure when they are read (design review V6). The ECO
reads the routed parasitics first, but the buffer round read the
constraints before them, so its clock arrival lacked the clock wires and
every port budget moved by about 20 ps. The buffer round now reads the
parasitics first.

We ran the ECO again on top-32's routed database (run top-32b, ECO only,
12 threads, the same count as the clean runs):

.. list-table::
   :header-rows: 1

   * - ECO's figures (ps)
     - top-32
     - top-32b
   * - Buffer round's first reading, setup at SS
     - -32.9
     - -13.3
   * - Hold buffers
     - 227
     - 234
   * - Setup at SS after the round
     - -11.4
     - -11.5
   * - Hold at SS and FF after the round
     - +4.2 and -5.5
     - +10.7 and +4.4
   * - Cells swapped to LVT
     - 40
     - 49

Hold now closes at the ECO. Setup does not move. The setup repair in the
round sizes cells only, and it found no move on the worst paths. A second
buffer round on top-32b's result took hold at FF to +9.8 ps and left setup
at -11.5 ps. It was not kept, since it bought no setup, and its swap loop
reused the round's loop variable, which sent a third round back to the
routed layout.

Why setup stays short
---------------------

The worst setup paths start on registers behind a clock gate and end on
ungated registers:

.. code-block:: text

   path                                                   launch   capture   data path   slack
   u_crossbar.g_verdict[0].entry[44] to
     u_abort_walker.log_total[3]                           717.4     622.2      1108.7    -11.5
   u_task_table.begin_parent[0] to
     u_task_table.child_count[160]                         696.1     612.7      1124.3    -11.3

The launch clock comes 83 to 95 ps after the capture clock. With the two
clocks level, both paths would meet setup by more than 70 ps. The gated
registers arrive late because each clock gate hangs on a leaf of the
ungated tree and drives a tree of its own, the cause that
``top_clock_tree.rst`` gives for the top's skew. Setup at the top is
therefore held by its clock tree and not by its logic.

The input ``task_report_ready`` to the register port's clock gates is the
other near miss (-13.8 ps in one of the trials below). Its port budget is
taken at the registers' mean clock arrival (700.9 ps at SS), and the gate's
own clock comes 164 ps before that, so about 404 ps of logic and a gate setup of
50.7 ps do not fit behind a 600 ps input delay. The same tree structure
costs it.

Later capture clocks
--------------------

We tried to give the late-launched paths their time back at the capture
side. The buffer round delayed a register's clock by one BUFx4 where it
missed setup and its outgoing setup and hold had room. Both trials ran the
whole ECO on top-32's routed database with 12 threads:

.. list-table::
   :header-rows: 1

   * - ECO trial
     - Clocks delayed
     - Setup SS
     - Hold SS / FF
   * - top-32b, port budgets fixed
     - none
     - -11.5
     - +10.7 / +4.4
   * - top-32c, as top-32b, delay before hold repair
     - 2
     - -13.6
     - +10.4 / +1.0
   * - top-32d, as top-32b, delay after hold repair, taken back where hold fell under 5 ps
     - 2
     - -13.8
     - +10.7 / +4.3

``u_abort_walker.log_total[3]`` would have gone from -14.0 to +6.4 ps of
setup with a delayed clock, but its hold fell to +4.2 ps, so the buffer was
taken back. The two registers that kept theirs were not on the worst paths.
The routing of the changed nets took the input path to the clock gates from
better than -8.6 ps in top-32b to -13.6 and -13.8 ps. Neither trial was
taken into the flow.

The release build
-----------------

``make signoff THREADS=12`` ran from a fresh clone of 289a142 (runs bank-18
and top-33). It started at 23:45 and the top's sign-off ended at 02:59. The
ECO trials top-32c and top-32d ran beside it while the top was placed and
its tree built, and nothing else large. The partition repeats bank-16 and
bank-17 in every sign-off figure. The top's placement and global route
guides are the same files as top-32's, byte for byte, its routed stage
report is the same, and its ECO gives top-32b's result:

.. list-table::
   :header-rows: 1

   * - top-33, stage
     - Setup SS
     - Hold SS / FF
     - Cells
   * - Tree, after repair (7,033 hold buffers)
     - -105.3
     - +10.9 / +8.9
     - 56,091
   * - Global route
     - -43.9
     - -50.2 / -18.7
     - 56,118
   * - Routed, before the ECO (29 minutes, peak 29.6 GB)
     - -13.3
     - -23.4 / -14.5
     - 56,118
   * - After the ECO (377 cells changed, 49 swapped to LVT, no DRC marker)
     - -11.5
     - +10.7 / +4.4
     - 56,469

The sign-off lines of the build's own ``signoff run`` at each level:

.. code-block:: text

   SIGNOFF PASS cdu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  slack        35 of 36 items passed, 152 s
           fail setup/func/SS: -0.011486 ns (at least 0), u_crossbar.g_verdict[0].entry[44]$_DFF_P_/QN
           to u_abort_walker.log_total[3]$_SDFFE_PP0P_/D; 3 of 14699 endpoints miss, by 0.02363 ns in all
   OPEN  ir           0 of 2 items passed, 614 s
           fail drop/VDD: 2.5464 % (at most 2), 17.8 mV at u_bank2 (210.303, 201.392)
           fail drop/VSS: 2.7384 % (at most 2), 19.2 mV at u_bank2 (210.303, 201.008)
   SIGNOFF OPEN cdu (not signed off): 28 passed; open: ir, slack, record; not applicable: frozen, antenna, faults

The three worst setup paths of the top at SS are the walker's log count
(-11.5 ps), the input ``task_report_ready`` to the register port's abort
clock gate (-9.9 ps) and the verdict queue to the task table's
``append_overflow`` (-2.2 ps). All three are open in ``signoff/pending``
with the cause given above.

The build's own checks, run by ``make signoff`` after both sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on bank-18 and top-33
   * - ``make scan-sim``
     - pass, every chain of both levels
   * - ``make flat-timing``
     - fail: setup -11.5 ps at SS in func on 2 endpoints (13.7 ps in all);
       hold met, +5.6 ps at SS and +2.1 ps at FF in func
   * - ``make check-layout``
     - fail: the top's ``clk`` skew 167.7 and 103.2 ps, insertion 745.5
       and 457.6 ps at SS and FF; every other item and the partition pass
   * - ``make ir-flat``
     - pass: 1.61% on VDD and 1.63% on VSS against 3%
   * - ``make four-state``
     - pass
   * - ``make four-state-resets``
     - fail on 1 of 37 resets, a write to ``STATUS`` acknowledged without
       its error (design review B3)
   * - ``make bench-extra``
     - pass: ``begin_burst``, ``walker_begins`` and ``wraps``
   * - ``make bench-misses``
     - fail: ``append_wait``, 39 verdicts after 18 cycles against 12
       (design review B7)
   * - ``make check-slvt``
     - pass: 87 files, no SLVT cell
   * - ``make check-handoff``
     - pass: hand-off views within 0.05 ps of sign-off
   * - ``make vt-mix``
     - the top's LVT 43,486 cells (6,251.1 um2), RVT 13,050 cells
       (1,241.1 um2); the partition's as bank-16's

Each failing check has a row in ``signoff/pending`` with these figures.

Recorded figures
----------------

``signoff run --record`` then ran at each level on the same build. It wrote
the partition's 16 figures and the top's 17 to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cdu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cdu:record: remove the row
   SIGNOFF FAIL cdu (not signed off): 28 passed; failed: record; open: ir, slack; not applicable: frozen, antenna, faults

The top's record row was left in ``signoff/pending`` from top-32, and the
command fails a pending row that nothing fails under. The row is now
removed.

Release run
-----------

With the record row removed and ``runs/signoff.csv`` renewed, ``signoff run
--release`` ran at each level on the same build. The partition passes the
release bars. The top stops on its two open items, the IR check's 'tool:'
row and the listed setup miss, since a release accepts no open item:

.. code-block:: text

   SIGNOFF PASS cdu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed, 301 s
           fail setup/func/SS: -0.011486 ns (at least 0), u_crossbar.g_verdict[0].entry[44]$_DFF_P_/QN
           to u_abort_walker.log_total[3]$_SDFFE_PP0P_/D; 3 of 14699 endpoints miss, by 0.02363 ns in all
   FAIL  ir           0 of 2 items passed, 696 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cdu (not signed off): 29 passed; failed: ir, slack; not applicable: frozen, antenna, faults

The IR check's stand-in, ``make ir-flat``, reads 1.61% on VDD and 1.63% on
VSS for both levels together against 3% on this build. The release commit
adds this record, the pending list and ``runs/signoff.csv`` to 289a142 and
changes no input of the build.
