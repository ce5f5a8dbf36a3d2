Clean release run with the ECO's slew and swap steps (runs bank-16, top-30)
============================================================================

Runs bank-16 and top-30 are one ``make signoff THREADS=12`` in a fresh clone
of commit 49d3b77, started at 10:54 and run through to its own checks without
a stop or a resumed stage. Against the clean run of 0f7d308 (bank-15 and
top-28, ``release_clean.rst``), its ECO also steps up the drivers of slew
misses on nets kept as routed and swaps cells to LVT until setup has a 15 ps
margin. Run top-29 had taken these steps through sign-off only on top-28's
routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - ``cdu_bank``, sign-off
     - 11:21
     - SIGNOFF PASS, 28 checks passed
   * - ``cdu`` placed
     - 11:33
     - +7.7 ps with ideal clocks, 47,182 cells, 57.7%
   * - ``cdu`` clock tree
     - 12:07
     - setup -41.7 ps, hold +9.8 ps at SS and +9.0 ps at FF, 56,066 cells
   * - ``cdu`` global route
     - 12:18
     - setup +10.9 ps, hold -7.0 ps at SS and -5.7 ps at FF, 56,083 cells
   * - ``cdu`` detailed route
     - 13:18
     - 58 minutes, one M3 spacing marker, as on top-28
   * - ``cdu`` ECO
     - 13:50
     - 2 slew drivers upsized, 564 cells changed, 1,122 nets routed again in 21 minutes, 0 markers; routed setup +1.0 ps, hold +5.1 ps; 2 cells to LVT, setup +14.8 ps
   * - ``cdu`` sign-off
     - 14:16
     - SIGNOFF OPEN, 29 checks passed, see below

Every figure up to the ECO repeats top-28, and the ECO's log repeats top-29's
line for line:

.. code-block:: text

   eco_buffers: slew miss at place6931/A: its driver place6932 from BUFx5_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   eco_buffers: slew miss at u_crossbar.victim_task[42]$_DFF_P_/D: its driver place8741 from BUFx4_ASAP7_75t_R to BUFx5_ASAP7_75t_R
   eco_buffers: 0 DRC markers after detailed routing
   eco: routed setup 1.0 ps, hold 5.1 ps
   eco: round 0, 2 cells to LVT, setup 14.8 ps

The partition repeats bank-15: setup +108.8 ps at SS, hold +4.3 ps at FF,
11,090 placed cells at 53.0%, 19.49 mW, IR drop 0.31%, DRC and LVS clean.

The top's sign-off
------------------

.. code-block:: text

   SIGNOFF OPEN cdu (not signed off): 29 passed; open: ir, record; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Top-28 (clean, 0f7d308)
     - Top-30 (clean, 49d3b77)
   * - setup at SS, func
     - +0.0 ps
     - +13.7 ps
   * - hold at SS / FF
     - +12.6 / +5.2 ps
     - +12.6 / +5.1 ps
   * - slew and capacitance misses
     - 2 and 0
     - 0 and 0
   * - signal wire on M8
     - 0
     - 0
   * - DRC, LVS, routing, bench, gate-level simulation, clocks, levels
     - pass (stale routing and DRC pending rows aside)
     - pass
   * - IR drop (the command's ir check)
     - 2.5457% VDD, 2.7371% VSS
     - the same
   * - placed cells, utilization, power
     - 56,712, 58.8%, 103.1 mW
     - 56,712, 58.8%, 103.1 mW

No check failed. The IR row is the sign-off command's fault listed in
``signoff/pending``, and the record check found no row for the top in
``runs/signoff.csv``.

The record
----------

The record check compares a run's main figures with ``runs/signoff.csv``,
which a run with ``--record`` writes whatever its verdict. A run at commit
d3bcb4e, with the record's pending row removed, read the same build and
wrote the top's 17 figures:

.. code-block:: text

   signoff run signoff/cdu.toml --record --out .../rec8
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cdu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Commit d3bcb4e differs from 49d3b77 only in the testbench's latency bound for
begins, the CI steps, comments and documents, so the bench figures are the
same. The file and the
removed row were committed after this run, in commit bdc0681. A full run at
that commit on the same build then compared the figures and passed the record
check, so only the IR row keeps the top from SIGNOFF PASS:

.. code-block:: text

   SIGNOFF OPEN cdu (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

The IR check was also run again alone on top-29's build with signoff 1.6d, and
gave the same 2.5457% and 2.7371%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - PASS, setup +2.9 ps at SS in func mode on ``task_report_ready`` to the register port's commit clock gate (sign-off's worst setup is +13.7 ps), hold +12.6 ps at SS and +5.1 ps at FF; shift mode met
   * - layout
     - FAIL on the top's clk skew (194.8 ps at SS, 203.9 ps at FF, against 100 ps) and insertion delay (651.2 and 413.9 ps against 400 ps), as on top-28; highest signal layer M7, aspect 1.480, widest channel 11.97 um, partition M6 78.0% free, all pass
   * - scan shift
     - PASS at both levels
   * - flat IR drop
     - PASS, 1.64% on VDD and 1.63% on VSS against 3%, 0.83% and 0.93% up to the partitions' straps
   * - four-state simulation
     - PASS, no unknown control output after reset
   * - ``begin_burst`` (``make bench-extra``)
     - FAIL at 49d3b77, 30 verdicts over the bound that the interface then gave begins; from commit 34e6ae5 the interface adds two cycles for each begin ahead at the task table, and the test passes there
   * - SLVT
     - PASS, no SLVT cell in 87 files (netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs)

``make signoff`` ended at 14:55 with exit status 1, from the layout check and
``begin_burst``.

The run took 3 hours 22 minutes to the top's sign-off and 4 hours 1 minute in all,
at twelve threads. The main detailed route took 58 minutes and peaked at
30.9 GB, the ECO's detailed route 21 minutes and 31.3 GB.
