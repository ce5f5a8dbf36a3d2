Release 1.0
===========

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

