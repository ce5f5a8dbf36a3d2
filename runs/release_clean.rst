Clean release run from a fresh clone (runs bank-15, top-28)
===========================================================

Runs bank-15 and top-28 are one ``make signoff THREADS=12`` in a fresh clone
of commit 0f7d308, started at 05:23, run through to its own checks without a
stop or a resumed stage. That commit carries the ECO's detailed route of the
changed nets alone (36205d2) and its signal layers M2 to M7 (247209c). The
ECO changes of the later commits (slew repair at the drivers of nets kept as
routed, and LVT swaps up to a setup margin, runs top-26 and top-27 in
``release_eco.rst``) are not in it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - ``cdu_bank``, sign-off
     - 05:51
     - SIGNOFF PASS, 28 checks passed
   * - ``cdu`` placed
     - 06:02
     - +7.7 ps with ideal clocks, 47,182 cells, 57.7%
   * - ``cdu`` clock tree
     - 06:34
     - setup -41.7 ps, hold +9.8 ps at SS and +9.0 ps at FF, 56,066 cells
   * - ``cdu`` global route
     - 06:44
     - setup +10.9 ps, hold -7.0 ps at SS and -5.7 ps at FF, 56,083 cells
   * - ``cdu`` detailed route
     - 07:39
     - 55 minutes, one M3 spacing marker between ``net9239`` and a VDD via stack, as on top-24
   * - ``cdu`` ECO
     - 08:05
     - buffer round with a 19 minute detailed route of the changed nets, 0 markers; routed setup +1.0 ps, hold +5.2 ps, no swap
   * - ``cdu`` sign-off
     - 08:30
     - SIGNOFF FAIL, 26 checks passed, see below

Every figure up to the ECO repeats run top-24 to the tenth of a picosecond,
so the flow gives the same layout from the same commit at twelve threads.

The partition
-------------

Bank-15 repeats bank-14: setup +108.8 ps at SS, hold +4.3 ps at FF, 11,090
placed cells at 53.0%, 19.49 mW, IR drop 0.31%, DRC and LVS clean.

The top's sign-off
------------------

.. code-block:: text

   SIGNOFF FAIL cdu (not signed off): 26 passed; failed: routing, drc; open: ir, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Top-24 (resumed at 36205d2)
     - Top-28 (clean, 0f7d308)
   * - setup at SS, func
     - +0.1 ps
     - +0.0 ps (1.4e-05 ns)
   * - hold at SS / FF
     - +12.6 / +5.2 ps
     - +12.6 / +5.2 ps
   * - slew and capacitance misses
     - 2 and 0
     - 2 and 0 (349.7 ps at ``place6931/A``, 320.9 ps at ``u_crossbar.victim_task[42]`` D)
   * - signal wire on M8
     - 153 um on 68 nets
     - 0
   * - DRC
     - 8 M8 spacing markers
     - clean
   * - LVS, bench, gate-level simulation, clocks, levels
     - pass
     - pass
   * - IR drop (the command's ir check)
     - 2.5457% VDD, 2.7371% VSS
     - the same
   * - placed cells, utilization, power
     - 56,712, 58.8%, 103.1 mW
     - 56,712, 58.8%, 103.1 mW

The routing and DRC checks fail only on their own pending rows, which no
longer match a miss:

.. code-block:: text

   fail pending/*: nothing fails under the pending row cdu:routing: remove the row
   fail pending/*: nothing fails under the pending row cdu:drc: remove the row

Both rows were removed after this run. The slew misses are the two of
top-24, which the later ECO clears on top-24's database (run top-26); the
IR row is the sign-off command's fault listed in ``signoff/pending``; the
record check waits for a top that passes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL, setup -11.0 ps at SS in func mode on ``task_report_ready`` to the register port's commit clock gate, -9.2 ps to the abort gate; hold +12.6 ps at SS and +5.1 ps at FF; shift mode met. The 11 ps are the later reference of the port budget in a flat session (``release_eco.rst``)
   * - layout
     - FAIL on the top's clk skew (194.8 ps at SS, 203.9 ps at FF, against 100 ps) and insertion delay (651.2 and 413.9 ps against 400 ps); highest signal layer M7, aspect 1.480, widest channel 11.97 um, partition M6 78.0% free, all pass
   * - scan shift
     - PASS at both levels
   * - flat IR drop
     - PASS, 1.64% on VDD and 1.63% on VSS against 3%, 0.83% and 0.93% up to the partitions' straps
   * - four-state simulation
     - PASS, no unknown control output after reset
   * - ``begin_burst`` (``make bench-extra``)
     - FAIL as before: verdicts 14 to 17 cycles after acceptance against the bound of 13 to 14
   * - SLVT
     - PASS, no SLVT cell in 87 files (netlists, DEFs, GDS files, LEFs, Liberty views, databases and SPEFs)

``make signoff`` ended at 09:09 with exit status 1, from the top's sign-off
verdict, flat timing, the layout check and ``begin_burst``.

The run took 3 hours 7 minutes to the top's sign-off and 3 hours 46 minutes
in all, at twelve threads. Its main detailed route took 55 minutes (74 on
top-24), and the ECO's detailed route peaked at 30.9 GB.

The later ECO on top-28's routed database (run top-29)
------------------------------------------------------

Run top-29 is a copy of the clone of top-28, moved to commit 87a8dac, whose
ECO adds slew repair at the drivers of nets kept as routed and LVT swaps up to
a 15 ps setup margin (runs top-26 and top-27 in ``release_eco.rst``). It
reran the top's ECO and later stages with
``make -k -o build/cdu_bank/eco.sha -o build/cdu/synth.sha -o build/cdu/floorplan.sha -o build/cdu/global.sha -o build/cdu/place.sha -o build/cdu/cts.sha -o build/cdu/grt.sha -o build/cdu/route.sha THREADS=12 signoff-cdu``
from 09:10. The ``-o`` options keep the finished stages, since every stage's
stamp hashes ``flow/cdu/config.tcl``, where the margin is set, and the ECO
scripts are an input of the partition's ECO stamp. Only the top's ECO, final
stage, views and sign-off ran. This is a resumed run, not a clean one; the
stages that it kept are those of top-28, which the new settings do not touch.

.. code-block:: text

   eco_buffers: slew miss at place6931/A: its driver place6932 from BUFx5_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   eco_buffers: slew miss at u_crossbar.victim_task[42]$_DFF_P_/D: its driver place8741 from BUFx4_ASAP7_75t_R to BUFx5_ASAP7_75t_R
   eco_buffers: 0 DRC markers after detailed routing
   eco: routed setup 1.0 ps, hold 5.1 ps
   eco: round 0, 2 cells to LVT, setup 14.8 ps
   SIGNOFF FAIL cdu (not signed off): 28 passed; failed: electrical; open: ir, record; not applicable: frozen, antenna, faults
   fail pending/*: nothing fails under the pending row cdu:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - Top-28 (clean, 0f7d308)
     - Top-29 (ECO of 87a8dac)
   * - setup at SS, func
     - +0.0 ps
     - +13.7 ps
   * - hold at SS / FF
     - +12.6 / +5.2 ps
     - +12.6 / +5.1 ps
   * - slew and capacitance misses
     - 2 and 0
     - 0 and 0
   * - routing, DRC, LVS
     - pass (stale pending rows aside)
     - pass
   * - IR drop (the command's ir check)
     - 2.5457% VDD, 2.7371% VSS
     - the same
   * - flat timing, setup at SS in func mode
     - -11.0 ps, FAIL
     - +2.9 ps; hold +12.6 ps at SS and +5.1 ps at FF; PASS
   * - placed cells, power
     - 56,712, 103.1 mW
     - 56,712, 103.1 mW

Electrical failed only on its pending row, which no longer matched a miss;
the row was removed, and so was the flat timing row. With them gone, the top's
sign-off has no failed check: the IR row, a fault of the command, and the
record row stay open, so the top still cannot reach SIGNOFF PASS. With the row removed,
``signoff run --only electrical`` on top-29 passes, 13 of 13 items. Flat timing
was run by its recipe beside the sign-off, at 09:55; the other own checks
were not run on top-29. Sign-off finished at 10:12.
