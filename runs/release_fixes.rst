Clean run after the fixes of B4 and B5
======================================

A clean ``make signoff THREADS=12`` ran from a fresh clone of 5936ad9, which
holds the RTL fix of design review findings B4 and B5 in the top's task
table and crossbar and the clock tree's BUFx12 relays (runs bank-17 and
top-32). Before the top's sign-off step the clone was moved on to 8fb5238,
whose only changes are run records and the pending list. The CI run of
5936ad9 passed all eight steps beside it.

The partition's RTL is unchanged, and bank-17 repeats bank-16 exactly:
SIGNOFF PASS, setup +108.8 ps at SS, hold +4.3 ps at FF, 11,090 cells.

The top synthesizes to 49,305 cells (42,461 logic), 360 fewer than before.
It closes worse than top-30 at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-30 setup SS
     - top-32 setup SS
     - top-30 hold SS / FF
     - top-32 hold SS / FF
   * - Tree, after repair
     - -41.7
     - -105.3
     - +9.8 / +9.0
     - +10.9 / +8.9
   * - Global route
     - +10.9
     - -43.9
     - -7.0 / -5.7
     - -50.2 / -18.7
   * - Routed, before the ECO
     - not recorded
     - -13.3
     - not recorded
     - -23.4 / -14.5
   * - After the ECO
     - +14.8
     - -11.4
     - 
     - +4.2 / -5.5

The tree stage's hold repair took 7,033 buffers against top-30's 3,775 for
about the same number of endpoints (3,687 against 3,606), because hold
before repair was 14 ps worse at SS. The detailed route took 27 minutes with
no marker left.

The top's sign-off run fails on slack alone:

.. code-block:: text

   FAIL  slack        31 of 36 items passed, 128 s
           fail setup/func/SS: -0.01141 ns (at least 0), u_crossbar.g_verdict[0].entry[44]$_DFF_P_/QN to u_abort_walker.log_total[3]$_SDFFE_PP0P_/D; 3 of 14699 endpoints miss, by 0.02361 ns in all
           fail hold/func/FF: -0.005783 ns (at least 0), task_commit_valid to u_abort_walker.commit_fresh$_SDFF_PP0_/D; 1 of 14695 endpoints miss, by 0.005783 ns in all
   SIGNOFF FAIL cdu (not signed off): 28 passed; failed: slack; open: ir, record; not applicable: frozen, antenna, faults

The IR check reads 2.74%, as before. Power is 103.1 mW, 56,524 placed cells,
58.7% utilization. The pending list now holds the slack miss with its
figures. Of the own checks, the scan shift simulation passed at both levels, and
flat timing failed: setup -11.4 ps at SS, hold -12.8 ps at SS and -11.1 ps at
FF in func, and -6.9 ps at FF in shift. The layout check, run on the same
build apart from ``make own-checks``, gives the clock figures in
``top_clock_tree.rst``. The other own checks were still running when this
record was written.

The worst setup path after the ECO runs from a verdict queue entry of the
crossbar to the walker's log count:

.. code-block:: text

   Startpoint: u_crossbar.g_verdict[0].entry[44]$_DFF_P_
   Endpoint: u_abort_walker.log_total[3]$_SDFFE_PP0P_
                                -11.4   slack (VIOLATED)
   Startpoint: task_report_ready (input port clocked by clk)
   Endpoint: u_reg_port.u_abort_gate.u_icg
                                 -8.1   slack (VIOLATED)

The worst hold path at FF is an input port's, ``task_commit_valid`` to the
walker's ``commit_fresh``, at -5.5 ps. The ECO's LVT swaps (40 cells) did not
reach its setup margin, and its buffer round left that hold miss.

The worst setup path starts in the crossbar's verdict queue, next to the
logic that the fix of B5 changed (the tasks that a verdict names), and the
begins' new stop on the walker's table reads (B4) adds a term to the begin
check. We have not traced which of the two costs the time. Closing it is the
next work: the walker's log count path, the flow's setup margin at the tree
and global route, and the ECO's swap rounds.
